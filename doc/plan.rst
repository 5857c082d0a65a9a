Roach-BTRX specification
========================

Roach-BTRX captures every hop of Classic Bluetooth traffic in the 79-channel band and demodulates each packet after it has
been stored. It sits between the channelizer (west) and the host interface (east) of a protocol analyzer chip on IHP SG13G2
and runs at 103 MHz. The top level ``btrx_top`` holds the ingest clock crossing, the distributor, the configuration decoder,
the header checker, the symbol mapper and the record merger. Four copies of one hardened partition ``btrx_part``
(``u_part0`` to ``u_part3``) each serve 20 channels. The ports, registers and record formats are in ``doc/interface.rst``.

Data flow
---------

A beat is two consecutive samples of one channel. Beats cross from ``clk_smp`` to ``clk_core`` in the ingest FIFO, get a
48-bit sample time in the distributor and go to partition ``smp_chan / 20`` as local channel ``smp_chan % 20``. In the
partition, every beat is written to the pre-trigger ring and passes the front end, which updates the channel's energy
detector, discriminator and sync-word correlator. Energy on a channel opens a burst. The burst gets a page of the burst
buffer, the channel's last 25 us are copied from the ring into it, and later beats of the channel are written behind them.
An access code within 100 us confirms the burst; otherwise it is freed. A confirmed burst closes when its energy ends or
5,760 samples after its packet start, and waits in the demodulator queue. The demodulator reads it twice, estimates the
frequency offset and symbol timing in the first pass and slices the symbols in the second, and the record packer sends the
result to the top. There the merger picks one record at a time, the header checker finds the whitening seed and the
header fields, the symbol mapper turns EDR phase steps into bits, and the record leaves on the east edge.

Clocks, resets and modes
------------------------

=============  ==========  =====================================================================================
clock          period      domain
=============  ==========  =====================================================================================
``clk_core``   9.708 ns    everything but the write side of the ingest FIFO
``clk_smp``    12.5 ns     sample port registers and the write side of the ingest FIFO, asynchronous to core
=============  ==========  =====================================================================================

There are two modes. In ``func`` both clocks run at their rates. In ``shift`` both are driven at 25 MHz (40 ns) and
``scan_en`` is high. Scan is full scan, with two chains per partition and eight at the top. Every clock gate is the kit's
integrated gate with its test enable on ``scan_en``. ``scan_mode`` bypasses the reset synchronizers so that the tester
drives every reset directly. The tester must change ``scan_en`` at least four core periods ahead of the
next capture edge. The layout flow's own timing mode relies on that with a multicycle path from ``scan_en``; the sign-off
modes hold ``scan_en`` constant and do not use it, and no testbench assertion covers the tester's side.

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The synchronized
core reset also clears the write side of the ingest FIFO asynchronously, and the write side is released through a reset
synchronizer of its own on ``clk_smp``. The core side learns of a sample-domain reset from the writer's open flag, which
stays low for at least four ``clk_smp`` cycles after the synchronized sample reset is released. Both sides of the FIFO
therefore see every reset that reaches either of them, and neither reset pin has a shortest assertion.

* ``rst_smp_n`` alone: the sample port registers and the FIFO write side clear. The core side sees the sample reset
  through the writer's open flag, holds its read pointer at zero and drops beats until both resets are released and a
  channel-0 beat has passed. When its reader reopens, the core sends a gap marker to every partition ahead of the first
  beat after the reset. The marker stops every open burst, a confirmed one as cut, so no record joins samples from both
  sides of the gap. The sample time goes on from its value before the reset with no account of the time lost, and
  ``GAPS`` and ``GAP_TIME`` show where it jumped. Everything else in the core domain keeps its state. A sample reset that
  overlaps a core reset is no gap. No marker follows it, and ``GAPS`` and ``GAP_TIME`` keep their reset values.
* ``rst_core_n`` alone: every core register returns to reset, including all four partitions (their ``rst_n`` is the
  synchronized core reset). The write side is cleared with the core and holds its pointer at zero until its own
  synchronizer releases it, so no beat is written. ``cmd_ready`` and ``rec_valid`` are low during the reset and the
  first cycle after it. No gap marker follows a core reset.
* After both are released, the first beat accepted by the core is a channel-0 beat, and it has sample time 0 unless
  ``TIME_LO`` was written.

No port accepts a transfer while the logic behind it is in reset: ``cmd_ready`` is low, and sample beats are dropped.

Top units
---------

Ingest crossing
~~~~~~~~~~~~~~~

An asynchronous FIFO of 8 beats (39 bits: channel and data) with Gray-coded 4-bit pointers, each synchronized by two stages.
The sample port is registered on ``clk_smp`` before the FIFO. The FIFO is written at most once per 12.5 ns and read every
core cycle that it is not empty, so it never fills in normal operation. A beat that finds it full is dropped and counted in
``OVERFLOWS`` (an 8-bit Gray counter in the sample domain, synchronized into the core domain). The write pointer and the
overflow counter are held at zero while either reset is asserted and until the writer's reset synchronizer releases them
two ``clk_smp`` cycles later. The writer reopens two cycles after that, and the core holds its read pointer at zero from when
it sees the writer closed until it sees it open again. After the release the core side drops beats until a channel-0 beat
arrives.

The reader closes while the core runs only for a sample-domain reset. It then raises ``gap_valid`` for one cycle when it
reopens. That cycle never carries a beat, so the marker is ahead of every beat taken after the reset.

Distributor
~~~~~~~~~~~

Keeps the 48-bit sample time. Every channel-0 beat accepted by the core adds one to the counter before it is sent, except
the first one after a core reset, which is sent with the counter's reset value 0. Every beat carries the counter, which is
the time of the last channel-0 beat or the value loaded since. Each beat goes to its partition through two register
stages along the spine (``in_time`` is the low 32 bits). A ``TIME_LO`` write loads the counter, and the next channel-0
beat adds one to the loaded value.

A gap marker goes to all four partitions at once as a beat on local channel 30, which no channel uses, and leaves the
counter alone. The distributor counts the markers in ``GAPS`` and keeps in ``GAP_TIME`` the low 32 bits of the sample time
when the last one was sent. Samples up to that time were taken before the gap.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

