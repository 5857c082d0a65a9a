closure-1: the top's setup margin
=================================

rel-4's top met setup by +0.042 ns at the slow corner, in its sign-off run and in flat timing, against the 0.2 ns that
its ECO round asked for. The path ran from ``u_cfg_dec.target[1]`` to the enable of the clock gate of
``u_cfg_dec.g_slot[8]`` (rel-4, ``btrx_top-flat-timing``, slow func)::

    3.61 ^ u_cfg_dec.target[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    4.43 ^ _07358_/Y (sg13g2_nor2_1)            partition index decode
    5.23 ^ place6004/X (sg13g2_buf_2)           slew 0.90, fanout to the rdata and rvalid multiplexers
    7.67 v _08845_/Y (sg13g2_a22oi_1)           slew 0.84, cfg_rvalid select
   11.69 ^ _08985_/Y (sg13g2_o21ai_1)           slew 1.20, slot enable
   12.31 ^ u_cfg_dec.g_slot[8].u_gate.u_cell/CLK   gate clocked at 2.60 ns, 1.0 ns ahead of the launch
    0.04   slack (MET)

Paths from the partitions' ``cfg_rvalid`` pins to the same gates had at least 2.00 ns of slack, so the target register's
fanout through the partition index was the cause, made worse by the gate's clock, which is taken from the tree ahead of
the leaf buffers. Every slot gate's enable decoded the target and the offset again.

Fix
---

The decoder now keeps registered selects beside the registers that they stand for: a one-hot copy of ``offset[3:0]``
(``slot_select``), a one-hot of the addressed partition (``rvalid_select``) and the top flag (``to_top``), all loaded with
the header. The gate enables are an AND of these with the state. An induction proof (``make formal-cfg-dec``,
``tests/formal/cfg_dec_select.sby``) shows each select equal to what it replaces in every reachable state, and it fails on
the planted fault ``tests/formal/cfg_dec_select_fault.patch`` (a header that loads the wrong slot). The top bench passed
16 of 16 runs unchanged.

A trial top (worktree at 7c949de, four threads, rel-4's partition views) built through finish. Its ECO rounds ended at
+0.251 ns on their own estimate, and flat timing read::

    FLAT_SETUP PASS slow func: WNS 0.203 ns, TNS 0.000 ns, worst u_merger.head_time[4]$_DFF_P_/Q -> u_merger.stale$_DFF_P_/D
    FLAT_HOLD PASS slow func: WNS 0.170 ns, TNS 0.000 ns
    FLAT_SETUP PASS fast func: WNS 2.676 ns
    FLAT_HOLD PASS fast func: WNS 0.022 ns
    CLOCK_INSERTION PASS slow: 3.862 ns (limit 5.1)
    CLOCK_SPREAD PASS slow: 0.426 ns over flip-flops (limit 0.7)

The decoder's gates left the worst paths. The next limit is the merger's stale compare, a chain of 2-input gates from
``head_time`` to ``stale``. Since the round's estimate lost 48 ps to the reroute after it, the top's ECO rounds now aim at
0.3 ns instead of 0.2 ns. rel-5 builds both changes from an empty build folder.

=============================  ==========================  ==========================
figure (slow func, flat)       rel-4                       trial at 7c949de
=============================  ==========================  ==========================
worst setup                    +0.042 ns (decoder gate)    +0.203 ns (merger stale)
worst hold                     +0.239 ns                   +0.170 ns
clock insertion                3.966 ns                    3.862 ns
clock spread                   0.655 ns                    0.426 ns
=============================  ==========================  ==========================

OpenSTA crashed twice in the trial's slow func session after writing the setup report (a failed vector assertion, then a
segmentation fault), and ran to the end the third time with the same inputs and four threads. The crash is not
understood. If the flat timing check crashes, it fails and is run again.
