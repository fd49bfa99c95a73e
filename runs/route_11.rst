.. ------------------------------------------------------------------
.. route_11.rst : runs route-11 to route-14, leaf balance and long nets
.. ------------------------------------------------------------------

==============================================
Leaf Balance and Long Nets (route-11 to 14)
==============================================

1 Runs
======

The three runs carry the design of release 1.0 (RTL and floorplan of
3967f6f) with changes to the clock-tree and ECO stages only. Each is
``make signoff SIGNOFF_ARGS=--record`` at 8 threads.

.. table:: Table 1. Runs

   ========  ===========================================  =============================================
   Run       Checkout                                     Change over route-10
   ========  ===========================================  =============================================
   route-11  clean checkout of 3060d4e                    ECO removes setup repair's buffer chains
   route-12  clean checkout of 27ca44c, brought to        Branch straightening and leaf balance in the
             e487c25 before its ECO stage                 tree; chains removed between two incremental
                                                          global routes
   route-13  clean checkout of abc45df, with stages 01    Long-net buffers in the ECO
             to 11 taken from route-12's build
   ========  ===========================================  =============================================

e487c25 changes only ``flow/eco.tcl`` over 27ca44c, and abc45df only
``flow/eco.tcl`` over e487c25, so the stamps of stages 01 to 11 (hashes
of their inputs' content) are those of a clean build of either commit.

2 route-11: buffer chains in the ECO
====================================

The ECO's setup repair strung buffer chains again (four chains, 30
buffers), and ``remove_buffers`` stopped the stage inside the
incremental global route::

   Buffer chains removed: 4, 30 buffers
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The extraction before the ECO read -0.627 ns (TNS -23.47 ns) with 46
slew and 77 capacitance faults. No later stage or check was run.

The removal was moved between two incremental routes (e487c25): the
first one ends after setup repair, the chains are removed, and the nets
that they leave are reconnected inside the second one so that it routes
them again. Run on a copy of route-11's routed database, the removal
took the estimate from -0.326 to -0.297 ns, and a repair without
buffering after it made it -0.504 ns, so that repair is left out.

3 Leaf balance
==============

On route-11's tree, with estimated wires, the registers of one clock
net arrived within 3 ps of each other, but the nets spread from
-0.22 ns to +0.32 ns about the register mean. The early ones were
registers hung on upper nets of the tree. The late ones, 21 leaves of
the scheduler and capture registers in the north-east, hung on two
upper buffers that stood 600 to 670 um from them, beside their own
driver::

   clknet_leaf_367 ... buf_16  8 sinks, loop +0.317  (from clkbuf_7_104 at 1703, 775 um)
   clknet_leaf_357 ... buf_16  8 sinks, loop +0.304
   clknet_7_68_0   ... buf_16  7 sinks, loop -0.217  (register on an upper net)

Two steps were added to the clock-tree stage (Cockle-DDE Skew Schedule,
section 5): upper buffers that stand more than 250 um from their loads,
or off the way to them by more than 200 um, move to the midpoint of
that way (46 buffers on this tree), and early register nets get one
delay cell a round until none is more than 50 ps early. On route-11's
placement the check read, with estimated wires after the tree:

.. table:: Table 2. Clock-tree stage on route-11's placement, estimated

   =========================  ==================  ==================  ==================
   Entry                      route-11 tree       tolerance 50 ps     tolerance 30 ps
   =========================  ==================  ==================  ==================
   Capture registers          -0.206 to +0.317    -0.055 to +0.089    -0.050 to +0.107
   Link-walk capture          -0.036 to +0.116    -0.046 to +0.053    -0.028 to +0.056
   cHEC hunt state            -0.101 to -0.056    -0.055 to +0.037    -0.044 to +0.055
   Remapper round state       -0.217 to -0.012    -0.050 to +0.041    -0.046 to +0.091
   Per-flow scheduler state   -0.195 to +0.304    -0.063 to +0.079    -0.049 to +0.080
   Insertion delay            2.740               2.703               2.931
   Skew outside the schedule  0.585               0.439               0.671
   =========================  ==================  ==================  ==================

At 30 ps the delay cells overshot and the mean climbed in every round,
so 50 ps was kept. The balance adds 1,840 delay cells (sg13g2_buf_2) on
route-12's tree.

