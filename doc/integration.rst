.. ------------------------------------------------------------------
.. integration.rst : what the chip needs to place cockle_dde
.. ------------------------------------------------------------------

=============================
Cockle-DDE Integration Notes
=============================

1 Block
=======

``cockle_dde`` is one flat hard block in IHP SG13G2, placed four times
on the tester chip, two per STS-48 port, each between a framer to the
west and a mapper to the east. It is built at ``FLOWS`` of 8 and holds
ten SRAM macros. The die is 2884.32 um by 1455.30 um, and the core of
2864.16 um by 1432.62 um has its south-west corner at (10.08, 11.34)
um. Every position in these notes is given in um from the die's
south-west corner, as in the Cockle-DDE Pin Table.

Signals route on Metal1 to Metal5, the grid uses Metal5 and TopMetal1,
and the supply pins are TopMetal1 straps. The abstract obstructs
Metal1 to TopMetal1 over the whole block, so the chip can route over
it on TopMetal2 only. Ports, protocols and registers are given in the
Cockle-DDE Interface.

Run figures in these notes come from route-27, the run of release
1.2, which is ``make signoff`` on a clean checkout of 0c11a65 with an
empty build folder (Cockle-DDE Flow Runs, Power Recovery).

2 Clocks
========

The block takes the clocks of Table 1. core_clk and cfg_clk must come
from one source, with cfg_clk divided by two in the chip clock unit
and its rising edges aligned with those of core_clk. The block times
them as related clocks and has no synchronizer between them. The chip
must therefore match their arrivals at the block pins, because any
skew between them falls on the clock uncertainty of 0.05 ns for hold
and 0.25 ns for setup.

.. table:: Table 1. Clocks at the block pins

   ==========  =========  ===========================================  ================
   Clock       Period     Source                                       Modes
   ==========  =========  ===========================================  ================
   core_clk    8.51 ns    Chip clock unit                              func, capture
   cfg_clk     17.02 ns   core_clk divided by two, rising edges        func, capture
                          aligned
   scan_clk    40 ns      Test controller, asynchronous to both        shift
   ==========  =========  ===========================================  ================

The specification's limit on insertion delay is 3.0 ns at the slow
corner, and route-27 reads 2.685 ns. The Liberty views carry the
latency of core_clk and cfg_clk as clock tree paths, against which
the chip can balance the clocks of the neighbours. The SRAM clock pins
run 1.2 ns ahead of the registers inside the block, which needs
nothing from the chip.

3 Scan Capture
==============

core_clk and cfg_clk each pass through a clock mux
(``sg13g2_mux2_2``) in front of their trees. scan_en is the select,
and scan_clk is the other input, so in scan shift scan_clk clocks every
register. Capture uses the functional clocks. A mux switches cleanly
only if both of its inputs are low when scan_en changes, so the chip
clock unit and the test controller must keep to the sequence of
Table 2. ``test_mode`` stays 1 and both resets stay 1 throughout scan.

.. table:: Table 2. Capture sequence

   ====  ==================================================================  =================
   Step  Requirement                                                         Time
   ====  ==================================================================  =================
   1     scan_clk, core_clk and cfg_clk low before scan_en falls             At least 20 ns
   2     All three clocks kept low after scan_en falls                       At least 40 ns
   3     Capture pulses on core_clk, with cfg_clk rising together with the   Period at least
         first core_clk pulse and every second one after it                  8.51 ns
   4     core_clk and cfg_clk low after the last capture pulse, before       At least 20 ns
         scan_en rises
   5     All three clocks kept low after scan_en rises, before the first     At least 40 ns
         shift pulse
   ====  ==================================================================  =================

The 40 ns of steps 2 and 5 cover the distribution of scan_en to the
two muxes, the clock gates and every scan flop. The flow repairs
scan_en against scan_clk with the 16 ns input budget of section 6,
which leaves the tree 24 ns. Sign-off holds scan_en constant by case
analysis in both modes, and the delay of the tree is not a signed-off
figure. The chip must treat scan_en and test_mode as static
in functional operation and hold both at 0.

4 Resets
========

