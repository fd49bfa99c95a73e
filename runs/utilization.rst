.. ------------------------------------------------------------------
.. utilization.rst : starting utilization on the frozen outline
.. ------------------------------------------------------------------

===============================================
Starting Utilization (area-1 to area-8)
===============================================

1 Cause
=======

The outline was fixed at RTL freeze for 0.821 mm2 of synthesized
cells and 1.354 mm2 of macros at 53% (Cockle-DDE Specification,
section 8.1). The floorplan stage measures the netlist after ABC's
buffers are removed and the tie cells are made, and route-30's
netlist, with the functional mends, read:

.. code-block:: text

   Standard-cell area 884293 um2, macro area 1353711 um2
   Starting utilization 0.545
   FAIL start_utilization 0.545 at the floorplan

The floorplan check holds it to 0.53 within 0.01, and the die goal of
4,197,600 um2 leaves no room to grow the outline. Two parts of that
area served no logic:

- ``repair_tie_fanout`` gave every tied pin a tie cell of its own:
  6,403 cells and 46,500 um2, of which 4,168 held the RESET_B pins of
  registers without a reset. Its ``-max_fanout 8`` left the count
  unchanged.
- ABC's script ended in ``buffer``, ``upsize`` and ``dnsize`` for a
  fixed 6 fF load. The buffers were removed at the floorplan, but the
  upsized gates stayed, and placement repair sizes every gate again
  against placed wires.

2 Trials
========

Synthesis alone was tried first, each measured at the floorplan:
ABC's script without its buffering and sizing steps read 0.543, area
mapping (``map -a``) 0.541 and ``&nf`` 0.536, and one script with
``mfs2`` stopped ABC. Three trials then ran from the floorplan to
placement at six or eight threads, on the RTL of 4604ae3, and are in
Table 1.

.. table:: Table 1. Placement trials against route-30

   =========  ==========================================  =========  ======  ==========  =====  ========  =========
   Run        Change                                      Start      Cells   Cell area   Util.  WNS (ns)  Slew and
                                                          util.                          (%)              cap faults
   =========  ==========================================  =========  ======  ==========  =====  ========  =========
   route-30   none                                        0.545      66,036  1.115 mm2   60.2   +0.418    8
   area-1     every tied pin shared, eight in name order  0.536      60,081  1.070 mm2   59.1   +0.721    46
   area-2     as area-1, ABC without buffering or sizing  0.533      60,429  1.066 mm2   59.0   +0.792    41
   area-3     RESET_B shared within a register, ABC       0.537      62,131  1.077 mm2   59.2   +0.902    6
              without buffering or sizing
   =========  ==========================================  =========  ======  ==========  =====  ========  =========

area-1's shared tie cells along the SRAM edges broke the SRAM input
slew limits at placement, for example:

.. code-block:: text

   frame_store.descriptors.macro/A_BIST_ADDR[5]    0.60    1.14   -0.55 (VIOLATED)
   aligner.member_buffer[2].ram.macro/A_BIST_ADDR[2]    0.38    0.57   -0.19 (VIOLATED)

No RESET_B pin appeared in that report. area-3, which 32b1253 makes
the flow, shares a tie cell only among the RESET_B pins of one
register, eight at most, and leaves every other tied pin its own cell:
2,782 tie cells in all. Its report holds six SRAM outputs over the
capacitance limit by 0.01 pF at most and no pin over a slew limit,
where route-30's held three such SRAM outputs and five pins at up to
1.01 ns of slew. No tied pin is in it. area-2, with area-1's tie cells, held 41.

3 Result
========

route-31 runs the whole flow on 32b1253 from an empty build folder.
Its floorplan reads the same 849,497 um2 and 0.537 as area-3.

4 Fourth Round Buffer (area-4 and area-5)
=========================================

The remapper's fourth round buffer (b3957af) adds 256 round-buffer
registers, 33 clock gates and a wider read choice. With the script of
32b1253 the floorplan read 877,237 um2 of cells and 0.544, over the
limit of 0.54. Synthesis alone was tried again on the new RTL, as
Table 2 gives. The two smallest scripts then ran to placement at four
and eight threads.

