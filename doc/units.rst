.. ------------------------------------------------------------------
.. units.rst : unit boundaries inside cockle_dde
.. ------------------------------------------------------------------

===========================
Cockle-DDE Unit Boundaries
===========================

1 Hierarchy
===========

The top module ``cockle_dde`` holds the units below, the two clock
muxes, the two reset synchronizers and the two edge-aligned reset
copies. Every unit but ``cdde_axi_slave`` runs on the core clock after
its mux (``core_clk_mux``); the AXI slave runs on ``cfg_clk_mux``.
Every unit takes ``clk``, an active-low ``rst_n`` from its domain's
synchronizer, and ``scan_en`` where it holds a clock gate. The AXI slave
and the register file also take both reset copies, their own as
``rst_edge_n`` and the other domain's as ``core_rst_edge_n`` or
``cfg_rst_edge_n``. They sample the copies at clock edges and never use
them as asynchronous clears (Cockle-DDE Specification, section 7.2).
Table 1 gives the units and the memories that each one instantiates.

.. table:: Table 1. Units and memories

   ====================  ===================================================
   Module                Memories and wrappers inside
   ====================  ===================================================
   cdde_aligner          4 x cdde_sram_2p_512x32 (member buffers)
   cdde_transposer
   cdde_delineator
   cdde_descrambler
   cdde_frame_writer
   cdde_frame_store      4 x cdde_sram_1p_512x64 (payload banks),
                         cdde_sram_1p_256x64 (descriptors),
                         cdde_sram_2p_256x16 (next pointers)
   cdde_scheduler
   cdde_remapper
   cdde_regfile
   cdde_axi_slave
   ====================  ===================================================

2 Wrappers
==========

Each SRAM wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and every BIST input
to 0, and brings out the functional pins under lower-case names without
the port prefix for a single-port macro (``clk``, ``men``, ``wen``,
``ren``, ``addr``, ``din``, ``bm``, ``dout``) and with ``a_`` and ``b_``
prefixes for a two-port macro. The macro instance inside every wrapper
is named ``macro``.

.. table:: Table 2. Other wrappers

   ====================  ====================================  ======================
   Module                Ports                                 Cell
   ====================  ====================================  ======================
   cdde_clock_gate       clk, enable, test_enable, gated_clk   sg13g2_slgcp_1
   cdde_clock_mux        clk_func, clk_scan, select, clk_out   sg13g2_mux2_2
   cdde_reset_sync       clk, rst_in_n, test_mode, rst_out_n   two flops, bypass mux
   cdde_ctrl_reset_edge  clk, rst_in_n, test_mode, rst_edge_n  one flop, bypass mux
   ====================  ====================================  ======================

3 Stream Between Units
======================

The transposer gives the group stream to the delineator as
``stream_valid``, ``stream_data[31:0]`` (first byte in bits 31:24) and
``stream_restart``, a one-cycle pulse that marks a realignment and
precedes the first word after it.

The delineator gives payload-area bytes of accepted-state frames to the
descrambler, and the descrambler passes them on, descrambled, to the
frame writer, with the same signals:

.. table:: Table 3. Payload-area byte interface

   ================  =====  ==================================================
   Signal            Width  Meaning
   ================  =====  ==================================================
   pa_valid          1      Bytes present
   pa_data           32     Up to four bytes, first in bits 31:24
   pa_count          3      Number of valid bytes, 1 to 4, from bits 31:24 down
   pa_first          1      The first byte of a frame's payload area is in this word, at bits 31:24
   pa_last           1      The last byte of the frame is in this word
   pa_length         16     The frame's PLI, valid with pa_first
   pa_cut            1      The frame in progress ends here without its last byte
   ================  =====  ==================================================

A frame's bytes never share a word with another frame's. ``pa_cut`` may
come with or without bytes. The delineator passes every frame whose
core header is taken in SYNC, whatever its PLI (1 or more), and the
frame writer applies Table 2 of the interface document.

4 Configuration, Status and Events
==================================

The register file drives configuration to the units and counts their
events. Signal names are the same at the register file and at the
unit. Flow vectors are flat, flow f in the bits of index f.

