rel-12: both levels rebuilt with read-port registers kept and diodes beside the ECO's new loads
===============================================================================================

rel-12 builds the RTL of rel-11 at both levels from an empty build folder with ``SIGNOFF_RECORD=--record make -j2
signoff``. It has eight threads for the flow and seven for each sign-off run. Two flow changes follow rel-11:

* Synthesis keeps read-port registers (``-nordff`` in ``flow/common/kit.mk``, 0c8d889), for the top's rtl miss of
  rel-11.
* Every top ECO round places a diode beside each load that its repair puts on a partition output's net
  (``flow/btrx_top/edge_diodes.tcl``, 5b99f98), for the strict antenna deck's miss of rel-11.

We started the partition's flow alone (``make btrx_part-abstract``) at 192f8df, while the top's diode step was tried
on a copy of rel-11's top. ``make -j2 signoff`` followed at 5b99f98. It found the partition's stages unchanged and
went on with the top's flow, the partition's sign-off run and the own checks, then the top's sign-off run.

Stage times (``done in`` lines of make)::

    btrx_part  synth 146 s, floorplan 69 s, gpl 232 s, place 258 s, cts 281 s, route 3,059 s, eco 3,704 s,
               finish 398 s, abstract 113 s
    btrx_top   synth 12 s, floorplan 12 s, gpl 104 s, place 49 s, cts 77 s, route 1,227 s, eco 1,250 s,
               finish 133 s, abstract 41 s

The partition's route and ECO shared the machine with the trial below, which explains their longer times than
rel-11's (2,501 s and 3,069 s). The partition's synthesized netlist is the same as rel-11's, and so are its ECO lines
(first check one pin over its limit at +0.708 ns, second check none) and its recorded figures.

Top
---

