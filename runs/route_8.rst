.. ------------------------------------------------------------------
.. route_8.rst : run route-8, stopped at global route
.. ------------------------------------------------------------------

==========================================
Halo Routing Shares (route-8, stopped)
==========================================

1 Run
=====

route-8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 7236420, which adds the routing shares of the halos and gaps
(specification section 8.4) to the design of route-7. It was stopped
in the global-route stage after 1 hour 37 minutes, when the route after
repair had run three rounds of 50 congestion iterations without a
clean result. No later stage or check was run, and nothing else in
runs/ rests on it.

2 What was read
===============

Placement read +0.004 ns less than route-7's (-0.004 ns on 62,831
cells). The first global route, which may overflow, left 167 edges
over capacity in place of route-7's 2,391, and the func slack there
read -1.282 ns in place of -11.339 ns::

   Metal2   37.18%   1 / 1 / 5
   Metal3   53.06%   2 / 1 / 56
   Metal4   17.99%   1 / 1 / 3
   Metal5   24.03%   3 / 0 / 103
   Total    30.82%   7 / 3 / 167

All 135 reported boxes lie between x = 2000 and 2200 um and below
y = 500 um, in the payload channel beside the west end of banks 1 and
3 and over those banks. Repair brought the flow's setup slack to
-0.357 ns and hold to +0.009 ns, and the route after repair then did
not converge.

3 Cause and fix
===============

The halo shares removed the gap's shortage but not the horizontal
demand of the payload channel at the gap's mouth, which route-7's
placement had raised by about 65% over route-6's (Count Copies,
section 3). The two designs differ only in the remapper's lane decode:
route-6 registers each lane's stream byte, route-7 and route-8 decode
it from a copy of the member count, which synthesis folded into the
byte selects (21,000 um2 less cell area). Commit ee3cb97 goes back to
registered decodes, with the bits that no count changes wired as
constants so that the RTL comparison finds no removed register. Run
route-9 carries it with the halo shares.
