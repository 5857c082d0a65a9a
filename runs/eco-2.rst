eco-2: repair rounds on the routed top, the rtl check's two registers and the top's decks
=========================================================================================

These runs followed rel-3 and decided the changes that rel-4 builds with. The ECO trials ran on a copy of rel-3's routed
top in a scratch folder, with the flow files of ecafb3e, six threads for the trial and eight for the make run.

Repair rounds at the top
------------------------

rel-3's single ECO round repaired the top on the extracted wires and then routed the changed nets again. The rerouted
spine nets came out longer than the estimates that repair had used, which left the three misses of rel-3's sign-off:
setup -0.132 ns into ``u_merger.stage_data[39]``, six long-wire buffers up to 365 fF and three pins at 2.64 ns of slew.
Each round now extracts the database that the round before it wrote and repairs on those wires. The counts below are
from the make run in rel-3's build folder (``FLW-0070``, ``RSZ-0034`` and ``RSZ-0036`` of each round)::

    round 1   23 capacitance and 35 slew misses, 44 setup endpoints, 50 buffers   569 nets routed again
    round 2   11 capacitance and 11 slew misses, 9 setup endpoints, 16 buffers     78 nets routed again
    round 3    4 capacitance misses and 1 slew miss, 2 buffers                       4 nets routed again

Repair counts its misses against the flow's 15% margins. In the trial, the database after round 2 had one load miss
left, a new long-wire buffer (``wire8075``) with 310 fF of spine wire to two partitions. After round 3 it had none.

Stray clock sinks
-----------------

The 272.6 ps of clock slew at ``u_merger.u_sym_map.out_valid`` came from the tree step, not from repair. The flip-flop
hung on an upper branch of the top's register tree, 1,393 um from the max-length buffer that drove it. The clock balance
of the first round now moves every flip-flop over 450 um from its clock driver to the nearest leaf buffer of its own
tree with room under the fanout limit of 8::

    [INFO FLW-0103] u_ingest.g_lost_gray\[3\].u_sync.data_out$_DFF_PN0_: clock from clkbuf_leaf_12_clk_core_top_regs (794 um) to clkbuf_leaf_23_clk_core_top_regs (291 um)
    [INFO FLW-0103] u_merger.u_sym_map.out_valid$_DFFE_PN0P_: clock from max_length6985 (1393 um) to clkbuf_leaf_52_clk_core_top_regs (179 um)

Results on rel-3's partition views, with sign-off run with ``--only slack,electrical,clocks,levels`` and the flat
timing of both levels (own check):

=======================================  ==================  ==================
figure                                   rel-3               three rounds
=======================================  ==================  ==================
setup WNS, slow corner (sign-off)        -0.132 ns           +0.398 ns
hold WNS (sign-off)                      met                 +0.020 ns
slew and load misses (sign-off)          9 pins              none
clock slew misses (sign-off)             1 pin, 272.6 ps     none
flat setup WNS, slow func                -0.132 ns           +0.466 ns
flat hold WNS, slow / fast               +0.149 / +0.015 ns  +0.146 / +0.020 ns
flat clock insertion, slow               3.975 ns            3.998 ns
flat clock spread, slow                  0.571 ns            0.558 ns
=======================================  ==================  ==================

The ``levels`` check failed in that run only because the partition's run of rel-3 failed ``rtl``.

The partition's rtl check
-------------------------

A run of ``--only rtl`` on rel-3's partition took 174 s and repeated rel-3's list of unproved points. The same check on
rel-3's synthesized database gave the same list, so the cause lay in synthesis, not in scan or layout. Two registers
without a reset were the cause:

* bit 0 of ``u_demod.last_sample``, which is 1 after every job because P and N are even, and X before the first job;
* bit 0 of ``u_demod.u_estimator.last_phase``, which is 1 for every phase the CORDIC gives, and X before the first one.

Synthesis tied both bits off as constants, and the rtl check found no partner for either in the netlist. Everything
that depends on them stayed unproved, down to the lane pairing of the slicer, the ring's byte mask and the allocator's
job registers. With both registers reset, a netlist synthesized by the stock flow passed ``rtl`` with 0 of 13,462
registers failing. Resetting only one of them left 259 or 870 failing. Neither ``-nofsm`` nor keeping every flip-flop
helped on its own. The partition's bench passed 12 of 12 on the changed RTL. The reset values are never read, since
``have_last`` guards ``last_phase`` and ``last_sample`` is read only after a job is accepted. At synthesis the change
adds 27 flip-flops and 222 cells.

A top run of ``--only rtl`` on rel-3 passed every register (2,929) and macro input (484), so the top's rtl row of rel-1
went.

The top's decks
---------------

A run of ``--only lvs`` on rel-3's top passed in 11 minutes, its partitions taken as black boxes from the partition's
passing DRC and LVS. A run of ``--only drc``, alone but for the partition's flow, held up to 44.6 GB in the sign-off
command's own process for about 48 minutes before the kit's decks started; the machine has 47 GB. rel-3's whole top run
and a run of drc and lvs together had been stopped by the kernel for memory at 46.7 and 43.7 GB, both beside other runs.
A whole top run must therefore have the machine to itself.

That drc run ended after 3,567 s with five markers of one rule::

    fail rule/TM2.bR: 5 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm
    and the parallel run is more than 50.0 µm is 5.0 um' at (3258.44, 1723.19) in btrx_top, (3106.82, 1713.19) ...

Each marker pairs a 6.0 um TopMetal2 strap of the top's grid with a spine wire 3.6 um away over 1 to 2.3 mm. The rule
takes lines of 5.0 um and wider as wide, and the technology LEF gives the router only the plain spacing of 2.0 um. The
straps are now 4.8 um wide, centred where they were, so that no line on TopMetal2 is wide.
