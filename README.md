# Roach-BTRX

Roach-BTRX is an all-hop Classic Bluetooth capture receiver with retrospective demodulation, built as one block of a
protocol analyzer chip on IHP SG13G2 at 103 MHz. It takes the 80 one-megahertz channels of the channelizer, stores every
burst that shows energy and a configured access code in one of four identical partitions (20 channels each, five SRAMs
each), demodulates each stored packet in two passes after it ends (GFSK, and EDR at 2 and 3 Mb/s), checks its header
against all 64 whitening seeds and sends a time-stamped packet record to the host interface. The 2048x64 SRAM of the
first architecture is withdrawn; each partition holds four 1024x64 banks and one 256x64 pre-trigger ring.

![btrx_part routed](runs/btrx_part_final.png)

`btrx_part` routed in run rel-12: banks 0 to 2 along the north edge, bank 3 and the ring along the spine edge at the
west end, pins on the spine edge at the east end. The routed top (`runs/btrx_top_final.png`) shows the four partitions
around the spine, the clock pin at the northwest corner and the scan pins on the south edge. The placed partition and
top (`runs/btrx_part_place.png`, `runs/btrx_top_place.png`) are rel-12's too (the partition's are the same as rel-11's).

## Status

**The design is not signed off, and this is not a release.** Run rel-12 (`runs/rel-12.rst`) rebuilt both levels from
an empty build folder at the current RTL, which mends six faults found by driving both levels from their ports
against the packets sent (`runs/rel-9.rst`) and takes c* from the DPSK sync tone (`runs/edr-1.rst`). Each mend has a
bench case that failed before it and passes now.

* The partition passes its whole sign-off run: SIGNOFF PASS btrx_part, 29 checks, with 30 of 30 and 20 of 20
  mutants caught. Its layout and figures are the same as rel-11's.
* The top's sign-off run gives SIGNOFF FAIL on one item. Synthesis now keeps read-port registers (`-nordff`), so
  every register of the top's netlist is proved against the RTL, but the rtl check failed because `signoff/pending`
  still held the row of rel-11's miss, which the command requires to be removed once nothing fails under it. With
  the row removed, the rtl check alone passes on the same build (6 of 6, a partial run). The other 29 checks pass,
  among them slack (setup +0.411 ns, hold +0.021 ns), DRC, LVS, coverage and mutants. The top is signed off only by
  a whole run that passes, and none has run since the row came out.
* Every own check that `make signoff` runs passes but partition utilization: 56.8% after placement against 53%, in
  the outline frozen with the RTL and the locked die area (listed in `signoff/pending`). The flat clock spread is
  0.483 ns (0.7 ns).
* The strict antenna deck passes on rel-12's top GDS. rel-11's top failed it at the input of a long-wire buffer
  that a late ECO round put on a partition output. Every ECO round now places a diode beside such new loads.
* Four mutants of the top's draw survive (98, 99, 108 and 109; the control bar is met at 16 of 20). Run survivors-1
  proves 99 and 109 equivalent to the RTL. 98 is proved only with a rule of the job queue taken as given, and 108 is
  undecided (`make formal-survivors` fails while they stay so). No input that reaches any of the four was found.

The RTL was frozen at ec530b4 with the outline that 53% partition utilization gives (partition 3,218.88 x 1,512.00 um,
die 6,524.16 x 3,262.14 um). Seven changes followed, each listed in `doc/plan.rst` with its reason, then the mends of
rel-9 and the sync-tone choice of c* (edr-1). Every layout is built by `make` from the RTL; no ECO script or metal patch
of an earlier layout is applied or kept. The last run that signed off both levels is rel-4 (f4911ec), on the RTL before
the mends.

## Targets

