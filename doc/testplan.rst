.. ------------------------------------------------------------------
.. testplan.rst : top-level testbench runs and their status
.. ------------------------------------------------------------------

=========================
Cockle-DDE Test Plan
=========================

1 Testbench
===========

The top-level testbench ``cockle_dde_tb`` drives ``cockle_dde`` at its
ports only and is written from the Cockle-DDE Interface. It is built
with Verilator (``--binary --timing``) by ``make bench``, which runs
every entry of ``bench.plusargs`` in ``design.json`` and prints
``N passed, N failed``. The run is chosen with ``+test=NAME``, and
``+seed=N`` changes the random choices. ``+egress_members=MASK`` (hex)
sets the egress group of the store_full run, which is all eight members
unless given. core_clk takes the period of
``+period_ns`` and cfg_clk toggles on every rising edge of core_clk, so
both come from one timing loop with their rising edges aligned.
scan_clk is held, and ``scan_en`` is 0. ``test_mode`` is 0 except in
one phase of the resets run.

The bench contains these parts:

* An encoder builds the group stream from a queue of frames: core
  headers, payload areas scrambled with x^43 + 1 and idle frames
  between them. The stream is cut into rounds and sent as member words,
  one burst of one word per member per round, at one word per 3.1
  cycles on average. In burst mode a bucket that has run dry must fill
  again before the next round, and the rounds of a burst start a set
  number of cycles apart. Each member starts at word 0 of a multiframe
  after its own lag, which gives the differential delay. Each run names a
  different member to start last, so that every member sets the
  alignment wait in some run.
* The slot requester asks for each enabled egress member once per
  round in a new random order, at the ingress rate, at one request per
  cycle, or from a script. Every answer is checked for ``eg_valid`` at
  exactly L = 4 cycles, and words of zero for members that are not
  enabled.
* The egress decoder rebuilds the group stream from the member words
  with ``EGRESS_SQ``, delineates it, descrambles it and compares every
  frame byte for byte with the frame that was sent. A frame is found by
  a tag that the encoder places behind its headers. While only idle
  frames flow, the bytes of words discarded by a closed round are known,
  so every byte that the mapper does receive is still checked.
* The reference model (``cdde_ref_pkg``) classifies each frame by
  interface Table 2, keeps the flow queues with the hold slot, the ring
  for runs in which nothing leaves, and every counter.
* An AXI4-Lite master offers address and data together or apart,
  holds back ``bready`` and ``rready``, and a monitor fails any
  response that answers no accepted request or changes before it is
  taken.

Every input holds its value from time 0, with both resets asserted. In
the gate-level simulations every flop and memory starts at ones or at
random values. A flop whose reset pin is low from the start sees no
falling edge and clears only at its next clock edge, and the
edge-aligned reset copies follow one edge later. No output is therefore
judged until its reset has been low at two rising edges of its own
clock. The AXI monitor waits for ``cfg_rst_n``, and the slot answers,
the egress decoder and the ``scan_out`` check wait for ``core_rst_n``.
From then on the checks of Table 1 hold, during that first reset as
well as in every later one, and a run in which either reset never
acted fails.

Every frame carries the cycles at which its first and last ingress
rounds were complete, and the cycles at which the rounds four positions
later were complete, since a round is read only then (interface 3.3).
From these the bench takes the earliest due cycle (first round plus
four, plus the delay) and the latest due cycle (interface 5.1: first
word's round plus four, plus 64 cycles, plus the delay, and no earlier
than the last round plus four, plus 64 cycles).

2 Checks
========

The checks made in every run are given in Table 1.

.. table:: Table 1. Checks

   ==========================  ===============================================================
   Check                       Rule
   ==========================  ===============================================================
   Frame content               PLI and every payload-area byte equal to the frame sent
   Frame set                   Every accepted frame leaves once, no dropped frame leaves
   Flow order                  Arrival order within a flow, the held frame after its K later
                               frames or its hold limit and never ahead of an earlier frame
   Earliest release            Core header at egress no earlier than the earliest due cycle,
                               with the delay that applies to the frame, and the last ingress
                               round plus four
   Ring rule                   No frame starts behind an older frame that has not started
                               while the committed words from that frame on leave less than
                               its length plus 32 words free
   Release bound               See below
   Slot answers                ``eg_valid`` exactly 4 cycles after each accepted request and 0
                               otherwise, words of zero as interface Table 3 gives
   Counters                    Read when egress is quiet, after the round in progress has been
                               completed, and compared exactly
   AXI responses               OKAY unless the core was reset during the transfer, held until
                               taken, none without a request
   Outputs after reset         ``eg_valid`` 0 until the third edge after ``core_rst_n`` rises,
                               AXI ready and valid outputs 0 until the third edge of cfg_clk
                               after ``cfg_rst_n`` rises, ``scan_out`` 0
   ==========================  ===============================================================

The release bound follows interface 5.2: an eligible frame waits at
most for the frame or idle frame in progress and the two rounds held
ahead of the mapper. It is checked at every frame and idle frame that
starts at egress. The choice of the frame whose header is at stream
byte p is made no earlier than the first request of the round that
holds byte p - (4 rounds + 64 bytes), less 32 cycles for the release
check pipeline. No flow head that was due by its latest due cycle,
committed and allowed by the ring rule at that time may then be passed
over for an idle frame or for a newer frame. A frame is allowed by the
ring rule when it is the ring's oldest, or when the free space, counted
from the words of every frame whose first round is complete and the
frames that have wholly left in ring order, is at least its length in
words plus 32.

``IDLE_OUT`` counts the idle frames decoded, including those in rounds
closed by repeated requests, plus the idle frame with which the
decoder's hunt found the stream. The requester never closes a round
sooner than N cycles after it became current, so that no request finds
its round not yet built (interface Table 3). The idle_closes and
frame_closes runs close rounds as often as every N/2 cycles, the
fastest pace at which Table 3 still builds every round.

Two checks cover the stream generator beside frame ends. In
growth_short_frames, egress member 3 alone grows to all eight members
48 times while the mapper is in the middle of 40 stored frames of PLI
64 to 100, and the frame at the mapper ends in turn at bytes 0 to 51 of
the new layout. The mapper waits 32 to 60 cycles at a round boundary
before the write and then asks once a cycle, member 3 for the current
round and the two after it and then whole rounds of the new group. No
answer may be a word of zero (interface section 6.2 and Table 3), and
the group shrinks back to member 3 once the batch has left. In the
paced_closes and paced_pair runs, every frame of a batch stored before
the closes start is eligible, so a stored frame that follows idle
frames fails the run (interface section 5.2). The batch sent at the
ingress rate only prints its count. The paced_pair run stores 24
frames of PLI 64 to 700 for members 5 (sequence 1) and 6 (sequence 0)
and asks member 6 at every edge. By the release bound above, the first
header lies at most four rounds and 64 bytes after the first round
taken, so for B bytes of frames with their core headers ``FRAMES_OUT``
must count all 24 within 32 cycles after the mapper has taken
5 + (B + 64) / 8 rounds, rounded up.

