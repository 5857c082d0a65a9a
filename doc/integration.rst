Roach-BTRX integration notes
============================

``btrx_top`` goes into the protocol analyzer chip as one hard block. It holds four copies of the partition
``btrx_part`` in two rows of two, with the top's own logic in a spine between the rows, and it brings its supplies
out on TopMetal2. The behaviour of the ports is in the interface note (Roach-BTRX interface), section Top ports.

The figures in these notes are from run rel-11, which built both levels at e102b51. That RTL holds the six port mends
of rel-9 and takes c* from the DPSK sync tone (edr-1). Figures are taken from rel-11's build folder, its two sign-off
reports and its own checks, unless another run is named. The supply straps were not measured again in rel-11, and
their figures keep the run that made them.

These notes are not yet those of a release. Run rel-12 rebuilt both levels from an empty build folder at 5b99f98,
with synthesis keeping read-port registers and with diodes beside the loads that the top's ECO rounds add to
partition outputs. The partition's layout and figures came out the same as rel-11's, and it passed its sign-off run
again (29 checks). The top's layout changed, and its figures in these notes are still rel-11's unless rel-12 is
named. Its main figures in rel-12's sign-off are setup +0.411 ns, hold +0.021 ns, 323.4 mW and 8,060 cells of its
own (run rel-12). Every register of rel-12's top netlist is proved against the RTL, but the whole run failed that
check on a stale pending row, so the top has no passing whole run yet. The strict antenna deck passed on rel-12's
top. Neither run used the release bars. The partition's utilization is 56.8%, over the 53% of the specification,
and stands as an open point. The release build of this RTL replaces these figures.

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

Positions were read again from rel-11's ``6_final.def``, and they are the same as rel-7b's and rel-4's. They match
``btrx_top.lef``, which also carries ``VDD`` and ``VSS`` as TopMetal2 pins (see Power).

Core clock
----------

``clk_core`` enters at the northwest corner. The pin drives about 400 um of wire down the west margin to the first of
seven sg13g2_buf_16, which stand about every 800 um down the margin to the spine and then along the spine to the die
centre. There each partition pin gets a buf_16 of its own beside the pin, and the top's registers hang on a root
buffer of their own behind a delay chain. In rel-11 the tree step built that chain of ten buffers (``FLW-0062``), the
ECO stage cut seven (``FLW-0102``), and three buf_8 remain in the final netlist. The window read after the ECO's
last round was centred (``FLW-0105``, offset +0.005 ns), so no window round ran.

The flat timing run (``make btrx_top-flat-timing``) reads both levels' netlists and extracted parasitics in one
session, with the SDC's sg13g2_buf_4 driving the clock pin and no source latency. Arrivals are late arrivals after
the pin, with the 5% derates, from rel-11's run:

===========================================  ====================  ====================
``clk_core`` arrival, flat                   slow                  fast
===========================================  ====================  ====================
top flip-flops (2,460)                       3.514 to 3.899 ns     1.615 to 1.839 ns
partition flip-flops (15,594 in each)        3.429 to 3.922 ns     1.591 to 1.864 ns
SRAM clock pins                              3.188 to 3.339 ns     1.484 to 1.569 ns
spread over flip-flops                       0.494 ns              0.273 ns
earliest early arrival, any sink             2.885 ns              1.343 ns
===========================================  ====================  ====================

The limits are 5.1 ns of insertion and 0.7 ns of spread at the slow corner. The insertion is 3.922 ns and the
spread has 206 ps to spare. Both ends of the spread lie in the partitions. The earliest flip-flop is in
``u_part0``'s slicer (``u_slicer.u_pack.g_entry[9].stored``) at both corners, and the latest is in ``u_part3``,
``u_demod.word[54]`` at the slow corner and ``u_front.g_channel[8].channel[85]`` at the fast one. The same run gave
setup slack of +0.515 ns (slow func, against +0.542 ns in sign-off) and hold slack of +0.021 ns (fast func, equal to
sign-off's). The SRAM clock pins lead their bank registers on purpose (the specification, section Clocks).

The sign-off run times the top with the partitions as Liberty views. In rel-11 its mean clock arrival at the top's
registers, which the port budgets below count from, was 3.507 ns slow, 2.311 ns typical and 1.625 ns fast for
``clk_core``, and 1.152 ns, 0.755 ns and 0.521 ns for ``clk_smp``.

The chip's clock divider must give the following at the pin:

* A period of 9.708 ns in func and 40 ns in shift.
* No more than the uncertainty the block assumed, 0.3 ns for setup and 0.05 ns for hold, which has to hold the
  divider's jitter and any skew the chip adds between the block and its neighbours.
* A drive at least that of a sg13g2_buf_4. The pin loads 51.0 fF at the slow corner (48.4 fF typical, 46.0 fF
  fast), and with a buf_4 its slew read 102 ps at the slow corner in rel-11's sign-off setup report (63 ps typical,
  40 ps fast).

