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
