mutants-4: partition survivors 13, 21, 100 and 101 of rel-11
============================================================

The partition's mutant check in rel-11 left four survivors that the bench of the partition and every run line of the
top let through:

* 13 (all), ``u_front.u_correlator.u_count_b1.bits[44]`` stuck at 0 in the group sum of the popcount
* 21 (all), ``u_cfg.code1[54]`` inverted at pin B of ``history_b ^ code1[62:0]``, the b-phase compare against code 1
* 100 (control), ``u_buffer.u_alloc.gen_order[0].gen_pair[2].earlier`` stuck at 1
* 101 (control), ``sample_index + {6'd0, arriving} > 9'd252`` stuck at 1 in ``u_demod.u_estimator.closing``

We added three cases, and each kills its mutants on the command's mutated netlist. The cases are built by
``model/gen_cases.py`` and checked against the model, and the records of ``case_limit`` also against the transmitted
packets.
Mutant 101 is the mutant of "Partition 98" in mutants-1, whose argument does not hold in general (see below). The RTL
was not changed, and neither was the testbench, so the netlist runs use the command's bench binary as it is.

Runs on the netlist were started from the worktree root, with and without the mutant::

    /var/cache/btrx/mut11/part_mutated_bench +verilator+seed+1 +test=RUN +period_ns=9.708 [+signoff_mutant=N]

The RTL runs used ``JOBS=3 tests/mutants/run.sh /var/cache/btrx/h_mut11/none2 none RUN...`` (registers from random
values). Logs are in ``/var/cache/btrx/h_mut11``, those of the final cases in ``p0``. The cases were first built
in partitions 1 to 3 and killed their mutants there as well. We moved all three to partition 0, because the
partition's configuration names ``dut.u_part0`` as the instance of its netlist, and ran everything again.

Correlator at the distance limit
--------------------------------

The compare that both mutants touch is ``bits[i] = history_b[i + 1] ^ code1[i]``. The history handed to the
correlator holds the decisions before the beat with the newest at bit 63, so at the beat that ends the sync word
``history_b[i + 1]`` is the decision of sync bit i, and bit 63 of the word is the beat's own decision. Index 44 and
code bit 54 are therefore sync bits 44 and 54 on air, at the beat of the hit. Mutant 21 compares the b-phase history
against a code 1 whose bit 54 is wrong, and mutant 13 never counts a mismatch at sync bit 44.

``case_limit`` runs in partition 0 with a distance of 6. Four short packets carry code 1's sync word with symbol
timing 0.5, so the a-phase samples sit on the symbol edges, and the case builder holds every a-phase end and every
b-phase end against code 0 past the distance:

=======  ===================================  ====================  =================  =====================
channel  sync bits sent wrong                 model                 mutant 21          mutant 13
=======  ===================================  ====================  =================  =====================
2        3, 17, 29, 41, 50, 60                6, at the limit, hit  7, no hit          hit
5        2, 15, 27, 38, 51, 57                6, at the limit, hit  7, no hit          hit
8        8, 21, 33, 44, 49, 58, 63            7, no hit             no hit             5 and bit 63, hit
11       5, 19, 31, 44, 47, 56, 61            7, no hit             no hit             6 at the limit, hit
=======  ===================================  ====================  =================  =====================

The builder asserts that channels 2 and 5 stay past the distance at every b-phase end with sync bit 54 taken as
wrong. Channel 8 also exercises the "at" flag with a wrong last decision.

Give-way with the younger burst on descriptor 0
-----------------------------------------------

``earlier`` of the pair (0, 2) records whether descriptor 0's burst opened before descriptor 2's. The order decides
the oldest spent burst that gives way and the youngest unconfirmed burst that loses its page. With the bit stuck at
1, descriptor 0 always counts as older. ``case_order`` kills the same kind of fault for the pair (0, 7) only.

``case_lower`` repeats the give-way of ``case_order`` in partition 0 with the descriptors moved. B0 (channel 0) opens
first, a packet second and a short burst Y (channel 8) third, so they take descriptors 0, 1 and 2. Y ends before the
energy-only burst A (channel 7) opens and takes descriptor 2, and B0 ends after A opens and before B1 (channel 12,
20 us of energy ahead of a packet) opens on descriptor 0. Four more packets fill the descriptors. When channel 17
opens, A and B1 are both spent and A is older, so A gives way and B1 confirms later. The builder asserts the open
order, the closes of Y and B0 on either side of A's open, that no other burst ends before channel 17 opens, the
model's single give-way entry (``expired``, channel 7) and the counters (``BURSTS`` 12, ``EXPIRED`` 3, others 0).
With the mutant, B1 gives way instead. Its hit then finds no burst, and A expires at burst beat 124.

Survivor 101 and the argument of Partition 98
---------------------------------------------

With the mutant, ``closing`` is high for every pass-1 group up to sample 252, and mutants-1 argued that the last
``picked`` pulse falls in the same cycle as in the unchanged design, so that the division ends as before. The
timing of the last pulse is right, but the state it restarts is not all the same. In the unchanged design
``dividing`` is low in the cycle of ``picked``, and in the mutant it is already high from the pulse before. So
``quotient_valid`` rises one cycle earlier, and the product takes one extra step after it is cleared. The addend of
that step is formed from the quotient bits of a remainder of 1, that is bit 24 of 2^24 / n for both clusters of
p*, which is 1 only for a count of 0 or 1. The final product gains that addend times 2^25.

The addend is zero whenever both clusters of p* hold two steps or more, and a cluster with no steps adds a zero sum.
Every packet within the correlator's offset range has dozens of steps in each cluster, which is why the argument
held for the bench's traffic. A single step in one cluster changes ``offset`` by its value, modulo 2^15.

``case_lone`` sends such a waveform in partition 0 (channel 4). It is a constant-amplitude carrier in which every
step from an a sample to the next b sample (odd k) is -120 degrees except one of +100 degrees at beat 100, and the
steps from b to a are +170 or +60 degrees. The a-to-a and b-to-b steps are then +50 or -60 degrees and spell the
preamble, code 0's sync word and random bits. Odd k has the larger energy, so p* is 1 and the positive cluster holds
one step. The builder asserts both from the model's own estimate, and the record is checked against the model. As a
control, the same case without the rising step (a one-sided cluster) passed with the mutant as well as without it.

Results
-------

=========  ===============================================  =======  =============================================
mutant     run                                              without  with the mutant (first failing line)
=========  ===============================================  =======  =============================================
13         ``config+case_word+case_groups+case_axis+        PASS     ``unexpected packet record on channel 8,
           case_limit``                                              start 000000000064, 6 words``, then
                                                                     channel 11 and ``BURSTS`` 4 where 2
21         ``config+case_word+case_groups+case_axis+        PASS     ``response with tag 80 differs``, ``BURSTS``
           case_limit``                                              0 where 2, then ``missing packet record of
                                                                     channel 2`` and 5 at the watchdog
100        ``reset_core+case_pulse+case_spent+case_lower``  PASS     ``record of channel 3, start 00000000002e,
                                                                     left ahead of an older one of its
                                                                     partition``, channel 12 missing, ``BURSTS``
                                                                     11, ``EXPIRED`` 4, ``NO_BURST`` 1
101        ``smoke+case_late+case_lone``                    PASS     ``packet record of channel 4, start
                                                                     00000000003c, differs``, word 1
                                                                     ``4701b2c20343ffff`` where
                                                                     ``47024d3d03400000``
=========  ===============================================  =======  =============================================

Each new case also fails alone with its mutant, on the same first line, and ``case_lone`` passes alone without it on
the netlist. The earlier cases of each line report 0 errors with the mutant, so the kill comes from the new case.

On the RTL, ``run.sh`` with ``none`` passed the three changed lines and the new cases alone::

    config+case_word+case_groups+case_axis+case_limit: PASS
    reset_core+case_pulse+case_spent+case_lower: PASS
    smoke+case_late+case_lone: PASS
    case_limit: PASS
    case_lower: PASS
    case_lone: PASS

An earlier ``none`` run, with the cases still in partitions 1 to 3, also passed the nine other top lines, which the
move does not touch (``smoke+case_late`` to ``case_timing+case_dqpsk+case_quarter+case_shortage``, ``workload``
among them). The patch of "Partition 98" in mutants-1 (``part_98_estimator_closing.patch``, ``u_part0``) is an exact
RTL model of mutant 101, and ``run.sh`` with it fails ``case_lone`` and ``smoke+case_late+case_lone`` on the same
record and word as the netlist::

    case_lone: FAIL BENCH FAIL packet record of channel 4, start 00000000003c, differs
    smoke+case_late+case_lone: FAIL BENCH FAIL packet record of channel 4, start 00000000003c, differs

The new cases add simulated time to three run lines. The wall times are from the netlist bench on a shared machine,
the earlier ones from the sweep logs of the survivors (with the mutant on), the later ones without a mutant:

=============================================  ===============  ==============  =========================
run line                                       simulated        added           wall time, before and after
=============================================  ===============  ==============  =========================
``smoke+case_late`` + ``case_lone``            1,010 us         400 us          11.0 s, 9.4 s
``config+...+case_axis`` + ``case_limit``      2,660 us         360 us          29.6 s, 22.2 s
``reset_core+case_pulse+case_spent`` +         2,595 us         540 us          35.3 s, 22.8 s
``case_lower``
=============================================  ===============  ==============  =========================

The load hides the increment. Alone, ``case_limit`` and ``case_lower`` took 4.4 and 4.7 s (before the move) and
``case_lone`` 2.9 s.

Not run
-------

The sign-off command's mutant check was not run, so its own verdict on these four mutants at this commit has not
been seen. The new cases were added to the top's run lines (``bench.plusargs`` of the design) and not to the
partition configuration's own list. The netlist bench was run only on the three changed lines and the new cases
alone, with mutants 13, 21, 100 and 101 and without a mutant, and the other mutants of the draw were not rerun. The
bench's internal checks (``make bench-checks``) were not run. The argument of "Partition 98" in mutants-1 was left
as written, and this record replaces it.
