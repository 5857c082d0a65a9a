rel-4: both levels from an empty build folder with the fixes of eco-2, through make and the sign-off runs
=========================================================================================================

rel-4 builds commit f4911ec (the flow and RTL of 7f0683c; the later commits add records only) from an empty build
folder on a new machine, eight threads for the flow and seven for each sign-off run. Against rel-3 it has the two
resets that the partition's rtl check called for (``u_demod.last_sample``, ``u_demod.u_estimator.last_phase``), three
repair rounds and the moving of stray clock sinks in the top's ECO stage, and TopMetal2 straps of 4.8 um in the top's
grid (eco-2 has the reasons and the trials). The figures below are from this run; an earlier build of the same commit,
in a build folder copied from rel-3's and cut off with its machine before the top's sign-off run ended, gave the same
figures at every stage it reached (the same ECO counts, clock latency line and partition sign-off figures to the last digit; stage times differed by a
few percent).

The run went in two passes, so that the top's sign-off run had the machine to itself (its drc check holds up to 44.6 GB
of the 47 GB, eco-2):

* ``make -k -j2 signoff-btrx_part views-btrx_top btrx_part-floorplan-check btrx_part-outline btrx_part-ir
  btrx_part-scan xprop-rtl`` with ``SIGNOFF_RECORD=--record``: the partition to GDS and views, then its sign-off run
  beside the top's flow, and the partition's own checks.
* ``make -o signoff-btrx_part signoff-btrx_top`` with ``SIGNOFF_RECORD=--record``, alone until its drc check
  had handed the layout to the kit's decks (the command's process then held 17 GB); from then ``make -k
  btrx_top-flat-timing btrx_top-ir btrx_top-scan btrx_top-outline xprop-netlist`` ran beside it, under a guard that
  would have stopped the own checks below 6 GB of free memory (it never did).

Stage times (``done in`` lines of make)::

    btrx_part  synth 94 s, floorplan 46 s, gpl 166 s, place 172 s, cts 173 s, route 1,347 s, eco 770 s,
               finish 257 s, abstract 91 s (three corners, a session each)
    btrx_top   synth 7 s, floorplan 10 s, gpl 119 s, place 30 s, cts 45 s, route 874 s, eco 2,758 s, finish 100 s,
               abstract 28 s

Partition
---------

=====================================  ==========================  ==========================
figure (sign-off unless named)         rel-3                       rel-4
=====================================  ==========================  ==========================
cells besides buffers and ties         43,657                      43,881 (limit 54,000)
flip-flops                             13,319                      13,346
utilization after placement (own)      51.8%                       51.8% (limit 53%)
setup WNS, slow corner                 +0.475 ns                   +0.336 ns
hold WNS, fast corner                  +0.039 ns                   +0.062 ns
clock arrival, slow corner             --                          2.112 ns, skew 0.352 ns
power, workload                        66.4 mW (clock 34.0 mW)     67.3 mW (clock 34.7 mW)
coverage, lines / branches             99.2% / 98.2%               99.2% / 98.2%
mutants, all / control                 28 of 30 / 8 of 10         28 of 30 / 16 of 20
rtl                                    FAIL (984 registers)        PASS
=====================================  ==========================  ==========================

Sign-off of the partition (first pass, ``--record``)::

    PASS  lock, design, size, structure, equiv, bench, crossings, coverage, placement, antenna, grid, parasitics,
          electrical, slack, corners, exceptions, constrained, clocks, sdc, macros, lvs, power, drc, routing, rtl, ir,
          gatesim, mutants
    SIGNOFF PASS btrx_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run took 2,283 s, with drc done at 1,464 s. The hold repair after the partition's tree found 1,269 endpoints
below its 0.1 ns margin and inserted 1,043 hold buffers (``4_1_cts.log``).

Mutants that survived the partition's bench, each a weakness of the bench that a better test should kill (the design is
not changed for them):