Figures are from run rel-12 (`runs/rel-12.rst`), which built both levels from an empty build folder at 5b99f98 with
`SIGNOFF_RECORD=--record make -j2 signoff`, unless the row names another run. The status column says what is met and what is open. Every missed target
stands in `signoff/pending` with its figure and cause. The rtl row is the exception: its check passes, and the
top only lacks a whole run since its stale pending row came out, so a row there would fail the next run.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock, setup at the slow corner | 9.708 ns, 0.3 ns uncertainty, 5% OCV; at least 0.2 ns at the top (closure) | partition +0.708 ns, top +0.411 ns in sign-off; flat +0.416 ns at the record output's clock gate | rel-12 | 5b99f98 | met |
| ingest clock | 12.5 ns, asynchronous | met in the top's sign-off | rel-12 | 5b99f98 | met |
| hold, slow and fast corners | 50 ps uncertainty | partition +0.046 ns, top +0.021 ns in sign-off; flat +0.242 ns slow, +0.021 ns fast | rel-12 | 5b99f98 | met |
| re-read of a 5,742-sample packet | at most 5,800 cycles | 5,781 in the workload run of both sign-off benches, counted to the last corrected phase | rel-12 | 5b99f98 | met |
| sustained workload | no burst lost | 0 lost in the workload run (320 energy-only bursts of 20 to 170 us over the other channels); a packet beside four young energy-only bursts is stored (`case_young`) | rel-12 | 5b99f98 | met |
| EDR symbols at any sample timing | every symbol of a clean packet | model sweep of 41 timings and three seeds: no wrong step, rate, seed or TYPE at either rate (worst 8DPSK step 13.7 degrees, worst 2 Mb/s step 36.6); `case_eighth` passes on the RTL | model-3, edr-1 | 0f1b175, cb70dbb | met |
| slew, capacitance, clock slew | the kit's limits, clock slew 150 ps | no pin over its limits at either level in sign-off; the top's worst load 162.4 fF against 300 fF | rel-12 | 5b99f98 | met |
| partition utilization | 53% after placement | 56.8% (own check; cells 1.595 mm2, macros 1.149 mm2, core 4.831 mm2) | rel-12 | 5b99f98 | missed |
| partition size (synthesized, buffers and ties aside) | 36,000 planned, at most 54,000 | 52,573 | rel-12 | 5b99f98 | met |
| top size (synthesized, buffers and ties aside) | 28,000 planned, at most 42,000 | 8,060 of the top's own (sign-off size check) | rel-12 | 5b99f98 | met |
| channel between partitions | at most 50 um | 48.00 um north and south (own check) | rel-12 | 5b99f98 | met |
| core clock insertion, flat with derates | 5.1 ns | 3.853 ns at the slow corner | rel-12 | 5b99f98 | met |
| core clock skew over every flip-flop, flat | 0.7 ns | 0.483 ns at the slow corner (0.265 ns fast) | rel-12 | 5b99f98 | met |
| static IR drop per rail | 2% partition, 1% top | partition VDD 0.36%, VSS 0.38%; top VDD 0.27%, VSS 0.36% (own check); partition 0.071% in sign-off | rel-12 | 5b99f98 | met |
| routing, antennas | no DRC, no antenna violation | no router violation, open or short, and no antenna violation, at both levels in sign-off | rel-12 | 5b99f98 | met |
| DRC, LVS | clean, no waiver | clean at both levels in sign-off (the kit's decks; the extra decks left out, as at a release) | rel-12 | 5b99f98 | met |
| strict antenna deck on the top's GDS | ratio at most 220 (the sign-off command's closing notes) | no marker (rel-11: 2 places at 378.0 at the input of a long-wire buffer on a partition output) | rel-12 | 5b99f98 | met |
| register comparison with the RTL (sign-off `rtl`) | every register proved | partition: passes; top: every register proved, but the whole run's check failed on the stale pending row of rel-11; the check alone passes with the row removed (6 of 6, partial run) | rel-12 | 5b99f98 | open until a whole top run passes |
| scan | every chain shifts | partition's two chains (7,797 flip-flops each) and the top's eight through the partitions (own check) | rel-12 | 5b99f98 | met |
| control outputs after reset, four-state | never unknown | RTL and the top's netlist (601 cycles, own check) | rel-12 | 5b99f98 | met |
| coverage (lines, branches) | 90% | partition 99.84%, 99.59%; top 99.58%, 98.76% | rel-12 | 5b99f98 | met |
| mutants | the sign-off command's bars, 85% of all and 70% of control mutants | partition 30 of 30 and 20 of 20; top 30 of 30 and 16 of 20 (two more proved equivalent; survivors 98, 99, 108 and 109, of which run survivors-1 proves 99 and 109 equivalent) | rel-12, survivors-1 | 5b99f98, c691a59 | met on the bars |


