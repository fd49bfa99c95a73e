.. ------------------------------------------------------------------
.. specification.rst : design, timing, floorplan and clocking plan
.. ------------------------------------------------------------------

==========================
Cockle-DDE Specification
==========================

1 Design
========

Cockle-DDE is the frame delay emulator of the Ethernet-over-SONET
tester chip. It takes the member words of one virtually concatenated
group of up to eight VC-4 members from the framer on its west side,
realigns the members, delineates the GFP frames and stores each frame
in a 16 KB frame store. Every frame is held for its flow's programmed
delay and is then sent east again as member words, in answer to the
mapper's slot requests. Configuration and counters are reached over
AXI4-Lite on the south side. What is seen at the ports and in the
registers is given in the Cockle-DDE Interface and is not repeated
here.

The block is one flat level, ``cockle_dde``, in IHP SG13G2 at
117.5 MHz, with about 32,000 placed cells and ten SRAM macros. It is
kept flat because the skew schedule ties every SRAM clock pin to the
registers around it, which a partition boundary would split. The
implementation is Yosys and OpenROAD Tcl, one script per stage, each
reading the previous checkpoint, driven by make.

The units are listed in Table 1 in data-flow order. Every unit except
the AXI slave runs on core_clk. The module boundaries are those of the
Cockle-DDE Unit Boundaries.

.. table:: Table 1. Units

   ===================  ==================  ==========================================================
   Unit                 Module              Function
   ===================  ==================  ==========================================================
   Aligner              cdde_aligner        Member positions, writes into the member buffers, group
                                            read pointer, realignment
   Transposer           cdde_transposer     Round registers and byte crossbar into the 32-bit group
                                            stream in sequence-number order
   Delineator           cdde_delineator     cHEC hunt at four byte offsets, HUNT, PRESYNC and SYNC,
                                            length jump, core header removal
   Descrambler          cdde_descrambler    x^43 + 1 self-synchronous descrambler over payload-area
                                            bytes
   Frame writer         cdde_frame_writer   Header checks, flow from the channel ID, packing into
                                            64-bit words, space and descriptor claims, drops
   Frame store          cdde_frame_store    Payload banks, descriptor and link memory ports, bank
                                            arbitration with reads ahead of writes
   Scheduler            cdde_scheduler      Per-flow linked queues, release after the delay, one-in-N
                                            hold, freeing in arrival order
   Remapper             cdde_remapper       Frame fetch, gearbox, core headers and idle frames,
                                            x^43 + 1 scrambler, rounds, slot responses
   Register file        cdde_regfile        Configuration, status and counters
   AXI slave            cdde_axi_slave      AXI4-Lite protocol on cfg_clk and register transfers to
                                            the register file
   Wrappers             cdde_sram_*,        SRAM macros, clock gates, clock muxes, reset
                        cdde_clock_gate,    synchronizers
                        cdde_clock_mux,
                        cdde_reset_sync
   ===================  ==================  ==========================================================

The sizing parameter is ``FLOWS``, planned at 16 and accepted from 8
to 32 (section 11).

2 Data Flow
===========

Ingress words arrive at most one per cycle and are never stalled. The
sustained rate is one word per 3.1 cycles, which is 1.213 Gb/s over
eight members. The aligner registers each word at the west edge,
counts its position and writes it into the member buffer of its
member. Once every enabled member has written a position four ahead of
the group read pointer, the round at the read pointer is read out of
the four member buffers, registered beside each macro and passed to the
transposer.

The transposer holds one word per member in its round registers and
builds the 32-bit group stream in sequence-number order through a byte
crossbar of two registered stages (section 5.1). The delineator checks
the cHEC at four byte offsets per cycle, jumps from header to header by
the length field and strips the core headers. The descrambler runs
over payload-area bytes only. The frame writer checks the type and
extension headers, takes the flow from the channel ID, packs the bytes
into 64-bit words and claims a descriptor at the first word and payload
space word by word.

The frame store writes each word into one of four payload banks and
commits the frame with its last word, when the descriptor and the
next pointer of the flow's queue are written. The scheduler keeps one
linked queue per flow, compares the head frame's age with the flow's
delay and hands the chosen frame to the remapper. The remapper reads
lines of four payload words, writes a new core header, scrambles the
stream, inserts idle frames where no frame is eligible and answers
each slot request with one member word four cycles later.

3 Memories
==========

3.1 Organisation
----------------

The ten macros are given in Table 2. Each one sits behind a wrapper
that ties ``A_DLY`` and ``B_DLY`` to 1 and every BIST input to 0.

.. table:: Table 2. Memories

   ==============  ===================================  =====  ==================================================
   Role            Macro                                Count  Organisation
   ==============  ===================================  =====  ==================================================
   Member buffers  RM_IHPSG13_2P_512x32_c2_bm_bist      4      RAM k holds members 2k and 2k+1, 256 words each,
                                                               at address {member[0], position mod 256}.
                                                               Port A writes, port B reads
   Payload banks   RM_IHPSG13_1P_512x64_c2_bm_bist      4      2048 words of 64 bits. The bank is word
                                                               address[1:0], the row is word address[10:2]
   Descriptors     RM_IHPSG13_1P_256x64_c2_bm_bist      1      One per stored frame: payload word address (11
                                                               bits), length in bytes (11), arrival time (20),
                                                               flow (5) and flags
   Next pointers   RM_IHPSG13_2P_256x16_c2_bm_bist      1      Bits 7:0 hold the next descriptor of the same
                                                               flow, bits 15:8 the frame's length in words.
                                                               Port A writes, port B reads
   ==============  ===================================  =====  ==================================================

A member buffer holds 256 words of each member, which is 54.7 us of a
VC-4 (585 words per 125 us). The read pointer trails the newest
position of every member by at least four words, and the members may
spread by at most 187 words (40 us) before a realignment, so 256 words
leave 65 words of margin and a member buffer never has a read and a
write of one address in one cycle. The margin also covers the words
that a member writes in the six cycles that the alignment checks take
to see them. The aligner reads one round every N cycles, the rate at
which a burst of one word per cycle completes rounds, so the read
pointer keeps its distance through a burst.

A stored frame starts on a 64-bit word. Any four consecutive words lie
in four different banks, so the remapper reads a line of four words
in one cycle from any word address. A write waits in a write buffer
while a read holds its bank. Payload space and
descriptors are both rings in arrival order.

3.2 Two-port collisions
-----------------------

The two-port macros have no collision handling. On the next-pointer
macro a read and a write of one address in one cycle can happen when a
frame joins a queue of one frame that is being released. The access
is allowed, the read data are discarded and the capture register
takes the written value through the write bypass of the link walk.
The address comparison is registered with the accesses, so the bypass
adds one 2-to-1 choice after the capture register and nothing in front
of the macro.

4 Frame Store and Release
=========================

4.1 Sizing
----------

At 1.213 Gb/s (151.6 bytes per us) the 16 KB ring holds 108.1 us of
arrivals. A frame's arrival time is taken at its first word and the
frame leaves no earlier than its commit. The space of the ring's
oldest frame is returned line by line as the remapper reads it. With a
100 us delay at full load the ring therefore holds about 15,160 bytes
when the oldest frame starts, which leaves 1,220 bytes (153 words) of
margin. The margin is smaller than one 1500-byte frame, so space is
claimed word by word and a frame is dropped only when one of its words
finds the ring full (Cockle-DDE Interface, section 5.1).

Back-to-back 1518-byte Ethernet frames (PLI 1526, 191 words stored) at
a 100 us delay take the ring to 1,893 words, and 2000-byte frames to
1,892 words. Both stay below 2,048 words with no drop.

4.2 Release rules
-----------------

A frame is due at its arrival time plus its flow's delay and is a
candidate once it is due, committed and at the head of its flow's
queue. When the stream generator is ready for a new frame, it takes
the candidate with the oldest arrival. A flow's frames leave in arrival
order, except a held frame.

