model-2: EDR symbol timing and the rate evidence
================================================

Two faults of the EDR path were open. Clean 3 Mb/s packets lost 8DPSK steps when the symbol centre lay 0.15 to 0.35
symbol after a sample, and 2 Mb/s packets whose steps were off by up to 25 degrees came back with 3 Mb/s evidence, the
twin seed and a 3 Mb/s TYPE.

Cause
-----

* The middle phase candidate was the mean of the phases at samples k_j - 1 and k_j. Once the phase turns between the
  two samples, that mean is not the phase at the midpoint, so the candidate nearest the centre could still be a
  quarter symbol off, and the ISI at that distance exceeds the 22.5 degrees of 8DPSK.
* EDR detection took the candidate with the fewest mismatching sync steps, ties to c = 1. A candidate 0.2 symbol off
  the centre meets the +-135 degree sync steps as well as the best one.
* The rate evidence counted steps rounded to an even multiple of pi/4. About a quarter of the first 42 steps of a
  2 Mb/s packet pass 22.5 degrees at those timings, which turns the evidence to 3 Mb/s.

Fix
---

* Candidate 1 is the phase of a sample interpolated halfway between k_j - 1 and k_j with the taps (-3, 19, 19, -3)/32
  on I and Q, from a third CORDIC pipeline (``btrx_midpoint``). The cubic Lagrange taps (-1, 9, 9, -1)/16 were tried
  first. Their midpoint is off by up to 8 degrees a step on clean 8DPSK, and with them the choice below took
  candidates 0.15 symbol off the centre (46 wrong steps at timing 0.15).
* c* is the candidate with the least summed step error over the ten sync steps among those with at most one
  mismatch, ties to 1, 0, 2. The match rule and the order t = 127, 126, 128 stay.
* n_even counts the steps within pi/16 of a multiple of pi/2. A 2 Mb/s step must be more than 33.75 degrees off to
  land there.

Sweep
-----

``python3 model/edr_sweep.py 3`` and ``python3 model/edr_sweep.py 2`` (seed 1, 8 packets a timing) produced the
figures below, the first at commit 9c655bf (before) and the second at commit 76bfa65 (after). Each packet is sent alone on
channel 5 at amplitude 90 without noise, captured by the model's partition and demodulated. The 3-DH packets have
TYPE F and 600 8DPSK payload steps at 0 Hz offset. The 2-DH packets have a TYPE of the 2 Mb/s set, 300 payload steps
each off by an error drawn evenly from -25 to +25 degrees, and a carrier offset drawn evenly from -20 to +20 kHz. The
timing is where the symbol centre lies after a sample, in symbols. Wrong steps are summed over the 8 packets, with
the worst packet in parentheses.

======  ==========================  ==========================  ==================================
timing  3-DH wrong steps (worst)    2-DH wrong steps (worst)    2-DH with 3 Mb/s evidence
        before       after          before       after          before       after
======  ==========================  ==========================  ==================================
0.000   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.025   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.050   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.075   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.100   0 (0)        0 (0)          45 (45)      0 (0)          1            0
0.125   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.150   42 (10)      0 (0)          252 (66)     0 (0)          4            0
0.175   120 (19)     0 (0)          79 (73)      0 (0)          1            0
0.200   294 (64)     0 (0)          369 (93)     0 (0)          5            0
0.225   11 (4)       0 (0)          162 (82)     0 (0)          2            0
0.250   2 (1)        0 (0)          195 (72)     0 (0)          3            0
0.275   5 (2)        0 (0)          136 (73)     0 (0)          2            0
0.300   177 (58)     0 (0)          67 (64)      0 (0)          1            0
0.325   162 (29)     0 (0)          220 (83)     0 (0)          3            0
0.350   91 (48)      0 (0)          3 (2)        0 (0)          0            0
0.375   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.400   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.425   0 (0)        0 (0)          44 (44)      0 (0)          1            0
0.450   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.475   0 (0)        0 (0)          0 (0)        0 (0)          0            0
0.500   0 (0)        0 (0)          0 (0)        0 (0)          0            0
======  ==========================  ==========================  ==================================

Before the fix, every 2-DH packet with 3 Mb/s evidence also came back with the twin seed and a 3 Mb/s TYPE. After
the fix, every packet of both sweeps has its own seed, TYPE and rate, and no step is wrong.

Bench
-----

The cases were regenerated with ``python3 model/gen_cases.py``. Only ``edr``, ``directed``, ``case_margin`` and
``case_corners`` changed. ``make bench-checks CHECK_JOBS=2`` passed all 12 runs bit-exact (4,671 record words read
back over 217 jobs). ``signoff run signoff/btrx_top.toml --only design,bench`` passed both checks (16 of 16 bench items,
``bench_reread_cycles=5781``, ``bench_lost_bursts=0``).

Sizes
-----

Units synthesized alone with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the kit's
typical Liberty):

=================  =============  =============  =============  =============
unit               cells before   cells after    flops before   flops after
=================  =============  =============  =============  =============
``btrx_demod``     8,691          12,454         1,688          2,298
``btrx_slicer``    10,447         11,535         2,056          2,174
=================  =============  =============  =============  =============

``btrx_midpoint`` synthesized alone takes 3,802 cells and 610 flip-flops, about the whole increase of the
demodulator. The slicer (with the sync alignment, EDR detection and record packer) adds 1,088 cells for the
step-error sums of EDR detection, the wider candidate turns and the end candidates held for p* = 1.

Not run
-------

* The layout was not rebuilt. The flow's synthesis, both levels' layout and the sign-off command beyond design and
  bench have not seen this RTL.
* The 4,851 added cells are over the 4,000 that the change was planned at.
* No bench run checks the two faults against transmitted packets yet. The existing runs only show that the RTL
  follows the model.
* The sweep has 8 packets a timing. At timings 0.125 and 0.375 the nearest candidate is an eighth of a symbol from the
  centre. A scratch check on the model's noiseless waveform (6 packets, not committed) put the worst step error there
  at 19 to 22 degrees, against the 22.5 of 8DPSK, so longer sweeps at those two timings may still find a wrong step.
