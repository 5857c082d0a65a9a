mutants-1: tests for the mutant survivors of rel-4
===================================================

rel-4's mutant check left ten survivors at the top (26 of 30 and 14 of 20, on the bars) and six in the partition
(28 of 30 and 16 of 20). For each of them we wrote the mutant by hand into a patch of its own
(``tests/mutants/top_N_*.patch`` and ``part_N_*.patch``), limited to the instance that the check mutated. The patches
apply to a copy of the RTL outside the repository, and ``tests/mutants/run.sh OUT PATCH RUN...`` builds the bench on
that copy and runs the given cases from random register values, as the mutant check does. ``none`` in place of the
patch runs the unchanged RTL. Alloc line numbers in the patches may move with the DR-22 change of the allocator, so a
patch may need its context refreshed.

Nine of the sixteen change what the ports can see, and two new cases kill them. The other seven change nothing that
the ports or registers show, and the arguments follow below. The design was not changed.

New cases
---------

Both cases are chained behind existing runs, so the bench keeps its twelve runs: ``ring+case_margin`` at both levels
and ``directed+case_corners`` at the top. Their records are checked against the model, and each case builder asserts
the model decisions that the case relies on (distances, offsets, candidates, counters, the microsecond of each open),
so that a later change of the model cannot quietly turn a case into one that no longer tests its mutant.

``case_margin`` (partition 0, distance 1, code 1 an alternating sync word):

* channel 3: sync bit 20 is sent wrong and the a-phase samples on either side of sync symbol 36 are equal, with an odd
  Q. The decision sees a turn of exactly zero, so bit 0 of the previous sample's Q decides whether the channel hits.
* channel 7: the alternating code, its preamble in the opposite phase and sync bit 57 wrong. Offsets 4 and 6 both have
  one mismatch, and bit 55 of the mismatch word is what separates them.
* channel 11: a packet cut after its sync word, a job of 248 samples, so pass 2 waits for the estimate.
* channel 15: a 2-DH1 whose DPSK symbols 34 to 36 are 30 degrees past their points, so their pi/4 steps land on a
  quadrant edge and the half bit gives their quadrant.

``case_corners``:

* partition 2: a core reset of 2 ns (bench event 10) while every channel is loud. After it the channels are faint,
  below ``ENERGY_ON`` from a cleared state, and loud again 30 us later, when four bursts open and 16 count in
  ``NO_DESC``.
* partition 0: four unconfirmed bursts of which the third confirms, then a fifth open while the fourth is spent.
* partition 3: the DPSK sync a symbol early with its fourth step one unit off (3 Mb/s, 0.3125 us timing). All three
  candidates miss only that step at t = 126, and the end of the step reads the payload differently from the midpoint.
* partition 0, sample reset at 480 us: five copies are queued in microsecond 479, and the burst that opens confirmed on
  channel 1 in 480 is queued for the demodulator by the sweep while its copy is third in the ring's queue.
* partition 3, sample reset at 560 us: twelve bursts open confirmed, the last on local channel 0 behind five copies, so
  the sweep fills the job queue with all twelve descriptors while its head waits for its copy.

Kills
-----

Each line is the first failing line of ``tests/mutants/run.sh`` on the patched copy. Both cases pass on the unchanged
RTL (``run.sh ... none case_corners case_margin``).

=====  =======  ===============================================  ==============  ===========================================
level  mutant   change                                           run             first failing line
=====  =======  ===============================================  ==============  ===========================================
top    0        ``u_part2.u_front.stage_valid`` never reset      case_corners    ``response with tag 82 differs``,
                                                                                 ``NO_DESC`` 14 where 16 (two stale beats)
top    2        ``queue_valid[2]`` stuck at 0 in the ring's      case_corners    ``packet record of channel 1 ... differs``,
                pending copies (``u_part0``)                                     word 2 ``00b5...`` where ``fc2b...``
top    4        ``compare[23]`` stuck at 0 in ``none``           case_corners    ``packet record of channel 65 ... differs``
                (``u_part3``)                                                    in word 5
top    91       ``queue_push`` stuck at 1 as the condition of    case_corners    ``record of channel 61 ... left ahead of an
                the job queue write (``u_part3``)                                older one``, channel 60 missing
