model-2: EDR symbol timing and the rate evidence
================================================

The EDR path of the current design slices 8DPSK and pi/4-DQPSK steps from three phase candidates a quarter symbol
apart (theta0, the interpolated midpoint theta1 and theta2), chooses c* by the summed step error over the ten DPSK sync
steps among the candidates with at most one mismatch, and counts n_even as the first 42 steps within pi/16 of a multiple
of pi/2. Fault 1 asks that a clean 3 Mb/s packet comes back with every symbol at any sample timing, and fault 2 that
2 Mb/s packets with steps off by up to 25 degrees and a carrier offset within 20 kHz decode every step and keep 2 Mb/s
evidence.

Rate evidence
-------------

With 32 packets a timing, three 3-DH packets (timings 0.1125, 0.3125 and 0.375) came back with 2 Mb/s evidence, the twin
seed and every payload step wrong, although the steps of the chosen candidate were at most 11.4 to 21.8 degrees off.
Each had n_even = 10, and the threshold of a quarter needs 10.5. The data held 11, 10 and 14 even steps among the
first 42, and at 0.375 four of them lay more than pi/16 off the axis. The evidence is now 3 Mb/s when 8 n_even >= min(n_dpsk, 42). With the best of the five candidates
below, no 2-DH packet of a set of 984 put a single one of its first 42 steps within pi/16 of an axis, against the 5.25
that the new threshold needs. The axis window stays at pi/16, because the wider 3 pi/32 added nothing on the 3 Mb/s side.

The change is one comparison each in ``btrx_rec_pack`` (the quadrant decision of the held steps) and ``btrx_hdr_check``
(the seed choice). Both compare n_even shifted by three instead of two places, so no flip-flop is added.

Symbol timing
-------------

The threshold does not touch the symbol timing, which still fails at 0.1375. There, five 3-DH steps were wrong, at most two in a packet, with a worst step error of 23.4 degrees against the 22.5 of 8DPSK, and one 2-DH step was wrong at
47.3 degrees against 45. Between 0.1 and 0.15 and between 0.35 and 0.4 the worst 3 Mb/s step error is 16 to 23
degrees, so the design has no margin there. The nearest of the three candidates can be an eighth of a symbol off the
centre, and the sync steps cannot tell which candidate is nearest.

Five candidates an eighth of a symbol apart were tried in the model (theta0, theta1, theta2 and the phase averages
halfway between theta0 and theta1 and between theta1 and theta2), with c* chosen by the sum of decision errors (distance
to the nearest multiple of pi/4) over a window of record symbols. The best candidate of each packet is then at most 13.1
degrees off at 3 Mb/s and 34.4 at 2 Mb/s (24 packets at each of the 41 timings). The choice did not get there:

* A window that ends by record symbol 145 fits the packer's first block of held steps, which already keeps every
  candidate. Over symbols 137 to 145 the choice missed the best candidate in 32 of 984 3-DH packets (worst 17.9
  degrees). Including all ten sync steps made it worse, 118 misses from symbol 129.
* The same choice fails at 2 Mb/s. The 25-degree errors of the payload steps swamp the ISI, the decision error folds
  at 22.5 degrees, and the full sweep gave wrong steps at 38 of the 41 timings (up to 268 at 0.275, with the
  chosen step up to 78.7 degrees off). The distance to the nearest odd multiple of pi/4 over the same window was no
  better, and only the clean sync steps kept every 2-DH step (worst 42.6 degrees), which is what fails at 3 Mb/s.
* At 3 Mb/s the choice reaches the best candidate in nearly every packet only over about 24 payload steps (to record
  symbol 160 or later). That needs every candidate's steps held for a second block of 21 symbols, an estimated 500
  more flip-flops in the packer, and at 2 Mb/s even 63 payload steps left the worst step 43 to 47 degrees off.

No variant was put into the model or the RTL, because none meets both rules with margin.

Sweep
-----