core_rst_n and cfg_rst_n are active low and may be asserted
asynchronously. Each is released through a two-stage synchronizer on
its own clock, followed by a copy that is asserted and released on a
clock edge. The minimum lengths and the first edge at which the block
takes a transfer are given in Table 3. Both clocks must run during
either reset, because the reset of one domain is seen and answered by
the other.

.. table:: Table 3. Resets

   ==========  ========  ================================  =================================
   Reset       Clock     Minimum low time                  First transfer after release
   ==========  ========  ================================  =================================
   core_rst_n  core_clk  16 core_clk cycles (136 ns),      Ingress words and slot requests
                         alone or with cfg_rst_n           from the third rising core_clk
                                                           edge, eg_valid 0 until then
   cfg_rst_n   cfg_clk   8 cfg_clk cycles (136 ns),        AXI4-Lite from the third rising
                         alone or with core_rst_n          cfg_clk edge, ready and valid
                                                           outputs 0 until then
   ==========  ========  ================================  =================================

Either reset may be asserted at any time, also during traffic or a
register transfer, with the outcome given in the Cockle-DDE Interface,
section 8.2. A cfg reset leaves traffic and the configuration
untouched. While ``test_mode`` is 1 the synchronizers are bypassed and
the reset pins act on the registers directly, which is why they must
stay 1 in scan. The path from each reset pin to its synchronizer is
bounded inside the block at 4.0 ns and has no hold requirement. The
chip needs no timing relation between a reset and the clocks.

5 Pins and Supplies
===================

5.1 Signal pins
---------------

The signal pins lie on three sides as given in Table 4. The side,
layer and position of each pin are given in the Cockle-DDE Pin Table,
section 2, which is generated from the final routed database. Pins are
placed with the floorplan and are not moved by later stages.

.. table:: Table 4. Pin sides

   ==========================================  =====  ======  =====
   Pins                                        Side   Layer   Count
   ==========================================  =====  ======  =====
   in_valid, in_member, in_mfi, in_sq,         West   Metal3  56
   in_data
   slot_valid, slot_member, eg_valid,          East   Metal3  37
   eg_data
   s_axi_*                                     South  Metal2  106
   core_clk, cfg_clk, scan_clk, core_rst_n,    South  Metal2  23
   cfg_rst_n, test_mode, scan_en, scan_in,
   scan_out
   ==========================================  =====  ======  =====

Pin placement orders the pins by wire length, so a bus is not in bit
order along its edge. The scan inputs and the 13 AXI4-Lite
inputs that the register map leaves unread (``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:24]``, ``s_axi_wstrb[3]``)
sit together at the west end of the south pin region, about 950 um
from the other south pins. The unread inputs have no load inside the
block and may be left open or joined to the bus. ``s_axi_bresp[0]``
and ``s_axi_rresp[0]`` are always 0, since the slave answers OKAY or
SLVERR only.

5.2 Supply pins and feed points
-------------------------------

VDD and VSS are brought out as vertical TopMetal1 straps, 4.0 um wide,
one of each net every 100 um. The VSS straps are centred at x = 30.08
+ 100 k um and the VDD straps half a pitch east of them, at x = 80.08
+ 100 k um, and each runs the full height of the core. The straps are
listed in the Cockle-DDE Pin Table, section 3.

The chip feeds each strap from TopMetal2 at the points of Table 5,
where k counts the straps of a net from the west and j runs from 0
to 6. A chip TopMetal2 strap of each net running west to east at those
heights meets all straps of its net, and the straps of the two nets
alternate 100 um apart. Each point needs a TopVia2 array that covers
the full strap width and at least 4 um of its length, which is the
source area that the IR analysis assumes.

.. table:: Table 5. Feed points

   ====  ======  ==================  ================  =======
   Net   Straps  x (um)              y (um)            Points
   ====  ======  ==================  ================  =======
   VDD   28      80.08 + 100 k       111.34 + 200 j    196
   VSS   29      30.08 + 100 k       211.34 + 200 j    203
   ====  ======  ==================  ================  =======

These points are the sources of the sign-off IR analysis and are
listed in the power table of the sign-off configuration. The
grid script writes them from the straps it builds, and ``make
power-sources`` copies them into the configuration. Any change of the
pattern must be made there before the IR check is run again.

5.3 Share of the IR limit
-------------------------

