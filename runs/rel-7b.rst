rel-7b: rel-7's top ECO again, with its check rounds
=====================================================

What was run
------------

rel-7's routed top (build8: the partition of rel-6, the top built from synthesis at c2ba65a) was taken back to its
routed database, and ``make views-btrx_top`` ran the top's ECO, finish, abstract and views again at af41261, whose
``flow/btrx_top/eco.tcl`` has the check rounds of de3bb91: after the two fixed rounds, the ECO writes its database,
extracts it, reads the extracted wires and counts the pins over a capacitance or slew limit; while any are over, it
runs one more round (at most five in all). Eight threads, as every flow stage. The sign-off command then ran every
layout and timing check that ends within minutes (``signoff run -j 7 signoff/btrx_top.toml --only lock,design,size,
structure,equiv,crossings,antenna,parasitics,electrical,slack,placement,corners,clocks,constrained,exceptions,sdc,
macros,grid``). gatesim, rtl, routing, power, ir, drc, lvs, levels, goals, faults and record were not run here: the
release build runs them all.

ECO
---

From the ECO's log (``5_4_eco.log``, 5,994 s against rel-7's 5,027 s)::

    [INFO FLW-0070] ECO round: 1087 nets to route again.
    [INFO FLW-0070] ECO round: 315 nets to route again.
    [INFO FLW-0070] ECO round: 99 nets to route again.
    [INFO FLW-0073] ECO check before round 3: 1 pins over a capacitance or slew limit.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 46 nets.
    [INFO FLW-0070] ECO round: 35 nets to route again.
    [INFO FLW-0073] ECO check before round 4: 0 pins over a capacitance or slew limit.

The first three rounds are rel-7's, to the net. The check on the extracted wires found the one pin that rel-7's
sign-off failed (wire8606/X), and a fourth round on extracted wires mended it.

Sign-off checks (build8, ``build/signoff/top8b``)
--------------------------------------------------