## Use

The test command, which CI runs, is

    bash .ci/run

It checks the sources and the bench at both levels with the sign-off command, with coverage and mutants on the top
(whose bench runs every module), runs the partition through global placement with the constraint, macro and supply
checks and the floorplan check, runs the early sign-off on both levels, the decoder's select proof and the bench's
internal assertions. These run side by side under `make -j6`, with 12 cores for the top's mutants, which take most of the
time. The bench runs take about 430 s of processor time together at the top, over the 40 s that the sign-off command
aims at, because the workload run needs 8 ms of traffic. A clean-clone run with an empty HOME at 17b62d2 passed in
1,447 s (24 minutes, no target failed), most of it the top's mutants; the floorplan check reports the listed
utilization miss as open. Later commits change only the run record and this README.

`make btrx_part-finish` and `make btrx_top-finish` build the layouts, `make views` the hand-off views (GDS, LEF,
Liberty, netlist with its antenna diodes, a SPEF for each corner, and an SDC for each mode and corner that stands alone),
and `make -j2 signoff` rebuilds both levels and runs the sign-off command on each with the project's own checks, each a
target of its own. The partition's sign-off run goes beside the top's flow; the own checks (`own-checks`, which keeps
their exit status) run before the top's sign-off run, which comes last and alone, since its drc check needs most of the
machine's memory. A release is `SIGNOFF_RECORD=--release make -j2 signoff` from an empty build folder, followed by
`make views-check btrx_top-abstract-accuracy btrx_top-antenna-strict`. The sign-off command takes `--release` and
`--record` only in separate runs (`SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
of your own`), so figures that moved are recorded first, in a run of their own (`SIGNOFF_RECORD=--record`, or
`signoff run --record --only CHECKS`), and committed in `runs/signoff.csv`; the release run then holds its figures to
that record.

| target | what it checks |
|---|---|
| `signoff-btrx_part`, `signoff-btrx_top` | the sign-off command on each level |
| `btrx_part-floorplan-check` | floorplan and scan targets of the placed partition |
| `btrx_part-outline`, `btrx_top-outline` | partition utilization (53% after placement) and the channels between partitions (50 um) |
| `btrx_part-ir`, `btrx_top-ir` | static IR drop per rail, 2% in the partition and 1% at the top |
| `btrx_top-flat-timing` | both levels' netlists and parasitics in one timing run, func and shift at the slow and fast corners, with the clock insertion (5.1 ns) and the spread over every flip-flop (0.7 ns) |
| `btrx_part-scan`, `btrx_top-scan` | a pattern shifted through every scan chain of the final netlists |
| `xprop-rtl`, `xprop-netlist` | a four-state run in Icarus in which no control output is unknown after reset |
| `views-sram` | fails when a netlist in the views holds the withdrawn 2048x64 SRAM |

Outside `make signoff`:

| target | what it does |
|---|---|
| `formal-cfg-dec` | induction proof that the configuration decoder's registered selects equal the offset and target they stand for (in CI) |
| `bench-checks` | every top run on the RTL with the bench's internal assertions: record read-back order (DR-17), dropped bank writes, every pre-trigger copy against the ring, and the ingest FIFO's delivery order (in CI) |
| `views-check` | each view alone in OpenSTA with its own SDC and SPEF, against the sign-off run's worst slack per corner and mode |
| `btrx_top-abstract-accuracy` | the partitions' abstracts against their netlists in the top's timing |
| `btrx_top-antenna-strict` | the kit's antenna deck in its strict form on the top's GDS (about 40 minutes) |
| `formal-survivors` | proofs that the top's surviving mutants 98, 99, 108 and 109 equal the RTL (run survivors-1); fails while 98's job rule and 108 stay unproved, and not in CI |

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
| `doc/` | the specification (`plan.rst`), the interface, the design review table, and the integration notes for the chip team (`integration.rst`) |
| `runs/` | the table of runs, their records and layout pictures |
