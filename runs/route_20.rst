.. ------------------------------------------------------------------
.. route_20.rst : electrical closure and clock lines into a channel
.. ------------------------------------------------------------------

=================================================================
Electrical Closure and Channel Clock Lines (route-20 to route-22)
=================================================================

1 Runs
======

route-19 left four slew pins open (two at the slow corner, two at the
fast corner) and the skew schedule's capture, round-state and
descriptor entries (Kept Wires and Crossed Branches). The runs of
Table 1 take the slew pins at their causes in the ECO stage, move the
skew check onto the sign-off's slow-corner extraction, and try two
changes of the clock-tree stage for the capture registers of the
member channel.

.. table:: Table 1. Runs

   ========  =====================================================  ==========================================
   Run       Checkout                                               Change over route-19
   ========  =====================================================  ==========================================
   route-20  ``make signoff THREADS=8`` on a clean checkout of      ECO: faults listed at the fast corner too,
             30e5a5b, stages 01 to 11 from route-19's build         tie cells moved to their pins, SRAM inputs
                                                                    on long nets buffered at the pin
   tree-1    working build, stages 07 to 09, judged at global       Tie cells placed at their pins in stage 07,
             route                                                  leaf buffers handed across macros through
                                                                    buffers at the way in
   tree-2    as tree-1                                              As tree-1, but a buffer whose loads all lie
                                                                    across a macro moves to the way in
   route-21  ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a  As route-20, with the views' SPEF per
             clean checkout of 5ea9d64, stages 01 to 11 from        corner and the ECO's SRAM branch tuning
             route-19's build                                       after the leaf moves
   route-22  as route-21, on a clean checkout of ef9a5d5            As route-21, with the ECO's last session
   ========  =====================================================  ==========================================

Only ``flow/eco.tcl``, ``flow/extraction.tcl``, ``flow/views.tcl``,
``mk/``, documents and ``signoff/pending`` change between 025f96a and
ef9a5d5, so stages 01 to 11 of route-20 to route-22 carry route-19's
stamps and the ECO stage is rebuilt. Neither tree trial is in the flow: both read
worse than route-19's tree at global route (section 4), and stages 07
and 08 stay as they were.

2 Slew Pins
===========

route-19 signed off with these pins over the limit (``max_slew.rpt``):

.. code-block:: text

   slow  frame_store.g_bank[0].payload_bank.macro/A_DIN[50]      0.5952  0.7214  -0.1262 (VIOLATED)
   slow  frame_store.g_bank[0].payload_bank.macro/A_DIN[61]      0.5952  0.6016  -0.0064 (VIOLATED)
   fast  frame_store.g_bank[0].payload_bank.macro/A_DIN[50]      0.3800  0.4527  -0.0727 (VIOLATED)
   fast  frame_store.g_bank[2].payload_bank.macro/A_BIST_DIN[2]  0.3800  0.4242  -0.0442 (VIOLATED)
   fast  frame_store.g_bank[0].payload_bank.macro/A_BIST_BM[13]  0.3800  0.3817  -0.0017 (VIOLATED)

The last pin fails by 1.7 ps at the fast corner only and was left out
of route-19's pending row, which counted the pins of the func mode's
report alone. Read on route-19's final database:

- A_DIN[50] and A_DIN[61] of bank 0 hang on nets of five and seven
  loads that run 1.35 mm east to a buffer in front of bank 1's pin of
  the same bit. The ECO had put that buffer in front of bank 1's pin,
  which its extraction listed, and a ``sg13g2_buf_8`` beside the
  driver for the rest of the net. Bank 0's pins, 565 and 504 um along
  that wire, were not in the list and kept no buffer of their own.
- A_BIST_DIN[2] and A_BIST_BM[13] are held by tie cells 1,444 and
  1,416 um from their pins. Placement spreads the cells of the full
  payload channel, and a tie cell, which only one short net pulls,
  goes far: 561 tie cells stood more than 200 um from their pin and 22
  more than 800 um. The fast corner's limit at the SRAM pins is
  0.38 ns against 0.60 ns at the slow corner, and a tie cell is a weak
  driver, so these pins fail at the fast corner alone. The ECO listed
  the slow corner only.