::

    FAIL  electrical   19 of 20 items passed, 76 s
            fail pending/*: nothing fails under the pending row btrx_top:electrical: remove the row
    PASS  slack        39 of 39 items passed, 77 s
    ... 15 more PASS (size, design, equiv, structure, crossings, antenna, placement, parasitics, corners, grid,
        macros, constrained, clocks, exceptions, sdc); lock N/A in this scratch checkout, which has no lock to compare
    figures: ... setup_slack_ns=0.24082 hold_slack_ns=0.024795 ...

electrical fails only on its pending row, which is now removed: every capacitance and slew item passes.

=====================================  ==========================  ==========================
figure (sign-off, func)                rel-7 (one ECO, no check)   rel-7b (with check rounds)
=====================================  ==========================  ==========================
setup, slow corner                     +0.279 ns                   +0.241 ns
hold, fast corner                      +0.025 ns                   +0.025 ns
hold, slow corner                      --                          +0.203 ns
pins over 300 fF                       1 (wire8606/X, 340.1 fF)    0
clock skew (sign-off's figure)         --                          0.444 ns
=====================================  ==========================  ==========================

The worst setup path is still ``u_merger.last_grant[1]`` to the clock gate of ``u_merger.g_input[2]``'s skid buffer,
now at +0.241 ns: the fourth round rerouted 35 nets and swapped pins on that path, and the extracted result is 38 ps
below rel-7's. The closure's 0.2 ns stands with 41 ps to spare.

The remaining checks but drc (``--only gatesim,rtl,routing,power,ir,lvs,levels,goals,faults``, ``-j 5``,
``build/signoff/top8c``)::

    PASS  routing      6 of 6 items passed, 557 s
    PASS  power        4 of 4 items passed, 1039 s
    PASS  ir           2 of 2 items passed, 1755 s
    PASS  rtl          6 of 6 items passed, 2055 s
    PASS  gatesim      24 of 24 items passed, 2177 s
    PASS  lvs          10 of 10 items passed, 2276 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    figures: wire_length_um=1.7917e+06 power_mw=279.03

goals has nothing to judge in a run that leaves out the checks which measure its figures (``this run measured no
figure die_area_um2``, ``bench_lost_bursts``): it is the ``--only`` selection, not the design. The IR check gave
0.057% on VSS and 0.045% on VDD (limit 1%), power 279.0 mW at the typical corner on the bench's workload (each
partition counted at the 67.17 mW of its own run), LVS compared 335,485 instances, 15,126 nets and 165 ports with the
partition as a black box that passed in rel-6's partition run.

Flat timing
-----------

``FLAT_THREADS=1 make btrx_top-flat-timing`` with the corrected ``scripts/flat_timing.tcl`` (2fd4a1a), on this top and
rel-6's partition; every session ran to its end::

    CLOCK_INSERTION PASS slow: 3.919 ns at u_cfg_dec.cfg_wdata[1]$_DFFE_PP_/CLK (limit 5.1)
    CLOCK_SPREAD PASS slow: 0.551 ns over flip-flops, u_part0/u_front.history_mask[26]$_DFF_PN1_/CLK at 3.368 to u_cfg_dec.cfg_wdata[1]$_DFFE_PP_/CLK at 3.919 (limit 0.7)
    FLAT_SETUP PASS slow func: WNS 0.241 ns, TNS 0.000 ns, worst u_merger.last_grant[1]$_DFFE_PN0P_/Q -> u_merger.g_input[2].u_skid.u_main_gate.u_cell/GATE
    FLAT_HOLD PASS slow func: WNS 0.149 ns, TNS 0.000 ns, worst u_part0/u_buffer.u_bank2.ram_data[27]$_DFF_P_/Q -> u_part0/u_buffer.u_bank2.u_sram.u_macro/A_DIN[59]
    FLAT_SETUP PASS slow shift: WNS 3.017 ns, TNS 0.000 ns, worst rst_core_n -> u_part0/u_buffer.u_alloc.gen_desc[3].u_confirm_gate.u_cell/GATE
    FLAT_HOLD PASS slow shift: WNS 0.148 ns, TNS 0.000 ns, ...
    FLAT_SETUP PASS fast func: WNS 2.682 ns, TNS 0.000 ns, worst rec_ready -> u_merger.u_rec_out.u_main_gate.u_cell/GATE
    FLAT_HOLD PASS fast func: WNS 0.025 ns, TNS 0.000 ns, worst u_merger.channel[4]$_DFF_P_/Q -> u_merger.u_hdr_check.even0[2]$_DFF_P_/SCD

Flat and sign-off setup agree at +0.241 ns, and flat and sign-off hold at +0.025 ns (fast func).

Strict antenna deck
-------------------

``make btrx_top-antenna-strict`` on this top's GDS (one thread, about 105 minutes)::

    Ant.b_Metal4: 2 markers, worst ratio 228.4, limit 200.0
    Ant.b_Metal5: 2 markers, worst ratio 228.4, limit 200.0
    Ant.b_TopMetal1: 2 markers, worst ratio 228.4, limit 200.0
    Ant.b_TopMetal2: 2 markers, worst ratio 228.4, limit 200.0
    2 places, worst first:
         228.4  btrx_part (2027.44,1210.65)-(2027.58,1211.21)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  over
         228.4  btrx_part (2027.44,1212.25)-(2027.58,1213.23)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  over
    ANTENNA_STRICT FAIL: 8 markers at 2 places, 2 beyond what may stand (metal ratio 220 against the limit of 200)

This is a miss. rel-4's run (views-1) had 18 places, all on top-level gates behind partition outputs, which the
diodes of ``pre_route.tcl`` now cover: none of those is left. The two places left are new, and lie inside the
partition's cell, so each of the four partitions has them. Both are gate shapes inside bank 2's SRAM
(``u_buffer.u_bank2.u_sram.u_macro``, 1,653.12 to 2,437.60 um in x, from 1,171.76 um in y), about 40 um above its pin
edge and 2 um west of its ``A_ADDR[6]`` pin: an input gate of the macro, reached by the partition's wire to one of
its pins. The kit's LEF gives that pin a gate area and OpenROAD's antenna check passes it, and so does the sign-off
command's. Which pin it is was not traced. The nets of bank 2's address pins are the longest of any bank's
(``A_ADDR[9]`` and ``A_ADDR[8]``), and on ``A_ADDR[9]`` (net27742, a buf_2 placed by the partition's repair)
``check_antennas -verbose`` reads a cumulative ratio of 167.23 on the layer where it counts the driver's diffusion
as protection (required 14,136), which the strict deck does not; that makes it the first candidate, not a finding.
A run of the strict deck on the partition's GDS alone was started to confirm that the places belong to the
partition. The fix, a diode beside the macro's pin on that net in the partition's ECO, changes the partition and
with it the whole top, and has not been made.

Record
------

rel-4's recorded top figures no longer hold: cell area 323,733 against 335,604 um2, setup slack +0.042 against
+0.241 ns (2% of the period is 0.194 ns), 1,108 against 1,154 excepted endpoints and 1.722 against 1.792 m of wire.
The sign-off command takes ``--record`` and ``--release`` only in separate runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

which the release build met at its partition's run (below). The top's figures were therefore recorded from this top,
in a run of their own (``signoff run -j 2 --record signoff/btrx_top.toml --only size,placement,slack,constrained,
exceptions,routing``; 6 passed, ``record: 12 figures were written to runs/signoff.csv``). The partition's recorded
figures are rel-6's, which the release build's partition reproduces.

Not run
-------

* drc on this top (most of a top run, and up to 44.6 GB in rel-4), the record check, and the bench, coverage and
  mutants checks of the sign-off command (CI runs the last three on landing).
* The own checks on this top, but for flat timing (below).
* The release build from an empty folder (build9) was started at af41261 with ``SIGNOFF_RECORD="--release --record"``;
  its partition's sign-off run stopped at once on the error above, and the make was stopped during the top's routing
  and started again with ``SIGNOFF_RECORD=--release``, which resumed from its stage stamps. It runs the same flow and
  all of the checks. Its
  partition has so far come out equal to build8's: the same synthesised netlist (md5 of ``1_2_yosys.v``) and the same
  routed wire length and via count (3,847,111 um, 496,634 vias in ``5_2_route.log``).
