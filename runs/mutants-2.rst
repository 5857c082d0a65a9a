mutants-2: cases for the survivors after DR-21 and DR-22
=========================================================

After the list update of DR-22, mutant 105 (the slot-2 compare of ``young_hit`` inverted in ``u_part0``) survived
every top run, as the last part of mutants-1 found. rel-5's partition run left ``btrx_ring.sv:97`` (``active_index``
never reset) without a test, and the top's mutant check in CI left six survivors, the ring's ``queue_valid[2]`` stuck
at 0 in the pending copies and the five that mutants-1 argued (29, 96, 98, 104 and 106). We added two cases, wrote
one patch for the ring's lost reset and three for the pending copies of partitions 1 to 3, and went over the arguments
again on the current RTL. The RTL was not changed.

All mutant runs used ``tests/mutants/run.sh`` (registers from random values, ``+verilator+rand+reset+1``), with the
outputs under ``/var/cache/btrx/h_mut3/runs``.

New cases
---------

Both cases are built by ``model/gen_cases.py``, checked against the model, and hold the model to the decisions that
they rely on, as the cases of mutants-1 do.

``case_list`` runs after ``case_margin`` at both levels (``ring+case_margin+case_list``). In partition 0, bursts A, B,
C and D open unconfirmed on channels 2, 4, 6 and 8 (55, 58, 69 and 75 us). C is a one-slot packet whose first 46 beats
are faint, so its energy rises 19 beats before its sync hit, and it confirms at 88 us from the third place of the list.
A packet on channel 10 (E) opens at 96 us, when the oldest unconfirmed burst is at burst beat 65, well before beat 96
where it would be spent. The design then holds three unconfirmed bursts and gives E a free descriptor. A list that
still held C is full with nothing spent, so E is refused and counted in ``NO_DESC``. The case builder asserts the order
of the opens, that C confirms between the opens of D and E, that E opens before any of A, B and D is spent, and that
no open or page request in partition 0 finds the list full.

``case_pending`` runs after ``reset_smp`` at the top (``reset_smp+case_pending``). It repeats the partition-0 corner of
``case_corners`` in partitions 1, 2 and 3, at 100, 200 and 300 us, with every channel and the sample reset moved by the
partition's first slot (reset at slot 20p + 8, release at 20p + 10). In each partition five bursts open in the
microsecond before the reset, three of them confirmed as they open, and local channels 0 and 1 open in the reset's
own microsecond, channel 1 confirmed. The sweep queues the channel-1 burst for the demodulator while its pre-trigger
copy is third in the ring's queue. Partition 3 has no channel 79, so its third confirmed burst is on local channel 14
instead of 19.

The case adds nothing to the partition bench, whose mutants sit in ``u_part0`` only.

Kills
-----

CI's note for ``btrx_ring.sv:207`` did not name the partition. ``top_2_ring_pending_slot2.patch`` (``u_part0``) is still
killed by ``case_corners``, so we wrote the same change for ``u_part1``, ``u_part2`` and ``u_part3``
(``top_2_ring_pending_slot2_part1.patch`` to ``_part3.patch``). ``case_corners`` and ``ring+case_margin+case_list``
pass on all three, and ``case_pending`` kills each of them.

=====================================  ==========================  =======  ==================================================
mutant                                 case                        without  with the patch (first failing line)
=====================================  ==========================  =======  ==================================================
top 105, ``young_hit[2]`` inverted     ``case_list``               PASS     ``response with tag 80 differs``, ``BURSTS`` 1
(``u_part0``)                                                               where 2, then ``NO_DESC`` 1 and channel 10 missing
top 105                                ``ring+case_margin+         PASS     the same
                                       case_list``
top 2, ``queue_valid[2]`` stuck at 0   ``directed+case_corners``   PASS     ``packet record of channel 1 ... differs``,
in the pending copies (``u_part0``)                                         word 2 ``023e...`` where ``fc2b...``
the same in ``u_part1``                ``case_pending``            PASS     ``packet record of channel 21 ... differs``,
                                                                            word 2 ``0000...`` where ``fc3d...``
the same in ``u_part2``                ``case_pending``            PASS     ``packet record of channel 41 ... differs``,
                                                                            word 2 ``0000...`` where ``fc7e...``
the same in ``u_part3``                ``case_pending``            PASS     ``packet record of channel 61 ... differs``,
                                                                            word 2 ``0000...`` where ``fbef...``
top 2, ``u_part1`` to ``u_part3``      ``reset_smp+case_pending``  PASS     the same lines as ``case_pending`` alone
top 2, ``u_part1`` to ``u_part3``      ``directed+case_corners``,  PASS     PASS (not killed there)
                                       ``ring+case_margin+
                                       case_list``
=====================================  ==========================  =======  ==================================================

Arguments
---------

The patches below were run on all twelve top runs with the new run strings (the ring's on the partition's nine and
on ``reset_smp+case_pending`` and ``directed+case_corners``), and every run passed. That agrees with the arguments but
does not prove them.

