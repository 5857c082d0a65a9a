Roach-BTRX integration notes
============================

``btrx_top`` goes into the protocol analyzer chip as one hard block. It holds four copies of the partition
``btrx_part`` in two rows of two, with the top's own logic in a spine between the rows, and it brings its supplies
out on TopMetal2. Every figure in these notes is from the RTL before the mends of rel-9: the partition of run rel-6
(commit 196ff87) and the top of run rel-7b (af41261), which took rel-7's top (built from synthesis at c2ba65a on rel-6's partition)
through the ECO with its check rounds. Figures are taken from those runs' build folders, their sign-off reports or a
query on their final databases, unless another run is named. The behaviour of the ports is in the interface note
(Roach-BTRX interface), section Top ports.

These notes are not yet those of a release. The partition passed a whole sign-off run in rel-6, and again with the
release bars in rel-8, the first release build from an empty folder. The top of rel-7b passed every sign-off check
that was run on it (all but drc, record, bench, coverage and mutants; the runs rel-7b and rel-7 record what was run).
rel-8 was stopped in the top's ECO, because the strict antenna deck found two gates inside an SRAM of the partition
over the ratio that may stand (Antennas). The partition's ECO has since gained a diode beside each SRAM input net, so
the partition's figures here are those from before that step. The current RTL mends six faults found at the ports
(rel-9) and takes c* from the DPSK sync tone (edr-1), which grows the partition by about 8,000 cells in the same
outline and pins. rel-10 built that RTL before the sync-tone change to GDS at both levels, and its partition passed
every sign-off check but record; its top has no sign-off run. The release build of the current RTL replaces these
figures.

Outline and pins
----------------

The die is two partitions, a 48.00 um channel and two 19.20 um margins wide, and two partitions, the 200.34 um spine
and two 18.90 um margins high:

* width 2 x (19.20 + 3,218.88) + 48.00 = 6,524.16 um
* height 2 x (18.90 + 1,512.00) + 200.34 = 3,262.14 um, which makes 21.28 mm2 in all

The core is inset by 3.84 um east and west and by 3.78 um north and south. The partitions are fixed as follows
(lower left corners of their outlines):

========  ===========  ===================  ==========
instance  orientation  lower left (um)      quarter
========  ===========  ===================  ==========
u_part0   R0           19.20, 1,731.24      northwest
u_part1   MY           3,286.08, 1,731.24   northeast
u_part2   MX           19.20, 18.90         southwest
u_part3   R180         3,286.08, 18.90      southeast
========  ===========  ===================  ==========

The block is meant to be placed R0, with the channelizer to the west and the host interface to the east. Its LEF
has no SYMMETRY statement, so a placer that honours the LEF allows R0 only.

All 163 signal pins are 0.30 um wide and 1.00 um deep on the outline. The sample port sits on the west edge and the
command and record ports on the east edge, each centred on the spine (y 1,530.90 to 1,731.24). The scan pins sit on
the south edge below the channel between the partition columns. Within a group the pins run in the order listed,
bits from 0 upwards, from south to north or from west to east.

=============  ==========================================  ====  =====  ======  =================  =====
interface      ports in pin order                          pins  edge   layer   extent (um)        pitch
=============  ==========================================  ====  =====  ======  =================  =====
core clock     ``clk_core``, ``rst_core_n``                2     north  Metal2  x 7.53 to 11.67    3.84
sample port    ``clk_smp``, ``rst_smp_n``, ``smp_valid``,  42    west   Metal3  y 1,596.34 to      1.68
               ``smp_chan[6:0]``, ``smp_data[31:0]``                            1,666.22
command port   ``cmd_valid``, ``cmd_ready``,               34    east   Metal3  y 1,546.78 to      1.68
               ``cmd_data[31:0]``                                               1,603.22
record port    ``rec_valid``, ``rec_ready``,               67    east   Metal3  y 1,603.90 to      1.68
               ``rec_data[63:0]``, ``rec_last``                                 1,715.78
