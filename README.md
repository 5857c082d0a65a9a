# Roach-BTRX

Roach-BTRX is an all-hop Classic Bluetooth capture receiver with retrospective demodulation, built as one block of a
protocol analyzer chip on IHP SG13G2 at 103 MHz. It takes the 80 one-megahertz channels of the channelizer, stores every
burst that shows energy and a configured access code in one of four identical partitions (20 channels each, five SRAMs
each), demodulates each stored packet in two passes after it ends (GFSK, and EDR at 2 and 3 Mb/s), checks its header
against all 64 whitening seeds and sends a time-stamped packet record to the host interface. The 2048x64 SRAM of the
first architecture is withdrawn; each partition holds four 1024x64 banks and one 256x64 pre-trigger ring.

![btrx_part routed](runs/btrx_part_final.png)

`btrx_part` routed in run rel-11: banks 0 to 2 along the north edge, bank 3 and the ring along the spine edge at the
west end, pins on the spine edge at the east end. The routed top (`runs/btrx_top_final.png`) shows the four partitions
around the spine, the clock pin at the northwest corner and the scan pins on the south edge. The placed partition and
top (`runs/btrx_part_place.png`, `runs/btrx_top_place.png`) are rel-11's too.

## Status

**The design is not signed off, and this is not a release.** Run rel-11 (`runs/rel-11.rst`) built both levels from
the current RTL, which mends six faults found by driving both levels from their ports against the packets sent
(`runs/rel-9.rst`) and takes c* from the DPSK sync tone (`runs/edr-1.rst`). Each mend has a bench case that failed
before it and passes now.

* The partition passes its whole sign-off run: SIGNOFF PASS btrx_part, 29 checks, with the figures recorded in
  `runs/signoff.csv`.
* The top's sign-off run fails one check, `rtl`: 1,009 of 2,913 registers are not proved against the RTL. Yosys made
  a ROM of the merger's rate decode and merged it with the header checker's output registers, which left two
  flip-flops without an RTL partner behind the merger's rate register. Gate-level simulation (24 of 24 runs) and
  `equiv` pass. The other 29 checks pass, among them slack (setup +0.542 ns, hold +0.021 ns), DRC, LVS, coverage and
  mutants. Synthesis now keeps read-port registers (`-nordff`, 0c8d889). The top synthesized so passes the rtl check
  at floorplan, and the partition's netlist does not change. The top has not been rebuilt with it, so the miss stands
  in `signoff/pending`.
* Every own check that `make signoff` runs passes but partition utilization: 56.8% after placement against 53%, in the
  outline frozen with the RTL and the locked die area (listed in `signoff/pending`). The flat clock spread is 0.494 ns
  (0.7 ns). rel-10 missed it at 0.732 ns because the top's clock window moved after the first ECO round. The ECO now reads the window again
  after its last round and re-centres it when it is off; in rel-11 it was centred, so no such round ran.
* The strict antenna deck on rel-11's top GDS finds 2 places at a ratio of 378.0, beyond the 220 that may stand
  (limit 200). Both are on the input of `wire8403`, a `buf_1` that the ECO put in the spine on `cfg_rdata[26]`, a
  partition output. The sign-off antenna check passes. The miss is listed in `signoff/pending` and not mended yet.
* The bench gained three cases after rel-11's sign-off runs (`case_limit`, `case_lower`, `case_lone`, run mutants-4),
  and the partition's sign-off bench now runs the top's twelve run lines. They change no RTL. Together they kill the
  six partition mutants that survived rel-11's partition run, on the sign-off command's own mutated netlist. A partial
  partition run of `bench` with the new lines passed (15 of 15 items, 354 s of runs), and a partial run of `mutants`
  caught 30 of 30 and 20 of 20 (1,622 s at four cores), against rel-11's 27 of 30 and 17 of 20.

The RTL was frozen at ec530b4 with the outline that 53% partition utilization gives (partition 3,218.88 x 1,512.00 um,
die 6,524.16 x 3,262.14 um). Seven changes followed, each listed in `doc/plan.rst` with its reason, then the mends of
rel-9 and the sync-tone choice of c* (edr-1). Every layout is built by `make` from the RTL; no ECO script or metal patch
of an earlier layout is applied or kept. The last run that signed off both levels is rel-4 (f4911ec), on the RTL before
the mends.

## Targets

