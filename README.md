# Roach-BTRX

Roach-BTRX is an all-hop Classic Bluetooth capture receiver with retrospective demodulation, built as one block of a
protocol analyzer chip on IHP SG13G2 at 103 MHz. It takes the 80 one-megahertz channels of the channelizer, stores every
burst that shows energy and a configured access code in one of four identical partitions (20 channels each, five SRAMs
each), demodulates each stored packet in two passes after it ends (GFSK, and EDR at 2 and 3 Mb/s), checks its header
against all 64 whitening seeds and sends a time-stamped packet record to the host interface. The 2048x64 SRAM of the
first architecture is withdrawn; each partition holds four 1024x64 banks and one 256x64 pre-trigger ring.

![btrx_part routed](runs/btrx_part_final.png)

`btrx_part` routed (run rel-1, frozen RTL): banks 0 to 2 along the north edge, bank 3 and the ring along the spine edge at the west
end, pins on the spine edge at the east end. The routed top is in `runs/btrx_top_final.png` (run top-3).

The design is **not signed off**. The RTL is frozen (see "Floorplan" in `doc/plan.rst`), with the outline that 53%
partition utilization gives: partition 3,218.88 x 1,512.00 um, die 6,524.16 x 3,262.14 um. Both levels have been routed
to GDS and had a whole run of the sign-off command and of the own checks on trial layouts (runs part-2, top-3 and
so-1), and the frozen RTL has been built through both levels in a clean checkout (run rel-1), whose sign-off runs had
not finished when this was written. The
faults they showed are fixed in the flow or listed in `signoff/pending`, which is the list of what is open. The main
ones: records of partitions that close together stall at the merger (DR-17, re-read 12,820 cycles against 5,800), a
packet that finds all unconfirmed descriptors taken is lost though now counted (DR-18), the top's registers are clocked
0.6 ns after the partitions' (flat spread 1.30 ns against 0.7 ns), and the top misses setup at the slow corner. While
a bench run fails, the sign-off command measures neither coverage nor mutants at the top.

## Targets

