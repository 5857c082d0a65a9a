rel-11: both levels at the RTL of edr-1, with the top's clock window round
=========================================================================

rel-11 builds the RTL of edr-1 (c* from the DPSK sync tone) at both levels with ``SIGNOFF_RECORD=--record make -j2
signoff`` in the build folder of rel-10, eight threads for the flow and seven for each sign-off run. The flow is that
of e102b51: rel-10's flow plus the top's clock window round below. The first start of make was stopped in the
partition's placement to take that round in; the second start found the partition's synthesis, floorplan and global
placement unchanged and went on from placement.

Stage times (``done in`` lines of make; synthesis, floorplan and global placement of the partition from their stage
logs in the first start)::

    btrx_part  synth about 160 s, floorplan 49 s, gpl about 200 s, place 202 s, cts 203 s, route 2,501 s,
               eco 3,069 s, finish 300 s, abstract 99 s
    btrx_top   synth 10 s, floorplan 9 s, gpl 73 s, place 32 s, cts 48 s, route 1,210 s, eco 1,301 s, finish 114 s,
               abstract 34 s

The top's clock spread
----------------------

rel-10's flat timing failed the clock spread: 0.732 ns over flip-flops at the slow corner against 0.7 ns. Its
per-level table (``flat_timing/slow-func.log``)::

    sinks            count earliest   latest
    top flops         2460    3.772    4.335
    u_part0 flops    15514    3.603    4.049
    u_part3 flops    15514    3.651    4.097

The top's first ECO round centres the window of the top's flip-flops on the partitions' (``FLW-0102``: centre
3.92 ns against 3.89 ns in rel-10), with the buffers that it adds ahead of the gated branches still unrouted, and two
more repair rounds and a check round follow. The window procedures, moved to ``flow/btrx_top/clock_window.tcl``,
were run on a copy of rel-10's routed top (``5_route.odb``, extracted again). They read the top's flip-flops from
3.772 to 4.335 ns, the same as flat timing, and a centre offset of +0.170 ns: the window had moved 0.13 ns later
after the balance. The latest group is the merger's ``g_input[4]`` skid behind its clock gate (4.280 to 4.335 ns);
the free flip-flops span 3.772 to 4.156 ns.

The top's ECO now ends with window rounds (``flow/btrx_top/eco.tcl``): the last round's database is extracted again,
the window is read (``FLW-0105``), and while the centre is more than 50 ps off, a round cuts or grows the delay chain
ahead of the top's root and routes the nets that changed, up to two rounds. On the copy of rel-10's top the first
window round cut two chain buffers and routed 3 nets again::

    [INFO FLW-0105] Clock window before window round 0: top 3.772 to 4.335 ns, partitions 3.637 to 4.129 ns, centre offset +0.170 ns, spread 0.698 ns
    [INFO FLW-0102] Delay chain: 2 buffers cut, 0 added; top 3.558 to 4.120 ns, partitions 3.637 to 4.129 ns, centre offset -0.044 ns, spread 0.571 ns
    [INFO FLW-0070] ECO round: 3 nets to route again.
    [INFO FLW-0105] Clock window before window round 1: top 3.574 to 4.137 ns, partitions 3.648 to 4.140 ns, centre offset -0.039 ns, spread 0.567 ns

