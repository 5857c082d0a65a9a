survivors-1: proofs for the top's survivors 98, 99, 108 and 109 of rel-11
=========================================================================

The top's mutant check of rel-11 (``build11/signoff/btrx_top/mutants``) left four control mutants that no run
catches. The command's own proof of each was undecided within its limit of 20 s, so they count as survivors. The
reading of rel-9 and the arguments of mutants-2 say that no input reaches them, and no proof or test had confirmed
that. We read each one again and wrote a proof for it with SymbiYosys, as a miter of the RTL module against a copy
that carries the mutant. No RTL file was changed, and neither was the testbench.

========  ==========================  ===========================================================================
mutant    place                       change
========  ==========================  ===========================================================================
98        ``u_part0`` allocator       ``job_chan`` loaded from ``desc_chan[job_desc]`` in every cycle, not only
                                      in ``JOB_READ``
99        ``u_part2`` estimator       ``last_phase`` loaded in every cycle (``phase_valid[0]`` stuck at 1)
108       ``u_part3`` allocator       the beat gate of descriptor 8 opens on every matched beat
                                      (``write_fire || cut`` stuck at 1)
109       ``u_part1`` allocator       ``ev_no_burst`` never reset
========  ==========================  ===========================================================================

None of the four is reachable from the legal inputs, as far as we found, so we wrote no bench case. 109 and 99 are
proved. 98 is proved only with a rule of the job queue taken as given, and that rule is not proved yet. 108 stays
undecided. The reasons are given below.

=======  ===============================  ========================================
mutant   before (rel-11)                  now
=======  ===============================  ========================================
98       survivor, argued in mutants-2    equivalent with the job rule given
99       survivor, argued in mutants-2    equivalent, with the read rules proved
108      survivor, argued in mutants-2    undecided
109      survivor, argued in mutants-2    equivalent
=======  ===============================  ========================================

Proof set-up
------------

Each proof copies ``rtl/`` into the build folder, applies the mutant's patch (``tests/formal/surv_*.patch``) to a
second copy and renames that copy's modules ``gate_btrx_*``. A harness in ``tests/formal`` drives both modules from
the same inputs and asserts equal outputs in every cycle. ``make formal-surv_N`` runs one proof, ``make
formal-survivors`` all of them, each under ``timeout $(SURV_TIMEOUT)`` (3,000 s). ``FORMAL_FAULT`` names another
patch for the copy, which must make the proof fail. Every register starts at zero, as in the command's own proofs,
and the reset synchronizer of the top is in front of the allocator with ``scan_mode`` low. For example::

    make formal-surv_109
    make formal-surv_109 FORMAL_FAULT=tests/formal/surv_109_fault.patch
    make formal-surv_98 FORMAL_FAULT=tests/formal/surv_98_fault.patch SURV_TASK=bmc

The harnesses hold the inputs to what the partition can deliver:

* A channel's beats are at least three cycles apart. The specification gives a microsecond.
* No burst opens within 32 cycles after a gap marker. The specification gives 24 us, and the sweep needs 20 cycles.
* The demodulator takes a job only when idle and reports it done exactly once, one cycle after its record was sent,
  naming the descriptor that it took (``tests/formal/alloc_env.sv``).
* The demodulator copies a job's fields only at the accept, so ``job_chan`` and the other job fields are compared in
  that cycle. All other outputs of the allocator are compared in every cycle. In the proof of 109 the event strobes
  are compared through ``btrx_part_cfg``, which is their only reader.

Where the allocator's registers behind clock gates take part (98 and 108), we first ran with ``multiclock on`` and
a latch model of the kit's gate. Those runs were slow, so the single-clock proofs read a copy in which
``gate_enables.py`` turns each gate into a clock enable (``GATE = enable | ~rst_n``, latched while the clock is low).

Results
-------

===================  ==========================  ====================  ==========  ==================================
proof                what                        engine                result      time, fault run
===================  ==========================  ====================  ==========  ==================================
``surv_109``         allocator and register      abc scorr, pdr,       PASS        174 s, counter's reset lost fails
                     block, 109 against RTL      multiclock                        at step 21
``surv_99``          estimator, 99 against RTL   smtbmc yices,         PASS        1 s, lane 1 in place of lane 0
                                                 induction, depth 3                fails at step 1
``surv_99_reads``    demodulator and the four    abc pdr, multiclock   PASS        385 s, pass 1 waiting for
                     banks, read rules                                             ``room`` fails at step 51
``surv_98``          allocator, 98 against RTL,  abc scorr, pdr        PASS        119 s, see below for the fault
                     job rules given
``surv_108``         allocator, 108 against      abc scorr, pdr        time-out    45 min, ``job_cut`` at the accept
                     RTL, job rules given                                          open at frame 7
``surv_jobs``        allocator, job rules        abc pdr, then         undecided   see below
                                                 smtbmc induction
===================  ==========================  ====================  ==========  ==================================

The closing lines of the passing proofs::

    SBY 12:50:02 [tests/formal/alloc_miter] summary: engine_0 (abc pdr) returned PASS
    SBY 12:59:00 [tests/formal/estimator_miter] summary: successful proof by k-induction.
    SBY 12:58:26 [tests/formal/demod_reads] summary: engine_0 (abc pdr) returned PASS
    SBY 13:05:00 [tests/formal/alloc_pair] summary: engine_0 (abc pdr) returned PASS

