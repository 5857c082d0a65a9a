rel-7: rel-6's top finished, views without input drivers, and the top rebuilt at a 1.0 ns slew target
=====================================================================================================

rel-7 has two parts.

* **rel-6's top, finished** (``build7``, commit 460785a). ``make btrx_top-abstract`` ran the top's ECO from its routed
  database, then finish and abstract. A sign-off run of every layout, timing and logic check but drc (``--only``,
  in a clone of 460785a) read its results.
* **The top rebuilt** (``build8``, a copy of ``build7`` whose partition stamps are unchanged, commits 02eb43d and
  c2ba65a). Two flow changes, each from what the first part showed, rebuilt the partition's views and the top from
  synthesis.

What rel-6's top showed
-----------------------

The top's ECO ran its three rounds in 4,137 s at eight threads. The rounds repaired capacitance at a 30% margin, and
the partial sign-off run (``build/signoff/top7p``) then found every net inside its limit. The two nets of rel-5 over
300 fF are gone::

    PASS  equiv        6 of 6      PASS  parasitics   3 of 3      PASS  constrained  19 of 19
    PASS  structure    6 of 6      PASS  slack       39 of 39     PASS  clocks       16 of 16
    PASS  placement    3 of 3      PASS  corners     12 of 12     PASS  macros        7 of 7
    PASS  antenna      1 of 1      PASS  routing      6 of 6      PASS  exceptions    3 of 3
    PASS  grid         7 of 7      PASS  lvs         10 of 10     PASS  sdc          21 of 21
    FAIL  electrical  19 of 20 items passed
            fail pending/*: nothing fails under the pending row btrx_top:electrical: remove the row
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row btrx_top:levels: remove the row
    figures: setup_slack_ns=0.17652 hold_slack_ns=0.041505 cell_area_um2=3.2788e+05 timed_endpoints=13392

electrical and levels fail only on their pending rows, which the run found nothing under. The run left out drc and
the function checks.

The worst setup path at the slow corner, +0.177 ns against the 0.2 ns that the closure asks for, is the same in the
sign-off run and in a timing session on the finished database::

    3.424 ^ u_merger.last_grant[1]$_DFFE_PN0P_/CLK      launched at 3.42 ns
    4.098 v fanout6870/X        (sg13g2_buf_2)   slew 0.220, fanout 8
    4.875 v wire6840/X          (sg13g2_buf_8)   slew 0.153
    6.114 ^ _05346_/Y           (sg13g2_a22oi_1) slew 1.367, 104 fF, 1.163 ns in the cell
    6.617 ^ wire6839/X          (sg13g2_buf_8)   at the far end of that wire
    7.956 v _05376_/Y           (sg13g2_nand2_2) slew 0.556, fanout 7
    9.053 v _08869_/Y           (sg13g2_nand3_1) slew 0.560
   11.128 ^ _08873_/Y           (sg13g2_o21ai_1) slew 1.015, 0.697 ns in the cell
   11.695 v u_merger.g_input[0].u_skid.u_main_gate.u_cell/GATE   required 11.872 (gate clocked at 2.574 ns)
    0.176 slack (MET)

Two cells spend 1.86 ns of the 8.27 ns of data driving long wires at over 1 ns of slew, against the kit's limit of
2.51 ns: the a22oi_1 drives a 104 fF wire whose buffer the long-wire repair put at the far end. In the whole top, 1,699
pins were slower than 1.0 ns at the slow corner (a count with ``set_max_transition`` in a copy of the session), 922
slower than 1.2 ns. Repair keeps nets only 15% inside the kit's limit, so such nets are legal and never repaired, and
``repair_timing`` in the ECO rounds resized and swapped pins on this path but did not buffer it.

Changes
-------

* **Slew target at the top** (02eb43d). The top's repair keeps every net to 40% of the kit's slew limit, 1.0 ns
  (``SLEW_MARGIN = 60`` in ``flow/btrx_top/config.mk``; the partition keeps 15%). It applies at placement
  (``repair_design`` of the resize step) and in the ECO rounds. This is the third attempt at the top's 0.2 ns (the
  decoder's registered selects of closure-1, and the ECO's 0.3 ns margin of rel-5, were the first two).
* **Views without input drivers** (02eb43d, c2ba65a). ``flow/common/abstract.tcl`` writes each timing view from a copy
  of the final SDC with every ``set_driving_cell`` left out, and no longer sets a sg13g2_buf_16 on every input.
  ``write_timing_model`` counts a port's driver into every arc through it, and the level above times its own driver
  into the pin, so the driver was counted twice. The sign-off command's notes on levels and on closing say the same.
  On rel-6's partition, two fast views written side by side in trial sessions differed as follows:

  =========================================  =====================  =====================
  fast view, rel-6 partition                 buf_16 on every input  no driving cell
  =========================================  =====================  =====================
  ``cfg_rvalid`` rise from ``clk_core``      1.06831 ns             1.05430 ns
  ``cfg_valid`` hold requirement (rise)      0.49192 ns             0.48403 ns
  ``cfg_valid`` setup requirement (rise)     -0.46262 ns            -0.45473 ns
  =========================================  =====================  =====================

  With the driver, clock-to-output was 14 ps later, which the top's sign-off reads as hold margin that flat timing
  does not have (rel-4: top sign-off hold +0.051 ns, flat +0.037 ns). The rebuilt partition's fast view equals the
  trial's view without drivers, line for line but the date.
* **make signoff** (4537384). The own checks run before the top's sign-off run in a target of their own
  (``own-checks``), which keeps their exit status, so that ``make -j2 signoff`` runs the top's sign-off last and alone.

The rebuilt top
---------------

``make btrx_top-abstract`` at 02eb43d then c2ba65a, eight threads, rebuilt the partition's views (the partition's
layout stages unchanged) and the top from synthesis::

    btrx_part  abstract 253 s (three corners, a session each)
    btrx_top   synth 28 s, floorplan 31 s, gpl 208 s, place 96 s, cts 124 s, route 3,376 s, eco 5,027 s,
               finish 180 s, abstract 66 s

The slew target acts first at placement, where repair found ten times the slew violations and buffered 332 nets::

    rel-6   repair_design -cap_margin 15 -slew_margin 15    Found 38 slew violations.   Inserted 145 buffers in 132 nets.
    rel-7   repair_design -cap_margin 15 -slew_margin 60    Found 408 slew violations.  Inserted 469 buffers in 332 nets.

=====================================  ==========================  ==========================
figure                                 rel-6 top (460785a)         rel-7 top
=====================================  ==========================  ==========================
setup after the tree (flow estimate)   -0.09 ns                    +0.17 ns
global route overflow                  0                           0
nets rerouted by the three ECO rounds   517, 133, 23                1,087, 315, 99
setup after the ECO (flow, slow)       +0.18 ns                    +0.28 ns
setup, sign-off, slow func             +0.177 ns                   +0.279 ns
hold, sign-off, fast func              +0.042 ns                   +0.025 ns
capacitance, sign-off                  met                         one pin at 340.1 fF (limit 300)
=====================================  ==========================  ==========================

The top's sign-off setup slack now meets the 0.2 ns of the closure. The worst path is the same merger arbitration,
``u_merger.last_grant[1]`` to the enable of ``u_merger.g_input[2].u_skid.u_main_gate``, and its slowest cell is now an
a22oi_1 at 0.93 ns of slew. The fast hold figure fell by 16 ps, as expected from views that no longer count the
partition's driver into its clock-to-output (14 ps at the fast corner). The worst hold path,
``u_merger.channel[4]`` to ``u_merger.u_hdr_check.even0[2]``, is inside the top.

The one failing pin is ``wire8606/X``, a sg13g2_buf_1 that the third ECO round put at (1,953.6, 778.7) um on a net to
``wire7061`` at the south edge, about 900 um away. The round sized it on estimated wires, and no later round saw the
routed net::

    FAIL  electrical   15 of 19 items passed, 75 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire8606/X 340.1 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst wire8606/X 305.1 fF (at most 300)

The top's ECO now extracts its result after the last round and runs another round while any pin breaks a
capacitance or slew limit (de3bb91). The check alone, run on this ``5_route.odb``, reported
``[INFO FLW-0073] ECO check before round 3: 1 pins over a capacitance or slew limit.`` The whole ECO with it has not
run yet. A first version that also counted fanout crashed in OpenSTA (signal 11 in ``CheckFanouts``), so fanout is
not counted.

Sign-off of the rebuilt top
---------------------------

``signoff run -j 8 --record signoff/btrx_top.toml --only`` every check but bench, coverage and mutants, from 17:19,
alone but for the own checks below, which ran beside it from 17:47 under a guard that would have stopped them below
6 GB of free memory (it never did). The function checks had run before at the same RTL but the bench's new
``case_held`` (``--only lock,design,bench,coverage,mutants``, ``build/signoff/top_fn``)::

    PASS  bench        16 of 16 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 6584 s
            all 93.333 % (at least 85), 28 of 30 caught
            control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)

Its survivor 2 is the one that mutants-3 then killed with ``case_held``. The layout run reported, in order::

    PASS  lock, size, design, structure, equiv, crossings, antenna, parasitics
    FAIL  electrical   15 of 19 items passed, 75 s (wire8606/X, above)
    PASS  slack, placement, corners, grid, clocks, constrained, exceptions, sdc, macros
    PASS  power        4 of 4 items passed, 1124 s
    PASS  routing      6 of 6 items passed, 1362 s
    PASS  gatesim      24 of 24 items passed, 1780 s

At 18:15 the run was in its drc check alone, its own process at 38 GB, with rtl, ir, lvs, levels, goals, faults and
record not reported. We stopped it at 18:22, since its drc would not end before this work landed, to give the slow
func flat session the machine. ``runs/signoff.csv`` therefore keeps rel-4's top figures.

Own checks
----------

The views of both levels were written again (``make views-btrx_part views-btrx_top``, with ``-o`` on the top's eco,
finish and abstract stages, whose stamps had changed with de3bb91), and the top's own checks read them::

    FLAT_SETUP PASS fast func: WNS 2.682 ns      FLAT_HOLD PASS fast func: WNS 0.025 ns
    FLAT_SETUP PASS slow shift: WNS 3.017 ns     FLAT_HOLD PASS slow shift: WNS 0.148 ns
    CLOCK_INSERTION PASS slow: 3.923 ns (limit 5.1)
    CLOCK_SPREAD PASS slow: 0.553 ns over flip-flops (limit 0.7)
    IR_DROP_VDD PASS 3.1 mV, 0.29% of 1.08 V (limit 1.0%)      top, 677.0 mW drawn
    IR_DROP_VSS PASS 3.7 mV, 0.35% of 1.08 V (limit 1.0%)
    OUTLINE_CHANNEL_NORTH PASS 48.00 um, OUTLINE_CHANNEL_SOUTH PASS 48.00 um (limit 50 um)
    SCAN_SHIFT PASS on all eight chains, 384 bits each (7,048 to 7,091 scan flops)
    XPROP_NETLIST PASS 601 cycles from 4 after release with every flag known, 8 of 8 responses

The flat fast func hold, +0.025 ns, now equals the top's sign-off figure. In rel-4, with the driver counted into the
views, sign-off read +0.051 ns and flat timing +0.037 ns.

The slow func flat session aborted in OpenSTA after its insertion and spread lines, with the failed vector assertion
in ``TableBlock<Edge>`` that rel-5 met twice::

    /usr/include/c++/14/bits/stl_vector.h:1149: ... operator[](size_type) const [with _Tp = sta::TableBlock<sta::Edge>*; ...
    Aborted ... FLAT_CORNER=slow FLAT_MODE=func ... sta -no_splash -threads 1 -exit scripts/flat_timing.tcl

It was asked for one thread, but ``scripts/flat_timing.tcl`` began with ``sta::set_thread_count 4``, which overrode
``-threads``, so every flat session since rel-5 ran at four threads whatever ``FLAT_THREADS`` said. The line is gone,
and the session was started again at one thread. It ended in a segmentation fault at the same place, right after
OpenSTA's ``Warning 1010: No common period was found between clocks clk_core and clk_smp``, so the fault is not one of
threads. The fast func and both shift sessions of the same netlists passed. The slow func flat check has no passing
run, and its cause is not found.

Cause found afterwards, on the same databases: a copy of the script with a line printed after each call
showed the setup report, ``find_timing_paths``, ``worst_slack`` (0.279 ns) and ``total_negative_slack`` (0.0) all
finishing, and the session dying on the next line, which read the start and end points of the path that
``find_timing_paths`` had returned. ``worst_slack`` and ``total_negative_slack`` search again and free that path, so
the script read freed memory; the other three sessions happened to survive it. The script now reads the path's ends
before those two calls. The corrected ``scripts/flat_timing.tcl``, run alone on the same inputs at one thread
(``sta -threads 1``, FLAT_CORNER=slow FLAT_MODE=func, 296 s, exit 0)::

    CLOCK_INSERTION PASS slow: 3.923 ns at u_cfg_dec.cfg_wdata[1]$_DFFE_PP_/CLK (limit 5.1)
    CLOCK_SPREAD PASS slow: 0.553 ns over flip-flops, ... (limit 0.7)
    FLAT_SETUP PASS slow func: WNS 0.279 ns, TNS 0.000 ns, worst u_merger.last_grant[1]$_DFFE_PN0P_/Q -> u_merger.g_input[2].u_skid.u_main_gate.u_cell/GATE
    FLAT_HOLD PASS slow func: WNS 0.149 ns, TNS 0.000 ns, worst u_part0/u_buffer.u_bank2.ram_data[27]$_DFF_P_/Q -> u_part0/u_buffer.u_bank2.u_sram.u_macro/A_DIN[59]

The flat slow func setup, +0.279 ns, equals the top's sign-off figure. The four-thread session with the corrected
script runs first in the release build's own checks.

Not run
-------

* The whole ECO with its check rounds (de3bb91), and therefore a top with no electrical miss.
* ``views-check``, ``btrx_top-abstract-accuracy`` and ``btrx_top-antenna-strict`` on the rebuilt top.
* The top's mutants, coverage and bench with ``case_held`` in the sign-off command (CI runs them on landing).
* A whole top run: the release build from an empty folder (``make -j2 signoff``) is still to come.