The ECO now lists slew and capacitance faults at both corners, each
with its capacitance read 10% high; it moves a tie cell that breaks a
limit in front of its pin, where the legalization places it beside;
and every SRAM input on a net that gets a long-net buffer, more than
100 um from the driver, gets a ``sg13g2_buf_4`` in front of the pin
(30e5a5b). route-20's ECO log:

.. code-block:: text

   Tie cells moved to the pin that they hold: 2
   SRAM inputs over the slew limit or on a buffered long net, buffered in front of the pin: 42
   SRAM outputs over the capacitance limit, buffered in front of the pin: 26 of 26
   Nets over a slew or capacitance limit in the extraction, buffered at their driver: 149
   Nets to route: 667; nets keeping their wires: 66801
   Router violations after detailed routing: 0
   Antenna violations: 0
   Detailed routing: 2745 s

At sign-off, the electrical check failed only on its pending row
(``nothing fails under the pending row cockle_dde:electrical``): no
pin breaks a slew, capacitance or fanout limit at any corner in either
mode. The row is removed in 5ea9d64.

Moving every tie cell to its pin in the placement stage instead was
tried in tree-1: 6,261 tie cells moved, and after legalization 261
stood more than 200 um from their pin and 14 more than 800 um, since
the rows in front of payload bank 0 are full. It changes stage 07 and
so the whole tree, and it is not taken.

3 Extraction of the Skew Check
==============================

``make check-skew`` read the views' SPEF, extracted with the
database's via resistances (2 ohm a cut, left there by the platform's
estimate settings, against the kit's 20) and nominal capacitance,
while the sign-off times the slow corner on the kit's via resistances
and 1.12 times the capacitance. The SPEF view is now extracted as the
ECO extracts (``flow/extraction.tcl``) and written nominal and per
corner, and ``make signoff`` runs the check on the slow file
(c2b9e50). On route-19's final database that file matches the
sign-off's own slow-corner SPEF in every line but the date. The
figures move as Table 2 gives.

.. table:: Table 2. route-19's final database under both extractions

   ==================  ======================  ======================
   Entry               Old views' SPEF (ns)    Slow-corner SPEF (ns)
   ==================  ======================  ======================
   Register mean       2.409                   2.459
   Capture             -0.067 to +0.220        -0.067 to +0.231
   Round state         -0.027 to +0.116        -0.032 to +0.126
   Descriptors         +0.102                  +0.098
   Insertion delay     2.679                   2.725
   Skew outside        0.379                   0.377
   ==================  ======================  ======================

4 Clock Lines into a Channel
============================

The capture registers that stay late sit in the member channel's west
part, above RAM2, which stands at the core's west edge. Their leaf
buffers hang on level-7 buffers below RAM2, and every buffer up their
line stands below the macro row too. On route-19's slow extraction:

.. code-block:: text

   clkbuf_7_43_0_aligner.clk_regs    sg13g2_buf_16  A 2.034/0.126  X 2.206/0.095
   clkbuf_leaf_241_aligner.clk_regs  sg13g2_buf_16  A 2.397/0.399  X 2.652/0.074
   clkbuf_leaf_286_aligner.clk_regs  sg13g2_buf_16  A 2.434/0.101  X 2.577/0.042

(arrival/slew in ns). The net of ``clkbuf_7_43_0`` runs about
1,670 um through the 80 um gap between RAM2 and RAM3 to six leaves:
0.19 ns of wire and 0.40 ns of slew at the leaf input, against 0.10 ns
at an ordinary leaf, which adds about 0.11 ns in the leaf itself. The
placement estimate sees the Manhattan length only, so the leaf balance
left these leaves on the mean.