scan           ``scan_en``, ``scan_mode``,                 18    south  Metal2  x 3,241.77 to      2.40
               ``scan_in[7:0]``, ``scan_out[7:0]``                              3,282.87
=============  ==========================================  ====  =====  ======  =================  =====

Positions are from a query on rel-7b's ``6_final.odb`` (the same as rel-4's) and match ``btrx_top.lef``. The LEF
also carries ``VDD`` and ``VSS`` as TopMetal2 pins (see Power).

Core clock
----------

``clk_core`` enters at the northwest corner. The pin drives about 400 um of wire down the west margin to the first of
seven sg13g2_buf_16, which stand about every 800 um down the margin to the spine and then along the spine to the die
centre. There each partition pin gets a buf_16 of its own beside the pin, and the top's registers hang on a root
buffer of their own behind two buf_8, which are what the ECO stage left of the tree step's delay chain (it cut seven,
``FLW-0102``).

The flat timing run of rel-7b (``FLAT_THREADS=1 make btrx_top-flat-timing``) reads both levels' netlists and
extracted parasitics in one session, with the SDC's sg13g2_buf_4 driving the clock pin and no source latency.
Arrivals are late arrivals after the pin, with the 5% derates:

===========================================  ====================  ====================
``clk_core`` arrival, flat                   slow                  fast
===========================================  ====================  ====================
top flip-flops (2,467)                       3.453 to 3.919 ns     1.599 to 1.869 ns
partition flip-flops (13,398 in each)        3.368 to 3.880 ns     1.580 to 1.847 ns
SRAM clock pins (20)                         3.171 to 3.348 ns     1.487 to 1.591 ns
spread over flip-flops                       0.551 ns              0.288 ns
earliest early arrival, any sink             2.869 ns              1.345 ns
===========================================  ====================  ====================

The limits are 5.1 ns of insertion and 0.7 ns of spread at the slow corner, so the spread has 149 ps to spare. The
earliest flip-flop is ``u_part0/u_front.history_mask[26]`` and the latest ``u_cfg_dec.cfg_wdata[1]``, at both
corners. The same run gave setup slack of +0.241 ns (slow func, equal to the sign-off run's) and hold slack of
+0.025 ns (fast func). The SRAM clock pins lead their bank registers on purpose (the specification,
section Clocks).

The sign-off run times the top with the partitions as Liberty views. Its mean clock arrival at the top's registers,
which the port budgets below count from, is 3.477 ns slow, 2.305 ns typical and 1.629 ns fast for ``clk_core``, and
1.122 ns, 0.727 ns and 0.497 ns for ``clk_smp``.

The chip's clock divider must give the following at the pin:

* A period of 9.708 ns in func and 40 ns in shift.
* No more than the uncertainty the block assumed, 0.3 ns for setup and 0.05 ns for hold, which has to hold the
  divider's jitter and any skew the chip adds between the block and its neighbours.
* A drive at least that of a sg13g2_buf_4. The pin loads 51.1 fF at the slow corner (48.5 fF typical, 46.0 fF
  fast), and with a buf_4 its slew read 102 ps at the slow corner in the sign-off run's setup report (63 ps typical,
  40 ps fast).

``clk_smp`` is the channelizer's forwarded clock, 12.5 ns in func with 0.35 ns of setup and hold uncertainty and 40 ns
in shift with 0.3 ns and 0.05 ns. Its pin loads 85.2 fF, and the same report read 157 ps of slew at it. Both
clocks are declared with the default 50% waveform and no other duty cycle was timed. The worst pulse-width slack was
4.444 ns in func at the slow corner.

Port budgets
------------

Every data port is registered at the boundary. The budgets are the SDC's input and output delays, which the sign-off
command holds to the limits in its configuration (``[[timing.port]]``). The func budgets of the sample, command and
record ports are locked with the specification, and the shift budgets and the scan ports' half periods are set in
the top's own configuration. Every input is driven by a sg13g2_buf_4 and every output loads 10 fF.

