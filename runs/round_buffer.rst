.. ------------------------------------------------------------------
.. round_buffer.rst : fourth round buffer and idle count, route-32
.. ------------------------------------------------------------------

===================================================
Fourth Round Buffer and Idle Count (route-32)
===================================================

1 Cause
=======

Two faults of the egress side were seen at the ports on the RTL of
88f508b, with FLOWS = 8 and 32 (Cockle-DDE Design Review, DR-35 and
DR-36):

- After a write that grew a one-member egress group to eight, the
  mapper took the three held one-member rounds in three cycles and
  found the first round of the new layout not built. Its first word
  was answered with zero and ``SLOT_ERRORS`` counted 1.
- With every round holding eight idle frames and a round closed every
  five cycles, ``IDLE_OUT`` rose by 2,520 against 4,056, because the
  remapper passed idle frames on one a cycle through an 8-bit count.

The egress_growth and idle_closes runs fail on 88f508b with these
messages:

.. code-block:: text

   BENCH FAIL egress_growth ... layout growth from 1 to 8 members (mask 0x20 to 0xff),
     one request a cycle, write 32 cycles after the last round: 2 words of zero, the first
     for member 2 of round 2328 (the first round in the new layout)
   BENCH FAIL idle_closes ... IDLE_OUT rose by 2520 within 32 cycles of the last take,
     expected 4056

2 Fix
=====

The remapper has a fourth round buffer. It builds a fourth round only
when the member count has grown since the newest round began and a slot
request for the current round is in the request or delay stage, so a
mapper that waits at a round boundary still finds the current round and
two more built. The idle frames of the rounds taken in a cycle go to the
register file as one count (b3957af). The buffer added 256 registers and
33 clock gates, and with the synthesis of 32b1253 the starting
utilization rose to 0.544, over the floorplan check's 0.54. ABC now
maps with ``&nf`` against the clock period (ff46bd5, Starting
Utilization, area-5), which reads 0.538.

3 Layout (route-32)
===================

route-32 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on clean
checkouts of main with one build folder, empty at the start. Synthesis
to placement ran from ff46bd5. The first tree stopped at the clock tree
stage, because the gate balance had raised five gates onto nets far up
the tree and moved the register mean from 2.26 to 2.89 ns, after which
the SRAM branch and the register tree followed to 3.26 ns, over the
3.0 ns insertion limit:

.. code-block:: text

   Gate balance round 7: mean 2.255, 285 gated branches, 38 raised
   Gate balance round 8: mean 2.889, 285 gated branches, 5 raised
   Register tree delayed by 2 cells: mean 3.261, latest SRAM branch 2.052, target mean 3.252

2bec929 takes back a round of raises that moves the mean by more than
half the tolerance. The tree stage and everything after it then ran
from 2bec929, and the sign-off and the own checks from 7e23531, which
changes no flow input. Table 3 gives the stages against route-31.

.. table:: Table 3. route-32 against route-31, flow figures

   ==================================  ==================  ==================
   Figure                              route-31            route-32
   ==================================  ==================  ==================
   Placed cells, utilization           62,131, 59.2%       51,425, 59.3%
   Setup at placement                  +0.902 ns           +0.646 ns
   Register arrivals after the tree    2.380 to 2.725 ns   2.428 to 2.853 ns
   Setup at global route, repaired     -0.332 ns           -0.529 ns
   ECO func, extracted before          -0.009 ns           -1.067 ns
   ECO last, extracted after           +0.446 ns           +0.468 ns
   ==================================  ==================  ==================

4 Sign-off
==========

The sign-off command read route-32 with its own extraction and 5% OCV
and failed one check of 29:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 184 s
           fail slew/func/slow_1p08V_125C: 12 pins over; worst clock_way_in24274/A 1.271 ns (at most 1)
   SIGNOFF FAIL cockle_dde (not signed off): 28 passed; failed: electrical

Five of the twelve pins are on the net of ``frame_writer``'s commit
gate. The tree stage had raised three ways in of ``sg13g2_buf_16`` to
that net, whose driver is the ``sg13g2_slgcp_1`` gate, so it drove four
``sg13g2_buf_16`` inputs. The other seven are on three nets of
``sg13g2_buf_2`` fanout buffers, at 1.00 to 1.06 ns. The ECO's last
session read these after its own route and made no further edit.
Table 4 gives the figures against route-31.

