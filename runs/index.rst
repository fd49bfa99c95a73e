.. ------------------------------------------------------------------
.. index.rst : table of flow runs
.. ------------------------------------------------------------------

=====================
Cockle-DDE Flow Runs
=====================

1 Runs
======

Every run of the flow that decided something is listed in Table 1,
newest last. For placed runs, timing is at placement with ideal
clocks, the SRAM clock pins advanced 1.2 ns as the skew schedule gives
(a flow-only latency), scan flops, clock gates, 5% derates and the
setup uncertainty in. For routed runs it is the sign-off command's,
with extracted parasitics and 5% OCV. WNS and TNS are setup at the
slow corner in the func mode, and hold is the worst of every mode and
corner. DRC is the count of the kit's deck, where it was run.

.. table:: Table 1. Runs

   ========  =========  =====  ======  ======  ==========  =========  ========  ==========  =========  ===========
   Run       RTL        FLOWS  Stage   Cells   Cell area   Util. (%)  WNS (ns)  TNS (ns)    Hold (ns)  Overflow/DRC
   ========  =========  =====  ======  ======  ==========  =========  ========  ==========  =========  ===========
   place-1   92bd471    16     placed  70,570  1.235 mm2   58.7       -5.631    -8,794.7    -0.202     not routed
   place-2   11c7dd8    16     placed  72,614  1.216 mm2   58.3       -4.110    -6,218.5    -0.193     not routed
   place-3   5a01b9e    8      placed  57,259  0.969 mm2   57.5       +0.030    0.0         +0.054     not routed
   place-4   5e2e83b    8      placed  60,415  1.012 mm2   57.7       +0.001    0.0         +0.057     not routed
   route-1   5e2e83b    8      routed  63,851  1.126 mm2   60.4       -2.840    -53.9       -0.151     0 / 0
   route-2   a6ef557    8      GDS     63,919  1.125 mm2   60.4       -1.737    -30.5       -0.145     0 / 0
   route-3   a6ef557    8      GDS     64,165  1.125 mm2   60.4       -2.834    -44.5       -0.097     0 / not run
   place-5   a6ef557    8      placed  61,043  1.020 mm2   57.8       -0.020    -0.03       +0.098     8 / not run
   place-6   5468a8d    8      placed  62,190  1.056 mm2   58.7       +0.335    0.0         +0.100     5 / not run
   route-4   5468a8d    8      GDS     66,153  1.182 mm2   61.8       -1.378    -21.3       -0.021     0 / 0
   eco-2     5468a8d    8      ECO     66,153  1.182 mm2   61.8       -0.862    -3.44       met        0 / 0
   route-5   5468a8d    8      GDS     66,456  1.187 mm2   62.1       -1.742    -15.76      met        0 / not run
   route-6   0215a9d    8      GDS     68,957  1.215 mm2   62.6       -0.346    -0.99       +0.005     0 / 0
   route-7   a14342a    8      GRT     --      --          --         -11.339   --          --         2,391 / not run
   route-8   a14342a    8      GRT     62,831  --          --         -1.282    --          --         167 / not run
   route-9   ee3cb97    8      GDS     --      --          --         -0.870    -5.98       met        0 / 0
   route-10  ee3cb97    8      GDS     67,775  1.207 mm2   62.4       -0.671    -6.06       +0.049     0 / 0
   route-11  ee3cb97    8      ECO     --      --          --         -0.627    -23.47      +0.052     0 / not run
   route-12  ee3cb97    8      ECO     --      --          --         -0.739    -24.10      +0.009     0 / not run
   route-13  ee3cb97    8      ECO     --      --          --         +0.076    0.0         +0.007     0 / not run
   route-14  ee3cb97    8      GDS     --      1.215 mm2   62.6       +0.076    0.0         +0.007     0 / 0
   route-15  ee3cb97    8      GDS     --      1.200 mm2   62.2       -1.709    -12.5       -0.153     0 / 0
   route-16  ee3cb97    8      GDS     --      1.199 mm2   62.2       -0.622    -0.62       -0.127     0 / 0
   route-17  ee3cb97    8      ECO     --      --          --         -2.173    --          -0.688     0 / not run
   route-18  ee3cb97    8      routed  --      --          --         -0.354    -1.14       +0.031     0 / not run
   route-19  ee3cb97    8      GDS     --      1.197 mm2   62.2       +0.177    0.0         +0.039     0 / 0
   route-20  ee3cb97    8      GDS     --      1.197 mm2   62.2       +0.143    0.0         +0.032     0 / 0
   tree-1    ee3cb97    8      GRT     --      --          --         -2.837    -30.2       --         -- / not run
   tree-2    ee3cb97    8      GRT     --      --          --         -2.533    -25.4       --         -- / not run
   route-21  ee3cb97    8      GDS     --      1.197 mm2   62.2       +0.089    0.0         +0.038     0 / 0
   route-22  ee3cb97    8      GDS     --      1.197 mm2   62.2       +0.108    0.0         +0.039     0 / 0
   tree-3    ee3cb97    8      GRT     --      --          --         -2.829    -27.8       --         -- / not run
   tree-4    ee3cb97    8      GRT     --      --          --         -2.952    -29.9       --         -- / not run
   tree-5    ee3cb97    8      GRT     --      --          --         -3.692    -41.8       --         -- / not run
   tree-6    ee3cb97    8      GRT     --      --          --         -3.179    -33.4       --         -- / not run
   route-23  ee3cb97    8      GDS     --      1.186 mm2   61.9       +0.462    0.0         +0.030     0 / 0
   route-24  ee3cb97    8      GDS     --      1.186 mm2   61.9       +0.418    0.0         +0.025     0 / 0
   tree-11   ee3cb97    8      GRT     --      --          --         -3.488    -37.3       --         -- / not run
   tree-13   ee3cb97    8      GRT     --      --          --         -3.612    -41.8       --         -- / not run
   tree-14   ee3cb97    8      GRT     --      --          --         -2.891    -28.6       --         -- / not run
   tree-15   ee3cb97    8      GRT     --      --          --         -3.044    -31.4       --         -- / not run
   route-25  ee3cb97    8      GDS     66,488  1.129 mm2   60.5       +0.484    0.0         +0.067     0 / 0
   route-26  ee3cb97    8      GDS     --      1.128 mm2   60.5       +0.461    0.0         +0.039     0 / 0
   route-27  ee3cb97    8      GDS     66,522  1.129 mm2   60.5       +0.266    0.0         +0.063     0 / 0
   slew-1    ee3cb97    8      GRT     63,753  1.073 mm2   59.1       -0.548    -0.5        --         -- / not run
   gate-1    e5f9601    8      CTS     64,384  1.083 mm2   59.4       --        --          --         -- / not run
   gate-2    6e43823    8      GRT     --      --          --         -0.238    -0.4        --         -- / not run
   gate-3    e55e795    8      GRT     --      --          --         -0.441    -0.6        --         -- / not run
   route-28  6e43823    8      GDS     70,730  1.193 mm2   62.1       +0.014    0.0         +0.068     0 / 0
   route-29  e55e795    8      GDS     --      --          --         +0.356    0.0         -0.232     -- / --
   gate-4    67184e3    8      GDS     --      --          --         +0.494    --          +0.064     -- / not run
   route-30  95765d7    8      ECO     66,036  1.115 mm2   60.2       --        --          --         -- / --
   area-1    4604ae3    8      placed  60,081  1.070 mm2   59.1       +0.721    0.0         +0.096     not routed
   area-2    4604ae3    8      placed  60,429  1.066 mm2   59.0       +0.792    0.0         +0.096     not routed
   area-3    32b1253    8      placed  62,131  1.077 mm2   59.2       +0.902    0.0         +0.095     not routed
   route-31  32b1253    8      GDS     --      1.180 mm2   61.8       +0.446    0.0         +0.049     0 / 0
   area-4    b3957af    8      placed  60,330  1.084 mm2   59.4       -0.062    -0.1        +0.095     not routed
   area-5    ff46bd5    8      placed  51,425  1.080 mm2   59.3       +0.646    0.0         +0.095     not routed
   route-32  2b6ee2a    8      GDS     --      1.193 mm2   62.1       +0.477    0.0         +0.032     0 / 0
   route-33  74f2efe    8      place   --      --          --         --        --          --         not routed
   area-8    e7ecbcb    8      placed  52,449  1.095 mm2   59.7       +0.368    0.0         +0.096     not routed
   route-34  e7ecbcb    8      GRT     52,449  1.095 mm2   59.7       +0.021    0.0         +0.076     -- / not run
   route-35  3fa055c    8      GDS     --      1.198 mm2   62.2       +0.049    0.0         +0.040     0 / 0
   place-7   7895435    8      placed  51,990  1.087 mm2   59.5       +0.824    0.0         +0.096     not routed
   route-36  11c7a65    8      GDS     --      1.192 mm2   62.0       +0.037    0.0         +0.044     0 / 0
   route-37  11c7a65    8      GDS     --      1.212 mm2   62.5       +0.303    0.0         +0.056     0 / 0
   route-38  ecd9917    8      GDS     --      1.217 mm2   62.6       +0.416    0.0         -0.133     0 / 0
   route-39  ecd9917    8      GDS     --      1.218 mm2   62.6       +0.416    0.0         +0.030     0 / 0
   ========  =========  =====  ======  ======  ==========  =========  ========  ==========  =========  ===========