Takes command words while ``cmd_ready`` is high and executes one packet at a time. Writes go to the target's registers one
per cycle; reads issue one register read and wait for ``cfg_rvalid`` before the next. The response record is built in a
buffer of nine words and handed to the merger as its fifth input. The decoder accepts no new header until the merger has
taken the last word of the previous response. Packets and statuses are as in ``doc/interface.rst``.

Record merger
~~~~~~~~~~~~~

Five inputs (partitions 0 to 3, then responses), each behind a two-entry skid buffer. The arbiter grants one input at a time,
round-robin from the input after the last granted one, and keeps the grant until that record's last word. The granted stream
passes the header checker and the symbol mapper and leaves through the output register of ``rec_data``. The merger extends
the 32-bit start time of a packet record to 48 bits against the running time T at the moment word 0 leaves the arbiter:
``start48 = {T[47:32], t32}`` when ``t32 <= T[31:0]``, else ``{T[47:32] - 1, t32}``. The record is stale when
``T - start48 >= 2^31``. Partition index times 20 plus the local channel gives the channel.

Header checker
~~~~~~~~~~~~~~

One checker serves all records, after the arbiter. It takes the 54 header symbols of partition word 1 and the UAP of word 0,
tries all 64 whitening seeds in parallel, and rewrites word 1 as the packet record defines it. It is pipelined in three
stages, with its inputs registered at the east end of the spine. The algorithm is under "Header check" below. Response
records pass unchanged.

Symbol mapper
~~~~~~~~~~~~~

Once word 1 has given TYPE and the EDR flag, each 3-bit field of the DPSK words is replaced by its bits, by a table per rate
(see "Symbol mapping"). Word 1's rate field is set from the same decision.

Partition units
---------------

============================  ========================================================================================
unit                          function
============================  ========================================================================================
``btrx_part_cfg``             register port, shadow and active access codes, counters
``btrx_front``                energy detector, discriminator and correlator for 20 channels, one beat a cycle
``btrx_ring``                 pre-trigger ring controller and copy engine, with the 256x64 SRAM
``btrx_alloc``                region allocator: free pages, next-page table, 12 burst descriptors, burst writes
``btrx_bank``                 one bank: write queue, bank register, SRAM, read register (four instances)
``btrx_buffer``               the four banks, the write path and the read select
``btrx_demod``                read sequencer, CORDIC lanes, estimator, phase accumulator
``btrx_slicer``               GFSK and DPSK decisions, sync alignment, EDR detection
``btrx_rec_pack``             record words and the output buffer
============================  ========================================================================================

Front end
~~~~~~~~~

A pipeline that takes one beat per cycle and keeps the state of each of the 20 channels in registers: the smoothed energy
(13 bits), the hang counter (8 bits), the active flag, the previous beat (32 bits) and the 64-symbol correlator history. A
channel's beats are at least a microsecond apart, so its state is never read and written in the same cycle. The front end
passes each beat on with the events that it caused: ``open`` (energy rose), ``close`` (energy fell), and ``hit`` with the code
index, its UAP and its sync word, as the correlator met them. The top sends channel 79 to ``u_part3`` as local channel 31.
Beats of local channels 20 to 31 are written to the ring and passed on like the others, but they have no channel state and
never open a burst, so the four partitions stay identical.

The gap marker is recognized in stage 1. It is neither written to the ring nor counted as a beat, and it reaches the
allocator as ``close`` without a valid beat. After a marker, beats arrive in rounds of one per channel in channel order,
each round ending with local channel 19 (31 in ``u_part3``), so every channel's first beat after the gap is in the first
round. That round reads the energy, hang counter, active flag and previous beat as zero. A history gains one decision a
round, and a 63-bit mask that fills from the newest end by one bit a round hides the older decisions from the correlator
until they have shifted out. This gives the same results as clearing every channel at the marker, without a gate on each
state flop.

For the first 24 rounds (24 us) after a marker, every channel is kept inactive with its hang counter at zero, and no
``open`` is reported. A channel with energy opens on its first beat after that, so a packet that starts during those 24 us
is still captured, and one that was on air across the gap opens a new, unconfirmed burst.

A channel whose smoothed energy reaches the threshold in any of rounds 0 to 7 after the marker carries energy across the
gap (DR-21). Its ``open`` after the hold is reported with ``carried`` set, and its burst is carried over: the energy
began before the gap, and the correlator, whose history starts at the marker, cannot see an access code that began
before it. A carried-over burst is spent from its first beat and gives way to other bursts (Region allocator). The flag
is cleared when the channel's ``open`` is reported or when its smoothed energy is below the threshold in a round after
round 7, so a channel whose energy falls during the hold and rises again opens without it, and only an ``open`` in round
24 can carry it. A packet that starts in round 8 or later
opens without the flag. One that starts in the first rounds, or a weak signal across the gap whose energy takes more than
eight rounds to reach the threshold, is judged by its energy alone: a strong packet that starts in rounds 0 to about 5
opens carried over and is captured unless another burst needs its place; a weak one across the gap opens as an ordinary
unconfirmed burst and expires at beat 124.

Pre-trigger ring
~~~~~~~~~~~~~~~~

Every beat that leaves the front end is written to the ring in arrival order, one beat per half word: ring beat index r
(9 bits, wrapping) is word r/2, the low half for even r. 512 beats hold 25.6 us of all 20 channels. When a burst opens on
the beat with ring index r_t, the copy engine reads the ring beats r_t - 20(24 - m) for m = 0 to 24, oldest first, and
writes them as burst beats 0 to 24 of the burst's first page. This arithmetic needs exactly 20 beats per microsecond in
channel order, which is why channel 79 is sent to ``u_part3``.

Ring writes take every cycle that carries a beat, and copies read in the free cycles. Each descriptor has its own entry for
a copy request, so every request is kept until its copy ends or is cancelled. Pending copies take turns of four burst beats
(0 to 3, 4 to 7 and on, with beat 24 alone), round-robin by descriptor, and a copy that has no other waiting keeps reading.
Beat m of a copy is overwritten 32 + 20m beats after its trigger, more than (m + 1) us later, and at 103 MHz at least
83m + 70 cycles are free between the request and then. A copy waits at most 11 turns of others (44 reads) before each of
its own, even with all 12 descriptors copying, so beat m is read within 48(floor(m/4) + 1) free cycles, which meets the
deadline for every m.

