.. ------------------------------------------------------------------
.. design_review.rst : design review findings and their cover
.. ------------------------------------------------------------------

==========================
Cockle-DDE Design Review
==========================

1 Findings
==========

The plan was reviewed against the statement of work by working
concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding is a fault shown
with a failing case. Table 1 gives every finding, its severity, the
fix now in the Cockle-DDE Specification or the reason for none, and
the testbench run or flow run that covers it.

.. table:: Table 1. Findings

   =====  ==========================================  ========  ===========================================  ===========================================
   No.    Failing case                                Severity  Fix                                          Cover
   =====  ==========================================  ========  ===========================================  ===========================================
   DR-1   Back-to-back 1518-byte frames (1528         Serious   Timestamp at the first word, release no      Workload run with 1518-byte and 2000-byte
          bytes stored) at 100 us. Freeing a frame              earlier than commit, space of the oldest     frames at 100 us and full load, zero drops,
          only after it has left, with the PLI                  frame returned line by line. Peak about      ``RING_PEAK`` reported
          reserved at the header, needs 16,485 to               15.2 KB (specification 4.1)
          18,012 bytes and drops one frame in
          eleven
   DR-2   Throughput figure defined against a         Minor     Workload at one ingress word per 3.1         Workload run
          rate that eight VC-4 members cannot                   cycles, egress asked at the same rate,
          carry (1135 Mb/s without core headers                 figure counts whole data frames with core
          at 64-byte frames)                                    headers after the longest delay. The
                                                                1200 Mb/s target stands
   DR-3   A held 1536-byte frame at full load and     Serious   None within 16 KB. The longest delay for     Hold run at full load beyond the bound,
          100 us needs 16.5 to 16.7 KB                          which holding never drops a frame is         checking ``DROP_SPACE``. Listed as a known
                                                                derived (79.8 us with K = 1), beyond it      limit
                                                                frames are dropped and counted
                                                                (specification 4.4)
   DR-4   req = ack = 1 after an odd number of        Serious   Toggles and each side's view of its peer's   Resets in traffic, resets at minimum length
          transfers. A core reset clears ack and                reset cleared at clock edges from the        in every cycle of a transfer, an access in
          the core replays the last write. An                   edge-aligned reset copies, toggle held       the first cycle after each reset, short
          asynchronous cfg reset clears req                     cleared while the peer is in reset           pulses out of each reset copy (control unit
          between core_clk edges                                (specification 7.2)                          bench)
   DR-5   Flow A at 100 us, then flow B at 0 us,      Serious   Oldest candidate first, space freed line     Mixed delays run with zero drops, hold run
          full load. Round-robin release lets the               by line, hold limit counted from arrival     checking release at the hold limit
          ring span reach 108 us at 116 us and
          every arrival is dropped. A held frame
          of a quiet flow pins 39 KB
   DR-6   scan_en falls at a time unrelated to the    Serious   Chip clock unit holds core_clk and cfg_clk   Integration requirement, scan shift
          functional clocks. The plain muxes can                low while scan_en changes and gives          simulation. Capture is not signed off, and
          pass a runt pulse, and a 40 ns window                 capture pulses after it settles              that is listed
          holds four or five core_clk edges                     (integration notes 3)
   DR-7   Mapper stopped 10 ms. A head frame that     Minor     Due flag per flow, set when the head frame   Time-base wrap run
          has waited 8.93 ms reads an age of                    becomes due, cleared when the head changes.
          10 us and is held 90 us more                          Frames behind the head marked stale after
                                                                at most a wrap (specification 4.5)
   DR-8   North row of RAM0, RAM1, descriptor and     Serious   Next-pointer macro below the descriptor      Floorplan check in CI (macros inside the
          next-pointer macros needs 2815 um                     macro, at least 80 um from it. North row     core, no overlap, halos, orientation, pin
          against a 2784 um core                                2315 um                                      sides)
   DR-9   A 100 um member-buffer channel leaves 5     Serious   140 um channels (15 rows). Only input and    Channel density at placement and the
          rows (27,400 um2) against 42,700 um2 of               capture registers in the channel,            congestion map at global route
          cells                                                 transposer south of RAM2 and RAM3
   DR-10  A separate address register ahead of the    Serious   Capture register drives ``B_ADDR`` through   Release burst run (link reads of one flow
          macro's own input register made the link              the choice and the bypass, and the macro's   exactly two cycles apart), capture to
          walk a three-cycle loop                               input register is the loop's second stage    ``B_ADDR`` path in the timing report
   DR-11  SRAM input hold estimated at the            Minor     1.2 ns advance derived from the Liberty at   Hold at the SRAM pins at both corners,
          smallest slew. A 1.1 ns advance left 0.12             the tree's slews, one delay cell per input   hold-buffer share script
          to 0.28 ns, negative for a register                   budgeted (specification 6.2)
          0.3 ns early
   DR-12  Clock-gated loop registers balanced only    Minor     Loop register groups never behind a clock    Skew schedule check
          to 133 to 330 ps against 100 ps                       gate
   DR-13  The kit's fast SRAM view is                 Minor     Its figures are used for -40 C and marked    None needed
          characterized at -55 C                                so
   DR-14  IR drop would be shared between levels      Minor     3% counted from the chip's TopMetal2 feed    Sign-off IR check with the feed points as
                                                                points given in the integration notes        sources
   DR-15  Density outside the macros ignored the      Minor     About 36%, not 28%                           None
          halos
   DR-16  Flow 1 at 100 us with 72-byte frames        Serious   A frame that is not the ring's oldest is     Mixed delays and hold runs
          every 5 us, flow 2 at 10 us with a                    refused only when free space is below its
          1500-byte frame every 200 us. Flow 2 is               own length in words plus 32 words
          delayed about 100 us at light load                    (interface 5.2)
   DR-17  One flow at 20 us, K = 2, limit 60 us.      Serious   A held frame counts as due only once its K   Hold run
          The ring rule blocks the frames that the              later frames have left or its limit has
          held frame waits for, so holding never                passed (interface 5.3)
          reorders
   DR-18  An asynchronous cfg reset clears a          Serious   Every register whose value crosses between   Resets at minimum length in each cycle of a
          write's address and data while its                    the clocks has no asynchronous reset         transfer
          request toggle is live, and address 0
          is written with zero
   DR-19  The ring margin at full load and 100 us     Serious   Space claimed word by word, a frame          Workload and mixed delays runs with zero
          (about 1.2 KB) is less than one                       dropped only when a word finds the ring      drops
          1500-byte frame, so a writer checking for             full (interface 5.1)
          a whole frame at the header drops frames
   =====  ==========================================  ========  ===========================================  ===========================================