Two changes of the clock-tree stage were judged on the same check at
global route (``check_skew.tcl`` on the global route's estimate, which
read about 75 to 80% of the extraction's lateness on earlier trees).
Table 3 gives the result against route-19's own tree on that judge.

.. table:: Table 3. Trees at global route

   ============  ==================  ==================  ==================  ===========
   Entry (ns)    route-19's tree     tree-1              tree-2              Limit
   ============  ==================  ==================  ==================  ===========
   Capture       -0.055 to +0.248    -0.194 to +0.226    -0.073 to +0.270    +-0.100
   Round state   -0.029 to +0.026    -0.089 to +0.112    -0.066 to +0.062    +-0.100
   Flow state    -0.064 to +0.051    -0.045 to +0.085    -0.088 to +0.069    +-0.100
   Insertion     2.769               2.794               2.817               3.0
   ============  ==================  ==================  ==================  ===========

tree-1 handed leaf buffers across a macro, with no buffer up their
line on their side, to the nearest buffer up the line (four levels at
most) whose path clear of the macros runs as straight as the Manhattan
distance, through a new buffer where that path has passed the macro
and one at the leaves' centre. Its first form handed upper buffers
too; the tree builder's delay buffers stand above them, and the
register mean fell from 2.27 to 2.13 ns before the leaf balance, which
then did not settle in twelve rounds. With leaves only, the handed
leaves came out one level shallower, the leaf balance gave them two delay
cells on the placement estimate, and at global route they read
-0.17 ns. Leaves behind full buffers up the line (``clkbuf_4_5_0``
drove eight loads already) and lines whose way in was not straight
within four levels stayed late.

tree-2 instead moved a buffer whose loads all lie across a macro to
the way in, so that both of its wires run straight and the line keeps
its depth. Eleven buffers moved. The lines that feed leaves on both
sides of the macro (``clkbuf_7_40_0``, ``clkbuf_7_41_0``,
``clkbuf_7_58_0``, ``clkbuf_7_59_0``) were not changed, and their
leaves read up to +0.270 ns. A first form of the path search let a
turn fall outside the core, west of RAM2.

Neither is taken. The west channel's registers need a line that enters
the channel once, from a level high enough to be on time, and branches
inside it; the tree builder places each subtree's buffers by its
sinks' positions alone. This stays open with the skew row of
``signoff/pending``.

5 Results
=========

Table 4 gives the sign-off figures of route-19 and route-20; every
timing figure is the sign-off command's, with extracted parasitics and
5% OCV.

.. table:: Table 4. Before and after

   ============================  ===========================  ===========================
   Check                         route-19                     route-20
   ============================  ===========================  ===========================
   Sign-off                      SIGNOFF FAIL, 26 passed      SIGNOFF FAIL, 28 passed
   Failed                        slack (stale row),           electrical (stale row only)
                                 electrical
   Setup, func slow              +0.177 ns                    +0.143 ns
   Hold, worst                   +0.039 ns                    +0.032 ns (fast corner)
   Slew pins, slow and fast      2 and 3                      0 and 0
   Capacitance pins              0                            0
   DRC                           pass (2,527 s)               pass (2,280 s)
   LVS, antennas                 pass                         pass
   IR drop VDD, VSS              0.26%, 0.16%, 70.0 mW        0.26%, 0.16%, 70.0 mW
   Capture (slow SPEF)           -0.067 to +0.231 ns          -0.069 to +0.249 ns
   Round state (slow SPEF)       -0.032 to +0.126 ns          -0.033 to +0.064 ns
   Descriptors (slow SPEF)       +0.098 ns                    +0.095 ns
   Insertion, skew outside       2.725, 0.377 ns              2.727, 0.378 ns
   Hold share func, shift        0.315%, 0.619%               0.315%, 0.619%
   ============================  ===========================  ===========================

route-20's own check-skew, run by ``make signoff`` on the old views'
SPEF, read capture -0.068 to +0.225 ns and round state -0.027 to
+0.058 ns; the slow-corner figures of Table 4 are ``check_skew.tcl``
on the sign-off's slow SPEF of each run. Scan shift, four-state, hold
share and the floorplan check (placed utilization 0.622) pass on
route-20. The round state's late register of route-19
(``build_position``) is on the mean after route-20's leaf moves.

6 route-21 and the Last Faults
==============================

route-21 is route-20 with the views' SPEF per corner and the ECO's
SRAM branch tuning moved after the late-leaf moves (c2b9e50). The
pointer branch holds only a fine delay cell, so no coarse cell was
swapped and it stayed at +0.092 ns on the ECO's estimate. It returned
``SIGNOFF FAIL cockle_dde (not signed off): 27 passed; failed:
electrical``, with one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst frame_store.g_bank[0].payload_bank.macro/A_DOUT[18] 68.63 fF (at most 64)

The net has the same two pins on route-19, route-20 and route-21 (the
macro pin and its capture register ``line_data[18]``, 246 um away), so
the ECO did not change it. Its extraction before the ECO was under
58.2 fF, since the 10% margin did not list it, and the wires that the
ECO routed round it brought it over the limit. The ECO's last session
(ef9a5d5) now reads the extraction after the route at both corners,
3% high, and gives any fault the buffers of the first listing, then
routes them in detail and extracts again. On a copy of route-21's ECO
database it listed A_DOUT[18] and bank 0's A_ADDR[4] (0.61 ns at 3%
high), added three buffers, routed 5 changed nets in 1,006 s with no
router or antenna violation, and read no slew or capacitance fault
after, with the flow's setup +0.108 ns and hold +0.039 ns.

