eco-1: corner parasitics, the top's clock balance and a new ECO round, tried on rel-1
=====================================================================================

These trials ran on copies of rel-1's databases in scratch folders, with the flow files of commits 9bcacb4 to 683883d.
Nothing here is a release figure. They decided the flow changes that rel-3 builds with.

Parasitics at the sign-off corners
----------------------------------

rel-1's sign-off put the top at -0.72 ns of setup where the flow's own final report read -0.10 ns on the same path, into
the configuration decoder's clock gates. The cell delays on that path were about 10% longer in sign-off. The SPEF files
that the sign-off command writes for each corner carry the cause in their header::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The slow corner takes maximum RC and the fast corner minimum RC, while the flow's ECO round, its timing views and flat
timing all read the nominal extraction, which is optimistic for setup at the slow corner and for hold at the fast one.
The ECO round, the partition's timing views, the latency file and flat timing now read corner copies of the extraction
with the capacitance unit scaled the same way.

On rel-1's routed top, read this way, the worst setup slack went from -0.10 to -1.38 ns and hold to -0.73 ns. The hold
misses were paths from ``scan_mode`` into the sample clock's flops in the flow's own timing mode, where the multicycle
from the scan controls put the hold edge 8.4 ns late and hold repair had already strung 20 delay cells on one of them.
Both sign-off modes hold these ports constant, so the flow mode now checks no hold from them.

Clock balance in the ECO round
------------------------------

On the extracted wires the top's free registers arrived at 4.38 to 4.73 ns and the gated groups at 4.04 to 4.55 ns,
while the partitions' flip-flops arrive 2.155 to 2.666 ns after their clock pins (latency file, slow corner). The round
now delays each gated group to within 50 ps of the free registers' mean, and then cuts or grows the delay chain ahead of
the top's root until the top's window is centred on the partitions'::

    [INFO FLW-0100] 613 free and 2438 top clk_core flip-flops, 38 gated groups.
    [INFO FLW-0101] 95 buffers ahead of gated branches.
    [INFO FLW-0102] Delay chain: 7 buffers cut, 1 added; top window centre 4.03 ns, partitions' 3.99 ns

=========================================  ==================  ==================  ===================
figure (slow corner, corner parasitics)    rel-1 as routed     after the round     after a setup
                                                                                   margin of 0.2 ns
=========================================  ==================  ==================  ===================
top flip-flops' clock arrival              4.04 to 4.73 ns     3.85 to 4.22 ns     3.85 to 4.22 ns
setup WNS / TNS                            -1.38 / --          -0.16 / -1.45       -0.14 / -1.00
hold WNS                                   -0.73               +0.03               +0.03
nets routed again                          --                  551                 628
=========================================  ==================  ==================  ===================

The remaining setup misses run from the configuration decoder's base address through an 8-bit adder and the top's read
multiplexer into the 16 response slots, which span the spine. A setup margin in the round does not reach them, since
the round can only size cells there. The adder came out of the path in the RTL (commit ab982d6), which the top bench
passes as before.

DRC of the partition
--------------------

The kit's decks ran on rel-1's partition GDS with eight cores and without the kit's extra rule decks, as a release run
of a design over 10,000 cells leaves them out. The run passed in 1,123 s (front end, back end and wells about 10 minutes
each, side by side). In rel-1 the same decks at one thread, with the extra ones, had not ended after 100 minutes.

Partition synthesis
-------------------

The partition was synthesized and placed a second time with ABC's default script in place of the kit's delay script:

=======================================  ==================  ==================
figure                                   delay script        default script
=======================================  ==================  ==================
cells besides buffers and ties           56,073              43,710
flip-flops                               13,256              13,259
setup WNS after placement, slow corner   +0.74 ns            +0.70 ns
utilization after placement              52%                 52%
=======================================  ==================  ==================

The default script meets the size limit of 54,000 at the same slack after placement, and rel-3 builds with it. Slack
after routing with this script is known only from rel-3.