A frame that is not the ring's oldest starts only if the free payload
space is at least its own length in words plus 32 words (Cockle-DDE
Interface, section 5.2). Starting such a frame delays the oldest frame
by that frame's duration, during which ingress adds about as many
words as the frame holds, so this check keeps ingress from finding the
ring full. The 32 words cover the words in flight: up to 64 cycles
between a frame's first payload byte and its timestamp (about 11
words), the gearbox's three lines (12 words) and the two rounds held
ahead of the mapper (8 words). Otherwise an idle frame is sent and the
choice is made again.

The rule does not hold back a short-delay flow behind a long-delay
one at light load. With flow 1 at 100 us carrying a 72-byte frame
every 5 us, the ring holds about 20 frames of 9 words, so a 1500-byte
frame of flow 2 (188 words) at a 10 us delay finds 1,868 free words and
leaves 10 us after its arrival.

The space of a frame that leaves ahead of the oldest is returned when
the oldest frame reaches it. Descriptors are returned in the same
order, each once its frame has left. Every stored frame has at least
8 words, so 256 descriptors cover the 2048 words, and the descriptor
ring can run out only with frames near 64 bytes. The frame that finds
no descriptor is dropped and counted in ``DROP_SPACE``.

4.3 Holding
-----------

Every N-th accepted frame of a flow is held unless another frame of
that flow is held at that moment. A held frame is not a candidate
until K later frames of its flow have left or its hold limit has passed
since its arrival, and it then leaves as the flow's head frame
(Cockle-DDE Interface, section 5.3). For the ring rule it counts as due
only from that moment, so the K later frames it waits for can start
under the space check. With one flow at a 20 us delay, K = 2 and a
60 us limit, the two later frames leave first and the held frame
follows them, well before its limit.

4.4 Longest delay with holding
------------------------------

A held frame pins the ring from its arrival until it starts. At full
load the egress loses one frame time while the held frame waits for
its first later frame to become due, and this lag stays because the
egress rate equals the ingress rate. When the K-th later frame starts,
the ring holds the arrivals of D + K f, where D is the delay and f the
frame time, and the space check needs w + 32 free words, where w is
the frame's length in words. No frame is dropped while

.. math::

   D \le f \left( \frac{2048 - 32}{w} - K - 1 \right)

The bound for one flow at full load with frames of one length is
given in Table 3. A hold limit that expires first releases the held
frame earlier and only lowers the peak.

.. table:: Table 3. Longest delay at full load with holding

   ==========  ==========  ===  ===========  ===========  ==============
   PLI bytes   Words (w)   K    f (us)       D max (us)   D max (cycles)
   ==========  ==========  ===  ===========  ===========  ==============
   64          8           1    0.448        112.1        13,174
   512         64          1    3.403        100.4        11,796
   1526        191         1    10.091       86.3         10,143
   2000        250         1    13.217       80.1         9,417
   1526        191         2    10.091       76.2         8,958
   1526        191         4    10.091       56.1         6,586
   ==========  ==========  ===  ===========  ===========  ==============

With one flow at full load and K = 1, holding never drops a frame for
delays up to 79.8 us (9,380 cycles) at any frame length. The lowest
bound is at a PLI of 1993 bytes. Beyond the bound the later frames wait
for space and idle frames are sent, ingress fills the ring, and each
frame that has a word finding the ring full is dropped and counted in
``DROP_SPACE``. The held frame leaves at its
limit, or once K frames have left, and the ring then drains. No frame
leaves out of order and nothing stalls beyond the hold limit. This is
a known limit of the 16 KB store and is kept.

4.5 Time base
-------------

The time base is a 20-bit count of core_clk cycles, which wraps every
8.92 ms (2^20 cycles). Ages are taken modulo 2^20, which is exact while
a frame has been in the store for less than a wrap. A due flag per
flow keeps the head frame due once it has been seen due and is cleared
when the head changes.

A frame behind the head is covered by stale marking. Every 2^19 cycles
the number of descriptors in use is noted, and at the next such point
that many of the oldest descriptors are marked stale. A stale frame
counts as due and its hold as expired. A frame is therefore forced due
after at most 2^20 cycles in the store and never reads a wrapped age.
The longest delay and the longest hold limit (131,071 cycles) are far
below 2^19 cycles, so the marking changes nothing at the ports while
egress runs, and after egress has stopped for longer than a wrap every
stored frame leaves in order as soon as egress resumes.

4.6 Queue protocol model
------------------------

The queue protocol of the frame store (enqueue, release, hold and
freeing in arrival order) and the scheduler's link walk are
model-checked in Murphi at the smallest size at which requests collide,
and run by ``make model``. The models check the write bypass of
section 3.2, the ring rule of section 4.2, the hold rule of section 4.3
and the stale marking of section 4.5. Each rule can be switched off in
its model to reproduce the counterexample that led to it, and each
counterexample is a testbench case (release burst, hold and time-base
wrap runs). The outcome of each model run is kept with the run
records, and none is claimed here.

5 Pipeline
==========

The paths that set the pipeline are allocated cycles as given in
Table 4. Every data port is registered at the block boundary.

.. table:: Table 4. Timing-critical paths

   ===============  ================================================================================
   Path             Allocation
   ===============  ================================================================================
   SRAM read        Read data go straight into a capture register beside each macro, with no
                    logic between
   Transpose        Capture register beside each macro, round register by member beside its
                    macro, then the byte crossbar in two registered stages (section 5.1)
   cHEC hunt        One stage computes, for each of the four offsets in a seven-byte window, the
                    cHEC check and the next header's word count and offset. The state machine's
                    one-cycle loop only selects among these by its expected offset
   Link walk        Fixed two-cycle loop. The macro's own input register holds the address. The
                    read data are captured beside the macro, and the capture register drives
                    ``B_ADDR`` through a 2-to-1 choice and the write bypass, with no further
                    register
   Release check    Per-flow comparison of the head frame's age with the delay, pipelined over
                    two cycles, then the oldest candidate is chosen
   Slot response    Fixed L = 4 cycles from the sampled request to the egress register, out of
                    round buffers that the stream generator fills from the payload banks
   ===============  ================================================================================

The delineator follows the GFP rules with DELTA of 1 and no single-bit
correction. A round is one word for each enabled egress member, and the
x^43 + 1 scrambler depends on earlier stream bits, so rounds are built
in order. The stream generator keeps two rounds ready ahead of the
mapper. Its gearbox holds two lines of the current frame and one line
with the next frame's first bytes, so a round never needs more than one
line read. A frame of at least 64 bytes spans more than one round of
32 bytes, so a round holds at most one frame boundary.

A mapper that closes one round every N/2 cycles takes 4N bytes every
N/2 cycles, eight bytes a cycle, which is also the most that the round
builder writes. The stream generator must therefore never fall short of
eight bytes a cycle while frames are stored, or the rounds held ahead
are lost one by one. The gearbox gives one word a cycle, and a frame of
W words carries 8W + 4 - r bytes with its core header, where r bytes of
its last word are unused. For r of 4 to 7 that is at most eight bytes
for each of the W words, so the gearbox reads such a last word (four
bytes at most) together with the word before it, and the frame takes
W - 1 reads. Units hold whole words, and the core header goes with the
frame's first word, so no unit is spent on the bytes left at a frame's
end. The unit stage takes the scrambled word straight from the raw
stage and never waits for the next frame, since a cycle without a unit
is lost to the mapper. The packer takes a unit whenever it fits beside
the bytes that the builder leaves, in the fourth round as in the other
three, and then always holds the eight bytes that the builder takes at
the mapper's fastest pace.

Frames must also reach the unit stage at that pace. A frame of PLI 64
leaves in 8.5 cycles, and its first unit is ready 10 cycles after the
remapper asks for it, so the request is made while the frames already
chosen, the unit and the packer hold up to 12N + 120 bytes ahead of the
mapper. Of these, the rounds, the packer and the unit hold 12N + 32
bytes, and the other 88 are what the mapper takes in the 11 cycles from
the registered test to the first unit. The scheduler grants a zero-delay
flow's next frame as soon as the request comes, from the link walk,
which waits for it. The walked frame becomes the flow's head as the
walk enters its second stage, and the walk grants it without a release
check only if the flow's delay is zero at that edge, so a delay written
while such frames are queued applies from the next frame walked
(Cockle-DDE Interface, section 5.2). A flow with a delay waits for its
new head's timestamp read, which starts from the walk result, so its
next frame can be granted eight cycles after the last.

