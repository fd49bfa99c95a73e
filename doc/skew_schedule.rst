.. ------------------------------------------------------------------
.. skew_schedule.rst : intended clock arrivals and their check
.. ------------------------------------------------------------------

==============================
Cockle-DDE Clock Skew Schedule
==============================

1 Schedule
==========

The core_clk tree of ``cockle_dde`` is built with an intended arrival
for every SRAM clock pin and for every register of the loop register
groups. Each arrival is counted relative to the mean arrival at the
core_clk registers, at the slow corner (1.08 V, 125 C). The SRAMs are
clocked early so that their long input hold is met without delay cells
on every input, and the loop groups are clocked at the mean so that
their one-cycle and two-cycle loops see no skew.

The intended arrival of each of the ten SRAMs is given in Table 1. A
two-port macro has two clock pins (``A_CLK`` and ``B_CLK``), and both
take the same arrival.

.. table:: Table 1. SRAM clock arrivals

   ==============================  ==================================  ==========  =============
   SRAM                            Macro                               Clock pins  Arrival (ns)
   ==============================  ==================================  ==========  =============
   Member buffer RAM0              RM_IHPSG13_2P_512x32_c2_bm_bist     A, B        -1.2
   Member buffer RAM1              RM_IHPSG13_2P_512x32_c2_bm_bist     A, B        -1.2
   Member buffer RAM2              RM_IHPSG13_2P_512x32_c2_bm_bist     A, B        -1.2
   Member buffer RAM3              RM_IHPSG13_2P_512x32_c2_bm_bist     A, B        -1.2
   Payload bank 0                  RM_IHPSG13_1P_512x64_c2_bm_bist     A           -1.2
   Payload bank 1                  RM_IHPSG13_1P_512x64_c2_bm_bist     A           -1.2
   Payload bank 2                  RM_IHPSG13_1P_512x64_c2_bm_bist     A           -1.2
   Payload bank 3                  RM_IHPSG13_1P_512x64_c2_bm_bist     A           -1.2
   Descriptors                     RM_IHPSG13_1P_256x64_c2_bm_bist     A           -1.2
   Next pointers                   RM_IHPSG13_2P_256x16_c2_bm_bist     A, B        -1.2
   ==============================  ==================================  ==========  =============

The intended arrival of each loop register group is given in Table 2.
Only the words of the per-flow scheduler state are behind clock gates,
one gate for each flow (Cockle-DDE Specification, section 10.2). Its
flags and counts and every other group are free.

.. table:: Table 2. Loop register group arrivals

   =======================================  ==================  =================================================  ============
   Group                                    Unit                Registers                                          Arrival (ns)
   =======================================  ==================  =================================================  ============
   SRAM capture registers                   cdde_transposer,    Every register whose D input is driven by an       0
                                            cdde_frame_store    SRAM read-data pin (128 member-buffer, 256
                                                                payload, 47 descriptor bits, since 17
                                                                descriptor bits drive no register)
   Link-walk capture                        cdde_frame_store    The 16 registers on ``B_DOUT`` of the              0
                                                                next-pointer macro
   cHEC hunt state                          cdde_delineator     Delineation state, expected offset and the         0
                                                                remaining count of the length jump
   Remapper round state                     cdde_remapper       Round position, members asked in the current       0
                                                                round and the two rounds held ahead
   Per-flow scheduler state                 cdde_scheduler      Head, tail, count, head timestamp, due flag and    0
                                                                hold state of every flow
   =======================================  ==================  =================================================  ============

Each of these groups closes a loop through an SRAM or a one-cycle
state machine. The register file's flow registers and the aligner's
member state, which close no such loop, were held to the mean as well
up to route-3 and are now timed as ordinary registers. Every other
core_clk register and every cfg_clk register is placed at the mean as
nearly as the tree allows. The cfg_clk tree is balanced to
the core_clk register mean.

2 Limits
========

The limits that the built tree must meet are given in Table 3.

.. table:: Table 3. Limits at the slow corner

   ==========================================================  ===========
   Limit                                                       Value
   ==========================================================  ===========
   Each scheduled arrival (Tables 1 and 2), tolerance           +/- 100 ps
   Insertion delay, every clock pin                             3.0 ns
   Skew outside the schedule, latest minus earliest arrival     0.6 ns
   of every other core_clk and cfg_clk register
   ==========================================================  ===========

3 Advance
=========

