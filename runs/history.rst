.. ------------------------------------------------------------------
.. history.rst : status of the design run by run
.. ------------------------------------------------------------------

=======================
Cockle-DDE Run History
=======================

1 Scope
=======

This record keeps what the README said of each run up to release 1.1,
as it stood then. The run table (Cockle-DDE Flow Runs, Table 1) and the
run records hold the figures.

2 RTL Changes after Freeze
==========================

The RTL was frozen at commit a6ef557. These changes followed, each for
a path or check that the routed design could not meet:

- 5468a8d: the transposer's byte crossbar became two registered stages,
  because route-3's worst path ran from the single-stage crossbar's
  lane selects round the member-buffer rows (Cockle-DDE Design Review,
  DR-20 to DR-22).
- 0215a9d: each remapper slot kept registered copies of the
  member-count decode, because every failing endpoint of route-4 and
  route-5 started at the member count.
- a14342a: the slots copied the member count itself instead of its
  decode, because synthesis dropped the constant bits of the decode
  registers and route-6's RTL comparison failed. Synthesis folded the
  copies into the byte selects, and the payload channel then could not
  be routed (route-7, route-8).
- ee3cb97: the slots went back to registered decodes, with the bits
  that no count changes wired as constants. The RTL comparison passes
  on route-9 and route-10.

No change alters a cycle of the design: the copies equal the decode of
the count in every cycle, which the assertion ``decode_copy`` holds in
the unit bench, and a damaged copy is caught (``make unit-back-case``).

3 Status by Run
===============

Closed since route-6: clock slew, insertion delay, the RTL comparison,
the starting utilization and the routability of the payload channel
(routing shares of the halos and gaps, specification section 8.4).

Open on release 1.0 (route-10):

- Setup, 35 endpoints, worst -0.671 ns from the remapper's member
  count to its frame-end register along the payload channel.
- Electrical rules (19 slew, 45 capacitance pins): nets whose wires
  run round a macro row, and the descriptor SRAM outputs.
- Skew schedule loop groups (up to 0.33 ns off) and the skew outside
  the schedule (0.695 ns).
- The ECO routes every signal net again from the existing guides
  rather than the changed nets only (DRT-1010 with kept wires).
- Capture mode is not a signed-off mode.

Work after release 1.0 (Cockle-DDE Flow Runs, Leaf Balance and Long
Nets) gave route-14: ``make signoff`` on a clean checkout of 07db09d,
with stages 01 to 11 taken from route-12's build (the same input
hashes), not a release run. It returned SIGNOFF FAIL with 25 checks
passed. Setup (+0.076 ns) and hold (+0.007 ns) are met at sign-off,
the skew outside the schedule (0.528 ns) and the insertion delay
(2.733 ns) pass, and DRC, LVS, IR drop (70.3 mW), gate simulation,
the RTL comparison and every own check but the skew schedule pass.
Open on route-14, each in ``signoff/pending``:

- One antenna net, a leaf-balance delay cell on a gated clock root
  (ratio 314 for 200).
- Electrical rules, 8 slew and 28 capacitance pins, at payload-bank
  inputs and SRAM outputs (route-10: 19 and 45).
- The loop groups (up to +0.303 ns) and five SRAM branches (RAM0 to
  RAM3 by 1 to 3 ps, descriptors and next pointers by 0.08 ns) of the
  skew schedule.

The changes that gave it: the ECO removes setup repair's buffer chains
(e487c25) and gives every net over a slew or capacitance limit in the
routed extraction a strong buffer at its driver (abc45df); the
clock-tree stage straightens the tree's upper branches and balances
the register leaves on estimated wires (27ca44c).

Electrical rules and the skew schedule have each missed in three or
more recorded runs (route-4, route-6, route-10, route-14) and stay in
``signoff/pending`` with their best figures. Setup, missed on route-4,
route-6 and route-10, is met on route-14.

Runs route-20 to route-22 (Cockle-DDE Flow Runs, Electrical Closure
and Channel Clock Lines) closed the electrical rules: the ECO lists
slew and capacitance faults at both corners, moves a tie cell that
breaks a limit in front of its pin, buffers every SRAM input on a
buffered long net at the pin, and in a last session mends any fault
that the extraction after its route still shows. The skew check reads
the views' slow-corner SPEF, which matches the sign-off's own slow
extraction.

route-23 and route-24 (Cockle-DDE Flow Runs, Clock Tree Entering the
Channels) closed the skew schedule. The tree builder's obstruction
mode had merged each macro group with its channels into one blockage
and pushed the channels' leaf buffers to the group's edge, and the
lines fed round a macro read up to 0.238 ns late. The tree is now
built without it, and clock loads across a macro row are fed through
a buffer at the way into their side (3cedfc6). On route-23 every loop
group passed and the payload banks read +0.107 ns, 7 ps outside the
schedule, since the ECO had tuned their branch on estimates. The ECO's
last session now tunes the SRAM branches again on the extraction after
the route (f940bf1), and route-24 passes every check. ``signoff/pending``
is empty.

Open on route-24:

- Capture mode is not a signed-off mode (Cockle-DDE Design Review,
  DR-6).
- A delay cell that the ECO adds to an SRAM branch is estimated about
  0.03 ns early (Cockle-DDE Skew Schedule, section 6); on route-24 the
  payload banks ended at +0.079 ns.

The skew schedule missed in route-6, route-10, route-14 to route-16
and route-19 to route-23, each time on a different cause, and is met
on route-24. Electrical rules, missed up to route-19, are met on
route-20 and route-22 to route-24.

CI (``bash .ci/run`` on a clean clone as root with CI=true and an empty
HOME) passed on 9a92c51 in 15 minutes, on 3cedfc6 in 17 minutes, on ef9a5d5 (while two sign-off runs shared the machine), in 21 minutes on c0b0dbf, in 20 minutes on 5b5d509, in 17 minutes on 3060d4e and in 20 minutes on abc45df;
on 34d928d it failed on the floorplan check's chain balance, which
3967f6f fixes.