Because beat m of every burst is in the same bank, a round-robin of single beats would send a round's copies into one
bank's write queue in a row. A turn of four beats puts at most two copy writes in a row into one bank.

Beats from before a gap marker are not in step with those after it, so the ring's older content is invalid after a gap.
A burst that opens in round 24 or later after the marker copies ring beats back to round 0 at most, all written after the
marker, which is why the front end opens nothing earlier. The ring itself is not cleared.

Region allocator
~~~~~~~~~~~~~~~~

The buffer holds 128 pages of 32 words. Burst beat i is in burst word i/2 (low half for even i), and burst word w is in word
w mod 32 of the burst's page number w/32. The pages of a burst form a chain in the next-page table. The free pages are a
128-bit map. A burst descriptor holds its state, channel, first page, last page, beats stored, packet start, code, UAP,
sync word and the sample time of its beat 0.

* Spent bursts: an unconfirmed burst is spent once it has stored 96 beats (burst beats 0 to 95), or from its first beat
  when it is carried over. Wherever an unconfirmed burst must give way, the oldest spent one (the first opened) goes first and is counted in
  ``EXPIRED``, and the burst that asks never gives way while another unconfirmed burst exists (DR-22).
* Open: on ``open`` of a channel with capture enabled and no burst, if a descriptor is free. The burst gets a first page
  and a copy request; the beat that opened it is burst beat 24. When all 12 descriptors are used and a spent burst
  exists, the oldest spent burst is freed and counted in ``EXPIRED``, and the new burst opens with its descriptor and
  first page. Otherwise ``NO_DESC`` counts the open. Any descriptor can hold an unconfirmed burst, so energy without an
  access code keeps a packet out only while it holds every descriptor with none of its bursts spent.
* Write: each later beat of the channel is burst beat i = 25, 26 and on. Beat 64k (k >= 1) first takes a new page.
* Confirm: the first ``hit`` on the channel while its burst is unconfirmed, at burst beat i_hit, sets the packet start
  P = 2(i_hit - 68) samples, or 0 when i_hit < 68, and takes the code, UAP and sync word of the hit. ``BURSTS`` counts
  it.
* Expire: an unconfirmed burst is freed at its ``close`` or when it reaches burst beat 124 (100 us after it opened), and
  counted in ``EXPIRED``. A ``hit`` on the beat that reports ``close``, or on beat 124, confirms the burst first. A packet
  whose own energy opened the burst ends its sync word by burst beat 92, so a burst that is still unconfirmed at beat 96
  holds energy without an access code and is spent.
* Hit without a burst: a ``hit`` on a channel with capture enabled that has no burst, and does not open one on the same
  beat, is counted in ``NO_BURST``. Its packet is not stored, because its burst could not open or ended before the access
  code arrived.
* Close: a confirmed burst closes at its ``close``, or when it stores the beat that makes its sample count reach P + 5,760.
  The beat that reports ``close`` is stored as the burst's last beat. The burst then joins the demodulator queue with
  N = min(2 x beats - P, 5,760) samples.
* Page shortage: when a page is needed and the map is empty, the oldest spent burst other than the one that needs the
  page is freed and counted in ``EXPIRED``. With no such spent burst,
  the youngest unconfirmed burst other than the one that needs the page is freed and counted in ``DROPPED``. With no
  other unconfirmed burst, an unconfirmed burst that needs the page is itself freed and counted in ``DROPPED`` (a new
  burst that finds no page is not opened and counts in ``DROPPED``), and a confirmed one closes, is flagged cut and is
  counted in ``LOST``. The freed burst's first page goes to the burst that needs it, and its other page returns to the
  map some cycles later. A need before then applies these rules again.
* Gap: the gap marker stops every open burst in the cycle that it reaches the decision stage. A sweep then takes the 20
  channels in order, one a cycle. A confirmed burst closes, flagged cut, and joins the demodulator queue with the beats
  stored before the gap, and an unconfirmed one is freed and counted in ``EXPIRED``. Records of the bursts stopped by one
  gap therefore leave in channel order. Nothing else closes or frees a burst during the sweep, because no burst opens in
  the 24 us after a marker.
* Release: when the demodulator has finished a burst, its chain of pages returns to the map, one page per cycle, and the
  descriptor is freed.

The packet start time is the time of burst beat 0 plus P/2 microseconds, where the time of beat 0 is the trigger beat's
``in_time`` less 24.

Burst buffer and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

Four 1024x64 banks hold 4,096 words, word address a (12 bits) in bank a mod 4 at row a/4, so that consecutive words fall in
consecutive banks. The physical word of burst word w is 32 x page + (w mod 32). Ingest writes (copied and live beats) are half
words with a 32-bit mask. Each bank has a four-entry write queue. In each cycle a bank either serves the demodulator read
addressed to it or pops its queue. Demodulator reads touch a bank at most once every four cycles at 4 lanes and once every
eight at 2 lanes, so a write waits at most three cycles and the queue never fills.

The record packer writes its words into the same banks, as two half words each. A record write enters a bank's queue only
in a cycle without an ingest write to that bank and only while the queue holds at most two entries, so it never takes the
last entry from an ingest write.

The read path is fixed at 5 cycles from the request register to the demodulator's input register, with no stall:

======  ==================================================================  ===================================
edge    stage                                                               placed
======  ==================================================================  ===================================
0       request register (word address)                                     demodulator read sequencer
1       bank register (row, enables, 4:1 decode of the two low bits)        at each bank's pin edge
2       SRAM captures the address                                           macro
3       bank read register, 64 bits per bank                                abutting each bank's DOUT pins
4       one-hot AND-OR bank select register                                 at the demodulator
5       demodulator input register (4 samples to the lanes)                 demodulator
======  ==================================================================  ===================================

The SRAM clock-to-DOUT is about 7.3 ns at the slow corner, so edge 2 to 3 leaves about 1.3 ns. The SRAM clock pins get the
clock about 0.5 ns ahead of the bank registers, which helps this path and the SRAM input hold.

Demodulator
~~~~~~~~~~~