4 route-12
==========

With the new tree, placement and global route read as route-11's did
(global route after repair -0.380 ns against -0.463 ns, no overflow).
The ECO ran the chain removal without fault (three chains, 13
buffers), but its last antenna round left one pin::

   Router violations after antenna round 3: 0
   Antenna violations: 1
   Error: eco.tcl, 446 ECO routing left 0 router and 1 antenna violations

The net is ``clknet_0_transposer.stage_clk[2]``, the root of a gated
tree, where the leaf balance had put seven sg13g2_buf_2 delay cells in
front of the leaf buffers. Their small gates see the net's long
Metal2 run (cumulative ratio 276.9 against 200), and each round's diode
was undone by the next detailed route. The routed database and the
ECO's own extraction were read, but no sign-off check was run:

.. table:: Table 3. ECO extraction (flow's extraction rules, slow corner)

   ==========================  ==================  ==================
   Item                        route-12 before     route-12 after
   ==========================  ==================  ==================
   Setup, func                 -0.465 ns           -0.739 ns
   TNS, func                   -13.69 ns           -24.10 ns
   Slew / capacitance faults   37 / 78             19 / 49
   Hold, worst                 -0.004 ns           +0.009 ns
   ==========================  ==================  ==================

The ECO's repair read -0.271 ns on its estimates, and routing every net
again made it -0.739 ns. The worst path ends at a remapper slot's
decode copy (``stream_copy``).

5 Long nets
===========

``repair_design`` times each net that it visits from placement, so a
net whose wire runs round a macro row looks short to it and is left as
it was. The ECO now gives every net that breaks a slew or capacitance
limit in the routed extraction a sg13g2_buf_8 beside its driver before
``repair_design``, SRAM outputs apart (abc45df). On a copy of
route-11's routed database, with the ECO's own extraction after the
full ECO:

.. table:: Table 4. ECO on route-11's routed database, flow's extraction

   ==========================  ==================  ==================
   Item                        before the ECO      after, long nets
   ==========================  ==================  ==================
   Setup, func                 -0.627 ns           +0.073 ns
   Slew / capacitance faults   46 / 77             17 / 27
   Hold, worst                 +0.052 ns           +0.043 ns
   ==========================  ==================  ==================

Of the 27 capacitance faults left, 24 are SRAM outputs (limit 0.06 pF),
which no buffer can serve: a buffer placed at a descriptor output stood
134 um from it, because no row lies within the halo, and raised the
load from 0.10 to 0.17 pF. SRAM outputs are therefore left to
``repair_design``.

6 route-13
==========

route-13 carries the long-net buffers on route-12's routed database.
The ECO buffered 55 nets, and its estimate read +0.403 ns after setup
repair and the removal of one chain (3 buffers). After the full
reroute its last antenna round left the same pin of route-12, and the
stage stopped::

   Router violations after antenna round 3: 0
   Antenna violations: 1
   Error: eco.tcl, 509 ECO routing left 0 router and 1 antenna violations

The ECO's database and extraction were read as for route-12, and
``scripts/check_skew.tcl`` was run on them with that extraction. No
sign-off check was run.

.. table:: Table 5. route-13 after the ECO, flow's extraction, slow corner

   ==========================  ========================================
   Item                        route-13
   ==========================  ========================================
   Setup, func                 +0.076 ns, no failing endpoint
   Hold, worst                 +0.007 ns
   Slew / capacitance faults   8 / 28 (19 of the 28 at SRAM outputs)
   Capture registers           -0.094 to +0.322 ns
   Link-walk capture           -0.100 to +0.321 ns
   cHEC hunt state             -0.029 to +0.071 ns
   Remapper round state        -0.060 to +0.192 ns
   Per-flow scheduler state    -0.122 to +0.338 ns
   SRAMs                       -0.009 to +0.194 ns (descriptors and
                               next pointers over 0.1 ns)
   Insertion delay             2.819 ns
   Skew outside the schedule   0.567 ns
   ==========================  ========================================

Setup, which every routed run since route-2 had missed, is met on the
flow's extraction, and the slew faults fell from 19 to 8. The leaf
balance, which held every loop group within 0.09 ns on estimated
wires, did not hold on the routed wires. The late leaves stand where
the tree's upper buffers are crowded (x 1,520 to 1,920 um, y 750 to
800 um) and at the west edge of the core, up to 0.33 ns after the
mean. Along two of them the arrivals at each stage were read on
estimated wires and on the extraction::

   stage output                          estimated  extracted
   clknet_7_65_0 (1634, 359 um)          1.933      2.108
   leaf-balance cell (1631, 779 um)      2.094      2.408
   clknet_leaf_292                       2.245      2.657

   clknet_7_42_0 (118, 745 um)           1.925      1.957
   leaf-balance cell (53, 1119 um)       2.111      2.325
   clknet_leaf_238                       2.287      2.625

