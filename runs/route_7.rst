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

3 Not done
==========

The cause of the new overflow was not found. The slot copies move the
lane decode of each slot behind its copy register, and the placement
of the payload channel changed with it, but the two placements were
not compared. The congestion map and the channel densities of route-6
and route-7 are the next thing to read.
