.. ------------------------------------------------------------------
.. power_recovery.rst : workload power by class and tree sizing
.. ------------------------------------------------------------------

===================================================================
Power Recovery (tree-7 to tree-15, route-25 to route-27, release 1.2)
===================================================================

1 Release 1.1 by Class
======================

Release 1.1 (route-24, f940bf1) passed sign-off at 66.486 mW on the
workload, against a goal of 55 mW. ``make power-breakdown`` reads its
final database with the sign-off's typical extraction and workload
activity (every pin of the netlist named) and splits the power by
class. Its total, 66.416 mW, is within 0.1% of the sign-off figure.
The classes are given in Table 1.

.. table:: Table 1. Release 1.1 on the workload, typical corner

   ==================================  ======  ==========
   Class                               Cells   Power (mW)
   ==================================  ======  ==========
   Clock tree buffers and delay cells  2,438   32.444
   Clock muxes and clock gates         160     0.344
   Register clock pins                 9,330   26.540
   Register data                       9,330   2.233
   Combinational logic                 38,592  1.685
   Repair, port and hold buffers       9,345   2.207
   SRAM macros                         10      0.944
   Leakage                                     0.020
   Total                                       66.416
   ==================================  ======  ==========

The clock tree is 17 levels deep, counted in tree cells from the
clock ports, and 2,118 of its cells are ``sg13g2_buf_16``. Its power
by depth is given in Table 2, and by role in Table 3. A leaf drives
register clock pins only. The gated trees add the many lightly used
cells at depths 12 to 14.

.. table:: Table 2. Release 1.1 clock tree by depth

   =======  =====================  ==================  ==========
   Depth    ``sg13g2_buf_16``      Other cells         Power (mW)
   =======  =====================  ==================  ==========
   1 to 11  105                    41                  2.898
   12       142                    25                  1.388
   13       472                    49                  1.629
   14       399                    46                  1.992
   15       235                    45                  5.683
   16       672                    109                 16.673
   17       93                     5                   2.181
   =======  =====================  ==================  ==========

.. table:: Table 3. Release 1.1 clock tree by role

   ======  ======================  =====  ==========
   Role    Cell                    Cells  Power (mW)
   ======  ======================  =====  ==========
   Leaf    sg13g2_buf_16           1,612  18.954
   Leaf    sg13g2_buf_8            21     0.201
   Upper   sg13g2_buf_16           506    11.251
   Upper   sg13g2_buf_8            275    1.967
   Upper   sg13g2_buf_2            21     0.061
   Upper   sg13g2_dlygate4sd1_1    3      0.009
   ======  ======================  =====  ==========

Of the 9,330 register clock pins, 3,908 (41.9%) are behind one of the
158 clock gates. The gates' enables are high for less than 1% of the
time on 29 gates (1,049 registers), for 1 to 10% on 108 gates (1,824
registers) and for more than 10% on 21 gates (1,035 registers). A
gated register draws almost nothing. An ungated ``sg13g2_sdfrbpq_1``
draws 5.1 uW of internal power (43 fJ a cycle) whether or not its data
changes, so the 5,422 ungated registers account for the whole register
clock class. Their output changes in fewer than 1% of the cycles on
4,332 of them, as Table 4 gives by unit.

.. table:: Table 4. Registers clocked on every cycle, release 1.1

   ==========================  =========  ==============
   Unit                        Registers  Rarely changed
   ==========================  =========  ==============
   Scheduler                   1,585      1,568
   Aligner                     1,339      1,083
   Register file               664        663
   Remapper                    686        386
   Frame store                 384        119
   Flow settings (top level)   272        272
   Transposer                  211        7
   Delineator                  129        99
   Frame writer                113        97
   Descrambler                 23         22
   AXI slave and resets        19         19
   ==========================  =========  ==============

Every SRAM enable is high only in the cycles of an access. On the
workload the duty of each macro's ``A_MEN`` or ``B_MEN`` equals the
sum of its read and write enables' duties: 0.064 against 0.032 and
0.032 on the payload banks, 0.080 and 0.079 on the member buffers'
write and read ports, 0.004 against 0.003 and 0.001 on the descriptor
macro and 0.001 on the next-pointer macro.

