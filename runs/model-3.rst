model-3: EDR symbol timing from the sync tone
==============================================

The EDR slicer keeps its three phase candidates (theta0 at sample k_j - 1, the interpolated midpoint theta1 and theta2
at sample k_j) and adds two more, halfway between the turns of candidates 0 and 1 and of candidates 1 and 2. The five
candidates are an eighth of a symbol apart. c* is no longer the candidate with the least summed sync step error. It is
the candidate nearest the symbol centre, as measured from the inside steps psi(k_j) - psi(k_j - 1) of four DPSK sync
symbols. The change sits in the model behind ``demodulate(..., choice="tone")`` and ``edr_sweep.py --choice tone``,
and the default ``choice="steps"`` reproduces the figures of model-2 (EDR symbol timing and the rate evidence)
exactly. No RTL was written.

With it, the sweeps of 32 packets at each of the 41 timings give no wrong step, no wrong evidence and no wrong seed or
TYPE at either rate, for three seeds. The worst 8DPSK step error is 13.7 degrees (8.8 degrees inside the 22.5 of the
pi/4 rounding), and the worst 2 Mb/s step error is 36.6 degrees (8.4 degrees inside the 45 of the quadrant).

Cause
-----

The ten DPSK sync steps are 5, 3, 5, 3 and so on, so the reference and the sync symbols alternate between two phases
135 degrees apart. A raised-cosine pulse of any roll-off up to 1 turns such a sequence into a tone at half the symbol
rate, so between the two points a and b the signal is exactly (a + b)/2 + (a - b)/2 cos(pi t), with t in symbols from a
symbol centre. The phase step that a candidate sees over one symbol is then
2 atan(tan(67.5 deg) cos(pi x)) at a distance x from the centre, which is even in x and flat near the centre:

==================  =================
distance x          sync step error
==================  =================
1/16 symbol         0.8 deg
1/8 symbol          3.3 deg
1/4 symbol          15.8 deg
==================  =================

Random 8DPSK data one eighth of a symbol off the centre already reaches 21.7 degrees in the sweep (theta0 at timing
0.125). At timing 0.1375 the candidates are theta0 at 0.1375 and theta1 at 0.1125 off the centre, and their sync step
errors differ by only 1.4 degrees a step. The midpoint interpolator passes a tone at a quarter of the sample rate with a
gain of 0.972, so on the sync steps theta1 looks 0.133 symbol off, and the two sums differ by about 3 degrees over ten
steps. The choice is then decided by quantization, and the two candidates give up to 20.1 and 24.8 degrees on the
payload.
A better choice between three candidates cannot help, because the nearest of them can be an eighth of a symbol off.

More candidates chosen by the same sums fail for the same reason, since a candidate a sixteenth off the centre differs
from a centred one by 0.8 degrees a step. The decision error of payload steps fails at 2 Mb/s because the test steps
are off by up to 25 degrees, more than the fold of the decision error at 22.5 degrees. That leaves the sync tone
itself. It carries the timing in the sample values, and the phase-step metric discards it.

Timing from the sync tone
-------------------------

The inside step of a symbol lies between its two samples, half a symbol apart. On the tone, counted with the sign of
the sync step after its symbol, it is

    G(tau) = atan(tan(67.5 deg) cos(pi tau)) - atan(tan(67.5 deg) sin(pi tau))

where tau is the timing of the centre after sample k_j - 1. G falls from +67.5 degrees at tau = 0 through 0 at 1/4 to
-67.5 degrees at 1/2, about 240 degrees a symbol near 1/8, so a few symbols give the timing to a small fraction of a
symbol. The signs alternate over an even number of symbols, which cancels a residual carrier offset. The inside steps
are the GFSK bit steps that the slicer already forms.

We sum the inside steps of record symbols t + 3 to t + 6. Windows that start at t + 1 are pulled by the constant guard
phase before the reference, and windows that end at t + 9 pick up the payload:

=================  ==================================  =================
sync symbols       deviation from G, degrees a symbol  mean
=================  ==================================  =================
t + 1 to t + 8     -0.18 to +4.58                      +1.52
t + 2 to t + 9     -4.98 to +1.60                      -0.51
t + 3 to t + 8     -2.07 to +0.64                      -0.28
t + 3 to t + 6     -1.13 to +0.55                      -0.15
=================  ==================================  =================

