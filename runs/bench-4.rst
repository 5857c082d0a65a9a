bench-4: give-way cases and the record read-back check
======================================================

We brought the reference model to the amended rules of DR-21 and DR-22 and added two bench cases for them, both
checked against the transmitted packets and the partition counters. We also added an assertion for the write-before-read
argument of DR-17. Every run below is on the RTL of d35f196, which has neither fix, so the new cases are expected to fail
there.

Model
-----

The front end model sets a carried flag when a channel's smoothed energy reaches ``ENERGY_ON`` in rounds 0 to 7 after a
gap marker. The flag is cleared by the channel's open or by energy below the threshold after round 7, and the open of
round 24 reports it. In the allocator model an unconfirmed burst is spent when it is carried over or has stored burst
beat 96. The oldest spent burst gives way first, both at an open that finds every descriptor used or four bursts
unconfirmed and at a page shortage, and the asking burst gives way only when no other unconfirmed burst exists (Roach-BTRX
specification, section "Region allocator"). The model now also keeps a trace of every open or page request that found no
room, with the beats and pages of every burst at that moment.

We regenerated every case with ``python3 model/gen_cases.py``. Only ``workload/expect.hex`` moved. In partitions 0, 1
and 3 of the workload, a noise burst that was dropped as the youngest now expires as spent (nominal DROPPED 2 to 1,
EXPIRED 18 to 19 in partition 0). When jobs are taken to finish at once, the same burst is never taken back, so DROPPED
and EXPIRED of those partitions now vary with the demodulator's speed and are masked in the final reads. Their sum
stays exact in the model but is not checked as such, which loosens the workload's check.

Cases
-----

=================  ==============================================  ==============================================
case               top entry / partition entry                     what it builds
=================  ==============================================  ==============================================
``case_carry``     ``+test=case_merge+case_noise+case_gap+         partition 0 with five-slot packets on 4 and 9, a
                   case_carry`` / ``+test=reset_smp+case_carry``   three-slot on 13 before the gap and energy on 1
                                                                   and 2; a 10 us sample reset at 1800 us while 1,
                                                                   2, 4 and 9 are on air; a one-slot packet on 17
                                                                   that starts its preamble in round 10
``case_shortage``  ``+test=case_timing+case_dqpsk+case_quarter+    page shortage in partitions 0 and 1, descriptor
                   case_shortage`` / ``+test=overfill+             shortage in partition 2
                   case_shortage``
=================  ==============================================  ==============================================

In ``case_carry`` five channels open in round 24. The trace shows 1, 2, 4 and 9 opening carried over and 17 taking the
place of 1. The record of 17 is held to its transmitted packet and to the model's start time, as are the cut records of
4 and 9 and the record of 13.

In partitions 0 and 1 of ``case_shortage`` every page is held. The confirmed five-slot bursts A and B hold 45 each, the
three-slot C waits in the demodulator behind ``rec_ready`` with 26, the one-slot E is queued behind it with 7, the
energy-only N1 and N2 hold 2 each and the one-slot D holds 1. In partition 0, A asks for its 46th page at 2902 us. In
partition 1, D asks for its second page (burst beat 64) at 2903 us. In both, N1 has stored burst beats 0 to 104 and
N2 0 to 80, and in partition 0 D has stored 0 to 40. N1 must give way (``EXPIRED``) and D must be captured. In
partition 2, nine confirmed one-slot bursts and three noise bursts hold all 12 descriptors when a packet opens on 57 at
340 us. The noise burst on 50 has stored beats 0 to 110 and must give way, and those on 52 and 54 have stored 0 to 70
and 0 to 50.

We checked the beats in two ways. First, the generator asserts each of these moments from the model's trace: the asker
and its beat, the stored beats, pages and states of every open burst, C inside its job and E queued, the free-page count
and the burst that gives way. A case that drifts off its plan stops the generator. Second, the bench reads
``FREE_PAGES`` of partitions 0 and 1 at 2896 and 2892 us, in the stall, and expects 0 from the RTL. Both reads pass on
today's RTL.

Sign-off runs
-------------

``signoff run -j 3 signoff/btrx_top.toml --only design,bench --out /var/cache/btrx/h_bench/top``::

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        14 of 16 items passed, 138 s
            fail run/test=case_merge+case_noise+case_gap+case_carry: BENCH FAIL response with tag 80 differs, ...
            fail run/test=case_timing+case_dqpsk+case_quarter+case_shortage: BENCH FAIL response with tag 80 differs, ...
            note: the runs took 295 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_reread_cycles=5781 bench_lost_bursts=0