The same read port of the descriptor memory serves reads of freed
space, each of which returns the space up to the end of the last frame
freed. A head read goes first. A read of freed space gives way to one
head read at most, also after it has been asked for, until its data are
taken. The end of the last frame fetched is kept, and where that frame
is the last one freed, its space is returned without a read, so frames
that leave in arrival order need no read of freed space. A head read
can wait behind one only after that read has given way once, and then
for four cycles at most. Within one flow the next head read is needed
only after the grant that the last one allowed, and by then such a
read is over.

The round builder writes up to eight bytes a cycle into four round
buffers. It holds the current round and two more, and builds a fourth
only when the member count has grown since the newest round began and
a slot request for the current round is in flight. After a write that
grows a one-member group to eight, the mapper can take the three held
rounds in three cycles, while the first round of the new layout needs
four cycles of writes at eight bytes, also where it is built beside a
frame end. Started from the request stage, that round is
complete one cycle before the mapper asks for it. Once the mapper
stops at a round boundary, the builder has at most three rounds of 32
bytes to fill. From the close of the last round, three cycles after the
request, that takes 12 cycles at eight bytes a cycle, plus up to four
cycles for short units at the two frame ends, so the three rounds are
complete within 20 cycles of the last request. The
Cockle-DDE Interface (section 6.2) gives 32 cycles.

The closed rounds of a cycle can hold up to 16 idle frames, so the
remapper passes their number to the register file as one count rather
than one event a cycle.

5.1 Transposer
--------------

The read data of each member buffer go into a capture register beside
the macro, with no logic in front of it and no clock gate, and from
there into the round register of the member that was read. A RAM
that holds two enabled members is read twice for one round, so such a
round is read in two cycles: first the even member of each such RAM,
then every other enabled member. The first word waits in a hold
register beside its RAM, and the round registers take the whole round
from the second read. A complete round is sent as N stream words in N
consecutive cycles, the emitting cycles. The lane selects of each word
give, for every stream byte, the member and the byte of its word
(interface section 3.2). They are computed one cycle ahead and
registered once for each RAM, beside it.

Stage one picks, for each stream byte, one of the eight bytes of the
two members that one RAM holds, into a 32-bit register beside that RAM,
and is clocked in the emitting cycles. Stage two picks, for each stream
byte, one of the four RAMs into the stream register at the channel's
east end. Its selects, its clock-gate enable and the marks
``stream_valid`` and ``stream_restart`` all take the emitting cycle
delayed by one, so a word in stage one always meets its own selects.
With the selects delayed alone, the stream register would pass the
picks of one word through the selects of the next whenever words are
emitted apart.

The four copies of the stage-one selects are equal, and synthesis
would merge them into one register far from three of the RAMs. The
register block carries a keep attribute, so the netlist holds 12 select
flops for each RAM (one member bit and two byte bits for each stream
byte).

The second stage adds exactly one cycle to the transposer's latency.
The first stream word of a round is valid four cycles after the cycle
in which the round's last read data are at the member buffers'
outputs, and the other words of the round follow in the next N - 1
cycles. A realignment mark, which travels with the read data on
``buf_restart``, reaches ``stream_restart`` three cycles later. The
delineator acts on ``stream_valid`` and ``stream_restart`` alone. The
aligner starts a round read at most once every N cycles, so the round
registers take a round no earlier than the cycle after the last
emitting cycle of the round before, and stage one never reads a round
register that has changed under it. The arrival-time bound of Cockle-DDE
Interface section 5.1 and the egress latency L are unchanged.

6 Timing Plan
=============

6.1 Budgets
-----------

The period is 8.51 ns with 0.25 ns of setup and 0.05 ns of hold
uncertainty, and timing is closed at the slow corner (1.08 V, 125 C)
with 5% OCV. Hold is also closed at the fast corner (1.32 V, -40 C).
Port budgets count from the mean clock arrival at the block's
registers. The time left inside the block for each port path is given
in Table 5, for a scan flop with 0.31 ns setup and 0.45 ns clock to Q.

.. table:: Table 5. Port paths

   ================  =======  ============  ===========  =================================
   Interface         Clock    Outside (ns)  Inside (ns)  Path inside
   ================  =======  ============  ===========  =================================
   Ingress           core     3.8           4.15         West pin to input register
   Slot request      core     4.3           3.65         East pin to input register
   Egress            core     3.4           4.41         Output register to east pin
   AXI4-Lite in      cfg      9.0           7.46         South pin to input register
   AXI4-Lite out     cfg      9.0           7.32         Output register to south pin
   ================  =======  ============  ===========  =================================

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV
and uncertainty in, must be within 5% of the period (0.43 ns) before
the trial netlist is accepted.

6.2 SRAM clock advance
----------------------

Every SRAM clock pin is clocked 1.2 ns before the mean arrival at the
core_clk registers, at the slow corner. The advance covers the macros'
long input hold and pays for it out of the input setup, where more
than 5 ns is spare. The figures were read from the kit's Liberty by
``scripts/derive_skew.tcl`` (``sg13g2_sram/lib``, slow_1p08V_125C and
fast_1p32V_m55C, and ``sg13g2_stdcell/lib``, slow_1p08V_125C and
fast_1p32V_m40C). The fast SRAM view is characterized at -55 C and its
figures are used for the -40 C corner.

The slews used are those of a built tree. The clock tree is built to a
sink slew of 0.20 ns at the slow corner, which is 0.10 ns at the fast
corner by the ratio of the ``sg13g2_buf_8`` output transitions. The
smallest data slew gives the largest hold, so the data slew is that of
an ``sg13g2_buf_2`` driving an SRAM input and 5 fF of wire (0.064 ns
slow, 0.027 ns fast), which is sharper than the launching flop's own
edge (0.113 ns). Table 6 gives the figures read at these slews, the
worst of rise and fall.

.. table:: Table 6. SRAM figures at the tree's slews (ns)

   ================================  ======  ==========  ==========  ========  ========  ==========
   Macro                             Corner  Clk to out  Hold addr   Hold din  Hold ctl  Setup addr
   ================================  ======  ==========  ==========  ========  ========  ==========
   RM_IHPSG13_2P_512x32_c2_bm_bist   slow    6.636       0.974       1.042     0.537     -0.718
   RM_IHPSG13_1P_512x64_c2_bm_bist   slow    6.497       0.974       1.053     0.537     -0.718
   RM_IHPSG13_1P_256x64_c2_bm_bist   slow    5.243       0.974       1.054     0.537     -0.718
   RM_IHPSG13_2P_256x16_c2_bm_bist   slow    5.167       0.974       0.822     0.537     -0.718
   RM_IHPSG13_2P_512x32_c2_bm_bist   fast    2.421       0.400       0.398     0.249     -0.241
   RM_IHPSG13_1P_512x64_c2_bm_bist   fast    2.384       0.400       0.411     0.249     -0.241
   RM_IHPSG13_1P_256x64_c2_bm_bist   fast    1.917       0.400       0.411     0.249     -0.241
   RM_IHPSG13_2P_256x16_c2_bm_bist   fast    1.886       0.400       0.319     0.249     -0.241
   ================================  ======  ==========  ==========  ========  ========  ==========

Clock to output is taken with 10 fF on the output. The data hold
includes the byte-mask pins. At the smallest slews of the tables the
same macros give 6.56, 6.42, 5.15 and 5.08 ns clock to output and
0.85 ns address hold at the slow corner, so the tree's slews add about
0.12 ns to the address hold.