top    105      ``young_desc[2] == s2_desc`` inverted            case_corners    ``record of channel 1 ... left ahead of an
                (``u_part0``)                                                    older one``, channel 5 missing,
                                                                                 ``EXPIRED`` 11 where 10
part   21       ``u_front.u_discriminator.previous[8]`` stuck    case_margin     ``record of channel 7 ... left ahead of an
                at 0                                                             older one``, channel 3 missing
part   27       bit 55 of the alignment's mismatch word stuck    case_margin     ``packet record of channel 7 ... differs``
                at 1                                                             in word 1 (offset 6 taken)
part   106      bit 1 of ``group + 1`` inverted                  case_margin     ``packet record of channel 11 ...
                                                                                 differs``, word 2 ``011d...`` where
                                                                                 ``00e6...``
part   107      ``bank_half_next[2][4]`` written for every       case_margin     ``packet record of channel 15 ...
                symbol                                                           differs`` in word 6
=====  =======  ===============================================  ==============  ===========================================

Arguments
---------

The full bench of each level passes on the patches of these seven (``run.sh`` with all twelve runs at the top and the
partition's nine), which agrees with the arguments but does not prove them.

* Top 29, ``u_ingest.beat_data[12]`` stuck at 0 on the hold path of the read register. The bit clears only in a
  cycle without a FIFO read, and ``read_valid`` is then low in the next cycle. Every later store of beat data is
  qualified by that valid (ring write, channel state through ``stage_valid[4]``, live burst writes through
  ``write_fire``), and the gap marker, which carries whatever the register holds, is never stored.
* Top 96 and partition 108, the ``JOB_READ`` case match stuck at 1 for ``job_chan`` and ``job_page``. The registers
  then follow ``desc_chan[job_desc]`` and ``desc_first[job_desc]`` in every cycle. Both fields are loaded only at an
  open, and the job's descriptor stays ``CLOSED`` from the pop until ``done``, so they equal the ``JOB_READ`` values up
  to the accept, where the demodulator and the read sequencer take them. After it neither is read.
* Top 98, ``last_phase`` loaded in every cycle. It differs only after a cycle without a pass-1 sample, and pass 1 has no
  such cycle between its first and last sample: the sequencer reads a word every two cycles without a stall, and each
  word fills two lane groups. ``have_last`` is cleared at every accept, and pass-2 samples do not reach the estimator.
* Top 104, the beat gate of descriptor 8 enabled on every matched beat. The extra edges reach only the ``cut_flag``
  branch, in cycles where the matched descriptor has been taken back between stages 1 and 2, drops itself, or was
  stopped by the gap in the cycle before (which sets the flag anyway). A released descriptor clears the flag at its
  next open.
* Top 106, ``ev_no_burst`` of ``u_part1`` never reset. The partition's reset comes from the top's synchronizer, which
  holds it for at least two clock edges; at the first one the flop takes ``no_burst``, which is 0 because ``s2_valid``
  is already cleared, and ``NO_BURST`` is held in reset until after the second. With ``scan_mode`` high the
  synchronizer is bypassed, and a reset pulse between two edges in the cycle after a hit without a burst would show
  as a ``NO_BURST`` of 1. The bench does not drive ``scan_mode``, and this is not tested.
* Partition 98, ``closing`` true for every pass-1 group up to sample 252. It adds earlier ``settled`` and ``picked``
  pulses, and each one restarts the reciprocals and clears the product. The last pulse falls in the group of the
  unchanged design, since pass-1 groups follow each other without a gap, so the division, ``timing`` and ``ready``
  end as before.

Mutant 91 was on this list first, on the argument that the job queue never holds twelve descriptors. A sweep after a
sample reset closes every confirmed burst within 20 cycles, and when the lowest channel's copy is still queued, the
queue does reach twelve and the mutant overwrites its head. The last part of ``case_corners`` builds that case.

Runs
----

``signoff run -j 3 signoff/btrx_top.toml --only design,bench --out /var/cache/btrx/h_mut/top`` at c4642ee, the commit
before this record::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 134 s
            note: the runs took 286 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_reread_cycles=5781 bench_lost_bursts=0

``signoff run -j 3 signoff/btrx_part.toml --only design,bench --out /var/cache/btrx/h_mut/part``, also at c4642ee::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        12 of 12 items passed, 105 s
            note: the runs took 170 s in all; over 40 s makes gatesim and mutants slow

``signoff run -j 3 signoff/btrx_part.toml --only design,bench,mutants --out /var/cache/btrx/h_mut/part_mutants`` at
c4642ee drew the same 50 mutants as rel-4 and caught all four that the new case answers, in ``ring+case_margin``::

    PASS  mutants      2 of 2 items passed, 1508 s
            note: survivor 98 (control): rtl/btrx_estimator.sv:39: 'sample_index + {6'd0, arriving} > 9'd252' stuck at 1,
                  in the logic of u_demod.u_estimator.closing
            note: survivor 108 (control): rtl/btrx_alloc.sv:816: the case match for 'JOB_READ: begin' stuck at 1 as the
                  condition of 'JOB_READ: begin', in the logic of u_buffer.u_alloc.job_page