===========================================  ======  ================  ================  =======================
ports                                        mode    input max / min   output max / min  counted from
===========================================  ======  ================  ================  =======================
``smp_valid``, ``smp_chan``, ``smp_data``    func    4.4 / 0.0 ns                        ``clk_smp`` at the pin
``smp_valid``, ``smp_chan``, ``smp_data``    shift   4.4 / 0.0 ns                        ``clk_smp``, mean
``cmd_valid``, ``cmd_data``, ``rec_ready``   both    5.3 / 0.0 ns                        ``clk_core``, mean
``cmd_ready``, ``rec_valid``, ``rec_data``,  both                      5.3 / 0.0 ns      ``clk_core``, mean
``rec_last``
``scan_en``, ``scan_mode``, ``scan_in``      func    4.854 / 0.0 ns                      ``clk_core``, mean
``scan_en``, ``scan_mode``, ``scan_in``      shift   20.0 / 0.0 ns                       ``clk_core``, mean
``scan_out[7:1]``                            func                      4.854 / 0.0 ns    ``clk_core``, mean
``scan_out[7:1]``                            shift                     20.0 / 0.0 ns     ``clk_core``, mean
``scan_out[0]``                              func                      6.25 / 0.0 ns     ``clk_smp``, mean
``scan_out[0]``                              shift                     20.0 / 0.0 ns     ``clk_smp``, mean
``rst_core_n``, ``rst_smp_n``                both    9.708 ns bound                      the pin, no hold check
===========================================  ======  ================  ================  =======================

Only rising edges count, since both clocks have the default waveform and no budget names a falling edge. "Mean"
means that the delay is set with a reference pin, the clock pin of the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off installation's ``sdc.tcl``). The chip must therefore see these ports as launched
and captured at the block's mean register arrival, 3.370 ns after the ``clk_core`` pin at the slow corner and
1.575 ns at the fast one, and not at the pin. A minimum of 0.0 ns means the chip must hold an input until that
arrival. The sample port in func is the exception. It comes with its forwarded clock and counts from the
``clk_smp`` pin.

The port registers stay close to the mean. In sign-off the 140 ``clk_core`` port registers were within 0.239 ns of it
and the 41 ``clk_smp`` ones within 0.046 ns (slow). The record outputs held by 0.583 ns at the slow corner and 0.181 ns
at the fast one (``rec_data[63]`` at both). In func ``scan_en`` and ``scan_mode`` are held at 0, so their
budget binds only in shift.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer (``btrx_reset_sync``) in its own
domain, ``u_core_reset_sync`` on ``clk_core`` and ``u_smp_reset_sync`` on ``clk_smp``, on the second rising edge after
the pin goes high. The partitions have no reset pin of their own at the block's edge. Their ``rst_n`` is the
synchronized core reset. The synchronized core reset also clears the ingest FIFO's write side, and a third
``btrx_reset_sync`` (``u_ingest.u_writer_reset_sync``) releases it on the second ``clk_smp`` edge after both resets are
high. The core learns of a sample reset from the writer's open flag.

Either reset can be asserted alone:

* ``rst_smp_n`` alone clears the sample port and the FIFO's write side. The core drops beats until both resets are
  released and a channel-0 beat has passed, sends a gap marker to the partitions, and keeps all other state.
* ``rst_core_n`` alone returns every core register to reset, the partitions included. ``cmd_ready`` and
  ``rec_valid`` stay low through the reset and the first cycle after it.

Neither reset needs a shortest assertion. A pulse of any width that clears a reset synchronizer resets both sides of the
ingest FIFO in step, and the core takes beats again from the next channel-0 beat. The only lower bound is the pulse
that the kit's flip-flops need on their reset pin to clear at all, and no check covers it.

