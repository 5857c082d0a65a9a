rel-5: both levels from an empty build folder with the closure changes
======================================================================

rel-5 builds commit d5c8b5b (the changes of DR-21 and DR-22 in the front end and the
allocator, the configuration decoder's registered selects, the top's diodes beside every gate that a partition output
drives, and ECO rounds that aim at 0.3 ns) from an empty build folder, eight threads for the flow and seven for each
sign-off run, with ``SIGNOFF_RECORD=--record``. Both levels have the frozen outline as a goal in their locked limits.

Neither level passes. The partition fails electrical on five ring SRAM outputs, and the top fails on two nets just over
300 fF and on levels, since the partition's run failed. Everything else that both runs judged passes, and so does every
own check.

How the run went
----------------

* ``make views`` built the partition to GDS and its views. While it built the top, a first start of the partition's
  sign-off made the partition's synthesis run again, because the stage stamp hashed the whole design description and
  the bench had gained a run (``case_margin``) in between. We stopped it and the top's flow, put the partition's bench
  back as it had been for the build, and started ``make views`` again. The partition's synthesis came out byte for
  byte the same (md5 4c8d280d...), its floorplan ran again, and every later stage kept its stamp. The top, whose stamp
  had taken the description of the moment, was built again from synthesis with the current bench. Stamps now hash only
  the listed sources, so bench entries no longer touch the layout (commit after the run).
* ``make -k -j2 -o views-btrx_part signoff-btrx_part btrx_part-floorplan-check btrx_part-outline btrx_part-ir
  btrx_part-scan xprop-rtl`` beside the top's flow.
* ``make -o views-btrx_top -o views-btrx_part -o signoff-btrx_part signoff-btrx_top`` and, beside its first
  checks, the top's own checks. Flat timing ran slow and fast side by side in two sessions of four threads.

Stage times (``done in`` lines)::

    btrx_part  synth 127 s, floorplan 55 s, gpl 214 s, place 234 s, cts 212 s, route 2,213 s, eco 1,034 s,
               finish 411 s, abstract 132 s
    btrx_top   synth 13 s, floorplan 12 s, gpl 114 s, place 38 s, cts 61 s, route 1,228 s, eco 1,824 s, finish 118 s,
               abstract 31 s

Partition
---------

=====================================  ==========================  ==========================
figure (sign-off unless named)         rel-4                       rel-5
=====================================  ==========================  ==========================
cells besides buffers and ties         43,881                      44,512 (limit 54,000)
flip-flops                             13,346                      13,398
utilization after placement (own)      51.8%                       52.1% (limit 53%)
setup WNS, slow corner                 +0.336 ns                   +0.479 ns
hold WNS, fast corner                  +0.062 ns                   +0.027 ns
power, workload                        67.3 mW                     67.2 mW
coverage, lines / branches             99.2% / 98.2%               99.3% / 99.0%
mutants, all / control                 28 of 30 / 16 of 20         29 of 30 / 15 of 20
IR drop VDD / VSS (own)                0.22% / 0.32%               0.30% / 0.35% (limit 2%)
=====================================  ==========================  ==========================

::

    FAIL  electrical   15 of 19 items passed, 987 s
          fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_buffer.u_ring.u_sram.u_macro/A_DOUT[20]
          78.86 fF (at most 64), u_buffer.u_ring.u_sram.u_macro/A_DOUT[21] 76.63 fF (at most 64)
    SIGNOFF FAIL btrx_part (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
          faults, record

Each failing ring output drives one ``mux2`` that selects the low or the high half of the ring word, placed up to
264 um from the pin (``A_DOUT[20]`` at x = 1,063.9 um, its mux at 1,327.7 um), between the word's two halves, which lie
360 um apart on the macro's edge. rel-4's placement kept these under 64 fF. The ECO round found 8 capacitance
violations and inserted 9 buffers in 29 nets, and after rerouting five ring outputs were still over. A trial of a
second ECO round on a copy of rel-5's partition found the same 8 violations and changed no net (``ECO round: 0 nets to
route again``), so repair does not buffer these pins. It is listed in ``signoff/pending`` and is the first item of the
next run. The partition run went without ``case_margin`` (above), so its survivors include two that ``case_margin``
kills (``btrx_demod.sv:226``, ``btrx_rec_pack.sv:235``). The new survivor ``btrx_ring.sv:97`` (``active_index`` never
reset) has no test yet.