.. table:: Table 4. Configuration and status

   ======================  ===============  ======================  ======================
   Signal                  Width            From                    To
   ======================  ===============  ======================  ======================
   cfg_ingress_enable      1                regfile                 aligner
   cfg_egress_enable       1                regfile                 remapper
   cfg_ingress_members     8                regfile                 aligner
   cfg_egress_members      8                regfile                 remapper
   cfg_egress_sq           24               regfile                 remapper
   cfg_realign             1 (pulse)        regfile                 aligner
   cfg_flow_enable         FLOWS            regfile                 frame_writer
   cfg_flow_delay          17 x FLOWS       regfile                 scheduler
   cfg_flow_hold_n         8 x FLOWS        regfile                 scheduler
   cfg_flow_hold_k         4 x FLOWS        regfile                 scheduler
   cfg_flow_hold_limit     17 x FLOWS       regfile                 scheduler
   cfg_ring_peak_clear     1 (pulse)        regfile                 frame_store
   status_aligned          1                aligner                 regfile
   status_sq_invalid       1                aligner                 regfile
   status_delineation      2                delineator              regfile
   status_time             20               scheduler               regfile
   status_ring_level       12               frame_store             regfile
   status_ring_peak        12               frame_store             regfile
   ======================  ===============  ======================  ======================

Events are one-cycle pulses, at most one of each kind per cycle, except
``event_idle_out``, which gives the number of idle frames (0 to 16) that
the rounds taken in a cycle held.

.. table:: Table 5. Events

   =====================================  =============  ==================
   Signal                                 From           Counter
   =====================================  =============  ==================
   event_frame_in, event_frame_in_flow    frame_writer   FRAMES_IN, FLOW_FRAMES_IN
   event_frame_out, event_frame_out_flow  remapper       FRAMES_OUT, FLOW_FRAMES_OUT
   event_idle_out                         remapper       IDLE_OUT
   event_drop_header                      frame_writer   DROP_HEADER
   event_drop_flow                        frame_writer   DROP_FLOW
   event_drop_space                       frame_writer   DROP_SPACE
   event_drop_cut                         frame_writer   DROP_CUT
   event_hec_error                        delineator     HEC_ERRORS
   event_realign                          aligner        REALIGNMENTS
   event_slot_error                       remapper       SLOT_ERRORS
   =====================================  =============  ==================

The flow fields of the events are 5 bits wide.

5 Back End
==========

5.1 Frame path
--------------

The frame writer packs payload-area bytes into 64-bit words and writes
them into the frame store at its own claim pointer. At the last word it
writes the frame's descriptor and commits the frame to the scheduler.
The scheduler links the frame into its flow's queue through the
next-pointer macro, chooses among the due head frames when the remapper
asks for a frame, and frees descriptors and payload space in arrival
order as the remapper reports its line reads. Every signal below is
driven from a register of its source unit unless the rules say
otherwise. ``FLOWS`` is a parameter of the frame writer and the
scheduler. Every back-end unit takes ``scan_en`` for its clock gates,
the scheduler for those of its departed-descriptor bitmap
(Cockle-DDE Specification, section 10.2).

5.2 Signals
-----------

Table 6 lists the signals between the four units. Pointers carry a
wrap bit above the address, so a full ring and an empty ring differ.