The specification, section Clocks, resets and modes, gives the full behaviour. With ``scan_mode`` high each
synchronizer is bypassed (``rst_out_n = scan_mode ? rst_in_n : stage2``), so the tester drives both resets straight
to the flip-flops. Both reset pins are bounded by a ``set_max_delay -ignore_clock_latency`` of 9.708 ns with no hold
check and no input delay, so the chip's own path to the pin is not part of any budget. In shift mode the bound covers
the whole reset tree, and its worst path (``rst_core_n`` to the enable of a clock gate in ``u_part0``'s allocator) had
3.017 ns to spare in the flat run at the slow corner.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, signed off at 1.08 V (slow), 1.20 V (typical) and 1.32 V
(fast). Each level's grid is built by its ``pdn.tcl``, and the straps below were read back from rel-4's final
databases; no grid file has changed since. Pitches are per net, and VDD and VSS
straps alternate 37.8 um apart.

=========  =========  ========  ========  ===========  ============================================================
level      layer      width     pitch     direction    use
=========  =========  ========  ========  ===========  ============================================================
btrx_part  Metal1     0.44 um   rows      horizontal   cell rails
btrx_part  Metal5     2.0 um    12.0 um   horizontal   over each SRAM, joining its Metal4 supply pins to TopMetal1
btrx_part  TopMetal1  4.0 um    75.6 um   vertical     the partition's supply pins (45 VSS, 42 VDD)
btrx_top   Metal1     0.44 um   rows      horizontal   cell rails in the spine and the margins
btrx_top   TopMetal1  4.0 um    75.6 um   vertical     spine and margins only, cut over the partitions
btrx_top   TopMetal1  2.0 um    pair      vertical     one VSS and VDD pair down each west and east margin
btrx_top   TopMetal2  4.8 um    75.6 um   horizontal   across the die, the block's supply pins (43 of each net)
=========  =========  ========  ========  ===========  ============================================================

The TopMetal2 straps cross the partitions' TopMetal1 straps and join them. They are 4.8 um wide, not 6.0 um as in
rel-3, because the kit's rule TM2.bR asks 5.0 um of space beside a wide line over a parallel run of more than
50 um, which the router does not know. The record of run eco-2 found that the deck takes lines of 5.0 um and wider as
wide, although the rule's description names 2.5 um. The chip's own TopMetal2 lines near the block are subject to
the same rule. Beside the 43 full straps of each net the LEF has 2.4 um wide TopMetal2 pieces along the north and
south core edges (VDD at y 8.80 and 3,256.80, VSS at 3,248.80), so that it lists 45 VDD and 44 VSS shapes. The
lower edges of the full straps lie at y = 15.58 + 75.6 k um for VSS and 53.38 + 75.6 k um for VDD (k = 0 to 42).
Every strap runs from x 3.84 to 6,520.32 um.

TopMetal2 is the kit's last routing layer and the abstract blocks every layer over the whole outline, so the chip's
grid can reach the straps only at their west and east ends, 3.84 um inside the outline. Both IR checks of rel-4 fed
every TopMetal2 pin shape as an ideal source. The chip should therefore join every strap, at both ends. A grid that
feeds fewer straps or one end only will drop more than the figures below, and that case was not analysed.

Each level has its own share of the supply, 2% in the partition from its TopMetal1 pins and 1% at the top from its
TopMetal2 pins (the locked limits of each level, and the Targets section of the readme). The shares add, so the
block takes up to 3% from its pins and the rest belongs to the chip.

==================================  =======  ===========================  =================================
static IR drop                      limit    own check, VDD / VSS         sign-off, VDD / VSS
==================================  =======  ===========================  =================================
btrx_part (rel-6)                   2%       3.3 mV 0.30% / 3.7 mV 0.35%  0.094% / 0.093%
btrx_top, partitions loaded         1%       3.1 mV 0.29% / 3.7 mV 0.35%  0.045% / 0.057%
==================================  =======  ===========================  =================================

The own checks' figures are from rel-7's own-check run (rel-6's partition, and the top before rel-7b's fourth ECO
round, which rebuffered 35 nets), and the sign-off figures from rel-6's partition run and rel-7b's top. The project's own check assumes 0.2 toggles a
cycle on every signal with the slow corner's Liberty, which gives 161 mW a partition and 677 mW for the whole block,
with each partition drawing the power of its own run. The sign-off command's power check ran the bench's workload at
the typical corner and gave 67.2 mW a partition (34.7 mW of it clock) and 279.0 mW for the whole block. Its IR check
is static with ideal supplies and does not say which power it spread.

Layers and keep-outs
--------------------

The top routes signals on Metal2 to TopMetal2 and clocks on Metal4 to TopMetal2. The partitions stop at TopMetal1
and have their pins on Metal4 along their spine edges. Signal wire by layer, from the sign-off reports of rel-7b's
top and rel-6's partition:

=========  ============  ============
layer      btrx_top      btrx_part
=========  ============  ============
Metal2     301.3 mm      1,074.5 mm
Metal3     902.9 mm      1,499.0 mm
Metal4     96.7 mm       648.2 mm
Metal5     458.4 mm      626.2 mm
TopMetal1  1.2 mm        0.8 mm
TopMetal2  31.3 mm       none
=========  ============  ============

``btrx_top.lef`` obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across the block
and reaches it only at its pins. The flow's placement blockages all lie inside the block. They cover the partitions
with a 2 um halo and the channel between the partition columns (x 3,238.08 to 3,286.08 um, in both rows), and inside
each partition a 20 um halo round each SRAM, 10 um on its pin edge. The project defines no halo outside the
outline. The block carries no metal fill (``6_1_fill`` copies the routed database unchanged), and neither sign-off
run checked density.

SRAMs
-----

Each partition holds four RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um) as the banks of its burst buffer and
one RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um) as its pre-trigger ring, 20 macros in the block. The
wrappers ``btrx_sram_1024x64`` and ``btrx_sram_256x64`` tie the pins that the design does not use:

===========================================================  =====  =========================================
macro pins                                                   tie    reason
===========================================================  =====  =========================================
``A_DLY``                                                    1      the setting that the datasheet asks for
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,               0      BIST port unused
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``               0      BIST port unused
``A_REN``                                                    none   driven as the inverse of ``A_WEN``
===========================================================  =====  =========================================

In the final netlist each tied pin has a tie cell of its own (sg13g2_tiehi or sg13g2_tielo), for instance
``u_buffer.u_ring.u_sram.u_macro_4552`` on the ring's ``A_DLY``. No BIST pin reaches the block's edge and scan takes
in flip-flops only, so the chip has no way to test the memories. The SRAM models ignore ``A_DLY`` and the sign-off
command does not judge it (``signoff help closing``), so its tie rests on the RTL and the netlist alone.

Scan
----

Every flip-flop is a scan flop, 56,451 in all. Each partition has two chains of 6,699 flops, stitched by location
after global placement. At the top, ``scan_in[n]`` enters chain ``n mod 2`` of partition ``n / 2`` straight from the
port, and the top's flip-flops follow that partition's ``scan_out`` on their way to ``scan_out[n]``:

=====  =================================  ==============================  ======
chain  path                               top flip-flops                  flops
=====  =================================  ==============================  ======
0      ``u_part0`` chain 0, then the top  392 on ``clk_smp``              7,091
1      ``u_part0`` chain 1, then the top  353 on ``clk_core``             7,052
2, 3   ``u_part1`` chains 0 and 1         353 on ``clk_core`` each        7,052
4, 5   ``u_part2`` chains 0 and 1         353 on ``clk_core`` each        7,052
6      ``u_part3`` chain 0                353 on ``clk_core``             7,052
7      ``u_part3`` chain 1                349 on ``clk_core``             7,048
=====  =================================  ==============================  ======

The counts are from the stitch step's log (``FLW-0021`` and ``FLW-0022``), and rel-7's scan check shifted a pattern
of 384 bits through every chain of the final netlists (rel-6's partition and rel-7's top). That check is a zero-delay shift in Verilator, and no test
patterns or fault coverage exist for the block.

