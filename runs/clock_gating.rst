.. ------------------------------------------------------------------
.. clock_gating.rst : register clock gating for release 1.3
.. ------------------------------------------------------------------

======================================================================
Register Clock Gating (slew-1, gate-1 to gate-4, route-28 to route-31)
======================================================================

1 Starting Point
================

Release 1.2 (route-27, 0c11a65) drew 52.41 mW on the workload. Its
breakdown by class (Cockle-DDE Flow Runs, Power Recovery, Tables 4 and
10) put 26.155 mW in the clock pins of the 5,422 registers that no
clock gate covered, 4.8 uW each, and 4,332 of them changed in fewer
than 1% of the cycles. Only 3,908 of the 9,330 registers (41.9%) were
behind one of the 158 gates. The change of the Cockle-DDE
Specification, sections 6.3, 10.2 and 10.3, gates the rarely loaded
groups in the RTL and holds every data net to 1.0 ns of slew.

Every trial below ran the flow from synthesis to the tree or to global
route at eight threads and was judged there. Power is ``make
power-breakdown`` on that stage's database, with wires estimated from
the placement or the global route, the sign-off activity of release
1.2 read by pin name, and each gated branch set to its enable's duty
on the RTL workload run. These are estimates, not sign-off figures.

2 Data Slew Limit (slew-1)
==========================

The limit of 1.0 ns was set in both modes' constraints on the RTL of
release 1.2 (9d84e7d) and judged at placement and global route against
route-27. On route-27's final database, 2,819 pins read more than
1.0 ns at the slow corner, up to 2.42 ns (``remapper.read_word``), and
the round-gate enable of the worst setup path read 2.18 ns.

.. table:: Table 1. Data slew limit, placement and global route

   ======================  ==========  ==========
   Figure                  route-27    slew-1
   ======================  ==========  ==========
   Cells at placement      62,888      63,753
   Cell area (um2)         1,064,322   1,073,181
   Setup at placement      +0.663 ns   +0.930 ns
   Setup at global route   -0.328 ns   -0.536 ns
   ======================  ==========  ==========

The repairs add 865 cells (0.8% of the area). The setup figure at global
route is a single endpoint and is repaired after the route, as on
route-27.

3 Gating Trials
===============

gate-1 (e5f9601) gated 2,605 registers behind 88 new gates, among
them the remapper's member-count decode copies behind one gate for
each slot. The tree builder treats a gate's clock pin as a register
pin, so every gated branch came out one gate and one or two buffer
levels later than a free one. With 70% of the registers gated, these
branches set the register mean, and the leaf balance delayed every
free leaf after them: 5,266 tree cells against 2,561 on route-27,
nine rounds without converging, the mean moved from 2.30 to 2.59 ns.
The decode copies, which stand beside their lanes across the payload
channel, arrived 0.6 ns after the mean behind their slot's gate.

.. code-block:: text

   Leaf balance round 1: mean 2.304, 1925 register nets, 505 delayed
   Leaf balance round 9: mean 2.423, 1925 register nets, 101 delayed
   FAIL insertion_delay 3.096 ns at remapper.g_slot[7].g_lane[1].g_copy.stream_copy[1]$_DFF_PN1_/CLK, limit 3.0 ns
   FAIL skew_outside 0.878 ns over 7943 pins, limit 0.6 ns

gate-2 (6220fc2) keeps the decode copies on the free clock and feeds a
late gate from one buffer further up where that net has room under the
fanout limit (139 gates raised in eight rounds). Every entry of the
skew schedule passed after the tree and at global route, but the
estimate stayed at 40.3 mW after the tree and 41.2 mW at global
route. The leaf balance still delayed 2,248 nets, 662 of them free
(2.5 mW), because the branches that could not be raised stayed late.

gate-3 (e55e795) also gates the scheduler's per-flow words, 88 bits a
flow, which load only on a commit, a link walk or a descriptor read of
their flow (0.05% of the cycles on the workload). The per-flow state is
a loop group, so it is split between eight gated branches and the
free flags. The estimate fell to 34.8 mW after the tree and 35.6 mW at
global route, but the gated words read up to +0.111 ns from the mean at
global route, sized-down leaves below gates whose subtrees the builder
made four levels deep. route-29's flow leaves a gated leaf at the
builder's size, since it switches only while its gate is open, and lets
the leaf balance delay it.