and of the fault runs::

    summary:   failed assertion alloc_miter._witness_.check_15406 at alloc_miter.sv:255.5-255.69 step 21
    summary:   failed assertion estimator_miter._witness_.assert_523 at estimator_miter.sv:76.7-76.70 step 1
    summary:   failed assertion demod_reads._witness_.check_1748 at demod_reads.sv:163.5-163.22 step 51

Mutant 109
----------

The mutant's ``ev_no_burst`` keeps its value while the partition's reset is low, until the next clock edge. The
top's synchronizer holds that reset low for at least one edge after the pin rises, and at that edge ``s2_valid`` is
already cleared, so the flop takes 0 before ``NO_BURST`` leaves reset. The proof drives ``rst_core_n`` and the clock
freely through ``btrx_reset_sync`` and compares ``cfg_rdata`` and the other outputs of ``btrx_part_cfg``. The fault
run takes the reset away from ``no_burst_count`` itself, and the read of ``NO_BURST`` after a second reset differs.
With ``scan_mode`` high the synchronizer is bypassed, and a reset pulse between two edges would leave a 1 behind.
The tester's mode is outside the proof.

Mutant 99
---------

``last_phase`` differs only after a cycle without a pass-1 sample of lane 0, and it is read only through a step of
lane 0 that is valid. The estimator's proof takes three rules of its input as given, and ``surv_99_reads`` proves
them on the demodulator with the four banks of the partition (SRAM data left free):

* between two jobs, lane 0's pass-1 samples come in one run of cycles
* no pass-1 sample comes in the cycle of the job's accept (the estimator's ``clear``)
* lane 1 carries a sample only beside lane 0

The first version of the estimator's harness allowed a sample in the cycle of ``clear`` and lane 1 alone, and PDR
found a difference in ``timing`` within six steps. Both cases are out of reach of the demodulator, which the read
proof now shows. PDR alone did not finish the estimator's miter in 20 min. With the copies' registers held equal as
induction helpers, and the previous phase and lane 0's step only inside a run, the proof closes by induction at
depth 3. The fault run fails on the helper for the previous phase, in the base case.

Mutants 98 and 108
------------------

Both depend on a rule of the job queue: a descriptor that waits in the queue, sits in the job register or is held
by the demodulator is ``CLOSED``, and none is named twice (``tests/formal/alloc_rules.sv``). Mutant 98 then reloads
``job_chan`` from an unchanged descriptor until the accept. Mutant 108 sets ``cut_flag`` only on a descriptor that is
free, released or dropped at a gap, and each of those clears the flag at its next open. A gap-stopped confirmed
burst has the flag set anyway.

* ``surv_98`` proves the miter with the rule taken as given. 11 of its 12 assertions merge in scorr, and PDR proves
  the accept's ``job_chan`` in frame 8.
* ``surv_108`` with the rule given proves 11 of 12 assertions. The one with ``job_cut`` at the accept was still open
  at frame 7 when the 45 min limit ran out. An earlier run with ``multiclock on`` and without the rule ran out of
  its 20 min with 13 of 14 assertions proved.
* ``surv_jobs`` does not prove the rule. PDR timed out on all three parts in every pass (stopped after 5 min with
  ``multiclock on`` and after 12 min with the gates as enables). With induction helpers (a pending job is not yet
  valid, one live burst per channel, a transitive opening order among unconfirmed bursts, no live burst during the
  sweep, the walk on a released descriptor) the base case passed to depth 6. The first induction step failed on a
  sweep past channel 19, which cannot happen, and we added that helper. The next induction step had not returned
  after 10 min, and the run was stopped at its 14 min limit.

The fault of 98 (``job_chan`` read from the queue's head) needs two closed bursts and an accept before it shows, and
PDR had not reached it after 30 min. The bounded task of the same harness (``SURV_TASK=bmc``, depth 24) is the fault
check for the two allocator miters. It finds the fault of 98 on the accept's ``job_chan`` in 53 s::

    summary:   failed assertion alloc_pair._witness_.assert_10476 at alloc_pair.sv:211.7-211.89 step 13

The fault of 108 first opened descriptor 8's beat gate on every write. Descriptor 8 takes a burst only when eight
others are open, and the bounded run had not reached it at step 15, so the fault moved to descriptor 0.
It then fails in 13 s on the live write's address and half::

    summary:   failed assertion alloc_pair._witness_.assert_10443 at alloc_pair.sv:203.5-203.73 step 11

Not run
-------

* The sign-off command was not run, so its own verdict on these mutants is unchanged.
* No bench case was written and ``make bench-checks`` was not run, since no input that kills a mutant was found.
* The proofs hold ``scan_en`` and ``scan_mode`` low and start every register at zero. A register without a reset
  can power up with another value, which the mutant's copy could then meet differently. For 98 and 108 this is a
  register that the demodulator reads only after the first accept.
* ``gate_enables.py`` models the kit's gate. It was not proved equal to the latch model, and the partition's
  register block (only in ``surv_109``) keeps the latch model.
* ``make formal-survivors`` fails as long as ``surv_jobs`` and ``surv_108`` do not prove, and it is not part of
  ``make ci``.
* The proofs are of one instance each. The command drew each mutant in one partition, and all four partitions
  carry the same RTL.
