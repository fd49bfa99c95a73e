.. ------------------------------------------------------------------
.. release.rst : runs route-9 and route-10, release 1.0
.. ------------------------------------------------------------------

==================================
Release Run (route-9 and route-10)
==================================

1 Runs
======

Both runs are ``make signoff SIGNOFF_ARGS=--record`` on clean
checkouts: synthesis to GDS with the ECO stage, the views, every
sign-off check and the own checks. route-9 is commit 34d928d and
route-10 is commit 3967f6f, the release run of release 1.0. They carry
the registered lane decodes (ee3cb97) and the routing shares of the
halos and gaps (7236420). route-10 differs from route-9 only in the
scan stitch, which keeps the chains within one flop of each other.
Both verdicts read::

   SIGNOFF FAIL cockle_dde (not signed off): 25 passed; failed: clocks;
   open: slack, electrical

``clocks`` fails only because its pending row no longer matches a
miss: clock slew passes in both runs, and the row is removed.

2 Results
=========

Table 1 gives both runs beside route-6, at the slow corner with the
sign-off extraction unless noted.

.. table:: Table 1. route-6, route-9 and route-10

   ===========================  ==================  ==================  ==================
   Item                         route-6             route-9             route-10
   ===========================  ==================  ==================  ==================
   First global route overflow  0                   0                   0
   Setup, func                  -0.346 ns, 9 ends   -0.870 ns, 30 ends  -0.671 ns, 35 ends
   Hold, both modes             +0.005 ns           met                 +0.049 ns
   Slew, slow corner            31 pins             16 pins             19 pins
   Capacitance, slow corner     59 pins             55 pins             45 pins
   Clock slew, typical corner   200 ps, 1 pin       pass                pass
   RTL comparison               72 registers        pass                pass
   Insertion delay              3.296 ns            not read            2.801 ns
   Skew outside the schedule    1.071 ns            not read            0.695 ns
   SRAMs off the schedule       none (0.049)        not read            none (0.091)
   Hold-buffer share            0.79 / 1.18 %       not read            0.69 / 1.33 %
   Starting utilization         0.540               0.538               0.538
   Scan chains                  1168 to 1169        1164 to 1168        1166 to 1167
   Floorplan check              fails (utilization) fails (chains)      pass
   Power                        66.9 mW             not read            67.0 mW
   IR drop VDD / VSS            0.18 / 0.13 %       pass                0.21 / 0.13 %
   ===========================  ==================  ==================  ==================

On route-10, DRC (37 minutes), LVS, antennas, gate simulation (24 of
24), equivalence, the RTL comparison, crossings, bench, coverage and
mutants pass, and so do scan shift (8 chains, one lockup latch), the
four-state check, the hold-buffer share and the floorplan check.
``make check-skew`` passes every SRAM and the insertion delay and
fails every loop group and the skew outside the schedule.

3 Diagnosis
===========

The worst setup path of both runs runs from ``remapper.member_count``
to ``remapper.last_word`` along the payload channel. On route-9 the
ECO's setup repair strung 22 ``buf_1`` cells in series on it (about
2.6 ns): its extraction before the ECO read -0.579 ns, its estimate
after the repair -0.389 ns, and sign-off -0.870 ns. The flow removes
such chains after every setup repair at placement and global route
but not in the ECO. On route-10 the same path holds three such cells
and reads -0.671 ns. The fix is chain removal and a repair
without buffering after the ECO's setup repair.

The loop groups spread by up to 0.6 ns, as in earlier runs, because
the tree builder balances the register leaves only coarsely. The
member-channel branch of the route-6 record was not built.

4 Not done
==========

``signoff run --release`` was not run, because items stay open. The
integration notes take their figures from route-10, and the pin table
was regenerated from route-10's final database and did not change. The
ECO's chain removal is written and has not been run.