.. table:: Table 2. Trials, estimate after the tree and at global route

   ==========  =======  =========  ==========  ==============  ================  ==========  =============
   Trial       Gates    Gated      Tree cells  Power, tree     Power, global     Setup,      Skew schedule
                        registers              (mW)            route (mW)        global      at global
                                                                                 route (ns)  route
   ==========  =======  =========  ==========  ==============  ================  ==========  =============
   route-27    158      41.9%      2,561       52.5 (tree-15)  n/a               -0.328      19 of 19
   gate-1      246      69.8%      5,266       42.5            not routed        n/a         17 of 19 at
                                                                                             the tree
   gate-2      237      68.5%      4,856       40.3            41.2              -0.230      19 of 19
   gate-3      245      76.0%      4,106       34.8            35.6              -0.230      18 of 19
                                                                                             (flow state
                                                                                             +0.111)
   route-29    245      76.0%      4,620       36.9            37.7              -0.186      19 of 19
   ==========  =======  =========  ==========  ==============  ================  ==========  =============

gate-1's estimate counts its nine decode gates' branches at the full
clock rate, since the duty run was made without them. route-29 keeps
its gated leaves larger than gate-3, so that its leaf balance delays
more of the early ones, and reads 2.1 mW more at global route.

4 Release-candidate Run (route-28)
==================================

