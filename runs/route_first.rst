.. ------------------------------------------------------------------
.. route_first.rst : first routed pass and its sign-off run
.. ------------------------------------------------------------------

================================
First Routed Pass (route-1)
================================

1 Run
=====

route-1 took the flow of commit bbf6a98 through the clock tree,
repair, global and detailed routing on the RTL of place-4. It was read
by ``signoff run --only gatesim,logic,timing,layout,decks`` to find
every class of fault before the run from a clean checkout.

.. table:: Table 1. route-1 by stage

   ==================  ===================================================
   Stage               Result
   ==================  ===================================================
   Clock repair        setup WNS +0.025 ns, hold +0.031 ns (estimated),
                       649 hold buffers
   Global route        no overflow; Metal2 47%, Metal3 60%, Metal4 14%,
                       Metal5 28% of resources; 6.18 m of wire
   Global route repair setup WNS -0.255 ns, hold +0.020 ns (estimated)
   Detailed route      0 violations after the last iteration, 63,169 cells
                       with fill; 53 nets over the antenna ratio
   ==================  ===================================================

2 Faults found
==============

**Scan-out gates lost scan_en.** The scan shift check traced the
placed netlist and found every scan-out gate driven by its chain end
and a tie cell, so ``scan_out`` was 0 in every mode. The stitch took
the gate input whose net was not the ``scan_en`` port net as the tied
one, but ``scan_en`` reaches the gates through a port buffer, so both
inputs qualified and the last (``scan_en``) was replaced. The stitch
now finds the tied input by its tie-low driver.

**A net and a cell of one name.** Each SRAM clock repeater and its
output net were both named ``sram_clock_GROUP_N``. Yosys refused the
final netlist, which stopped the rtl, structure, crossings, equiv,
gatesim, power and ir checks:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_member_0' because a signal with
   the same name was already created

**Extracted loads far above the estimates.** Sign-off read setup WNS
-2.840 ns at the slow corner (72 endpoints), where the flow had read
-0.255 ns at global route. The worst paths run from the transposer's
lane registers, whose nets route round the member-buffer SRAM rows:
one 3-pin net with a 467 um bounding box had 0.42 pF extracted against
0.1 pF estimated.

.. code-block:: text

   Fanout   Cap      Slew     Delay     Time   Description
        5  213.4051  1.1010   1.1110    3.7879 v transposer.lane_member[6]$_DFF_PN0_/Q
        2  419.7266  2.6476   2.0247    7.4361 ^ place22722/X (sg13g2_buf_1)
        1  120.1010  1.6545   1.3412   10.8863 v _135293_/Y (sg13g2_nand3_1)
                                       -2.8395   slack (VIOLATED)

The same loads gave 118 slew and 107 capacitance faults at the slow
corner (worst a payload bank's ``A_REN`` at 2.53 ns) and clock slew of
up to 0.73 ns at the typical corner on 57 transposer clock pins.

**Fanout of gated-tree roots.** The tree builder left ten gated-tree
roots driving 16 or 32 buffers, over the kit's limit of 8.

**Antennas.** 53 nets broke the antenna rule after detailed routing.

3 Fixes
=======

.. table:: Table 2. Fixes after route-1

   ==================================  ==========================================  ===========
   Fault                               Fix                                         Commit
   ==================================  ==========================================  ===========
   Scan-out gates                      tied input found by its driver              a59700e
   Fanout of gated-tree roots          loads split into groups of 8                2674e98
   Antennas                            up to three rounds of diodes and routing    a6ef557
                                       (53 to 1 in one round on route-1)
   Net and cell of one name            branch nets named apart                     93287c7
   Extracted loads                     ECO stage on the routed design's own        ef07a37
                                       extraction, then every net routed again
   ==================================  ==========================================  ===========

4 What passed
=============

LVS matched the layout to the final netlist with the SRAMs as black
boxes, the router's own check found no violation, and the size, macro,
grid and sdc checks passed. DRC and the whole function group were not
read on route-1.