2 Gap to the Estimate
=====================

The estimate of 40 mW in the Cockle-DDE Specification, section 9.1,
is set against the measured figures in Table 5. The gated share
(40% estimated, 41.9% built) and the gates' low duty hold. The
estimate took 22 fJ of internal energy a cycle for each register,
where the kit's ``sg13g2_sdfrbpq_1`` draws 43 fJ, and 30% of the pins'
power for the tree, where the tree of ``sg13g2_buf_16`` drew 122% of
it. The SRAM figure assumed an access every cycle, and the workload's
accesses take 3 to 8% of the cycles.

.. table:: Table 5. Estimate against release 1.1

   ===========================  =============  ==============
   Part                         Estimate (mW)  Measured (mW)
   ===========================  =============  ==============
   SRAM accesses                6.3            0.9
   Clock pins and tree          28.0           59.3
   Register data and logic      5.6            6.1
   Leakage                      < 0.1          0.02
   Total                        40             66.4
   ===========================  =============  ==============

The specification's estimate is corrected from these figures.

3 Tree Sizing Trials
====================

The trials of Table 6 each rebuild the clock-tree stage on release
1.1's placement (four threads) and are judged by the power estimate of
``make power-breakdown`` on the stage's database, with placement
parasitics and release 1.1's workload activity. At the same stage
release 1.1 reads 65.932 mW.

.. table:: Table 6. Clock-tree trials, estimate after the tree

   ========  ===============================================  ==========  =======  ==========
   Trial     Tree                                             Tree (mW)   Delay    Total (mW)
                                                                          cells
   ========  ===============================================  ==========  =======  ==========
   tree-7    Builder's segments ``sg13g2_buf_8``, leaves      33.460      2,253    66.801
             ``sg13g2_buf_4``
   tree-8    Segments ``sg13g2_buf_16``, leaves               41.274      3,257    74.620
             ``sg13g2_buf_4``
   tree-9    Segments ``sg13g2_buf_16``, leaves               30.970      1,314    64.494
             ``sg13g2_buf_8``
   tree-10   As tree-9, leaves then resized one step a        29.825      1,259    63.295
             round towards the register mean
   tree-11   Tree of ``sg13g2_buf_16``, each leaf sized to    19.379      524      52.367
             the register mean plus 130 ps, slew 0.20 ns
   tree-12   As tree-11, upper levels sized one level at a    --          --       --
             time from the deepest
   tree-13   Leaves sized to the mean plus 50 ps, slew        20.477      287      53.671
             0.18 ns, no ``sg13g2_buf_2`` beyond 150 um
   tree-14   As tree-13, with the buffers above the leaves    19.866      386      53.048
             sized
   tree-15   As tree-14, with ``sg13g2_buf_2`` leaf-balance   18.704      395      51.884
             cells within 150 um of the driver
   ========  ===============================================  ==========  =======  ==========

The tree builder balances its tree with the cell it is given. Built of
smaller cells (tree-7 to tree-9) the tree came out unbalanced, with
arrivals from 1.80 to 2.59 ns in tree-7, and the leaf balance added
up to 3,257 delay cells, which cost more than the smaller buffers
saved. Resizing the leaves towards the mean one step a round (tree-10)
kept most of them at ``sg13g2_buf_8``. Sizing each leaf of the
balanced ``sg13g2_buf_16`` tree to a common target (tree-11) took
1,535 of them to ``sg13g2_buf_2`` and cut the tree from 32.3 to 19.4
mW. In tree-12 the levels above were sized one at a time from the
deepest, each against at most sixteen leaves below it and then against
every leaf reached through buffers. Registers behind the clock gates
were not all reached, and after the sizing the registers spread from
1.83 to 2.74 ns, so that the leaf balance delayed 793 nets in its
first round. The level is now limited to the buffers that drive only
leaves (tree-14).