.. table:: Table 6. Back-end signals

   =====================  =====  ===============  ===============  ==================================================
   Signal                 Width  From             To               Meaning
   =====================  =====  ===============  ===============  ==================================================
   payload_write          1      frame_writer     frame_store      Write one payload word
   payload_write_address  11     frame_writer     frame_store      Word address
   payload_write_data     64     frame_writer     frame_store      First byte in bits 63:56
   desc_write_request     1      frame_writer     frame_store      Descriptor write, held until granted
   desc_write_index       8      frame_writer     frame_store      Descriptor written
   desc_write_data        64     frame_writer     frame_store      Descriptor (Table 7)
   desc_write_grant       1      frame_store      frame_writer     Write takes place at the next edge
   space_claim_pointer    12     frame_writer     store, sched     Next payload word to claim
   desc_claim_pointer     9      frame_writer     store, sched     Next descriptor to claim
   commit_valid           1      frame_writer     scheduler        A frame is committed (pulse)
   commit_index           8      frame_writer     scheduler        Its descriptor
   commit_flow            5      frame_writer     scheduler        Its flow
   commit_time            20     frame_writer     scheduler        Its arrival time
   commit_words           8      frame_writer     scheduler        Its length in words
   status_time            20     scheduler        writer, regfile  Time base
   space_free_pointer     12     scheduler        writer, store    Oldest payload word still in use
   desc_free_pointer      9      scheduler        writer, store    Oldest descriptor still in use
   stale_count            9      frame_store      scheduler        Descriptors from the oldest on that are stale
   time_msb               1      top level        frame_store      status_time[19]
   desc_sched_request     1      scheduler        frame_store      Descriptor read, held until granted
   desc_sched_index       8      scheduler        frame_store      Descriptor read
   desc_sched_grant       1      frame_store      scheduler        Read takes place at the next edge
   link_write             1      scheduler        frame_store      Next-pointer write on port A
   link_write_address     8      scheduler        frame_store      Entry written
   link_write_data        16     scheduler        frame_store      Entry (Table 8)
   link_read              1      scheduler        frame_store      Next-pointer read on port B
   link_read_address      8      scheduler        frame_store      Entry read
   link_read_data         16     frame_store      scheduler        Capture register of port B
   frame_request          1      remapper         scheduler        The remapper wants its next frame
   frame_grant            1      scheduler        remapper         A frame is released (pulse)
   frame_index            8      scheduler        remapper         Its descriptor
   desc_remap_request     1      remapper         frame_store      Descriptor read, held until granted
   desc_remap_index       8      remapper         frame_store      Descriptor read
   desc_remap_grant       1      frame_store      remapper         Read takes place at the next edge
   desc_read_data         64     frame_store      sched, remapper  Capture register of the descriptor macro
   line_read              1      remapper         frame_store      Read four words from line_address
   line_address           11     remapper         frame_store      First word of the line
   line_data              256    frame_store      remapper         Capture registers of banks 3 to 0
   fetch_active           1      remapper         scheduler        A frame's lines are being read
   fetch_index            8      remapper         scheduler        Descriptor of that frame
   fetch_address          11     remapper         scheduler        Next word of that frame to read
   fetch_done             1      remapper         scheduler        Its last line has been read (pulse)
   =====================  =====  ===============  ===============  ==================================================

The descriptor layout is given in Table 7.

.. table:: Table 7. Descriptor

   ======  ==========================================
   Bits    Field
   ======  ==========================================
   10:0    Payload word address of the first word
   21:11   Length in bytes (PLI)
   41:22   Arrival time
   46:42   Flow
   63:47   Flags, written 0
   ======  ==========================================

The next-pointer entry of a frame is written when the next frame of its
flow is committed, as given in Table 8.

.. table:: Table 8. Next-pointer entry

   ======  ===================================================
   Bits    Field
   ======  ===================================================
   7:0     Descriptor of the next frame of the same flow
   15:8    Length in words of that next frame
   ======  ===================================================

5.3 Rules
---------

* Payload writes come at most every other cycle and line reads at most
  every other cycle. A line read takes all four banks, a waiting write
  goes first into a two-entry write buffer, and a line read never waits.
* Line, descriptor and link read data are valid in their capture
  register two edges after the request was granted. ``line_data``
  holds bank b in bits 64b+63:64b, so word w of a line from address a
  is in bank (a + w) mod 4.
* The descriptor macro is granted to the remapper first, then the
  scheduler, then the frame writer. Grants are combinational on the
  requests.
* The frame writer claims the descriptor and the first payload word of
  a frame in the same cycle, and gives both back together when the frame
  is dropped. A commit follows the descriptor write by one cycle.
* The remapper holds ``frame_request`` from its request to the cycle
  after ``frame_grant``, and the scheduler grants at most once for it.
  Grants are at least two cycles apart.
* ``fetch_done`` comes with ``fetch_active`` at 0 and ``fetch_address``
  at the frame's last word plus one.
* A remapper unit holds whole stream words of one frame: the core
  header with the frame's first word (12 bytes), one word, or a word
  with the frame's last word where that has at most four bytes (9 to
  12 bytes). The gearbox reads such a last word together with the word
  before it, from the same line or as the only word of the next line,
  and the scrambler takes both in one cycle. A frame of W words with r
  unused bytes in its last word then loads 8W + 4 - r bytes in W reads
  for r up to 3 and in W - 1 reads otherwise, so over every frame it
  loads more than eight bytes a read. The unit stage takes the
  scrambled word straight from the raw stage.
