.. ------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of cockle_dde
.. ------------------------------------------------------------------

==========================
Cockle-DDE Interface
==========================

1 Overview
==========

Cockle-DDE receives the member words of one virtually concatenated
group of up to eight VC-4 members, recovers the GFP frames carried in
the group, holds each frame for the programmed delay of its flow and
sends it again as member words in answer to slot requests. This
document gives everything that can be seen at the ports and in the
registers. Numbers that verification needs are given here once.

The block has one parameter, ``FLOWS`` (number of flows, 8 to 32). The
delivered configuration uses the value given in the README.

2 Ports
=======

All data ports are sampled or driven by flip-flops on the rising edge
of their clock. Table 1 lists the ports.

.. table:: Table 1. Ports

   ================  =====  ======  ===========  ==============================================
   Port              Dir    Width   Clock        Function
   ================  =====  ======  ===========  ==============================================
   core_clk          in     1                    Main clock, 117.5 MHz (8.51 ns)
   cfg_clk           in     1                    Register clock, core_clk divided by two, rising edges aligned
   scan_clk          in     1                    Scan shift clock, 25 MHz, asynchronous
   core_rst_n        in     1       async        Core reset, active low
   cfg_rst_n         in     1       async        Register interface reset, active low
   test_mode         in     1       static       1 in scan test, 0 in functional operation
   scan_en           in     1       static       1 during scan shift
   scan_in           in     8       scan_clk     Scan chain inputs
   scan_out          out    8       scan_clk     Scan chain outputs, 0 while scan_en is 0
   in_valid          in     1       core_clk     Ingress word present
   in_member         in     3       core_clk     Member index of the word
   in_mfi            in     12      core_clk     Multiframe indicator of the word's 125 us frame
   in_sq             in     8       core_clk     Sequence number of the member
   in_data           in     32      core_clk     Four payload bytes, first byte in bits 31:24
   slot_valid        in     1       core_clk     Slot request from the mapper
   slot_member       in     3       core_clk     Member index of the request
   eg_valid          out    1       core_clk     Egress word present
   eg_data           out    32      core_clk     Four payload bytes, first byte in bits 31:24
   s_axi_awvalid     in     1       cfg_clk      AXI4-Lite write address channel
   s_axi_awready     out    1       cfg_clk
   s_axi_awaddr      in     12      cfg_clk
   s_axi_wvalid      in     1       cfg_clk      AXI4-Lite write data channel
   s_axi_wready      out    1       cfg_clk
   s_axi_wdata       in     32      cfg_clk
   s_axi_wstrb       in     4       cfg_clk
   s_axi_bvalid      out    1       cfg_clk      AXI4-Lite write response channel
   s_axi_bready      in     1       cfg_clk
   s_axi_bresp       out    2       cfg_clk
   s_axi_arvalid     in     1       cfg_clk      AXI4-Lite read address channel
   s_axi_arready     out    1       cfg_clk
   s_axi_araddr      in     12      cfg_clk
   s_axi_rvalid      out    1       cfg_clk      AXI4-Lite read data channel
   s_axi_rready      in     1       cfg_clk
   s_axi_rdata       out    32      cfg_clk
   s_axi_rresp       out    2       cfg_clk
   ================  =====  ======  ===========  ==============================================

3 Ingress
=========

3.1 Member words
----------------

Each cycle in which ``in_valid`` is 1 carries one 32-bit word of member
``in_member``. Ingress is never stalled. Words may arrive in bursts of
one per cycle, and the sustained rate of the whole group is at most one
word per 3.1 cycles. Words of an enabled member (register
``INGRESS_MEMBERS``) are used; other words are ignored. While the
ingress enable (``CONTROL`` bit 0) is clear, the words of enabled
members are counted for their positions but not stored.

A member's position is ``P = MFI * 585 + I``, where ``I`` is the word's
index within its 125 us frame (0 to 584). The block counts ``I`` itself:
a word whose ``in_mfi`` differs from the member's previous word starts
at ``I = 0``, and every other word takes the previous index plus one.
Positions are counted modulo 4096 x 585. A member is continuous while
each word's position is its previous word's position plus one. A
member's first word after a core reset or a realignment is not checked
against its earlier words.

3.2 Group stream
----------------

Let N be the number of enabled ingress members. The ``in_sq`` values of
the enabled members must be 0 to N-1, each once. A round is the word of
each enabled member at one position, 4N bytes. Byte ``k`` of a round
(k = 0 to 4N-1) is byte ``k div N`` of the word of the member whose
sequence number is ``k mod N``, where byte 0 of a word is bits 31:24.
The group stream is the rounds in position order. Rounds are transposed
with the sequence numbers that the members sent last.

3.3 Alignment
-------------