The cell figures are 0.444 ns clock to Q for ``sg13g2_sdfrbpq_1`` at
the slow corner and 0.184 ns at the fast corner, 0.311 ns D setup at
the slow corner, and 0.654 ns (slow) and 0.280 ns (fast) through
``sg13g2_dlygate4sd3_1``. The delay of a tree buffer at the fast
corner is 0.529 times its delay at the slow corner.

For a register at the mean arrival driving an SRAM input, the hold
slack is the advance plus 95% of its clock to Q, less the pin's hold,
the hold uncertainty and 5% of the two unshared clock branches. The
branches start after the clock mux and root buffer (about 0.5 ns).
Table 7 gives the outcome for an insertion delay of 2.2 ns, which is
planned, and of 3.0 ns, which is the limit.

.. table:: Table 7. Margins with a 1.2 ns advance, slow corner (ns)

   ==============  =========  =====  ============  ==========  ==========  ================
   Macro group     Insertion  OCV    Hold needed   Hold slack  Read slack  Link logic room
   ==============  =========  =====  ============  ==========  ==========  ================
   Member buffers  2.2        0.110  0.780         0.420       2.071       7.20
   Payload banks   2.2        0.110  0.792         0.408       2.217       7.20
   Descriptors     2.2        0.110  0.792         0.408       3.534       7.20
   Next pointers   2.2        0.110  0.713         0.487       3.614       7.20
   Member buffers  3.0        0.190  0.860         0.340       1.991       7.12
   Payload banks   3.0        0.190  0.872         0.328       2.137       7.12
   Descriptors     3.0        0.190  0.872         0.328       3.454       7.12
   Next pointers   3.0        0.190  0.793         0.407       3.534       7.12
   ==============  =========  =====  ============  ==========  ==========  ================

The advance must cover the worst hold need (0.872 ns) plus 0.3 ns,
half the skew allowed outside the schedule, which is how far a
launching register can be ahead of the mean in a tree balanced about
it. This gives 1.17 ns, which is rounded up to 1.2 ns. A register that
is further ahead, or that still has negative hold slack at an SRAM pin
after the tree is built, gets one ``sg13g2_dlygate4sd3_1``, which
costs 0.65 ns of the more than 5 ns of setup room. One such cell on all
1,393 functional SRAM inputs would take 3.3% of the planned cell area,
within the 8% hold-buffer budget. Inputs tied to a constant need none.

The read slack is for SRAM clock to output, with 5% late derate, into
a capture register. The link logic room is the time from a register at
the mean to ``B_ADDR`` for the choice and the bypass of the link walk,
and is about 7.1 ns.

The advance is built from tree buffers, so it scales to 0.635 ns at the
fast corner. There the hold need is 0.333 to 0.386 ns, and the hold
slack at the mean is 0.25 to 0.30 ns. The skew schedule and its check
are given in the Cockle-DDE Clock Skew Schedule.

6.3 Data slew limit
-------------------

Every data net, clock-gate enables and scan enables included, is held
to a transition of 1.0 ns at the slow corner, against the kit's limit
of 2.507 ns. The limit is set in both modes' constraints, so that
every repair of the flow and the sign-off's electrical check hold to
it. The kit's limit is the top of its characterization tables, and a
net near it is timed from the last table interval (1.263 to 2.507 ns)
alone.

The limit is derived from the cost of slew at the end of a path.
Table 8 gives, from the slow-corner Liberty, the enable setup time of
``sg13g2_slgcp_1`` (clock slew 0.1 ns) and the delay of a following
``sg13g2_nand2_1`` (10 fF load) against the input slew.

.. table:: Table 8. Cost of input slew at the slow corner

   ==========  ===================  =================  ================
   Slew (ns)   Enable setup (ns)    NAND2 delay (ns)   Added cost (ns)
   ==========  ===================  =================  ================
   0.1         0.20                 0.14               0
   0.52        0.35                 0.26               0.27
   1.0         0.45                 0.34               0.45
   1.263       0.51                 0.38               0.55
   2.5         0.67                 0.50               0.83
   ==========  ===================  =================  ================

The added cost is the setup and delay above those at 0.1 ns, with the
larger of the rise and fall figures. At 1.0 ns it is 0.45 ns, about
5% of the period, which is the margin that placed timing must hold
(section 6.1). A clock-gate enable has less time than a register's data
(section 10.3), so its end of path is where the slew costs most.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The clocks are given in Table 9.

.. table:: Table 9. Clocks

   ==========  ===========================================  ========  ===============================
   Clock       Source                                       Period    Domain
   ==========  ===========================================  ========  ===============================
   core_clk    Chip clock unit                              8.51 ns   Every unit but the AXI slave,
                                                                      and all ten SRAMs
   cfg_clk     The same source divided by two, rising       17.02 ns  AXI slave
               edges aligned with core_clk
   scan_clk    Test controller, asynchronous                40 ns     Every register, in scan shift
   ==========  ===========================================  ========  ===============================

core_clk and cfg_clk are timed together as related clocks, with no
synchronizer and no false path between them. A register access crosses
as a request toggle from the AXI slave and an acknowledge toggle from
the register file, each registered once by the receiving clock. The
address and data of an access are held stable from before the toggle
until the acknowledge returns.

7.2 Resets
----------

Both resets are asserted asynchronously and released through two
stages on their own clock. A core reset clears the data path, the frame
store pointers, the time base, the configuration and the counters. A
cfg reset clears only the AXI slave, and traffic continues with the
configuration unchanged. The outcome of an access that meets either
reset is given in the Cockle-DDE Interface, section 8.2. While
``test_mode`` is 1 the synchronizer and the reset copy below are
bypassed, so shifting never resets a register.

Each side of a register transfer must know when the other is in reset,
so each also keeps an edge-aligned copy of its reset, a flop without
reset that takes the synchronizer output at every edge of its own
clock. The reset pin clears both synchronizer stages at once, so the
copy's input falls at any moment and the copy can go metastable. No
register is cleared asynchronously by a copy. The toggles and each
side's view of the other side's reset take the copies at clock edges,
at least one core_clk period after the copy's own edge. The register
file also samples the cfg copy at the core_clk edge between two cfg_clk
edges, so it counts the cfg side as reset only when the copy is low at
two core_clk edges in a row. A copy that settles before its own next
edge is then seen alike by every register that reads it. Each side
holds its toggle cleared while it sees the other side in reset, so both
toggles restart equal and no request is replayed or invented. No
register whose value crosses between the clocks (the toggles, the
access address, write data and read data) has an asynchronous reset, so
no crossing signal changes between edges and a register write never
takes a cleared address or data.

Each reset must be held low for at least 8 cfg_clk cycles
(16 core_clk cycles, 136 ns). Everything that is cleared
asynchronously is cleared at once. The steps that need clock edges
within the reset are given in Table 10, as the latest core_clk edge
after the pin falls by which each is complete. The copy is asserted at
the first edge of its own clock, or at the second if the pin falls in
the setup window of the first.

.. table:: Table 10. Clock edges needed within a reset

   =============================================  ==========  ==========
   Step complete by core_clk edge                 core reset  cfg reset
   =============================================  ==========  ==========
   Own reset copy asserted                        2           3
   Own toggle and view registers cleared          3           5
   Other side sees the reset                      4           5
   Other side's toggle held cleared               6           6
   =============================================  ==========  ==========

The SRAM input registers need one core_clk edge with the controls
idle, which falls within the same cycles. An access that the register
file had already taken when a cfg reset is asserted is completed,
because a transfer is performed completely or not at all, but its
acknowledge is not toggled once the core side sees the AXI slave in
reset. The longest chain ends at the sixth core_clk edge, so the 16
core_clk cycles of the shortest reset leave a margin of 10. The same
length covers both resets together, since the two chains run side by
side.

Ingress words and slot requests are ignored until the third rising
edge of core_clk after ``core_rst_n`` rises, and the AXI ready and
valid outputs stay 0 until the third rising edge of cfg_clk after
``cfg_rst_n`` rises.

7.3 Modes and scan_en
---------------------

The modes are given in Table 11. They are set by case analysis in the
constraints.