``CORDIC_LANES`` (L = 2) samples a cycle, one CORDIC pipeline per lane, and a third pipeline for the interpolated
midpoint of each symbol in pass 2. The interpolator takes its taps from sample pairs, so no other L elaborates. A job is
one closed burst: first page, packet start P, sample count N, channel, code, UAP, start time and cut flag. The slicer
reads the job's sync word from its descriptor, which keeps it until the job is done. The read sequencer reads the burst
words that hold samples P to P + N - 1, one word every 4/L cycles, walking the page chain through a read port of the
next-page table.
Samples outside P to P + N - 1 in the first and last word are marked invalid. Pass 2 reads start in the read slot after
pass 1's last read once the estimate is ready. For jobs of more than about 480 samples it always is, and shorter jobs wait
for it. Pass-2 reads pause while the record packer has fewer than four free words. When pass 2 has left the slicer, the
sequencer stays with the job and reads its record back from the pages for the packer, one word a cycle. The job's pages
are released when the last record word has left the partition, and only then does the sequencer take the next job.

Record packer
~~~~~~~~~~~~~

Collects the sliced GFSK bits (64 a word) and DPSK steps (21 a word), writes the record words into the job's own pages
and sends the partition record from there once it is complete. Words 0 to 2 are written first; they need the alignment,
the EDR decision and the symbol counts, so the first 140 symbols are held until those are known, and for an EDR record also
the first 42 DPSK symbols. Each held DPSK step keeps one bit more than qc*, which is set when the step was rounded up onto
a quadrant edge (its 4-bit sector of pi/8 ends in 11). Its quadrant follows from the two, so when the evidence is 2 Mb/s
the held steps are turned into quadrants as their words leave. The few symbols that arrive before the evidence is
registered are held the same way, and the rest are stored at its rate.

Finished words wait in a ten-word store buffer and are written as two half words each. Record word k goes to burst word k
of the job, which pass 2 has read long before, because a record word holds at least 21 symbols and a burst word at most
two. A record has at most 136 words (EDR, 5,760 samples), so it lies in the first five pages of the chain. The read
sequencer notes the numbers of pages 1 to 4 as pass 1 walks into them.

Once the last word is written, the sequencer reads the record back at one word a cycle into the output register while
``rec_ready`` is high. The last write entered a queue of at most two other entries, its read reaches the bank at least
four cycles later, and the read-back hits each bank only in every fourth cycle, so the queue has written the word by then.
A word that arrives while the
output register is still held is dropped, and the reads start again from that word once the reads behind it have come
back. The merger's grant therefore lasts about as long as the record has words, and pass 2 never waits for the records of
other partitions.

Algorithms
----------

Numbers are two's complement, phases are 16-bit with 2^16 a whole turn, and additions of phases wrap. ``>>>`` is an
arithmetic shift (a floor). abs(x) of an 8-bit sample is at most 128.

Energy detector
~~~~~~~~~~~~~~~

For a beat with samples (I0, Q0) and (I1, Q1): e = abs(I0) + abs(Q0) + abs(I1) + abs(Q1). The channel's energy becomes
acc' = acc - (acc >> 3) + e (13 bits, from 0). If acc' >= ``ENERGY_ON`` the hang counter is loaded with ``HANG`` and the
channel is active; else, if the hang counter is not zero, it counts down by one and the channel stays active; else the
channel is inactive. ``open`` is reported when the channel turns active, ``close`` when it turns inactive.

