mutants-3: top mutant 2, the pending term of descriptor 9
=========================================================

The top's mutant check at eebb910 left one survivor of its full draw, mutant 2: ``queue_valid[2]`` of
``u_part0.u_buffer.u_ring`` stuck at 0 in the logic of ``pending``. mutants-2 counted this mutant as killed by
``directed+case_corners`` through ``top_2_ring_pending_slot2.patch``, but that patch masks slot 2 of the ring's request
queue for every descriptor. The command mutates far less. We wrote an exact patch, confirmed that it survives every
top run, and added a case that kills it. The RTL was not changed.

The patch runs used ``tests/mutants/run.sh`` with ``JOBS=1`` (registers from random values,
``+verilator+rand+reset+1``), with the outputs under ``/var/cache/btrx/h_mut4/runs``. Timings and the runs on the
mutated netlist called the bench binary with the same plusargs. The case is at 12d900f.

::

    JOBS=1 tests/mutants/run.sh /var/cache/btrx/h_mut4/runs/desc9 \
        tests/mutants/top_2_ring_pending_slot2_desc9.patch RUN...      (the twelve runs before the change)
    JOBS=1 tests/mutants/run.sh /var/cache/btrx/h_mut4/runs/desc9b \
        tests/mutants/top_2_ring_pending_slot2_desc9.patch reset_smp+case_pending+case_held case_held
    JOBS=1 tests/mutants/run.sh /var/cache/btrx/h_mut4/runs/none none RUN...   (the twelve runs after it)
    verilator (the options and models of run.sh) ... /var/cache/btrx/h_mut4/signoff_mutated.v tb/btrx_tb.sv
    bench +verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=9.708 [+signoff_mutant=2]

The mutant in the netlist
-------------------------

In the command's mutated netlist the mutant bit (``on[2]`` of ``signoff_select``) enters one AND term::

    assign _26610_ = _14337_[2] & ~(_26775_[2]);
    assign _31179_ = _14326_ == 4'h9;
    assign _31184_ = _26610_ && _31179_;
    assign _31189_ = _31175_ || _31184_;

``_14337_`` is the ring's ``queue_valid``. It sits in the same register group as ``_14338_``, the ring's SRAM address,
which drives ``u_part0.u_buffer.u_ring.u_sram.u_macro``. ``_14326_`` is ``queue_desc[2]``, since it loads
``_14327_`` (``queue_desc[3]``) on a pop. The terms of slot 2 for the other eleven descriptors (``_30018_`` for 0 to
``_31424_`` for 11) take ``_14337_[2]`` directly, and the OR chain through ``_31189_`` ends in bit 9 of the
``copy_pending`` register (``_14315_``). The mutant therefore hides slot 2 from ``pending[9]`` of partition 0 alone.

``top_2_ring_pending_slot2_desc9.patch`` models exactly that, with the instance picked by ``%m`` as in the existing
patch. It passed all twelve top runs of the bench list before this change::

    smoke: PASS
    edr: PASS
    ring+case_margin+case_list: PASS
    config: PASS
    reset_smp+case_pending: PASS
    reset_core: PASS
    backpressure: PASS
    overfill: PASS
    workload: PASS
    directed+case_corners: PASS
    case_merge+case_noise+case_gap+case_carry: PASS
    case_timing+case_dqpsk+case_quarter+case_shortage: PASS

The pending flag matters in one place: the job queue pops its head only while ``copy_pending`` of the head's
descriptor is low. ``case_corners`` does reach the state where a job is queued while its copy is third in the ring's
queue, but there the channel-1 burst is the seventh burst of an empty partition and takes descriptor 6, so the
stuck term never decides the pop. The same patch with descriptor 6 in place of 9 (kept in the scratch folder, not in
``tests/mutants``) fails ``directed+case_corners`` on the record of channel 1, which confirms the number.

The case
--------

``case_held`` runs after ``case_pending`` (``reset_smp+case_pending+case_held``). It is built by ``model/gen_cases.py``
and checked against the model in the same way as ``case_pending``. In partition 0, packets on channels 9, 11 and 13
open at 40, 44 and 48 us and confirm, and are still on air when the corner of ``case_corners`` follows at T = 200 us.
Channels 15 and 16 open unconfirmed and channels 17, 18 and 19 open confirmed in T - 1, and then channel 0 opens
unconfirmed and channel 1 confirmed in T. A sample reset in slots 8 to 10 of T stops them all. Nothing in the partition
is freed before the corner, so the channel-1 burst is the tenth burst of an empty partition and the allocator gives it
descriptor 9 (the lowest free one). The sweep takes channel 1 first and queues its job while the copy for descriptor 9
is third in the ring's queue, with the demodulator idle. The three held bursts close cut behind it.

The model does not number descriptors, so the case builder holds it to the facts that fix the number:

* the opens in partition 0 are, in order, channels 9, 11, 13, 15, 16, 17, 18, 19, 0 and 1, with channel 1 confirmed
  as it opens in T and the held packets confirmed before T - 3;
* every record of the partition closes cut at the sample reset (channels 1, 9, 11, 13, 17, 18 and 19);
* the counters are ``BURSTS`` 7, ``EXPIRED`` 3 (channels 0, 15 and 16 at the sweep) and 0 in ``DROPPED``, ``LOST``,
  ``NO_DESC`` and ``NO_BURST``. The bench reads them back at 300 us.