DR-16 to DR-19 come from a second reading of the plan after the first
fixes. DR-3 is the one finding left without a fix, because no
allocation within the 16 KB of the statement of work avoids it.

2 Change after the first routed pass
====================================

The first routed passes (route-2 and route-3 of Cockle-DDE Flow Runs)
missed setup by up to 2.834 ns on the transposer's crossbar. The
floorplan of the member and payload channels and the crossbar were
changed (specification sections 2, 5 and 8), and the change was read
against the statement of work and the changed plan alone. Table 2
gives its findings.

.. table:: Table 2. Findings on the changed plan

   =====  ==========================================  ========  ===========================================  ===========================================
   No.    Failing case                                Severity  Fix                                          Cover
   =====  ==========================================  ========  ===========================================  ===========================================
   DR-20  With the transposer south of RAM2 and       Serious   Capture and round registers and the first    Congestion map of the member channel at
          RAM3, RAM0 and RAM1 read data and the                 crossbar stage in the member channel,        global route, routed length of the
          crossbar nets pass the 80 um gap or the               sized at 195 um from the placed area of its  crossbar nets against their Manhattan
          row's end. Extracted loads four times the             logic. The crossbar has two registered       length, routed path report (Cockle-DDE
          estimate, 4.81 ns slew, 536 fF, setup                 stages (specification 8.3)                   Flow Runs, route-4)
          -2.834 ns on lane_member to stream_data
   DR-21  The payload channel's 60 um of rows hold    Serious   Payload channel 226 um, holding the banks'   Channel density at placement, congestion
          59,400 um2 against 97,500 um2 of capture,             capture registers, gearbox and rounds. The   map at global route, routed loads at the
          gearbox and round registers, so every                 frame writer's writes enter at its west      banks' read-data pins (route-4)
          256-bit line read crosses a macro row                 mouth (specification 8.3)
   DR-22  Three members, emits three cycles apart.    Serious   Stage two's selects, the stream register's   Bench run store_full (a three-member group
          Stage one takes word A's picks, the                   clock-gate enable and the stream's valid     with spaced and burst emits, every frame
          selects move to word B, and the stream                and restart marks follow emit delayed by     compared byte for byte), the damaged case
          register takes A's picks through B's                  one cycle. The transposer's latency grows    bench_transposer_selects, and the front-end
          stage-two selects. Loading stage one on               by exactly one cycle (specification 5.1)     unit bench's cycle-by-cycle transposer
          every cycle loses a word in a burst                                                                reference
   DR-23  Stale density, margin and delay-cell        Minor     Figures corrected, and one list of loop      Skew schedule check
          figures, and two lists of loop groups                 groups (Cockle-DDE Skew Schedule, section
          that disagree, so the cHEC hunt state                 2)
          could have been gated
   =====  ==========================================  ========  ===========================================  ===========================================

