.. ------------------------------------------------------------------
.. route_17.rst : kept wires in the ECO and clock branches across macros
.. ------------------------------------------------------------------

=================================================
Kept Wires and Crossed Branches (route-17 to 19)
=================================================

1 Runs
======

route-16 left setup -0.622 ns, hold -0.127 ns, 6 slew and 1
capacitance pins and the loop groups of the skew schedule (up to
+0.296 ns) open (Descriptor Loads and SRAM Branches). These runs take
two causes found in route-16's databases: the ECO's full reroute,
which moved unchanged nets and clock nets, and register-tree branches
that cross a macro twice. All are ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on clean clones.

.. table:: Table 1. Runs

   ========  ===================================================  ======================================
   Run       Checkout                                             Change over route-16
   ========  ===================================================  ======================================
   route-17  clean checkout of c542aec, stages 01 to 11 from      ECO routes only the changed nets;
             route-16's build; brought to 53cf904 before its      the routed design is extracted in a
             ECO ran again                                        session of its own
   route-18  clean checkout of 92490d5, stages 01 to 07 from      As route-17, and clock loads across a
             route-16's build                                     macro handed to a buffer up the line
   route-19  clean checkout of 025f96a, stages 01 to 07 from      As route-18, kept wires copied through
             route-16's build and 08 to 11 from route-18's        the ECO's incremental global routes,
                                                                  and late register leaves moved
   ========  ===================================================  ======================================

Only ``flow/eco.tcl`` and ``mk/flow.mk`` (stage 12) change between
c542aec and 025f96a, and only
``flow/clock_tree.tcl`` and ``flow/clock_balance.tcl`` (stage 08)
between aac5e97 and 92490d5, so every stage stamp of each run is that
of a clean build of its last commit.

2 The ECO's reroute
===================

On route-16 the ECO changed 490 nets and then routed every signal net
again from its guides, because kept wires had stopped the detailed
router (DRT-1010, non-orthogonal wire) on route-1 to route-3. Against
the extraction before the ECO, 58 nets whose pins had not changed came
out more than 0.02 pF heavier, and 1,020 such nets had new guides. One
was the leaf clock net ``clknet_3_7_0_aligner.clk``, 0.299 to
0.462 pF, which made the scan hold path from
``round_byte[0]`` to ``round_byte[6]`` -0.127 ns at the fast corner.

With this build of the router, kept wires do not stop it: on
route-16's routed database, read in a fresh session, with the wires of
66 nets removed, it converged to no violation in five passes (518 s).
The ECO now routes only the nets whose pins changed or moved (c542aec).

route-17's first ECO then stopped with DRT-1010 at an off-track
payload-bank pin (``net1317``, Metal3). The func session had extracted
the routed design before its edits, and the extractor rewrites the
wires that it reads: the same net read before and after
``extract_parasitics`` gave two encodings, the second merged into one
path with its patch rectangles gone. The extraction now runs in a
session of its own (``ECO_MODE=extract``, 53cf904), and route-17's
ECO ran again to the end: 490 nets changed, the detailed route
converged in 14 passes and two antenna rounds (132 and 7 diodes), in
6,883 s.

