rel-8: the first release build from an empty folder, stopped after the partition's release run
=================================================================================================

What was run
------------

``make -j2 signoff`` from an empty build folder (build9) at af41261, in the project's checkout, eight threads a flow
stage. It was first started with ``SIGNOFF_RECORD="--release --record"``; the partition's sign-off run stopped at
once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make was stopped during the top's routing and started again with ``SIGNOFF_RECORD=--release``. It resumed from
its stage stamps (every stamp matched), so the partition was built once, from synthesis.

Stage times (s), from the make's log: partition synthesis 310, floorplan 126, global placement 540, placement 437,
clock tree 505, routing 4,600, ECO 1,999, finish 695, abstract 263; top synthesis 27, floorplan 26, global placement
180, placement 95, clock tree 128, routing 3,482.

The partition equals rel-6's: the same synthesised netlist, 3,847,111 um of routed wire and 496,634 vias, and the
same sign-off figures (below, and ``runs/signoff.csv``, whose rel-6 rows the record check compared).

Partition sign-off, with the release bars
-----------------------------------------

``signoff run -j 7 --release signoff/btrx_part.toml`` (``build/signoff/btrx_part``)::

    PASS  electrical   19 of 19 items passed, 4621 s
    PASS  slack        42 of 42 items passed, 4630 s
    PASS  drc          3 of 3 items passed, 3951 s
    PASS  lvs          11 of 11 items passed, 2821 s
    PASS  mutants      2 of 2 items passed, 6785 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS btrx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

``release`` is true in its report. Setup +0.481 ns, hold +0.027 ns, mutants 30 of 30 and 17 of 20 of the control
mutants (survivors 98 and 107, as in mutants-2), lines 99.3%, branches 99.0%, IR drop 0.094%, power 67.17 mW.

Why the build was stopped
-------------------------

The strict antenna deck on rel-7b's top, the same layout that this build was making, found two gates inside bank
2's SRAM of the partition at a ratio of 228.4 (``runs/rel-7b.rst``), and the same deck on rel-6's partition GDS alone
(one thread, 58 minutes) gave the same two places::

    228.4  btrx_part (2027.44,1210.65)-(2027.58,1211.21)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  over
    228.4  btrx_part (2027.44,1212.25)-(2027.58,1213.23)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  over
    ANTENNA_STRICT FAIL: 8 markers at 2 places, 2 beyond what may stand (metal ratio 220 against the limit of 200)

The mend is in the partition, so this build's top would have to be built again. Its top ECO was stopped, and the
make then waited for the partition's sign-off run to end.

Trial: a diode beside each SRAM input (build10)
------------------------------------------------

A copy of rel-6's partition (build8's, the same as this build's) was taken from its routed database through the
ECO with a first version of the diode step in ``flow/btrx_part/eco_edit.tcl``: one sg13g2_antennanp beside each
signal net's first pin on each SRAM, tie nets and the clock left out (``make btrx_part-finish``, eight threads)::

    [INFO FLW-0071] 63 SRAM outputs buffered beside their pins.
    [INFO FLW-0074] 405 diodes beside SRAM inputs.
    [INFO FLW-0070] ECO round: 644 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 7 net violations.        (after the round's routing; the repair loop then)
    [INFO ANT-0002] Found 0 net violations.
    btrx_part eco: done in 2529 s
    btrx_part finish: done in 748 s

The flow's final report read a worst setup slack of 0.66 ns (0.67 before) and no slew violation, but seven fanout
violations, each a byte-mask net of bank or ring that had eight loads and got a ninth in the diode::

    place27689/X                              8      9        (VIOLATED)
    ... six more place*/X, each 8 against 9

The committed step therefore leaves out nets that already have eight loads, and the point beside the macro's edge is
now one procedure for the output buffers and the diodes. Sourced on rel-6's ``5_3_fillcell.odb`` with
``insert_buffer`` stubbed (``edit_test.tcl``, a scratch script), it placed 367 diodes and asked for the same 63 output
buffers at the same places as before (the first at 1,765.03, 1,169.76 um). The nets it leaves out are byte-mask nets
only (52 of bank 2's pins, none of them its address pins), so if the place over the limit lies on one of them the
step does not mend it. That version has not been run through the flow: its
first run is the next release build's partition ECO, whose ``6_final.gds`` gets the strict deck before the top is
judged. The strict deck on the first trial's partition GDS (eight threads asked, 47 minutes), against the two places
that the same deck found on rel-6's partition GDS::

    0 markers
    0 places, worst first:
    ANTENNA_STRICT PASS: 0 markers at 0 places, 0 beyond what may stand (metal ratio 220 against the limit of 200)

A diode beside each SRAM input mends the two gates. Whether the committed version, which leaves out the byte-mask
nets of eight loads, mends them too rests on their lying on another net; that was not traced.

The build goes on
-----------------

At 695d396, with the diode step committed, ``SIGNOFF_RECORD=--release make -j2 signoff`` was started again in the
same build folder (build9). Every partition stamp up to routing matched, so the build resumed at the partition's ECO,
which placed 367 diodes, routed 577 nets again, repaired six antenna nets and ended in 1,894 s (``FLW-0074``,
``FLW-0070``, ``ANT-0002``: 0 at the end). Its finish stage took 814 s, and the flow's final report reads a worst
setup slack of 0.66 ns, no negative slack and no slew, capacitance or fanout violator. ``runs/btrx_part_final.png`` is
drawn from this ``6_final.odb``. Its later stages, the top's whole flow, the own checks and both sign-off runs are still to come, and a later session
resumes it from its stamps.