The first versions of the case held their bursts on channels 5, 7 and 9 and failed without the patch, alone with
T = 160 us and in the chain with T = 200 us. Channel 7's record had one GFSK symbol more than the model's (word 1,
``...02601a4e`` where ``...025c1a4e`` in the chain), which is two samples, one beat. Ending the held waves a
microsecond before the reset did not change it, because the bench sends a beat on every channel in every
microsecond. We take it that the RTL kept channel 7's beat in slot 7 of the reset's microsecond, which the model
counts as lost. The reset may or may not drop the beats of slots 2 to 7 in its own microsecond, and ``case_corners``
keeps its open bursts off those channels for the same reason. With the held bursts moved to channels 9, 11 and 13
the case passes alone and in the chain.

Results
-------

=====================================  ======================================  =======  ===================================
mutant 2 (``pending[9]`` without       run                                     without  with the patch or mutant
slot 2 in ``u_part0``)                                                                  (first failing line)
=====================================  ======================================  =======  ===================================
RTL with the exact patch               ``reset_smp+case_pending+case_held``    PASS     ``packet record of channel 1,
                                                                                        start 0000000000b0, differs``,
                                                                                        word 2 ``0000...`` where
                                                                                        ``fc59...``
RTL with the exact patch               ``case_held``                           PASS     the same line
RTL with the exact patch               the other eleven top runs               PASS     PASS (survives)
command's netlist, +signoff_mutant=2   ``reset_smp+case_pending+case_held``    PASS     the same line
command's netlist, +signoff_mutant=2   ``case_held``                           not run  the same line
=====================================  ======================================  =======  ===================================

Without the patch, all twelve runs of the new bench list pass::

    smoke: PASS
    edr: PASS
    ring+case_margin+case_list: PASS
    config: PASS
    reset_smp+case_pending+case_held: PASS
    reset_core: PASS
    backpressure: PASS
    overfill: PASS
    workload: PASS
    directed+case_corners: PASS
    case_merge+case_noise+case_gap+case_carry: PASS
    case_timing+case_dqpsk+case_quarter+case_shortage: PASS

With the patch the job of channel 1 pops as soon as the sweep queues it, and pass 1 reads words of its first page
that the copy has not written yet, so the frequency offset in word 2 comes out as zero.

We also built the bench on the command's mutated netlist (``signoff_mutated.v``, with the SRAM and clock-gate models
of ``run.sh``) and ran it with and without ``+signoff_mutant=2``. The netlist passes the new run string without the
mutant and fails it with the mutant on the same record and word as the patched RTL, so the kill holds for the mutant
that the command drew and not only for our model of it.

``case_held`` simulates 340 us and took 2.3 to 2.4 s alone. Run twice each on a machine at a load of about 6,
``reset_smp+case_pending`` took 12.5 and 9.8 s and ``reset_smp+case_pending+case_held`` 11.7 and 13.1 s, so the load
hides the increment. Appended to the existing run string, the case costs its own simulation and no extra start-up or
second reset sequence, about 2 s against the 344 s of the top's runs in mutants-2.

Patches of the other survivors
------------------------------

We compared each patch that mutants-2 used at the top with the mutated netlist. The patches are numbered after the
draw they were written for, so four of them carry a number one above or below the survivor they model in this draw.
The partition of a register was read from its position among the four copies, which the ring's SRAM addresses anchor
(``_14338_``, ``_15632_``, ``_16927_`` and ``_18221_`` for partitions 0 to 3).

===================================  ============  =================================================================
patch                                mutant        against the netlist
===================================  ============  =================================================================
``top_29_ingest_beat_data12``        29            exact: bit 12 of the hold path of ``beat_data`` (``_13590_[12]``)
                                                   is masked only when ``fifo_read`` is low
``top_96_alloc_job_chan``            95            exact: the select of ``job_chan``'s mux (``_19215_``,
                                                   ``job_state == JOB_READ``) is forced high in ``u_part0`` only
``top_98_estimator_last_phase``      97            exact: the load enable of ``last_phase`` (``_17108_``) is
                                                   forced high in ``u_part2`` only
``top_104_alloc_beat_gate8``         105           exact: ``write_fire || cut`` is forced high in the middle term of
                                                   the beat gate's enable of ``gen_desc[8]`` in ``u_part3``, whose
                                                   cell is named in the netlist
``top_106_alloc_ev_no_burst``        106           exact: the reset of ``ev_no_burst`` (``_15093_``) in ``u_part1``
                                                   is held off. The patch applies with fuzz 2, 102 lines down, and
                                                   the patched file gives the intended change
``top_2_ring_pending_slot2``         2             broader: slot 2 is masked for all twelve descriptors, the
                                                   mutant for descriptor 9 alone
``..._slot2_part1`` to ``_part3``    none          slot 2 for every descriptor in partitions 1 to 3, one patch
                                                   each. This draw holds no mutant of the ring there
``top_105_alloc_young_hit2``         none          this draw holds no mutant of ``young_hit``
``part_109_ring_active_index``       none          a partition mutant, patched in all four partitions at once; this
                                                   draw holds no mutant of ``active_index``
===================================  ============  =================================================================

Not run
-------

The sign-off command's mutant check, coverage and gatesim were not run, so the check's own verdict on mutant 2 at
this commit has not been seen. The mutated netlist was run on ``reset_smp+case_pending+case_held`` with and without
mutant 2 and on ``case_held`` with it, and not on the other runs or other mutants. The bench's internal checks
(``make bench-checks``) were not run. We did not write new cases for survivors 29, 95, 97, 105 and 106, whose
arguments stand as in mutants-2, and the patches listed as broader or with no mutant in this draw were left as they
are. The cause of channel 7's extra symbol in the first versions of the case was inferred from the symbol count and
not traced in a waveform.