3 Change for power recovery
===========================

Release 1.1 drew 66.5 mW on the workload against a goal of 55 mW, and
its clock tree of ``sg13g2_buf_16`` cells drew 32.4 mW of it
(Cockle-DDE Flow Runs, Power Recovery). The clock plan was changed so
that the tree's leaves and the buffers above them are sized after the
tree is built (Cockle-DDE Skew Schedule, section 5.1), and the change
was read against the statement of work and the changed plan alone.
Table 3 gives its findings.

.. table:: Table 3. Findings on the clock-tree sizing

   =====  ==========================================  ========  ===========================================  ===========================================
   No.    Failing case                                Severity  Fix                                          Cover
   =====  ==========================================  ========  ===========================================  ===========================================
   DR-24  A leaf may land 50 ps after a target set    Serious   Leaves and the buffers above them are        Skew schedule check at global route on
          80 ps after the register mean, 0.13 ns                sized to no more than 50 ps after the        tree-13 (loop groups -0.074 to +0.083 ns)
          after it. A cHEC hunt leaf at +0.12 ns                register mean, with no shift                 and on the routed database of the release
          with a ``sg13g2_buf_4`` is out of its                                                              run
          0.1 ns window before the route
   DR-25  The ECO moves a late leaf onto the input    Serious   The ECO first gives a late leaf that was     ECO log and skew schedule check of the
          of a leaf on the mean. A ``sg13g2_buf_2``             sized down the ``sg13g2_buf_16`` in place    release run
          leaf at +0.12 ns moved onto a
          ``sg13g2_buf_16`` leaf's input stays
          0.07 to 0.09 ns behind it
   DR-26  At 0.20 ns of slew at the slow corner a     Minor     Slew held within 0.18 ns at the slow         Typical-corner register clock slew at
          leaf reads 0.143 to 0.148 ns at the                   corner, also at the registers below a        global route (0.122 ns worst with the
          typical corner, where the limit is 0.15               resized upper buffer                         0.20 ns limit on tree-11), the sign-off's
          ns, and a routed load 3 to 5% above the                                                            clock slew on the release run
          estimate breaks it
   DR-27  A ``sg13g2_buf_2`` gate (0.21 um2) at the   Serious   No ``sg13g2_buf_2`` leaf or leaf-balance     The sign-off's antenna check on the release
          end of a clock wire longer than about                 cell more than 150 um from its driver        run
          210 um of Metal2 breaks the antenna
          ratio of 200, as on route-14 (314)
   =====  ==========================================  ========  ===========================================  ===========================================

The review left two figures to the runs: the insertion delay, which
the sizing moves later (2.801 ns on tree-13 at global route, against
3.0 ns), and the power of the resized tree with its remaining delay
cells (Cockle-DDE Flow Runs, Power Recovery, Table 6).

4 Change for register clock gating
==================================

The register clock gating of the Cockle-DDE Specification, sections
6.3, 10.2 and 10.3, was reviewed against the statement of work by one
reviewer who had only the requirements, the specification with the
changed plan and the changed RTL. The cases worked were a loop group
behind a gate or split across gates, an enable that is late or a
subset of its load condition for a bank read in the next cycle, a gate
that shift leaves closed, a reset of either domain while a gate is
closed, an AXI write in the first cycle after each reset, the depth of
every enable, the derivation of the data slew limit and the power
goal. The reviewer ran the gated RTL beside release 1.2's in lockstep
on all twelve bench runs and more seeds, and synthesized it to trace
the loop groups in the netlist. None of these cases showed a fault in
the gated design. Table 4 gives the findings.

