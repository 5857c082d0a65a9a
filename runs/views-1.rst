views-1: hand-off views that stand alone, the withdrawn SRAM, the abstracts' accuracy and the strict antenna deck
=================================================================================================================

These runs read rel-4's results (commit f4911ec), copied into a build folder of their own. Every stage stamp matched
the build's, so ``make views`` rebuilt nothing. The timing sessions ran at one thread while the antenna deck held the
other core, and the final ``make views`` and ``make views-check`` at two. Nothing in the flow was changed.

Standalone SDC
--------------

``make views`` used to copy each level's flow SDC, which sources the sign-off installation's ``sdc.tcl`` and takes its
mode from ``SIGNOFF_MODE``. It now writes one SDC for each mode and corner (``btrx_part_func_slow.sdc`` and so on)
from an OpenROAD session that reads what sign-off reads: the routed database, the corner's SPEF and the flow's SDC in
that mode with ``clock_tree_built`` set, then propagated clocks and ``write_sdc``. We need a file per corner because
the port budgets count from the register nearest the mean clock arrival (``-reference_pin``), and that register is
another one at each corner. The three files of a mode differ in those pins only, which the views' ``README.txt``
lists. The README also states which Liberty files each corner reads, and that the three SPEFs are one extraction
with ``*C_UNIT`` 1.12, 1 and 0.88 PF, as sign-off scales capacitance for maximum and minimum RC.

Each exception carries the comment block above it in the flow SDC as ``-comment``, section labels left out. Case
settings cannot take a comment, so a ``#`` line goes above them. Before the file is written, it is read back in a Tcl
interpreter that knows only the SDC commands and ``list``. A variable, an expression or a ``source`` stops it, every
kind of command that the flow SDC called must be in the file, and every exception must have a reason. All 12 files
passed, for example::

    VIEW_SDC PASS btrx_top func slow: btrx_top_func_slow.sdc, create_clock 2, current_design 1, set_case_analysis 2,
      set_clock_uncertainty 3, set_driving_cell 88, set_false_path 4, set_input_delay 168, set_load 75, set_max_delay 4,
      set_output_delay 150, set_propagated_clock 2, set_timing_derate 2, set_units 1

=========  =====  ==========  ================================================================================
level      mode   lines       content
=========  =====  ==========  ================================================================================
btrx_part  func   682         one clock, case analysis on scan_en and scan_mode, derates, 236 input and 202
                              output delays, 119 drivers, 101 loads, no exception
btrx_part  shift  682         the same at 40 ns
btrx_top   func   1,812       two clocks, case analysis, 4 set_max_delay and 4 set_false_path -hold, each with
                              its reason, 168 input and 150 output delays
btrx_top   shift  1,809       two 40 ns clocks, 3 and 3 exceptions (no scan junction bound)
=========  =====  ==========  ================================================================================

With the comments and the unit line taken out and loads in fF, every file is line for line the ``effective.sdc``
that sign-off wrote for the same mode and corner in rel-4's run.

Views alone against sign-off
----------------------------

``make views-check`` reads each view's netlist, SPEF and SDC into ``sta`` under ``env -i`` with only ``PATH`` and the
Liberty paths, writes the constraints back and compares them with the file, checks that every loaded driver has
parasitics, and sets worst setup and hold against the level's ``report.json``. The first run, with the flow's
``6_final.v`` as the views' netlist, missed at the top's fast corner in both modes by 14 ps of hold. The path was the
one sign-off reports (``u_cfg_dec.cfg_wdata[16]`` to ``u_cfg_dec.reg_addr[5]``/SCD), but the Q net read 37.3 fF
and fanout 4 where sign-off reads 45.3 fF and fanout 5. ``6_final.v`` leaves out the antenna diodes with the other
physical-only cells, while the SPEF names their pins, and ``sta`` warned 2,142 times at the top that those
instances and nodes were not found. The views' netlist is now written from ``6_final.odb`` with only the cells
without signal pins left out, so it keeps 522 diodes at the top and 28 in the partition, and no warning is left.