A write to ``FLOW_DELAY`` applies from the next frame that becomes the
flow's head (interface section 5.2), which the ports do not show. The
bench logs every write from the cycle it is offered to the cycle its
response is taken. A frame becomes head no earlier than its arrival and
the earliest choice of the frame ahead of it in the flow, as the release
bound gives it, and no later than its own start and the later of that
frame's start and its own latest commit (interface section 5.1). A
write whose response came before this window applies to the frame, and
a write offered after it does not. For a write in between, the earliest
release takes the smaller of the old and the new delay and the release
bound the larger. In a flow with holding the window runs from the
frame's arrival to its start. The earliest choice is a bound only while
the mapper keeps asking, because a frame can be chosen while the mapper
waits. A run that writes a delay therefore lets the mapper take the
bytes held ahead after a wait before the write completes.

A held frame's release is possible from the moment its K-th later frame
could have been chosen, or its hold limit after its earliest arrival,
and certain once the K-th later frame has wholly left, or its hold limit
after its latest arrival. The hold slot is taken until the held frame
leaves (Cockle-DDE Queue Protocol Models, section 5.1). A hold decision
that falls within 200 cycles of the departure it depends on is reported
as a fault of the run itself.

3 Runs
======

The runs are given in Table 2. Each run starts with both resets held
for 20 cycles, reads ``FLOWS`` and ``ID``, writes its configuration,
waits for ``STATUS`` to show alignment and SYNC and then sends a
64-bit frame of PLI 8, which is dropped for its length and brings the
descrambler's history in step with the encoder.