.. table:: Table 4. Findings on the register clock gating

   =====  ==========================================  ========  ===========================================  ===========================================
   No.    Failing case                                Severity  Fix                                          Cover
   =====  ==========================================  ========  ===========================================  ===========================================
   DR-28  With ``realign_early`` taken out of the     Minor     A lockstep check of the gated RTL against    ``make lockstep`` on the bench's twelve
          eight aligner member-state gates' enable,             release 1.2's RTL on the bench's runs,       runs, and its damaged case
          a realignment leaves seven members' held              with a damaged case that removes that term   ``lockstep_member_enable``. No bench run
          counts stale, ``status_aligned`` rises 23             (Cockle-DDE Test Plan)                       covers it, and netlist equivalence cannot,
          or more cycles early, and all twelve bench                                                         since the RTL carries the enable
          runs still pass
   DR-29  The specification gave the goal as 55 mW    Minor     Section 9.1 gives the goal of 40 mW once,    Sign-off power check of the release run,
          and estimated 5,422 ungated registers,                with the estimate for the gated design, and  ``make power-breakdown`` at the tree and
          while the limits set 40 mW, and the plan              the README follows the release run           on the final database
          had no estimate for the gated design
   DR-30  Section 14 said that the change had been    Minor     Section 14 says which checks ran when, and   The release run (gate simulation,
          through equivalence and gate simulation               section 10.2 states FLOWS = 8 beside its     equivalence, scan shift, four-state, skew
          before any netlist of it existed, and the             totals and groups of up to 67 bits           schedule)
          totals of Table 18 held only for FLOWS =
          8
   =====  ==========================================  ========  ===========================================  ===========================================

The review also ran two cases that fail in release 1.2 as well, outside
this change: the resets run with seed 3 loses the egress stream at
byte 18,465, and the registers run from a random start with the reset
low from time zero fails on 17 of 60 seeds, because the simulator
applies a reset that never falls only at a clock edge and gated
registers then keep their random start. Both are listed in the
Cockle-DDE Test Plan.

5 Clock gates inside a loop group
=================================

Gating the scheduler's per-flow words (Cockle-DDE Specification,
section 10.2) splits a loop group of the skew schedule between eight
gated branches and the free tree, so the change was reviewed again by
one reviewer with the requirements, the specification and the changed
RTL and flow. The reviewer reran the tree and global route on the
placement of trial gate-3 in four versions of the flow, and ran the
gated RTL beside release 1.2's with the scheduler's words and flags
compared in every cycle (twelve runs and 88 more on other seeds, no
mismatch). Every assignment to the gated words is covered by its
gate's enable in the same cycle, in the old order of priority, and the
enables come from registers through a 3-bit compare. Table 5 gives the
findings.

.. table:: Table 5. Findings on the gated loop group

   =====  ==========================================  ========  ===========================================  ===========================================
   No.    Failing case                                Severity  Fix                                          Cover
   =====  ==========================================  ========  ===========================================  ===========================================
   DR-31  The words read +0.111 ns at global route    Minor     Leaves behind a gate are sized again, and    Skew schedule check at global route and on
          on gate-3 behind ``sg13g2_buf_16`` leaves             leaf balance sizes an early leaf down        the final database of route-30. The
          that leaf balance had put a                           before it adds a delay cell, a               reviewer's trial of the fix on gate-3's
          ``sg13g2_buf_2`` in front of (0.154 ns on             ``sg13g2_buf_8`` (aef3c45)                   placement read -0.068 to +0.072 ns at
          average), not behind sized-down leaves.                                                            global route at 34.8 mW after the tree
          Keeping every gated leaf at
          ``sg13g2_buf_16`` (c7f9a83) made 1,060
          such pairs and cost 2.1 mW
   DR-32  The ECO moves a late leaf only onto a leaf  Serious   The ECO feeds a gate whose branch is late    Skew schedule check on the final database
          behind the same gate, and no step after               as a whole from one buffer further up        of route-30
          the tree raises a gate, so a gated branch             (faf7dde), and routes no clock net again
                                                                whose driver and a load lie across a macro
                                                                (d95056c)
          late as a whole stays late. With the flow
          words gated this can now break a loop
          group. Delaying gate 3's input by 0.1 ns
          put the words at +0.179 ns, and the ECO
          brought them to +0.076 ns only by taking
          out leaf-balance cells
   DR-33  The lockstep check was on a branch of its   Minor     Merged, run on the gated RTL of c7f9a83      ``make lockstep`` (also in CI), 12 of 12
          own and had not run on the RTL with the               (12 of 12, 1,735,518 cycles). A damaged      runs
          gated flow words                                      case for the flow-word gate is not added
   DR-34  The documents described a balance that the  Minor     Skew Schedule section 5 steps 10 and 11 and  None beyond the documents
          flow does not make: late gated branches               Specification section 10.2 now say what the
          "left as they are", every leaf sized, and             flow does
          the loop groups "free"
   =====  ==========================================  ========  ===========================================  ===========================================

