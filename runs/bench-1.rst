bench-1: testbench on the RTL and the mutant check
==================================================

``signoff run signoff/btrx_top.toml --only lock,design,bench,coverage,mutants`` at commit b12afc2. The bench and coverage
passed; the mutant check stopped before drawing a mutant::

    PASS  bench        13 of 13 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 75 s
    ERROR mutants      0 of 1 items passed, 267 s
            error run: with no mutant on, run test=edr of btrx_tb does not pass on the RTL as Yosys reads it

The mutant check simulates the RTL as Yosys writes it back. Swapping one unit at a time into the bench showed that only
the record packer fails that round trip, and only when written without technology mapping. Yosys writes a field write
at a variable position (``lead_next[c][3 * field_next +: 3] = ...``) as a part-select with a negative start, and
Verilator 5.046 truncates that start index, so the written module returns wrong data (a 14-line example gives 2 where
another simulator gives the right value). The packer now writes fields through constant part-selects in a loop over the
21 positions, and the round trip passes its unit test and the edr run.

The nine runs take 94 to 122 s of processor time in all, against the 40 s that sign-off aims at; the workload alone needs
about 60 s for its 8 ms of traffic.