Figures are from the runs named in `runs/`, built from the commit given. Nothing here is signed off; "met" means the
flow's or the bench's own figure meets the target.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock, setup at the slow corner | 9.708 ns, 0.3 ns uncertainty, 5% OCV | partition met at every corner in sign-off; top -0.72 ns in sign-off (333 endpoints, clock-gate enables), -0.10 ns flat | rel-1 | 616c1db | open |
| ingest clock | 12.5 ns, asynchronous | met in the top's sign-off | rel-1 | 616c1db | met |
| hold, slow and fast corners | 50 ps uncertainty | partition -5 ps at the fast corner (one SRAM input); top met in sign-off; flat -0.38 ns on top scan paths | rel-1 | 616c1db | open |
| re-read of a 5,742-sample packet | at most 5,800 cycles | 5,781 in the workload run; 12,820 when four partitions close together (`case_merge`, DR-17) | bench-3 | ec530b4 | open |
| sustained workload | no burst lost | 0 in the workload run; a packet behind four noise bursts is lost and counted in `NO_BURST` (DR-18) | bench-3 | ec530b4 | open |
| partition utilization | 53% after placement | 52.0% (own check) | rel-1 | 616c1db | met |
| partition size (synthesized, buffers and ties aside) | 36,000 planned, at most 54,000 | 56,065 | rel-1 | 616c1db | open |
| top size (synthesized, buffers and ties aside) | 28,000 planned, at most 42,000 | passed in sign-off | rel-1 | 616c1db | met |
| channel between partitions | at most 50 um | 48.00 um north and south (own check) | rel-1 | 616c1db | met |
| core clock insertion, flat with derates | 5.1 ns | 4.73 ns at the slow corner (partition alone 2.59 ns) | rel-1 | 616c1db | met |
| core clock skew over every flip-flop, flat | 0.7 ns | 1.30 ns at the slow corner, top registers 0.6 ns late | rel-1 | 616c1db | open |
| static IR drop per rail | 2% partition, 1% top | partition VDD 0.37%, VSS 0.90% (so-1); top VDD 0.21%, VSS 0.20% (rel-1) | so-1, rel-1 | e266534, 616c1db | met |
| routing, antennas | no DRC, no antenna violation | router clean and no antenna violation at both levels | rel-1 | 616c1db | met (router's checks) |
| DRC, LVS | clean, no waiver | partition LVS clean (so-1); DRC runs of the kit's main and latch-up decks did not finish within the session | so-1 | e266534 | not run to the end |
| scan | every chain shifts | partition's two chains (so-1) and the top's eight through the partitions (rel-1) pass | so-1, rel-1 | e266534, 616c1db | met |
| control outputs after reset, four-state | never unknown | RTL and the top's netlist pass (601 cycles) | rel-1 | 616c1db | met |
| coverage (lines, branches) | 90% | partition passed; top not measured while `case_merge` fails | rel-1 | 616c1db | open |
| mutants | 26 of 30, 14 of 20 | partition 24 of 30 in so-1 (cases for four survivors added since); top not judged while `case_merge` fails | so-1 | e266534 | open |

## Use

The test command, which CI runs, is

    bash .ci/run

It checks the sources and the bench at both levels with the sign-off command, with coverage and mutants on the top
(whose bench runs every module), runs the partition through global placement with the constraint, macro and supply
checks and the floorplan check, and runs the early sign-off on both levels. The nine bench runs take about 120 s of
processor time together, over the 40 s that the sign-off command aims at, because the workload run needs 8 ms of traffic. `make btrx_part-finish` and `make btrx_top-finish` build the layouts, `make views` the hand-off views (GDS, LEF,
Liberty, netlist, SPEF, SDC), and `make -k signoff` rebuilds both levels and runs the sign-off command on each with the
project's own checks, each a target of its own:

| target | what it checks |
|---|---|
| `signoff-btrx_part`, `signoff-btrx_top` | the sign-off command on each level |
| `btrx_part-floorplan-check` | floorplan and scan targets of the placed partition |
| `btrx_part-outline`, `btrx_top-outline` | partition utilization (53% after placement) and the channels between partitions (50 um) |
| `btrx_part-ir`, `btrx_top-ir` | static IR drop per rail, 2% in the partition and 1% at the top |
| `btrx_top-flat-timing` | both levels' netlists and parasitics in one timing run, func and shift at the slow and fast corners, with the clock insertion (5.1 ns) and the spread over every flip-flop (0.7 ns) |
| `btrx_part-scan`, `btrx_top-scan` | a pattern shifted through every scan chain of the final netlists |
| `xprop-rtl`, `xprop-netlist` | a four-state run in Icarus in which no control output is unknown after reset |

The top's sign-off run waits for the partition's, because the top's LVS takes the partition macro as clean only from a
partition run whose DRC and LVS passed on the same GDS. Both runs leave out the kit's extra DRC decks, as a release run
of a design over 10,000 cells does (`[decks]` in each configuration). The flow's ECO round, the partition's timing
views and flat timing read the extracted parasitics with the capacitance scaled as the sign-off command scales it at
each corner (1.12 slow, 0.88 fast).

Each own check fails on the planted fault that its target's variable names (`tests/cases/`). `python3 model/gen_cases.py` regenerates the
bench's cases from the reference model. `build/` is a link to a cache folder, made by hand.

Tools: the machine's `signoff` command, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, and the ihp-sg13g2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `btrx_top.sv` and the partition `btrx_part.sv` |
| `tb/`, `model/`, `tests/cases/` | the testbench, the reference model with the case generator, and the generated cases |
| `flow/` | the flow library: `common/` and per level `setup.tcl`, `floorplan.tcl`, `pdn.tcl`, `clock.tcl`, `eco.tcl`, the SDC |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | the specification (`plan.rst`), the interface, and the design review table |
| `runs/` | the table of runs, their records and layout pictures |