Its own extraction after the ECO read func setup -2.173 ns (clock-gate
enables of ``remapper.g_slot[4].g_lane[2]``) and hold -0.688 ns, with
57 slew and 10 capacitance pins. The shift session had routed 1,698
nets, not 490: the incremental global route rips up unchanged nets
where the changed ones meet congestion and destroys their wires, 35
clock nets among them. ``clknet_7_81_0_aligner.clk_regs`` went from
0.171 to 0.589 pF and ``clknet_3_7_0_aligner.clk`` from 0.299 to
0.572 pF, and leaf ``clkbuf_leaf_663`` took 1.014 ns. In a trial on
route-17's routed database, 40 buffers in the payload channel took the
wires of 253 further nets that way. route-17's make was stopped during
this ECO (a command that ended route-18's make ended both); the ECO
session itself ran to its end, and sign-off was not run on route-17,
whose result the flow's extraction already shows.

The ECO then held every kept wire apart from its net through each
incremental global route and gave it back after it (0f228b6). With
the 40 buffers of the trial that route took 1 s, but in the ECO of
route-19 it ran on: 30 minutes and GRT-0232 (congestion too high) in
the first attempt, and past six minutes, where route-18's ECO had taken
seconds, in the second, when it was stopped. A copy of every kept wire
is now made before the route and given to each net that lost its wire
in it (2c6d2d6). The copies decode the same as the wires (134 nets
compared), and in route-19's func session the first route took 849
wires, all given back.

3 Branches across macros
========================

On route-16's routed extraction the capture, link-walk and per-flow
groups read up to +0.318 ns. 11 of the 13 leaves more than 0.1 ns late
hang under ``clkbuf_4_8_0_aligner.clk_regs``: four level-7 buffers of
that subtree stood in the payload channel below payload bank 0, with
their leaves above it and their grandparent ``clkbuf_3_4_0`` above it
too, so their wires ran twice round the 785 um bank. Branch
straightening had left them, since every point of the way to their
loads lies in the bank's halo. The other two stand in the member
channel west of RAM2 and are fed from below it.

The clock-tree stage now hands a buffer's buffer loads that lie across
a macro from it to the nearest buffer up its line, three levels at
most and never past a gate, that stands on their side, through a new
buffer at their centre where there are several (92490d5). On route-16's
placement it handed 32 loads from six buffers to ``clkbuf_3_4_0``,
through five new buffers, and removed five buffers left without a load; the lines west of RAM2 have no such buffer.
A first version that let buffers of other lines take the loads handed
some to buffers 1.4 to 2.1 mm away, and was not kept.

Each version was judged at global route: the clock stage and
``clock_repair.tcl`` on route-16's placement, one global route, the
route's estimate written as SPEF and ``scripts/check_skew.tcl`` on
it. On route-16's own tree this read 75 to 80% of the extraction's
lateness (capture +0.246 against +0.318 ns).

.. table:: Table 2. Loop groups, latest deviation from the register mean (ns)

   ==================  =================  =================  =================
   Group               route-16 tree,     92490d5 tree,      route-18, routed
                       global route       global route       extraction
   ==================  =================  =================  =================
   capture             +0.246             +0.248             +0.216
   link walk           +0.239             +0.053             +0.047
   hunt state          -0.006             +0.001             -0.030
   round state         +0.026             +0.026             +0.108
   per-flow state      +0.245             +0.051             +0.051
   skew outside        0.363              0.351              0.415
   insertion           2.767              2.769              2.761
   ==================  =================  =================  =================

route-18's routed extraction before its ECO read setup -0.354 ns
(route-16: -0.791 ns). The capture group's +0.216 ns is the two leaves
west of RAM2.

4 Late leaves in the ECO
========================

The ECO was given a move for such leaves (75b0df1): a register leaf
more than 0.08 ns after the mean on the extraction goes onto the input
net of a leaf of the same tree within 250 um, on the same side of every
macro, whose registers are within 0.04 ns of the mean. On route-18's
routed database it moves 13 leaves, the two west of RAM2 (+0.214 and
+0.211 ns) onto leaves at -0.001 and +0.038 ns. route-18's make was
stopped in its ECO to take this in. The first ECO of route-19 had both
the moves and the held wires, and its global route stalled as above;
the moves were taken out (1f25322) until a func session with the moves
and without the held wires passed its global routes (edits and global
route 224 s) while the held wires without the moves ran on, and then
put back (025f96a).

5 Results
=========

route-19's ECO changed 479 and 8 nets in its func session and moved
13 register leaves; the first incremental global route took 849 wires,
all given back. The detailed route of the 660 nets without a wire
converged in five passes, with two antenna rounds (20 and 3 nets), in
1,451 s (route-17: 6,883 s for 1,698 nets). The sign-off command
returned::

   SIGNOFF FAIL cockle_dde (not signed off): 26 passed; failed: slack;
   open: electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

``slack`` fails only on its pending row ("nothing fails under the
pending row cockle_dde:slack: remove the row"), which is removed, so
electrical is the one sign-off item left open.

.. table:: Table 3. route-16 against route-19 (sign-off command and own checks)

   =============================  ==========================  ==========================
   Figure                         route-16 (aac5e97)          route-19 (025f96a)
   =============================  ==========================  ==========================
   Setup, func, slow              -0.622 ns, 1 endpoint       +0.177 ns (remapper.read_slot[0]
                                                              to eg_data[24])
   Hold, fast, func and shift     -0.127 ns                   +0.039 ns
   Slew pins, slow / fast         6 / --                      2 / 2 (payload-bank A_DIN[50],
                                                              A_DIN[61], A_BIST_DIN[2])
   Capacitance pins               1                           0
   DRC, LVS, antenna              pass                        pass (DRC 2,527 s)
   IR drop, power                 pass, 70.1 mW               VDD 0.26%, VSS 0.16%, 70.0 mW
   SRAMs in the schedule          within 0.070 ns             within 0.091 ns but descriptors
                                                              +0.102 ns
   Loop groups                    capture +0.289, link walk   capture +0.220 (two leaves west
                                  +0.289, flow +0.296 ns      of RAM2), round state +0.116;
                                                              link walk +0.041, flow +0.045 ns
   Insertion, skew outside        2.799 ns, 0.536 ns          2.679 ns, 0.379 ns
   Hold buffers func / shift      0.316% / 0.765%             0.315% / 0.619%
   Scan shift, four-state         pass                        pass
   Floorplan check                18 of 18                    18 of 18, placed utilization
                                                              0.622
   Cell area                      1.199 mm2                   1.197 mm2
   =============================  ==========================  ==========================

The skew figures are ``make check-skew`` on the final database with the
views' extraction. Open after route-19, each in ``signoff/pending``:

* Electrical: the four payload-bank input pins above. Read on
  route-19's final database: ``A_DIN[50]`` and ``A_DIN[61]`` of bank 0
  hang on nets of five and seven loads driven by the ECO's own long-net
  buffers (``long_net31762`` and ``long_net31767``, sg13g2_buf_8), which
  stand at their drivers 485 and 460 um west of the pins; bank 2's
  ``A_BIST_DIN[2]`` is held low by one tie cell 1,300 um away, shared
  with another bank. Neither kind gets a buffer in front of its pin.
* Skew schedule: the two capture leaves west of RAM2 (+0.198 ns on
  their registers; their line stands below RAM2 and every leaf near
  them is late too, so neither the clock stage nor the ECO's leaf move
  finds a driver for them), one round-state register (+0.116 ns) and
  the descriptor SRAM branch (+0.102 ns).
* Capture mode is not a signed-off mode.

CI (``bash .ci/run`` on a clean clone as root with CI=true and an
empty HOME) passed on c0b0dbf in 21 minutes.