The 1.2 ns advance is derived from the kit's Liberty in the Cockle-DDE
Specification, section 6.2, at a clock slew of 0.20 ns and a data slew
of 0.064 ns at the slow corner. A register at the mean that launches
into an SRAM input meets hold if the advance is at least the pin's
hold, plus the 0.05 ns hold uncertainty and 5% of the two unshared
clock branches, less 95% of the register's clock to Q. The worst case
is 0.872 ns, for the byte-mask and data pins of a payload bank or the
descriptor macro at the 3.0 ns insertion limit. Adding 0.3 ns for a
launching register ahead of the mean gives 1.17 ns, which is rounded
up to 1.2 ns.

At this advance the hold slack at the mean is 0.33 to 0.49 ns at the
slow corner, and the slack of an SRAM read into its capture register
is at least 1.99 ns. The advance is made of tree buffers and scales to
0.635 ns at the fast corner, where the hold slack at the mean is 0.25
to 0.30 ns with the SRAM view characterized at -55 C.

4 Measurement
=============

``scripts/check_skew.tcl`` checks the schedule on the signed-off
database. It reads the slow-corner SPEF of the hand-off views, which
is extracted as the sign-off extracts the slow corner (the kit's via
resistances and 1.12 times the nominal capacitance), and reports the
propagated clock arrival of every clock pin at the slow corner in
func mode, for the rising edge, without OCV derates. The mean is taken
over the clock pins of every core_clk flip-flop, with SRAMs, clock
gates and latches left out. The SRAM clock pins are found by macro
master, the capture registers by tracing the SRAM read-data pins, and
the other loop groups by their unit and register names as the script
lists them.

The script fails on any arrival outside the limits of Table 3, on a
group that matches no register, and on a missing or unreadable timing
report. It prints, for each entry of Tables 1 and 2, the number of
pins, the mean, the earliest and the latest deviation from the
intended arrival. ``make check-skew`` runs it on the final database.

5 Construction
==============

The trees are built by ``flow/clock_tree.tcl`` with the steps below.

1. Both clock muxes are placed at their ports on the south edge and
   fixed. Left to the placer, the core_clk mux stood mid-die behind
   0.15 pF of port wire, which delayed every clock pin by 0.4 ns.
2. The SRAM clock pins are taken off the core_clk root, and the tree
   builder then builds the register trees of both clocks of
   ``sg13g2_buf_16`` cells, with leaf clusters of 8 sinks (the kit's
   fanout limit) and repeaters every 400 um on the trunk. Step 11
   sizes its buffers afterwards. With the tool's 150 um the trunk was
   16 buffers deep. The builder's obstruction mode is off. It merges each
   macro group, with the channels between its macros, into one
   blockage (CTS-0201 reports 3 blockages for the ten macros) and
   moves every buffer inside it to the group's edge. On route-22's
   tree 106 leaf buffers stood more than 100 um from their registers,
   the capture leaves of the member channel 22 um from the core's west
   edge. Buffers that the builder puts on a macro are legalized beside
   it at once, so that the steps below see the side each one is on.
3. A buffer beside the core_clk mux drives the long wire to the
   tree's root. It is added after the tree, because the tree builder
   balances every branch against a buffer found before it.
4. Each SRAM group (member buffers, descriptor and next-pointer
   macros, payload banks) gets a branch of its own from that buffer:
   repeaters every 450 um and a driver at the group's clock pins. The
   path is the shortest of three straight runs (across, up, across or
   up, across, up) that crosses no macro, with its turns 20 um outside
   a macro's edge, because no clock wire can cross a macro from south
   to north. A driver whose pin mean falls in a halo stands just
   outside it, on the side of the middle pin. On route-14 the
   next-pointer branch rose straight through payload bank 0 and read
   0.12 ns late on the extraction against its estimate.
5. After steps 6 to 12, the register tree is delayed at its root
   buffer by ``sg13g2_buf_8`` cells until its mean is 1.2 ns after the
   latest SRAM branch, because delay cells can only slow a branch down.
   Delay cells are then added at the head of each SRAM branch until its
   arrival is 1.2 ns before the core_clk register mean, and at the
   head of the cfg_clk tree until its mean equals the core_clk mean,
   each within 30 ps at the slow corner with estimated wires.