* 21 (all): ``btrx_front.sv`` line 168, ``u_front.u_discriminator.previous[8]`` stuck at 0;
* 27 (all): ``btrx_sync_align.sv`` line 75, bit 55 of the mismatch word stuck at 1;
* 98 (control): ``btrx_estimator.sv`` line 39, the closing compare stuck at 1;
* 106 (control): ``btrx_demod.sv`` line 226, bit 1 of ``group + 1`` inverted;
* 107 (control): ``btrx_rec_pack.sv`` line 235, the condition of ``bank_half_next`` stuck at 1;
* 108 (control): ``btrx_alloc.sv`` line 816, the ``JOB_READ`` case match stuck at 1.

Own checks of the partition (first pass)::

    FLOORPLAN PASS                utilization 51.8% (cells 1,355,756 um2, macros 1,148,965 um2, core 4,831,058 um2)
    OUTLINE_UTILIZATION PASS      51.8%, limit 53%
    IR_DROP_VDD PASS              2.4 mV, 0.22% of 1.08 V (limit 2.0%)
    IR_DROP_VSS PASS              3.5 mV, 0.32% of 1.08 V (limit 2.0%)
    scan shift                    both chains, 6,673 flops each, 384 bits through each (SCAN_SHIFT PASS), 13,346 of 13,346 flops on one chain
    four-state, RTL               601 cycles from 4 after release with every flag known, 8 of 8 responses (XPROP_RTL PASS)

Top
---

