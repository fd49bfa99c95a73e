.. ------------------------------------------------------------------
.. route_15.rst : descriptor loads, clock paths and ECO reroute
.. ------------------------------------------------------------------

=================================================
Descriptor Loads and SRAM Branches (route-15, 16)
=================================================

1 Runs
======

route-15 took the causes of route-14's descriptor loads, antenna net
and late SRAM branches into the floorplan, placement and clock-tree
stages, and route-16 adds buffers in front of SRAM outputs to its ECO.
Both are ``make signoff SIGNOFF_ARGS=--record`` at 8 threads.

.. table:: Table 1. Runs

   ========  =====================================================  ======================================
   Run       Checkout                                               Change over route-14
   ========  =====================================================  ======================================
   route-15  clean checkout of 12b5488 for stages 01 to 07,         Next-pointer macro 110.24 um below the
             brought to f53ca43 for stages 08 to 11 and to          descriptor macro; capture registers in
             a0ced67 for the ECO and sign-off                       front of their read pins;
                                                                    sg13g2_buf_8 leaf balance; SRAM
                                                                    branches round the macros; register
                                                                    tree delayed to the latest branch; ECO
                                                                    electrical list with 10% margin and
                                                                    buffers in front of SRAM inputs
   route-16  clean checkout of aac5e97, stages 01 to 11 taken       As route-15, and ECO buffers in front
             from route-15's build                                  of SRAM outputs
   ========  =====================================================  ======================================

4c31479 and f53ca43 change only ``flow/clock_tree.tcl`` (stage 08)
over 12b5488, and cec7382, a0ced67 and aac5e97 only ``flow/eco.tcl``
(stage 12) and documents, so every stage stamp of both runs is that of
a clean build of their last commit.

2 Causes and fixes
==================

Descriptor loads. On route-14 fifteen descriptor read nets were over
the SRAM's 0.064 pF limit, up to 0.159 pF. The descriptor's read pins
face the next-pointer macro across two halos, so no row lay in front
of them, and global placement put the capture registers below the
next-pointer macro, 260 um from their pins and round it. The
next-pointer macro now stands 110.24 um below the descriptor macro,
with about 30 um of rows between the halos, and every capture register
that is the only load of a read pin and stands farther than two halos
from it moves to the first rows in front of the pin before
legalization (301 registers on route-15). On route-15 the capture
register of ``A_DOUT[15]`` stands 68 um below its pin, and no
descriptor output is over its limit at sign-off.

Antenna. The leaf-balance delay cell is the load at the end of the
wire that fed the leaf before it, and a sg13g2_buf_2 (0.21 um2 of gate)
on a gated clock root read 314 on Metal2 for 200 on route-14. The
cell is now a sg13g2_buf_8 (0.73 um2). route-15's detailed route and
ECO ended with no antenna violation, and the sign-off antenna check
fails only on its stale pending row, which is removed.

SRAM branches. The next-pointer branch's repeaters rose straight
through payload bank 0, so its wire went round the bank and the branch
read 0.12 ns late on the extraction against its estimate. The
repeaters now follow the shortest path of three straight runs that
crosses no macro (on route-15: across at 789 um, between bank 0 and
RAM3). With the sg13g2_buf_8 leaf balance the register mean settled at
2.317 ns, and the member and next-pointer branches came 0.136 and
0.088 ns after their target with no delay cell to remove, so the
register tree is now delayed at its root buffer until the latest
branch can meet the 1.2 ns advance (one cell, mean 2.442 ns). In the
ECO, repeaters are no longer upsized: on route-14 two sg13g2_buf_16
loaded the long wires before them and made the next-pointer branch
0.06 ns later.

.. table:: Table 2. SRAM branch offsets from their target, slow corner (ns)

   ========================  ==========  ==========  ==========  ==========
   Branch                    route-15    route-15    route-15    route-14
                             tree,       extraction  sign-off    sign-off
                             estimated   before ECO  (views)     (views)
   ========================  ==========  ==========  ==========  ==========
   Member buffers            -0.020      -0.148      +0.012      +0.101 to
                                                                 +0.103
   Descriptors and next      +0.053      +0.049      +0.047 to   +0.173 to
   pointers                                          +0.058      +0.183
   Payload banks             +0.024      +0.114      +0.025 to   +0.002
                                                     +0.039
   ========================  ==========  ==========  ==========  ==========

