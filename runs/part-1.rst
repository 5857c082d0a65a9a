part-1: first full-size partition run
=====================================

``make btrx_part-finish`` at commit 9c0c997 (RTL of b12afc2), four threads, slow corner (1.08 V, 125 C) with 5% derates
and 0.3 ns setup uncertainty. The run went through synthesis, floorplan, scan insertion, placement, clock tree, routing,
the ECO round and GDS in about 95 minutes. No sign-off run has been made on it.

Synthesis gave 112,306 cells, of which 58,077 are buffers and ties, and 13,136 flip-flops. Sign-off's size check on that
netlist reads::

    FAIL  size         1 of 2 items passed, 18 s
            fail cells: 54221 cells (at most 54000), buffers and ties aside; 36000 planned

Placement met timing with ideal clocks. The checks after global placement passed::

    utilization 51.5% (cells 1337759 um2, macros 1148965 um2, core 4831058 um2)
    scan chain 0: 6568 flops
    scan chain 1: 6568 flops
    FLOORPLAN PASS
    CHECK PASS constraints, macros and supplies of btrx_part

The worst setup paths after detailed placement are the reset recovery into ``u_cfg`` (+0.47 ns) and into the record
packer (+0.43 ns). The only hold misses before the tree are the SRAM inputs (-0.62 ns at ``u_bank2``), as the plan
expects.

After the clock tree the picture changes. Insertion reaches 3.57 ns against the 2.8 ns partition budget, and the
spread between the front end's flops and its clock gates is 1.90 ns::

    cts final report_wns        wns max -0.92
    cts final report_tns        tns max -1.77
       3.57 source latency u_front.stage_chan[15]$_DFF_P_/CLK ^
      -1.92 target latency u_front.g_channel[5].u_gate.u_cell/CLK ^

The worst setup path is ``scan_out[1]`` from a bank read register, a port budget that follows the tree. Hold at the
configuration inputs reads -3.31 ns, because the input delays were still taken against an ideal clock in that report.
Global routing finished with no overflow (18% of the resources used).

========================  ================  ================
figure                    after placement   after clock tree
========================  ================  ================
setup WNS (ns)            0.00              -0.92
setup TNS (ns)            0.00              -1.77
worst hold (ns)           -0.62             -3.31
utilization               51.5%             --
========================  ================  ================

Detailed routing ended with no violation, and antenna repair (46 diodes) and the ECO round ended clean too::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0070] ECO round: 7 nets to route again.

The flow's own final report, with extracted parasitics and the port budgets read against the built tree, gives setup
+0.51 ns and hold +0.03 ns, with the clock skew at 1.92 ns. The tree and repair added 4,354 clock buffers and 10,425
repair buffers; standard cells then take 1.575 mm2, which is 56.4% of the core with the macros. These are the flow's
figures, not sign-off's.

Next: the clock tree of the partition has to come down to its 2.8 ns budget (the per-channel clock gates of the front end
sit deep in the tree), and the port budgets must be read against the built tree before timing repair.