.. table:: Table 2. Runs

   ====================  ===================================================================================
   Run                   Content
   ====================  ===================================================================================
   workload              Eight members with lags up to 120 words, eight flows at delays from 0 to 100 us,
                         a fixed cycle of 24 frames of 64 to 1518 and 2000 bytes back to back, egress at
                         the ingress rate.
                         Prints ``RING_PEAK`` and ``FIGURE egress_mbps``: core headers and payload of
                         whole data frames that leave between 100 us plus 3000 cycles after the start of
                         traffic and the end of the load, over the time from the first of them to the
                         last
   mixed_delays          1518-byte and 2000-byte frames at 100 us and full load for 200 us, zero drops
                         (DR-1). Flow A at 100 us for 100 us, then flow B at 0 us, zero drops (DR-5).
                         Then a light load of 72-byte frames at 100 us every 5 us, with two 1500-byte
                         frames of a 10 us flow among them, each of which must start within 1200 cycles
                         of its latest due cycle (interface section 5.2)
   release_burst         Member positions start in multiframe 4095 and wrap to 0. 110 short frames of
                         one flow stored while the mapper is idle, then released together at one
                         request per cycle while more frames join the queue (DR-10).
                         A second frame of a flow committed around the release of the first, over 24
                         lengths, and three 64-byte frames back to back (queue models 6.2 and 6.3)
   realign               Members 0, 2, 5 and 6. The most delayed member skips 41 words to the next
                         multiframe inside a 2000-byte frame: ``REALIGNMENTS``, ``DROP_CUT``, a new hunt
                         and traffic again. Then one word with a wrong sequence number inside idle
                         frames. At the end member 2 stops until the spread passes 187 words, stays silent
                         over three data frames and rejoins 189 words behind the newest member over
                         three more. ``STATUS`` must show the group unaligned in HUNT throughout,
                         ``REALIGNMENTS`` must rise by one and no frame counter may move. Two
                         members on one sequence number, and then a sequence number of 8, must show in
                         ``STATUS`` bit 3, which clears when the numbers are valid again
   header_errors         tHEC, eHEC, PTI, EXI, PLI 2001, 63, 3 and 1, a disabled flow, flow FLOWS, 33 and
                         255, each between good frames. cHEC faults in SYNC, then in PRESYNC and in HUNT.
                         Words of members that are not enabled are mixed in
   store_full            Three ingress members. Eight 2000-byte frames, a 2000-byte frame that meets the
                         full ring, a 384-byte frame that fills it to 2048 words and a 64-byte frame that
                         finds it full, then 257 frames of 64 bytes for 256 descriptors. ``RING_LEVEL``,
                         ``RING_PEAK`` and its clear, ``DROP_SPACE``, then traffic again.
                         Last, 5000 cycles of rounds in bursts with slots five cycles apart, which
                         leaves the transposer's last emit of a round and the first of the next three
                         cycles apart, then 5000 cycles of bursts with no gap, which keep it emitting
                         in every cycle, both at the ingress rate limit on average and with every frame
                         compared at egress (DR-22)
   hold                  One frame in three held behind two later ones, a quiet flow released at its limit
                         twice with ``RING_LEVEL`` read while its frame is held, a limit shorter than K later frames, two frames of which the second expires
                         before the first is due (queue model 6.4), a frame held behind two later
                         frames 10 us apart at 20 us with a 60 us limit, which must leave after both
                         while the first leaves within 1200 cycles of its latest due cycle (DR-17).
                         A held frame of flow 7 at its limit while the oldest frame of a slow flow pins
                         1972 words: with 20 words (56 free, 52 needed) it must start within 1200 cycles
                         of its limit, with 24 words (52 free, 56 needed) not ahead of the oldest frame.
                         Last, holding at full load and 100 us, beyond the 79.8 us bound, where drops
                         are the known limit
   registers             Reset values, every writable bit of every register, byte strobes, read-only
                         registers and counters, addresses with no register, flows beyond ``FLOWS``, the
                         low address bits ignored, the time base, address and data offered apart, held responses, a read and a write
                         offered in one cycle (write first)
   slot_orders           Random order in every round at the ingress rate and at one request per cycle,
                         five-member ingress and egress groups, 60 rounds with repeated members that
                         close them and members that are not enabled, 18 directed closes with gaps of 0
                         to 2 cycles and one member closing rounds in two cycles in a row, each checked
                         on its own, and egress disabled
   egress_layout         Eight members at sequence numbers in member order, one frame of PLI 1200 at a
                         time with a delay of 100 cycles, a request in each cycle with a chance of 0.3.
                         The mapper stops with 2 to 5 members of a round asked, and 10 cycles later a new
                         ``EGRESS_MEMBERS`` and ``EGRESS_SQ`` are written (members 4 to 7, then a new order
                         alone, random groups and last one member). The rest of that round and the next
                         two are asked in the old layout and later rounds in the new one (interface
                         section 6.2), with no word of zero, ``SLOT_ERRORS`` 0 and the frame intact
   single_member         Egress member 1 alone, asked in every cycle, eight ingress members, delay 0. 400
                         pairs of frames of PLI 69 + 8k back to back, a long frame and then a short one
                         that is committed about 45 cycles before the long one ends at egress, where the
                         long frame's last byte takes a flush unit of its own. Every request must be
                         answered with the member's word, with ``SLOT_ERRORS`` 0 and every frame intact
                         (interface Table 3)
   stored_frames         Seven egress members asked in every cycle, delay 0. Three times, about 9,000
                         bytes of frames of PLI 64 to 700 are stored with ``CONTROL`` = 1 and sent after
                         ``CONTROL`` = 3, with no idle frame between two of the stored frames (interface
                         section 5.2)
   resets                cfg reset alone in traffic with a read offered from the first cycle after it, core
                         reset alone in traffic with requests at the second and third edge after it, a read
                         offered during a core reset, then traffic again. Last, with ``test_mode`` 1
                         and ``scan_en`` 0, a register written and read back, a core reset and its
                         reset value read, and a read offered as ``core_rst_n`` falls in the cycle
                         before a cfg_clk edge, which must see ``s_axi_arready`` low after that edge
                         and be answered OKAY with the reset value once the reset ends
   reset_sweep           From a random configuration in traffic, resets of 16 cycles (cfg alone, core alone,
                         both) asserted at 24 offsets from the start of a write and of a read. The register
                         must hold the new value exactly when the write was accepted before a cfg reset,
                         0 after a core reset unless the write was accepted after it, and a read answered
                         with SLVERR must return 0 (interface Table 6)
   time_wrap             Egress stopped and ingress idle for 2^20 + 200 cycles with two flow 0 frames and
                         later frames stored and a flow 0 frame cut off after its first words, then the
                         order flow 0, flow 0, later flows, and the cut-off frame ahead of a later flow 1
                         frame (queue model 6.1, DR-7)
   ingress_pause         Eight members with ``in_sq`` m for member m. In two frames of PLI 1500, once every
                         member has sent the words of the first 700 payload bytes, ``CONTROL`` is written
                         2, and 3 again 500 to 1000 and 2000 to 3000 cycles later while the framer keeps
                         sending. The frame must be counted in ``DROP_CUT`` and never stored or sent, one
                         realignment is counted for each pause, ``HEC_ERRORS`` stays 0, and the frames
                         after the new hunt must arrive intact
   member_bursts         Members 4 and 5 (``+ingress_members=30``, the default) with lags of 187 and 0
                         words (``+member_lag``), members 0 to 3 and all eight, lags falling with the
                         member index and words sent in member order. Three times 6000 silent cycles,
                         then one word a cycle until every member has sent 300, with frames of PLI 64 to
                         400 at a delay of 1500 and idle frames between them, and egress at one request
                         per cycle. No member buffer overrun (the aligner's own assertion), and every
                         frame must start within its latest due cycle, or the end of the frame before it,
                         plus the idle pair, three egress rounds, L and 32 cycles (interface sections 5.1
                         and 5.2). Each silence starts 16 rounds after the last frame and its alignment
                         wait, because the interface does not bound the commit of a frame whose stream
                         stops right behind it
   egress_growth         Eight ingress members with ``in_sq`` m for member m, frames of PLI 64 to 1500 at
                         the ingress rate, delay 0, and egress member 5 alone at first. 72 trials enlarge
                         the egress group: 1 to 8 members (member 5 to all eight in member order), 1 to 5,
                         2 to 8 and 1 to 2 twice each, then every growth from 1 to 7 members to a larger
                         group, each at one request a cycle and at a chance of 0.5 a cycle. The mapper
                         stops at a round boundary while the frame at the mapper reaches past the first
                         two rounds of the new layout. ``EGRESS_SQ`` and then ``EGRESS_MEMBERS`` are
                         written 32 cycles after the last request (32 to 60 at the chance of 0.5), the
                         current round and the next two are asked in the old layout and later rounds in
                         the new one (interface section 6.2). Every word must be answered, with
                         ``SLOT_ERRORS`` 0 and the frame intact. The smaller group between two trials is
                         written in the same way
   idle_closes           Eight members at sequence numbers in member order and no frame stored, so every
                         round holds N idle frames. From a round boundary member 0 is asked every 5, 7, 4
                         and 8 cycles, 507, 355, 500 and 300 times, each request after the first closing
                         the round, and then the other members of the last round. Read 32 cycles after
                         the last request and again after 60, ``IDLE_OUT`` must have risen by N for every
                         round taken (interface section 6.2). Then groups of five and of two members,
                         closed every 3 cycles and every cycle
   frame_closes          As idle_closes, with about 9,000 bytes of frames of PLI 64 to 700 stored while
                         the mapper waits. Member 0 then closes every round, every 5 cycles and for a
                         second batch every 4 (N/2, interface Table 3), until the rounds taken hold every
                         frame's last byte. The decoder is off, every answer must be a word of its round,
                         and 32 cycles after the last request ``FRAMES_OUT`` and ``FLOW_FRAMES_OUT`` must
                         have counted every frame, with ``RING_LEVEL`` 0
   paced_closes          Eight ingress members, delay 0, and the egress group of ``+egress_members`` at
                         random sequence numbers, in ten runs with groups of 1 to 8 members. The member
                         at sequence number ``+closer_sq`` (0 by default) closes every round, one request
                         every (N + 1) / 2 cycles (interface Table 3). Five batches of about 12,000 bytes
                         are stored in full before the closes start, with PLI 64 to 72, 8k+1 to 8k+3,
                         8k+4, 8k+5 to 8k+7 and 8k (one frame in four up to PLI 2000, the others up to
                         320), and a sixth batch of every pattern is sent at the ingress rate while the
                         closes go on. The closes last until ``RING_LEVEL`` reads 0 and the rounds held
                         ahead are taken. Every answered byte must match the stream that the model gives
                         (core headers, payload scrambled from the history of every earlier frame, idle
                         frames between frames), no answer may be a word of zero, and after each batch
                         ``SLOT_ERRORS``, ``FRAMES_OUT``, ``FLOW_FRAMES_OUT`` and ``RING_LEVEL`` 0 are
                         checked. A stored frame that follows idle frames fails the run, and the batch
                         sent at the ingress rate prints its count. Four more runs give flow 0 a delay
                         (``+flow_delay`` of 1, 9 or 50 cycles), so that each new head waits for its
                         timestamp read
   paced_pair            Members 5 and 6 of eight, delay 0, 24 frames of PLI 64 to 700 stored, then member
                         6 asked at every edge. No stored frame may follow idle frames, and
                         ``FRAMES_OUT`` must count all 24 within the rounds that the release bound allows
   growth_short_frames   Member 3 alone grows to all eight members 48 times, each time in the middle of
                         40 stored frames of PLI 64 to 100, with the write 32 to 60 cycles after the last
                         request and then one request a cycle. No answer may be a word of zero
   delay_write           Eight members with ``in_sq`` m for member m on both sides, flow 0 at delay 0. 26
                         frames of PLI 64 to 400 are stored with ``CONTROL`` = 1, and 80 cycles after
                         ``CONTROL`` = 3, with one request a cycle, ``FLOW_DELAY`` of flow 0 is written
                         12,437 while the frames leave. A frame that became head after the write must
                         start no earlier than its arrival plus 12,437 (interface section 5.2), and every
                         frame from the 15th on must be held to the new delay. Then 600,000 cycles of
                         four flows in runs of one to four frames of PLI 64 to 2000, each followed by idle
                         frames of 30% of its length, egress at the ingress rate and a ``FLOW_DELAY``
                         write to one of the four flows every 100 to 3,000 cycles, 0 in 30% of the writes
                         and otherwise 1 to 6,000. Prints how many frames were held to one delay and
                         ``RING_PEAK``. Two runs, seeds 1 and 2
   order_closes          The ingress group and the ten egress groups and closers of paced_closes. Six
                         batches of about 4,000 bytes are stored while the mapper waits: one frame of
                         each of flows 1 to 7, each followed by one to six frames of flow 0, then frames
                         of flow 0 alone. Frames are of PLI 64 to 72, except one frame in eight of flow
                         0 alone, up to PLI 320 in the second and fifth batch and up to PLI 2000 in the
                         third and sixth. Flow 0 has a delay of 50 cycles (``+flow_delay``). The delays
                         of flows 1 to 7 are written before each batch, so that each of their frames
                         becomes due about 20 cycles after the one before, the first 200 cycles after
                         the closes start. Flow 0 leaves ahead of these older frames, and each of them
                         then leaves as the ring's oldest with freed frames of flow 0 behind it, so that
                         its read of freed space meets the head reads of flow 0. Every answered byte
                         must match the model's stream, each flow in arrival order and the flows merged
                         as the bytes show. No answer may be a word of zero, and after each batch
                         ``SLOT_ERRORS``, ``FRAMES_OUT``, ``FLOW_FRAMES_OUT`` and ``RING_LEVEL`` 0 are
                         checked. A frame that follows idle frames fails the run if a waiting frame
                         was due by its latest due cycle when the last of them was chosen, by the
                         release bound of section 2
   ====================  ===================================================================================

4 Status
========

4.1 Runs
--------

Table 3 gives the result of every run against the RTL of commit
11c7a65. A run stays in the list while it fails, and a failing run has
a row in ``signoff/pending`` (``bench_more:`` and the run's name for a
run of ``tb/more_runs.txt``), since the sign-off command takes one list
of open items. Sign-off takes twelve runs at most, those of
design.json. The eight runs added with the mends of the ingress enable,
the member-pair read rate and the egress generator, the three runs
on the growth of the egress group and on closed rounds, the fourteen
paced_closes runs, paced_pair, growth_short_frames, the two
delay_write runs and the ten order_closes runs stand in
``tb/more_runs.txt``, and ``make bench``
runs both lists. The figures
come from ``signoff run`` with ``--only lock,design,bench,coverage,mutants``
on the RTL of commit 249822d, with ``signoff/cockle_dde.coverage.toml``
in the configuration's include list, and from ``make bench``. The
twelve runs take 21.1 s of simulation together. Each of the first
eight added runs failed on the RTL of 67184e3, before the mends, with
the failure given in the table. egress_growth and idle_closes failed on
the RTL of 88f508b, before the remapper's fourth round buffer and the
idle count of commit b3957af. frame_closes failed on both and on the RTL
of fca8b59, before the short last word was read with the word before
it (74f2efe). On fca8b59 the paced_closes runs with 2, 4, 6 and 8
members failed in every batch, 23 to 265 words of zero in the first,
and those with 1, 3, 5 and 7 members passed. On e7ecbcb the runs with
2, 4, 6 and 8 members still failed, on a cycle in which the unit stage
waited for the next frame. On 2f3a6ff, growth_short_frames gave a word
of zero to the request for the first round of the new layout in 7 of
42 growths, paced_pair put idle frames before 23 of its 24 frames, and
every paced_closes run with more than one member failed on idle frames
between stored frames. Every run but delay_write passes on 11c7a65 in
``make bench``. The four paced_closes runs with flow 0 at a delay
failed on 9fe9c1d, each with one or two stored frames after idle
frames, where a head's timestamp read waited behind a read of freed
space. With head reads first but every freed frame's end still read,
the runs at ``+flow_delay=9 +seed=4`` and ``+flow_delay=1 +seed=5``
still failed.

The delay_write runs fail on the RTL of 9fe9c1d, which is that of
11c7a65. There the stored frames that became head after the write start
at once, and in the random part frames of a flow whose delay was raised
while its frames left start early in 12 of 14 seeds (1 to 14).

The order_closes runs were added on the RTL of ecd9917, where ``make
bench`` passes all 45 runs and the ten order_closes runs take 8.0 s of
simulation together. In a simulation copy of that scheduler with event
counters, each run starts 24 to 37 reads of freed space (8 with one
member). In every run but the one with one member, 1 to 8 of them meet
a head read, which either starts first or is let ahead of the read of
freed space already asked for. Two schedulers with the read order from
before ecd9917 (a read of freed space first unless the read before was
one, and no giving way) were run in place of the scheduler. With the end
of the last frame fetched still returned without a read, the runs with
2, 4, 6 and 8 members fail, 5 of 10, and they fail in the same way when
the end of every freed frame is read as well. Each of them fails on 8
to 24 bytes of idle frames while a frame of flow 0 had long been due,
with the message "interface 5.2 sends no idle frame between
frames while one is eligible". The runs with 1, 3, 5 and 7 members
and the second run with eight pass on both.
With head reads first but no giving way, the run with six members
fails with seeds 1 to 3 and the run with four members with seed 2 (4
of 30). Every run passes on 0d75c5c (51 of 51).

.. table:: Table 3. Status

   =====================  ========  ====================================================================
   Run                    Result    Note
   =====================  ========  ====================================================================
   workload               Pass      ``FIGURE egress_mbps`` 1213.2 (goal 1200), ``RING_PEAK`` 1983 words
   mixed_delays           Pass
   release_burst          Pass
   realign                Pass
   header_errors          Pass
   store_full             Pass      With all eight egress members. One member passes too (section 4.5)
   hold                   Pass      6 frames dropped for space at 100 us, the known limit
   registers              Pass
   slot_orders            Pass
   resets                 Pass
   reset_sweep            Pass
   time_wrap              Pass
   egress_layout          Pass      Before: words of zero for members dropped by the write, and built
                                    rounds sent in the new layout, in every trial
   single_member          Pass      Before: a word of zero where a frame's last byte takes a flush unit,
                                    11 times in 400 pairs (3 to 12 times with seeds 1 to 6)
   stored_frames          Pass      Before: idle pairs between stored frames, in every pass
   ingress_pause          Pass      Before: the cut frame stored and sent, ``DROP_CUT`` 0 and
                                    ``HEC_ERRORS`` 3
   member_bursts          Pass      Four runs. Before: members 4 and 5 with a lag of 187 stopped on the
                                    aligner's ``member_buffer`` assertion, and the other three runs
                                    started frames up to 295 cycles after their latest due cycle (62
                                    allowed)
   egress_growth          Pass      72 trials, 39 with the write exactly 32 cycles after the last
                                    request. Before: the first request of the first round in the new
                                    layout answered with a word of zero and the frame across the write
                                    damaged, from the first trial on (1 to 8 members, round 2328)
   idle_closes            Pass      Before: ``IDLE_OUT`` rose by 2,520 over 507 rounds closed every 5
                                    cycles, where 4,056 are expected, and was wrong in all six patterns
   frame_closes           Pass      Before: closes every 4 cycles with frames stored met rounds not yet
                                    built, 4 words of zero in 315 rounds, the first for member 0 of
                                    round 329. The closes every 5 cycles passed
   paced_closes           Pass      Fourteen runs. Before: 49 to 165 of 166 stored frames of PLI 64 to
                                    72 followed idle frames with 2 to 8 members. The four with flow 0 at
                                    a delay, on 9fe9c1d: 1 of frames 244 to 281 (eight members), 1 of
                                    167 to 193 (two), 2 of 196 to 226 and 2 of 1 to 167 followed idle
                                    frames
   paced_pair             Pass      Before: 23 of 24 frames followed idle frames, and ``FRAMES_OUT``
                                    rose by 22 within the rounds allowed
   growth_short_frames    Pass      48 growths. Before: a word of zero at edge
                                    n + 3, the first round of the new layout, in 7 of 42 growths
   delay_write            Pass      Two runs, and seeds 3 to 14 pass too. Before (9fe9c1d), seed 1:
                                    stored frames 5 to 26 started 7,835 to 10,561 cycles before their
                                    due cycle, and 5 frames of the random part 1,508 to 2,059 cycles
                                    early, until the scheduler's ``commit_head_clash`` assertion stopped
                                    the run at 3.59 ms. Seed 2: frames 4 to 26 started 7,168 to 10,308
                                    cycles early, and 4 frames of the random part 747 to 2,120
   order_closes           Pass      Ten runs, on ecd9917. With the read order from before ecd9917,
                                    the runs with 2, 4, 6 and 8 members fail (5 of 10) on 8 to 24
                                    bytes of idle frames while a frame of flow 0 was due
   =====================  ========  ====================================================================

Earlier RTL failed the workload (newer frames started ahead of older
due frames, the ring filled and 4 frames were dropped, 1165.4 Mb/s),
the registers run (``IDLE_OUT`` counted with egress disabled) and the
slot orders run (an extra ``SLOT_ERRORS`` count when one member closed
rounds in two cycles in a row, since covered by interface Table 3).
A model block written for the bench's own check reaches 1212.5 Mb/s in
the workload.

4.2 Mutants
-----------

The sign-off mutant check (``signoff run --only mutants`` on the RTL of
commit 95765d7) catches 26 of the 30 mutants drawn over all modules
(86.7%, bar 26) and 16 of the 20 in control logic (80%, bar 14). Table
4 gives the four mutants of the draw that the newer cases catch.

.. table:: Table 4. Mutants caught by the new cases

   ==========================================  ========================================================  ====================================================
   Mutant                                      What the ports show                                       Run and failure
   ==========================================  ========================================================  ====================================================
   Core reset-edge bypass select stuck at 0    In test mode the AXI slave sees the core reset one        resets: ``s_axi_arready`` high after the first
                                               cfg_clk edge late, so a read offered in that cycle is     cfg_clk edge of a core reset, read answered SLVERR
                                               accepted and ends with SLVERR
   Aligner ``read_first`` without alignment    Rounds are read while the group is not aligned. With      realign: ``STATUS`` 0x00000004 with member 2 silent
                                               member 2 silent after a realignment, the words of the     after the realignment, then ``FRAMES_IN``,
                                               other members are read beside stale words of member 2,    ``DROP_HEADER`` and ``HEC_ERRORS`` above the model
                                               so the delineator reaches SYNC on idle frames, and
                                               frames sent then are stored or fail their cHEC
   Aligner ``member_min`` bit 2 of member 2    Member 2's lead counts up to 4 words more when it is the  realign: ``STATUS`` 0x00000005 with member 2 189
                                               least, so a spread of 188 to 191 words behind member 2    words behind, and ``REALIGNMENTS`` 41 against 4
                                               looks like at most 187 and the group aligns
   Scheduler ``held_words`` bit 3 of flow 7    The held frame's length flips between W and W xor 8 in    hold: a frame started with 52 words free where 56
                                               every cycle, so a 24-word held frame starts with 16       are needed, and the 24-word held frame ahead of the
                                               words counted                                             ring's oldest frame
   ==========================================  ========================================================  ====================================================

Table 5 gives the four survivors of the draw over all modules and why
no run at the ports can catch them.

.. table:: Table 5. Surviving mutants

   ==========================================  ========================================================================
   Mutant                                      Reason left
   ==========================================  ========================================================================
   Frame writer byte mask, constant bit 7      The mask differs only for a byte count of 0. The delineator starts a
                                               frame only for a PLI other than 0 and gives each payload word the bytes
                                               left, at most 4, so a valid payload word never has a count of 0
   Aligner ``read_restart`` not reset          It feeds only ``rdata_restart``, which is reset. While a reset is held
                                               with core_clk running (Cockle-DDE Specification, Table 10) it takes
                                               ``realign_now``, which is 0 in reset, so it holds its reset value before
                                               ``rdata_restart`` is released
   Scan gate input stuck at 1 at scan_out[3]   The RTL ties the chain ends to 0 ahead of the gate, so ``scan_out[3]``
                                               is 0 whatever the gate's other input is. The mutant names the scan_en
                                               net by one of the clock gate pins on it
   Remapper ``round_frame`` double close       The wrong clear acts only when two rounds close in one cycle. That needs
                                               the one enabled egress member to be asked again in a round in which it
                                               was asked, which only a write that shrinks ``EGRESS_MEMBERS`` in
                                               mid-round gives. The egress_layout run makes such writes outside the
                                               sign-off's twelve runs, which the mutant check repeats
   ==========================================  ========================================================================

4.3 Coverage
------------

The sign-off coverage check reaches 99.57% of lines and 96.89% of
branches on the mended RTL (commit 249822d, ``signoff run --only
lock,design,bench,coverage,mutants``, the twelve sign-off runs only),
against a bar of 90%. Release 1.2 reached 99.47% and 97.96%. The
branches lost are mostly the ``else`` arms of
registers whose gate's enable equals their load condition, which the
gate now keeps from being reached. Table 6 gives
the three points that no input reaches, which
``signoff/cockle_dde.coverage.toml`` leaves out.

.. table:: Table 6. Coverage exclusions

   ======================================  =====================================================================
   Line                                    Reason
   ======================================  =====================================================================
   Frame writer, ``pack_flush`` select     Every payload word but a frame's last has four bytes, so the packer
                                           holds 0 or 4 bytes ahead of the last word and never more than 8
   Frame writer, short ``word_last``       A first word outside PLI 64 to 2000 is never taken, so it never ends
                                           a word
   Remapper, ``desc_remap_grant`` refused  The remapper's descriptor request is granted in the cycle it is made
   ======================================  =====================================================================

The 23 branches still open are listed in ``coverage/uncovered.txt`` of
the run. Among them are the close of a round by a repeated request
while the next round is built, two rounds closed in one cycle, two
frames ending in one round, a realignment while a frame is being
dropped, a member that keeps one MFI for 1024 words and a held frame
passed by 15 later frames. The runs of ``tb/more_runs.txt`` are not
counted by the check.

4.4 Broken designs
------------------

The directed cases of DR-16 (light load in mixed_delays) and DR-17
(hold before limit in hold) are run against patched copies of the
scheduler, the DR-22 case against a patched copy of the transposer,
and the runs added with the mends against the RTL as it stood before
each mend, by ``make bench-case``. Each case is a patch file in
``tests/cases`` and passes only when its run fails with the named
message, as Table 7 gives.

.. table:: Table 7. Broken-design cases

   ========================  ==============================================  =====================  ========================================================
   Case in tests/cases       Change                                          Run                    Failure printed
   ========================  ==============================================  =====================  ========================================================
   bench_ring_light_load     Only the ring's oldest frame may start          mixed_delays           light load: 10 us frame 0 started 10644 cycles after its
                                                                                                    latest due cycle
   bench_hold_due            A held frame at the ring's oldest position      hold                   hold before limit: egress order F1 at 86000, F2 at
                             blocks every other frame once it is due                                86178, H at 85850
   bench_transposer_selects  Stage two's selects delayed alone, with the     workload               frame 24 of flow 7: 18 bytes differ, first at byte 16
                             stream register enabled and marked by emit                             (0x68, expected 0x0e)
   bench_layout_live         Slot requests decided on the live egress        egress_layout          11 words of zero, the first for member 3 of round 103,
                             layout                                                                 built before the write
   bench_frame_wait_gearbox  The next frame waited for while its first word  paced_closes           With ``+egress_members=81 +closer_sq=1``, the batch at
                             is in the gearbox                                                      the ingress rate: 19 words of zero
   bench_frame_request_late  The next frame requested at 44 bytes left of    stored_frames          2 idle frames between frames 5 and 6, both stored before
                             the chosen frames                                                      egress was enabled
   bench_ingress_enable      The aligner and transposer before their mends   ingress_pause          ingress enable cleared for 689 cycles: REALIGNMENTS 1,
                                                                                                    expected 2
   bench_member_pair_rate    The same, run with the lag of 0 words           member_bursts          time stamp bound: frame 14 left at cycle 12404, 76
                                                                                                    cycles after its latest due cycle
   bench_layout_growth       No fourth round begun after the group grows     egress_growth          2 words of zero, the first for member 2 of round 2326
                                                                                                    (the first round in the new layout)
   bench_idle_count          Idle frames of the rounds taken passed on one   idle_closes            ``IDLE_OUT`` rose by 2520 within 32 cycles of the last
                             a cycle from an 8-bit count, and ``IDLE_OUT``                          take, expected 4056
                             adding one an event
   bench_short_last_word     A frame's short last word never read with the   paced_closes           With ``+egress_members=FF``, PLI 8k+1 to 8k+3: 1 word
                             word before it                                                         of zero
   bench_packer_count        The packer takes a unit only while it holds at  paced_closes           With ``+egress_members=5B``, PLI 64 to 72 back to back:
                             most 8 bytes                                                           271 words of zero
   bench_fourth_round_take   The packer counts the builder's two words only  growth_short_frames    The request at edge n + 3 for member 3 of round 1533,
                             while fewer than three rounds are complete                             the first round in the new layout, answered with a word
                                                                                                    of zero
   bench_request_limit       The next frame requested at 12N + 76 bytes      paced_pair             23 of stored frames 1 to 24 follow idle frames (600
                             ahead of the mapper                                                    bytes)
   bench_walk_wait           The link walk valid for one cycle only          paced_closes           On 11c7a65, with ``+egress_members=60``, PLI 8k+1 to
                                                                                                    8k+3: 1 of stored frames 167 to 193 follows idle frames.
                                                                                                    Not rejected since ecd9917 (section 5)
   bench_head_read_order     A read of freed space goes ahead of a head      paced_closes           With ``+egress_members=FF +flow_delay=50``, PLI 8k: 1 of
                             read unless the read before it was one, and                            stored frames 244 to 281 follows idle frames
                             every freed frame's end is read
   bench_walk_delay          A continuing link walk keeps the zero-delay     delay_write            frame 5 of flow 0 left at cycle 7295, before its due
                             flag of the walk before it                                             cycle 15130 (delay 12437)
   bench_space_read_first    Head reads after a read of freed space unless   order_closes           With ``+egress_members=60``: frame 38 of flow 0 (PLI 69)
                             the read before it was one, and no giving way,                         follows 16 bytes of idle frames, due by cycle 4497
                             with the end of the last frame fetched still
                             used
   bench_space_give_way      Head reads first, but a read of freed space     order_closes           With ``+egress_members=7E +closer_sq=4``: frame 85 of
                             once asked for never gives way                                         flow 7 follows 16 bytes of idle frames while frame 94 of
                                                                                                    flow 0 was due
   ========================  ==============================================  =====================  ========================================================

The remapper's slot copies of the member-count decode carry the
assertion ``decode_copy``, which holds every copy to the decode of the
count in every cycle.
``make unit-back-case`` runs the remapper's unit bench
(``+members=5``) against the patch ``unit_remapper_decode_copy``, in
which the stream-byte copies load the decode of the current count
instead of its next value and so lag a change of the group by one
cycle. The case passes only when
the bench stops with ``Assertion failed`` in ``decode_copy``. It runs
in CI.

The scheduler's unit bench ``tb_scheduler`` ends with three cases for
the link walk counterexamples of Cockle-DDE Queue Protocol Models,
sections 6.5 to 6.7, and ``+case=NAME`` runs one of them alone. Its
remapper model can ask for a frame in every cycle, which the remapper
never does, and can hold the request off for a set number of cycles
after a grant. Each case stores minimum-length frames of flow 0
(``FLOW_DELAY`` 100) and flow 1 (``FLOW_DELAY`` 0), lets them age for
200 cycles and then requires every frame to leave once, in the order in
which it was stored, and within 40 cycles of the frame before it. A
flow that is passed over with its due flag lost waits for the time base
to come round, 2^20 cycles. Each case also counts the event that its
counterexample depends on and fails if the count is 0. Table 8 gives the
cases, their counts on the RTL, which are the same at 8, 16 and 32
flows, and the broken design that each case must reject. ``make
unit-back-case`` runs each case alone at 16 flows against its patch and
passes only when the bench prints the failure given.

.. table:: Table 8. Scheduler unit bench against broken link walks

   ==========  ================================  ================================  =====================================  ============================================
   Case        Frames and request                Event counted on the RTL          Broken design in tests/cases           Failure printed
   ==========  ================================  ================================  =====================================  ============================================
   wait_due    F1, F0, F2, the request held off  A head timestamp loaded during a  unit_scheduler_due_every_cycle: the    wait due: frame 2 not released within 40
               for 10 cycles after F1 (6.5)      walk wait, once                   walk writes the head and clears the    cycles of frame 1 (order 0 1)
                                                                                   due flag in every cycle of its wait
   wait_other  F1, F0, G0, F2, the request held  A pick of flow 0 while the walk   unit_scheduler_wait_any_pick: only a   wait other 1: frame 1 released in place of
               off for 1 to 4 cycles (6.6)       of flow 1 waits, 4 times          link read of the walked flow ends its  frame 3 (order 0 1 2 1)
                                                                                   wait
   head_read   F1, F2, F0, F3, the request held  A head read begun in the walk's   unit_scheduler_read_guard: head read   head read 1: frame 3 not released within 40
               off for 0 to 4 cycles (6.7)       first cycle and the walked frame  data taken in the first cycle of a     cycles of frame 2 (order 0 1 2)
                                                 picked from the wait a cycle      walk of their flow
                                                 later, once (gap 1)
   ==========  ================================  ================================  =====================================  ============================================

In unit_scheduler_due_every_cycle the head read guard still drops data
only in the walk's first cycle, as the model's rule does. Widened with
the head write to every cycle of the wait, the guard drops every head
read during the wait, so no timestamp is loaded there and the frames
of wait_due leave in order. That design fails only the event count.

4.5 One-member egress group
---------------------------

The store_full run with an egress group of member 3 alone
(``+egress_members=08``, ``make bench-one-member``) failed on the RTL of
ac58c32 with ``store full: IDLE_OUT 13296, expected 13288``. The
remapper registered its position flags from the member count of the
previous cycle, so in the first cycle after ``EGRESS_MEMBERS`` changed
they still held the old group's value, and with one member the builder
passed seven units of four bytes without writing them into a round
while it counted their idle ends. The remapper now takes a new count
only where a round starts and registers the flags against that count
(commit a6ef557), and the case passes. It runs in CI beside the
sign-off runs, since the twelve runs are the sign-off limit. The
single_member run of ``tb/more_runs.txt`` asks one member in every
cycle.

4.6 Gate-level simulation
-------------------------

The sign-off gate simulation repeats the twelve runs on the synthesized
and the final netlist of route-3 (e5f0f0f), each from all ones and from
three random starts. Before the bench waited for its resets, every run
failed from all ones at cycle 0, at the falling clock edge of time 0
that came before the resets were driven. On the synthesized netlist the
AXI monitor saw ``s_axi_bvalid`` at 1 with ``cfg_rst_n`` not yet low,
and on the final netlist the slot answer check saw ``eg_valid`` at 1.
With the inputs set from time 0 and the reset rule of section 1, every
run passes from every start, as Table 9 gives. No failure was left that
points to the design.

.. table:: Table 9. Gate simulation

   ===========  ======================================  ===================
   Netlist      Before                                  After
   ===========  ======================================  ===================
   Synthesized  0 of 12, from ones at cycle 0           12 of 12, 4 starts
                (write response without a write)
   Final        0 of 12, from ones at cycle 0           12 of 12, 4 starts
                (``eg_valid`` 1 at edge 0)
   ===========  ======================================  ===================

4.7 Front-end unit bench
------------------------

The front-end unit bench ``front_tb`` (``make unit-front``) connects the
aligner, transposer, delineator and descrambler and makes 29 runs. Beside
the frame checks at the descrambler output, it holds a cycle-by-cycle
reference of the transposer that is driven from the read side of the
member buffers with the timing of Cockle-DDE Specification, section 5.1.
A round whose last read data are at the buffer outputs in cycle t must
appear on ``stream_valid`` in cycles t+4 to t+3+N, with the bytes that
interface section 3.2 gives. A mark on ``buf_restart`` in cycle t must
appear on ``stream_restart`` at t+3, and no word of an earlier round may
follow it, because the stream stops on a realignment (interface section
3.3). ``stream_valid`` and ``stream_restart`` are compared in every cycle
after reset. The words of a round during which ``sq_member`` changed are
counted but not compared, which leaves 2 of 4,090 words open in run
sq:30:2 and none elsewhere. Every frame passed is also held to the
arrival bound of interface section 5.1. The burst runs send 100 to 800
words at one a cycle between silences, and the pause runs clear the
ingress enable inside a frame of 1500 bytes. The RTL before the mends
of the member-pair read rate and the ingress enable fails 7 of the 29
runs: burst:30:1, burst:ff:2, burst:31:3 and the four pause runs.
Table 10 was measured on the 21 runs before the burst and pause runs
were added.

Table 10 gives the runs that fail with and without the reference. The
early mark is a transposer with ``stream_restart`` taken from
``capture_restart``, one stage ahead of its words, which no frame check
at the descrambler output notices. The early mark is not kept as a case
file, because ``make bench-case`` runs only the top-level testbench,
which does not catch it either. The second broken transposer is the one
of the bench_transposer_selects case (section 4.4).

.. table:: Table 10. Front-end unit bench against broken transposers

   ========================  ===================  ===================  ===============================================
   Transposer                Without reference    With reference       First failure with reference
   ========================  ===================  ===================  ===============================================
   RTL                       0 of 21              0 of 21
   Early mark                0 of 21              6 of 21              realign:05:2, ``stream_restart 1 in reference
                                                                       cycle 14662, expected 0``
   bench_transposer_selects  5 of 21              19 of 21             basic:01:1, ``stream_valid 1 in reference
                                                                       cycle 200, expected 0``
   ========================  ===================  ===================  ===============================================

The six runs that reject the early mark are the realign, startup and sq
runs, which are the runs with a realignment.

4.8 Lockstep with the mended release 1.2
----------------------------------------

The clock gates added after release 1.2 only save power, so the gated
RTL must behave in every cycle as release 1.2's RTL with the functional
mends made since. ``make lockstep`` takes release 1.2's RTL (commit
0c11a65) from git, applies ``tests/lockstep/release_mends.patch``,
renames the modules and binds this reference beside the design in the
testbench. The reference is driven from the design's own inputs, and
every top-level output and the main buses between units are compared on
every core_clk cycle after both resets, in the twelve runs of
design.json and those of ``tb/more_runs.txt``. A run passes only
with no mismatch, a nonzero count of compared cycles and a pass of the
bench's own checks. The bench alone misses a gate enable that lacks a
term wherever the stale registers do not reach the ports in a run
(design review case DR-28).

