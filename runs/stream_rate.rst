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