Sizing the buffers that drive only leaves (tree-14) took 123 of them
to ``sg13g2_buf_4`` and 133 to ``sg13g2_buf_8``, and the upper
``sg13g2_buf_16`` from 9.4 to 6.7 mW, but the leaf balance then added
99 more delay cells of ``sg13g2_buf_8``. With ``sg13g2_buf_2`` as the
delay cell in front of a leaf within 150 um of its driver (tree-15)
the delay cells draw 0.6 mW where they drew 2.1 mW.

The design review of the change (Cockle-DDE Design Review, section 3)
moved tree-11's target from 130 ps after the mean to 50 ps, so that no
loop group can leave its window at the sizing, lowered the slew limit
from 0.20 to 0.18 ns at the slow corner, and kept the
``sg13g2_buf_2`` off leaves more than 150 um from their driver
(tree-13). tree-13 at global route reads 54.340 mW, setup -0.295 ns
after repair (release 1.1: -0.401 ns), hold +0.080 ns, and every entry
of the skew schedule within its limit: payload banks +0.060 to +0.063
ns, loop groups -0.074 to +0.083 ns, insertion 2.801 ns and skew
outside 0.381 ns.

Table 7 compares the three last trials at global route, with the
repair of that stage done, against release 1.1's route. The worst
register clock slew is at the typical corner on the same estimates.

.. table:: Table 7. Trials at global route

   ============================  ============  ============  ============  ============
   Figure                        route-24      tree-13       tree-14       tree-15
   ============================  ============  ============  ============  ============
   Power estimate (mW)           --            54.340        53.689        52.540
   Setup WNS after repair (ns)   -0.401        -0.295        -0.294        -0.312
   Hold WNS (ns)                 +0.058        +0.080        +0.075        +0.070
   Payload banks (ns)            +0.181 to     +0.060 to     +0.058 to     +0.050 to
                                 +0.186        +0.063        +0.064        +0.061
   Loop groups (ns)              -0.067 to     -0.074 to     -0.058 to     -0.059 to
                                 +0.094        +0.083        +0.077        +0.099
   Insertion delay (ns)          2.665 (final) 2.801         2.804         2.805
   Skew outside (ns)             0.338 (final) 0.381         0.383         0.363
   Register clock slew, typical  0.063         --            --            0.114
   (ns)
   ============================  ============  ============  ============  ============

tree-15's scheduler state reaches +0.099 ns, 1 ps inside the window,
on the estimates of global route. The ECO moves or resizes a leaf more
than 0.08 ns after the mean on the extraction after the route, and a
leaf that the sizing made smaller gets its ``sg13g2_buf_16`` back in
place. tree-15 is the flow of the release-candidate run.

4 Release-candidate Run (route-25)
==================================

route-25 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 0e1e603 with an empty build folder. It took 2 h 50 min,
and its flow up to global route repeats tree-15 figure for figure. The
sign-off command passes and the power goal is met:

.. code-block:: text

   SIGNOFF PASS cockle_dde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   power_mw 52.371   clock_power_mw 19.073   sequential_power_mw 28.387   combinational_power_mw 3.948

Every own check passes but the skew schedule, whose loop groups miss
their window of 0.1 ns by up to 17 ps:

.. code-block:: text

   FAIL loop_capture 431 pins, -0.082 to +0.109 ns from 0.0 ns
   FAIL loop_flow_state 920 pins, -0.052 to +0.117 ns from 0.0 ns
   PASS insertion_delay 2.715 ns at axi_slave.read_data[18]$_DFF_PN0_/CLK, limit 3.0 ns
   PASS skew_outside 0.396 ns over 7926 pins, 2.319 ns at scan_lockup_3_0/GATE_N to 2.715 ns at axi_slave.read_data[18]$_DFF_PN0_/CLK, limit 0.6 ns

The late scheduler registers (head, tail, due and served flow) hang on
leaves that the tree stage had sized to ``sg13g2_buf_8`` and put
behind a ``sg13g2_buf_2`` leaf-balance cell. On the extraction after
the route they read +0.082 to +0.094 ns, and the ECO gave each its
``sg13g2_buf_16`` back in place, as the review's case DR-25 asked.
The small delay cell in front then drove twice the input capacitance,
and the leaves came out later still, at up to +0.117 ns. Of the 35
leaves that the ECO resized, 30 stood behind a leaf-balance cell, 27
of them a ``sg13g2_buf_2``, among them the gated remapper leaves that
now read up to +0.143 ns, inside the skew outside the schedule. 89801fe
takes a leaf-balance cell that drives a late leaf alone out of the
tree before any resize or move. Its run (route-26) repeats route-25's
stages up to the detailed route, which 89801fe does not change, and
had not finished when this record was written.