* Partition 109, ``u_buffer.u_ring.active_index`` never reset (``part_109_ring_active_index.patch``, in every
  partition of the top bench, since the partition's check tests its mutant through all four instances). The index is
  read in two places: the ring SRAM's address in a cycle without a beat, and ``read_half``. Both matter only while
  ``issue`` is high, and ``issue`` needs ``active``, which is reset. ``active`` rises only through a pop of the
  request queue, and that pop loads ``active_index`` from the queued trigger index in the same cycle. Without a reset
  the index therefore differs only while no copy runs, where it drives the SRAM's address with ``A_MEN`` low and a
  ``copy_data`` half that no write takes. A random start value does not change this,
  so we do not expect any case to kill it.
* Top 29, ``u_ingest.beat_data[12]`` stuck at 0 on the hold path. Unchanged from mutants-1. The bit clears only in a
  cycle without a FIFO read, and ``read_valid`` is low in the next cycle. Every store of beat data downstream is
  qualified by that valid, and the gap marker, which carries whatever the register holds, is never stored.
* Top 96, the ``JOB_READ`` case match stuck at 1 for ``job_chan``. The register then follows ``desc_chan[job_desc]`` in
  every cycle. The field is loaded only at an open of its descriptor, and the job's descriptor is ``CLOSED`` from the
  push into the job queue until ``done``. The give-way paths of DR-21 and DR-22 reclaim only unconfirmed descriptors,
  so they cannot reopen it. The demodulator takes ``job_chan`` only at the accept, before ``done``.
* Top 98, ``last_phase`` loaded in every cycle (``phase_valid[0]`` stuck at 1). It differs only after a cycle without a
  pass-1 sample, and pass 1 has none between its first and last sample. In pass 1 the read sequencer reads a word
  every two cycles without waiting for anything, and bank reads take priority over the write queue. ``have_last`` is
  cleared at every job, so the first step of a job never uses the stale phase.
* Top 104, the beat gate of descriptor 8 in ``u_part3`` enabled on every matched beat (``write_fire || cut`` stuck at 1).
  The extra edges fall in the ``cut_flag`` branch, on a matched beat that neither writes nor cuts. That beat belongs
  to a burst that drops itself at a shortage, or whose descriptor was taken back or stopped by a gap between stages
  1 and 2. A released descriptor clears the flag at its next open, and a gap-stopped confirmed one sets it anyway.
* Top 106, ``ev_no_burst`` of ``u_part1`` never reset. The partition's reset comes from the top's synchronizer, which
  stays low for at least two clock edges after the pin rises. At those edges ``s2_valid`` is already cleared, so the
  flop takes 0 before ``NO_BURST`` leaves reset. Only with ``scan_mode`` high, where the synchronizer is bypassed,
  could a reset pulse between two edges leave a 1 behind. The bench ties ``scan_mode`` low.

Sign-off runs
-------------

``signoff run -j 2 signoff/btrx_part.toml --only design,bench,mutants --out /var/cache/btrx/h_mut3/part_mutants`` at
4dc1597 (``case_list`` in the partition's bench)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        12 of 12 items passed, 417 s
            note: the runs took 458 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 5163 s
            note: survivor 98 (control): rtl/btrx_estimator.sv:39: 'sample_index + {6'd0, arriving} > 9'd252'
                  stuck at 1, in the logic of u_demod.u_estimator.closing
            note: survivor 107 (control): rtl/btrx_alloc.sv:918: the case match for 'JOB_READ: begin' stuck at 1 as
                  the condition of 'JOB_READ: begin', in the logic of u_buffer.u_alloc.job_page
            note: survivor 109 (control): rtl/btrx_ring.sv:97: u_buffer.u_ring.active_index is never reset

The draw caught 30 of 30 and 17 of 20 (rel-5, without ``case_margin``, 29 of 30 and 15 of 20). The three survivors
are argued: 98 in mutants-1, 107 there as 108 (the same change to ``job_page``, renumbered in this draw), and 109
above. The five mutants that ``ring+case_margin+case_list`` caught all failed in ``ring`` or ``case_margin``, so
``case_list`` has no kill of its own at this level. Mutant 105 of the top sits in the allocator's list, which the
partition's draw did not pick.

``signoff run -j 2 signoff/btrx_top.toml --only design,bench --out /var/cache/btrx/h_mut3/top_bench`` at f4f3e89
(both new cases in the top's bench)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 446 s
            note: the runs took 779 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_reread_cycles=5781 bench_lost_bursts=0

The 779 s were measured at a load of about nine and compare with 286 s in mutants-1, also under load. Our own
sequential run of the twelve top runs, before ``case_pending`` was added, took 344 s.

Runs and times
--------------

Times are the wall time of each run alone on the bench of ``run.sh``, on a machine shared with other flows (load 6
to 9).

=====================================  =========  ======
run                                    simulated  wall
=====================================  =========  ======
``case_list``                          381 us     3.9 s
``case_pending``                       421 us     4.8 s
``ring+case_margin+case_list``         2 ms       15.0 s
``directed+case_corners``              2 ms       11.6 s
=====================================  =========  ======

The two cases add 0.8 ms of simulated time and about 9 s of wall time to the top's runs (about 4 s to the
partition's). Against the 344 s of the top's twelve runs this is under 3%, on a total that is already far over the
40 s the sign-off check asks for.

Not run
-------

The top's mutant check, coverage and gatesim at either level were not run, so the top's draw on this RTL has not
been seen. If it draws the same mutants as CI, 105 and the ring's pending-copy mutant should no longer survive, but
this is an expectation and was not checked. The bench's internal checks (``make bench-checks``) ran only on
``ring+case_margin+case_list``, ``reset_smp+case_pending`` and ``case_list``, and all three passed.
