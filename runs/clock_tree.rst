.. ------------------------------------------------------------------
.. clock_tree.rst : clock tree trials on the place-4 database
.. ------------------------------------------------------------------

==========================
Clock Tree on place-4
==========================

1 Trials
========

The clock tree stage was developed on the placed database of place-4
in the trials of Table 1. Arrivals are at the slow corner with
placement-estimated wires, measured from the core_clk port, before the
delay cells of the schedule were added (except where noted).

.. table:: Table 1. Clock tree trials

   =====  ==================================================  =========  =========  =========  ==============
   Trial  Change                                              Mean (ns)  Min (ns)   Max (ns)   SRAM pins (ns)
   =====  ==================================================  =========  =========  =========  ==============
   2      SRAM pins on a buffer of the root net, 150 um       3.634      3.161      3.877      3.56 to 3.70
   4      SRAM pins off during the tree, own branches, 400 um 3.333      2.764      3.596      1.56 to 1.88
   5      buffer after the mux before the tree                4.922      1.941      7.760      1.19 to 1.45
   11     muxes fixed at their ports                          3.088      2.606      3.303      not tuned
   12     trunk buffer after the mux, added after the tree    2.758      2.302      2.998      1.544 to 1.659
   =====  ==================================================  =========  =========  =========  ==============

With the tool's buffer distance of 150 um the register trunk was 16
buffers deep and the SRAM clock pins were balanced with the registers:

.. code-block:: text

   [INFO CTS-0098] Clock net "aligner.clk_regs"
   [INFO CTS-0099]  Sinks 5169
   [INFO CTS-0101]  Average sink wire length 2657.88 um
   [INFO CTS-0102]  Path depth 16 - 17
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 98 delay buffers

At 400 um the depth fell to 6 or 7. The clock paths of trial 4 then
showed 0.94 ns spent before the tree: the placer had put the core_clk
mux mid-die, 0.15 pF of port wire behind a two-drive mux.

.. code-block:: text

      Cap     Slew    Delay     Time   Description
    0.153    0.458    0.433    0.433 ^ core_clk (in)
    0.076    0.253    0.506    0.940 ^ core_clock_mux.mux/X (sg13g2_mux2_2)

Fixing the mux at its port made the port wire short but left the mux
driving the 0.18 pF wire to the tree's root (0.46 ns in trial 11). A
buffer inserted after the mux ahead of the tree made the tree builder
treat it as a gate and pad every branch to the slowest (trial 5, 599
delay buffers), so the buffer is inserted once the tree is built
(trial 12). Note that the tree builder still adds ten delay buffers on
the ungated trunk to balance it with the clock-gated branches, about
0.9 ns.

2 Result
========

After the delay cells of the schedule (cfg_clk 11, SRAM branches 2, 3
and 4) and legalization, the clock tree of the final flow on the
rebuilt placement (scan stitch corrected) gave the figures of Table 2,
read by ``make check-skew`` on ``08_clock_tree.odb``.

.. table:: Table 2. Clock tree, 08_clock_tree.odb, estimated wires

   ===============================  ==========  ===========  ======
   Figure                           Value       Limit        Result
   ===============================  ==========  ===========  ======
   core_clk register mean           2.757 ns
   SRAM groups, worst offset        +0.110 ns   +/- 0.100    fail
   Loop groups, worst offset        +0.183 ns   +/- 0.100    fail
   Insertion delay                  3.061 ns    3.0          fail
   Skew outside the schedule        0.763 ns    0.6          fail
   ===============================  ==========  ===========  ======

The descriptor macro is the SRAM outside its tolerance (+0.110 ns);
the next-pointer macro is at +0.093 ns and the member buffers and
payload banks within 0.01 ns. The loop groups spread over -0.161 to
+0.183 ns, because the tree builder balances the register tree only to
about 0.76 ns. The latest register is a counter in the
register file at 3.061 ns.

3 Open
======

Insertion delay, skew and the loop-group tolerance are missed on this
tree. Leaf-level tuning (a delay cell on the early leaf nets, a split
of the late ones) is not written yet. The figures above use estimated
wires; the signed-off figures come from extracted parasitics.