6. Leaf nets are checked against the SRAM rows. Register clock pins
   that lie across a macro row from their leaf driver get a buffer of
   their own at their centroid, and a leaf buffer whose every sink lies
   across a row is moved to its sinks. Both the wire round the macro
   and the clock slew at its end are taken off the leaf nets this way.
7. Upper buffers of the register trees, those that drive only other
   buffers, are moved onto the way from their driver to their loads,
   unless that way crosses a macro.
   A buffer that stands more than 250 um from its loads' centroid, or
   whose position lengthens that way by more than 200 um, is placed at
   the midpoint of it, the deepest buffers first. The tree builder
   stacks a subtree's upper buffers near its centre, and on route-11's
   tree the scheduler's north-east leaves hung on wires of 600 to
   670 um and arrived 0.2 to 0.3 ns after the register mean.
   Where the midpoint falls in a macro's halo the buffer stays, and
   its loads may then lie across the macro. Those buffer loads are
   handed, deepest drivers first, to the nearest buffer up the line
   (three levels at most, never past a clock gate) that stands on
   their side, a single load directly and several through a new
   buffer at their centre; a buffer left without a load is removed.
   On route-16's tree four level-7 buffers stood in the payload
   channel with their leaves above payload bank 0 and their
   grandparent above it too, so the wires ran twice round the bank,
   and those registers read 0.27 to 0.32 ns after the mean on the
   extraction while the estimate had them on it. Where no buffer up
   the line stands on the loads' side (the member channel west of
   RAM2 on that tree) the loads stay where they are.
8. Before steps 6 and 7, loads that lie across a macro row from their
   driver, whether buffers, clock gates or registers, are moved to a
   new buffer beside that driver on its own input net, the shallowest
   drivers first. The buffer stands at the last turn of the branch
   path (step 4) from the driver's driver to the loads' centroid,
   which is the way into their side of the row, so that the loads keep
   their depth and each clock wire has a straight or L-shaped way
   clear of the macros. That is the way the placement estimate takes,
   so the balance below sees the detour. The member channel is entered
   only through the gap between RAM2 and RAM3 or from its east end,
   and the payload channel under bank 1 only through the gap to bank
   0, since bank 1 is flush with the core's east edge. Turns outside
   the core are not used. A first trial placed the buffer halfway
   along the last run, where its input wire was estimated straight
   across payload bank 1 and read 0.09 ns slower at global route.
   Where the driver's input net already drives eight loads, the new
   buffer hangs below the driver, one level deeper, unless every load
   across is a clock buffer. Those buffers are then moved to the way in
   themselves and keep their depth. The line fields of the gear line
   gates (``remapper.g_gear[*].gear_gate``), which stand above payload
   bank 0 across it from their gates, came one level deeper behind such
   a buffer below a full gated root, and read +0.12 to +0.16 ns at global
   route after the leaf balance. Fed from the gate's output instead, they
   read +0.7 ns, because the ``sg13g2_slgcp_1`` then drove the wire round
   the bank. After this step, steps 6 and 7 find little to do.
9. A way in of step 8 whose registers arrive more than 50 ps after the
   register mean is fed from one level further up, where that net
   drives fewer than eight loads, in up to three rounds. The detour
   through a gap adds its delay to every register behind the way in,
   and the balance below only delays. On tree-5 (Cockle-DDE Flow Runs,
   Clock Tree Entering the Channels) the leaves under payload bank 1,
   entered through the gap from a level-5 buffer above the bank, read
   0.24 ns late on the estimate.
10. Gated branches are balanced to the register mean in up to eight
    rounds. A late branch has its gate fed from one buffer further up,
    where that net has fewer than eight loads and the buffer keeps
    other loads, and once no branch can be raised an early one is
    given buffers in front of its gate, until each branch's mean is
    within 80 ps of the register mean. The step holds a branch's mean,
    not each register. The ECO raises a gate again where its branch
    reads late as a whole on the routed extraction (section 5.2).
11. Each leaf and upper buffer of the register trees, behind a gate or
    not, is sized to the delay that its registers need, as described
    in section 5.1.