Table 8 gives the power by class before and after, each from ``make
power-breakdown`` on the run's final database with the sign-off's own
typical extraction and workload activity.

.. table:: Table 8. Power by class, release 1.1 and route-25

   ==================================  ==========  ==========  ==========
   Class                               route-24    route-25    Change
                                       (mW)        (mW)        (mW)
   ==================================  ==========  ==========  ==========
   Clock tree buffers and delay cells  32.444      18.740      -13.704
   Clock muxes and clock gates         0.344       0.332       -0.012
   Register clock pins                 26.540      26.156      -0.384
   Register data                       2.233       2.248       +0.015
   Combinational logic                 1.685       1.680       -0.005
   Repair, port and hold buffers       2.207       2.187       -0.020
   SRAM macros                         0.944       0.944       0
   Leakage                             0.020       0.018       -0.002
   Total                               66.416      52.304      -14.112
   Sign-off's power check              66.486      52.371      -14.115
   ==================================  ==========  ==========  ==========

The other figures of route-25 against route-24 are given in Table 9.

.. table:: Table 9. Sign-off and own checks, route-24 and route-25

   ==============================  ==================  ==================
   Figure                          route-24            route-25
   ==============================  ==================  ==================
   Setup WNS, func slow (ns)       +0.418              +0.484
   Hold WNS, worst (ns)            +0.025 (shift)      +0.067 (shift)
   Clock slew, typical (ps)        60                  117
   Port skew, func core_clk (ns)   0.077               0.083
   IR drop, VDD                    0.089%              0.069%
   Hold share, func and shift      0.264%, 0.374%      0.357%, 0.294%
   SRAM arrivals (ns)              -0.030 to +0.080    -0.028 to +0.017
   Loop groups (ns)                -0.081 to +0.085    -0.082 to +0.117
   Insertion delay (ns)            2.665               2.715
   Skew outside (ns)               0.338               0.396
   Egress rate (Mb/s)              1213.2              1213.2
   ==============================  ==================  ==================

The clock slew at the typical corner rose from 60 to 117 ps with the
small leaves, against the limit of 150 ps. The worst func setup path now runs
from the remapper's ``read_buffer[0]`` to ``eg_data[5]`` (+0.484 ns)
and still passes eight ``sg13g2_buf_1`` repair buffers in series, as
release 1.1's did. The data path was not changed: the repair, port and
hold buffers draw 2.2 mW, and the path keeps its margin.

5 Leaf Repairs in the ECO (route-26)
====================================

route-26 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 89801fe, with stages 01 to 11 copied from route-25's build,
whose input hashes they share, since 89801fe changes only the ECO. The
ECO took out the leaf-balance cells in front of 30 late leaves and
resized 5. The sign-off command passes at 52.266 mW, and the scheduler
state is back inside its window, but the capture registers are now
further out:

.. code-block:: text

   SIGNOFF PASS cockle_dde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL loop_capture 431 pins, -0.082 to +0.165 ns from 0.0 ns
   PASS loop_flow_state 920 pins, -0.050 to +0.073 ns from 0.0 ns