(3-DH packets of seed 2 at timings 0.05 to 0.45, against G at the timing that the transmitter's 1/64 grid gives.)
One degree a symbol is about 0.005 symbol of timing.

The averaged candidates are not as good as a CORDIC phase at the same timing, so each is taken only within 7/128 of a
symbol of its own timing (1/8 and 3/8), not within 1/16. The bands come from the timings where the worst errors of
neighbouring candidates cross in the seed-2 sweep (0.071, 0.182, 0.317 and 0.427 at 3 Mb/s, 0.073, 0.179, 0.320 and
0.426 at 2 Mb/s). With 4 symbols and steps in units of 2^6, the bounds are 4 G(tau) in those units:

======================  ==================  ===========  =================================
sum S (units of 2^6)    timing tau          candidate    phase
======================  ==================  ===========  =================================
S >= 445                below 9/128         0            theta0
132 <= S < 445          9/128 to 23/128     3            halfway between theta0 and theta1
-132 <= S < 132         23/128 to 41/128    1            theta1
-445 <= S < -132        41/128 to 55/128    4            halfway between theta1 and theta2
S < -445                above 55/128        2            theta2
======================  ==================  ===========  =================================

The halfway turn is formed from the 10-bit turns that the slicer keeps, turn0 + (wrap(turn1 - turn0) >>> 1), and its
pi/4 step, quadrant and axis flag follow as for the other candidates. The position t is still found from the mismatch
counts of candidates 0 to 2, unchanged.

What was tried
--------------

``python3 model/edr_variants.py 3`` and ``python3 model/edr_variants.py 2`` score every variant on the packets of the
sweep (seed 1, 32 packets at each of the 41 timings), with wrong steps summed over all packets and the worst step error
over every payload step. No variant below gave wrong evidence.

=============================================================  ======  =========  ======  =========
variant                                                        3 Mb/s  worst deg  2 Mb/s  worst deg
                                                               wrong              wrong
=============================================================  ======  =========  ======  =========
current design, c* by summed sync step error                   5       23.4       1       47.3
five candidates, c* by summed sync step error                  0       21.7       1       47.3
parabola through the three step-error sums, nearest of five    0       18.6       0       40.2
tone over t + 1 to t + 8, bounds at the sixteenths             0       15.8       0       39.4
tone over t + 3 to t + 6, bounds at the sixteenths             0       15.8       0       38.0
tone over t + 1 to t + 8, 7/128 bands                          0       15.8       0       39.4
tone over t + 3 to t + 6, 7/128 bands (this change)            0       12.3       0       36.6
tone over t + 3 to t + 6, I/Q at the nearest sixteenth         0       11.1       0       33.0
GFSK timing from access code and header, nearest of five       0       15.8       0       39.4
=============================================================  ======  =========  ======  =========

* The parabola works but leaves 3.9 and 4.8 degrees, because the step-error sums are flat and clipped at the outer
  candidate.
* Interpolating I/Q at the nearest sixteenth of a symbol gains only 1.2 and 3.6 degrees. The taps were chosen for the
  least peak distortion over +-1/32 symbol, (-3, 33, 3, -1), (-5, 32, 6, -1), (-4, 25, 14, -3) and (-4, 20, 20, -4) in
  32nds. Its worst case sits at timings up to 0.05, where p* puts the centre just outside the sample pair and no
  candidate is nearer than the raw sample. In the RTL it needs the tone estimate before the interpolator sees the last
  sync symbol, about 18 cycles of I/Q delay (about 580 flip-flops), and those cycles would add to the 5,781-cycle
  re-read, against 5,800.
* Quadratic phase interpolation through theta0, theta1 and theta2 was worse than the plain average for the halfway
  candidates (up to 27.7 degrees at 3 Mb/s where the average gave 15.9).
* The GFSK timing (the edge steps of the access code and header against their neighbouring bit decisions, fitted to
  this seed) works in the model only because the model's transmitter starts the DPSK symbols exactly on the GFSK grid.
  A transmitter whose guard time is not a whole number of microseconds would move the DPSK centre by the difference,
  so we did not take it.

Sweep
-----

``python3 model/edr_sweep.py 3 --choice tone`` and ``python3 model/edr_sweep.py 2 --choice tone`` (seed 1,
``OMP_NUM_THREADS=1``, 4 processes, packets and columns as in model-2). Before is ``--choice steps``, the current
design.

3-DH:

======  ================  ================  =============  =============  ============  ============
timing  wrong (worst)     wrong (worst)     wrong evid.    wrong evid.    worst error   worst error
        before            after             before         after          before (deg)  after (deg)
======  ================  ================  =============  =============  ============  ============
0.0000  0 (0)             0 (0)             0              0              3.9           3.9
0.0125  0 (0)             0 (0)             0              0              6.0           6.0
0.0250  0 (0)             0 (0)             0              0              7.3           7.3
0.0375  0 (0)             0 (0)             0              0              8.7           8.7
0.0500  0 (0)             0 (0)             0              0              11.1          11.1
0.0625  0 (0)             0 (0)             0              0              11.5          11.5
0.0750  0 (0)             0 (0)             0              0              14.8          12.3
0.0875  0 (0)             0 (0)             0              0              16.4          10.2
0.1000  0 (0)             0 (0)             0              0              16.4          11.2
0.1125  0 (0)             0 (0)             0              0              19.4          8.1
0.1250  0 (0)             0 (0)             0              0              21.7          7.4
0.1375  5 (2)             0 (0)             0              0              23.4          8.4
0.1500  0 (0)             0 (0)             0              0              17.3          9.5
0.1625  0 (0)             0 (0)             0              0              17.2          9.5
0.1750  0 (0)             0 (0)             0              0              14.2          10.9
0.1875  0 (0)             0 (0)             0              0              12.2          12.2
0.2000  0 (0)             0 (0)             0              0              8.6           8.6
0.2125  0 (0)             0 (0)             0              0              6.4           6.4
0.2250  0 (0)             0 (0)             0              0              6.9           6.9
0.2375  0 (0)             0 (0)             0              0              5.1           5.1
0.2500  0 (0)             0 (0)             0              0              4.5           4.5
0.2625  0 (0)             0 (0)             0              0              4.6           4.6
0.2750  0 (0)             0 (0)             0              0              7.5           7.5
0.2875  0 (0)             0 (0)             0              0              6.7           6.7
0.3000  0 (0)             0 (0)             0              0              9.4           9.4
0.3125  0 (0)             0 (0)             0              0              11.4          11.4
0.3250  0 (0)             0 (0)             0              0              14.6          11.2
0.3375  0 (0)             0 (0)             0              0              17.2          9.8
0.3500  0 (0)             0 (0)             0              0              17.5          9.1
0.3625  0 (0)             0 (0)             0              0              20.1          8.1
0.3750  0 (0)             0 (0)             0              0              21.8          8.1
0.3875  0 (0)             0 (0)             0              0              19.0          8.4
0.4000  0 (0)             0 (0)             0              0              16.5          10.2
0.4125  0 (0)             0 (0)             0              0              16.4          10.5
0.4250  0 (0)             0 (0)             0              0              13.4          12.0
0.4375  0 (0)             0 (0)             0              0              10.9          10.9
0.4500  0 (0)             0 (0)             0              0              9.7           9.7
0.4625  0 (0)             0 (0)             0              0              6.1           6.1
0.4750  0 (0)             0 (0)             0              0              6.4           6.4
0.4875  0 (0)             0 (0)             0              0              6.0           6.0
0.5000  0 (0)             0 (0)             0              0              3.4           3.4
======  ================  ================  =============  =============  ============  ============

2-DH:

======  ================  ================  =============  =============  ============  ============
timing  wrong (worst)     wrong (worst)     wrong evid.    wrong evid.    worst error   worst error
        before            after             before         after          before (deg)  after (deg)
======  ================  ================  =============  =============  ============  ============
0.0000  0 (0)             0 (0)             0              0              28.0          28.0
0.0125  0 (0)             0 (0)             0              0              29.4          29.4
0.0250  0 (0)             0 (0)             0              0              32.0          32.0
0.0375  0 (0)             0 (0)             0              0              30.7          30.7
0.0500  0 (0)             0 (0)             0              0              33.0          33.0
0.0625  0 (0)             0 (0)             0              0              33.2          33.2
0.0750  0 (0)             0 (0)             0              0              34.9          36.6
0.0875  0 (0)             0 (0)             0              0              40.1          32.7
0.1000  0 (0)             0 (0)             0              0              38.2          33.0
0.1125  0 (0)             0 (0)             0              0              42.4          32.0
0.1250  0 (0)             0 (0)             0              0              42.7          30.2
0.1375  1 (1)             0 (0)             0              0              47.3          31.3
0.1500  0 (0)             0 (0)             0              0              37.8          33.8
0.1625  0 (0)             0 (0)             0              0              39.4          32.3
0.1750  0 (0)             0 (0)             0              0              36.2          34.8
0.1875  0 (0)             0 (0)             0              0              34.9          34.9
0.2000  0 (0)             0 (0)             0              0              32.9          32.9
0.2125  0 (0)             0 (0)             0              0              30.0          30.0
0.2250  0 (0)             0 (0)             0              0              29.9          29.9
0.2375  0 (0)             0 (0)             0              0              28.5          28.5
0.2500  0 (0)             0 (0)             0              0              28.4          28.4
0.2625  0 (0)             0 (0)             0              0              29.0          29.0
0.2750  0 (0)             0 (0)             0              0              30.0          30.0
0.2875  0 (0)             0 (0)             0              0              29.5          29.5
0.3000  0 (0)             0 (0)             0              0              31.6          31.6
0.3125  0 (0)             0 (0)             0              0              33.9          33.9
0.3250  0 (0)             0 (0)             0              0              36.1          35.9
0.3375  0 (0)             0 (0)             0              0              38.7          31.6
0.3500  0 (0)             0 (0)             0              0              37.7          33.0
0.3625  0 (0)             0 (0)             0              0              39.9          31.3
0.3750  0 (0)             0 (0)             0              0              42.1          30.6
0.3875  0 (0)             0 (0)             0              0              39.1          32.3
0.4000  0 (0)             0 (0)             0              0              38.0          34.5
0.4125  0 (0)             0 (0)             0              0              37.1          33.0
0.4250  0 (0)             0 (0)             0              0              35.4          34.5
0.4375  0 (0)             0 (0)             0              0              34.1          34.1
0.4500  0 (0)             0 (0)             0              0              31.5          31.5
0.4625  0 (0)             0 (0)             0              0              30.1          30.1
0.4750  0 (0)             0 (0)             0              0              29.2          29.2
0.4875  0 (0)             0 (0)             0              0              27.3          27.3
0.5000  0 (0)             0 (0)             0              0              28.2          28.2
======  ================  ================  =============  =============  ============  ============

At 0.075 the 2 Mb/s worst step is 1.7 degrees worse than before, because the band gives the averaged candidate there.
The same sweeps ran with ``--seed 2`` and ``--seed 3``. The window and the bands were derived from seed 2, and seed 3
was not used before this check.

======  ====  ================  ===============  ================  ===============
seed    rate  wrong before      worst before     wrong after       worst after
======  ====  ================  ===============  ================  ===============
1       3     5 (at 0.1375)     23.4 deg         0                 12.3 deg
2       3     4 (at 0.1375)     24.0 deg         0                 13.7 deg
3       3     12 (0.125 to      23.5 deg         0                 13.4 deg
              0.375)
1       2     1 (at 0.1375)     47.3 deg         0                 36.6 deg
2       2     1 (at 0.1375)     46.0 deg         0                 36.2 deg
3       2     0                 44.5 deg         0                 35.5 deg
======  ====  ================  ===============  ================  ===============

No packet of the six after-sweeps had wrong evidence or a wrong seed or TYPE, and neither had any packet before.

As a spot check outside the requirement, 16 packets at each of nine timings (0.0625 to 0.4375) were sent with Gaussian
noise on I and Q, without the capture path:

=================  ==========  ===========  ==========  ===========
noise per axis     3-DH        3-DH         2-DH        2-DH
(LSB, amplitude    before      after        before      after
90)
=================  ==========  ===========  ==========  ===========
3                  50          0            3           0
6                  407         37           20          1
=================  ==========  ===========  ==========  ===========

(wrong steps of 86,400 and 43,200, no wrong evidence)

RTL cost
--------

The change needs no CORDIC, multiplier or sample delay, and it adds no cycle to pass 2. Estimated flip-flops:

=====================  ==============================================================  ==============
unit                   change                                                          flip-flops
=====================  ==============================================================  ==============
``btrx_slicer``        two halfway turns (a 10-bit subtraction and addition each)      about 0
                       with their pi/4 step, half and axis bits. The 10-bit inside
                       step goes to the detector with each symbol, and the step
                       errors are no longer needed.
``btrx_edr_detect``    three 12-bit tone sums (one for each t) replace the nine        about -60
                       10-bit closeness sums and their comparators. Four constant
                       comparisons on the sum of the chosen t give c*, now 3 bits.
``btrx_rec_pack``      block 0 keeps five candidates (``dpsk_lead``, ``lead_half``,    about +160
                       ``lead_even``, ``lead_axis``), and the c* select grows from
                       three to five inputs.
``btrx_midpoint``      none                                                            0
=====================  ==============================================================  ==============

That is about 100 flip-flops net and, we estimate, 500 to 1,000 cells, which has not been synthesized. The partition
is at 52,288 of its 54,000 cells and over its utilization target, so the count must be checked before the RTL is taken.

Not run
-------

* No RTL was written, so the bench, the sign-off checks and the sizes were not run.
* The window deviations, the band crossovers and the noise spot check came from one-off scripts that were not kept.
* ``gen_cases.py`` was not run with the tone choice. Its directed case in ``config`` expects t = 126 with candidate 1,
  and in a check without the capture path the tone choice took candidate 3 for that packet (every step still decoded),
  because its altered sync step disturbs the tone. The ``edr`` case expects candidates 0, 1 and 2 to be taken. Both
  expectations must follow the RTL.
* The bounds assume the standard DPSK sync word. A word written to ``DPSK_SYNC`` that is not alternating +-135 degree
  steps gives a biased sum, and then c* can be an eighth of a symbol off, as in the current design.
* A DPSK start that is off the GFSK grid was not modelled. The tone tracks it within the sample pair that p* chose, but
  the pair itself still comes from the GFSK timing.
* Up to timing 0.05 and from 0.4875, p* can put the centre just outside its sample pair. There the worst step is the
  raw sample's (11.1 degrees at 0.05), in this change as in the current design.