The reviewer also found that the store_full run with seed 5 loses the
egress stream at byte 97,570 with no difference from release 1.2, the
same symptom as the resets run with seed 3 (Cockle-DDE Test Plan,
section 5).

6 Functional mends
==================

Six functional mends were made to the RTL after commit 67184e3: each
built egress round keeps its own layout, the stream generator waits at
most one cycle for the next frame, the next frame is requested from the
bytes of the chosen frames and the room in the rounds, a clear of the
ingress enable realigns the group, a round with two members in one
member buffer is read in two phases once every N cycles, and the
edge-aligned reset copies are read only at clock edges. They were
reviewed against the Cockle-DDE Interface (sections 3, 5.1, 5.2, 6.2
and 8.2) and the Cockle-DDE Specification (sections 5.1, 7.2 and 10.2)
by working the cases below cycle by cycle and by running them.

* Egress layout. A write of ``EGRESS_MEMBERS`` or ``EGRESS_SQ`` at
  every position of a round, in the cycle of a take that crosses into
  the next round, at every take of a one-member group, and groups
  enlarged from 1 to 8 members and reduced from 8 to 1. The egress_layout
  run passed on 24 more seeds.
* Frame succession. Frames of PLI 64 + r + 8k for every r from 0 to 7,
  long and short in pairs as in the single_member run, at N = 1 to 8
  and one request a cycle (90 runs, no word of zero). Frames stored
  while egress is disabled, with PLI 64 to 71, 64 to 100, 64 to 700 and
  1900 to 2000 at N = 1 to 8 from one flow, and with PLI 64 to 120 and
  64 to 700 from three flows in turn (96 runs, no idle frame between
  stored frames). A descriptor read is never late, because the remapper
  has the first claim on the descriptor port, and a request that the
  ring rule refuses stays raised until it is granted.
* Ingress enable. A clear and set in back-to-back writes in mid-frame
  and between frames, and a clear during the realignment of an
  ``INGRESS_MEMBERS`` write, each checked on ``REALIGNMENTS``,
  ``DROP_CUT``, ``FRAMES_IN`` and ``HEC_ERRORS`` (22 runs), and the
  ingress_pause run on 24 more seeds. Cycle by cycle, an enable low for
  one cycle and high for one cycle, against the member, difference and
  lead gates.
* Two-phase reads. The member_bursts run with 20 masks that mix
  two-member and one-member RAMs, at member lags of 0 and 20 (40 runs),
  a realignment between the two phases, and the hold register against
  a change of sequence numbers.
* Reset copies. The steps of Specification Table 10 with the
  synchronous clears, a copy that goes metastable and settles either
  way, both resets together, the control unit bench, and the resets,
  reset_sweep and registers runs on seeds 1 to 24. Only the resets
  failures given at the end of this section appeared, and they appear
  on the RTL of 67184e3 as well.

None of these cases failed in the mended RTL, and every new register is
behind a gate whose enable covers its load. Table 6 gives the finding
on the counting of closed rounds that Interface section 6.2 bounds, the
later finding on the first round after the egress group grows, and the
finding on rounds closed at the fastest pace of Interface Table 3 with
frames stored. All three are fixed in the remapper and the register
file.