.. table:: Table 11. Modes

   =======  =======  =========  =========  ======================
   Mode     scan_en  test_mode  Resets     Clocks timed
   =======  =======  =========  =========  ======================
   func     0        0          Live       core_clk, cfg_clk
   shift    1        1          Held at 1  scan_clk
   =======  =======  =========  =========  ======================

core_clk and cfg_clk each pass through a clock mux (``sg13g2_mux2_2``)
that selects scan_clk while scan_en is 1. Capture runs on the
functional clocks. A plain mux on scan_en is not repeatable, because
scan_en changes at a time unrelated to the functional clocks, can cut
a pulse short and reaches the far scan-enable pins late. The chip clock
unit therefore holds core_clk and cfg_clk low while scan_en changes,
waits until scan_en has settled at every register, and only then gives
the capture pulses, so the muxes switch only while both inputs are
low. The requirement and its timing are given in the Cockle-DDE
Integration Notes, section 3. Capture is not a signed-off mode.

``scan_out`` leaves through an AND with scan_en, so it is 0 in
functional mode.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 2:1 rectangle, long side west to east, sized at 53%
starting utilization of the standard cells and macros together. It
was fixed at RTL freeze from the synthesized standard-cell area of
0.821 mm2 and the macro areas of Table 12, and later netlists keep it.

.. table:: Table 12. Macro sizes

   ================================  ===============  =====  ==========
   Macro                             Size (um)        Count  Area (mm2)
   ================================  ===============  =====  ==========
   RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  4      0.6026
   RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  4      0.6004
   RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  1      0.0932
   RM_IHPSG13_2P_256x16_c2_bm_bist   419.95 x 136.97  1      0.0575
   Total                                              10     1.3537
   ================================  ===============  =====  ==========

The core area is (0.821 + 1.354) / 0.53 = 4.103 mm2, a core of
2864.16 um by 1432.62 um (5967 sites of 0.48 um and 379 rows of
3.78 um). With margins of 10.08 um and 11.34 um (whole sites and rows)
the die is 2884.32 um by 1455.30 um, 4.1976 mm2, which is also the
specification's ceiling on the die area. The two-stage crossbar of
section 5.1, the synthesis that keeps every register under its RTL
name, the later functional mends and the remapper's fourth round
buffer would take the cells at the floorplan to 0.877 mm2, a starting
utilization of 54.4% on the frozen outline. Two flow changes hold it
at 0.857 mm2 and 53.9% (route-36, with the stream generator of
section 5). ABC maps for delay with area recovery against the clock
period (``&nf``, with pin permutation, 32 cuts and eight area-flow
rounds), without buffering or sizing, since placement repair sizes the
gates against placed wires.
The bits of one register without a reset share a tie cell for
RESET_B, eight pins at most, while every other tied pin keeps a cell
of its own.

8.2 Macro placement
-------------------

Macros keep a 40 um halo, so neighbouring macros stand 80 um apart.
The placement is given in Table 13, in core coordinates from the
south-west corner. R0 has the pins on the macro's bottom edge, MX on
its top edge.

.. table:: Table 13. Macro placement

   =========================  ===========  =============  =================  ===========
   Macro                      Orientation  x (um)         y (um)             Pins face
   =========================  ===========  =============  =================  ===========
   Member buffer RAM0         R0           0              1212.85            Channel
   Member buffer RAM1         R0           766.08         1212.85            Channel
   Member buffer RAM2         MX           0              798.08             Channel
   Member buffer RAM3         MX           766.08         798.08             Channel
   Payload bank 0             R0           1213.92        417.34             Channel
   Payload bank 1             R0           2079.36        417.34             Channel
   Payload bank 2             MX           1213.92        0                  Channel
   Payload bank 3             MX           2079.36        0                  Channel
   Descriptors                R0           1532.16        1313.84            South
   Next pointers              R0           1532.16        1066.63            South
   =========================  ===========  =============  =================  ===========

The member buffers occupy 1451.57 um by 634.54 um in the north-west
corner, with their channel from y = 1017.85 to 1212.85 um. The payload
banks occupy 1650.24 um by 608.68 um in the south-east corner, with
their channel from y = 191.34 to 417.34 um. The north edge holds RAM0,
RAM1 and the descriptor macro. The next-pointer macro stands
110.24 um below the descriptor macro, so that about 30 um of rows (eight
rows less the cut at the halos) lie in front of the descriptor's read
pins for its capture registers. With two halos alone those registers
stood below the next-pointer macro, and on route-14 fifteen read nets
ran round it, up to 0.159 pF for the SRAM's 0.064 pF. Between the member buffers and the payload
banks, where they overlap west to east, 189.4 um remain, 109.4 um of
rows outside the halos.

The macro placement script finds the macros by master and snaps each
x position to the 0.48 um site grid, away from its neighbours, and each
y position to the 0.005 um grid. No gap falls below two halos.

8.3 Units and channels
----------------------

No net crosses a macro row from north to south. Metal1 to Metal4 are
blocked over the SRAMs and Metal5 runs west to east only, so a net
between the two sides of a row must pass the 80 um gap between two
macros or the row's end. Each channel therefore holds all the logic
that reads or writes both of its rows.

The member channel holds the aligner's input and write registers, the
transposer's capture and round registers and the first crossbar stage,
where the read-data pins of all four RAMs face, with the ingress pins
on the west edge at the channel's mouth. The second crossbar stage and
the stream register lie at the channel's east end. The payload channel
holds the four banks' capture registers, the stream generator's
gearbox lines and the rounds kept ready, with the slot and egress pins
on the east edge at its mouth. The frame writer's writes enter at its
west mouth. The scheduler lies between the descriptor and next-pointer
macros and the payload banks, the rest of the remapper at the payload
channel's east end, and the register file and AXI slave in the
south-west, with the AXI, clock, reset and test pins on the south edge
west of the payload banks.

Global placement sees wire length only, and it does not see the wire
that runs round a macro. After it, every capture register that is the
only load of an SRAM read pin and stands more than two halos from that
pin is moved to the first rows in front of the pin before
legalization, and every data port's boundary register to its port
buffer.

A channel's height is the placed area of the logic that it holds,
divided by the channel's length and the placement density of 0.60,
plus the two halos. The placed area is about 1.37 times the
synthesized area, after scan, the trees and repair. The derivation is
given in Table 14.

.. table:: Table 14. Channel heights

   ==============  ==============  ===========  ======  ========  ==============
   Channel         Synthesized     Placed       Length  Rows      Height with
                   area (um2)      area (um2)   (um)    (um)      halos (um)
   ==============  ==============  ===========  ======  ========  ==============
   Member          68,000          93,200       1451.6  107.0     195
   Payload         105,000         143,900      1650.2  145.3     226
   ==============  ==============  ===========  ======  ========  ==============

On the placed design of run route-4 (Cockle-DDE Flow Runs) the member
channel's rows hold 78,000 um2 of cells at a density of 0.45 and the
payload channel's 144,700 um2 at 0.59. The congestion in each channel
at global route is given with that run.

With every macro and its halo inside the core removed, 1.94 mm2 of rows
remain and the average cell density is about 38% at synthesis and 52%
placed. The placement density target is set to keep each unit compact
beside its macros, and channels get soft blockages where congestion
shows.

8.4 Routing resources
---------------------

Global routing holds back part of each layer's tracks for what detailed
routing cannot use. Over the rows Metal2 keeps 35% and Metal3 55% of
its tracks, because the cells' pins and the Metal1 rails need the rest.
The halos and the gaps between macros hold no cells, so there Metal2 and
Metal3 keep 85% of their tracks, as Metal4 does everywhere. Metal5 keeps
all of its tracks.

Banks 1 and 3 reach the core's east edge, so a net between the payload
channel and the logic north of banks 0 and 1 passes through the 80 um
gap between the bank columns or round the rows' west end at x = 1224 um.
The gap is about 11 routing cells of 7.2 um wide, each with 15 Metal2
and 15 Metal4 tracks. With Metal2 held back as over the rows it offered
about 190 vertical tracks, and the first route of run route-6 used 166
of them. With the share of the halos the gap offers about 270 tracks.
Table 14's channel heights are unchanged by this.