* The packer (20 bytes) takes a unit when the unit fits beside its
  bytes, or beside those left by the builder's two words: eight bytes or
  more in the packer, a round open to the builder (the fourth only for a
  grown group with a slot request on its way), and room for two words
  in the round or a cross into the next. All of these are registered
  state. At the mapper's fastest pace the builder then never finds
  fewer than eight bytes, in the fourth round too.
* The remapper raises ``frame_request`` while no next frame is waiting,
  once the frames already chosen have at most 108 bytes left ahead of the
  unit stage and at most 12N + 120 bytes left ahead of the mapper, where
  the rounds, the packer and the unit hold 12N + 32 (N members). The
  test is registered, so it is made on the previous cycle's counts. The
  new frame's first unit is ready 10 cycles after the request. In 10
  cycles the unit stage loads at most 96 bytes, since a frame has at
  least eight units and two of them can hold 12 bytes, and once the
  rounds are full it loads at most eight bytes a cycle, the most that a
  mapper closing a round every N/2 cycles takes. The chosen frames
  thus take at least 10 cycles to load, so with a grant in the next
  cycle no idle frame goes between them. A chosen frame is counted from
  its descriptor read.
* The scheduler's link walk of a zero-delay flow waits for the next
  request until another link read or a held frame of the flow ends it,
  so that flow's next frame is granted in the cycle after the request.
  The walk takes its zero-delay flag from the flow's delay as it enters
  its second stage, where the walked frame becomes head, so a delay
  written during a chain of such grants stops the chain at the next
  frame. The new head's timestamp read may start in the walk's first
  cycle, so a flow with a delay can be granted again eight cycles after
  its last pick. A read that ends in the first cycle of the flow's next
  walk is dropped, as its frame has left.
* Head reads go ahead of reads of freed space, and a read of freed space
  gives way once to a head read that arrives before its data are taken.
  The end of the last frame fetched is kept from ``fetch_address`` at
  ``fetch_done``, so when that frame is the last one freed the free
  pointer moves to its end without a read.
* Between frames, idle frames go out, always in pairs, in every cycle in
  which the raw stage holds no word. The unit stage never waits, since a
  cycle without a unit is lost to a mapper at its fastest pace.
* Each round keeps the egress layout (``cfg_egress_members`` and
  ``cfg_egress_sq``) that stood where the round started, taken with the
  member count, and slot requests are decided on the layout of the
  round that answers them. With no round built, whether a member is
  enabled is taken from the layout in build.
* The remapper's member count changes only where a round starts. Each
  of the eight member slots keeps its own registered decode of the
  count (whether the slot is used, and the stream byte of each lane),
  loaded from the decode of the count's next value, so the copies equal
  the decode of the count in every cycle and the count itself drives no
  logic along the payload channel. Lane 0's stream byte and bit 0 of
  lane 2's do not depend on the count and are constants. The assertion
  ``decode_copy`` holds each copy to the count's decode.
* ``event_frame_out`` and ``event_idle_out`` are given when the mapper
  takes the round that holds the last byte of the frame or idle frame,
  by completing it or by closing it. Frames leave a four-entry queue one
  a cycle, which keeps up because frames of at least 68 bytes end in at
  most two of the four rounds held. Idle frames of up to two rounds
  taken in one cycle are passed on as one count in the next cycle.
* The remapper has four round buffers and holds the current round and
  two more. It builds a fourth only when the member count in build is
  above that of the newest round begun and a slot request for a member
  of the current round is in the request or delay stage. A round begun
  that way is finished even if the requests stop. After a write that
  grows a one-member group to eight, the mapper can take the three held
  rounds in three cycles, and the 32-byte round after them takes four
  cycles at eight bytes a cycle, so it must begin before the first of
  those three rounds is closed.
* The scheduler's port A address is compared with the port B address in
  every cycle. On a match the port B read is not made and the written
  entry is passed on in its place, so the next-pointer macro never sees
  a read and a write of one address in one cycle.
* ``stale_count`` takes ``pending_count`` and ``pending_count`` takes
  the descriptors in use whenever ``time_msb`` changes. Both drop by one
  for each descriptor freed and never exceed the descriptors in use. The
  scheduler frees at most one descriptor a cycle.
* The scheduler works out a head frame's due time when the frame becomes
  the head of its queue, so a change of ``cfg_flow_delay`` applies to
  head frames from then on. A held frame is checked against the current
  delay and hold limit in every cycle.
