rel-3: both levels from a clean checkout with DR-17 and DR-18, through make signoff
===================================================================================

rel-3 was built with ``make -k -j2 signoff`` in a clean worktree whose build folder started empty, eight threads for
the flow and seven for each sign-off run. The RTL is the frozen RTL with the fixes of DR-17 and DR-18 and the
configuration decoder's registered address, each with its reason in the commit and in ``doc/design_review.rst``. The
flow is that of eco-1 with the partition synthesized by ABC's default script and the top's scan chains behind the
partitions.

The run went in three passes, each a ``make`` of the same targets, and each later pass rebuilt only what its commit
changed:

* c328213 (worktree brought to 6670ea6 for the pending list and the bench's case files, which no stage reads): both
  levels to GDS and the partition's sign-off run. Flat timing then showed two faults of the top's constraints and
  views, so the run was stopped while the top's sign-off run waited.
* ff4b621: the partition's latency file and views with a buf_16 driver, the FIFO rows' bound toward clk_core only.
  make rebuilt the partition's views and the top, and ran the partition's sign-off run again, whose report is the one
  below.
* 2690f1c: the top's delay buffers' nets renamed, since Verilator and Icarus refused the top's netlist. make rebuilt the
  top from its ECO round and ran the top's sign-off run and every own check, with ``-o signoff-btrx_part`` so that the
  partition's run of the second pass stands. That pass set ``SIGNOFF_RECORD=--record``.

Partition
---------

=====================================  ==========================  ==========================
figure                                 rel-1 (frozen RTL)          rel-3
=====================================  ==========================  ==========================
cells besides buffers and ties         56,065                      43,657
flip-flops                             13,256                      13,319
utilization after placement / route    52.0% / 56%                 51.8% / 55.6%
detailed routing                       40 min, no violation        24 min, no violation
ECO round                              global-route parasitics     corner parasitics: 8 buffers, 19 nets
setup WNS, slow corner (sign-off)      +0.73 ns (flow)             +0.475 ns
hold WNS, fast corner (sign-off)       -0.005 ns                   +0.039 ns
clock arrival at flip-flops            mean 2.31, last 2.59 ns     1.85 to 2.38 ns (buf_16 driver)
DRC (kit's decks, extra ones out)      not finished                0 markers, 26 min
power, workload                        --                          66.4 mW (clock 34.0 mW)
=====================================  ==========================  ==========================

Sign-off of the partition (second pass)::

    PASS  lock, design, size, structure, equiv, crossings, antenna, coverage, bench, parasitics, electrical,
          placement, slack, corners, grid, exceptions, constrained, clocks, sdc, drc, routing, macros, power, lvs,
          ir, gatesim, mutants (28 of 30 and 8 of 10)
    FAIL  rtl      984 of 13,474 registers' next states differ from the RTL, 883 registers unmatched, 32 ring SRAM
                   byte-mask inputs unmatched
    ERROR record   runs/signoff.csv had no row for btrx_part
    SIGNOFF FAIL btrx_part (not signed off): 27 passed; failed: rtl, record

The rtl check is not diagnosed. equiv, which holds the final netlist to the synthesized one, passes, and gatesim runs
every bench run on both netlists and passes, so the difference lies between the RTL and synthesis as the check reads
them. The unmatched registers are in the allocator's job registers, the estimator and the CORDIC lanes, and the
registers that differ are fed by them. The record row was written by a run of the same layout with ``--record``
(below).

Top
---

The top's tree step put 9 delay buffers ahead of the top's root on placement estimates, and the ECO round, on the
extracted wires at the sign-off corners, delayed 38 gated groups with 59 buffers and cut 5 of the chain::

    [INFO FLW-0102] Delay chain: 5 buffers cut, 0 added; top window centre 3.76 ns, partitions' 3.74 ns
    [INFO FLW-0070] ECO round: 565 nets to route again.

Flat timing of both levels' final netlists and parasitics (own check, slow corner unless named):

=======================================  ==========================  ==========================
figure                                   rel-1                       rel-3
=======================================  ==========================  ==========================
clock insertion over every flip-flop     4.73 ns                     3.975 ns
clock spread over every flip-flop        1.30 ns                     0.571 ns
  top flip-flops                         4.05 to 4.73 ns             3.531 to 3.911 ns
  partition flip-flops                   3.43 to 3.96 ns             3.405 to 3.975 ns
setup WNS, func                          -0.10 ns (21 endpoints)     -0.132 ns (1 endpoint)
hold WNS, slow / fast                    -0.38 / -0.21 ns            +0.149 / +0.015 ns
=======================================  ==========================  ==========================

The one setup miss runs from ``u_merger.last_grant[1]`` to ``u_merger.stage_data[39]``, where two a22oi_1 cells drive
0.15 and 0.18 pF of spine wire at about 2 ns of slew. The ECO round repairs before it reroutes, and these nets came out
longer than estimated. A repair round on the routed database is the fix in view.

Sign-off of the top (third pass), as far as it had come when this record was written::

    PASS  lock, size, design, structure, crossings, placement, grid, antenna, parasitics, corners, macros,
          constrained, exceptions, sdc, bench, routing
    FAIL  equiv        only its pending row of rel-1: the partitions' scan inputs now keep their synthesized drivers
    OPEN  electrical   six long-wire buffers on spine nets up to 365 fF (300 fF), three data pins at 2.64 ns of slew
                       (2.51 ns), at the slow corner
    OPEN  slack        setup -0.132 ns on one endpoint at the slow corner, the path above; hold met everywhere
    OPEN  clocks       272.6 ps of clock slew (150 ps) at u_merger.u_sym_map.out_valid at the typical corner: a
                       max-length buffer that repair put on a branch of the register tree drives it 1.4 mm away
    --    coverage, mutants, rtl, gatesim, power, ir, drc and lvs had not reported when this was written (06:05,
          75 minutes into the run). A run of drc and lvs alone on the same layout, started beside it, was still
          holding the GDS to the database. CI's run at fbe44b1 passed the top's bench, coverage (99.4% of lines,
          98.2% of branches) and mutants (26 of 30, 14 of 20) on the same RTL.

Own checks of rel-3, all from the third pass but the partition's scan shift, IR and outline of the second:

=======================================  ==================================================================  =======
check                                    result                                                              verdict
=======================================  ==================================================================  =======
utilization (partition, placed)          51.8%, limit 53%                                                    PASS
channels                                 48.00 um north and south, limit 50 um                               PASS
IR drop, partition                       VDD 0.26%, VSS 0.28% of 1.08 V, limit 2%                            PASS
IR drop, top                             VDD 0.24%, VSS 0.39%, limit 1%                                      PASS
scan shift, partition                    both chains, 6,660 and 6,659 flops                                  PASS
scan shift, top                          all eight chains through their partitions, 7,005 to 7,052 flops    PASS
four-state, RTL and netlist              601 cycles after release, every control output known               PASS
flat clock, slow                         insertion 3.975 ns (5.1), spread 0.571 ns (0.7)                    PASS
flat setup                               -0.132 ns slow func, the merger endpoint above; met in shift and    FAIL
                                         at the fast corner
flat hold                                +0.149 ns slow, +0.015 ns fast                                      PASS
=======================================  ==================================================================  =======

Next: a repair round on the routed top for the merger endpoint, the long spine nets and the clock branch; the
partition's ``rtl`` check; the DRC and LVS of the top if they did not end here.