``clk_smp`` is the channelizer's forwarded clock, 12.5 ns in func with 0.35 ns of setup and hold uncertainty and 40 ns
in shift with 0.3 ns and 0.05 ns. Its pin loads 81.9 fF at the slow corner, and the same report read 151 ps of slew
at it. Both clocks are declared with the default 50% waveform and no other duty cycle was timed. In func at the slow
corner the worst pulse-width slack was 4.481 ns at the top's registers and 4.444 ns at an SRAM clock pin in the
partition's run.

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
and captured at the block's mean register arrival, 3.507 ns after the ``clk_core`` pin at the slow corner and
1.625 ns at the fast one in rel-11, and not at the pin. A minimum of 0.0 ns means the chip must hold an input until that
arrival. The sample port in func is the exception. It comes with its forwarded clock and counts from the
``clk_smp`` pin.

The port registers stay close to the mean. In rel-11's sign-off the 139 ``clk_core`` port registers were within
0.206 ns of it and the 41 ``clk_smp`` ones within 0.081 ns (slow). The record outputs held by 0.658 ns at the slow
corner and 0.245 ns at the fast one (``rec_data[11]`` at both). In func ``scan_en`` and ``scan_mode`` are held at 0,
so their budget binds only in shift.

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
the whole reset tree, and its worst path (``rst_core_n`` to the reset pin of
``u_part3/u_front.g_channel[3].channel[62]``) had 2.524 ns to spare in rel-11's flat run at the slow corner.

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
grid can reach the straps only at their west and east ends, 3.84 um inside the outline. Both IR checks of rel-11 fed
every TopMetal2 pin shape as an ideal source (45 of VDD and 44 of VSS in sign-off). The chip should therefore join
every strap, at both ends. A grid that feeds fewer straps or one end only will drop more than the figures below, and
that case was not analysed.

Each level has its own share of the supply, 2% in the partition from its TopMetal1 pins and 1% at the top from its
TopMetal2 pins (the locked limits of each level, and the Targets section of the readme). The shares add, so the
block takes up to 3% from its pins and the rest belongs to the chip.

==================================  =======  ===========================  =================================
static IR drop                      limit    own check, VDD / VSS         sign-off, VDD / VSS
==================================  =======  ===========================  =================================
btrx_part                           2%       3.9 mV 0.36% / 4.2 mV 0.38%  0.067% / 0.071%
btrx_top, partitions loaded         1%       2.5 mV 0.23% / 4.3 mV 0.40%  0.047% / 0.047%
==================================  =======  ===========================  =================================

Every figure in the table is from rel-11, the own checks from its own-check run and the others from its two
sign-off runs. The project's own check assumes 0.2 toggles a cycle on every signal with the slow corner's Liberty,
which gives 184 mW a partition and 769 mW for the whole block, with each partition drawing the power of its own run.
The sign-off command's power check ran the bench's workload at the typical corner and gave 78.31 mW a partition
(39.53 mW of it clock) and 323.3 mW for the whole block. Its IR check is static with ideal supplies and does not say
which power it spread.

Layers and keep-outs
--------------------

The top routes signals on Metal2 to TopMetal2 and clocks on Metal4 to TopMetal2. The partitions stop at TopMetal1
and have their pins on Metal4 along their spine edges. Signal wire by layer, from rel-11's sign-off reports of both
levels:

=========  ============  ============
layer      btrx_top      btrx_part
=========  ============  ============
Metal2     297.1 mm      1,222.1 mm
Metal3     875.0 mm      1,728.3 mm
Metal4     84.7 mm       709.0 mm
Metal5     469.2 mm      777.4 mm
TopMetal1  2.1 mm        1.4 mm
TopMetal2  20.5 mm       none
=========  ============  ============

``btrx_top.lef`` obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across the block
and reaches it only at its pins. The flow's placement blockages all lie inside the block. They cover the partitions
with a 2 um halo and the channel between the partition columns (x 3,238.08 to 3,286.08 um, in both rows), and inside
each partition a 20 um halo round each SRAM, 10 um on its pin edge. The project defines no halo outside the
outline. The block carries no metal fill (``6_1_fill`` copies the routed database unchanged), and neither of
rel-11's sign-off runs checked density.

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
``u_buffer.u_ring.u_sram.u_macro_5630`` on the ring's ``A_DLY`` in rel-11. No BIST pin reaches the block's edge and
scan takes in flip-flops only, so the chip has no way to test the memories. The SRAM models ignore ``A_DLY`` and the
sign-off command does not judge it (``signoff help closing``), so its tie rests on the RTL and the netlist alone.

Scan
----

Every flip-flop is a scan flop, 65,228 in all. Each partition has two chains of 7,797 flops, stitched by location
after global placement. At the top, ``scan_in[n]`` enters chain ``n mod 2`` of partition ``n / 2`` straight from the
port, and the top's flip-flops follow that partition's ``scan_out`` on their way to ``scan_out[n]``:

=====  =================================  ==============================  ======
chain  path                               top flip-flops                  flops
=====  =================================  ==============================  ======
0      ``u_part0`` chain 0, then the top  392 on ``clk_smp``              8,189
1      ``u_part0`` chain 1, then the top  352 on ``clk_core``             8,149
2, 3   ``u_part1`` chains 0 and 1         352 on ``clk_core`` each        8,149
4, 5   ``u_part2`` chains 0 and 1         352 on ``clk_core`` each        8,149
6      ``u_part3`` chain 0                352 on ``clk_core``             8,149
7      ``u_part3`` chain 1                348 on ``clk_core``             8,145
=====  =================================  ==============================  ======

The counts are from rel-11's stitch step (``FLW-0021`` and ``FLW-0022``), and rel-11's scan check shifted a pattern
of 384 bits through both chains of the partition's final netlist and all eight of the top's. That check is a
zero-delay shift in Verilator, and no test patterns or fault coverage exist for the block.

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
signal input of every partition and beside every top gate that a partition output drives (``pre_route.tcl``), 1,140
in all, 285 a partition (``FLW-0080``, rel-11). Antenna repair after routing and after each ECO round added the rest.
In rel-11 the routed top holds 1,201 antennanp cells and the partition 423 of its own, counted in the views'
netlists. rel-11's sign-off antenna check found no net over the rule at either level, but at the top it notes that
it could not check the partitions' inputs, for want of ANTENNAGATEAREA in their LEF.

The sign-off command's notes on closing (``signoff help closing``) say that neither the sign-off check nor the kit's
antenna deck sees most antennas across a hardened block's edge, and give a stricter copy of the deck
(``make btrx_top-antenna-strict``). Its run on rel-4's top is recorded in run views-1. On rel-7b's top it found
none of rel-4's places, but two gates inside bank 2's SRAM of the partition at a ratio of 228.4, over the 220 that
the notes let stand (run rel-7b). The partition's ECO now puts one sg13g2_antennanp beside each SRAM input net with
fewer than eight loads, just outside the macro's edge (``eco_edit.tcl``), 372 of them in rel-11 (``FLW-0074``). With
that step the deck passed on rel-9's partition (worst ratio 203.3) and on rel-10's top, whose worst place lies inside
a partition at a ratio of 205.2, over the limit of 200 but within the 220 that may stand (runs rel-9 and rel-10).
On rel-11's top the deck found 8 markers at 2 places, both at a ratio of 378.0, on the input of ``wire8403``
(sg13g2_buf_1). The ECO's third round had placed that long-wire buffer in the spine on ``cfg_rdata[26]``, the net
from a partition output, so the diode beside the net's first load was left behind the buffer. Every top ECO round
now places a diode beside each top gate on a partition output's net that has no diode on the net within 40 um
(``edge_diodes.tcl``). In rel-12 the rounds placed 11 such diodes, all beside long-wire buffers on ``cfg_rdata``,
and the deck passed on rel-12's top with no marker (run rel-12).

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
  register pins, read with a sg13g2_buf_16 driving the clock pin. It is the figure the top's clock balance uses,
  not a latency per corner. The abstract stage writes it into the top's results folder, and ``make views`` does not
  copy it.
* ``make btrx_top-abstract-accuracy`` times the top through the partitions' Liberty views and again with the
  partition's netlist and SPEF linked into every ``u_partN``, and gives the difference in worst slack and on the
  paths through each partition's pins.

What was not run or rests on an estimate
----------------------------------------

* rel-11's sign-off runs did not use the sign-off command's ``--release`` bars (``release`` is false in both
  reports). The release build runs every check of both levels with those bars.
* The top's rtl check failed in rel-11, with 1,009 of 2,913 registers not proved against the RTL. Yosys had merged
  a ROM of the merger's rate decode with the header checker's output registers. In rel-12, synthesized with
  ``-nordff``, every register is proved, and the check alone passes. The top's whole run failed only on the stale
  pending row and has not been repeated.
* The partition's utilization of 56.8% is over the 53% of the specification and is listed as open.
* The kit's extra DRC decks were left out at both levels (``[decks]`` of each configuration), as the command leaves
  them out above 10,000 cells. Density was not checked, and the block has no metal fill.
* The SRAMs' insides are black boxes to DRC and LVS, and so is the partition at the top, whose passing run the top's
  check takes as clean.
* The partitions' inputs were not antenna-checked at the top, and the stricter antenna deck is no part of sign-off.
  It failed on rel-11's top at one buffer input and passed on rel-12's (see Antennas).
* Parasitics come from one nominal extraction, with the slow and fast corners made by scaling capacitance by 1.12 and
  0.88. Resistance is not scaled.
* The top's sign-off timing reads the partitions as Liberty views. The flat run reads both netlists, and in rel-11
  it found no loaded driver without parasitics and printed no partly annotated one (rel-4's had 67).
* The fast corner pairs the cells at -40 C with SRAM views at -55 C. No part of the block has only a typical view.
* IR drop is static, fed at every TopMetal2 pin shape as an ideal source, and no current-density limit was checked.
* Power comes from a zero-delay workload run, so glitch power is left out, and the top counts each partition at the
  78.31 mW of the partition's run (rel-11).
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
