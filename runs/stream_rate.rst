.. ------------------------------------------------------------------
.. stream_rate.rst : stream generator rate, route-33 to route-35
.. ------------------------------------------------------------------

===================================================
Stream Generator Rate (route-33 to route-35)
===================================================

1 Cause
=======

A mapper that closes a round every N/2 cycles takes eight bytes a
cycle, which Interface Table 3 allows and which is also the most that
the round builder writes. On the RTL of fca8b59 every frame end cost
the builder bytes: the frame's last bytes left in a short unit and a
flush unit, and the unit stage waited a cycle when the next frame's
first word was one stage short. The rounds held ahead fell from two to
one and a close then found the next round not built (Cockle-DDE Design
Review, DR-37):

.. code-block:: text

   BENCH FAIL frame_closes ... 4 words of zero, the first for member 0 of round 329
     (request at edge 19860), where Table 3 builds every round closed at this pace

2 Fix
=====

A frame of W words with r unused bytes in its last word carries
8W + 4 - r stream bytes, and the gearbox gives one word a read. For r
of 4 to 7 that is at most eight bytes a read, so the gearbox now reads
such a last word (four bytes at most) together with the word before
it. Units hold whole words and the core header goes with the first
word, so no flush unit is left. The unit stage takes its word straight
from the raw stage and never waits for the next frame, and the packer
takes a unit beside the bytes that the builder leaves (Cockle-DDE
Specification, section 5).

The change came in three steps, each stopped once a fault showed:

- route-33 (74f2efe, four-byte tails) read a starting utilization of
  0.5409 and began placement 2.2 ns short of the repair target at the
  tail's read choice. It was stopped at placement.
- route-34 (e7ecbcb, three-byte tails, the tail's choice taken from
  the word choice, the packer's take on registered round state)
  placed at +0.368 ns and 0.5396 (Starting Utilization, area-8). The
  paced closes then met words of zero with 2, 4, 6 and 8 members and
  frames of PLI 64 to 72, and with 8 members and PLI of 8k + 4. A trace
  at two members showed the unit stage waiting a cycle for a first
  word still in the raw stage, after a last unit of four bytes:

  .. code-block:: text

     cycle  packer  unit taken  word stage         raw stage
     11649  14      8 bytes     last word          empty
     11650  14      4 bytes     empty              next first word (wait)
     11651  10      none        next first word
     11652   2      12 bytes                       (builder takes no word)
     11653  14      8 bytes                        close decided, one round built

  route-34 was stopped at global route.
- route-35 (6a8d701) takes the unit stage's word from the raw stage, so
  that no wait is left, and reads tails of four bytes again, so that
  every frame loads more than eight bytes a read. It starts at 0.5388.

Table 1 gives the runs of the test bench on each RTL. The paced_closes
runs came after e7ecbcb and were run on the earlier RTL from the same
bench.

.. table:: Table 1. Bench runs at the fastest pace of Table 3

   ========================================  ==========  ==========  ==========
   Run                                       fca8b59     e7ecbcb     6a8d701
   ========================================  ==========  ==========  ==========
   frame_closes (8 members)                  fails       passes      passes
   paced_closes, 1, 3, 5 and 7 members       pass        pass        pass
   paced_closes, 2, 4, 6 and 8 members       fail        fail        pass
   ========================================  ==========  ==========  ==========

3 Layout (route-35)
===================

route-35 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
clean checkout of 6a8d701 with an empty build folder. The flow's own
figures are given in Table 2. Setup at placement was short on the frame
store's link walk into the next-pointer macro (``B_MEN``), a path that
the RTL change does not touch and that read +0.368 ns on area-8. The
ECO brought it back.

.. table:: Table 2. route-35, flow figures

   ==================================  ====================
   Figure                              route-35
   ==================================  ====================
   Starting utilization                0.5388
   Placed cells, utilization           51,950, 59.5%
   Setup at placement                  -0.167 ns
   Register arrivals after the tree    2.388 to 2.702 ns
   Setup at global route, repaired     -0.233 ns
   ECO func, extracted before          +0.218 ns
   ECO, extracted after                +0.046 ns, hold +0.042 ns
   ==================================  ====================

The first sign-off, on the patch stage of 6a8d701, failed two checks
and passed every other one through LVS, where it was stopped before
DRC:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst aligner.in_mfi_q[4]$_DFF_P_/SCD
         1.017 ns (at most 1), _43844_/A 1.014 ns (at most 1)
   FAIL  clocks       11 of 13 items passed
         fail slew/func/typ_1p20V_25C: 165.62 ps (at most 150), regfile.write_flow[4]$_DFF_PN0_/CLK;
         2 of 9874 pins over

The four pins are loads of one register, ``aligner.member_sq[21]`` of
drive 1, which the patch stage found but did not size, and two of them
were not found by name because the report drops the escapes of bus
names. The two clock pins are the far end of a 1015 um leaf of regfile's
write strobe clock. 3fa055c sizes a data net's register driver up one
step and splits a clock net with a register clock pin over 0.19 ns at
the slow corner, giving its far registers an ``sg13g2_buf_8`` at their
centroid. Five scheduler clock pins at 0.195 to 0.196 ns were left, since
all the loads of their net lie far from its driver, and they passed the
first sign-off's clocks check. The patch stage of 3fa055c ran on a copy of
route-35's ECO database and read no pin over a slew limit, setup
+0.049 ns and hold +0.041 ns, and the worst register clock pin at
0.196 ns at the slow corner. route-35's build took that stage, which
make found unchanged, and the final database, GDS, views and sign-off
were made again from 3fa055c.

Table 3 gives the sign-off of route-35 against route-32. The figures are
the sign-off command's and the project's own checks on the final
database, both from ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on
a checkout of 3fa055c.

.. table:: Table 3. route-35 against route-32, sign-off

   ==================================  ==================  ==================
   Figure                              route-32            route-35
   ==================================  ==================  ==================
   Sign-off command                    PASS, 29 checks     PASS, 29 checks
   Workload power                      37.04 mW            37.24 mW
   Setup / hold                        +0.477 / +0.032 ns  +0.049 / +0.040 ns
   Cell area, synthesized cells        1.193 mm2, 39,497   1.198 mm2, 39,652
   Hold-buffer share, func / shift     0.412% / 0.530%     0.365% / 0.593%
   Skew schedule (make check-skew)     16 of 19            17 of 19
   Flow-state loop group               -0.110 ns           -0.105 ns
   Hunt-state loop group               -0.113 ns           +0.055 ns
   Insertion / skew outside            2.998 / 0.763 ns    2.942 / 0.835 ns
   Scan shift, four-state, floorplan   pass, 18 of 18      pass, 18 of 18
   ==================================  ==================  ==================

The worst setup path is the frame store's link walk into the
next-pointer macro's ``B_MEN`` (+0.049 ns), which route-32 read with
more margin. The skew outside the schedule runs from a scan lockup
latch (2.107 ns) to the cfg_clk tree (2.942 ns) as before. Both skew
misses stay in ``signoff/pending``. DRC and LVS passed, and so did the
gate simulations of the twelve sign-off runs.