Shift mode holds ``scan_en`` and ``scan_mode`` at 1 by case analysis, and func holds both at 0. In shift both clocks
run at 40 ns on the same rising edge. Chain 0 passes from ``clk_core`` flops in ``u_part0`` to ``clk_smp`` flops
with no lockup latch, and that junction was timed only with both clocks in phase (the scan bench drives them from
one signal). The tester must therefore drive ``clk_core`` and ``clk_smp`` from one source in shift. The capture
setting (``scan_mode`` high, ``scan_en`` low) is not a sign-off mode. It is timed only in the flow's own mode, which
leaves both pins free with a multicycle of four on ``scan_en``, so the tester must change ``scan_en`` at least four
core periods ahead of the next capture edge (the specification, section Clocks, resets and modes).

Antennas
--------

OpenROAD's abstract of a hardened block carries no antenna areas, so the top's router cannot see the gates inside a
partition that a top wire reaches. Before global routing the top therefore places a sg13g2_antennanp beside every
signal input of every partition and beside every top gate that a partition output drives (``pre_route.tcl``), 1,132
in all, 283 a partition (``FLW-0080``). Antenna repair after routing and after each ECO round added the rest, so the
routed top holds 1,244 antennanp cells, and the partition 28 of its own (counted in the views' netlists). The sign-off
antenna check found no net over the rule at either level, but at the top it notes that it could not check the
partitions' inputs, for want of ANTENNAGATEAREA in their LEF.

The sign-off command's notes on closing (``signoff help closing``) say that neither the sign-off check nor the kit's
antenna deck sees most antennas across a hardened block's edge, and give a stricter copy of the deck
(``make btrx_top-antenna-strict``). Its run on rel-4's top is recorded in run views-1. On rel-7b's top it found
none of rel-4's places, but two gates inside bank 2's SRAM of the partition at a ratio of 228.4, over the 220 that
the notes let stand (run rel-7b). The partition's ECO now puts one sg13g2_antennanp beside each SRAM input net with
fewer than eight loads, just outside the macro's edge (``eco_edit.tcl``). A trial with one on every SRAM input net
passed the strict deck on the partition (run rel-8). The committed version has not been through the strict deck or
sign-off yet.

``btrx_top.lef`` has no antenna areas either. The chip's router will not see the gates behind the block's 88
inputs, and we suggest one sg13g2_antennanp beside each of them, as the top does for its partitions.

Views
-----

``make views`` builds each level as far as its abstract stage, where the stage stamps show a change, and copies
the hand-off views into ``build/views/btrx_top`` and ``build/views/btrx_part`` (``make views-btrx_top`` for the top
alone). Each folder has a ``README`` written by ``scripts/views.py readme`` that lists its files, corners and the
reference pins of its SDCs. ``make views`` ends with ``views-sram``, which fails when any netlist in the views holds
the withdrawn 2048x64 SRAM.

=======================  ===================================  ========  =========================================
view                     file                                 stage     made by
=======================  ===================================  ========  =========================================
GDS                      ``btrx_top.gds``                     finish    ``6_final.gds``, with the kit's cells, the
                                                                        SRAMs and the partition's layout merged in
LEF                      ``btrx_top.lef``                     abstract  ``write_abstract_lef -bloat_occupied_layers``
Liberty, three corners   ``btrx_top_CORNER.lib``              abstract  ``write_timing_model``, one session a
                                                                        corner, on that corner's SPEF
netlist                  ``btrx_top.v``                       views     the routed database with its antenna
                                                                        diodes (``scripts/views_netlist.tcl``);
                                                                        instantiates ``btrx_part`` four times
SPEF, three corners      ``btrx_top_CORNER.spef``             finish    OpenROAD's extraction with the platform's
                                                                        rules; ``*C_UNIT`` scaled per corner
SDC, two modes x three   ``btrx_top_MODE_CORNER.sdc``         views     a timing session on the routed database,
corners                                                                 the corner's SPEF and the flow's SDC in
                                                                        the mode (``scripts/views_sdc.tcl``)
=======================  ===================================  ========  =========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C for the cells, -55 C for the
SRAM views, which the kit gives at that temperature only). The partition's own set (``build/views/btrx_part``) is
needed with the top's netlist and SPEF for gate-level simulation or flat timing, since the top's netlist and
parasitics stop at the partition pins. The top's GDS already holds the partition's layout.