====================================  ===========  ================  ==================
figure                                sign-off     6_final.v views   netlist with diodes
====================================  ===========  ================  ==================
btrx_top func fast hold (ns)          0.050810     0.036668          0.050810
btrx_top shift fast hold (ns)         0.050808     0.036662          0.050808
other 22 figures, largest difference  --           0.001 ps          0.001 ps
====================================  ===========  ================  ==================

The final ``make views-check`` (``compare.txt``), against 3 ps of tolerance::

    level     mode   corner check    sign-off ns   views ns  diff ps
    btrx_part func   slow   setup       0.336132   0.336132     0.00
    btrx_part func   slow   hold        0.246782   0.246782     0.00
    btrx_part func   typ    setup       1.946557   1.946557     0.00
    btrx_part func   typ    hold        0.147863   0.147863     0.00
    btrx_part func   fast   setup       2.840894   2.840894     0.00
    btrx_part func   fast   hold        0.062428   0.062428     0.00
    btrx_part shift  slow   setup      15.482135  15.482135     0.00
    btrx_part shift  slow   hold        0.246816   0.246816     0.00
    btrx_part shift  typ    setup      17.092566  17.092566     0.00
    btrx_part shift  typ    hold        0.147821   0.147821     0.00
    btrx_part shift  fast   setup      17.986894  17.986894     0.00
    btrx_part shift  fast   hold        0.062425   0.062425     0.00
    btrx_top  func   slow   setup       0.041507   0.041507     0.00
    btrx_top  func   slow   hold        0.239187   0.239187     0.00
    btrx_top  func   typ    setup       1.862714   1.862714     0.00
    btrx_top  func   typ    hold        0.128615   0.128615     0.00
    btrx_top  func   fast   setup       2.678894   2.678895     0.00
    btrx_top  func   fast   hold        0.050810   0.050810     0.00
    btrx_top  shift  slow   setup       3.334093   3.334093     0.00
    btrx_top  shift  slow   hold        0.239295   0.239295     0.00
    btrx_top  shift  typ    setup       5.851155   5.851155     0.00
    btrx_top  shift  typ    hold        0.128581   0.128581     0.00
    btrx_top  shift  fast   setup       7.274862   7.274863     0.00
    btrx_top  shift  fast   hold        0.050808   0.050808     0.00
    views against sign-off: 0 of 24 figures missing or over 3.0 ps

The project's flat timing reads ``6_final.v`` too, so it has the same gap. Its release logs give the top's fast hold
as 0.037 ns where the flat session on the views' netlists gives 0.0508 ns, and its slow shift setup as 2.445 ns where
the views' netlists give 2.369 ns, 76 ps less. The second is on the optimistic side.

Withdrawn SRAM
--------------

