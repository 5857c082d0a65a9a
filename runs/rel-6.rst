rel-6: both levels from an empty build folder with the fixes of rel-5
=====================================================================

rel-6 builds the RTL of rel-5 with three flow changes from an empty build folder (``build7``), eight threads for the
flow and seven for the partition's sign-off run:

* The partition's ECO round buffers every SRAM output whose net reaches a load more than 60 um away, with a
  ``sg13g2_buf_4`` placed just outside the macro beside the pin (``flow/btrx_part/eco_edit.tcl``). In rel-5 five ring
  outputs were at up to 78.86 fF against 64 fF, and repair reported them but never buffered a macro pin.
* The top's ECO rounds repair capacitance with a 30% margin (15% before), for the two nets at 307.1 and 301.1 fF in
  rel-5.
* Flat timing takes its thread count from ``FLAT_THREADS``, so that the slow func session can run at one thread after
  its aborts at four in rel-5.

The partition passes sign-off. The top did not get as far as its sign-off run in this session (below).

How the run went
----------------

``make btrx_part-route`` and then ``make views`` built the partition to its views. Its stages took about twice as long
as in rel-5, because a bench helper's mutant check (86 minutes at four threads) ran beside them::

    btrx_part  synth 199 s, floorplan 102 s, gpl 421 s, place 432 s, cts 424 s, route 4,569 s, eco 1,974 s,
               finish 701 s, abstract 229 s
    btrx_top   synth 33 s, floorplan 22 s, gpl 196 s, place 86 s, cts 127 s, route 2,774 s

The ECO found 63 ring outputs to buffer (``FLW-0071``), and its repair then found no capacitance violation::

    [INFO FLW-0071] 63 SRAM outputs buffered beside their pins.
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0035] Found 4 fanout violations.
    [INFO FLW-0070] ECO round: 213 nets to route again.

The buffers were legalized at y = 136.08 um, 13.5 um above the ring's pin edge (the ring is mirrored, so its pins
face north at y = 122.4 um).

The first start of the partition's sign-off run failed electrical on the pending row alone (``nothing fails under the
pending row btrx_part:electrical: remove the row``). We removed the row and started the run again.

Partition
---------

=====================================  ==========================  ==========================
figure (sign-off unless named)         rel-5                       rel-6
=====================================  ==========================  ==========================
verdict                                SIGNOFF FAIL (electrical)   SIGNOFF PASS
worst SRAM output load, slow corner    78.86 fF (limit 64)         14.72 fF (``A_DOUT[62]``)
cells besides buffers and ties         44,512                      44,512 (limit 54,000)
setup WNS, slow corner                 +0.479 ns                   +0.481 ns
hold WNS, fast corner                  +0.027 ns                   +0.027 ns
power, workload                        67.2 mW                     67.17 mW
coverage, lines / branches             99.3% / 99.0%               99.3% / 99.0%
mutants, all / control                 29 of 30 / 15 of 20         30 of 30 / 17 of 20
utilization after placement (own)      52.1%                       52.1% (limit 53%)
IR drop VDD / VSS (own)                0.30% / 0.35%               0.30% / 0.35% (limit 2%)
=====================================  ==========================  ==========================

::

    PASS  electrical   19 of 19 items passed, 1154 s
          capacitance/func/slow_1p08V_125C 0 pins over; worst u_buffer.u_ring.u_sram.u_macro/A_DOUT[62] 14.72 fF
          slew/func/slow_1p08V_125C 0 pins over; worst u_buffer.u_bank1.u_sram.u_macro/A_DIN[32] 0.5843 ns (at most 0.5952)
    PASS  mutants      2 of 2 items passed, 5773 s
    SIGNOFF PASS btrx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three control survivors are 98, 107 and 109, each argued in ``runs/mutants-2.rst``. The run was made with
``--record`` and wrote the partition's rows of ``runs/signoff.csv``. The closest margin left is the slew at bank 1's
``A_DIN[32]``, 1.8% under its limit.

Own checks of the partition, all PASS::

    FLOORPLAN PASS
    OUTLINE_UTILIZATION PASS 52.1% (cells 1368602 um2, macros 1148965 um2, core 4831058 um2; limit 53%)
    IR_DROP_VDD PASS 3.3 mV, 0.30% of 1.08 V (limit 2.0%)
    IR_DROP_VSS PASS 3.7 mV, 0.35% of 1.08 V (limit 2.0%)
    SCAN_SHIFT PASS btrx_part chain 0: 384 bits from scan_in[0] at scan_out[0] after 6699 cycles
    SCAN_SHIFT PASS btrx_part chain 1: 384 bits from scan_in[1] at scan_out[1] after 6699 cycles
    XPROP_RTL PASS 601 cycles from 4 after release with every flag known, 8 of 8 responses

Cells in the final netlist, by the names the flow gives them: 44,516 logic cells (13,398 scan flip-flops), 7,877
placement and timing buffers (63 of them at the ring), 4,371 clock buffers, 899 hold cells and 9,001 ties, 66,664 in
all. Apart from the 63 new buffers these are the counts of rel-5, since the stages before the ECO are unchanged.

Top: the ECO's global route
---------------------------

The top's first ECO round, with the 30% margin, found 119 capacitance violations, inserted 90 buffers in 143 nets and
then sat in ``global_route -end_incremental`` for 58 minutes at one thread. The log showed ten ``GRT-0273`` lines
(``Disabled NDR (to reduce congestion) for net: clknet_0_u_cfg_dec.g_slot[9].slot_clk`` and others) and nothing after
them. This is the global router's known behaviour with the tree's soft non-default rules: it disables one net's rule
at a time and restarts its overflow loop after each. We stopped it and ran the round on two copies of the routed top
up to the end of the global route:

==========================================  ====================  ===========================================
copy                                        repair                global route
==========================================  ====================  ===========================================
margin 22%, rules kept                      78 buffers, 104 nets  not finished after 4 minutes, stopped
margin 30%, rules taken off (106 nets)      90 buffers, 143 nets  done, 160 s for the whole round, no overflow
==========================================  ====================  ===========================================

On the second copy's global-route estimates no net was over its capacitance or slew limit. The top's ECO now takes the
non-default rules off every net before its rounds (``flow/btrx_top/eco.tcl``). Clock nets that a round rips up are
routed again at the default rule, which nothing in sign-off measures. The first round of the rebuilt ECO (from 08:00)
routed globally at once, its repair ended at +0.276 ns on its own setup estimate, and its detailed route went from
9,176 violations to none in five passes by 08:40. Its antenna repair was rerouting (1,365 to 89 violations) when we
stopped it at 08:46, with two rounds still to come, to give the clean-clone CI run the machine before landing, so the top's ECO, finish, views, sign-off run and own checks of rel-6
did not run. They are the first work of the next run, from the top's routed database, whose stages before the ECO
keep their stamps.

Layout pictures
---------------

``runs/btrx_part_final.png`` (``6_final.odb``) and both placement pictures, ``runs/btrx_part_place.png`` and
``runs/btrx_top_place.png`` (``3_place.odb``), are rel-6's, written by ``scripts/layout_picture.tcl``. The top has no
final database of rel-6, so ``runs/btrx_top_final.png`` is still rel-5's.

What was not run in rel-6
-------------------------

* The top's ECO to its end, its finish, abstract and views, and its sign-off run.
* Flat timing, the top's IR drop, scan and four-state checks, the views check, the abstract accuracy and the strict
  antenna deck, all of which read the top's final database.