Figures are from run rel-11 (`runs/rel-11.rst`), which built both levels from the RTL at e102b51 with
`SIGNOFF_RECORD=--record make -j2 signoff`, unless the row names another run. The status column says what is met and what is open; every open item
stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock, setup at the slow corner | 9.708 ns, 0.3 ns uncertainty, 5% OCV; at least 0.2 ns at the top (closure) | partition +0.708 ns, top +0.542 ns in sign-off; flat +0.515 ns at the record output's clock gate | rel-11 | e102b51 | met |
| ingest clock | 12.5 ns, asynchronous | met in the top's sign-off | rel-11 | e102b51 | met |
| hold, slow and fast corners | 50 ps uncertainty | partition +0.046 ns, top +0.021 ns in sign-off; flat +0.203 ns slow, +0.021 ns fast | rel-11 | e102b51 | met |
| re-read of a 5,742-sample packet | at most 5,800 cycles | 5,781 in the workload run of both sign-off benches, counted to the last corrected phase | rel-11 | e102b51 | met |
| sustained workload | no burst lost | 0 lost in the workload run (320 energy-only bursts of 20 to 170 us over the other channels); a packet beside four young energy-only bursts is stored (`case_young`) | rel-11 | e102b51 | met |
| EDR symbols at any sample timing | every symbol of a clean packet | model sweep of 41 timings and three seeds: no wrong step, rate, seed or TYPE at either rate (worst 8DPSK step 13.7 degrees, worst 2 Mb/s step 36.6); `case_eighth` passes on the RTL | model-3, edr-1 | 0f1b175, cb70dbb | met |
| slew, capacitance, clock slew | the kit's limits, clock slew 150 ps | no pin over its limits at either level in sign-off; the top's worst load 164.7 fF against 300 fF | rel-11 | e102b51 | met |
| partition utilization | 53% after placement | 56.8% (own check; cells 1.595 mm2, macros 1.149 mm2, core 4.831 mm2) | rel-11 | e102b51 | missed |
| partition size (synthesized, buffers and ties aside) | 36,000 planned, at most 54,000 | 52,573 | rel-11 | e102b51 | met |
| top size (synthesized, buffers and ties aside) | 28,000 planned, at most 42,000 | 8,007 of the top's own (sign-off size check) | rel-11 | e102b51 | met |
| channel between partitions | at most 50 um | 48.00 um north and south (own check) | rel-11 | e102b51 | met |
| core clock insertion, flat with derates | 5.1 ns | 3.922 ns at the slow corner | rel-11 | e102b51 | met |
| core clock skew over every flip-flop, flat | 0.7 ns | 0.494 ns at the slow corner (0.273 ns fast) | rel-11 | e102b51 | met |
| static IR drop per rail | 2% partition, 1% top | partition VDD 0.36%, VSS 0.38%; top VDD 0.23%, VSS 0.40% (own check); partition 0.071% in sign-off | rel-11 | e102b51 | met |
| routing, antennas | no DRC, no antenna violation | no router violation, open or short, and no antenna violation, at both levels in sign-off | rel-11 | e102b51 | met |
| DRC, LVS | clean, no waiver | clean at both levels in sign-off (the kit's decks; the extra decks left out, as at a release) | rel-11 | e102b51 | met |
| strict antenna deck on the top's GDS | ratio at most 220 (the sign-off command's closing notes) | 2 places at 378.0 (8 markers), both at the input of `wire8403` on `cfg_rdata[26]` in the spine; rel-10's top passed at 205.2 | rel-11 | e102b51 | missed |
| register comparison with the RTL (sign-off `rtl`) | every register proved | partition: passes; top: 1,009 of 2,913 registers not proved (Status); with `-nordff` the top's synthesized netlist passes at floorplan | rel-11 | e102b51 | missed |
| scan | every chain shifts | partition's two chains (7,797 flip-flops each) and the top's eight through the partitions (own check) | rel-11 | e102b51 | met |
| control outputs after reset, four-state | never unknown | RTL and the top's netlist (601 cycles, own check) | rel-11 | e102b51 | met |
| coverage (lines, branches) | 90% | partition 99.24%, 98.78%; top 99.58%, 98.76% | rel-11 | e102b51 | met |
| mutants | the sign-off command's bars, 85% of all and 70% of control mutants | partition 27 of 30 and 17 of 20; top 30 of 30 and 16 of 20 (two more proved equivalent; survivors 98, 99, 108 and 109). The partition's six survivors are caught with the bench lines added after the run (ff32a33): 30 of 30 and 20 of 20 in a partial run (Status) | rel-11 | e102b51 | met on the bars |


## Use

The test command, which CI runs, is

    bash .ci/run

It checks the sources and the bench at both levels with the sign-off command, with coverage and mutants on the top
(whose bench runs every module), runs the partition through global placement with the constraint, macro and supply
checks and the floorplan check, runs the early sign-off on both levels, the decoder's select proof and the bench's
internal assertions. These run side by side under `make -j6`, with 12 cores for the top's mutants, which take most of the
time. The bench runs take about 430 s of processor time together at the top, over the 40 s that the sign-off command
aims at, because the workload run needs 8 ms of traffic. A clean-clone run with an empty HOME at 6e4801c passed in
1,312 s (22 minutes, no target failed), most of it the top's mutants; the floorplan check reports the listed
utilization miss as open. Later commits change only the README.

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
