Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty; WNS and TNS are setup figures in ns, hold the worst hold slack in ns. A record of each run is
in the file of its name (top-2 in that of top-1, which it repeats). part-2 and top-3 were built from the working
tree of their day and are trials, not the frozen design; so-1 is their sign-off run with the own checks. eco-1 holds
trials on copies of rel-1's databases. rel-3 builds the RTL with the fixes of DR-17 and DR-18 (rel-2, of the frozen RTL, was stopped in
the partition's ECO round when those fixes came in). eco-2 holds trials on a copy of rel-3's routed top and the top's
decks on rel-3 (5 TM2.bR markers, which the narrower straps answer). rel-4 builds the fixes of eco-2 from an empty
build folder, and both levels pass sign-off. rel-7 finishes rel-6's top and rebuilds it with a slew target and
timing views without input drivers; rel-7b runs rel-7's top ECO again with its check rounds. rel-8 is the first release build from an empty folder;
its partition passes with the release bars, and it was stopped in the top's ECO for the strict antenna deck's miss. model-2 sweeps the EDR slicing over the symbol timing in the model, part-3 is a
trial of the RTL with the mends of six faults found at the ports (``rel-9``), and rel-9 builds that RTL (its
partition row gives sign-off's setup figures, its top row flat timing's at the slow corner; neither level has a whole
sign-off run). model-3 takes c* from the timing of the DPSK sync tone in the model, and edr-1 puts that choice into
the RTL, synthesizes the partition and runs the bench. rel-10 builds the RTL of rel-9 (before edr-1) with the
partition's reset tree, clock-gate enables and state encodings mended, and its partition passes every sign-off check
but record. rel-11 builds the RTL of edr-1 at both levels with the top's clock window round; the partition passes
sign-off and the top fails only rtl (its row gives sign-off's figures). mutants-4 adds the bench cases that kill the
partition's survivors of rel-11. survivors-1 proves the top's survivors 109 and 99 of rel-11 equivalent to the RTL,
and 98 only with a rule of the job queue that is not proved yet. 108 is undecided. rel-12 rebuilds both levels from an
empty folder with read-port registers kept and diodes beside the top ECO's new loads; the partition passes sign-off,
and the top fails only on the stale pending row of rel-11's rtl miss, whose check passes alone once the row is out.

============  =======  =========  =====================  ======  =======  ======  ========  =====  ==================
run           commit   level      stage reached          WNS     TNS      hold    overflow  DRC    area
============  =======  =========  =====================  ======  =======  ======  ========  =====  ==================
model-1       b12afc2  model      self-check             --      --       --      --        --     --
bench-1       b12afc2  btrx_top   bench, coverage        --      --       --      --        --     --
bench-2       3ba4e53  btrx_top   bench, mutants         --      --       --      --        --     --
part-1        9c0c997  btrx_part  detailed placement     0.00    0.00     -0.62   --        --     51.5% of 4.83 mm2
part-1        9c0c997  btrx_part  clock tree             -0.92   -1.77    -3.31   --        --     --
part-1        9c0c997  btrx_part  global route           --      --       --      0         --     --
part-1        9c0c997  btrx_part  GDS, flow's report     0.00    0.00     +0.03   0         0      56.4% of 4.83 mm2
top-1         d7b68c9  btrx_top   detailed placement     0.00    0.00     +0.19   --        --     7,697 cells
top-2         897b93a  btrx_top   detailed placement     0.00    0.00     +0.18   --        --     --
bench-3       ec530b4  btrx_top   bench                  --      --       --      --        --     --
part-2        e266534  btrx_part  GDS, flow's report     0.00    0.00     >=0     0         0      55% of 4.83 mm2
top-3         ac939b8  btrx_top   GDS, flow's report     -0.21   -8.19    >=0     0         0      --
so-1          3a85319  both       sign-off, own checks   -0.87   --       -0.21   --        --     --
rel-1         616c1db  btrx_part  GDS, sign-off          0.00    0.00     -0.005  0         --     52.0% of 4.83 mm2
rel-1         616c1db  btrx_top   GDS, sign-off          -0.72   -95.24   -0.38   0         --     --
eco-1         683883d  btrx_top   ECO round on rel-1     -0.14   -1.00    +0.03   --        --     --
rel-3         2690f1c  btrx_part  GDS, sign-off          +0.475  0.00     +0.039  0         0      51.8% of 4.83 mm2
rel-3         2690f1c  btrx_top   GDS, sign-off          -0.132  -0.13    +0.015  0         --     --
eco-2         ecafb3e  btrx_top   ECO rounds on rel-3    +0.398  0.00     +0.020  --        --     --
rel-4         f4911ec  btrx_part  GDS, SIGNOFF PASS      +0.336  0.00     +0.062  0         0      51.8% of 4.83 mm2
rel-4         f4911ec  btrx_top   GDS, SIGNOFF PASS      +0.042  0.00     +0.051  0         0      --
mutants-1     c4642ee  both       bench, part. mutants   --      --       --      --        --     --
closure-1     7c949de  btrx_top   trial top, flat STA    +0.203  0.00     +0.170  --        --     --
rel-5         d5c8b5b  btrx_part  GDS, SIGNOFF FAIL      +0.479  0.00     +0.027  0         0      52.1% of 4.83 mm2
rel-5         d5c8b5b  btrx_top   GDS, run killed        +0.26   0.00     +0.027  --        --     --
mutants-2     4dc1597  both       bench, part. mutants   --      --       --      --        --     --
rel-6         196ff87  btrx_part  GDS, SIGNOFF PASS      +0.481  0.00     +0.027  0         0      52.1% of 4.83 mm2
rel-6         4477089  btrx_top   ECO, not signed off    --      --       --      0         --     --
mutants-3     12d900f  btrx_top   bench, top mutant 2    --      --       --      --        --     --
rel-7         460785a  btrx_top   GDS, partial sign-off  +0.177  0.00     +0.042  0         --     --
rel-7         c2ba65a  btrx_top   GDS, electrical fails  +0.279  0.00     +0.025  0         --     --
rel-7b        af41261  btrx_top   ECO again, part sign.  +0.241  0.00     +0.025  0         --     --
rel-8         af41261  btrx_part  GDS, release PASS      +0.481  0.00     +0.027  0         0      55.9% of 4.83 mm2
rel-8         af41261  btrx_top   stopped in ECO         --      --       --      0         --     --
model-2       2bcd557  model      EDR timing sweep       --      --       --      --        --     --
part-3        a831bb4  btrx_part  detailed placement     --      --       --      --        --     57.2% of 4.83 mm2
part-3        a831bb4  btrx_part  global route repaired  -0.006  --       --      0         --     --
rel-9         39a4e65  btrx_part  GDS, sign-off partial  -0.164  -0.17    >=0     0         0      56.6% of 4.83 mm2
rel-9         39a4e65  btrx_top   GDS, own checks        +0.392  0.00     +0.182  0         --     --
model-3       0f1b175  model      EDR timing sweep       --      --       --      --        --     --
edr-1         cb70dbb  btrx_part  synthesis, bench       --      --       --      --        --     52,573 cells
rel-10        75a0c49  btrx_part  GDS, sign-off          +0.531  0.00     +0.023  0         0      56.5% of 4.83 mm2
rel-10        75a0c49  btrx_top   GDS, own checks        +0.531  0.00     +0.021  0         --     --
rel-11        e102b51  btrx_part  GDS, sign-off          +0.708  0.00     +0.046  0         0      56.8% of 4.83 mm2
rel-11        e102b51  btrx_top   GDS, sign-off          +0.542  0.00     +0.021  0         0      --
mutants-4     8abcc99  bench      mutant kills           --      --       --      --        --     --
survivors-1   1ebeb66  btrx_top   mutant proofs          --      --       --      --        --     --
rel-12        5b99f98  btrx_part  GDS, SIGNOFF PASS      +0.708  0.00     +0.046  0         0      56.8% of 4.83 mm2
rel-12        5b99f98  btrx_top   GDS, sign-off          +0.411  0.00     +0.021  0         0      --
============  =======  =========  =====================  ======  =======  ======  ========  =====  ==================
