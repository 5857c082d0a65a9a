rel-10: the partition's reset paths, clock-gate enables and state encodings
===========================================================================

rel-10 builds the RTL of rel-9 (the mends of six faults, three DPSK candidates) with three flow changes, from
synthesis at 99c890b to the ECO fixes of 75a0c49, with ``make -j2 signoff`` in the build folder of rel-9 and eight
threads for the flow and seven for the sign-off run. rel-9's partition run had failed slack by 0.164 ns and the rtl
check on 107 registers. Both now pass, and the partition's sign-off run passes every check but ``record``, whose
figures moved with the RTL of rel-9 and were not recorded again. The top reached GDS and its own checks ran, but its
sign-off run was stopped before it started, so that the session could land the RTL of edr-1.

Stage times (``done in`` lines of make)::

    btrx_part  synth 114 s, floorplan 51 s, gpl 165 s, place 184 s, cts 202 s, route 2,220 s,
               eco 2,115 s (third start), finish 298 s, abstract 113 s
    btrx_top   synth 13 s, floorplan 13 s, gpl 75 s, place 31 s, cts 47 s, route 1,610 s, eco 1,432 s, finish 89 s,
               abstract 27 s

Causes and fixes
----------------

* State encodings. Synthesis had recoded the allocator's two-bit job state into four bits, so sign-off's rtl check
  found no partner for ``job_state[2]`` and ``job_state[3]``. Synthesis now runs with ``-nofsm`` (``SYNTH_ARGS``),
  and the netlist keeps ``job_state[1:0]``. The rtl check passes (7 of 7).
* Clock-gate enables. rel-9's miss ran from ``rst_n`` to a front-end clock gate through an ``o21ai_1`` that drove
  140 fF over 899 um. The gates sit among their channel registers, and 146 of 206 had their enable driver more than
  100 um away. After the tree, each such enable now gets a ``buf_4`` beside its driver (``FLW-0051``, 120 in this
  run). On rel-9's tree the path gained 1.0 ns in a trial.
* The reset tree. With the enables mended, the first ECO start read -0.116 ns at the demodulator's job clock gate,
  and after its first check round -0.548 ns at the front end's recovery checks. ``rst_n`` ran through up to eight
  levels of ``buf_1`` at fanouts of eight, at 0.3 to 0.98 ns of slew, and the round's fanout repair had added
  more ``buf_1``::

      8    0.156    0.978    0.804    8.848 ^ fanout38739/X (sg13g2_buf_1)
      ...
                                      -0.116   slack (VIOLATED)

  Every ECO round now takes the reset tree's ``buf_1`` and ``buf_2`` to ``buf_4`` after its repair_design
  (``flow/common/reset_tree.tcl``, 885 cells). The worst setup slack on extracted wires went to +0.531 ns.
* An SRAM input slew. That start left one pin over its limit (bank 2's ``A_DIN[44]`` at 0.61 ns against 0.60 ns,
  behind a ``buf_2`` on 140 fF), which repair_design left in its check round. A check round now takes the driving
  buffer of each remaining violator one size up. The first version swapped the cell before the round recorded its
  net states, so the round routed no net again and the ``buf_4`` kept the ``buf_2``'s wires on pins that had
  moved. That start was stopped. In the third start the swap sits inside the round: 2 nets were routed again, and
  the check after it found 0 violators at +0.531 ns.

Partition sign-off
------------------

``signoff run -j 7 signoff/btrx_part.toml`` on the third start's GDS::

    SIGNOFF FAIL btrx_part (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 1.8089e+06, recorded as 1.5495e+06 (within 3.1e+04)
            fail power_mw: 78.487, recorded as 67.166 (within 1.34)
            fail synth_cells: 1.0936e+05, recorded as 93610 (within 1.87e+03)
            fail timed_endpoints: 74646, recorded as 65846 (within 1.32e+03)
            fail wire_length_um: 4.4296e+06, recorded as 3.8487e+06 (within 7.7e+04)

The record in ``runs/signoff.csv`` is rel-4's, from before the mends of rel-9. These five figures grew with those
mends, and no run with ``--record`` has been made since. We leave that to the run of the final RTL.

=====================================  ==========================  ==========================
figure (sign-off)                      rel-9                       rel-10
=====================================  ==========================  ==========================
setup, slow func                       -0.164 ns                   +0.531 ns
hold, worst corner                     --                          +0.023 ns (fast func)
rtl check                              107 registers differ        7 of 7 pass
cells besides buffers and ties         52,288                      52,188 (limit 54,000)
registers                              15,532                      15,514
utilization after placement (own)      56.6%                       56.6% (limit 53%)
clock latency, skew, slew              --                          2.227 ns, 0.424 ns, 83.4 ps
IR drop                                --                          0.098%
mutants, control mutants               not ended                   28 of 30, 90%
power (workload)                       --                          78.5 mW
DRC, LVS                               pass                        pass
=====================================  ==========================  ==========================

Top
---

The top's ECO read +0.345 ns on extracted wires after its check rounds, with 0 violators after one ``buf_1`` on a
top-level wire was taken to ``buf_2``. The own checks ran before the top's sign-off run:

=====================================  ==================================================
own check                              figure
=====================================  ==================================================
flat timing, slow func                 setup +0.531 ns, hold +0.092 ns
flat timing, fast func                 setup +2.665 ns, hold +0.021 ns
flat clock insertion (slow, fast)      4.335 ns, 2.008 ns (limit 5.1)
flat clock spread (slow, fast)         **0.732 ns, fails**, 0.327 ns (limit 0.7)
IR drop, partition                     VDD 0.39%, VSS 0.29% (limit 2%)
IR drop, top                           VDD 0.40%, VSS 0.28% (limit 1%)
channels between partitions            48.00 um north and south (limit 50)
scan                                   every chain of both levels shifts
four-state runs                        RTL and the top's netlist, 601 cycles
partition utilization                  56.5%, open (limit 53%)
=====================================  ==================================================

The clock spread fails at the slow corner. The earliest flip-flop is a CORDIC register of ``u_part0`` at 3.603 ns
and the latest a skid register of the top's merger at 4.335 ns::

    CLOCK_SPREAD FAIL slow: 0.732 ns over flip-flops, u_part0/u_demod.g_lane[1].u_cordic.y[102]$_DFF_P_/CLK at 3.603 to u_merger.g_input[4].u_skid.down_data[6]$_DFF_P_/CLK at 4.335 (limit 0.7)

rel-9 had 3.943 ns of insertion and 0.466 ns of spread. The top's registers now come 0.39 ns later while the
partition's latency moved little, so the top's tree is late against the partitions. We have not found the cause in
this session. The own-checks target was stopped by hand once its last check had printed, so it wrote no exit status.

The top's sign-off run was not run. The strict antenna deck ran on the top's GDS of rel-9 (one thread, 34 minutes: 30
markers at 6 places, worst ratio 202.7) and of rel-10 (50 minutes)::

    ANTENNA_STRICT PASS: 10 markers at 2 places, 0 beyond what may stand (metal ratio 220 against the limit of 200)
         205.2  btrx_part (1553.69,114.69)-(1553.83,115.67)  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

Not run
-------

* The top's sign-off run and ``--record``, and ``make views-check btrx_top-abstract-accuracy`` on rel-10. The strict
  deck ran by hand with the Makefile's copy of the deck, outside make, since the merge of edr-1 had changed the
  stage stamps.
* The RTL of edr-1 (c* from the sync tone) came after this run. It has no layout yet.