The remapper's lane decode sets much of the traffic along the payload
channel. Where each slot decoded its lanes from a copy of the member
count (run route-7), the gap needed about 280 tracks and the channel
about 1,000 Metal3 and Metal5 tracks beside the gap's mouth, against
166 and 700 with registered lane decodes (route-6). With the shares of
the halos, such a design (route-8) still overflowed 167 edges beside
the gap's mouth at its first route. The slots therefore keep
registered decodes (Cockle-DDE Unit Boundaries, section 5).

8.5 Antenna protection at the SRAMs
-----------------------------------

The router's antenna check reads the SRAM views, which give each input
pin its gate area, its own Metal2 and the ratio of the macro's own
wire (up to 82.4, 41% of the limit of 200), but not the macro's gates
and metal themselves, which the check on the GDS below reads. A diode,
or a driver's source and drain, protects a gate only from the layer
that joins it to the gate, so where a driver or tie cell reaches an
SRAM pin from Metal4 or Metal5, the pin's lower metal and the macro's
own wire count against the gate alone.

Every SRAM input therefore has a protection diode (``sg13g2_antennanp``)
of its own in the first row in front of its pin, beyond the halo, and
every gate that an SRAM output drives has one beside it. The diodes
are placed after the last repair of global routing, and each later
stage that edits the netlist places one for every SRAM pin or driven
gate whose net its edits changed. A diode counts as in reach within
30 um of the first row in front of its pin, or 10 um of its gate; in
the dense rows beside some pins legalization places it further.

``make antenna-strict`` runs the kit's antenna deck on the final GDS,
with each layer's metal counted only while no diffusion is joined to
the gate on that layer or below, and with the SRAMs' own metal and
gates. A gate ratio up to 220 stands; above it, or any other antenna
rule, the check fails. The figures of run route-37 are given in
Cockle-DDE Flow Runs, SRAM Pin Antennas.

9 Power Grid
============

9.1 Power estimate
------------------

The grid is sized for 80 mW at the typical corner (1.20 V), and the
goal on the workload is at most 40 mW. The estimate of Table 15 is
for the gated design of section 10.2, at global route of run route-29
(``make power-breakdown`` with wires from the global route). An
ungated ``sg13g2_sdfrbpq_1`` draws 41 fJ of internal energy a cycle
whether or not its data changes (26.155 mW over 5,422 registers on
release 1.2), and a gated one only in the cycles in which its gate is
open. The activity is the sign-off workload's of release 1.2, read by
pin name, with each gated branch, its leaves and its registers set to
its enable's duty on the workload run of the RTL, since the new gates
and the cells below them have no name in it. The SRAM figure uses the
typical Liberty access energies (for example 42.3 pJ per write and
36.0 pJ per read of a member buffer, 80.0 pJ and 68.9 pJ of a payload
bank), at the workload's access rates of 3 to 8% of the cycles and, in
brackets, at an access every cycle.

.. table:: Table 15. Power estimate on the workload, typical corner

   ===========================  ===================================  ==============
   Part                         Basis                                Power (mW)
   ===========================  ===================================  ==============
   Register clock pins          2,239 ungated registers, 7,099       12.0
                                gated, open 5% of cycles on average
   Clock tree and gates         4,620 tree cells, 245 gates          18.2
   Register data and logic      38,600 logic cells, 10,200 repair    6.6
                                and hold buffers
   SRAM accesses                53 pJ per cycle at full load         0.9 (6.3)
   Leakage                      720 pW per flop and less             < 0.1
   Total                                                             37.7 (43.1)
   ===========================  ===================================  ==============

The first estimate of this goal (40 mW) took 22 fJ a cycle for each
register and 30% on top for the tree. Release 1.1 measured 66.5 mW with
a tree of ``sg13g2_buf_16`` cells (32.4 mW), and release 1.2, with the
sized tree, 52.4 mW (run route-27, Cockle-DDE Flow Runs, Power
Recovery), 26.2 mW of it in the clock pins of 5,422 ungated registers.
The gated design measured 40.17 mW on run route-28 and, with the
scheduler's flow words gated as well, 36.81 mW on run route-29
(Cockle-DDE Flow Runs, Register Clock Gating), where the run missed
hold and the skew schedule on one gated branch. Run route-31 passed every
sign-off check at 35.75 mW, route-32, with the fourth round buffer,
reads 37.04 mW, route-35, with the stream generator's short last
word, 37.24 mW, and route-36, with the egress mends of section 5,
35.52 mW. A macro whose enable were held on every cycle would draw up
to 9.2 mW (a member buffer with both ports), which the grid also
carries. On the workload every SRAM enable is high only in the cycles
of an access.

9.2 Straps
----------

The grid is given in Table 16. TopMetal2 belongs to the chip, and
signals route on Metal1 to Metal5.

.. table:: Table 16. Power grid

   ===============  =========  ==========  ==============  ===============================================
   Layer            Direction  Width (um)  Pitch per net   Role
   ===============  =========  ==========  ==============  ===============================================
   Metal1           West-east  0.44        7.56 um         Cell rails along the rows
   Metal5 (core)    West-east  2.0         60.48 um        Ties the TopMetal1 straps across the core
   Metal5 (macros)  West-east  2.0         30.0 um         Over each macro, to its Metal4 VDD!, VDDARRAY!
                                                           and VSS! pins
   TopMetal1        South-     4.0         100.0 um        Block supply pins, fed by the chip's
                    north                                  TopMetal2
   ===============  =========  ==========  ==============  ===============================================

The VSS straps are centred 20 um from the west core edge and the VDD
straps half a pitch east of them. VDDARRAY! is tied to VDD. The Metal1
rails connect to TopMetal1 through a via stack at every crossing, with
10 cuts in each of Via1 to Via4 and 4 cuts in TopVia1, which gives
9 ohm per stack. The Metal5 macro straps at 30 um pitch put at least
one strap of each net over the periphery supply pins, which are
38.8 um (single-port) and 47.0 um (two-port) tall. The Metal5 core
straps take 6.6% of that layer's tracks and carry less than 25 uA each,
because every TopMetal1 strap is fed by the chip directly.

The grid generator grows each SRAM's obstructions by a halo and drops
every via stack that touches the result. This halo is 36.22 um, one
row less than the 40 um placement halo, so that the rail of the last
row beside a macro keeps its stacks wherever the rows end. The grid
script stops if any point of a rail lies farther than one strap pitch
(100 um) from its nearest stack.

9.3 IR drop
-----------

The static drop must stay within 3% per rail (36 mV at 1.20 V),
counted from the chip's TopMetal2 feed points on the TopMetal1 straps,
one every 200 um along each strap. The feed points are given in the
Cockle-DDE Integration Notes, section 5.2, and are the sources of the
IR analysis. The chip's drop above them is the chip's budget. The 3% is
split as given in Table 17, which also gives the measured drop of each
segment. The first three rows follow the path to the worst VDD point,
and the Metal5 row is that of the worst SRAM supply pin. The drop was
analysed on the route-3 placement with this grid and the workload's
power of each instance (61.9 mW).

.. table:: Table 17. IR budget and measured drop

   ====================================  ==========  ===============
   Segment                               Budget      Measured
   ====================================  ==========  ===============
   TopMetal1 between feed points         1.5%        0.15 mV
   Via stacks, TopMetal1 to Metal1       0.5%        1.65 mV
   Metal1 rails between stacks           0.5%        0.36 mV
   Metal5 over the macros to the pins    0.5%        0.02 mV
   Total                                 3.0%        2.16 mV (0.18%)
   ====================================  ==========  ===============

