.. ------------------------------------------------------------------
.. sram_antennas.rst : SRAM pin antennas, route-37
.. ------------------------------------------------------------------

=================================
SRAM Pin Antennas (route-37)
=================================

1 Cause
=======

The router's antenna check, and the sign-off command's, read the SRAM
views, which give an input pin's gate area, its own Metal2 and the
ratio of the macro's own wire (up to 82.4 of the limit of 200). A
diode, or a driver's source and drain, protects a gate only from the
layer that joins it to the gate. A driver or tie cell that reaches an
SRAM pin only over Metal4 or Metal5 leaves the pin's lower metal and
the macro's own wire against the gate alone, and the GDS then breaks
the rule where both checks pass (Cockle-DDE Specification, section
8.5; Cockle-DDE Design Review, DR-40).

2 Mend
======

Every SRAM input gets an ``sg13g2_antennanp`` of its own in the first
row in front of its pin, beyond the 40 um halo, and every gate that an
SRAM output drives gets one beside it (``flow/macro_diodes.tcl``). The
diodes are placed in the global-route stage after its last repair and
before the route that the detailed router follows. The ECO's func,
shift and last sessions and the patch stage place one for every SRAM
pin or driven gate on a net whose pins their edits changed, since a
buffer put in front of a pin or gate takes it onto a net of its own.

3 Check
=======

``make antenna-strict`` writes a copy of the kit's antenna deck with
two edits, at run time into the build folder: a layer's metal counts
towards a gate only while no diffusion is joined to the gate on that
layer or below, and no gate is taken as protected as a whole. It runs
the copy on the final GDS, with the SRAMs' own metal and gates, and
``scripts/antenna_report.py`` reads the report: a gate over 220 (the
limit is 200), any item of another antenna rule, an unread item, a
missing report, a deck that stops or times out (two hours) or an edit
that no longer matches the kit's deck fails. ``make signoff`` runs it
beside the sign-off command on four threads.

``make antenna-strict-case`` (in CI) generates a small GDS
(``tests/cases/antenna_faults.py``) with five gates: Metal1 ratios of
800, 210 and 100, one of 800 with a diode on Metal1, and one of 800
whose diode only Metal2 joins. The check must fail the first and the
last, list the 210 as standing and pass the rest. The kit's deck as
it stands passes the last; the edited deck fails it.

4 Layout
========

route-37 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a
working checkout of 91d1784, the RTL of 11c7a65. Stages 01 to 04 came
from the same build folder, built from 31ecc0c, whose inputs to those
stages are the same; stages 05 to 13, the GDS, views and sign-off ran
in this run. Its flow figures are given in Table 1 beside route-36's.

.. table:: Table 1. route-37, flow figures

   ==================================  ==========================  ==========================
   Figure                              route-36                    route-37
   ==================================  ==========================  ==========================
   Starting utilization                0.5387                      0.5387
   Setup at placement                  +0.159 ns                   +0.159 ns
   Diodes placed at global route       none at SRAM pins           2,833 at 2,846 SRAM inputs,
                                                                   447 at 447 driven gates
   Setup at global route, repaired     +0.001 ns                   +0.004 ns
   Router antenna faults after route   0                           0
   ECO func, extracted before          +0.273 ns                   +0.260 ns
   Diodes placed by the ECO            none                        102 at SRAM inputs and 33
                                                                   at driven gates on changed
                                                                   nets
   ECO, extracted after                +0.037 ns, hold +0.061 ns   +0.303 ns, hold +0.070 ns
   Patch stage                         4 clock nets split          no pin over the slew limit,
                                                                   6 clock nets split
   ``sg13g2_antennanp`` in the final   not counted                 3,616, of them 3,415 at SRAM
   database                                                        pins and driven gates
   Placed utilization                  0.620                       0.625
   ==================================  ==========================  ==========================

Of the 3,293 SRAM inputs and driven gates in the final database, 229
have no diode within reach (30 um of the first row in front of an SRAM
pin, 10 um of a gate): legalization took their diodes further in the
dense rows at the west end of the member buffers and beside the
payload banks' capture registers. The strict check passes them.

The sign-off command passes every check:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2391 s
   figures: power_mw=35.657 setup_slack_ns=0.30253 hold_slack_ns=0.055761
            cell_area_um2=1.2116e+06 synth_cells=39688
   SIGNOFF PASS cockle_dde: 29 passed

``make antenna-strict`` on the final GDS, beside the sign-off command:

.. code-block:: text

   strict antenna deck on build/flow/final.gds: exit 0 after 1145 s
   Gates at or over the ratio 200: 0; over 220 (faults): 0; up to 220 (standing): 0;
   items of other rules: 0
   PASS strict antenna check: no gate over 220, 0 standing

The same check on a GDS streamed from the detailed-route database of
route-37 (stage 11) passed in the same way. On a copy of that GDS with
the Activ of ``sg13g2_antennanp`` taken out, so that no placed diode
protects anything, it found 192 gates at or over 200 and failed 162
over 220, 110 of these inside the SRAMs (the gates of the macros' input
pins) and 52 in the rows, where the router's own diodes had stood; the
worst read 814 from Metal3.

The worst setup path is again the scheduler's link walk into the
next-pointer macro, now at +0.303 ns. The diodes added 0.019 mm2 of
cells (1.212 against 1.192 mm2 on route-36) and 0.14 mW of power.

Own checks on the final database: scan shift, four-state, the
hold-buffer share (0.356% func, 0.508% shift) and the floorplan (18 of
18) pass. ``make check-skew`` passes 16 of 19 entries, the same three
as on route-36:

.. code-block:: text

   FAIL loop_flow_state 920 pins, -0.070 to +0.119 ns from 0.0 ns
   FAIL insertion_delay 3.044 ns at axi_slave.read_data[17]$_DFF_PN0_/CLK, limit 3.0 ns
   FAIL skew_outside 0.684 ns over 8470 pins, 2.361 ns at scan_lockup_3_0/GATE_N
        to 3.044 ns at axi_slave.read_data[17]$_DFF_PN0_/CLK, limit 0.6 ns

``signoff/pending`` lists these three with route-37's figures. On
route-37's build, ``check-skew-case``, ``scan-shift-case``,
``hold-share-case``, ``check-floorplan-case``, ``four-state-case`` and
``antenna-strict-case`` each reject their damaged inputs.

5 Not Checked
=============

The strict check reads the top's GDS with the kit's deck as edited
above; no other antenna deck was run. The 229 pins and gates whose
diode stands beyond the reach were not looked at one by one; the
check passes them.
