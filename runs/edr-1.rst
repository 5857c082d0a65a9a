edr-1: c* from the sync tone in the RTL
=======================================

The slicer of model-2 lost 8DPSK steps at a symbol centre 0.1375 symbol after a sample. Its three DPSK candidates are a
quarter symbol apart, so the nearest can be an eighth of a symbol off the centre, and the summed sync step errors that
chose c* differ by about 3 degrees over ten steps between the two candidates nearest that timing. Model-3 added two
halfway candidates and took c* from the timing of the alternating DPSK sync steps. This run puts that algorithm into the
RTL as the Roach-BTRX specification now states it (section "EDR detection").

Fix
---

* ``btrx_slicer`` forms candidates 3 and 4 halfway between the 10-bit turns of candidates 0 and 1 and of 1 and 2, with
  their pi/4 steps, half bits and axis flags. Each symbol now carries its 10-bit inside step to the detector, and the
  step errors are gone.
* ``btrx_edr_detect`` keeps a 13-bit tone sum for each of t = 126, 127 and 128 in place of the nine closeness sums and
  their comparators. The sum of the matching t is mapped to c* through the bounds 445, 132, -132 and -445.
* ``btrx_rec_pack`` keeps fields 10 to 20 of block 0 for the halfway candidates, since fields 0 to 9 hold only sync
  steps. Once the ring of blocks has wrapped, block 0 is read as the top of a word, so fields 0 to 9 of candidate 1
  are then written with qc*, and a halfway c* reads them there.

Cases
-----

We regenerated every case with ``python3 model/gen_cases.py``. Only ``case_steps/expect.hex`` moved, and every
generator assertion still holds. The candidates that the model takes in the EDR records (reference t, c*, records):

=================  ==============================================
case               picks
=================  ==============================================
``edr``            (127, 0), (127, 1), (127, 2)
``directed``       (126, 1)
``case_corners``   (126, 1)
``case_centre``    (127, 0) 1, (127, 1) 3, (127, 3) 2, (127, 4) 2
``case_evidence``  (127, 1) 4, (127, 3) 3, (127, 4) 1
``case_steps``     (127, 1) 10, (127, 3) 3, (127, 4) 2
``case_axis``      0, 1 and 2 twice each at t = 126 and at 127
=================  ==============================================

``case_centre`` and ``case_evidence`` are held to the transmitted packets, and ``case_steps`` to the model. Its 0.125
and 0.375 packets in partitions 0 and 2 take the halfway candidates, and those records carry the wrap of block 0.
Partition 3 of ``case_steps`` looks for a sync sequence that does not alternate, with a step of 0 among the four
tone steps, so its 0.375 packet takes candidate 1. Model-3 expected the ``directed`` packet to move to candidate 3, as
it did in a check without the capture path. Through the capture path it stays at candidate 1, so no expectation
changed.

The three-candidate RTL (a0d22cf), run against the new data with ``make bench-checks CHECK_FAULT=`` and a patch that
restores it, fails ``case_steps``::

    BENCH FAIL packet record of channel 2, start 000000000028, differs
    BENCH FAIL packet record of channel 42, start 00000000002a, differs
    BENCH FAIL packet record of channel 62, start 00000000002b, differs
    BENCH FAIL packet record of channel 14, start 000000000038, differs
    BENCH FAIL packet record of channel 54, start 00000000003a, differs

and passes ``+test=edr+case_centre+case_evidence``, where every candidate choice still decodes the packets sent.

Checks
------

All on cb70dbb with the data of d536a7f, two cores:

===================================================================  ==========================================
check                                                                result
===================================================================  ==========================================
``make bench-checks CHECK_JOBS=2``                                   12 of 12 runs pass, 6,114 record words
                                                                     read back over 314 jobs
``signoff run signoff/btrx_top.toml --only lock,design,bench``       design and bench (16 items) pass, lock
                                                                     N/A (no shared lock)