The patch carries each mend in release 1.2's structure. The registers
that a mend placed behind a new clock gate (the transposer's first-phase
hold, the remapper's layout registers and its count of chosen bytes) are
loaded on the free clock under their load condition, so a gate enable
that misses a load shows as a mismatch. The round buffer bytes were
gated in release 1.2 already, and the bytes of the fourth buffer have
the same gate and enable as those of the other three. Table 11 gives the
mends and the runs that fail against a reference without the mend.

.. table:: Table 11. Mends in the reference

   ======================  ============================================  ===============================
   Units                   Mend                                          Runs that fail without it
   ======================  ============================================  ===============================
   Aligner                 A clear of the ingress enable realigns the    ingress_pause
                           group, and members count positions through
                           the pause
   Aligner, transposer     One round every N cycles, with the even       header_errors, slot_orders,
                           member of a two-member buffer held for one    reset_sweep and the four
                           cycle in the transposer                       member_bursts runs
   AXI slave, register     Toggles and reset views cleared at clock      None
   file                    edges from the reset copies
   Remapper                Each built round keeps the egress layout it   Every run
                           was built with, the next frame is requested
                           from the bytes of the frames already chosen,
                           and a frame waits at most one cycle for the
                           next
   Remapper                A fourth round buffer, begun when the group   egress_layout, egress_growth
                           has grown and a slot request for the
                           current round is in flight
   Remapper, register      The idle frames of the rounds taken in a      Every run but registers
   file                    cycle leave as one count, which
                           ``IDLE_OUT`` adds at once
   ======================  ============================================  ===============================

The reset mends of the AXI slave and the register file change the
design only in cycles in which a reset pin is low. Those cycles are not
compared, so no run can tell a reference without them from one with
them.

Table 12 gives the results on the gated RTL and on enables with one
term taken out.

.. table:: Table 12. Lockstep against the mended release 1.2

   =====================================  ===================  ===================
   Design                                 Lockstep             Bench
   =====================================  ===================  ===================
   Gated RTL with all mends (6a8d701)     32 of 32 pass,       32 of 32 pass
                                          2,916,122 cycles,
                                          no mismatch
   Member-state gates without             realign and          22 of 23 pass
   ``realign_early`` (the damaged case    ingress_pause fail   (frame_closes
   ``lockstep_member_enable``, on         (2,066 mismatches    fails)
   2bec929)                               in 8 nets and
                                          27,102 in 11)
   Sequence-slot gate without             12 of 12 fail        12 of 12 pass
   ``enabled_history[0]``
   Difference gate without                11 of 12 fail        store_full fails
   ``advance_history[0]``
   Frame writer claim gate without        realign fails        realign fails
   ``mark_cut``
   Scheduler bitmap gates without the     store_full fails     store_full fails
   sweep term
   =====================================  ===================  ===================

The lockstep script reads the ``bench_more:`` rows of
``signoff/pending`` and judges such a run on its comparison alone, as
open. Run with a stand-in binary that fails frame_closes in the bench
only, it passed with the row and failed without it. No such row stands
on 6a8d701. The first row was measured on commit 6a8d701, the second on
commit 2bec929. The last four were
measured on commit 6220fc2, before the scheduler's flow words were
gated. Table 2 then held twelve runs and no mend had been made, so the
reference was release 1.2 alone. Table 13 gives the cycles compared in
each run on the gated RTL.

.. table:: Table 13. Cycles compared by run

   ============================================================  ==========
   Run                                                           Cycles
   ============================================================  ==========
   workload                                                      78,295
   mixed_delays                                                  126,383
   release_burst                                                 31,399
   realign                                                       41,825
   header_errors                                                 15,399
   store_full                                                    88,767
   hold                                                          199,279
   registers                                                     6,195
   slot_orders                                                   23,721
   resets                                                        31,213
   reset_sweep                                                   29,037
   time_wrap                                                     1,068,451
   egress_layout                                                 27,059
   single_member                                                 119,503
   stored_frames                                                 35,033
   ingress_pause                                                 34,565
   member_bursts                                                 33,485
   member_bursts ``+member_lag=0``                               28,329
   member_bursts ``+ingress_members=0F``                         40,787
   member_bursts ``+ingress_members=FF``                         55,571
   egress_growth                                                 63,843
   idle_closes                                                   12,803
   frame_closes                                                  21,109
   paced_closes ``+egress_members=08``                           82,849
   paced_closes ``+egress_members=81 +closer_sq=1``              76,083
   paced_closes ``+egress_members=2C +closer_sq=2``              78,621
   paced_closes ``+egress_members=F0 +closer_sq=3``              76,251
   paced_closes ``+egress_members=5B``                           79,469
   paced_closes ``+egress_members=7E +closer_sq=4``              76,041
   paced_closes ``+egress_members=EF +closer_sq=6``              79,615
   paced_closes ``+egress_members=FF``                           76,787
   paced_closes ``+egress_members=FF +closer_sq=5 +seed=2``      78,355
   ============================================================  ==========

Registers inside the units are seen only through the compared nets,
cycles in reset are not compared, both designs start from zeros, and
scan_en stays 0, so the gates' test enable is not exercised here (the
scan shift check covers it on the final netlist).