The specification's limit of 3% per rail (36 mV at 1.20 V) is the
block's share of the supply drop, counted from the feed points of
Table 5. The drop of the chip grid from the pads to those points adds
to that of the block, and the chip budget must leave the block its
3%. In route-27 the block drops 0.85 mV (0.071%) on
VDD and 0.81 mV (0.068%) on VSS at the workload's 52.4 mW.

6 Port Budgets
==============

The port budgets are given in Table 6. A budget is the part of the
period that lies outside the block. For an input it runs from the
clock edge to the input being valid at the pin, and for an output from
the pin to the capturing register, its setup included. The block uses
the rest of the period, setup uncertainty included. Budgets count
from the mean clock arrival at the registers of the block, so any
clock skew between a neighbour and the block falls in the neighbour's
share.

.. table:: Table 6. Port budgets

   ===============  ===============  ======  ========  ==========  ===========  ===========
   Interface        Ports            Side    Clock     Direction   Budget (ns)  Block (ns)
   ===============  ===============  ======  ========  ==========  ===========  ===========
   Ingress          in_*             West    core_clk  in          3.8          4.71
   Slot requests    slot_*           East    core_clk  in          4.3          4.21
   Egress           eg_*             East    core_clk  out         3.4          5.11
   AXI4-Lite        s_axi_*          South   cfg_clk   in and out  9.0          8.02
   Scan shift       all data ports   All     scan_clk  in and out  16.0         24.0
   ===============  ===============  ======  ========  ==========  ===========  ===========

Every budget has a minimum of 0 ns. An input must therefore not change
before that clock edge, and a neighbour that captures an output must
need no hold time after it. Each input is expected to be driven like
an ``sg13g2_buf_2`` and each output to see no more than 20 fF. Each
data port is buffered beside its pin. In scan shift the clock, reset, test_mode and scan_en
pins are excluded from the budget. route-27 passes the port-budget
checks.

7 Test Pins and SRAM BIST
=========================

The test pins and their values in each mode are given in Table 7.

.. table:: Table 7. Test pins

   ==============  =====  ====  =====  =======  ==============================================
   Pin             Dir    func  shift  capture  Function
   ==============  =====  ====  =====  =======  ==============================================
   test_mode       in     0     1      1        Bypasses the reset synchronizers
   scan_en         in     0     1      0        Selects scan_clk at the clock muxes, shift
                                                path at every scan flop, test enable at every
                                                clock gate
   scan_clk        in     any   Runs   0        Shift clock
   scan_in[7:0]    in     any   Data   any      Chain inputs
   scan_out[7:0]   out    0     Data   0        Chain outputs, each an AND with scan_en
   ==============  =====  ====  =====  =======  ==============================================

The SRAM macros have no test access at the block pins. Each wrapper
ties the macro's BIST inputs to 0, which selects the functional
inputs, and its delay select to 1, as given in Table 8. The macros are
therefore tested only through the functional ports, and no scan chain
passes through them.

.. table:: Table 8. SRAM test pins

   ================================  =====  =================================================  ============
   Macro                             Count  Tied to 0                                          Tied to 1
   ================================  =====  =================================================  ============
   RM_IHPSG13_2P_512x32_c2_bm_bist   4      A_BIST_* and B_BIST_* (CLK, EN, MEN, WEN, REN,     A_DLY, B_DLY
                                            ADDR, DIN, BM)
   RM_IHPSG13_2P_256x16_c2_bm_bist   1      A_BIST_* and B_BIST_* (CLK, EN, MEN, WEN, REN,     A_DLY, B_DLY
                                            ADDR, DIN, BM)
   RM_IHPSG13_1P_512x64_c2_bm_bist   4      A_BIST_* (CLK, EN, MEN, WEN, REN, ADDR, DIN, BM)   A_DLY
   RM_IHPSG13_1P_256x64_c2_bm_bist   1      A_BIST_* (CLK, EN, MEN, WEN, REN, ADDR, DIN, BM)   A_DLY
   ================================  =====  =================================================  ============

8 Scan Chains
=============

Every register is a scan flop, in eight chains. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and no chain inverts. The flops are
cut by placement into eight stripes of equal count from west to east,
and each stripe is walked north and back south, so that both ends lie
near the south edge. A chain that holds flops of both trees takes the
flops of its larger tree first and passes through a lockup latch
(``sg13g2_dllrq_1``) to those of the other. The latch is open while the
launching flop's clock is low. The reset synchronizer stages lead
their run, and no chain ends on one. The chains of route-27 are given
in Table 9.