A few points need care when the views are used:

* Each SDC stands alone: plain commands with every value resolved, no ``source`` and no environment variable. Port
  delays count from the clock pin of the register nearest the mean clock arrival at that corner (``-reference_pin``),
  so the three corners' files of a mode differ in those pins. ``make views-check`` reads each view alone in OpenSTA,
  in an environment that holds only ``PATH``, and compares its worst setup and hold slack with the sign-off run's.
* The three SPEFs of a level hold one nominal extraction and differ only in ``*C_UNIT``: 1.12 pF at the slow corner,
  1 at typical and 0.88 at fast, the scaling that sign-off applies for maximum and minimum RC. Resistance is not
  scaled.
* The Liberty views are written from a copy of the final SDC with every ``set_driving_cell`` left out and with no
  source latency, so that the level above times its own driver into each pin. Up to rel-6 they were written with a
  sg13g2_buf_16 on every input, which ``write_timing_model`` counts into every arc: on rel-6's partition at the fast
  corner that made clock-to-output 14 ps later, which the top's sign-off would read as hold margin that flat timing
  does not have, and moved the input setup and hold requirements by 8 ps.
* ``btrx_top_latency.txt`` holds the minimum, mean and maximum clock arrival at the slow corner over the top's
  register pins, read with a sg13g2_buf_16 driving the clock pin. It is the figure the top's clock balance uses, not
  a latency per corner.
* ``make btrx_top-abstract-accuracy`` times the top through the partitions' Liberty views and again with the
  partition's netlist and SPEF linked into every ``u_partN``, and gives the difference in worst slack and on the
  paths through each partition's pins.

What was not run or rests on an estimate
----------------------------------------

* The runs quoted here did not use the sign-off command's ``--release`` bars (``release`` is false in their
  reports), and the top's drc check has not run on rel-7b's layout (it passed on rel-4's). The release build runs
  every check of both levels with those bars.
* The kit's extra DRC decks were left out at both levels (``[decks]`` of each configuration), as the command leaves
  them out above 10,000 cells. Density was not checked, and the block has no metal fill.
* The SRAMs' insides are black boxes to DRC and LVS, and so is the partition at the top, whose passing run the top's
  check takes as clean.
* The partitions' inputs were not antenna-checked at the top, and the stricter antenna deck is no part of sign-off
  (see Antennas and run views-1).
* Parasitics come from one nominal extraction, with the slow and fast corners made by scaling capacitance by 1.12 and
  0.88. Resistance is not scaled.
* The top's sign-off timing reads the partitions as Liberty views. The flat run reads both netlists, and in rel-7b
  it found no loaded driver without parasitics and printed no partly annotated one (rel-4's had 67).
* The fast corner pairs the cells at -40 C with SRAM views at -55 C. No part of the block has only a typical view.
* IR drop is static, fed at every TopMetal2 pin shape as an ideal source, and no current-density limit was checked.
* Power comes from a zero-delay workload run, so glitch power is left out, and the top counts each partition at the
  67.17 mW of the partition's run.
* Scan was checked by a zero-delay shift only. The capture setting is not a sign-off mode, the crossing check did not
  search shift mode, and the reset bypass in shift is listed with a reason and not verified.
* ``A_DLY`` of the SRAMs is judged by no check.

Not known
---------

The project gives none of the following, and these notes do not guess them:

* how much of the 0.3 ns setup uncertainty the chip's divider jitter may take, and which duty cycle the chip's clock
  may have beyond the 50% that was timed
* the real drivers and loads at the block's pins, for which the SDC assumes a buf_4 and 10 fF
* where the chip's supply pads or bumps are, and the drop in the chip's grid up to the block's straps
* the current each TopMetal2 strap may carry
* any spacing or halo that the chip must keep outside the outline
* the crosstalk on the block's nets, which none of the checks analyses