The next-pointer branch now reads on the extraction what it read on
the estimate. The member and payload branches still differ by 0.13 and
0.09 ns, in opposite directions, and the ECO's tuning on the
extraction brought every SRAM within 0.058 ns of the schedule.

Electrical list. Before any edit the ECO now lists the nets over a
slew or capacitance limit on the slow extraction read 10% higher,
since five route-14 drivers that its extraction read under 300 fF came
to 301 to 306 fF at sign-off, gives each SRAM input over its slew limit
a buffer in front of the pin, and does not use sg13g2_buf_1 in its
repair. On route-15's routed database it buffered 150 nets at their
driver and 39 SRAM inputs, and its estimate read +0.344 ns of func
setup with one slew and four capacitance faults.

3 Register leaves in the ECO (trial)
====================================

The ECO of cec7382 also set every register net against the register
mean on the extraction: late nets lost leaf-balance cells, early nets
got one delay cell. It was run on a copy of route-14's routed database
(the func session, the shift session and the detailed route), and
``scripts/check_skew.tcl`` read the result with the ECO's extraction.

.. table:: Table 3. ECO trial on route-14's routed database, flow's extraction

   ==========================  ==================  ==================
   Item                        route-14 sign-off   trial
   ==========================  ==================  ==================
   Leaf-balance cells          --                  199 removed, 554
                                                   added
   Capture registers           -0.090 to +0.288    -0.181 to +0.446
   Per-flow scheduler state    -0.115 to +0.303    -0.085 to +0.444
   Skew outside the schedule   0.528 ns            0.691 ns
   SRAMs                       up to +0.183 ns     within 0.099 ns
   Setup, func                 +0.076 ns           -0.871 ns
   Hold, worst                 +0.007 ns           -0.21 ns
   ==========================  ==================  ==================

The delay cells that the ECO added read far later after routing than
its estimate, and the edits broke hold and setup, so the leaf tuning
was taken out again (a0ced67). The SRAM branch part of the trial, with
no repeater upsizing, is kept.

4 route-15
==========