12. Register leaves are balanced to the register mean. The registers
    of one clock net arrive within a few picoseconds of each other, so
    a net whose registers are more than 50 ps early is slowed by one
    step a round. A leaf buffer that drives nothing else takes the next
    smaller leaf cell of section 5.1, and once it is at the smallest
    cell that its input wire allows it gets a delay cell in front. A
    sized-down leaf that breaks the slew limit of section 5.1 or comes
    more than 50 ps late is given its cell back and a delay cell
    instead. The delay cell is a ``sg13g2_buf_8``, or a
    ``sg13g2_buf_2`` in front of a leaf of ``sg13g2_buf_4`` or less
    within 150 um of its driver. On trial gate-3 a ``sg13g2_buf_2`` in
    front of a ``sg13g2_buf_16`` leaf took 0.154 ns on average on the
    estimate, and the scheduler's flow words behind such pairs read
    +0.111 ns at global route. A net with other loads gets its delay
    cell in front of the registers. Each round raises the mean, and
    the rounds (twelve at most) go on until no net is early. With a
    tolerance of 30 ps the delay cells overshot and the mean climbed in
    every round (insertion 2.931 ns and skew
    outside 0.671 ns on route-11's placement), and 50 ps settled in ten
    rounds. The balance is made on estimated wires. On route-13's
    routed extraction the loop groups read up to 0.34 ns after the
    mean again (Cockle-DDE Flow Runs, Leaf Balance and Long Nets). The
    delay cell ends the wire that fed the leaf before it, so its input
    gate carries that wire's antenna ratio. A ``sg13g2_buf_2`` (0.21 um2
    of gate) on a gated root read 314 on Metal2 for a limit of 200 on
    route-14, and the ``sg13g2_buf_8`` has 0.73 um2.

5.1 Buffer Sizes
----------------

The tree builder balances its tree with one buffer size, and given a
list it took ``sg13g2_buf_16`` for its leaves and its wire segments.
In release 1.1 these 2,118 cells drew 30.2 mW of the block's 66.4 mW on
the workload, 19.0 mW of it in the leaves (Cockle-DDE Flow Runs, Power
Recovery). Built of smaller cells, the tree was no longer balanced: with
``sg13g2_buf_8`` segments and ``sg13g2_buf_4`` leaves its arrivals
spread from 1.80 to 2.59 ns, and the leaf balance of step 12 then added
2,253 delay cells that drew 14.5 mW.

The tree is therefore built of ``sg13g2_buf_16`` and sized once the
gated branches are balanced (step 10). Each leaf buffer, one that
drives only register clock pins, takes the smallest of
``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16`` that brings its registers no later than 50 ps after
the register mean, with the late arrivals of the slow corner. A smaller
cell is both slower and cheaper, so a leaf that arrives early is slowed
by a smaller buffer where a delay cell was added before. A cell is
taken only while the slew at the registers stays within 0.18 ns at the
slow corner, which is about 0.11 ns at the typical corner, where the
limit is 0.15 ns. A leaf more than 150 um from its driver does not take
the ``sg13g2_buf_2``, whose gate of 0.21 um2 read an antenna ratio of
314 against 200 at the end of such a wire on route-14.

