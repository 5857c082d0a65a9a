top-1: first placement of the top
=================================

The top was placed on views of the partition written from part-1's clock-tree database (``make btrx_top-place
PART_VIEWS_STAGE=cts`` does the same from committed files; this run used the same ORFS steps by hand, at commit d7b68c9
for the top RTL and 9c0c997 for the partition). The partition views are therefore estimates: placement parasitics, and
a clock insertion that is still over its budget.

The first attempt placed the command port badly. ``cmd_valid``, with its 5.3 ns input budget, drove the decoder's word
counter through eight gate levels, which was the only failing group in func mode::

    Startpoint: cmd_valid (input port clocked by clk_core)
    Endpoint: u_cfg_dec.words_due[7]$_DFF_PN0_
                     -5.52   slack (VIOLATED)

The command port now takes its words into a two-word skid buffer whose ready is a flip-flop. The second attempt then
failed detailed placement on two buffers that repair had put into the blocked channel between the partition columns
(``[ERROR DPL-0036]`` on ``wire7015`` and the ``scan_mode`` input buffer), because the blockage also covered the south margin
under the channel, where the scan pins are. The blockage now stops at the partitions' edges, and buffers that land in
the channel may move up to 1,000 um to free rows. The third attempt placed cleanly.

========================  ==========  ==========
figure                    func        shift
========================  ==========  ==========
setup WNS (ns)            0.00        0.00
worst setup slack (ns)    +0.37       +0.99
worst hold slack (ns)     +0.19       +0.45
========================  ==========  ==========

Timing is with ideal clocks and placement parasitics, read by ``scripts/placed_timing.tcl`` on the placed database in
each sign-off mode. The worst func path ends in the merger's output stage. The top holds 7,697 cells besides
buffers and ties, 2,780 of them flip-flops. The channel between the partition columns is 48 um.

top-2 repeated the placement at commit 897b93a on views written from part-1's routed database (extracted parasitics
inside the partition) in place of its clock tree. Func and shift setup WNS stayed 0.00 ns, and the worst hold slack was
+0.18 ns in func mode and +0.42 ns in shift mode.