``signoff run -j 3 signoff/btrx_part.toml --only design,bench --out /var/cache/btrx/h_bench/part`` fails the same two
cases in ``reset_smp+case_carry`` and ``overfill+case_shortage`` (10 of 12 items, 250 s in all). Every other run passes
at both levels, and so do the cases chained ahead of the new ones. The failing lines of ``case_carry``::

    partition 0: BURSTS 3 DROPPED 0 LOST 0 EXPIRED 6 NO_DESC 1 NO_BURST 1
    BENCH FAIL watchdog at 3381 us with 13 of 14 records matched
        missing packet record of channel 17, start 000000000713

and of ``case_shortage``::

    partition 0: BURSTS 4 DROPPED 1 LOST 0 EXPIRED 2 NO_DESC 0 NO_BURST 1
    partition 1: BURSTS 4 DROPPED 1 LOST 0 EXPIRED 2 NO_DESC 0 NO_BURST 1
    partition 2: BURSTS 9 DROPPED 0 LOST 0 EXPIRED 3 NO_DESC 1 NO_BURST 1
    BENCH FAIL watchdog at 3731 us with 31 of 34 records matched
        missing packet record of channel 18, start 000000000b40
        missing packet record of channel 38, start 000000000b2a
        missing packet record of channel 57, start 00000000014e

=========================  ==========================  ==========================
partition counters         expected (model)            RTL of d35f196
=========================  ==========================  ==========================
case_carry, partition 0    BURSTS 4, EXPIRED 6         BURSTS 3, EXPIRED 6,
                                                       NO_DESC 1, NO_BURST 1
case_shortage, 0 and 1     BURSTS 5, EXPIRED 2         BURSTS 4, EXPIRED 2,
                                                       DROPPED 1, NO_BURST 1
case_shortage, 2           BURSTS 10, EXPIRED 3        BURSTS 9, EXPIRED 3,
                                                       NO_DESC 1, NO_BURST 1
=========================  ==========================  ==========================

Today's RTL keeps the four carried-over bursts and counts the open of 17 in ``NO_DESC``. It takes back D as the
youngest unconfirmed burst even when D is the one asking, and it counts an open with every descriptor used in
``NO_DESC`` instead of freeing the spent burst. The cases add 6,310 us of simulation, about 34 s at the bench's usual
188 us/s and more when they fail, since a failing case runs to its watchdog.

Record read-back assertion
--------------------------

The sign-off bench may only use the top's ports, so the assertion cannot be part of its runs. ``tb/btrx_checks.sv`` is
bound into every ``btrx_part`` of the RTL, and ``make bench-checks`` builds the bench with it in Verilator and repeats
design.json's runs. Each half word keeps the number of the job whose SRAM write last reached it. A record read-back is
checked in its bank register cycle, and it fails unless both halves were written by the current job. The same file
asserts that no bank queue drops an ingest write. The interface table (Roach-BTRX interface, section "Where requests
meet") said that the testbench asserted this, but tb/ held no such check until now. Neither check is active in the
sign-off runs or in gatesim.

On today's RTL ``make bench-checks`` shows no assertion failure. Only the ``case_carry`` and ``case_shortage`` runs
fail, on the lines above::

    bench-checks: 4318 record words read back over 170 jobs

The planted fault ``tests/cases/readback_fault.patch`` starts the read-back once word 0 of a record is stored instead
of the last word. Each word is then fetched as soon as the word before it is stored.
``make bench-checks CHECK_FAULT=tests/cases/readback_fault.patch CHECK_RUNS=+test=smoke`` fails at once::

    [309612000] %Error: btrx_checks.sv:39: Assertion failed in btrx_tb.dut.u_part0.u_readback_check: BENCH FAIL
    btrx_tb.dut.u_part0.u_readback_check: word 7 of page 0 read back before job 1 wrote it (halves from jobs 0, 0)

The bench without the checks also fails on this fault, but only at its watchdog (961 us, 14 records missing). The fault
shows that the assertion works, not that it finds faults that the records miss. We planted no fault on the queue margin
that the argument of the specification (section "Record packer") rests on.

Open points
-----------

* The new cases have not run on an RTL with the DR-21 and DR-22 fixes, and coverage, mutants and gatesim were not run.
* The runs take 295 s at the top, against the 40 s that the sign-off command asks for.
* The specification says a burst is spent once it "has reached burst beat 96". The model takes that to be after storing
  beat 96, while today's allocator marks a burst late after storing beat 95. The cases stay at least eight beats away
  from either reading.
* We read "N1 at beat 104" as N1 having stored beats 0 to 104 when the request is decided. A channel above the asker's
  has not yet stored that microsecond's beat.
* The nine confirmed bursts of the descriptor case are open bursts. Closed bursts waiting for the demodulator hold
  descriptors too, and that variant is not built.