``python3 model/edr_sweep.py 3`` and ``python3 model/edr_sweep.py 2`` (seed 1, 32 packets at each timing from 0 to 0.5
symbol in steps of 0.0125, 4 processes) produced the figures below, before at commit a831bb4 and after with the evidence
threshold of this change. Each packet is sent alone on channel 5 at amplitude 90 without noise and goes through the
model's capture and demodulator. The 3-DH packets have TYPE F and 600 8DPSK payload steps at 0 Hz offset. The 2-DH
packets have a TYPE of the 2 Mb/s set, 300 payload steps each off by an error drawn evenly from -25 to +25 degrees, and
a carrier offset drawn evenly from -20 to +20 kHz. The timing is where the symbol centre lies after a sample. Wrong
steps are summed over the 32 packets, with the worst packet in parentheses. Wrong evidence counts packets without EDR
or with the other rate's evidence. The worst step error is that of the chosen candidate against the sent step over
every payload step and packet, and it is the same before and after. Every packet with wrong evidence also had the
wrong seed and TYPE, and no other packet had.

3-DH:

======  ================  ================  =============  =============  ================
timing  wrong (worst)     wrong (worst)     wrong evid.    wrong evid.    worst error (deg)
        before            after             before         after          before and after
======  ================  ================  =============  =============  ================
0.0000  0 (0)             0 (0)             0              0              3.9
0.0125  0 (0)             0 (0)             0              0              6.0
0.0250  0 (0)             0 (0)             0              0              7.3
0.0375  0 (0)             0 (0)             0              0              8.7
0.0500  0 (0)             0 (0)             0              0              11.1
0.0625  0 (0)             0 (0)             0              0              11.5
0.0750  0 (0)             0 (0)             0              0              14.8
0.0875  0 (0)             0 (0)             0              0              16.4
0.1000  0 (0)             0 (0)             0              0              16.4
0.1125  285 (285)         0 (0)             1              0              19.4
0.1250  0 (0)             0 (0)             0              0              21.7
0.1375  5 (2)             5 (2)             0              0              23.4
0.1500  0 (0)             0 (0)             0              0              17.3
0.1625  0 (0)             0 (0)             0              0              17.2
0.1750  0 (0)             0 (0)             0              0              14.2
0.1875  0 (0)             0 (0)             0              0              12.2
0.2000  0 (0)             0 (0)             0              0              8.6
0.2125  0 (0)             0 (0)             0              0              6.4
0.2250  0 (0)             0 (0)             0              0              6.9
0.2375  0 (0)             0 (0)             0              0              5.1
0.2500  0 (0)             0 (0)             0              0              4.5
0.2625  0 (0)             0 (0)             0              0              4.6
0.2750  0 (0)             0 (0)             0              0              7.5
0.2875  0 (0)             0 (0)             0              0              6.7
0.3000  0 (0)             0 (0)             0              0              9.4
0.3125  307 (307)         0 (0)             1              0              11.4
0.3250  0 (0)             0 (0)             0              0              14.6
0.3375  0 (0)             0 (0)             0              0              17.2
0.3500  0 (0)             0 (0)             0              0              17.5
0.3625  0 (0)             0 (0)             0              0              20.1
0.3750  295 (295)         0 (0)             1              0              21.8
0.3875  0 (0)             0 (0)             0              0              19.0
0.4000  0 (0)             0 (0)             0              0              16.5
0.4125  0 (0)             0 (0)             0              0              16.4
0.4250  0 (0)             0 (0)             0              0              13.4
0.4375  0 (0)             0 (0)             0              0              10.9
0.4500  0 (0)             0 (0)             0              0              9.7
0.4625  0 (0)             0 (0)             0              0              6.1
0.4750  0 (0)             0 (0)             0              0              6.4
0.4875  0 (0)             0 (0)             0              0              6.0
0.5000  0 (0)             0 (0)             0              0              3.4
======  ================  ================  =============  =============  ================

2-DH:

======  ================  ================  =============  =============  ================
timing  wrong (worst)     wrong (worst)     wrong evid.    wrong evid.    worst error (deg)
        before            after             before         after          before and after