The worst VDD point lies at (1735.2, 816.5) um, in a group of clock
tree buffers midway between two stacks, and the worst VSS drop is
2.02 mV. Scaled to the 80 mW design power, the worst drop is 2.8 mV
(0.23%). The largest share is that of the busiest via stack, which
carries 0.18 mA through its 9 ohm. A rail span fed at both ends drops
i L^2 R / 8w, with i the current per unit length, L the distance
between stacks, R the sheet resistance (0.135 ohm for Metal1, 0.103
for Metal5, 0.021 for TopMetal1) and w the width, which stays below
0.4 mV over 100 um. The limit is therefore not what sizes the grid,
and the widths are set by the chip's TopVia2 landing on TopMetal1, the
macro pins and the Metal5 tracks. The one case that can exceed the
limit is a rail fed from one end, which drops i L^2 R / 2w over its
length. A rail that lost its stacks along RAM2 and RAM3 was fed over
1470 um from one end and dropped 54.5 mV (4.54%), and the rail check
of section 9.2 stops the grid script on such a rail. The drop is
confirmed by the sign-off IR check with the feed points as sources.

10 Clock Tree, Gating and Scan
==============================

10.1 Clock tree
---------------

The SRAM clock pins hang on their own branch from the core_clk root
after the clock mux, built apart from the register tree and tuned to
the schedule with delay cells after the tree is built. The cfg_clk tree
is balanced to the core_clk register mean. After the tree is built,
upper buffers that stand off the way to their loads are moved onto it,
buffer loads that lie across a macro from their driver are handed to a
buffer up the line on their side, and register leaves that arrive early of the mean are given delay cells
until every leaf is within 50 ps of it on estimated wires. The ECO stage
sets the SRAM branches again on the extraction of the routed design and
routes only the nets that it changed
(Cockle-DDE Skew Schedule, section 5). The fanout limit of 8 binds the clock tree too. Insertion delay is at most 3.0 ns and the planned
mean is 2.2 ns.

10.2 Register clock gating
--------------------------