5 Not Covered
=============

These points are not checked by the runs:

* The number of realignments while one drifting member takes the
  spread past 187 words more than once (interface section 3.3). The
  runs check that at least one is counted.
* An ingress word in the first cycle after a core reset, because the
  cleared ``INGRESS_MEMBERS`` makes it invisible at the ports.
* The delay of a frame whose head change cannot be placed before or
  after a ``FLOW_DELAY`` write. Such a frame is held only to the
  smaller of the two delays, which was the case for 1 to 3 of the 26
  stored frames of delay_write and 5% to 9% of the frames of its random
  part with seeds 1 to 14.
* A ``FLOW_DELAY`` write while frames of the flow are stored in a flow
  with holding, or while the mapper waits. No run makes one.
* The 39 runs of ``tb/more_runs.txt`` in the sign-off's gate
  simulations and mutant check, which take the twelve runs of
  design.json only. ``make bench`` and the lockstep check run all
  51, in CI.
* A clock-gate enable that misses a load. The gated registers then
  hold an old value that no run sees at the ports in several cases,
  as design review case DR-28 shows, so the gated RTL is compared with
  release 1.2's in lockstep instead (``make lockstep``).
* The resets run with seed 3, which loses the egress stream at byte
  18,465 (cycle 15,061), with seeds 11, 16, 18 and 19 (bytes 19,169,
  20,384, 19,040 and 18,242), and the store_full run with seed 5, which
  loses it at byte 97,570 (cycle 76,431), in release 1.2, in the
  gated design and with the egress mends alike. Both were found by the
  reviews of the clock gating and are open. The design's runs use the
  seeds of Table 2.