Discriminator and correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the channel's previous beat (I0p, Q0p, I1p, Q1p), c_a = I0p Q0 - Q0p I0 and c_b = I1p Q1 - Q1p I1 are the phase
steps over one symbol at the two sample phases. Each phase has its own decision (d_a = 1 when c_a > 0, d_b = 1 when
c_b > 0) and its own 64-symbol history, because a single decision from c_a + c_b is blind when the samples sit a quarter
symbol from the symbol edges. Each history shifts right with its decision entering at bit 63, so after 64 beats bit 0 holds
the oldest decision. Code k matches when it is enabled and popcount(h' xor code_k) is at most the largest distance of
``CODE_CFG`` in either history; code 0 wins when both codes match. Histories and previous beat start at zero.

The correlator works without offset correction, which limits it to carrier offsets of about 40 kHz at every sample timing.

CORDIC
~~~~~~

Vectoring mode, 12 iterations, one per pipeline stage. For a sample (I, Q): if I < 0 then x = -I, y = -Q and z = 32768,
else x = I, y = Q and z = 0. Then x and y are scaled by 16 (14-bit signed). Iteration i (0 to 11), with the angles
a_i = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5: if y >= 0 then x += y >>> i, y -= x >>> i, z += a_i, else
x -= y >>> i, y += x >>> i, z -= a_i, where both updates use the old x and y. The phase is z after iteration 11.

Estimates (pass 1)
~~~~~~~~~~~~~~~~~~

Sample k (0 to N - 1) is burst sample P + k with phase phi_k. For k >= 1, delta_k = phi_k - phi_(k-1) as a signed 16-bit
number. Both estimates use only k from 1 to M = min(N - 1, 252), that is the access code and the header, because the
large phase steps of an EDR payload would pull both of them away. E_p is the sum of abs(delta_k) over those k with
k mod 2 = p (abs(-32768) = 32768). The timing phase is p* = 1 when E_1 > E_0, else 0.

The access code and header do not have as many ones as zeros, so a plain mean of the steps is pulled towards the more
frequent frequency by up to about 17 kHz. The offset is therefore the midpoint of the two step clusters. The clusters take
only the steps with k mod 2 = p*, the ones that lie inside a symbol. The steps of the other phase straddle symbol edges,
and a quarter symbol off they sit near the offset itself and drag the cluster means towards it. Over the n steps of
phase p*, S is the sum of delta_k, S_pos and n_pos are the sum and count of the delta_k above zero, and S_neg and n_neg
those of the others. With R_pos = floor(2^24 / n_pos) and R_neg = floor(2^24 / n_neg), the offset is
f = (S_pos x R_pos + S_neg x R_neg) >>> 25, a signed 16-bit number. When n_pos or n_neg is zero, f = (S x R) >>> 24 with
R = floor(2^24 / n). f is 0 when n is zero, which includes N < 2.

p* is known only at the end of pass 1, so the estimator keeps S_pos, S_neg, n_pos and n_neg for both phases and picks one
set once the window is complete.

Offset removal and slicing (pass 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase accumulator starts at a_0 = 0 and adds f each sample (a_k = a_(k-1) + f). The corrected phase is
psi_k = phi_k - a_k. Symbol j uses sample k_j = 2j + 2 - p*, for all j with k_j <= N - 1 (J symbols in all).

* GFSK bit: b_j = 1 when psi_(k_j) - psi_(k_j - 1), as a signed 16-bit number, is above zero.
* DPSK phases: three phases of symbol j, a quarter symbol apart across the step that lies inside the symbol. The
  ends are theta0_j = psi_(k_j - 1) and theta2_j = psi_(k_j). The middle one is the phase of a sample interpolated
  halfway between them. With z_k = (I_k, Q_k) for 0 <= k <= N - 1 and z_k = 0 outside the burst,
  m_j = (-3 z_(k_j - 2) + 19 z_(k_j - 1) + 19 z_(k_j) - 3 z_(k_j + 1)) >>> 1 for I and Q alike, which is 16 times the
  interpolated sample. m_j enters the CORDIC iterations at that scale (x and y are m_j, not 16 times the input), and
  with mu_j its phase, theta1_j = mu_j - a_(k_j - 1) - (f >>> 1).
* DPSK steps (j >= 1): the turn dc_j = (thetac_j - thetac_(j-1)) mod 2^16 for c = 0, 1, 2. Candidates 3 and 4 lie
  halfway between candidates 0 and 1 and between 1 and 2, and are formed from the 10-bit turns Dc_j = dc_j >> 6:
  D3_j = (D0_j + (w(D1_j - D0_j) >>> 1)) mod 2^10 and D4_j = (D1_j + (w(D2_j - D1_j) >>> 1)) mod 2^10, where w(x) is
  x mod 2^10 as a signed 10-bit number, and d3_j = 2^6 D3_j, d4_j = 2^6 D4_j. For each of the five candidates,
  qc_j = ((dc_j + 4096) mod 2^16) >> 13, 3 bits, the step rounded to units of pi/4. For j = 0, dc_0 and qc_0 are 0.
* DPSK quadrants (j >= 1): uc_j = 2 (dc_j >> 14) + 1, the odd code of the quarter turn that holds the step. These are
  the pi/4-DQPSK decisions, with edges at 0, 90 and 180 degrees, so a symbol keeps its full margin of 45 degrees, where
  the rounding to pi/4 leaves only 22.5.

In time order the candidates are 0, 3, 1, 4 and 2, an eighth of a symbol apart, so one of them lies within about a
sixteenth of a symbol of the symbol centre. EDR detection chooses it.

The interpolator's taps suit the roll-off of 0.4 at two samples a symbol better than the cubic Lagrange taps
(-1, 9, 9, -1)/16, whose midpoint is off by up to 8 degrees a step in clean 8DPSK. Because tap k_j + 1 of the last
symbol at p* = 1 lies past the burst, that symbol's midpoint is taken one cycle after the last sample pair.

Sync alignment
~~~~~~~~~~~~~~

For o = 2 to 6, D_o = popcount(b_o ... b_(o+63) xor code), with the job's matched sync word (b_o against bit 0). The offset
o* has the least D_o; ties go to the o nearest 4, then to the lower o. Symbols that do not exist count as mismatches. Record
symbol r is symbol j = o* + r. The header is record symbols 68 to 121.

EDR detection
~~~~~~~~~~~~~

For t in the order 127, 126, 128, the candidate reference symbol is record symbol t. For each of the phase candidates
c = 0, 1 and 2, m_c counts the i from 1 to 10 for which qc(t + i) differs from s_i of ``DPSK_SYNC``. A sync step past
the record's end counts as a mismatch, and n_dpsk is then 0. The position t matches when the least m_c is at most one.
The first t that matches makes the record EDR, with GFSK symbols 0 to 121 and DPSK symbols q = qc*(r) for record
symbols r from t + 11 to the last. Without a match the record is basic rate and every record symbol is a GFSK symbol.

c* is taken from the timing of the sync tone. The standard sync word alternates steps of 5 and 3 (135 degrees either
way), and
a raised-cosine pulse turns such a sequence into a tone at half the symbol rate. On that tone the inside step of a
symbol, counted with the sign of the sync step that follows it, falls from +67.5 degrees with the centre at sample
k_j - 1 through zero a quarter symbol later to -67.5 degrees at sample k_j. With g(r) = psi_(k_j) - psi_(k_j - 1) as a
signed 16-bit number for record symbol r (j = o* + r), the tone sum of position t is

    S = sum over i = 3 to 6 of sign(s_(i+1)) x (g(t + i) >>> 6)

in units of 2^6, where sign(s) is +1 for s = 1 to 3, -1 for s = 5 to 7 and 0 for s = 0 or 4. A symbol past the
record's end adds nothing. The window leaves out the first two sync symbols, which the constant guard phase before the
reference pulls, and ends well before the payload, which pulls the last ones. S of the matching t gives c*:

=====================  ================================  ==========
S                      symbol centre after k_j - 1       c*
=====================  ================================  ==========
S >= 445               below 9/128 symbol                0
132 <= S < 445         9/128 to 23/128 symbol            3
-132 <= S < 132        23/128 to 41/128 symbol           1
-445 <= S < -132       41/128 to 55/128 symbol           4
S < -445               above 55/128 symbol               2
=====================  ================================  ==========

Each candidate is taken within 7/128 of a symbol of its own timing, not within 1/16, because the averaged candidates
are not as good as a phase at the same timing. The bounds assume the standard alternating DPSK sync word, which is the
reset value of ``DPSK_SYNC``. Another word still finds t, but its S is biased, and c* can then be an eighth of a symbol
off the centre. The sync step errors of the candidates would not do instead of S, because near the centre they differ
by less than a degree a step.

The counts in words 0 and 2 follow: n_gfsk = 122 or J - o*, n_dpsk = J - o* - t - 11 or 0. Word 2 also carries n_even, the number
of steps among the first min(n_dpsk, 42) DPSK symbols of the record that lie within pi/16 of a multiple of pi/2
(((dc* + 2048) mod 2^14) < 4096). It tells 8DPSK, where about half the steps lie there, from pi/4-DQPSK, whose steps
would have to be more than 33.75 degrees off to land there, when the header alone cannot. Words 0 to 2 wait until those
symbols are decided.

n_even is always counted from the turns dc*, but the DPSK symbols of the record follow the rate evidence of "Header
check": they are the qc*(r) at 3 Mb/s and the quadrants uc*(r) at 2 Mb/s. The record format stays the same, with the 2 Mb/s symbols
as the codes 1, 3, 5 and 7.

Header check
~~~~~~~~~~~~

The 54 header symbols give 18 bits by majority of each group of three (bit n from symbols 3n, 3n + 1 and 3n + 2). For a seed
c (0 to 63) the whitening register w (7 bits) starts at {1, c}, that is w[6] = 1 and w[5:0] = c. For each header bit in order
the whitening bit is w[6], and the register steps to {w[5:4], w[3] xor w[6], w[2:0], w[6]}. De-whitened bits u_0 to u_17 are
LT_ADDR (u_0 to u_2, u_0 its bit 0), TYPE (u_3 to u_6), FLOW (u_7), ARQN (u_8), SEQN (u_9) and the received HEC (u_10 to
u_17, u_10 its bit 7). The HEC register r starts at the UAP; for each of u_0 to u_9 the feedback is u xor r[7], r shifts
left by one, and r is XORed with A7 (hex) when the feedback is 1. The seed passes when r equals the received HEC.

Seeds c and c xor 63 always pass together, because the difference of their whitening sequences is itself a header with a
valid HEC, and their TYPEs differ. For an EDR record the symbols settle it: the evidence is 3 Mb/s when
8 n_even >= min(n_dpsk, 42), else 2 Mb/s. The threshold is an eighth of the window because random 8DPSK data can put as
few as 10 of 42 steps on an axis, while a 2 Mb/s step must be more than 33.75 degrees off to count at all. The checker
reports the lowest passing seed whose TYPE has the rate of the evidence, and when there is none, or the record is basic
rate, the lowest passing seed. With no passing seed, the fields of seed 0 are reported and the HEC flag is 0. A basic-rate
record therefore has two equally valid seeds and TYPEs, of which the host keeps the one that fits the clock of the link.

Symbol mapping
~~~~~~~~~~~~~~

An EDR record has rate 2 Mb/s for TYPE 4, 6, A, C or E, and 3 Mb/s for TYPE 7, 8, B, D or F. Any other TYPE, and a failed
HEC, give rate 3 (unknown), and the phase steps pass unchanged. The tables give the field value for each phase step q. The
first bit on air is bit 0 of the field, so the 8DPSK symbol 011 (on air in that order, pi/2) is the value 6, and the
pi/4-DQPSK symbol 01 (3 pi/4) is the value 2.

=====  ===  ===  ===  ===  ===  ===  ===  ===
q      0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
3M     0    4    6    2    3    7    5    1
2M     0    0    2    2    3    3    1    1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The partition has already quantized the steps at the rate of its evidence, which the reported TYPE normally shares. When
no passing seed has that rate, the checker reports a TYPE of the other rate, and the table of that rate is applied to
steps that were not quantized for it. With 2 Mb/s evidence and a 3 Mb/s TYPE the payload bits are wrong. With 3 Mb/s
evidence and a 2 Mb/s TYPE they have only the 22.5-degree margin of the rounding to pi/4.

Capacity and throughput
-----------------------

At L lanes a pass over N samples takes about N/L cycles plus at most one word. At 2 lanes a 5,742-sample packet has 1,437
words at most, 2,874 cycles a pass, and the longest job that the allocator closes (N = 5,760) has 1,441 words, 2,882
cycles a pass. The re-read is the two passes over the burst. Its time runs from the first read request to the job's last
corrected phase, as the ``REREAD`` register counts it, and the record's transfer to the merger comes after it and is not
part of it. The budget of 5,800 cycles splits as follows for the longest job:

==========================================  ========
part                                        cycles
==========================================  ========
pass 1 reads                                2,882
pass 2 reads                                2,882
read latency (edge 0 to edge 5)             5
CORDIC pipeline                             14
slicing and packing of the last symbol      5
reserve                                     12
total                                       5,800
==========================================  ========

The last symbol of a job at p* = 1 leaves the slicer one cycle later than its corrected phase would allow, because its
midpoint waits for the cycle after the last sample pair. That cycle is counted in the slicing row and taken from the
reserve. The workload run of rel-4 measured 5,781 cycles for its five-slot packets. A 136-word record took 154 cycles from its last
write to its last word in bench run ``edr``, including one restart while the merger checked the header, and records of
partitions that finish together leave one after another through the merger. The demodulator takes its next job only
once its record has left, which holds that job's start but not its re-read time.

The sustained workload is defined on every partition: four channels with traffic for at least 8 ms, two with five-slot
packets (5,742 samples), one with three-slot and one with one-slot packets, each with its own slot phase, while other
channels show energy without an access code. At the worst instant the stored bursts hold 46 + 46 + 26 + 7 = 125 pages,
and unconfirmed bursts share the other 3 or are taken back. Each channel's record leaves before its next packet opens,
so the packets hold at most four descriptors, and a packet is refused only when energy on other channels holds the other
eight with none of its bursts past burst beat 96. Two five-slot and two three-slot bursts that end together need
18,188 samples, more than the 16,384 of the buffer, which is a limit of the capacity. Once the map is empty and no
unconfirmed burst is left to take back, every burst that needs a page is closed, cut and flagged when it needs it, so all
four bursts of that case can be cut.

Sizes
-----

The architecture estimated 18,000 cells for a partition and 14,000 for the top, about 86,000 in all. The design as built
at the current RTL is larger in the partitions and smaller at the top. Cells are counted in the final netlists, in the
classes that the flow's instance names give them, the partition from run ``rel-6`` (commit 196ff87) and the top from
``rel-5`` (commit d5c8b5b, the last top of the current RTL that was routed to the end). The top's flip-flops are
counted in rel-6's synthesis netlist, of the same RTL:

==========================================  ==============  ==============  ==============
cells                                       ``btrx_part``   ``btrx_top``    all levels
==========================================  ==============  ==============  ==============
logic, buffers and ties aside               44,516          7,829           185,893
flip-flops among them                       13,398          2,859           56,451
placement and timing buffers                7,877           1,720           33,228
clock buffers and clock-tree delay cells    4,371           1,008           18,492
hold cells                                  899             976             4,572
tie cells                                   9,001           2,471           38,475
placed standard cells in all                66,664          14,004          280,660
SRAMs                                       5               none            20
==========================================  ==============  ==============  ==============

We therefore plan each partition at 44,500 cells and the top at 7,800, about 186,000 in all, against the architecture's
86,000. The partitions account for the difference. A partition holds 13,398 flip-flops where the architecture counted
about 5,600, and the unit breakdown below shows where: the two correlator histories of each channel, the DPSK
candidates and the rate evidence came from the design review and were not in the estimate. The top's own units
synthesize to about 7,800 cells, below their estimate of 14,000, which gave no split by unit to compare with. The
specification's planned sizes (36,000 and 28,000 cells, at most 1.5 times that) are kept. The sign-off command counts
44,512 cells for the partition in rel-6 (limit 54,000), four fewer than the class count above.

Synthesis of each unit alone with the kit's Liberty and the default
mapping of Yosys, which gives fewer cells than the flow's script, breaks it down as follows.

======================================  ==========  ==========  ============================================
unit                                    cells       flops       main cost
======================================  ==========  ==========  ============================================
front end (``btrx_front``)              9,700       4,580       two 64-symbol histories for each channel
burst buffer (``btrx_buffer``)          12,565      4,301       next-page table, 12 descriptors, bank queues
demodulator core (``btrx_demod``)       8,626       1,570       two CORDIC lanes, estimator, read sequencer
slicer and record packer                9,671       1,950       symbol store, DPSK candidates, buffer
registers (``btrx_part_cfg``)           1,306       559         shadow and active access codes, counters
======================================  ==========  ==========  ============================================

``CORDIC_LANES`` stays at 2. One lane would save about 3,200 cells but needs about 11,500 cycles for the re-read of a
5,742-sample packet, over the 5,800 allowed. Four lanes add about 6,800 cells.

Floorplan
---------

The partition outline follows from 53% utilization of (standard cells + macros) over the core. Standard cells take
1.34 mm2 after global placement (scan flops, clock gates and placement buffers included) and the five macros 1.149 mm2,
so the core must hold at least 4.69 mm2. The partition is 3,218.9 x 1,512.0 um, with a core of 6,690 sites of 0.48 um by
398 rows of 3.78 um (4.83 mm2), where the placed design reaches 51.5%. The die follows as two partitions, a 48 um channel
and 19.2 um margins east-west (6,524.2 um), and two partitions, the 200.3 um spine and 18.9 um margins north-south
(3,262.1 um), which is 2.00 to 1.

Utilization is measured on the placed partition, before the clock tree and the timing repair of later stages, which add
about five points (56.4% after routing in run part-1).

The RTL is frozen at commit ec530b4, with the fixes of DR-16 and DR-19 to DR-20; run ``rel-1`` in ``runs/`` builds it
through both levels and the sign-off command. The outline above is frozen with it: partition
3,218.88 x 1,512.00 um, die 6,524.16 x 3,262.14 um. Later RTL changes need a reason from a report, a review finding or a
failing test, and are listed in ``runs/``. Seven followed at first: the fixes of DR-17 and DR-18, the configuration decoder's
registered address (``rel-3``), a reset on the demodulator's ``last_sample`` and the estimator's ``last_phase`` for the
partition's rtl check (``eco-2``), the fixes of DR-21 (``case_carry``) and DR-22 (``case_shortage``), and registered
selects for the configuration decoder's slot clock gates for the top's setup path of ``rel-4`` (``rel-5``). The mends
of six faults found by driving both levels against the packets sent followed (``rel-9``): the interpolated DPSK
candidates and the rate evidence (``case_centre``), the pre-trigger copies of more than five bursts a round
(``case_copies``), the job's matched sync word (``case_word``), opens beside young unconfirmed bursts
(``case_young``), a core reset of any width (``case_pulse``), and FIFO rows clocked only when written. They grow the
placed partition from 51.5% to about 57% in the frozen outline, over the 53% of the specification. The choice of c*
from the sync tone among five DPSK candidates came next (``model-3``), for the 8DPSK steps that the three candidates
lost at a symbol centre 0.1375 symbol after a sample. Each run builds the RTL of its time with the same outline.

Inside ``btrx_part`` (R0 view), banks 0 to 2 sit along the north edge with their pins facing south, and bank 3 and the ring
sit along the south (spine) edge at the west end, mirrored so that their pins face north. The logic band between the
strips is about 830 um high. Every partition pin lies on the south edge east of the ring, so the four partitions' pins meet
near the die centre. Keep-outs of 20 um surround each macro, 10 um on its pin edge where the bank registers sit.

Clocks
------

Both levels build their trees with repeaters every 250 um, clusters of at most 8 sinks (the kit's fanout limit) and
clock wires on Metal4 and above. Inside ``btrx_part`` each SRAM's clock pin is moved up its own branch of the tree to
the net that comes nearest 0.5 ns ahead of its bank registers. The partition's flip-flops are clocked 1.85 to 2.38 ns after its clock pin at the slow corner
(run ``rel-3``), inside the budget of 2.8 ns.

At the top, ``clk_core`` enters at the northwest corner and a trunk of seven buf_16 every 800 um takes it down the west
margin and along the spine to the die centre. There each partition pin gets its own buffer beside the pin, and the
top's registers hang on a root of their own behind a chain of delay buffers. The flat budget is 5.1 ns of insertion and
0.7 ns of spread over every flip-flop at the slow corner, so the top's registers must be clocked inside the partitions'
window of about 0.54 ns.

The tree step sizes the chain on placement estimates. The ECO round then reads the extracted wires at the sign-off
corners, delays each gated branch of the top to within 50 ps of the top's free registers, and cuts or grows the chain
until the top's window is centred on the partitions', which it takes from the pin arrivals and the partition's latency
file. The partition's views and latency file are written with a buf_16 on its inputs, as the top drives the clock pin.

Verification
------------

The testbench ``tb/btrx_tb.sv`` drives ``btrx_top`` from its ports only. The reference model (``model/btrx_model.py``)
generates stimulus and expected records into ``tests/cases/``. Runs, short ones first:

================  ============================================================================================
run               what it checks
================  ============================================================================================
``smoke``         register access, one basic-rate packet on one channel, record against the model
``edr``           directed 2-DH5 and 3-DH5 packets at full length, bit-exact
``ring``          triggers on channels 78 and 60, copied pre-trigger samples against the model
``config``        access code change during traffic, queued records keep their UAP
``reset_smp``     ``rst_smp_n`` alone in mid-traffic, a beat in the first cycle after release
``reset_core``    ``rst_core_n`` alone in mid-traffic, a command in the first cycle after release
``backpressure``  long ``rec_ready`` low across a wrap of the low time bits, stamps and stale flag
``overfill``      two five-slot and two three-slot bursts ending together in partitions 0 and 1, the right burst
                  cut and flagged
``workload``      the sustained workload for 8 ms with 320 energy-only bursts of 20 to 170 us on the other
                  channels, every packet's record, prints ``FIGURE reread_cycles`` and ``FIGURE lost_bursts``
``directed``      a sync word one error past the distance, an EDR sync one step off, ten open descriptors,
                  a record shorter than the estimator window, an unmodulated tail, a record held by the stall
``case_merge``,   chained cases of the second reading of the plan, each checked against the transmitted packet:
``case_noise``,   bursts closing together in two and four partitions (re-read at most 5,800 cycles), a packet
``case_gap``      opening beside four noise bursts, a thirteenth noise burst that finds every descriptor held by
                  twelve younger than burst beat 96, the allocator counters of those partitions, a sample reset in
                  the middle of a five-slot burst
``case_timing``,  one-slot packets with symbol edges in the middle of either phase's steps, 2 Mb/s steps off by up
``case_dqpsk``,   to 25 degrees, a 2-DH5 at +20 kHz and quarter-symbol timing
``case_quarter``
``case_margin``   after ``ring``: records of partition 0 that each rest on one decision, a correlator decision on
                  no turn at all at the largest distance, two sync offsets one mismatch each, a job shorter than
                  the estimator window, 2 Mb/s steps rounded onto a quadrant edge
``case_corners``  after ``directed``: a core reset shorter than a core period in loud traffic, a burst confirming
                  from the third place of the unconfirmed list, an EDR sync one step
                  off at t = 126, sample resets whose sweeps queue a job ahead of its pre-trigger copy and fill the
                  job queue with all 12 descriptors
``case_list``     after ``case_margin``: in partition 0, a burst confirming from the third place of four
                  unconfirmed ones, then an open while the other three are young, which must find room
``case_pending``  after ``reset_smp``: the sample reset of ``case_corners`` in partitions 1 to 3 in turn, each
                  sweep queueing a job while its pre-trigger copy is still pending behind two others
``case_held``     after ``case_pending``: the same sample reset in partition 0 behind three confirmed bursts
                  that are still open, so the queued job is on descriptor 9
``case_centre``   after ``edr``, against the transmitted packets: clean 3-DH packets with 600 8DPSK symbols at
                  symbol centres from 0 to 0.4 symbol after a sample, then in ``case_evidence`` 2-DH packets
                  with every step off by up to 25 degrees at 0.1 to 0.35, each with its own seed, TYPE, rate
                  and payload bits
``case_eighth``   after ``case_evidence``, against the transmitted packets: six clean 3-DH packets and three
                  2-DH packets with steps off by up to 25 degrees, at 0.1375 and 0.375 symbol after a sample,
                  where c* must take a candidate halfway between two of theta0, theta1 and theta2
``case_copies``   after ``case_corners``: ten bursts opening on their access code in one round of partition 0,
                  and seven opening together in round 24 after a sample reset in partition 2
``case_word``     after ``config``: code 0 rewritten with APPLY while a job of the old word waits for the
                  demodulator, the record aligned with the word that matched
``case_young``    after ``case_list``: a one-slot packet opening beside four energy-only bursts younger than
                  burst beat 96, stored, with ``NO_DESC`` and ``NO_BURST`` at 0
``case_pulse``    after ``reset_core``: core resets of 1.37 to 1.63 ns placed between the clock edges, after which
                  the time counter runs and later packets give their records
``case_errors``   after ``case_young``: in partition 0, sync words sent with three and four bits wrong and
                  sampled on the symbol edges, so that only the a-phase history finds them within the distance of 6
``case_groups``   after ``case_word``: in partition 2, a word 35 bits off code 1's sync word, all of them in its
                  first 42 bits on air, sent on the symbol edges of either phase, which confirms no burst
``case_late``     after ``smoke``: twelve packets in partition 1 whose energy rises on their access code, so
                  that every descriptor holds one and each record starts in the pre-trigger beats
``case_spent``    after ``case_pulse``: twelve energy-only bursts in partition 2, all past burst beat 96 when
                  a packet opens, so the oldest gives way with both pages and the map is full again at the end
``case_order``    after ``case_held``: in partition 1, two spent unconfirmed bursts among ten confirmed ones when
                  a packet opens, the younger of them in a place that the older opened before, so the older
                  gives way and the younger confirms later
``case_steps``    after ``case_copies``: 3-DH packets in partitions 0, 2 and 3 with every step off by up to
                  24 degrees at five symbol timings, partition 3 with a DPSK sync sequence of its own, the
                  records held to the model, because the candidates differ near the rounding edges
``case_axis``     after ``case_groups``: clean 3-DH packets in partition 2 whose first DPSK symbols lie on an
                  axis or between axes, with the DPSK sync at t = 127 and 126 and candidates 0, 1 and 2 each
                  picked, so that ``n_even`` depends on the first one or two symbols
``case_limit``    after ``case_axis``: in partition 0, code 1's sync word found in the b-phase history alone,
                  two words at the distance of 6 with sync bit 54 right and two one past it with sync bit 44
                  wrong, so only the first two confirm
``case_lower``    after ``case_spent``: the give-way of ``case_order`` in partition 0, with the older spent
                  burst on descriptor 2 and the younger on descriptor 0
``case_lone``     after ``case_late``: in partition 0, a carrier with code 0's access code whose steps of odd k
                  in the estimate window are all negative but one, so the positive cluster holds one step
================  ============================================================================================