The aligner stores each member's words at address ``P mod 256`` and
reads the round at position ``R`` once every enabled member has
written position ``R + 4``. The group is aligned when every enabled
member has written a word since the last realignment and the newest
positions of the members lie within 187 words of each other (40 us).

A realignment is started by any of:

* a word of an enabled member that breaks its continuity;
* a write to ``INGRESS_MEMBERS``;
* a clear of the ingress enable;
* a spread of newest positions of more than 187 words;
* ``in_sq`` values of the enabled members that are not 0 to N-1 once each.

A spread that exceeds 187 words again after the group has aligned
starts another realignment.

On a realignment the stream stops, the frame being received is dropped
(counter ``DROP_CUT``), the delineator returns to HUNT and counter
``REALIGNMENTS`` is incremented. The frame being received is the one
whose payload area has been read in part, unless it is already dropped.
Reading restarts at the oldest position that every member holds, once
the group is aligned again.

While the ingress enable is clear the group does not align. Setting
the enable starts no realignment of its own. The group aligns on the
words received after it, and frames are taken again once it has
aligned.

4 GFP Processing
================

4.1 Delineation
---------------

Frames follow the GFP frame-mapped format. The core header is the
two-byte PLI and the two-byte cHEC (CRC-16, generator x^16 + x^12 + x^5 + 1,
initial value 0, over the PLI), sent XOR 0xB6AB31E0. An idle frame is a
core header with PLI 0.

The delineator has three states. In HUNT it checks the cHEC at every
byte offset. A match moves it to PRESYNC, with the next header expected
PLI + 4 bytes later. In PRESYNC one more matching header (DELTA = 1)
moves it to SYNC, and a failing one back to HUNT. In SYNC a failing
header moves it to HUNT and increments ``HEC_ERRORS``. No single-bit
correction is made. Frames are taken only in SYNC, starting with the
frame whose header moved the state to SYNC.

4.2 Payload area
----------------

The payload area (PLI bytes) is descrambled with the self-synchronous
x^43 + 1 descrambler, which runs over payload-area bytes only and keeps
its state across frames. Its first four bytes are the type field
(PTI in bits 15:13, PFI in bit 12, EXI in bits 11:8, UPI in 7:0) and the
tHEC (CRC-16 over the type field). With EXI 0001 (linear extension
header) they are followed by CID, a spare byte and the eHEC (CRC-16 over
CID and spare). The flow is the CID, or 0 with EXI 0000.

A data frame is accepted when all of these hold, and is otherwise
dropped whole and counted:

.. table:: Table 2. Frame acceptance

   ===========================================  ===============
   Condition for acceptance                     Counter on fail
   ===========================================  ===============
   PLI from 64 to 2000                          DROP_HEADER
   tHEC correct, and eHEC correct with EXI 1    DROP_HEADER
   PTI 000 (client data), EXI 0000 or 0001      DROP_HEADER
   Flow below FLOWS and enabled                 DROP_FLOW
   A descriptor free at the first word          DROP_SPACE
   Payload space free for every word            DROP_SPACE
   Not cut by a realignment                     DROP_CUT
   ===========================================  ===============

Frames with PLI 1 to 3 are dropped and counted in ``DROP_HEADER``. Idle
frames are discarded without a count. The whole payload area, headers
and any payload FCS included, is stored as received after
descrambling; the pFCS is not checked.

5 Frame Store and Release
=========================

5.1 Storage
-----------