======  ================  ================  =============  =============  ================
0.0000  0 (0)             0 (0)             0              0              28.0
0.0125  0 (0)             0 (0)             0              0              29.4
0.0250  0 (0)             0 (0)             0              0              32.0
0.0375  0 (0)             0 (0)             0              0              30.7
0.0500  0 (0)             0 (0)             0              0              33.0
0.0625  0 (0)             0 (0)             0              0              33.2
0.0750  0 (0)             0 (0)             0              0              34.9
0.0875  0 (0)             0 (0)             0              0              40.1
0.1000  0 (0)             0 (0)             0              0              38.2
0.1125  0 (0)             0 (0)             0              0              42.4
0.1250  0 (0)             0 (0)             0              0              42.7
0.1375  1 (1)             1 (1)             0              0              47.3
0.1500  0 (0)             0 (0)             0              0              37.8
0.1625  0 (0)             0 (0)             0              0              39.4
0.1750  0 (0)             0 (0)             0              0              36.2
0.1875  0 (0)             0 (0)             0              0              34.9
0.2000  0 (0)             0 (0)             0              0              32.9
0.2125  0 (0)             0 (0)             0              0              30.0
0.2250  0 (0)             0 (0)             0              0              29.9
0.2375  0 (0)             0 (0)             0              0              28.5
0.2500  0 (0)             0 (0)             0              0              28.4
0.2625  0 (0)             0 (0)             0              0              29.0
0.2750  0 (0)             0 (0)             0              0              30.0
0.2875  0 (0)             0 (0)             0              0              29.5
0.3000  0 (0)             0 (0)             0              0              31.6
0.3125  0 (0)             0 (0)             0              0              33.9
0.3250  0 (0)             0 (0)             0              0              36.1
0.3375  0 (0)             0 (0)             0              0              38.7
0.3500  0 (0)             0 (0)             0              0              37.7
0.3625  0 (0)             0 (0)             0              0              39.9
0.3750  0 (0)             0 (0)             0              0              42.1
0.3875  0 (0)             0 (0)             0              0              39.1
0.4000  0 (0)             0 (0)             0              0              38.0
0.4125  0 (0)             0 (0)             0              0              37.1
0.4250  0 (0)             0 (0)             0              0              35.4
0.4375  0 (0)             0 (0)             0              0              34.1
0.4500  0 (0)             0 (0)             0              0              31.5
0.4625  0 (0)             0 (0)             0              0              30.1
0.4750  0 (0)             0 (0)             0              0              29.2
0.4875  0 (0)             0 (0)             0              0              27.3
0.5000  0 (0)             0 (0)             0              0              28.2
======  ================  ================  =============  =============  ================

Bench
-----

The cases were regenerated with ``python3 model/gen_cases.py``, and no case file changed: no record of the bench has
n_even between an eighth and a quarter of its window, so no bench run tells the two thresholds apart.

``make bench-checks CHECK_JOBS=4`` passed all 12 runs bit-exact at commit 4f8b5d1, ``case_centre`` and
``case_evidence`` among them (5,438 record words read back over 259 jobs). ``signoff run signoff/btrx_top.toml --only
design,bench -j 4`` passed both checks (14 of 14 design items, 16 of 16 bench items, ``bench_reread_cycles=5781``,
``bench_lost_bursts=0``).

Sizes
-----

Units synthesized alone with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the kit's typical
Liberty):

=====================  =============  =============  =============  =============
unit                   cells before   cells after    flops before   flops after
=====================  =============  =============  =============  =============
``btrx_rec_pack``      7,230          7,199          1,540          1,540
``btrx_hdr_check``     681            682            230            230
=====================  =============  =============  =============  =============

Not run
-------

* The layout was not rebuilt, and the sign-off command ran only its design and bench checks.
* Faults 1 and 2 are still open at timing 0.1375 (see Symbol timing).
* No bench case exercises the new evidence threshold.