The late capture registers (``frame_store.line_data`` and the
remapper's ``decide_valid``) hang on two leaves that the tree stage
sized to ``sg13g2_buf_4`` behind a way in (step 8 of the skew
schedule's construction) that the sizing of the buffers above the
leaves had taken to ``sg13g2_buf_8``. The extraction after the route
read them at +0.145 and +0.121 ns, where the estimate had them on the
mean. The ECO gave the two leaves their ``sg13g2_buf_16`` back, which
doubled the load on the small way in, and they ended at +0.165 ns. On
route-25 the same two leaves, resized the same way, ended at +0.109
ns. route-26 differs from it by the 30 delay cells taken out, which
moved the mean 2 ps earlier, and the rest of the 0.056 ns was not
traced. d1a0840
keeps the ways in at ``sg13g2_buf_16`` in the tree stage, and has the
ECO give a sized-down driver above a late leaf its ``sg13g2_buf_16``
back before it resizes the leaf. It has not run as a whole flow.

The ECO part of that change was tried on a copy of route-25's routed
database (trial eco-27, the ECO stage of d1a0840 run by hand in the
working build, judged by ``scripts/check_skew.tcl`` on the ECO's own
slow-corner extraction after its last route). The way in went back to
``sg13g2_buf_16``, the leaf stayed ``sg13g2_buf_4``, and the capture
registers came to +0.123 ns, with every other entry passing and no
router or antenna violation left:

.. code-block:: text

   Late leaf clkbuf_leaf_659_aligner.clk_regs             +0.145 ns, its driver clock_way_in30096 resized from sg13g2_buf_8 to sg13g2_buf_16
   FAIL loop_capture 431 pins, -0.080 to +0.123 ns from 0.0 ns
   PASS loop_flow_state 920 pins, -0.049 to +0.068 ns from 0.0 ns

The ECO now restores the driver and the leaf together (3cc7ef4). The
same trial with that ECO (eco-28) passes every entry of the schedule
on its own extraction, with setup +0.315 ns and hold +0.076 ns there
and no router or antenna violation left:

.. code-block:: text

   Late leaf clkbuf_leaf_659_aligner.clk_regs             +0.145 ns, its driver clock_way_in30096 resized from sg13g2_buf_8 to sg13g2_buf_16
   Late leaf clkbuf_leaf_659_aligner.clk_regs             +0.145 ns, sg13g2_buf_4 resized to sg13g2_buf_16
   PASS loop_capture 431 pins, -0.081 to +0.073 ns from 0.0 ns
   PASS loop_flow_state 920 pins, -0.051 to +0.069 ns from 0.0 ns
   19 passed, 0 failed

The trials read the ECO's extraction, not the sign-off's, and went
through no sign-off run. In the flow of 3cc7ef4 the tree stage also
keeps the ways in at ``sg13g2_buf_16``, so the leaves behind them are
sized against a strong driver from the start, and its whole run has
still to be made.

Setup is +0.461 ns, hold +0.039 ns, the clock slew 118 ps and the drop
0.069% on route-26.

6 Release Run (route-27)
=======================

route-27 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of 0c11a65 with an empty build folder, the flow of 3cc7ef4
and the records that followed it. It took 2 h 24 min. The sign-off
command passes, the power goal is met and every own check passes:

.. code-block:: text

   SIGNOFF PASS cockle_dde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   power_mw 52.41   clock_power_mw 19.113   sequential_power_mw 28.392   combinational_power_mw 3.942
   PASS loop_capture 431 pins, -0.079 to +0.062 ns from 0.0 ns
   PASS loop_flow_state 920 pins, -0.045 to +0.060 ns from 0.0 ns
   PASS insertion_delay 2.685 ns at axi_slave.read_data[18]$_DFF_PN0_/CLK, limit 3.0 ns
   PASS skew_outside 0.371 ns over 7926 pins, 2.314 ns at scan_lockup_3_0/GATE_N to 2.685 ns at axi_slave.read_data[18]$_DFF_PN0_/CLK, limit 0.6 ns
   19 passed, 0 failed

``signoff run signoff/cockle_dde.toml --release`` on route-27's build,
from a checkout of f4070a4 (the commit that records route-27, whose
design files are those of 0c11a65) with the locked files beside it,
took 16 minutes and reads:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cockle_dde: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is this run.

With the ways in kept at ``sg13g2_buf_16`` in the tree stage, the
extraction after the route found 55 late leaves. The ECO took the
leaf-balance cell out in front of 19 of them, gave three sized-down
drivers and three leaves their ``sg13g2_buf_16`` back, and left the
rest in place where no leaf on the mean lay within 250 um; none of the
capture leaves behind a way in was late. Table 10 gives the power by
class of release 1.1 and of route-27, the run of release 1.2, each
from ``make power-breakdown`` on the run's final database with the
sign-off's typical extraction and workload activity.

.. table:: Table 10. Power by class, release 1.1 (route-24) and release 1.2 (route-27)

   ==================================  ==========  ==========  ==========
   Class                               route-24    route-27    Change
                                       (mW)        (mW)        (mW)
   ==================================  ==========  ==========  ==========
   Clock tree buffers and delay cells  32.444      18.780      -13.664
   Clock muxes and clock gates         0.344       0.332       -0.012
   Register clock pins                 26.540      26.155      -0.385
   Register data                       2.233       2.254       +0.021
   Combinational logic                 1.685       1.683       -0.002
   Repair, port and hold buffers       2.207       2.178       -0.029
   SRAM macros                         0.944       0.944       0
   Leakage                             0.020       0.018       -0.002
   Total                               66.416      52.343      -14.073
   Sign-off's power check              66.486      52.410      -14.076
   ==================================  ==========  ==========  ==========

The tree of route-27 holds 402 ``sg13g2_buf_16`` (8.26 mW), 479
``sg13g2_buf_8`` (4.71 mW), 437 ``sg13g2_buf_4`` (1.71 mW), 1,240
``sg13g2_buf_2`` (4.09 mW) and three ``sg13g2_dlygate4sd1_1``. Its
1,630 leaves draw 9.09 mW and the 931 cells above them 9.69 mW, of
which the 267 upper ``sg13g2_buf_16`` draw 7.33 mW. The clock gates
are those of release 1.1: 3,908 of 9,330 register clock pins (41.9%)
behind 158 gates. The other figures are given in Table 11.

.. table:: Table 11. Sign-off and own checks, route-24, route-25 and route-27

   ==============================  ==================  ==================  ==================
   Figure                          route-24            route-25            route-27
   ==============================  ==================  ==================  ==================
   Setup WNS, func slow (ns)       +0.418              +0.484              +0.266
   Hold WNS, worst (ns)            +0.025 (shift)      +0.067 (shift)      +0.063 (shift)
   Clock slew, typical (ps)        60                  117                 116
   Port skew, func core_clk (ns)   0.077               0.083               0.096
   IR drop, VDD                    0.089%              0.069%              0.071% (0.85 mV)
   Hold share, func and shift      0.264%, 0.374%      0.357%, 0.294%      0.337%, 0.312%
   SRAM arrivals (ns)              -0.030 to +0.080    -0.028 to +0.017    -0.035 to +0.029
   Loop groups (ns)                -0.081 to +0.085    -0.082 to +0.117    -0.079 to +0.062
   Insertion delay (ns)            2.665               2.715               2.685
   Skew outside (ns)               0.338               0.396               0.371
   Egress rate (Mb/s)              1213.2              1213.2              1213.2
   ==============================  ==================  ==================  ==================

The worst func setup path of route-27 is no longer the egress path.
It runs from the remapper's ``round_complete[1]`` to the enable of
the clock gate of ``g_slot[2].g_lane[0].g_buffer[1]`` (+0.266 ns),
and its last cell, an ``sg13g2_o21ai_1``, drives 146 fF at 2.18 ns of
slew into the gate: within the kit's limits, but a select whose load
the repair left on a small cell, as on the egress path of route-24 and
route-25. The data path was not changed.

7 Not Done
==========

The 5,422 registers clocked on every cycle draw 26.2 mW, half of the
block's power, and 4,332 of them change in fewer than 1% of the cycles
(Table 4). Clock gates in front of the rarely loaded banks of the
scheduler, the register file, the aligner and the flow settings would
recover most of it. That is an RTL change with a new review, bench,
equivalence, mutants, coverage, four-state and scan runs, and it was
not made, since the sized tree meets the goal. The upper levels of the
tree above the leaves' drivers keep their ``sg13g2_buf_16`` (251
cells, 7.0 mW on route-25; 267 cells, 7.3 mW on route-27). The select
that ends the worst func setup path of route-27 and the eight
``sg13g2_buf_1`` of the egress path were not rebuilt.