Payload space is a ring of 2048 words of 64 bits (16 KB). A frame
starts on a word. Space is claimed word by word as the payload arrives,
and a frame is dropped, with its space given back, only when one of its
words finds the ring full. A descriptor (one of 256, also a ring) is
claimed at the frame's first word. A frame's arrival time is the 20-bit
time base (core_clk cycles) at its first word, and the frame is
committed with its last word. The time base reaches its first word
after the ingress round that holds the frame's first payload byte is
complete (every enabled member's word at that position received),
after the alignment wait of interface section 3.3 and at most 64 further
cycles. A frame is committed at most 64 cycles after the alignment wait
of the ingress round that holds the 32nd byte after its end.

5.2 Release
-----------

Each flow has a delay D in core_clk cycles (``FLOW_DELAY``, up to
131071, so 100 us is 11750). A new delay applies from the next frame
that becomes the flow's head frame. A frame is due at arrival + D, and starts
at egress no earlier than that and no earlier than its commit. A flow's
frames leave in arrival order, except a held frame (5.3).

When the stream generator is ready for a new frame it chooses, among the
head frames of all flows that are due and committed, the one with the
oldest arrival. The ring's oldest frame pins all space after it, so a
frame that is not the ring's oldest starts only if the free payload
space is at least its own length in words plus 32 words. Otherwise an
idle frame is sent and the choice is made again. Frames follow each
other with no idle frame between them while one is eligible. Between
frames the stream generator inserts nothing but idle frames, two at a
time (eight bytes), so an eligible frame waits at most for the frame or
idle pair in progress and the two rounds held ahead of the mapper. Space of
the ring's oldest frame is returned as it is read; the space of a frame
that leaves ahead of the oldest is returned when the oldest frame
reaches it.

A due flag keeps a head frame due once it has been seen due, so a frame
that waits longer than the 2^20-cycle wrap of the time base still
leaves. A frame behind the head whose age passes the longest
delay before it reaches the head is marked due in the same way.

5.3 Holding
-----------

``FLOW_HOLD`` gives N (0 is off) and K (1 to 15), and
``FLOW_HOLD_LIMIT`` gives the hold limit H in core_clk cycles. A count
of the flow's committed frames, cleared by a core reset and stopped
while N is 0, holds the frame at which it reaches N or more, unless
another frame of the flow is held at that moment, and then restarts
from 0. A held frame is not a candidate for release
until K later frames of its flow have left or H cycles have passed since
its arrival, whichever comes first, and it is then released as the
flow's head frame, no earlier than its own due time. For the ring rule of 5.2 a held frame counts as due
only from that moment.

6 Egress
========

6.1 Stream
----------

The egress stream is GFP: every frame gets a new core header (its
stored length as PLI, and the cHEC, XOR 0xB6AB31E0), followed by its
stored payload area scrambled with x^43 + 1 (state kept across frames,
zero after a core reset). An idle frame is sent whenever no frame is
eligible. The egress group has the members enabled in
``EGRESS_MEMBERS``, with the sequence numbers of ``EGRESS_SQ``, and its
rounds are built from the stream as in 3.2.

6.2 Slot requests
-----------------

A request sampled with ``slot_valid`` = 1 at rising edge n is answered
with ``eg_valid`` = 1 and ``eg_data`` from rising edge n + 4 (L = 4).
``eg_valid`` is 0 in every other cycle. Requests may come in any cycle,
up to one per cycle.

Within a round, the mapper asks for each enabled egress member once, in
any order. The answers are:

.. table:: Table 3. Slot request outcomes

   =========================================  ==============================================
   Request                                    Answer
   =========================================  ==============================================
   Enabled member, not yet asked this round   That member's word of the current round
   Enabled member, already asked this round   The round is closed and its words not yet asked
                                              are discarded (``SLOT_ERRORS``, one per
                                              request); the member's word of the next round
   Member not enabled, or egress disabled     A word of zero (``SLOT_ERRORS`` if not enabled)
   Enabled member whose round is not yet      A word of zero (``SLOT_ERRORS``); only a mapper
   built                                      that closes rounds faster than one round per
                                              N/2 cycles meets this
   =========================================  ==============================================

When every enabled member has been asked, the next round becomes
current. ``FRAMES_OUT`` and ``IDLE_OUT`` count a frame at most 32
cycles after the mapper takes the round that holds its last byte,
closed rounds included. ``SLOT_ERRORS`` counts at most 16 cycles after
the request. A write to ``EGRESS_MEMBERS`` or ``EGRESS_SQ`` applies to
rounds built after it, and rounds already built keep the old layout.
A mapper that waits at a round boundary for at least 32 cycles before
the write finds the current round and the two after it built, and the
round after them is the first in the new layout.
Clearing the egress enable pauses the stream without discarding built
rounds. The stream generator still fills the rounds and lines that it
holds ahead, so a frame can be read out of the store during the pause.

7 Registers
===========

Registers are 32 bits on 12-bit byte addresses, word aligned. Writes
honour ``s_axi_wstrb``. An address with no register reads 0 and
ignores writes, with response OKAY. Bits not listed read 0. Counters
wrap, are read-only and are cleared by a core reset. Table 4 gives the
global registers.

.. table:: Table 4. Global registers

   ======  ================  ====  ============================================================
   Offset  Name              Type  Fields
   ======  ================  ====  ============================================================
   0x000   ID                RO    0xCDDE0100
   0x004   CONTROL           RW    0: ingress enable (section 3.3), 1: egress enable
   0x008   INGRESS_MEMBERS   RW    7:0 member enable mask
   0x00C   EGRESS_MEMBERS    RW    7:0 member enable mask
   0x010   EGRESS_SQ         RW    3m+2:3m sequence number of egress member m
   0x014   STATUS            RO    0: aligned, 2:1 delineator state (0 HUNT, 1 PRESYNC, 2 SYNC),
                                   3: ingress sequence numbers invalid
   0x018   FLOWS             RO    The parameter FLOWS
   0x01C   TIME              RO    19:0 time base
   0x020   RING_LEVEL        RO    11:0 payload words in use
   0x024   RING_PEAK         RW1C  11:0 highest RING_LEVEL since cleared (write any value)
   0x040   FRAMES_IN         RO    Data frames accepted
   0x044   FRAMES_OUT        RO    Data frames sent at egress
   0x048   IDLE_OUT          RO    Idle frames sent at egress
   0x04C   DROP_HEADER       RO    See Table 2
   0x050   DROP_FLOW         RO
   0x054   DROP_SPACE        RO
   0x058   DROP_CUT          RO
   0x05C   HEC_ERRORS        RO    cHEC failures in SYNC
   0x060   REALIGNMENTS      RO
   0x064   SLOT_ERRORS       RO
   ======  ================  ====  ============================================================

Each flow f has four configuration registers at 0x400 + 16 f and two
counters at 0x800 + 16 f, as Table 5 gives.

.. table:: Table 5. Flow registers

   ==============  ===============  ====  ==============================================
   Offset          Name             Type  Fields
   ==============  ===============  ====  ==============================================
   0x400 + 16 f    FLOW_CONTROL     RW    0: enable
   0x404 + 16 f    FLOW_DELAY       RW    16:0 delay in core_clk cycles
   0x408 + 16 f    FLOW_HOLD        RW    7:0 N, 11:8 K
   0x40C + 16 f    FLOW_HOLD_LIMIT  RW    16:0 hold limit in core_clk cycles
   0x800 + 16 f    FLOW_FRAMES_IN   RO    Frames of the flow accepted
   0x804 + 16 f    FLOW_FRAMES_OUT  RO    Frames of the flow sent
   ==============  ===============  ====  ==============================================

8 Register Transfers, Resets and Modes
======================================

8.1 Register transfers
----------------------

The AXI4-Lite slave runs on cfg_clk and takes one transfer at a time.
A write needs both its address and data; the slave accepts them
together, passes the access to the core_clk register file and gives
the response when the register file has acknowledged. Reads likewise.
A read and a write that are offered in the same cycle are taken write
first. Register side effects (RING_PEAK clear, realignment on
INGRESS_MEMBERS) act when the core_clk side performs the access.

8.2 Resets
----------

Both resets are asserted asynchronously and released through two
stages on their own clock. Each must be held low for at least 8 cfg_clk
cycles (16 core_clk cycles).

* A core reset clears the data path, the frame store pointers, the
  configuration and the counters. Ingress words and slot requests are
  ignored until the third rising edge of core_clk after ``core_rst_n``
  rises, and ``eg_valid`` is 0 until then.
* A cfg reset clears only the AXI slave. Traffic continues with the
  configuration unchanged. ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are 0 and ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0
  during the reset and until the third rising edge of cfg_clk after
  ``cfg_rst_n`` rises.
* A transfer that is in flight when either reset is asserted is
  performed completely or not at all; a register never takes a
  partial or altered value, and no access is repeated or invented. If
  the core domain is reset, the slave completes the transfer with
  SLVERR, and accepts no new transfer while it sees the core in reset.

The outcome depends on the cycle in which the reset is asserted. Table 6
gives it, counting core_clk cycles c from the cfg_clk edge H at which
the slave accepts the transfer, where cycle c starts at core_clk edge
H + c. The register file performs the access at core_clk edge H + 4. A
read answered with SLVERR returns data 0.

.. table:: Table 6. Reset during a register transfer

   ===========  ======================  ===========================================
   Reset        Asserted in cycle       Outcome
   ===========  ======================  ===========================================
   cfg alone    c = -4 to -1            Not accepted, nothing performed
   cfg alone    c = 0 to 9              Performed once in full, no response
   cfg alone    c >= 10                 Performed. The response is valid from edge
                                        H + 8 and is given if the master takes it
                                        before the reset
   core alone   c = -4                  Accepted after the core leaves reset,
                                        performed, OKAY
   core alone   c = -3 to 3             SLVERR, not performed
   core alone   c = 4                   SLVERR, performed and then cleared by the
                                        reset
   core alone   c >= 5                  OKAY, performed and then cleared
   both         c = -4 to -1            Not accepted
   both         c = 0 to 9              No response, configuration cleared
   both         c >= 10                 Response as for cfg alone, configuration
                                        cleared
   ===========  ======================  ===========================================

The slave learns of a core reset through its own registered view of it,
so a transfer can still be accepted up to three core_clk cycles after
``core_rst_n`` falls; it then ends with SLVERR and is not performed.
A write is offered only when both AW and W are valid, so a read may go
first while W is missing. A write to ``INGRESS_MEMBERS`` or
``RING_PEAK`` has its side effect whatever ``s_axi_wstrb`` holds. The
two low address bits are ignored.

8.3 Modes
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift
both are 1, scan_clk clocks every register, resets are held inactive,
and ``scan_in`` to ``scan_out`` form eight chains.