Other figures of route-21: setup +0.089 ns, hold +0.038 ns, DRC
(2,168 s), LVS, antennas and IR drop (VDD 0.26%, VSS 0.16%, 70.0 mW)
pass; scan shift, four-state, hold share (0.315% and 0.619%) and the
floorplan check pass. check-skew, now on the slow-corner SPEF, reads
capture -0.070 to +0.238 ns (fail), round state -0.034 to +0.076 ns,
descriptors +0.096 ns, insertion 2.737 ns and skew outside 0.388 ns.

7 route-22
==========

route-22 (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of ef9a5d5, stages 01 to 11 from route-19's build) ran the
same func and shift sessions as route-21, and its shift session's
extraction again read one capacitance fault. The last session then
logged:

.. code-block:: text

   Slew and capacitance faults in the extraction after the route, read 0.03 high: 2
   SRAM inputs over the slew limit or on a buffered long net, buffered in front of the pin: 1
   SRAM outputs over the capacitance limit, buffered in front of the pin: 1 of 1
   Router violations after detailed routing: 0
   Antenna violations: 0
   Detailed routing: 948 s
   last, extracted, after       slew violations     0  capacitance violations     0  slow hold WNS    0.182

The sign-off command returned:

.. code-block:: text

   SIGNOFF PASS cockle_dde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check but the skew schedule passes on route-22, so the
design is not signed off. Table 5 gives its figures beside route-20's.

.. table:: Table 5. route-22

   ============================  ===========================  ===========================
   Check                         route-20                     route-22
   ============================  ===========================  ===========================
   Sign-off                      SIGNOFF FAIL, 28 passed      SIGNOFF PASS, 28 passed
   Setup, func slow              +0.143 ns                    +0.108 ns
   Hold, worst                   +0.032 ns                    +0.039 ns
   Slew and capacitance pins     0 (stale row failed)         0
   DRC                           pass (2,280 s)               pass (2,301 s)
   IR drop VDD, VSS              0.26%, 0.16%, 70.0 mW        0.26%, 0.16%, 70.0 mW
   Capture (slow SPEF)           -0.069 to +0.249 ns          -0.070 to +0.238 ns
   Round state (slow SPEF)       -0.033 to +0.064 ns          -0.035 to +0.076 ns
   Descriptors (slow SPEF)       +0.095 ns                    +0.096 ns
   Insertion, skew outside       2.727, 0.378 ns              2.736, 0.388 ns
   Hold share func, shift        0.315%, 0.619%               0.315%, 0.619%
   Scan shift, four-state        pass                         pass
   Floorplan check               pass, placed 0.622           pass, placed 0.622
   ============================  ===========================  ===========================

The routed picture, the path excerpts and ``runs/signoff.csv`` are
route-22's. What was not run: capture mode is not a signed-off mode,
and ``signoff run --release`` was not run.