.. table:: Table 4. Sign-off and own checks, route-31 and route-32

   ===============================  ==================  ==================
   Figure                           route-31            route-32
   ===============================  ==================  ==================
   Sign-off command                 PASS, 29 checks     FAIL, electrical
   Workload power                   35.75 mW            37.04 mW
   Setup, func, slow                +0.446 ns           +0.468 ns
   Hold, fast                       +0.049 ns           +0.037 ns
   Cell area                        1.180 mm2           1.193 mm2
   Synthesized cells                49,686              39,497
   Wire length                      5.40 m              5.16 m
   Pins over the slew limit         0                   12
   Skew schedule                    17 of 19            16 of 19
   Capture registers                -0.078 to +0.384    -0.094 to +0.074
   Hunt-state loop                  within 0.1 ns       -0.114 to -0.023
   Flow-state loop                  within 0.1 ns       -0.111 to +0.071
   Insertion delay                  2.901 ns            2.998 ns
   Skew outside the schedule        0.689 ns            0.763 ns
   Hold-buffer share, func/shift    0.403% / 0.548%     0.405% / 0.512%
   ===============================  ==================  ==================

The skew outside the schedule now ends at the cfg_clk registers. The
tree stage tuned that tree to the register mean on its estimate
(2.564 ns against 2.523 ns) and read 2.862 ns after its delay cells had
been legalized. Scan shift through all 8 chains, four-state and the
floorplan check (18 of 18) pass.

5 Patch Stage
=============

The patch stage (``flow/eco_patch.tcl``, stage 13_patch) opens the
ECO's database, reads its last extraction, sizes the cells on the nets
over the slew limit, repairs hold and routes only the changed nets
again. Three versions ran on route-32's database:

.. table:: Table 5. Patch stage on route-32's ECO database

   ==========  ======================================  ================================================
   Version     Sizes                                   Result
   ==========  ======================================  ================================================
   trial       ways in to ``sg13g2_buf_4``, fanout     5 pins over (gate net 1.04 ns), hold -0.030 ns
               drivers ``sg13g2_buf_2`` to ``_4``      on a scan hop into ``frame_writer``
   c3b8b1b     ways in to ``sg13g2_buf_2``, the gate   0 pins over on its extraction, 15 hold buffers,
               net's root buffer to ``sg13g2_buf_8``,  hold +0.028 ns. Sign-off: electrical passed,
               hold repair                             clocks failed on one pin (187 ps at typical)
   2b6ee2a     as c3b8b1b, a way in whose output       Two ways in kept at ``sg13g2_buf_4`` (0.254 and
               reads over 0.22 ns at slow kept at      0.464 ns as ``sg13g2_buf_2``), gate net
               ``sg13g2_buf_4``                        0.975 ns. 0 pins over, setup +0.477 ns, hold
                                                       +0.032 ns on its extraction. Sign-off below
   ==========  ======================================  ================================================

The sign-off run of c3b8b1b was stopped during DRC, so it has no
verdict of its own. The first sign-off run of 2b6ee2a's database, from
2b6ee2a, failed the electrical check only on the pending row that
listed the faults, since nothing failed under it any more. That row was
taken out (8e29f87) and the sign-off run again from 8e29f87:

.. code-block:: text

   SIGNOFF PASS cockle_dde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=37.043 setup_slack_ns=0.47661 hold_slack_ns=0.032178 cell_area_um2=1.1932e+06

The skew schedule reads as before the patch: the hunt-state loop at
-0.113 to -0.022 ns, the flow-state loop at -0.110 to +0.071 ns and the
skew outside the schedule at 0.763 ns.

6 Open
======

- A way in must not be fed from a clock gate's net. The guard for the
  tree stage (7ce98be) was taken out again (7d26347), because it
  changes the tree stage's inputs and make would then no longer
  rebuild route-32. The patch stage mends the result instead.
- The cfg_clk tree's tuning after legalization, and the two loop groups
  that read up to 13 ps early.
- The frame_closes run (Cockle-DDE Test Plan, section 4.1).