.. table:: Table 9. Scan chains of route-27

   =====  ============  =============  =====  ==============  ==================
   Chain  Input         Output         Flops  Lockup latches  Clock trees
   =====  ============  =============  =====  ==============  ==================
   0      scan_in[0]    scan_out[0]    1166   0               core_clk
   1      scan_in[1]    scan_out[1]    1166   0               core_clk
   2      scan_in[2]    scan_out[2]    1166   0               core_clk
   3      scan_in[3]    scan_out[3]    1166   1               core_clk, cfg_clk
   4      scan_in[4]    scan_out[4]    1166   0               core_clk
   5      scan_in[5]    scan_out[5]    1166   0               core_clk
   6      scan_in[6]    scan_out[6]    1166   0               core_clk
   7      scan_in[7]    scan_out[7]    1167   0               core_clk
   =====  ============  =============  =====  ==============  ==================

One load takes 1167 scan_clk cycles (46.68 us). The scan shift
simulation of route-27 shifted all bits of all chains through without a
mismatch. The lengths and the chain that holds the lockup latch follow
the placement. The test program must take them from the chain report
of the release run.

9 Chip Additions
================

The block leaves the following to the chip:

* The TopMetal2 straps and TopVia2 arrays at the feed points of
  section 5.2, which the IR result assumes.
* Metal and active density fill. The block contains fill cells but no
  density fill, and its DRC run did not check density.
* Antenna checks of the chip nets to the block pins, on the merged
  layout, because the abstract carries no antenna areas.
* DRC and LVS with the SRAM layouts in place. The SRAMs are black
  boxes in the DRC and LVS runs of the block.
* The divided, edge-aligned cfg_clk, the capture sequence of section
  3, both resets and the static test_mode and scan_en of section 7.
* Capture timing, which section 11 gives.

10 Hand-off Views
=================

The views handed to chip integration are given in Table 10. They are
built by ``make gds views`` from the final routed database, into
``build/views`` and ``build/flow/final.gds``.

.. table:: Table 10. Hand-off views

   ==============  ==========================================================================
   View            Content
   ==============  ==========================================================================
   GDS             Full layout, Metal1 to TopMetal1, with the kit's cell and SRAM layouts
   LEF             Abstract with signal pins on Metal2 and Metal3, TopMetal1 supply pins and
                   obstructions on Metal1 to TopMetal1, without antenna areas
   Liberty         One per signed-off corner, slow_1p08V_125C and fast_1p32V_m40C, each
                   written in a session of its own from the func constraints. The fast view
                   uses the SRAM figures characterized at -55 C
   Netlist         Verilog of the final netlist, with scan chains and hold cells, without
                   fill cells
   SPEF            Extracted parasitics from the kit's single RC extraction model with the
                   kit's via resistances: the nominal file and one for each signed-off
                   corner, with capacitance 1.12 times nominal at the slow corner and
                   0.88 times at the fast corner, as the sign-off extraction has them
   SDC             One file per mode: func (core_clk, cfg_clk) and shift (scan_clk)
   ==============  ==========================================================================

The Liberty views hold the functional arcs only, because scan_en and
scan_in are held at 0 in the func constraints. Shift timing at chip
level must use the netlist, the SPEF and the shift SDC.

11 Open Items
=============

Release 1.2 is signed off on run route-27 (Cockle-DDE Flow Runs, Power
Recovery), whose figures are those of the views built from it. Release
1.1 was signed off on run route-24 (Cockle-DDE Flow Runs, Clock Tree
Entering the Channels) at 66.5 mW on the workload. Release 1.0 was
built by run route-10, which was not signed off, and its misses are
given in the Cockle-DDE Flow Runs, Release Run.

Capture is not a signed-off mode. No SDC is delivered for it, and its
timing is not closed at either corner. The capture sequence of
section 3 is a requirement on the chip clock unit and the test
controller that the block cannot check, and the scan shift simulation
covers shift only. Before capture is used on silicon the chip team
must time capture with the functional constraints and the case
scan_en = 0, test_mode = 1, and check that the chip clock unit meets
Table 2.