The top's tree step put 8 delay buffers ahead of the top's registers, and its hold repair found 1,314 endpoints below
the margin and inserted 1,199 hold buffers. The ECO stage ran its three rounds::

    round 1   3 flip-flops moved to a nearer leaf buffer, 19 buffers ahead of gated branches, 6 delay-chain buffers cut
              (window centre 3.65 ns, partitions' 3.66 ns); 49 slew and 28 load misses, 22 setup endpoints,
              64 buffers; 309 nets routed again
    round 2   7 slew and 18 load misses, 11 setup endpoints, 18 buffers; 60 nets routed again
    round 3   9 load misses, 1 setup endpoint, 3 buffers; 12 nets routed again

(Misses as repair counts them, against the flow's 15% margins.) The partition's views give a clock latency of 1.054 ns
at the fast corner, 3.140 ns typical and 3.880 ns slow, over 2,838 register pins (``btrx_top_latency.txt``).

=====================================  ==========================  ==========================
figure (sign-off unless named)         rel-3                       rel-4
=====================================  ==========================  ==========================
top cells besides buffers and ties     --                          7,880, 2,838 flip-flops
setup WNS, slow corner                 -0.132 ns (one endpoint)    +0.042 ns
hold WNS                               met                         +0.051 ns
slew, load, clock slew misses          9 pins, 1 clock pin         none; clock slew 112.4 ps (150 ps)
clock latency / skew (top's view)      --                          3.370 ns / 0.624 ns
power, workload, all levels            --                          278.9 mW
IR drop (sign-off)                     --                          0.05%
DRC (kit's decks, extra ones out)      not ended                   0 markers
LVS                                    not ended (passed alone)    PASS
coverage, lines / branches             99.4% / 98.2% (CI)          99.4% / 98.2%
mutants, all / control                 26 of 30 / 14 of 20 (CI)    26 of 30 / 14 of 20
=====================================  ==========================  ==========================

Sign-off of the top (second pass, ``--record``, the machine to itself until the kit's decks had started)::

    PASS  lock, size, design, structure, crossings, antenna, placement, equiv, grid, macros, parasitics, slack,
          electrical, corners, bench, coverage, constrained, clocks, exceptions, sdc, routing, gatesim, power, ir,
          lvs, rtl, drc, mutants, levels, goals
    SIGNOFF PASS btrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run took 5,638 s: drc ended at 3,990 s and mutants, the last, at 5,638 s. ``levels`` read the partition's passing
run of the first pass. The TopMetal2 straps of 4.8 um answered rel-3's five TM2.bR markers: the deck found none. Both
runs wrote their figures to ``runs/signoff.csv``; later runs must match them within 2%.

The top's mutant figures sit exactly on the sign-off command's bars (26 of 30 is 86.7% against 85%, 14 of 20 is 70% against
70%), so one more surviving mutant in a later draw fails the check. The survivors, each a weakness of the bench:

* 0 (all): ``btrx_front.sv`` line 48, ``stage_valid`` never reset;
* 2 (all): ``btrx_ring.sv`` line 207, ``queue_valid[2]`` stuck at 0 in the pending match;
* 4 (all): ``btrx_edr_detect.sv`` line 79, ``compare[23]`` stuck at 0;
* 29 (all): ``btrx_ingest.sv`` line 250, ``beat_data[12]`` stuck at 0;
* 91 (control): ``btrx_alloc.sv`` line 755, ``queue_push`` stuck at 1 as the condition of the queue write;
* 96 (control): ``btrx_alloc.sv`` line 816, the ``JOB_READ`` case match stuck at 1 (``job_chan``);
* 98 (control): ``btrx_estimator.sv`` line 74, ``phase_valid[0]`` stuck at 1 as the condition of ``last_phase``;
* 104 (control): ``btrx_alloc.sv`` line 647, ``write_fire || cut`` stuck at 1 in a beat gate's enable;
* 105 (control): ``btrx_alloc.sv`` line 422, ``young_desc[k] == s2_desc`` inverted;
* 106 (control): ``btrx_alloc.sv`` line 681, ``ev_no_burst`` never reset.

The same survivors came out of a run of ``--only lock,design,bench,coverage,mutants`` on the top with four threads
(3,537 s in all), started at the beginning of rel-4 to see whether CI's bars hold after the two resets.

Own checks of the top (second pass):

=======================================  ==================================================================  =======
check                                    result                                                              verdict
=======================================  ==================================================================  =======
flat setup, slow func                    +0.042 ns, ``u_cfg_dec.target[1]`` to the GATE pin of the clock     PASS
                                         gate of ``u_cfg_dec.g_slot[8]``
flat setup, slow shift / fast func /     +2.445 / +2.614 / +6.845 ns                                          PASS
fast shift
flat hold, slow / fast                   +0.239 ns / +0.037 ns (func and shift alike)                        PASS
flat clock insertion, slow / fast        3.966 ns / 1.870 ns at ``u_merger.head_gfsk[2]`` and                PASS
                                         ``head_chan[4]`` (limit 5.1 ns)
flat clock spread, slow / fast           0.655 ns / 0.334 ns over flip-flops, ``u_dist.part_time[20]`` the   PASS
                                         earliest (limit 0.7 ns)
IR drop, top                             VDD 2.5 mV, 0.24%; VSS 2.7 mV, 0.25% of 1.08 V (limit 1%), every     PASS
                                         macro drawing current
channels                                 48.00 um north and south (limit 50 um), two rows of two             PASS
scan, top                                eight chains of 7,019 to 7,065 flops through their partitions, 384  PASS
                                         bits through each; 2,838 of 2,838 top flops on one chain
four-state, top netlist                  601 cycles from 4 after release, every flag known, 8 of 8 responses PASS
=======================================  ==================================================================  =======

Each flat run took 94 to 109 s. The flat setup margin at the slow corner, +0.042 ns, is much smaller than the +0.466 ns
of eco-2's trial: its worst path now ends on a clock gate's enable in the configuration decoder. The gate's clock pin
sees the clock at 2.60 ns, the launching register's at 3.61 ns, and the path's 8.09 ns of data includes two cells
at 1.2 ns of slew (``slow-func-setup.rpt`` of the flat run). The top's own sign-off run times that path as met too
(slack check above); the margin is thin and is the first place to look at if the partition or the top changes.

Layout pictures
---------------

``btrx_part_place.png`` and ``btrx_top_place.png`` (placed databases, ``3_place.odb``) and ``btrx_part_final.png`` and
``btrx_top_final.png`` (``6_final.odb``) in ``runs/`` are from rel-4's build, written by ``scripts/layout_picture.tcl``.

What was not run
----------------

* The kit's extra DRC decks, left out at both levels as the configurations' ``[decks]`` say, and the stricter antenna
  deck of the sign-off command's notes for an abstract's edge.
* No test was added for the mutants that survived at either level in this run.

After rel-4 was recorded (86d524d), ``bash .ci/run`` ran in a clean clone of that commit with an empty HOME and passed
in 44 minutes (exit 0; the top's mutants 2 of 2 items passed, at 2,496 s into its run).