Both leaf-balance cells (sg13g2_buf_2) stand at the end of a wire of
about 420 um from their parent buffer. On the extraction that wire and
the small cell behind it take 0.30 to 0.37 ns, against 0.16 to 0.19 ns
on the estimate, and the balance had counted on the estimate. The tree
is therefore to be balanced on the extraction of the routed design, as
the SRAM branches already are in the ECO, and a delay cell should not
be the load at the end of a long clock wire.

7 Open
======

- The antenna pin on ``clknet_0_transposer.stage_clk[2]``: the leaf
  balance should delay a gated root's early leaves with one cell in
  front of the root rather than one small cell at each leaf buffer.
- Leaf balance on the routed extraction, in the ECO.
- The descriptor and next-pointer SRAM branches, 0.19 ns late on the
  extraction after the ECO, which tuned them on its estimate.
- SRAM output loads over 0.06 pF, at the descriptor macro above all.

8 route-14
==========

route-14 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of 07db09d, with stages 01 to 11 taken from route-12's build (the same
input hashes). 07db09d leaves an antenna pin that the ECO cannot mend
to the sign-off antenna check, so its ECO equals route-13's and every
check ran. The verdict read::

   SIGNOFF FAIL cockle_dde (not signed off): 25 passed; failed: antenna, slack; open: electrical
   FAIL  antenna  1 nets break an antenna rule: clknet_0_transposer.stage_clk[2] on Metal2
                  at leaf_balance31904/A (ratio 313.98, at most 200.00)
   FAIL  slack    nothing fails under the pending row cockle_dde:slack: remove the row

.. table:: Table 6. route-14 beside route-10, sign-off extraction, slow corner unless noted

   ===========================  ==========================  ==========================
   Item                         route-10 (release 1.0)      route-14
   ===========================  ==========================  ==========================
   Setup, func                  -0.671 ns, 35 endpoints     +0.076 ns, met
   Hold, both modes (fast)      +0.049 ns                   +0.007 ns, met
   Slew / capacitance pins      19 / 45                     8 / 28
   Antennas                     pass                        1 net (fail)
   DRC, LVS, IR drop            pass                        pass (DRC 2,490 s)
   Power on the workload        67.0 mW                     70.3 mW
   Cell area                    1.207 mm2                   1.215 mm2
   SRAMs (check-skew)           within 0.091 ns             banks within 0.002 ns,
                                                            RAM0 to RAM3 +0.101 to
                                                            +0.103, descriptors
                                                            +0.183, next pointers
                                                            +0.173 ns
   Capture registers            -0.242 to +0.333 ns         -0.090 to +0.288 ns
   Link-walk capture            -0.026 to +0.288 ns         -0.096 to +0.288 ns
   cHEC hunt state              -0.107 to -0.043 ns         -0.028 to +0.069 ns (pass)
   Remapper round state         -0.119 to +0.008 ns         -0.058 to +0.173 ns
   Per-flow scheduler state     -0.225 to +0.312 ns         -0.115 to +0.303 ns
   Insertion delay              2.801 ns                    2.733 ns
   Skew outside the schedule    0.695 ns (fail)             0.528 ns (pass)
   Hold-buffer share            0.690% / 1.326%             0.513% / 0.904%
   Scan shift, four-state       pass                        pass
   Floorplan check              pass                        pass (18 of 18)
   ===========================  ==========================  ==========================

Setup and hold are met at sign-off for the first time, and the skew
outside the schedule is within its limit. The ``slack`` check fails
only on its stale pending row, which is removed. The antenna net, the
electrical faults at the payload-bank inputs and the SRAM outputs, the
loop groups and the SRAM branches stay open, with the causes of
section 7.