``make views`` ends with a check that no netlist in the views holds ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` (the
Makefile's ``WITHDRAWN_MACROS``). ``make views-sram`` runs it alone, and ``VIEWS_SRAM_PLANT=LEVEL`` checks a copy of
that level's netlist with one instance added ahead of its last ``endmodule``::

    $ make views-sram
    VIEWS_SRAM PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 2 netlists
    $ make views-sram VIEWS_SRAM_PLANT=btrx_part
    planted one RM_IHPSG13_1P_2048x64_c2_bm_bist in build/views_plant/btrx_part.v
    VIEWS_SRAM FAIL build/views_plant/btrx_part.v:297115: btrx_part holds planted_sram of RM_IHPSG13_1P_2048x64_c2_bm_bist
    make: *** [Makefile:232: views-sram] Error 1

The same with ``VIEWS_SRAM_PLANT=btrx_top`` failed at line 61258 of the top's copy. The check reads netlists only, not
the GDS or the LEF.

Abstract accuracy
-----------------

``make btrx_top-abstract-accuracy`` times the top's views three ways at each corner and mode: through the
partitions' Liberty with the top's view SDC (``abstract``, as sign-off does), and with the partition's netlist and
SPEF in every ``u_partN``, once with the flow SDC as the project's flat timing reads it (``flat``) and once with the
top's view SDC (``view SDC``). The last one differs from the abstract only by the abstraction. At one thread a flat
session took 70 to 140 s and an abstract one 4 to 6 s. Worst slack in ns, with the release flat timing logs beside them (slow and fast
only, three decimals)::

    mode   corner check    sign-off  abstract      flat  view SDC  flat run
    func   slow   setup      0.0415    0.0415    0.0415    0.0415     0.042
    func   slow   hold       0.2392    0.2392    0.2392    0.2392     0.239
    func   typ    setup      1.8627    1.8627    1.7858    1.8627         -
    func   typ    hold       0.1286    0.1286    0.1286    0.1286         -
    func   fast   setup      2.6789    2.6789    2.6136    2.6789     2.614
    func   fast   hold       0.0508    0.0508    0.0508    0.0508     0.037
    shift  slow   setup      3.3341    3.3341    2.3686    2.3686     2.445
    shift  slow   hold       0.2393    0.2393    0.2393    0.2393     0.239
    shift  typ    setup      5.8512    5.8512    5.2076    5.2076         -
    shift  typ    hold       0.1286    0.1286    0.1286    0.1286         -
    shift  fast   setup      7.2749    7.2749    6.8422    6.8422     6.845
    shift  fast   hold       0.0508    0.0508    0.0508    0.0508     0.037

Worst paths through each partition's data pins (clock pins, scan_en and scan_mode aside), over the four partitions:
the abstract's worst and the view SDC's flat worst in ns, then the range of flat less abstract over the partitions
in ps. A negative difference means the abstract is optimistic.

=====  ======  ============================  ========================  ==========================  =========================
mode   corner  into, setup                   into, hold                out of, setup               out of, hold
=====  ======  ============================  ========================  ==========================  =========================
func   slow    2.811 / 2.609 (-350..-172)    0.712 / 0.741 (-62..+55)  1.976 / 2.003 (+26..+27)    1.027 / 0.882 (-159..-23)
func   typ     3.488 / 3.322 (-223..-103)    0.419 / 0.375 (-47..+37)  5.089 / 5.102 (+13..+14)    0.546 / 0.455 (-91..-11)
func   fast    3.865 / 3.729 (-151..-67)     0.215 / 0.188 (-35..+21)  6.742 / 6.748 (+7)          0.303 / 0.254 (-52..-6)
shift  slow    4.359 / 2.369 (-1990..-1932)  0.712 / 0.741 (-62..+55)  32.268 / 32.295 (+26..+27)  1.027 / 0.883 (-158..-23)
shift  typ     6.511 / 5.208 (-1304..-1271)  0.419 / 0.375 (-47..+37)  35.381 / 35.394 (+13..+14)  0.546 / 0.455 (-91..-11)
shift  fast    7.712 / 6.842 (-885..-866)    0.215 / 0.188 (-35..+21)  37.034 / 37.040 (+7)        0.303 / 0.254 (-52..-6)
=====  ======  ============================  ========================  ==========================  =========================

What we read from these runs:

* Reset into the partitions in shift mode. The worst path runs from ``rst_core_n`` to each ``u_partN/rst_n``, where
  the top bounds the reset with ``set_max_delay -ignore_clock_latency 9.708``. The partition's view gives ``rst_n`` a
  scalar setup arc against ``clk_core`` (1.925 ns at slow), that is the reset tree's delay less the partition's own
  clock insertion. Ignoring clock latency at the top cannot take that insertion out of the arc, so the abstract
  credits it (about 2.0 ns at slow, 1.3 ns at typ, 0.9 ns at fast). Sign-off reads 3.334 ns of slow shift setup where
  the netlists give 2.369 ns. Both are met, but the top's sign-off does not bound the reset the way the SDC means.
* Into the partitions, setup. The worst paths come from the tester's ``scan_in`` ports. For ``u_part0/scan_in[0]`` at
  func slow the abstract needs the data 1.090 ns after the clock edge at the partition's clock pin, where the netlist
  in place needs it 0.919 ns after (the input buffer, 0.42 ns, and setup at the first scan flop, 0.43 ns, less 1.77
  ns of clock from the pin). The abstract is about 170 ps optimistic there and up to 350 ps elsewhere. The partition's arcs
  are scalar, so the driver and slew that the top gives them do not enter. We have not traced the rest of the gap.
* Out of the partitions. Setup is 7 to 27 ps pessimistic in the abstract. Hold is up to 159 ps optimistic (func slow,
  ``u_part0``, whose worst abstract path is ``rec_data[15]`` into ``u_merger``), and the smallest flat hold out of a
  partition is still 0.254 ns.
* Worst slack. Outside the reset paths, the abstract and the view SDC's flat session give the same worst slack at
  every corner and mode. The flow SDC in a flat session picks its reference registers among the partitions' flops as
  well, and then reads func setup 77 ps lower at typ and 65 ps lower at fast, where the release flat run names the
  ``rec_ready`` input. That is a difference of constraints, not of the abstraction.

Strict antenna deck
-------------------

``make btrx_top-antenna-strict`` builds the run-time copy of the kit's antenna deck with the sed edit of the sign-off
command's notes (the closing notes, ihp-sg13g2 section), checks that each of the three edits took, and runs it with
``klayout -b`` at one thread on rel-4's top GDS. It took 37 minutes and about 5 GB. A first run was lost because
the deck took the relative report path from the GDS's folder, failed to write there and still exited 0. The target
now passes absolute paths and tests for the report. The report script was reworked after the run and read the same
report database again::

    Ant.b_Metal4: 18 markers, worst ratio 589.1, limit 200.0
    Ant.b_Metal5: 18 markers, worst ratio 589.1, limit 200.0
    Ant.b_TopMetal1: 18 markers, worst ratio 589.1, limit 200.0
    Ant.b_TopMetal2: 18 markers, worst ratio 589.1, limit 200.0
    ANTENNA_STRICT FAIL: 72 markers at 18 places, 16 beyond what may stand (metal ratio 220 against the limit of 200)

The 18 places are the two gate shapes of 9 top-level cells. A gate over the limit at Metal4 stays over at every
layer above, since no diode joins there. All 9 sit on ``part_rec_data`` nets, driven from a partition's ``rec_data``
output, and none of those nets has an antenna diode. We looked them up in ``6_final.odb``:

=========  ===================  ==========================================  =====================
ratio      net                  gate                                        driver
=========  ===================  ==========================================  =====================
589.1      part_rec_data[198]   hold7654 (sg13g2_dlygate4sd3_1)             u_part3/rec_data[6]
465.0      part_rec_data[197]   hold7620 (sg13g2_dlygate4sd3_1)             u_part3/rec_data[5]
384.6      part_rec_data[205]   hold7686 (sg13g2_dlygate4sd3_1)             u_part3/rec_data[13]
332.3      part_rec_data[252]   hold7549 (sg13g2_dlygate4sd3_1)             u_part3/rec_data[60]
305.2      part_rec_data[192]   hold7640 (sg13g2_dlygate4sd3_1)             u_part3/rec_data[0]
252.5      part_rec_data[1]     _05659_ (sg13g2_mux2_1)                     u_part0/rec_data[1]
249.6      part_rec_data[1]     spare_data[1] flop of u_merger.g_input[0]   u_part0/rec_data[1]
225.3      part_rec_data[204]   hold7622 (sg13g2_dlygate4sd3_1)             u_part3/rec_data[12]
208.2      part_rec_data[134]   _05798_ (sg13g2_mux2_1)                     u_part2/rec_data[6]
=========  ===================  ==========================================  =====================

Eight gates on seven nets are beyond 220, and the mux at 208.2 may stand. Six of the gates are hold delay cells
whose names come from hold repair, which suggests that they were added after the diodes had been placed beside each
gate that a partition drives. We did not check that in the stage logs, and nothing was changed.

What was not run
----------------

* No sign-off run. The comparisons read rel-4's ``report.json`` and ``effective.sdc`` files.
* The flat sessions of the accuracy target are our own. ``make btrx_top-flat-timing`` was not run again, and its
  figures above come from rel-4's logs on ``6_final.v``.
* The difference on the ``scan_in`` setup arcs and on the output hold arcs was measured, not explained.
* The antenna deck was run once, on the top only. The partition's GDS was not run alone.
* Loads are written in pF with a ``set_units`` line, and no timer besides OpenSTA read the SDC files.
* None of the new targets is part of CI, and no test drives them.