The two survivors are the ones argued above. A first start of this run, in the background, was gone after 13 minutes
without a verdict, for a reason not found, and the run was started again in the foreground.

The two cases add 1.38 ms of simulated time to the top's 33 ms (0.72 ms to the partition's). Alone, on a machine
shared with other work, ``case_margin`` took 3.2 s and ``case_corners`` 3.7 s. The 286 s of the top's runs compare
with the 208 s of rel-4's bench logs, but the machine carried a load of about ten during this run, and every run took
longer, not only the two with new cases (smoke 6.9 s against 3.4 s).

==================  ==========  ============================
draw                rel-4       this branch
==================  ==========  ============================
top, all            26 of 30    not run (29 of 30 expected)
top, control        14 of 20    not run (16 of 20 expected)
partition, all      28 of 30    30 of 30
partition, control  16 of 20    18 of 20
==================  ==========  ============================

The expected top figures count the kills above and the arguments, which the check can only find equivalent if its
proof ends in time.

Weaknesses found
----------------

* The model drops the beats of the six slots before a reset event (``max(0, slot - 6)`` in the case builder), but the
  design still takes some of them: at a reset in slot 70 the bursts on channels 64 and 66 stored one beat more than
  the model. The earlier cases send nothing on those channels at their resets, and ``case_corners`` keeps those slots
  quiet. The model should drop only what the ingest pipeline loses.
* Two kills hang on cycle timing that the model does not see: mutant 2 needs the copy of channel 1 to be third in the
  ring's queue when the sweep reaches it, and mutant 91 needs the head's copy to be pending when the twelfth burst is
  queued. A change of the copy engine, the reset synchronizers or the ingest latency can move them, and only the
  mutant patches would notice.
* With a packet of the same offset as the earlier bursts on its page, the estimate that mutant 2 reads from the page's
  old words came out equal to the right one (f = 181 both). Channel 1 now has its own offset of -30 kHz.
* The 2 ns core reset is new to the bench and was run on the RTL only; gatesim was not run on this branch.

Not run
-------

The top's mutant check, coverage and gatesim at either level, and everything after the bench. The DR-21 and DR-22
cases and RTL of the other branch were not on this branch; the cases here keep every channel silent after their gaps
and avoid page shortages, so that carried-over bursts and the new order of giving way do not change them.

Repeated on the RTL of 3c585dd
------------------------------

The front end and the allocator changed for DR-21 and DR-22 after the kills above, and three patches no longer
applied. We rewrote ``part_21_front_previous8.patch``, ``top_0_stage_valid_reset.patch`` and
``top_105_alloc_young_hit2.patch`` against the RTL of 3c585dd, each with the same change as before:

* mutant 0 moves ``stage_valid`` of ``u_part2.u_front`` into a flop of its own whose reset is held off, and
  ``stage_gap`` and the new ``stage_early`` keep theirs;
* mutant 21 holds ``current.previous[8]`` of ``u_part0.u_front`` at 0 after the clear of the state read, which
  now includes the carried flag;
* mutant 105 inverts the compare of slot 2 in ``young_hit`` of ``u_part0``, which now feeds ``young_gone`` in the
  list update that closes up in opening order.

The other thirteen patches apply unchanged. The allocator's patches land with line offsets, and
``top_106_alloc_ev_no_burst.patch`` needs a fuzz of 2 because the ``ev_expired`` lines of its context changed. It
still removes the same reset.