The buffers that drive only leaf buffers are then sized among
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` in the same
way, against the latest leaf below each and with the same slew limit
at the registers. The levels above keep the builder's cells. Sized one
level at a time from the deepest, they left registers up to 0.45 ns
after the mean on route-24's placement. The roots, the trunk buffer,
the ways in of step 8, the SRAM branches and the delay cells keep their
cells. A way in sized to ``sg13g2_buf_8`` on route-25 left its two
``sg13g2_buf_4`` leaves of capture registers 0.145 and 0.121 ns late on
the extraction, where the estimate had them on the mean.

Because a cell change drops the estimated wires of both nets at the
cell, each step changes a whole group of buffers to the next cell,
estimates every wire again and reads the arrivals, and every buffer
still too late goes on to the next larger cell.

In the ECO (section 5.2), a register leaf more than 0.08 ns after the
mean on the extraction is mended by the first of these that applies:

1. A leaf-balance cell that drives the leaf alone is taken out, since
   the balance was made on estimates. On route-25 the ECO resized 30
   leaves that stood behind such cells, 27 of them ``sg13g2_buf_2``,
   and the small cell then drove the larger input: the scheduler state
   went from +0.094 to +0.117 ns.
2. A leaf that was sized down is given back the ``sg13g2_buf_16`` in
   place, and so is a driver above it that was sized down, so that the
   larger input does not slow it. Moved as it is onto the input of a
   larger leaf, the leaf would stay behind that leaf by the difference
   of the two cells.
3. Any other leaf is moved as described below.

5.2 After the Route
-------------------

After the detailed route, the ECO stage reads every arrival from the
extraction of the routed design, made in a session of its own because
the extractor rewrites the wires that it reads. Only the nets whose
pins changed or moved are routed again; every other wire, clock wires
included, stays as routed. After the leaf moves described below,
which shift the register mean, each SRAM branch loses delay cells
while it is late, and gains fine delay cells while it is early and
each brings it nearer to its target. A late branch whose every delay
cell would overshoot has one coarse cell swapped for a fine one where
that brings it nearer. Repeaters are not upsized: on
route-14 two ``sg13g2_buf_16`` loaded the long wires before them and
made the next-pointer branch 0.06 ns later. The leaf-balance cells
are not set again in the ECO. A trial on route-14's routed database removed
199 leaf-balance cells and added 554 on the extraction, and after the
detailed route the loop groups read up to 0.446 ns late, skew outside
the schedule 0.691 ns, func hold -0.21 ns and setup -0.87 ns
(Cockle-DDE Flow Runs, Route-15). Only a register leaf more than
0.08 ns after the register mean on the extraction is changed: its
buffer is moved onto the input net of a leaf of the same tree within
250 um, on the same side of every macro, whose registers are within
0.04 ns of the mean and whose input net drives fewer than eight loads.
On route-18's routed database this moved 13 leaves, the two capture
leaves west of RAM2 (+0.214 and +0.211 ns, fed from below RAM2 with no
buffer up their line above it) among them.

A leaf is moved only onto a leaf behind the same gate, so a gated
branch whose mean is more than 0.08 ns after the register mean is
raised before the leaves are moved. Its gate is fed from one buffer
further up, where that net drives fewer than eight loads and the buffer
keeps other loads, as in step 10. A buffer that drives the gate alone
is taken out, and the gate takes its place on the net above. Either
edit is made only where the arrival one level up brings the branch
nearer the mean. On
route-29's routed extraction the gear line gates' branch
(``remapper.g_gear[*].gear_gate``) read up to 0.24 ns after the mean.

No edit of the ECO routes a clock net again whose driver and one of its
loads lie across a macro from each other, counted as the edit would
leave the net, because the incremental route can take such a net farther
round the macro. Taking a leaf-balance cell out onto the level-3 net of
one gear line gate, which reaches its line fields above payload bank 0
through the gap to bank 1, took that net from 0.20 to 0.40 pF and those
registers from about +0.13 to +0.48 ns. The routed database of that tree
has 13 such nets among 3,628 clock nets.

Setup and hold are repaired on the built trees by
``flow/clock_repair.tcl``, with the constraints read again so that the
port budgets follow the tree.

The ECO's last session mends the slew and capacitance faults that the
extraction after the route still shows. Its buffers come after the
hold repair of the sessions before, and a clock net routed again can
also cost hold, so the last session then repairs hold in func mode and
checks slew again. On the first ECO of the current tree the gear line
registers of one entry came +0.48 ns late on the extraction after the
shift session, and their scan inputs read -0.207 ns of hold at the fast
corner, where the estimate had +0.056 ns. The last session's 23 hold
buffers left +0.057 ns on the final extraction.

6 Achieved Arrivals
===================

The arrivals achieved in the release run, route-10 (``make signoff``
on a clean checkout of 3967f6f), are given in Table 4, as ``make
check-skew`` read them at the slow corner from the views' nominal
extraction of that time.
The deviation is from the intended arrival of Tables 1 and 2.

.. table:: Table 4. Arrivals of route-10, slow corner

   ============================  ======  ===================  ======
   Entry                         Pins    Deviation (ns)       Result
   ============================  ======  ===================  ======
   Member buffers RAM0 to RAM3   2 each  +0.040 to +0.045     pass
   Payload banks 0 to 3          1 each  -0.019 to -0.015     pass
   Descriptors                   1       +0.091               pass
   Next pointers                 2       +0.084               pass
   SRAM capture registers        431     -0.242 to +0.333     fail
   Link-walk capture             16      -0.026 to +0.288     fail
   cHEC hunt state               19      -0.107 to -0.043     fail
   Remapper round state          18      -0.119 to +0.008     fail
   Per-flow scheduler state      920     -0.225 to +0.312     fail
   ============================  ======  ===================  ======

The register mean is 2.349 ns. Insertion delay is 2.801 ns, at a
transposer round register, within the limit of 3.0 ns, and the skew
outside the schedule is 0.695 ns over 7926 pins against 0.6 ns. The
loop groups are balanced by the tree builder only to about 0.3 ns on
either side of the mean, which misses the tolerance of 0.1 ns.

At the fast corner route-10 meets hold in both modes (worst +0.049 ns),
with hold buffers taking 0.690% of the standard-cell area in func and
1.326% in shift (``make hold-share``), against the limit of 8%.

The latest run, route-24 (``make signoff`` on a clean checkout of
f940bf1, Cockle-DDE Flow Runs, Clock Tree Entering the Channels),
passes the sign-off command and every own check with the tree of
section 5. Its arrivals are given in Table 5 beside those of route-22,
the last run with the earlier tree, read from the slow-corner SPEF of
each run's views.

.. table:: Table 5. Arrivals of route-22 and route-24, slow corner

   ============================  ======  ===================  ===================  ======
   Entry                         Pins    route-22 (ns)        route-24 (ns)        Result
   ============================  ======  ===================  ===================  ======
   Member buffers RAM0 to RAM3   2 each  +0.062 to +0.064     +0.048 to +0.051     pass
   Payload banks 0 to 3          1 each  +0.007 to +0.012     +0.078 to +0.080     pass
   Descriptors                   1       +0.096               -0.019               pass
   Next pointers                 2       +0.084               -0.030 to -0.029     pass
   SRAM capture registers        431     -0.070 to +0.238     -0.081 to +0.085     pass
   Link-walk capture             16      -0.023 to +0.047     +0.002 to +0.046     pass
   cHEC hunt state               19      -0.057 to -0.030     -0.087 to +0.020     pass
   Remapper round state          18      -0.035 to +0.076     -0.012 to +0.060     pass
   Per-flow scheduler state      920     -0.097 to +0.051     -0.046 to +0.083     pass
   ============================  ======  ===================  ===================  ======

The Result column is route-24's. Its register mean is 2.417 ns,
insertion delay 2.665 ns and the skew outside the schedule 0.338 ns,
both within their limits. On route-23, with the same tree, the payload
banks read +0.105 to +0.107 ns: the ECO had tuned their branch on the
estimates of its func session, and one fine delay cell of 0.189 ns was
left whose removal would have overshot. The ECO's last session now
tunes the branches again on the extraction after the route and can
resize a fine delay cell to a faster buffer. A delay cell that it adds
is estimated about 0.03 ns early, since the wire that fed the branch
driver then ends at the new cell and reads no delay until it is
extracted again. On route-24 that took the payload banks from
-0.059 ns to +0.079 ns. Hold buffers take 0.264% of the standard-cell
area in func and 0.374% in shift on route-24.

The run of release 1.2, route-27 (``make signoff`` on a clean checkout
of 0c11a65 with an empty build folder, Cockle-DDE Flow Runs, Power
Recovery), passes the sign-off command and every own check with the
tree sized as section 5.1 gives. Its arrivals are given in Table 6
beside those of route-24, the run of release 1.1, read the same way.

.. table:: Table 6. Arrivals of route-24 and route-27, slow corner

   ============================  ======  ===================  ===================  ======
   Entry                         Pins    route-24 (ns)        route-27 (ns)        Result
   ============================  ======  ===================  ===================  ======
   Member buffers RAM0 to RAM3   2 each  +0.048 to +0.051     +0.005 to +0.006     pass
   Payload banks 0 to 3          1 each  +0.078 to +0.080     +0.011 to +0.029     pass
   Descriptors                   1       -0.019               -0.026               pass
   Next pointers                 2       -0.030 to -0.029     -0.035               pass
   SRAM capture registers        431     -0.081 to +0.085     -0.079 to +0.062     pass
   Link-walk capture             16      +0.002 to +0.046     -0.001 to +0.041     pass
   cHEC hunt state               19      -0.087 to +0.020     -0.049 to +0.005     pass
   Remapper round state          18      -0.012 to +0.060     -0.018 to +0.048     pass
   Per-flow scheduler state      920     -0.046 to +0.083     -0.045 to +0.060     pass
   ============================  ======  ===================  ===================  ======

The Result column is route-27's. Its register mean is 2.437 ns,
insertion delay 2.685 ns and the skew outside the schedule 0.371 ns
over 7926 pins, both within their limits. Hold buffers take 0.337% of
the standard-cell area in func and 0.312% in shift, and the worst hold
slack is +0.063 ns (shift, fast corner).