Placement read +0.663 ns of func setup (margin 1.0 ns; route-14's
placement +0.131 ns), global route no overflow and -0.410 ns after
repair on one scan data pin of the flow's combined constraints
(``cfg_reset_sync.first_stage`` SCD), with func +0.55 ns. The
extraction before the ECO read -0.791 ns on payload-bank address pins
at the end of 1.3 mm wires, with 72 slew and 90 capacitance faults
(route-14: -0.465 ns, 37 and 78). The sign-off verdict::

   SIGNOFF FAIL cockle_dde (not signed off): 25 passed; failed: antenna, slack; open: electrical
   fail pending/*: nothing fails under the pending row cockle_dde:antenna: remove the row
   fail setup/func/slow_1p08V_125C: -1.7095 ns, remapper.read_buffer[1]$_DFF_PN0_/Q to
        remapper.eg_data[24]$_DFF_PN0_/D; 18 of 19415 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.15301 ns, frame_store.g_buffer[1].entry_data[39]$_DFF_P_/Q to
        frame_store.line_data[90]$_DFF_P_/SCD; 18 of 19413 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst rebuffer31355/X 816.3 fF (at most 300)

The failing paths end on nets that the ECO did not edit. The net of
``rebuffer31355`` (a sg13g2_buf_1 from the global-route repair) kept
the same pins, but its extracted capacitance went from 0.210 pF before
the ECO to 0.715 pF after it (nominal), and the leaf clock net
``clknet_7_82_0_aligner.clk_regs``, which the ECO did not touch either,
went from 0.210 to 0.598 pF, so that its leaf-balance cell took
1.12 ns and ``frame_store.line_data[90]`` came 0.87 ns late. Both nets
run from north of payload banks 0 and 1 into the payload channel. The
ECO routes every signal net again, and with the ECO's new cells these
nets were routed round the bank row instead of through the gap. The
stage therefore still needs a detailed route of the changed nets only,
with the other wires kept, as the open item of the ECO says.

.. table:: Table 4. route-15 beside route-14, sign-off extraction, slow corner unless noted

   ===========================  ==========================  ==========================
   Item                         route-14                    route-15
   ===========================  ==========================  ==========================
   Setup, func                  +0.076 ns, met              -1.709 ns, 18 endpoints
   Hold, both modes (fast)      +0.007 ns, met              -0.153 ns, 18 endpoints
   Slew / capacitance pins      8 / 28                      44 / 12
   Antennas                     1 net (fail)                pass
   DRC, LVS, IR drop            pass                        pass (DRC 2,346 s)
   Power on the workload        70.3 mW                     70.3 mW
   Cell area                    1.215 mm2                   1.200 mm2
   SRAMs (check-skew)           up to +0.183 ns             within 0.058 ns (pass)
   Capture registers            -0.090 to +0.288 ns         -0.071 to +0.871 ns
   Link-walk capture            -0.096 to +0.288 ns         -0.015 to +0.280 ns
   cHEC hunt state              -0.028 to +0.069 ns         -0.059 to -0.037 ns (pass)
   Remapper round state         -0.058 to +0.173 ns         -0.031 to +0.066 ns (pass)
   Per-flow scheduler state     -0.115 to +0.303 ns         -0.098 to +0.302 ns
   Insertion delay              2.733 ns                    3.310 ns (fail)
   Skew outside the schedule    0.528 ns                    0.578 ns (pass)
   Hold-buffer share            0.513% / 0.904%             0.316% / 0.765%
   Scan shift, four-state       pass                        pass
   Floorplan check              pass                        pass
   ===========================  ==========================  ==========================

Every SRAM now meets the schedule, and the round state joins the hunt
state within it. The antenna net is gone. The insertion delay and the
latest capture registers are the clock net above, and setup, hold and
the electrical faults are nets routed round the bank row by the ECO.

5 route-16
==========

route-16 adds, in the ECO, a buffer in the first rows in front of each
SRAM output over its capacitance limit (28 payload-bank read pins). Its
stages 01 to 11 are route-15's. The ECO's own extraction after routing
read 7 slew and 1 capacitance faults, against route-15's 45 and 12. The
sign-off verdict::

   SIGNOFF FAIL cockle_dde (not signed off): 25 passed; failed: antenna, slack; open: electrical
   fail setup/func/slow_1p08V_125C: -0.62207 ns, remapper.read_slot[1]$_DFF_PN0_/Q to
        remapper.eg_data[14]$_DFF_PN0_/D; 1 of 19415 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.12733 ns, 17 of 19413 endpoints miss
   fail slew/func/slow_1p08V_125C: 6 pins over; worst g_bank[1] A_DIN[16] 0.818 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst remapper.g_gear[2].entry_data[154] Q 301.6 fF

The antenna check fails only on its stale pending row. DRC, LVS, IR
drop (70.1 mW), gate simulation, the RTL comparison, scan shift,
four-state, hold share (0.316% and 0.765%) and the floorplan check
(18 of 18) pass. ``make check-skew`` reads every SRAM within 0.070 ns,
insertion 2.799 ns and skew outside the schedule 0.536 ns (all pass),
hunt and round state within, and capture registers -0.075 to
+0.289 ns, link-walk capture -0.015 to +0.289 ns and per-flow state
-0.096 to +0.296 ns (fail). The clock net that made route-15's
insertion 3.310 ns was routed through the gap this time, so the
result of the full reroute differs from run to run with the cells
that the ECO adds.

6 Open
======

- The ECO's detailed route of every signal net, which lengthened
  unchanged nets round the payload bank row on route-15 (setup
  -1.709 ns, hold -0.153 ns, insertion 3.310 ns). Kept wires stop the
  router with DRT-1010 at off-track SRAM and port pins.
- The member and payload SRAM branches, which read 0.13 and 0.09 ns
  apart between estimate and extraction before the ECO.
- The per-flow scheduler state and link-walk capture, up to 0.30 ns
  late.