.. table:: Table 2. Synthesis trials on the RTL of b3957af

   =========  ==================================  ============  ======  =======  ==========  =========
   Run        ABC script after ``strash``         Synthesized   Start   Cells    Cell area   WNS (ns)
                                                  area (um2)    util.            placed
   =========  ==================================  ============  ======  =======  ==========  =========
   none       ``dch``, ``map -B 0.9``             855,959       0.543   --       --          --
   none       ``dch``, ``map -B 0.9 -a``          851,940       0.542   --       --          --
   none       ``dch``, ``map -D``, ``-B 0.9``     855,265       0.543   --       --          --
   area-4     ``dch -f``, ``amap``                816,750       0.534   60,330   1.084 mm2   -0.062
   area-5     ``&dch -f``, ``&nf -D``             834,016       0.538   51,425   1.080 mm2   +0.646
   =========  ==================================  ============  ======  =======  ==========  =========

The starting utilization of the rows without a placement is estimated
from the synthesized area and the 19,900 um2 that the floorplan adds in
tie cells. The first three rows and area-4 ran on the RTL before the
request flags of the fourth buffer were registered, which read
1,300 um2 more. Area mapping leaves setup short at placement, while
``&nf`` maps for delay against the clock period and recovers area off
the critical paths. ff46bd5 makes area-5's script the flow's.

5 Short Last Word (area-6 to area-8)
====================================

The remapper's read of a frame's short last word with the word before
it (74f2efe) adds a tail to the raw, word and unit stages and a 12-byte
unit input to the packer. Its first layout, from an empty build folder,
read at the floorplan:

.. code-block:: text

   Standard-cell area 866140 um2, macro area 1353711 um2
   Starting utilization 0.541

Its placement also began 2.2 ns short of the repair target, at
``remapper.tail_select[8]``, where the tail's choice followed the
packer's take through the unit, word and raw stages. The run was
stopped there. e7ecbcb narrows the tails to three bytes, takes the
tail's choice from the registered word choice, and counts the
builder's two words in the packer's take only where the registered
round state settles them. ABC's options were then tried on synthesis
alone, as Table 3 gives. The starting utilization of the rows marked
as estimated is the synthesized area plus the 19,997 um2 that the
floorplan adds, over the core.

.. table:: Table 3. Synthesis trials on the short-last-word RTL

   =========  ======================  ==================================  ============  ============
   Run        RTL                     ``&nf`` options                     Synthesized   Start util.
                                                                          area (um2)
   =========  ======================  ==================================  ============  ============
   route-33   74f2efe, 4-byte tails   none                                846,126       0.5409
   none       74f2efe                 ``-p``                              843,624       0.5404 (est.)
   none       74f2efe                 ``-p -F 8``                         843,040       0.5402 (est.)
   none       74f2efe                 ``-p -C 32 -F 8``                   842,460       0.5401 (est.)
   area-6     3-byte tails            none                                843,369       0.5403
   area-7     3-byte tails            ``-p -C 32 -F 8``                   840,174       0.5395
   none       3-byte tails            ``-p -C 32 -F 8 -E 10 -L 4``        839,511       0.5394 (est.)
   area-8     e7ecbcb                 ``-p -C 32 -F 8``                   840,231       0.5396
   route-35   6a8d701, no word stage  ``-p -C 32 -F 8``                   837,047       0.5388
   =========  ======================  ==================================  ============  ============

Pin permutation, 32 cuts and eight area-flow rounds (d6acc66) bring the
starting utilization under the floorplan check's 0.54. area-8 placed
at 12 threads with a worst setup slack of +0.368 ns at the slow corner,
on the frame store's link walk, and the floorplan check passed 18 of
18. Its stages up to placement are those of route-34 (Cockle-DDE Flow
Runs, Stream Generator Rate). 6a8d701 then takes the unit stage's words
straight from the raw stage, and the word stage's 64-bit register and
its tail go, which leaves room for four-byte tails at 0.5388.