The records are Placement at FLOWS 16 (place-1 and place-2),
Placement at FLOWS 8 (place-3 and place-4), Clock Tree on place-4,
First Routed Pass (route-1), First Sign-off Run (route-2 and route-3)
and Closure Run (route-4, with place-5 and place-6). route-1 was
routed in the working build from the flow of bbf6a98; route-2 is
``make signoff`` on a clean checkout of 4fa977e; route-3 is a clean
checkout of e5f0f0f taken to GDS and read by every check but DRC;
route-4 is ``make signoff`` on a clean checkout of 41db9b3. place-5 and
place-6 are working-build placements of the new floorplan, whose
overflow is that of their first global route. The records RC
Calibration, Static IR Drop and RTL Comparison read route-3's
databases, and ECO on route-3 and route-4 gives eco-1 and eco-2, the
ECO stage on copies of their routed databases (eco-2's cell count is
route-4's). route-5 (``make signoff`` on a clean checkout of 6d006b7,
the ECO in the chain, stopped before DRC) and route-6 (a clean
checkout of f66c9f7) have records of their own, ECO in the Chain and
Slot Copies and Leaf Moves. route-7 (a clean checkout of a366358) was
stopped at global route and is recorded as Count Copies; its WNS is
that of its first global route, before repair. route-8 (a clean
checkout of 7236420, Halo Routing Shares) was stopped at global route
in the same way. route-9 (34d928d) and route-10 (3967f6f, the release
run) are ``make signoff`` on clean checkouts and are recorded together
as Release Run; route-10 is release 1.0. route-11 to route-13 (Leaf
Balance and Long Nets) stopped in the ECO stage, and their figures are
the flow's own extraction in that stage, not the sign-off command's:
route-11's before the ECO, route-12's and route-13's after it.
route-14 (a clean checkout of 07db09d with stages 01 to 11 from
route-12's build) went through every check and is in the same record. route-15 (a
clean checkout of 12b5488 brought to f53ca43 before its clock-tree
stage and to a0ced67 before its ECO, which changes only the stages
after each point) is recorded as Descriptor Loads and SRAM Branches, with route-16 (a
clean checkout of aac5e97 with stages 01 to 11 from route-15's build). route-17 to route-19
are recorded as Kept Wires and Crossed Branches: route-17's figures
are the flow's own extraction after its ECO (no sign-off was run on
it), route-18's those of its routed extraction before its ECO, which
was stopped, and route-19 (a clean checkout of 025f96a with stages
01 to 07 from route-16's build and 08 to 11 from route-18's) went
through every check. route-20 to route-22 (clean checkouts of
30e5a5b, 5ea9d64 and ef9a5d5, each with stages 01 to 11 from
route-19's build) and the clock-tree trials tree-1 and tree-2 are
recorded as Electrical Closure and Channel Clock Lines; the trials
were judged at global route in the working build, and their WNS and
TNS are those of that route before repair (route-19's tree read
-3.289 ns there). The trials tree-3 to tree-6, judged the same way on
route-22's placement, route-23 (a clean checkout of 3cedfc6 with
stages 01 to 07 from route-22's build) and route-24 (a clean checkout
of f940bf1 with stages 01 to 11 from route-23's build) are recorded as
Clock Tree Entering the Channels. The clock-tree trials tree-7 to
tree-15 rebuild the tree stage on route-24's placement and are judged
by the power estimate after the tree, and tree-11 and tree-13 to
tree-15 also at global route as before, and route-25 (``make signoff``
on a clean checkout of 0e1e603 with an empty build folder) and
route-26 (a clean checkout of 89801fe with stages 01 to 11 from
route-25's build) are in the same record (Power Recovery), as is
route-27 (``make signoff`` on a clean checkout of 0c11a65 with an
empty build folder), the run of release 1.2. The data slew trial slew-1, the gating
trials gate-1 to gate-3 (gate-1 judged after the tree, the others at
global route, with WNS and TNS before repair, and cells, area and
utilization at placement), route-28 (``make signoff`` on a clean
checkout of 6220fc2 with an empty build folder) and route-29 (``make
global_route`` then ``make signoff`` in one empty build folder on a
clean checkout of c7f9a83) are recorded as Register Clock Gating.
route-29's cell figures and DRC count were not read before its record
was written. gate-4 (the tree and ECO fixes on the RTL of 67184e3,
judged on its ECO's own timing) and route-30 (``make signoff`` on a
clean checkout of 95765d7, rerun from the global route at 19a680b) are
recorded there as well; route-30's cells and area are at placement, and
it stopped in the ECO's shift session before any sign-off check. The
placement trials area-1 to area-3 (working builds from 4604ae3 with
the tie-cell and synthesis changes, area-3 being the flow of 32b1253)
and area-4 and area-5 (the fourth round buffer's RTL with two ABC
scripts, area-4 on the RTL before the buffer's request flags were
registered, area-5 being the flow of ff46bd5) are recorded as Starting
Utilization. route-32 (``make signoff`` from an empty build folder,
placement from ff46bd5, the tree onward from 2bec929, sign-off from
7e23531, then the patch stage of 2b6ee2a and the sign-off from
8e29f87 on the same build) is recorded as Fourth Round Buffer and Idle
Count; its row gives the patched database. route-33 (a clean checkout
of cbe09a0, the RTL of 74f2efe, from an empty build folder) was stopped
in placement with a starting utilization of 0.5409, area-8 placed
e7ecbcb with the mapping of d6acc66 in a working build, and route-34 (a
clean checkout of ef46531 with stages 01 to 07 from area-8's build) was
stopped in detailed routing, its WNS and hold being those of global
route after repair. The three are recorded as Stream Generator Rate,
with route-35 (``make signoff`` on a clean checkout of 6a8d701 with an
empty build folder, then the patch stage of 3fa055c and the sign-off
again on the same build), whose row gives the patched database and
whose sign-off gives ``runs/signoff.csv``, the routed picture and the
sign-off path excerpts until route-36. place-7 (a clean checkout of
7895435, stopped at the clock tree) and route-36 (``make signoff`` on a
clean checkout of 11c7a65 with an empty build folder) are recorded as
Growth Round and Frame Gaps. route-37 (``make signoff`` in a working
checkout of 91d1784, the same RTL with protection diodes at the SRAM
pins, stages 01 to 04 from the same build) is recorded as SRAM Pin
Antennas. route-38 (``make signoff`` on a clean checkout of ecd9917
with an empty build folder, the checkout moved to b35a0f4 before the
sign-off, which changed the testbench, tests and documents only) is
recorded as Scheduler Delay Writes and Head Reads; its sign-off gives
``runs/signoff.csv``, the routed picture and the sign-off path excerpts
until route-39. route-39 (``make signoff`` in the same checkout moved to
f331881, whose patch stage repairs hold on its extracted database, with
stages 01 to 12 from route-38's build, and the sign-off command again
from a clean checkout of 913b433) is recorded in the same record.
route-31 (``make signoff`` on a clean checkout
of 32b1253 with an empty build folder, with the final stage, GDS,
views and sign-off run again from a checkout of 29167a9) is recorded
in Register Clock Gating; its cell area is the sign-off command's. route-5's utilization is scaled from its
cell area, since its floorplan check was not run.
The unit-coloured placement pictures (``make
runs-place``) are those of route-10.