route-28 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 6220fc2 (gate-2's design and flow) with an empty build
folder. It took 3 h 2 min, beside other runs on the machine. Every check
passed but the power goal:

.. code-block:: text

   figures: ... power_mw=40.169 period_ns=8.51 setup_slack_ns=0.01354 hold_slack_ns=0.067795 ...
   SIGNOFF OPEN cockle_dde (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The estimate at global route (41.2 mW) and after the tree (40.3 mW)
were within 1 mW of the sign-off's 40.17 mW. The own checks all passed:
the skew schedule 19 of 19 (capture -0.077 to +0.079 ns, flow state
-0.079 to +0.063 ns, insertion 2.757 ns, skew outside 0.518 ns), hold
share 0.387% and 0.443%, scan shift through eight chains, four-state
and the floorplan, 18 of 18. Setup was +0.014 ns at the slow corner and
hold +0.068 ns. This is the first of the attempts at the goal, and the
scheduler's flow words (gate-3) were gated for the second.

5 Second Attempt (route-29)
===========================

route-29 is ``make global_route`` and then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in one empty build folder on a clean checkout
of c7f9a83 (gate-3's design with the gated leaves left at the builder's
size). Before detailed routing it was judged at global route: every
entry of the skew schedule passed (flow state -0.072 to +0.090 ns,
capture -0.083 to +0.061 ns, insertion 2.814 ns, skew outside
0.557 ns), setup read -0.186 ns after repair and the estimate 37.7 mW.
The sign-off run met the power goal and failed hold on 16 endpoints,
and the skew schedule failed on the final database:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.23171 ns (at least 0), remapper.word_data[19]$_DFF_P_/Q to remapper.gear_words[2]$_DFFE_PN0P_/SCD; 16 of 19516 endpoints miss, by 1.766 ns in all
   FAIL loop_capture 431 pins, -0.095 to +0.122 ns from 0.0 ns
   FAIL insertion_delay 3.068 ns at remapper.gear_last_bytes[0]$_DFFE_PN0P_/CLK, limit 3.0 ns
   FAIL skew_outside 0.873 ns over 7934 pins, 2.196 ns at scan_lockup_3_0/GATE_N to 3.068 ns at remapper.gear_last_bytes[0]$_DFFE_PN0P_/CLK, limit 0.6 ns

All three misses of the tree sit on one gated branch. The gearbox's
line gates (``remapper.g_gear[*].gear_gate``), which now also hold the
line fields that gate-1 put behind them, feed their registers through
a way in, ``clock_way_in32325``, that takes 0.467 ns at the fast corner
on a wire of 84 fF. The branch reads up to 0.24 ns after the mean in
the ECO's extraction, and the ECO can move a late leaf only onto a leaf
behind the same gate (Cockle-DDE Design Review, DR-32), so it stayed
late. Its registers' scan inputs come from free registers beside them,
so the late capture clock fails hold on the ``SCD`` pins. The ECO's
hold repair ran in the shift session before the slew repair of the same
session, which met the 1.0 ns slew limit on 170 pins and left hold at
-0.260 ns; the last session repairs no hold.

Table 3 gives the power by class of release 1.2 and of the two runs,
from ``make power-breakdown`` on each final database with the run's own
typical extraction and workload activity.

.. table:: Table 3. Power by class, release 1.2 (route-27), route-28 and route-29

   ==========================================  ===========  ===========  ===========
   Class                                       route-27     route-28     route-29
                                               (mW)         (mW)         (mW)
   ==========================================  ===========  ===========  ===========
   Clock tree buffers and delay cells          18.780       17.498       17.275
   Clock muxes and gates                       0.332        0.502        0.531
   Register clock pins                         26.155       15.136       11.983
   Register data                               2.254        2.063        2.028
   Combinational logic                         1.683        1.579        1.577
   Repair, port and hold buffers               2.178        2.361        2.387
   SRAM macros                                 0.944        0.944        0.944
   Leakage                                     0.018        0.019        0.021
   Total (breakdown)                           52.343       40.104       36.747
   Sign-off ``power_mw``                       52.410       40.169       36.807
   Registers behind a gate                     41.9%        68.5%        76.0%
   ==========================================  ===========  ===========  ===========

The other figures are given in Table 4.

.. table:: Table 4. Sign-off and own checks, route-27, route-28 and route-29

   ==============================  ======================  ======================  ======================
   Figure                          route-27                route-28                route-29
   ==============================  ======================  ======================  ======================
   Verdict                         PASS, 28 checks         OPEN, power goal        FAIL, hold
   Setup, func, slow               +0.266 ns               +0.014 ns               +0.356 ns
   Hold, worst                     +0.063 ns               +0.068 ns               -0.232 ns (16 endpoints)
   Skew schedule                   19 of 19                19 of 19                16 of 19
   Capture registers               -0.079 to +0.062 ns     -0.077 to +0.079 ns     -0.095 to +0.122 ns
   Per-flow scheduler state        -0.045 to +0.060 ns     -0.079 to +0.063 ns     -0.081 to +0.093 ns
   Insertion delay                 2.685 ns                2.757 ns                3.068 ns
   Skew outside the schedule       0.371 ns                0.518 ns                0.873 ns
   Hold buffers, func and shift    0.337%, 0.312%          0.387%, 0.443%          not run
   Coverage, lines and branches    99.48%, 97.98%          99.44%, 96.59%          99.45%, 96.64%
   Mutants                         26 of 30, 17 of 20      26 of 30, 16 of 20      26 of 30, 17 of 20
   ==============================  ======================  ======================  ======================

route-29's coverage and mutant figures are those of ``signoff run
--only design,bench,coverage,mutants`` on gate-3's RTL, which equals
c7f9a83's. In the run itself gate simulation, equivalence, RTL
comparison, routing, antennas, IR drop, LVS and mutants passed. Its DRC
and goals checks and its own checks after the sign-off command had not
ended when this record was written and are not given here.

6 Third Attempt (route-30 and route-31)
=======================================

route-30 lays out the RTL with six functional mends made after route-29
and the flow with the fixes that section 5 called for. The mends keep
each built egress round in the layout it was built with, let one egress
member asked every cycle always find its round built, request the next
frame early enough that no idle frame falls between eligible frames,
realign the group on a clear of the ingress enable, read a round every
N cycles with both members of one member buffer enabled, and read the
reset copies only at clock edges. They add 2,170 placed cells and 9 gates
(254 in all, 7,367 of 9,615 registers gated). The flow sizes gated
leaves again with no ``sg13g2_buf_2`` in front of a ``sg13g2_buf_16``
(DR-31), moves the gear line way in to the other side of payload bank
0, lets the ECO feed a gated branch that is late as a whole from one
buffer further up (DR-32) and route no clock net again whose driver
and a load lie across a macro, and repairs hold in the ECO's last
session after its slew repair.

Trial gate-4 ran these flow fixes on the RTL before the mends, through
the ECO. On its final database setup read +0.494 ns, hold +0.064 ns,
the sign-off power check 33.75 mW, and the skew schedule passed 18 of
19 entries: the capture registers read -0.103 ns on an early
``sg13g2_buf_2`` leaf, 3 ps outside the tolerance. One net,
``remapper.g_slot[2].g_lane[0].first_data[4]``, read 1.00 to 1.03 ns
of slew against the limit of 1.0 ns.

route-30 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 95765d7 with an empty build folder. Global routing stopped
in the second setup repair:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (72, 88) usage=65534 limit=2800
   Error: global_route.tcl, 40 GRT-0229

The usage of 65534 is an edge whose count fell below zero. The repair
followed an incremental route around the removal of buffer chains, and
the design is now routed again whole after the removal (e36b2d5). The
checkout was moved to 19a680b, which changes only the global-route and
ECO scripts, the testbench and the documents, and the same command
reran the flow from the global route, since stages 01 to 09 had the
same inputs. After the tree the register arrivals were 2.572 to
3.126 ns at the slow corner around a mean of 2.878 ns, two cells later
than leaf balance left them, so that the SRAM branches stay 1.2 ns
ahead. Setup read -0.740 ns at global route and -0.084 ns after
repair, with hold at +0.033 ns.

The detailed route ended clean. In the ECO the func session read setup
+0.378 ns and hold -0.003 ns after its long-net buffers, and the shift
session +18.537 ns and +0.031 ns after its hold repair, with 144 slew
and 18 capacitance faults left for the last session. The shift
session's detailed route then reached 73 violations and wrote nothing
to its log for more than 25 minutes while it held four cores, and the
run had not ended when this record was written. No sign-off or own
check of route-30 was read, so this attempt gives no verdict.

The starting utilization of the mended netlist in the outline fixed at
RTL freeze is 0.545, and the floorplan check holds it to 0.53 within
0.01, so ``make check-floorplan`` fails on that item alone (17 of 18 on
the placed database). The outline keeps the die goal of 4,197,600 um2.

route-31 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 32b1253 with an empty build folder. It holds route-30's RTL
and flow with the tie-cell and synthesis changes that bring the
starting utilization to 0.537 (Cockle-DDE Flow Runs, Starting
Utilization). After the tree the register arrivals were 2.380 to
2.725 ns around a mean of 2.466 ns at the slow corner, and the SRAM
branches 1.291 to 1.348 ns. Setup read -1.174 ns at global route and
-0.332 ns after repair, on one endpoint
(``cfg_reset_sync.first_stage`` SCD), with hold at +0.027 ns. The
detailed route ended clean.

In the ECO the func session read -0.009 ns on the extraction, with 381
slew and 20 capacitance faults, and +0.420 ns after its long-net
buffers. The shift session read +19.065 ns and +0.050 ns. The detailed
route of its first antenna round ran one worker of the guides-tiles
pass on one thread for about 14 minutes, then ended clean. route-30's
stall looked the same, and it may have ended had it run beyond the 25
minutes it was watched. The last session ended at +0.446 ns of setup
and +0.049 ns of hold on its own extraction, with no slew or
capacitance fault. Its SRAM branches stood +0.082, -0.030 and
-0.004 ns from their target.

The first sign-off run stopped on the netlist:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 14 s
           error run: yosys exited with 1: .../final.v:209362: ERROR: Failed to detect width for identifier \sg13g2_tielo_0!
   FAIL  parasitics   0 of 3 items passed, 189 s
           fail slow_1p08V_125C: 2755 of 68364 loaded nets have no or partial parasitics (unrouted or open?): sg13g2_tiehi_0, ...

The floorplan of 32b1253 names each tie cell and its net alike.
OpenROAD keeps them apart, but Verilog and SPEF hold both in one
namespace. The final stage now gives such a net a suffix (29167a9,
2,774 nets), and the same command on the same build, from a checkout
of 29167a9, reran only the final stage, the GDS, the views and the
sign-off.

The sign-off run on that build gave SIGNOFF PASS with 29 checks passed, 5 not applicable. Table 5 gives the
figures against route-29, the second attempt.

.. table:: Table 5. route-31 against route-29

   ===============================  ================  ==================
   Figure                           route-29          route-31
   ===============================  ================  ==================
   Workload power                   36.81 mW          35.75 mW
   Setup, func, slow corner         +0.356 ns         +0.446 ns
   Hold, func, fast corner          -0.232 ns         +0.049 ns
   Hold, shift, fast corner         --                +0.049 ns
   Insertion delay                  3.068 ns          2.901 ns
   Skew outside the schedule        0.873 ns          0.689 ns
   Capture registers, latest        +0.122 ns         +0.384 ns
   Hold buffers, func and shift     --                0.403% and 0.548%
   ===============================  ================  ==================

The scan shift, four-state, hold-share and final floorplan checks
passed, the last at 18 of 18. ``make check-skew`` passed 17 of 19
entries:

.. code-block:: text

   FAIL loop_capture 431 pins, -0.078 to +0.384 ns from 0.0 ns
   PASS insertion_delay 2.901 ns at remapper.gear_words[2]$_DFFE_PN0P_/CLK, limit 3.0 ns
   FAIL skew_outside 0.689 ns over 8212 pins, 2.211 ns at scan_lockup_3_0/GATE_N to 2.901 ns at remapper.gear_words[2]$_DFFE_PN0P_/CLK, limit 0.6 ns

The nine latest registers are the gear line's (``gear_words``,
``gear_offset``, ``gear_first``, ``gear_last`` and
``gear_last_bytes``) at 2.899 to 2.901 ns, 0.47 ns after the register
mean of 2.432 ns, so that branch is still late as a whole after the
ECO's raise of late gated branches. The latest registers near the
capture miss are ``frame_store.line_data[57]`` to ``[59]`` at 2.815 ns,
on a leaf with remapper stream copies. Neither was traced further
before this record was written.

7 Open
======

Release 1.3 is not made, and release 1.2 stays the signed-off release.
route-31 meets the power goal with hold and every sign-off check, but
misses the capture entry of the skew schedule and the skew outside it.
The gear line's gated branch and the leaf of ``frame_store.line_data``
are to be traced, and the fix made as a scripted ECO on route-31's
routed database.
