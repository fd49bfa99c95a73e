.. ------------------------------------------------------------------
.. route_6.rst : run route-6, slot copies and leaf moves
.. ------------------------------------------------------------------

=====================================
Slot Copies and Leaf Moves (route-6)
=====================================

1 Run
=====

route-6 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit f66c9f7, synthesis to GDS with the ECO stage, the views,
every sign-off check and the own checks. It carries the three fixes
of the route-5 record: registered copies of the member-count decode in
each remapper slot, leaf clock buffers moved to sinks that lie across
an SRAM row, and the data-port registers placed beside their port
buffers. The verdict was::

   SIGNOFF FAIL cockle_dde (not signed off): 24 passed; failed: rtl;
   open: slack, clocks, electrical

2 Results
=========

Table 1 gives route-6 beside route-4 and route-5, at the slow corner
with the sign-off extraction unless noted. Global-route figures are
the flow's, whose constraints carry the shift port budgets beside func
("flow"), and for route-6 also func alone, read from its saved guides.

.. table:: Table 1. route-4 to route-6

   ===========================  =================  =================  =====================
   Item                         route-4            route-5            route-6
   ===========================  =================  =================  =====================
   Setup at global route        -0.545 ns (flow)   -3.452 ns (flow)   -0.949 (flow), +0.533
                                                                      (func)
   Setup before the ECO         -1.378 ns          -3.634 ns          -1.796 ns
   Setup, func                  -1.378 ns, 69      -1.742 ns, 54      -0.346 ns, 9 ends
   Hold                         -0.021 ns          met                +0.005 ns
   Slew, slow corner            42 pins            29 pins            31 pins, 4.95 ns
   Capacitance, slow corner     73 pins            56 pins            59 pins, 450 fF
   Clock slew, typical corner   419 ps, 108 pins   347 ps, 113 pins   200 ps, 1 pin
   Port skew                    met                0.523 ns           met
   RTL comparison               pass               pass               72 registers differ
   Insertion delay              3.077 ns           not run            3.296 ns
   Skew outside the schedule    0.839 ns           not run            1.071 ns
   SRAMs off the schedule       2, +0.600 ns       not run            none (within 0.049)
   Capture group                -0.208..+0.346     not run            -0.167..+0.505 ns
   Hold-buffer share            0.79 / 1.08 %      not run            0.79 / 1.18 %
   Power                        65.6 mW            not read           66.9 mW
   ===========================  =================  =================  =====================

DRC, LVS, IR drop, antennas, gate simulation (24 of 24), equivalence,
crossings, bench, coverage and mutants pass, and so do scan shift
(8 chains of 1168 or 1169 flops) and the four-state check. The
floorplan check failed on its starting utilization, 0.540 for
0.53 +/- 0.01, since the registered decode added 2.8% of cell area.

3 Diagnosis
===========

The RTL comparison found 72 round-buffer registers whose next state
differs from the RTL. Lane 0 of each slot decodes to a constant stream
byte (``lane * N + slot`` with lane 0), and bit 0 of lane 2 is constant
as well, so synthesis dropped those register bits. The comparison takes
an RTL register as free state, and the netlist's constant then differs
from it.

Every setup miss left after the ECO is a broadcast from the packer
to the round-buffer clock gates::

   remapper.pack_count[4]$_DFF_PN0_/Q
   place23614/X (buf_2)         0.513 pF   1.630 ns slew
   _150214_/Y   (o21ai_1)       0.175 pF   2.589 ns slew
   ...g_slot[7].g_lane[2].g_buffer[0].round_gate.gate/GATE    -0.346 slack

The packer stands above payload banks 0 and 1 and the gates along the
payload channel below them, so these nets rise through the gap
between the banks and run the width of the channel. The ECO's func
session ended at +0.054 ns on its estimates of the changed nets, and
the extraction after its detailed route read -0.346 ns on the same
paths. The next-pointer read enable (``B_MEN``, the link walk) is the
other path left, at -0.29 ns.

The leaf buffers that moved to their member-channel sinks cured the
clock slew (113 pins to 1), but their input wires now run round RAM2
and RAM3, and those registers arrive late. The latest clock pin is a
transposer stage-one register at 3.296 ns, and the capture group
reaches +0.505 ns.

4 Fixes
=======

The fixes below went into route-7.

.. table:: Table 2. Fixes after route-6

   ===========================  ===================================================================
   Miss                         Fix
   ===========================  ===================================================================
   RTL comparison               Each slot copies the member count itself (4 bits, no constant bit)
                                and decodes its lanes from the copy (a14342a). The copies are 32
                                registers instead of 168, which also brings the starting
                                utilization back to 0.535
   Setup after the ECO          ECO setup margin 0.05 to 0.40 ns, the spread measured above
                                (6aa41d3)
   ===========================  ===================================================================

The late member-channel leaves are not fixed. A branch of its own for
the member channel, run up the gap between the member-buffer rows and
tuned to the register mean like the SRAM branches, is the fix that the
diagnosis points to. It was not built in this closure pass.