Each killed mutant ran its case alone and in the bench's run string (``ring+case_margin`` or
``directed+case_corners``), and both gave the same first failing line. The argued mutants ran the runs that the
arguments above name, all twelve of the top or the partition's nine. ``none`` ran all twelve top runs and the
partition's two run strings that the top does not have (``reset_smp+case_carry`` and ``overfill+case_shortage``),
and every one passed. All runs used ``tests/mutants/run.sh`` on this branch, with the outputs under
``/var/cache/btrx/h_mut2/runs``.

========  ===========================  =====================  ==================================================  =======
mutant    patch                        run                    with the patch (first failing line)                 without
========  ===========================  =====================  ==================================================  =======
top 0     top_0_stage_valid_reset      directed+case_corners  ``response with tag 82 differs``, word 3            PASS
                                                              ``...0e`` where ``...10`` (``NO_DESC`` 14, not 16)
top 2     top_2_ring_pending_slot2     directed+case_corners  ``packet record of channel 1 ... differs``,         PASS
                                                              word 2 ``00b5...`` where ``fc2b...``
top 4     top_4_edr_none_bit23         directed+case_corners  ``packet record of channel 65 ... differs``         PASS
                                                              in word 5
top 91    top_91_alloc_queue_push      directed+case_corners  ``record of channel 61 ... left ahead of an         PASS
                                                              older one``, channel 60 missing
top 105   top_105_alloc_young_hit2     directed+case_corners  PASS (not killed)                                   PASS
part 21   part_21_front_previous8      ring+case_margin       ``record of channel 7 ... left ahead of an          PASS
                                                              older one``, channel 3 missing
part 27   part_27_align_bit55          ring+case_margin       ``packet record of channel 7 ... differs``          PASS
                                                              in word 1
part 106  part_106_demod_group         ring+case_margin       ``packet record of channel 11 ... differs``,        PASS
                                                              word 2 ``011d...`` where ``00e6...``
part 107  part_107_pack_bank_half      ring+case_margin       ``packet record of channel 15 ... differs``         PASS
                                                              in word 6
top 29    top_29_ingest_beat_data12    the top's twelve       12 of 12 PASS                                       PASS
top 96    top_96_alloc_job_chan        the top's twelve       12 of 12 PASS                                       PASS
top 98    top_98_estimator_last_phase  the top's twelve       12 of 12 PASS                                       PASS
top 104   top_104_alloc_beat_gate8     the top's twelve       12 of 12 PASS                                       PASS
top 105   top_105_alloc_young_hit2     the top's twelve       12 of 12 PASS                                       PASS
top 106   top_106_alloc_ev_no_burst    the top's twelve       12 of 12 PASS                                       PASS
part 98   part_98_estimator_closing    the partition's nine   9 of 9 PASS                                         PASS
part 108  part_108_alloc_job_page      the partition's nine   9 of 9 PASS                                         PASS
========  ===========================  =====================  ==================================================  =======

Eight of the nine kills hold on the new RTL, with the same failing lines as before. The seven argued mutants pass
every run, as their arguments expect. We did not rework the arguments for DR-21 and DR-22. The beat gate of mutant
104 and the ``JOB_READ`` loads of mutants 96 and 108 are unchanged, but the give-way paths around them are new.

Mutant 105 is no longer killed, neither by ``case_corners`` nor by any other top run. A monitor of the list in a
scratch copy of the allocator (not kept) shows why. When channel 5 confirms from slot 2 at 113.2 us, the mutant
keeps it in the list, which then holds four bursts where the design holds three. When channel 1 expires at 146.2 us,
the inverted compare removes slot 2 together with it, and from then on the list is the same as the design's. The
lists differ again from 252.3 to 254.3 us, where the mutant lacks one unconfirmed burst. The list decides only which
burst gives way at an open that finds it full, and no open falls in partition 0 in either window. In the old list
update that confirm lowered the count without shifting the entries, so the confirmed burst stayed inside the count
and the youngest fell out, which the later opens showed. To kill the mutant again, a case would need an open in
partition 0 while the confirmed burst still holds its slot and fills the list (113 to 146 us here). This has not
been written or tried, because the bench and the case builder were not changed on this branch.

If the top's mutant check draws the same mutants on this RTL, 105 survives with the four argued ones of the control
draw (96, 98, 104 and 106), which gives 15 of 20 on the control draw against the bar of 14, and not the 16 expected
above. The top's draw on this RTL has not been seen. The sign-off command was not run on this branch.