``signoff run signoff/btrx_part.toml --only lock,design,bench``      design and bench (12 items) pass, lock N/A
``make btrx_part-synth``, then ``--only size``                       pass, 52,573 of 54,000
===================================================================  ==========================================

Both sign-off benches note that their runs take longer than 40 s in all (340 s and 237 s), which slows gate
simulation and mutants.

Size
----

Both netlists come from ``make btrx_part-synth`` with the same flow, the earlier one from the RTL of a0d22cf in a
build folder of its own, counted by the sign-off size check::

    pass cells: 52188 cells (at most 54000), buffers and ties aside; 36000 planned
    pass cells: 52573 cells (at most 54000), buffers and ties aside; 36000 planned

==========================  ==========  ==========
partition RTL               cells       registers
==========================  ==========  ==========
a0d22cf (three candidates)  52,188      15,514
cb70dbb (sync tone)         52,573      15,594
limit                       54,000
==========================  ==========  ==========

The 80 registers are the net of 200 added and 120 removed. Added are 100 bits of the halfway candidates in block 0
(2 x 33 step bits, 22 half bits, 8 bits of axis counts and 4 axis flags), 50 bits of inside steps in the slicer, 10
symbol bits of the halfway candidates, 39 bits of tone sums and a third bit of c*. Removed are 90 closeness bits, 9
comparison bits and 21 step-error bits. rel-9 counted 52,288 cells at 55ad4f6, before the flow kept state encodings
through synthesis.

The bench case
--------------

``case_eighth`` (cb840aa) was written from the requirement and the model's figures apart from the RTL. It places six
clean 3-DH packets and three 2-DH packets with steps off by up to 25 degrees, at 0.1375 and 0.375 symbol after a
sample, each on its own channel across the four partitions, and holds every record to the packet sent (seed, TYPE,
rate and payload). The seeds were searched so that the three-candidate rule gets steps wrong in each packet: 13 8DPSK
steps and 3 2 Mb/s steps in all, one to four a packet. On the RTL of a0d22cf it fails on all nine records, each at the
word of the first step that the old rule gets wrong::

    BENCH FAIL packet record of channel 49, start 00000000003a, differs
        first difference in word 5: got 22026c3442603643 expected 22026c3442613643 (mask 7fffffffffffffff)
    ...
    BENCH FAIL 9 errors

After the merge of the RTL and the case (06af8f4), ``make bench-checks CHECK_JOBS=2
CHECK_RUNS=+test=edr+case_centre+case_evidence+case_eighth`` passes (1,134 record words read back over 28 jobs, 28 of
28 pre-trigger copies complete). Its packets sit on the transmitter's grid of a 64th of a symbol, so the 0.1375
packets are sent at 0.140625, and each fails on only a few steps near a decision edge. Record word 2, which holds c*
indirectly through n_even, is masked as in ``case_centre``.

CI checks of the merge
----------------------

With the flow commits of main merged (dbee91d), in a build folder of its own, two to six cores:

===================================================================  ==========================================
check                                                                result
===================================================================  ==========================================
``signoff run -j 6 signoff/btrx_top.toml --only                      design, bench (16 items), coverage (3)
lock,design,bench,coverage,mutants``                                 and mutants pass: 30 of 30, and 16 of 20
                                                                     control mutants (1,843 s); survivors 98,
                                                                     99, 108 and 109 as before
``make ci-part-function``                                            design, bench (12 items), coverage pass
``make ci-part-early`` (the partition through global placement)      exceptions, constrained and sdc pass;
                                                                     utilization 56.8%, reported open against
                                                                     53% as listed in ``signoff/pending``
``make ci-top-early``                                                constrained, sdc and exceptions pass
``make formal-cfg-dec``                                              proof by k-induction passes
===================================================================  ==========================================

Not run
-------

* Gate simulation, equivalence, the rtl check and everything after global placement. No layout exists at this RTL.
  The slot stage of the slicer now adds a 10-bit subtraction and addition after the midpoint turn and before the pi/4
  rounding, and it has not been timed.