``signoff run -j 7 --record signoff/btrx_top.toml``, alone after the own checks (14:02 to 15:35)::

    FAIL  rtl          6 of 7 items passed, 4124 s
            fail pending/*: nothing fails under the pending row btrx_top:rtl: remove the row
    SIGNOFF FAIL btrx_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record

The register comparison itself passed: with ``-nordff`` every register of the top's final netlist is proved against
the RTL. The check failed only because ``signoff/pending`` still held the row ``btrx_top:rtl`` of rel-11, which the
command requires to be removed once nothing fails under it. We had left that row in until the run showed the fix,
and that was a mistake: the row must come out before the run that is expected to pass. We removed it after the run
and ran the check again alone on the same build::

    signoff run -j 7 --only rtl signoff/btrx_top.toml --out build/signoff/rtl12
    PASS  rtl          6 of 6 items passed, 18 s
    SIGNOFF PARTIAL btrx_top (not signed off): 1 passed; not run: lock, design, bench, ...

A partial run signs nothing off, so the top still needs a whole run that passes. The other 29 checks passed:

* slack: setup +0.411 ns at the slow corner (``rec_ready`` to the record output's clock gate), hold +0.021 ns
  (fast corner)
* electrical: no pin over its limits; worst load 162.4 fF (``u_merger.g_input[0].u_skid.down_data[9]``, limit 300 fF)
* drc, lvs, routing, antenna, ir (0.057% VDD, 0.050% VSS), gatesim (24 of 24), equiv, crossings and levels pass
* power: 323.4 mW on the workload at the typical corner
* coverage: lines 99.58%, branches 98.76%
* mutants: 30 of 30 and 16 of 20, two more proved equivalent; survivors 98, 99, 108 and 109, the same four as in
  rel-11 (proofs in run survivors-1)
* size: 8,060 cells of the top's own
* record: 15 figures written to ``runs/signoff.csv``

==========================  ===================  ===================
top, sign-off               rel-11               rel-12
==========================  ===================  ===================
rtl                         1,009 of 2,913       every register
                            registers unproved   proved (6 of 6 alone)
setup, slow                 +0.542 ns            +0.411 ns
hold, fast                  +0.021 ns            +0.021 ns
power                       323.3 mW             323.4 mW
cells of the top's own      8,007                8,060
wire length                 1.749 m              1.766 m
==========================  ===================  ===================

The setup slack is 0.13 ns lower than rel-11's and within the record's 2% of the period (0.194 ns), and it stays
over the top's closure target of 0.2 ns. We did not look further into its cause in this run.

Diodes beside new loads of partition outputs
--------------------------------------------

rel-11's strict antenna deck found the input of ``wire8403`` at a ratio of 378.0. That ``buf_1`` is a long-wire
buffer that the top's third ECO round put on ``cfg_rdata[26]``, a partition output, in the spine. The diode that
``pre_route.tcl`` had placed beside the net's first load before global routing was left behind the buffer. We read
rel-11's databases with the new step. In ``5_3_fillcell.odb`` every top input pin on a partition output's net had a
diode of ``pre_route.tcl`` within 30 um. In ``6_final.odb`` two pins had none within 50 um, the inputs of
``wire8403`` and ``wire8399`` (``cfg_rdata[92]``).

The ECO round now runs a level's own edit after repair and before its detailed placement (``repair_edit`` in
``flow/common/eco_round.tcl``). The top's edit is ``edge_diodes``. It places an ``sg13g2_antennanp`` beside every
top input pin on a partition output's net that has no diode on the net within reach. The round's placement puts the
diode in a row and its incremental route joins it (``FLW-0106``, ``FLW-0107``).

We first tried the step at a reach of 20 um on a copy of rel-11's top (a scratch build folder holding rel-11's
routed database, ``make -o btrx_top-route btrx_top-antenna-strict``, four threads):

* The ECO ran its three rounds and placed 5, 4 and 6 diodes. The check before round 3 found no pin over a limit
  at +0.541 ns, and the clock window was centred (offset +0.001 ns, spread 0.494 ns). ECO 2,335 s, finish 113 s.
* Each round's new long-wire buffers on ``cfg_rdata`` got a diode 1.7 to 3.5 um from their input (``wire8380``,
  ``wire8381``, ``wire8399``, ``wire8402``).
* The other diodes went beside skid flip-flops of the merger's ``g_input[3]``. The placement put several of them
  18 to 37 um from their pin, so the next round placed another beside the same pin. The flow therefore uses a reach
  of 40 um.
* The strict deck on that GDS passed with 0 markers, in 46 minutes and 6.2 GB. At four threads it kept one core
  busy (101% CPU), as at one thread.

In rel-12 the top's rounds placed 9, 2 and 0 diodes, all beside long-wire buffers on ``cfg_rdata``::

    [INFO FLW-0107] 9 diodes beside loads of partition outputs without one within 40 um.
    [INFO FLW-0070] ECO round: 915 nets to route again.
    [INFO FLW-0107] 2 diodes beside loads of partition outputs without one within 40 um.
    [INFO FLW-0070] ECO round: 164 nets to route again.
    [INFO FLW-0107] 0 diodes beside loads of partition outputs without one within 40 um.
    [INFO FLW-0070] ECO round: 44 nets to route again.
    [INFO FLW-0073] ECO check before round 3: 0 pins over a capacitance or slew limit, worst setup slack 0.408 ns.
    [INFO FLW-0105] Clock window before window round 0: top 3.385 to 3.853 ns, partitions 3.398 to 3.864 ns, centre offset -0.013 ns, spread 0.479 ns

``make btrx_top-antenna-strict`` on rel-12's top GDS (one thread, 13:27 to 14:09, 5.4 GB)::

    ANTENNA_STRICT PASS: 0 markers at 0 places, 0 beyond what may stand (metal ratio 220 against the limit of 200)

=================================  =====================================  =====================================
strict antenna deck on the top     rel-11                                 rel-12
=================================  =====================================  =====================================
markers                            8 at 2 places                          0
worst ratio                        378.0 (``wire8403``)                   none over 200
=================================  =====================================  =====================================

Partition
---------

``signoff run -j 7 --record signoff/btrx_part.toml``::

    SIGNOFF PASS btrx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

* slack: setup +0.708 ns at the slow corner, hold +0.046 ns, as in rel-11
* power: 78.31 mW on the workload at the typical corner
* coverage: lines 99.84% (1,840 of 1,843), branches 99.59% (735 of 738), with the top's twelve run lines
* mutants: 30 of 30 and 20 of 20, against rel-11's 27 of 30 and 17 of 20 with nine lines
* record: the 14 figures written to ``runs/signoff.csv`` are those of rel-11

Own checks
----------

From ``make -j2 signoff`` (``own-checks``, exit status 0), all on rel-12's views and databases:

===============================  ================================================================================
check                            result
===============================  ================================================================================
flat timing, slow func           setup +0.416 ns (``rec_ready`` to the record output's clock gate), hold +0.242 ns
flat timing, fast func           hold +0.021 ns (``u_ingest.g_row[3].row_word[0]`` to ``lost_count[0]``)
flat timing, shift               slow setup +1.689 ns, hold +0.242 ns; fast hold +0.040 ns
clock insertion, slow            3.853 ns (limit 5.1)
clock spread, slow               0.483 ns over flip-flops (limit 0.7); fast 0.265 ns
partition utilization            56.8% (limit 53%), open and listed in ``signoff/pending``
channels                         48.00 um north and south (limit 50 um)
IR drop                          partition VDD 0.36%, VSS 0.38% (limit 2%); top VDD 0.27%, VSS 0.36% (limit 1%)
scan                             both partition chains (7,797 flip-flops each) and the top's eight chains shift
four-state                       RTL and the top's netlist: 601 cycles, every flag known, 8 of 8 responses
withdrawn SRAM                   no 2048x64 in either netlist
===============================  ================================================================================

Flat timing's per-level table at the slow corner::

    sinks            count earliest   latest
    top flops         2458    3.385    3.853
    u_part0 flops    15594    3.370    3.804
    u_part1 flops    15594    3.403    3.836
    u_part2 flops    15594    3.372    3.806
    u_part3 flops    15594    3.402    3.836

Views
-----

``make views-check`` after the top's sign-off run timed each of the 12 views alone (two levels, two modes, three
corners). Every session passed, and each of the 24 worst slacks matches the sign-off run's within 0.01 ps::

    views against sign-off: 0 of 24 figures missing or over 3.0 ps

A first start during the top's run could not compare the top's views, for want of the top's report.

Not run
-------

* ``make btrx_top-abstract-accuracy`` was not run on rel-12.
* The sign-off runs did not use the ``--release`` bars. ``partition_utilization`` is still open in
  ``signoff/pending``, and a release run allows nothing open.
