part-2: partition clock tree inside its budget
==============================================

In part-1 the partition's clock insertion was 3.18 to 3.57 ns against the 2.8 ns budget. The worst clock path showed why:
after the root, 20 of its 26 buffers were single-fanout repeaters, because the tree builder placed one every 100 um over
a 3.2 mm partition. We ran the tree builder alone on part-1's placement, four ways, and read the register arrivals
(placement parasitics, slow corner):

==========================================  ==============  ==============  =============
repeater distance and clock wire estimate   first register  last register   clock buffers
==========================================  ==============  ==============  =============
100 um, kit's clock wire (part-1 setting)   3.26 ns         3.75 ns         4,182
250 um, kit's clock wire                    2.74 ns         3.17 ns         3,461
250 um, Metal4 wire, clocks on Metal4 up    2.26 ns         2.61 ns         3,447
400 um, kit's clock wire                    2.43 ns         3.20 ns         3,169
==========================================  ==============  ==============  =============

The third setting went into the flow (commit e266534): repeaters every 250 um, the clock wire estimated as Metal4, and
global routing told to keep clock nets on Metal4 to TopMetal1. part-2 is ``make btrx_part-abstract`` with it, four
threads, on the working tree of 19:48 (the netlist later passed equivalence against the frozen RTL in a trial sign-off
run).

The tree step repaired hold before routing, as review finding DR-10 asks::

    [INFO RSZ-0046] Found 1558 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1443 hold buffers.
    worst slack max 0.09
    worst slack min 0.10

Most of these endpoints are SRAM data, mask and address inputs, as DR-10 expected. Detailed routing took 59 minutes
with other runs on the machine and ended clean, as did the ECO round (15 nets)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The flow's final report, with extracted parasitics, and the arrival spread that the partition now writes with its views:

==================================  ===================  ===================
figure                              part-1               part-2
==================================  ===================  ===================
setup WNS, worst slack (ns)         0.00, +0.51          0.00, +0.46
hold violations                     0                    0
clock insertion, last register      3.18 ns              2.48 ns
clock arrival, mean of registers    --                   2.28 ns
SRAM clock pins, earliest           --                   1.80 ns
utilization after placement         51.5%                51%
utilization after routing           56.4%                55%
==================================  ===================  ===================

The flow's own skew report still reads 1.51 ns, between a front-end clock gate's clock pin and a flip-flop, which is not a
register pair. The flat script reads arrivals at register pins instead.

Unchecked here: the fast corner's hold after routing (the sign-off run checks it), and the top on these views (top-3).
