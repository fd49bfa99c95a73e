.. ------------------------------------------------------------------
.. route_7.rst : run route-7, stopped at global route
.. ------------------------------------------------------------------

=====================================
Count Copies (route-7, stopped)
=====================================

1 Run
=====

route-7 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit a366358, which carries the slot copies of the member count
(a14342a) and the ECO setup margin of 0.40 ns (6aa41d3). It was
stopped in the global-route stage after 2 hours 35 minutes, because
the router did not converge. No later stage, sign-off check or own
check was run, and nothing else in runs/ rests on it.

2 What was read
===============

Synthesis gave 1,293,141 um2 of cells (route-6 1,314,187 um2), with
the 32 slot-copy registers kept under their RTL names, so the starting
utilization would read about 0.535. Placement and clock repair ended
as route-6 did (clock repair -0.413 ns with the flow's constraints).
The first global route, which may overflow, left 2,391 edges over
capacity where route-6 left none::

   Metal2   48.34%   1 / 2 / 722
   Metal3   58.60%   4 / 1 / 627
   Metal4   18.79%   1 / 2 / 809
   Metal5   27.26%   6 / 0 / 233
   Total    34.08%  12 / 5 / 2391

At that route the func slack read -11.339 ns. Repair brought the
flow's slack to -0.516 ns. The log then shows seven rounds of 30 extra
congestion iterations and four of 50, the last of them unfinished when
the run was stopped, without a route free of overflow.

Of the 1,997 overflowing edges in the first congestion report, 1,951
lie between x = 2000 and 2900 um and below y = 600 um, that is over
and beside payload banks 0 to 3 and in the gap between them, where
the payload channel's nets turn north and south.

3 Cause
=======

The two placements were compared after the run. Their cell densities in
the payload channel differ little (route-7 is about 0.1 denser west of
the bank gap), but the routing demand across the bank rows differs.
Counted from the routing guides (route-6's own, and those of a first
route of route-7's placement with the shares of section 4), nets crossing the cut
y = 525 um inside the gap between the bank columns rose from 166
(route-6) to 278 (route-7's placement), and nets on Metal3 and Metal5
crossing the cut x = 2200 um inside the payload channel from 703 to
1,025. The gap offered about 190 vertical tracks, because Metal2 was
held back there by 0.65 for pin access as over the rows, although the
halos and the gap hold no cells. Nets that found no track went over
the banks, where Metal2 to Metal4 have no capacity (1,689 of the
1,997 reported edges have none).

4 Fix
=====

Metal2 and Metal3 now keep 85% of their tracks outside the rows and are
held back as before over the rows (commit 7236420, specification
section 8.4). A first route of route-7's own placement with the new
shares, run by hand from its clock-repair database, left 538
overflowing edges in place of 2,391, all of them beside the west end
of banks 1 and 3. Run route-8 carried this fix alone and still did not
route (Halo Routing Shares). The rest of the demand came with the
count copies of a14342a, which run route-9 replaces by registered
decodes.

::

   Metal2   37.56%   1 / 1 / 102
   Metal3   53.49%   5 / 1 / 297
   Metal4   18.60%   1 / 1 / 43
   Metal5   24.63%   6 / 0 / 96
   Total    31.35%  13 / 3 / 538