* The link walk's wait for the next request. Since ecd9917 a flow's
  next frame can be granted eight cycles after its last also without
  the walk, because its head read goes first and frames that leave in
  arrival order need no read of freed space, and a stored frame of PLI
  64 or more lasts at least 8.5 cycles at the fastest pace. With the
  walk valid for one cycle only (bench_walk_wait), every paced_closes,
  order_closes, paced_pair, stored_frames, single_member and
  frame_closes run passes with seeds 1 to 7 (182 runs, delay 0). No run
  rejects the case, so ``make bench-case`` leaves it out and ``make
  bench-case-open`` fails on it. This is open.
* A start from random register values with the reset held low from
  time zero. Verilator applies an asynchronous reset that never falls
  only at a clock edge, so a gated register keeps its random value
  until its gate opens, and the registers run failed on 17 of 60 such
  seeds in release 1.2 and in the gated design. The sign-off's gate
  simulations from random starts pass.

6 Readings of the Interface
===========================

Where the Cockle-DDE Interface leaves a point open, the bench takes the
readings below.

* Every frame whose core header is taken in SYNC passes through the
  descrambler, whatever its PLI, so the frame of PLI 8 that starts each
  run brings the descrambler in step (Cockle-DDE Unit Boundaries,
  section 3).
* After a realignment, reading restarts at the oldest position that
  every member has written since the realignment. The bench sends idle
  frames across every realignment for this reason.
* A word with a wrong sequence number starts one realignment.
* The held slot of a flow stays taken until its frame leaves, and a
  frame behind the head that is older than one wrap of the time base is
  due (Cockle-DDE Queue Protocol Models, sections 5.1 and 5.3).
* A frame becomes its flow's head when the frame ahead of it is
  chosen, or at its commit when no other frame of the flow is stored.
  A ``FLOW_DELAY`` write takes effect when the register file performs
  it, between the offer of the write and its response (interface
  section 8.1).
* The AXI slave takes a write's address and data in the same cycle
  (interface section 8.2).
* While ``test_mode`` is 1 and ``scan_en`` is 0 the functional clocks
  run, the reset synchronizers are bypassed and ``core_rst_n`` acts
  directly (Cockle-DDE Specification, section 7.2).
* The edge-aligned reset copies are registers that shifting would
  disturb, so in test mode they are bypassed as well, since shifting
  must never reset a register (Cockle-DDE Specification, section 7.2).
  The AXI slave's registered view of the core reset then follows
  ``core_rst_n`` at the next cfg_clk edge, and no transfer is offered
  ready after that edge while the core is in reset.
