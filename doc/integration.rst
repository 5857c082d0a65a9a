Roach-BTRX integration notes
============================

``btrx_top`` goes into the protocol analyzer chip as one hard block. It holds four copies of the partition
``btrx_part`` in two rows of two, with the top's own logic in a spine between the rows, and it brings its supplies
out on TopMetal2. Every figure in these notes is from run rel-4 (commit f4911ec), taken from its build folder, its
sign-off reports or a query on its final databases, unless another run is named. The behaviour of the ports is in
the interface note (Roach-BTRX interface), section Top ports.

The main branch has one RTL change that rel-4 does not contain: the configuration decoder's registered slot selects
(7c949de). The views described here are those of rel-4, and a rebuild will give a new netlist, new views and new
figures.

Outline and pins
----------------

The die is two partitions, a 48.00 um channel and two 19.20 um margins wide, and two partitions, the 200.34 um spine
and two 18.90 um margins high:

* width 2 x (19.20 + 3,218.88) + 48.00 = 6,524.16 um;
* height 2 x (18.90 + 1,512.00) + 200.34 = 3,262.14 um, which is 21.28 mm2 in all.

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

================  ======================================================  =====  ======  =========  ===================  ======
interface         ports in pin order                                      pins   edge    layer      extent (um)          pitch
================  ======================================================  =====  ======  =========  ===================  ======
core clock        ``clk_core``, ``rst_core_n``                            2      north   Metal2     x 7.53 to 11.67      3.84
sample port       ``clk_smp``, ``rst_smp_n``, ``smp_valid``,              42     west    Metal3     y 1,596.34 to        1.68
                  ``smp_chan[6:0]``, ``smp_data[31:0]``                                             1,666.22
command port      ``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]``        34     east    Metal3     y 1,546.78 to        1.68
                                                                                                    1,603.22
record port       ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``,       67     east    Metal3     y 1,603.90 to        1.68
                  ``rec_last``                                                                      1,715.78
scan              ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,           18     south   Metal2     x 3,241.77 to        2.40
                  ``scan_out[7:0]``                                                                 3,282.87
================  ======================================================  =====  ======  =========  ===================  ======

Positions are from a query on rel-4's ``6_final.odb`` and match ``btrx_top.lef``. The LEF also carries ``VDD`` and
``VSS`` as TopMetal2 pins (see Power).

Core clock
----------

``clk_core`` enters at the northwest corner. The pin drives about 400 um of wire down the west margin to the first of
seven sg13g2_buf_16, which stand every 800 um down the margin to the spine and then along the spine to the die
centre. There each partition pin gets a buf_16 of its own beside the pin, and the top's registers hang on a root
buffer of their own behind a chain of buf_8 (eight were put in by the tree step, and the ECO stage cut six).

The flat timing run of rel-4 reads both levels' netlists and extracted parasitics in one session, with the SDC's
sg13g2_buf_4 driving the clock pin and no source latency. Arrivals are late arrivals after the pin, with the 5%
derates:

===========================================  ====================  ====================
``clk_core`` arrival, flat                   slow                  fast
===========================================  ====================  ====================
top flip-flops (2,446)                       3.312 to 3.966 ns     1.536 to 1.870 ns
partition flip-flops (13,346 in each)        3.413 to 3.820 ns     1.600 to 1.835 ns
SRAM clock pins (20)                         3.106 to 3.217 ns     1.487 to 1.537 ns
spread over flip-flops                       0.655 ns              0.334 ns
earliest early arrival                       2.810 ns              1.345 ns
===========================================  ====================  ====================

The limits are 5.1 ns of insertion and 0.7 ns of spread at the slow corner, so the spread has 45 ps to spare. The
earliest flip-flop is ``u_dist.part_time[20]`` and the latest ``u_merger.head_gfsk[2]`` (slow) or
``u_merger.head_chan[4]`` (fast). The SRAM clock pins lead their bank registers on purpose (the specification,
section Clocks).

The sign-off run times the top with the partitions as Liberty views. Its mean clock arrival at the top's registers,
which the port budgets below count from, is 3.370 ns slow, 2.226 ns typical and 1.575 ns fast for ``clk_core``, and
1.135 ns, 0.740 ns and 0.507 ns for ``clk_smp``.

The chip's clock divider must give the following at the pin:

* a period of 9.708 ns in func and 40 ns in shift;
* no more than the uncertainty the block assumed, 0.3 ns for setup and 0.05 ns for hold, which has to hold the
  divider's jitter and any skew the chip adds between the block and its neighbours;
* a drive at least that of a sg13g2_buf_4. The pin loads 51 fF at the slow corner (48 fF typical, 46 fF fast, from
  the Liberty views), and with a buf_4 the slew at the first trunk buffer read 103 ps in a query on rel-4's routed
  top (slow corner, capacitance scaled by 1.12).

``clk_smp`` is the channelizer's forwarded clock, 12.5 ns in func with 0.35 ns of setup and hold uncertainty and 40 ns
in shift with 0.3 ns and 0.05 ns. Its pin loads 85 fF, and the same query read 161 ps at its first buffer. Both
clocks are declared with the default 50% waveform and no other duty cycle was timed. The worst pulse-width slack was
4.416 ns in func at the slow corner.