Flat timing of that database (its netlist written from the database, its extraction, rel-10's partition) read the
top's flip-flops from 3.574 to 4.137 ns and the partitions' latest at 4.108 ns, a spread of 0.563 ns. In rel-11 the
window stayed centred and no window round ran::

    [INFO FLW-0102] Delay chain: 7 buffers cut, 0 added; top 3.510 to 3.911 ns, partitions 3.504 to 3.996 ns, centre offset -0.038 ns, spread 0.492 ns
    [INFO FLW-0105] Clock window before window round 0: top 3.514 to 3.899 ns, partitions 3.457 to 3.949 ns, centre offset +0.005 ns, spread 0.493 ns

Flat timing of rel-11 reads a spread of 0.494 ns (below).

Partition
---------

The ECO's first round upsized 1,003 buffers of the reset tree, put 63 SRAM outputs behind a buffer and 372 diodes
beside SRAM inputs; its check found one pin over its limit (bank 2's ``A_DIN[38]``), whose driving buffer went to
``buf_4``, and the next check found none at +0.708 ns. The tree step buffered 141 far clock-gate enables
(``FLW-0051``).

``signoff run -j 7 --record signoff/btrx_part.toml``::

    SIGNOFF PASS btrx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

* slack: setup +0.708 ns at the slow corner (``desc_state[27]`` to a descriptor's beat clock gate), hold +0.046 ns
* size: 52,573 logic cells (at most 54,000), 15,594 registers
* power: 78.31 mW on the workload at the typical corner
* coverage: lines 99.24%, branches 98.78%
* mutants: 27 of 30 and 17 of 20 (bars 85% and 70%); survivors below
* record: 14 figures written to ``runs/signoff.csv``

Top
---

The top's ECO ran its three rounds and a check round, which found no pin over its limits at +0.527 ns, and the window
read after them was centred, so no window round ran (above).

``signoff run -j 7 --record signoff/btrx_top.toml``, alone after the own checks::

    SIGNOFF FAIL btrx_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record
    FAIL  rtl          5 of 6 items passed, 3822 s
            fail registers: 1009 of 2913 registers' next states differ from the RTL: u_merger.rate, u_ingest.beat_chan[0], ...
            note: 55 registers of the RTL have no partner: u_ingest.g_rd_gray[3].u_sync.data_in, u_merger.rate[1], u_ingest.wr_count[3], u_ingest.lost_count[7], u_merger.rate[0] and 50 more
            note: 4 registers of the final netlist have no partner: _11120_, _11121_, u_merger.rate[0], u_merger.rate[1]

* slack: setup +0.542 ns at the slow corner (``rec_ready`` to the record output's clock gate), hold +0.021 ns
* electrical: no pin over its limits; worst load 164.7 fF (``wire8401/X``, limit 300 fF)
* drc, lvs, routing, antenna, ir (0.047% on either rail), gatesim (24 of 24), equiv, crossings and levels pass
* power: 323.3 mW on the workload at the typical corner, each partition counted with its own 78.31 mW
* coverage: lines 99.58%, branches 98.76%
* mutants: 30 of 30 and 16 of 20, two more proved equivalent; survivors 98, 99, 108 and 109, the same four as in
  edr-1's CI run
* size: 8,007 cells of the top's own
* record: 15 figures written to ``runs/signoff.csv``

The rtl check's list of points that are not proved (``points.txt``) holds one register that differs, ``u_merger.rate``,
one undecided (``u_merger.u_hdr_check.syndrome1[3]``) and 1,008 unmatched, 958 of them in the merger (the skid
buffers, ``stage_data``, the header fields) and 52 in the ingest's read side. In the synthesized netlist the next
state of ``u_merger.rate`` reads ``_11120_`` and ``_11121_``, two flip-flops without names clocked by the header
checker's output clock, while the checker's 64 ``fit2`` registers appear only in the RTL. The ingest's unpaired RTL
registers (``wr_count[3]``, ``lost_count[7]`` and the read pointer's top Gray bit) are the top bits that synthesis
merges with the equal bits of the Gray counts, which the crossing entries already note. We synthesized the top again
in a scratch folder with the flow's default synthesis arguments (no ``-nofsm``): the same two flip-flops come out, so
``-nofsm`` is not the cause. After Yosys's coarse steps the header checker still has only its four named output
registers; the two flip-flops appear in the fine steps. The top's rtl check passed in rel-4 and rel-7b, before the
header checker's rate evidence and the ingest's row clocks changed in rel-9. gatesim and equiv pass on this netlist.

The two flip-flops come from the merger's rate decode. After Yosys's coarse steps the top holds a 16-entry, 2-bit ROM
(``proc_rom`` of the ``case (packet_type)`` in the merger) whose read port is clocked by the header checker's output
clock and addressed by the next state of ``out_header[6:3]``: the memory step had merged the ROM with the output
registers, so the decode moved ahead of them. Two tries with the rtl check alone (``--only rtl``, on a scratch copy
of the top's configuration whose ``files`` name a synthesized netlist and its floorplan database):

===============================================  ========================================================
netlist                                          rtl check
===============================================  ========================================================
rel-11's synthesis (``-nofsm``)                  FAIL, 2 of 2,941 registers differ: ``u_merger.rate[0]``,
                                                 ``u_merger.rate[1]``
synthesized again with ``-nofsm -nordff``        PASS, 6 of 6 items, 12 s
===============================================  ========================================================

Synthesis now runs with ``-nordff`` at both levels (``flow/common/kit.mk``, 0c8d889), so that read ports keep their
registers where the RTL has them. The partition's netlist synthesized with it is byte for byte the same as rel-11's.
The top has not been built to GDS with it, so the miss stays in ``signoff/pending`` until the next run.

Own checks
----------

From ``make -j2 signoff`` (``own-checks``), all on rel-11's views and databases:

===============================  ================================================================================
check                            result
===============================  ================================================================================
flat timing, slow func           setup +0.515 ns (``rec_ready`` to the record output's clock gate), hold +0.203 ns
flat timing, fast func           hold +0.021 ns (configuration decoder slot registers)
flat timing, shift               slow setup +2.524 ns, hold +0.203 ns; fast hold +0.021 ns
clock insertion, slow            3.922 ns (limit 5.1)
clock spread, slow               0.494 ns over flip-flops (limit 0.7); fast 0.273 ns
partition utilization            56.8% (limit 53%), open and listed in ``signoff/pending``
channels                         48.00 um north and south (limit 50 um)
IR drop                          partition VDD 0.36%, VSS 0.38% (limit 2%); top VDD 0.23%, VSS 0.40% (limit 1%)
scan                             both partition chains (7,797 flip-flops each) and the top's eight chains shift
four-state                       RTL and the top's netlist: 601 cycles, every flag known, 8 of 8 responses
withdrawn SRAM                   no 2048x64 in either netlist
===============================  ================================================================================

Flat timing's per-level table at the slow corner::

    sinks            count earliest   latest
    top flops         2460    3.514    3.899
    u_part0 flops    15594    3.429    3.862
    u_part1 flops    15594    3.483    3.917
    u_part2 flops    15594    3.429    3.863
    u_part3 flops    15594    3.488    3.922

Strict antenna deck
-------------------

``make btrx_top-antenna-strict`` on rel-11's top GDS (one thread, 07:44 to 08:35, 5.3 GB)::

    Ant.b_Metal4: 2 markers, worst ratio 378.0, limit 200.0
    ...
         378.0  btrx_top (2701.02,1705.54)-(2701.15,1706.09)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  over
         378.0  btrx_top (2701.02,1707.12)-(2701.15,1707.96)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  over
    ANTENNA_STRICT FAIL: 8 markers at 2 places, 2 beyond what may stand (metal ratio 220 against the limit of 200)

Both places lie in ``wire8403``, an ``sg13g2_buf_1`` in the spine whose input is ``cfg_rdata[26]``, driven from a
partition output; the ECO's repair put that buffer on the long wire. rel-10's top passed the deck at 205.2. The
sign-off antenna check passes on rel-11. We have not mended it; it is listed in ``signoff/pending``.

Partition mutant survivors
--------------------------

The partition's mutant check left six survivors, against four in rel-10's draw:

=========  ========  ===========================================================================================
mutant     draw      change
=========  ========  ===========================================================================================
4          all       ``u_slicer.u_pack.lead_even[12]`` stuck at 0 where the packer picks candidate 3's even count
13         all       bit 44 of the b-phase code 1 compare stuck at 0 in the correlator's population count
21         all       ``code1[54]`` inverted in the b-phase code 1 compare
90         control   ``edr_phase == c`` stuck at 0 where the packer picks the chosen axis flag
100        control   the allocator's age order of descriptors 0 and 2 (``gen_order[0].gen_pair[2].earlier``)
                     stuck at 1
101        control   the estimator's ``closing`` stuck at 1 (the same change as partition 98 of mutants-1)
=========  ========  ===========================================================================================

The partition's sign-off bench runs nine lines, without the cases that the top's bench adds to them. We ran each
survivor on the command's own mutated netlist (the bench binary of its mutant check, ``+signoff_mutant=N``) through
the top's nine run lines that exercise the partitions, one process per survivor::

    4 directed+case_corners+case_copies+case_steps FAIL BENCH FAIL packet record of channel 2, start 000000000028, differs
    90 config+case_word+case_groups+case_axis FAIL BENCH FAIL packet record of channel 44, start 000000000038, differs
    90 directed+case_corners+case_copies+case_steps FAIL BENCH FAIL packet record of channel 5, start 00000000002c, differs

The same netlist without a mutant passes both lines. Survivors 4 and 90 are therefore killed by cases that exist
(``case_steps``, ``case_axis``) but that the partition's sign-off bench does not run. Survivors 13, 21, 100 and
101 pass every line. 13 and 21 touch only the b-phase compare with code 1, where no case sends a code 1 word at
the edge of the correlator's distance. 100 needs descriptors 0 and 2 to be compared in an order that decides a
give-way or a list place. 101 has the written argument of mutants-1. These four are listed as weaknesses of the
bench; no case for them was written in this run.

Run mutants-4 then wrote ``case_limit``, ``case_lower`` and ``case_lone`` for those four, and the partition's
configuration took the top's twelve run lines. With them, partial runs of the partition's sign-off on rel-11's
netlist gave::

    signoff run -j 3 signoff/btrx_part.toml --only bench --out ...     PASS  bench  15 of 15 items passed (354 s of runs)
    signoff run -j 4 signoff/btrx_part.toml --only mutants --out ...   PASS  mutants  30 of 30 and 20 of 20 caught (1,622 s)

These are partial runs; the partition's whole run of rel-11 is the one with nine lines.