.. table:: Table 6. Findings on the functional mends

   =====  ==========================================  ========  ===========================================  ===========================================
   No.    Failing case                                Severity  Fix                                          Cover
   =====  ==========================================  ========  ===========================================  ===========================================
   DR-35  Idle frames at N = 8, member 0 asked        Minor     The remapper passes the number of idle       The idle_closes run (closes every 5 and 7
          every fifth cycle, so that each request               frames in the rounds taken in a cycle (up    cycles, and frames closed at one round per
          closes a round at a pace that Table 3                 to 16) to the register file, which adds it   4 cycles for ``FRAMES_OUT``), which fails
          allows. Each closed round holds 8 idle                to ``IDLE_OUT`` at once. Frames stay one a   without the fix (broken-design case
          frames, and ``IDLE_OUT`` took one a cycle             cycle from a four-entry queue, because       bench_idle_closes)
          from an 8-bit pending count, which                    frames of at least 68 bytes end in at most
          wrapped                                               two of the four rounds held
   DR-36  A one-member group grown to eight by a      Serious   A fourth round buffer. The builder begins    The egress_growth run (growth from 1 to 8,
          write while the mapper waits at a round               the fourth round when the member count has   1 to 5, 2 to 8 and 1 to 2 members at one
          boundary. The mapper takes the three                  grown since the newest round began and a     request a cycle and at a mapper that asks
          held one-member rounds in three cycles,               slot request for the current round is in     with a chance of 0.5), which fails without
          and the first round of eight members,                 the request or delay stage. The exception    the fix (broken-design case
          which could begin only when the first                 for this case is taken out of Interface      bench_egress_growth)
          held round was freed, was not built in                Table 3
          time. Its first word was answered with
          zero
   DR-37  Rounds closed every N/2 cycles with frames  Serious   The gearbox reads a frame's last word of at  The frame_closes run (about 9,000 bytes of
          stored. The mapper then takes eight bytes             most four bytes with the word before it,     frames, closes every 5 and every 4 cycles
          a cycle, the most that the builder                    units hold whole words with the core header  at eight members), which fails without the
          writes, while each frame end left a short             beside the first word and come straight      fix
          unit and a flush unit, and the unit stage             from the raw stage with no wait between
          waited a cycle for a late next frame. The             frames, and the packer takes a unit beside
          rounds held ahead were lost one by one,               the bytes that the builder leaves
          and after about 300 closes a request was              (Specification section 5)
          answered with zero
   DR-38  A write that grows the group with short     Serious   The packer counts the builder's two words    The growth_short_frames run, which fails
          frames stored. The first round of the new             in the fourth round too, from the            without the fix
          layout goes into the fourth buffer beside             registered round state (Specification
          a frame end, where the packer took no unit            section 5)
          beside the builder's two words, so the
          builder wrote 4 or 0 bytes in some cycles
          and the round was complete only after the
          mapper asked for it, which was answered
          with zero
   DR-39  Frames stored and rounds closed every N/2   Serious   The request is made at 12N + 120 bytes       The paced_closes runs at delay 0 and at
          cycles. The next frame was requested for a            ahead of the mapper, a zero-delay flow's     delays of 1 to 50, whose stored batches
          mapper taking four bytes a cycle, and a               link walk waits for the next request and     fail on any idle frame between two frames,
          flow's next frame waited for its head's               grants at once only while the flow's delay   order_closes, whose reads of freed space
          release check, so the stream generator                is zero as the walked frame becomes head,    meet head reads, and delay_write, which
          took one frame about every 13 cycles and              and the new head's timestamp read starts     fails on a frame that leaves before the
          idle frames went between eligible frames,             from the walk result and goes ahead of       delay in force when it became head. Each
          against Cockle-DDE Interface section 5.2              reads of freed space. The end of the last    part of the fix but the walk's wait fails a
                                                                frame fetched returns the space up to it     run without it (broken-design cases
                                                                without a read (Specification section 5)     bench_head_read_order,
                                                                                                             bench_space_read_first,
                                                                                                             bench_space_give_way and bench_walk_delay).
                                                                                                             Since the read order changed, no run
                                                                                                             rejects bench_walk_wait (Test Plan section
                                                                                                             5)
   DR-40  Nets into the SRAMs. The router's antenna   Serious   A protection diode in the first row in       ``make antenna-strict`` on the final GDS.
          check reads the macro views, and a driver             front of every SRAM input and beside every   With the diodes' diffusion taken out of
          or tie cell that joins an SRAM pin only               gate that an SRAM output drives, placed at   route-37's routed GDS it fails 162 gates,
          from Metal4 or Metal5 leaves the pin's                global route and after each later edit       110 of them inside the SRAMs
          lower metal and the macro's own wire                  of the netlist (Specification section 8.5)
          against its gate alone, over the ratio
          of 200 in the GDS
   =====  ==========================================  ========  ===========================================  ===========================================

The resets run also fails with seeds 11, 16, 18 and 19, at egress bytes
19,169, 20,384, 19,040 and 18,242. Each fails at the same byte and
cycle on the RTL of 67184e3, so these are further cases of the open
seed-3 failure of the Cockle-DDE Test Plan, section 5.