Own checks of the partition, all PASS::

    FLOORPLAN PASS
    OUTLINE_UTILIZATION PASS 52.1% (cells 1368602 um2, macros 1148965 um2, core 4831058 um2; limit 53%)
    IR_DROP_VDD PASS 3.3 mV, 0.30% of 1.08 V (limit 2.0%)
    IR_DROP_VSS PASS 3.7 mV, 0.35% of 1.08 V (limit 2.0%)
    SCAN_SHIFT PASS btrx_part chain 0: 384 bits from scan_in[0] at scan_out[0] after 6699 cycles
    SCAN_SHIFT PASS btrx_part chain 1: 384 bits from scan_in[1] at scan_out[1] after 6699 cycles
    XPROP_RTL PASS 601 cycles from 4 after release with every flag known, 8 of 8 responses

Top
---

The top's sign-off run did not finish: after 1,121 s (macros passed) its process was killed (``Killed`` in the make
log), most likely for memory, since its drc check holds up to 44.6 GB and a single-thread flat timing session and a
helper's bench runs were running beside it. The checks it finished before that::

    PASS  lock, size, design, structure, equiv, antenna, placement, parasitics, crossings, slack, corners, exceptions,
          constrained, clocks, sdc, bench, routing, power, macros
    FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew8008/X 307.1 fF (at most 300),
          u_dist.sample_time[8]$_DFF_PN0_/Q 301.1 fF (at most 300)

DRC, LVS, gatesim, coverage, mutants, rtl, ir, levels and record of the top were not run in rel-5. The global route
placed 1,139 diodes at the partitions' edges (472 in rel-4). The top's own checks, all PASS::

    IR_DROP_VDD PASS 2.7 mV, 0.25% of 1.08 V (limit 1.0%)
    IR_DROP_VSS PASS 9.3 mV, 0.86% of 1.08 V (limit 1.0%)
    SCAN_SHIFT PASS on all eight chains (7,048 to 7,091 scan flops)
    OUTLINE_CHANNEL_NORTH PASS 48.00 um, OUTLINE_CHANNEL_SOUTH PASS 48.00 um (limit 50 um)
    XPROP_NETLIST PASS 601 cycles from 4 after release with every flag known, 8 of 8 responses

Setup margin (closure-1)
------------------------

The ECO rounds ended at +0.074, +0.239 and +0.304 ns on their own estimates, each at ``u_merger.stale`` but the last,
and the decoder's slot gates are no longer among the worst paths.

Flat timing (views' netlists with diodes)::

    FLAT_SETUP PASS fast func: WNS 2.718 ns      FLAT_HOLD PASS fast func: WNS 0.027 ns
    FLAT_SETUP PASS fast shift: WNS 6.637 ns     FLAT_HOLD PASS fast shift: WNS 0.027 ns
    FLAT_SETUP PASS slow shift: WNS 1.293 ns     FLAT_HOLD PASS slow shift: WNS 0.138 ns
    CLOCK_INSERTION PASS slow: 3.876 ns (limit 5.1)
    CLOCK_SPREAD PASS slow: 0.503 ns over flip-flops (limit 0.7)

The slow func session aborted twice in OpenSTA (a failed vector assertion in its edge tables) after writing its setup
report, whose worst path is ``u_merger.head_time[5]`` to ``u_merger.stale`` at +0.26 ns. A third try at one thread was
cut off with the sign-off run. The slow func flat check therefore did not pass in rel-5; the setup figure of +0.26 ns
comes from the report alone and the 0.2 ns target of closure-1 is not yet shown by a completed check.

The layout pictures ``runs/btrx_part_final.png`` and ``runs/btrx_top_final.png`` are of rel-5's final databases
(``scripts/layout_picture.tcl``); the placement pictures are still rel-4's.