Every register group that is loaded in few cycles is behind a clock
gate (``sg13g2_slgcp_1`` through the ``cdde_clock_gate`` wrapper).
The loop register groups (Cockle-DDE Skew Schedule, Table 2) are the
capture registers at every SRAM output (the link walk's included), the
cHEC hunt state, the remapper's round state and the per-flow scheduler
state, and they are clocked at the mean arrival. The first three are
never gated. The scheduler's per-flow state holds 920 registers at
FLOWS = 8, of which the words (head, tail, head words, due time, held
index, held words, held time and hold counter, 88 bits a flow) load
only on a commit, a link walk or a descriptor read of their flow, so
each flow's words are behind a gate of their own. Its flags and counts
(count, due, time valid, the held flags, ahead and later counts) change
as time passes and stay free. The tree builder alone balanced gated
against free branches only to 133 to 330 ps, against the 100 ps
tolerance, so the flow balances the gated branches to the register
mean after the tree is built (Cockle-DDE Skew Schedule, section 5),
and the skew schedule's check on the final database holds the whole
group, gated and free, within 100 ps of the mean. Reset synchronizers, the edge-aligned reset copies and the
toggles of the register transfer are not gated.

A group is the set of registers that one load condition writes, from
8 to 67 bits: one member's state, one flow's configuration or counter,
16 indexes of a bitmap. The gate's enable is true in every cycle in
which a register behind it can change, and may be a superset of the
registers' own load conditions, which stay in the RTL. A register
whose data is computed every cycle from other registers can change
only in the cycle after one of them was loaded, so its gate takes
their load strobes delayed by one cycle. The groups are given in
Table 18.

.. table:: Table 18. Clock-gated register groups

   =============  ========================================  =========  =======  ==========================================
   Unit           Group                                     Gates      Bits     Enable from
   =============  ========================================  =========  =======  ==========================================
   Register file  Configuration of one flow (enable,        FLOWS      47       The flow's registered write strobe
                  delay, hold N, hold K, hold limit)
   Register file  Frame counter of one flow, in or out      2 x FLOWS  32       Registered frame event and a compare of
                                                                                its flow index
   Register file  Write strobes of the register transfer    1          13       Registered command capture or decode
   Aligner        State of one member (MFI, index,          8          60       Take of the member, or a realignment
                  position, sequence number, held count)                        cause (registered)
   Aligner        Difference of one member to the read      8          31       Member write, read advance or settle end
                  position                                                      of the previous cycle
   Aligner        Lead and excess of one member             8          22       The difference's enable, one cycle later
   Aligner        Lead extremes of each half                1          67       Any lead load, one cycle later
   Aligner        Lead extremes of the group                1          34       Any lead load, two cycles later
   Aligner        Member of each sequence slot              1          24       A take of the previous cycle or a change
                                                                                of the member set
   Transposer     First-phase word of one RAM               4          32       A capture that is not the round's last
   Delineator     Frame offset and length                   1          18       Frame start
   Delineator     Copies of the frame length                1          32       Frame start one or two cycles earlier
   Scheduler      16 entries of the departed-               16         16       Fetch done in the bank, or an oldest
                  descriptor bitmap                                             descriptor in use in the bank
   Scheduler      Words of one flow's queue and held        FLOWS      88       A commit, a link walk or a descriptor
                  frame                                                         read of the flow
   Remapper       Next frame index                          1          8        Frame grant
   Remapper       Fetch state                               1          31       Frame taken or a line read
   Remapper       Idle end marks                            1          21       A marked or new idle unit
   Remapper       Frame end marks and flow                  1          26       A marked or new frame end
   Remapper       Flows of the rounds and of the output     2          15, 20   Frame end marked, or a decision with
                                                                                a frame in the round
   Remapper       Egress layout of the round in build       1          32       Builder at a round's start or in its
                                                                                last two words
   Remapper       Egress layout of one built round          3          32       A take that starts the buffer's round
                                                                                or crosses into it
   Remapper       Bytes of the chosen frames                1          12       Descriptor load or word ready
   Frame writer   Length and time of the frame in           1          31       First word of a frame
                  progress
   Frame writer   Claim pointers and write address          1          32       A word or a cut
   Frame store    Last freed descriptor                     1          9        A descriptor freed
   =============  ========================================  =========  =======  ==========================================

The figures are for FLOWS = 8, the built value. The remapper also puts
the registers of its gearbox lines and unit state behind its existing
gates, whose enables already covered them. Together the groups that
were clocked on every cycle hold 3,190 registers, and 87 gates are
added for them to the 158. With the remapper's egress layouts and
chosen bytes (5 gates), the transposer's first-phase words (4 gates),
the remapper's fourth round buffer (33 gates) and the raw stage's tail
(one gate, where the word stage's gate goes), 7,615 of the 9,874
registers (77.1%) are behind 287 gates in the synthesized netlist of
run route-36, against 41.9% in release 1.2. The remapper's member-count
decode copies stay on the free clock. Each slot's copies stand beside
its lanes across the payload channel, and one gate for them gave a
branch that arrived up to 0.6 ns after the register mean (trial
gate-1).

The test enable of every gate is scan_en, so every gate is open in
scan shift and each chain shifts through its gated registers like the
others. The registers keep their asynchronous resets, which act with
the gate closed. Each gate is placed by the placer among its
registers and is a sink of the core_clk or cfg_clk tree. The tree
builder builds a branch below each gate. A gated branch that is early
of the register mean gets buffers in front of its gate, and one that is
late has its gate fed from one buffer further up, where that net has
room under the fanout limit of 8. A round of such raises that would move
the register mean by more than half the balance tolerance (0.08 ns) is
taken back, because a gate fed from far up the tree slows every
register below that net. The ECO raises a gate in the same way
where its branch reads late as a whole on the routed extraction. With
two thirds of the registers gated, the gated branches set the register
mean, and a late one would otherwise have every free leaf delayed after
it. The loop groups are balanced to the mean of all registers as
before, and the skew outside the schedule must stay within 0.6 ns. On
route-36 it reads 0.702 ns, the flow-state loop group reads 18 ps
beyond its tolerance and the insertion delay 3.039 ns on the cfg_clk
tree, so the schedule is not yet met (Cockle-DDE Flow Runs, Growth
Round and Frame Gaps).

10.3 Gate enable timing
-----------------------

A gate is clocked ahead of its registers by the delay of the branch
below it. On release 1.2 (run route-27, slow corner, extracted) this
advance was 0.43 to 0.89 ns over the 158 gates, 0.56 ns on average,
so an enable has that much less time than a register's data, and
0.2 to 0.5 ns of the gate's enable setup on top (Table 8). Each
enable is therefore built from registers through a small decode: an
index compare and an AND or OR of registered strobes. No enable comes
from an SRAM output, a wide select, an adder or a compare of wide
values, and where a load condition holds such a term the enable drops
it and is a superset. Every enable net is held to the data slew limit
of section 6.3. The worst enable path of release 1.2 was the setup
path with the least slack (+0.266 ns), from the remapper's
``round_complete`` through an ``sg13g2_nand2_1`` at fanout 7 and an
``sg13g2_o21ai_1`` that drove 146 fF at 2.18 ns of slew into a round
gate, and the limit of section 6.3 puts a buffer or a larger cell on
that net.

10.4 Scan
---------

Scan is full. Every register is a scan flop, in 8 chains of about 1,250
flops stitched by placement, so one load takes about 50 us at 25 MHz.
A chain that passes from the core_clk tree to the cfg_clk tree does so
through a lockup latch, and no chain ends on a synchronizer's first
stage. The scan ports are declared in the RTL, scan replacement runs
before the grid is built, and the chains are stitched after global
placement.

11 Sizing Parameter FLOWS
=========================

``FLOWS`` sets the number of flows. The scheduler's per-flow state and
the per-flow configuration and counters scale with it at about 600
cells per flow. Table 19 gives the derived outline at each end of the
accepted range, with the cell area scaled from the planned figure.

.. table:: Table 19. Outline by FLOWS

   =====  ======  ===============  ===========  ====  ================
   FLOWS  Cells   Cell area (mm2)  Core (um)    Rows  North row margin
   =====  ======  ===============  ===========  ====  ================
   8      27,200  0.595            2712 x 1356  358   396 um
   16     32,000  0.700            2784 x 1392  368   469 um
   32     41,600  0.910            2923 x 1461  386   607 um
   =====  ======  ===============  ===========  ====  ================

The macro placement keeps the same corners at every value, and only
the rows between the macro groups change. The flow fields in
descriptors and events are 5 bits wide at every value.

12 Hazards
==========

Each hazard of the design is resolved by the rule given in Table 20
and covered by the testbench run named there.

.. table:: Table 20. Hazards

   ===============================  ====================================================  ===================
   Hazard                           Rule                                                  Run
   ===============================  ====================================================  ===================
   Link read and write of one       Allowed. The written value reaches the capture        release burst
   address in one cycle             register through the registered write bypass
                                    (section 3.2)
   Member delay change mid-run      Realignment: the stream stops, the frame in           member delay change
                                    progress is dropped (``DROP_CUT``), the delineator
                                    returns to HUNT and reading restarts once aligned
   Frame cut before its commit      A frame is committed only with its last word. A cut   member delay change,
                                    frame gives back its space and descriptor and is      header errors
                                    never seen by the scheduler
   Reset of one domain during a     Edge-aligned reset copies read only at clock edges,   resets in traffic,
   register transfer                toggles held cleared while the peer is in reset, no   resets at minimum
                                    reset on crossing address and data (section 7.2)      length
   Held frame with no later frame   Released when its hold limit passes since arrival     hold
   Holding at full load near        Bound of section 4.4. Beyond it frames are dropped    hold
   100 us                           and counted in ``DROP_SPACE``
   Slot requests outside the round  Outcomes of Cockle-DDE Interface, section 6.2,        slot orders
   order                            counted in ``SLOT_ERRORS``
   Full payload or descriptor ring  The frame whose word or first word finds the ring     store full
                                    full is dropped and counted in ``DROP_SPACE``
   Time-base wrap, egress stopped   Due flag per flow, modulo ages and stale marking      time-base wrap
   for longer than a wrap           (section 4.5)
   scan_en changing while the       Functional clocks held low by the chip clock unit     none (integration
   functional clocks run            while scan_en changes (section 7.3)                   requirement)
   ===============================  ====================================================  ===================

13 Verification
===============

The reference model and this specification come before the RTL. The
top-level testbench is written from the Cockle-DDE Interface by
another author than the RTL's, has the twelve runs of Table 21 and
stays under 40 s in total.

.. table:: Table 21. Testbench runs

   ========================  =============  ==================================================================
   Run                       Test name      What it checks
   ========================  =============  ==================================================================
   workload                  workload       Full load (one ingress word per 3.1 cycles) with delays up to
                                            100 us, no drop, ``RING_PEAK`` and ``FIGURE egress_mbps``
   mixed delays              mixed_delays   1518-byte and 2000-byte frames at 100 us, and flows at 100 us
                                            and 0 us together at full load, with no drop
   release burst             release_burst  Consecutive link reads of one flow exactly two cycles apart, and
                                            a frame joining a queue of one frame that is being released
   member delay change       realign        Realignment, ``DROP_CUT``, ``REALIGNMENTS`` and a new hunt
   header errors             header_errors  cHEC, tHEC and eHEC failures, PLI out of range, wrong type,
                                            flows disabled or not below FLOWS
   store full                store_full     Payload ring and descriptor ring full, ``DROP_SPACE``
   hold                      hold           Holding by N and K, release at the hold limit, and full load
                                            beyond the bound of section 4.4 with its drop count
   registers                 registers      Every register, strobes, unmapped addresses, read and write
                                            together
   slot orders               slot_orders    Every row of the slot request outcomes
   resets in traffic         resets         Each reset alone in mid-traffic, and an access in the first
                                            cycle after each reset ends
   resets at minimum length  reset_sweep    Both resets at 16 core_clk cycles, alone and together, from a
                                            random state and in each cycle of a register transfer
   time-base wrap            time_wrap      Egress stopped past one wrap of the time base
   ========================  =============  ==================================================================

The workload figure counts whole data frames leaving at egress, core
headers included, over a window that starts after the longest delay,
divided by the window's duration. The sign-off configuration and the
project's own checks are kept in ``signoff/`` and ``scripts/``.

14 Changes after Freeze
=======================

The RTL was frozen with the floorplan outline. Each later change to it
is given in Table 22 with its reason. Each went through the testbench,
coverage and mutants again, and through equivalence and gate simulation
in the sign-off run of its release.

.. table:: Table 22. RTL changes after freeze

   =======  ======================================  ==========================================  =====================
   Release  Change                                  Reason                                      Sections
   =======  ======================================  ==========================================  =====================
   1.0      Transposer byte crossbar in two         Setup of -2.834 ns on the crossbar of the   5.1, 8.3
            registered stages, with emit delayed    first routed pass, whose nets crossed the
            by one cycle for stage two              macro rows (review cases DR-20 to DR-23)
   1.0      Registered copies of the member-count   The count's register drove the 96 round-    5
            decode in each remapper slot            buffer gates across the payload channel,
                                                    where every failing endpoint of two routed
                                                    passes started
   1.3      Clock gates in front of the rarely      The power breakdown of release 1.2          9.1, 10.2, 10.3
            loaded register groups                  (Cockle-DDE Flow Runs, Power Recovery):
                                                    5,422 ungated registers drew 26.2 mW of
                                                    the 52.4 mW, and 4,332 of them change in
                                                    under 1% of the cycles
   1.3      A fourth round buffer in the remapper   After a write that grew the egress group,   5
            for the first round after the egress    the first round of the new layout was not
            group grows                             built in time for a mapper at one request
                                                    a cycle (Cockle-DDE Interface, Table 3)
   1.3      A frame's short last word read with     Rounds closed every N/2 cycles with         5, 8.1
            the word before it, whole-word units    frames stored were not all built, since
            from the raw stage with no wait, and    frame ends cost the stream generator bytes
            the packer's take beside the builder    (Cockle-DDE Interface, Table 3)
   =======  ======================================  ==========================================  =====================
