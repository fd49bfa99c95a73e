.. ------------------------------------------------------------------
.. scheduler_reads.rst : delay writes and head reads, route-38
.. ------------------------------------------------------------------

======================================================
Scheduler Delay Writes and Head Reads (route-38)
======================================================

1 Cause
=======

The scheduler broke two rules of Cockle-DDE Interface section 5.2 on
the RTL of 11c7a65, laid out as route-36 and route-37.

A delay written while a zero-delay flow's frames were queued was
ignored. Since 7895435 the link walk of a zero-delay flow waits for the
next request, and a walk that continues copied its zero-delay flag from
the walk before it. A chain of walks therefore kept the delay of its
first pick for as long as the flow had frames queued and the stream
generator asked. With 26 frames stored at delay 0 and ``FLOW_DELAY``
raised to 12,437 while they left, stored frames 5 to 26 started 7,835
to 10,561 cycles before their due cycle (delay_write, seed 1).

A flow with a delay could get idle frames between its frames at the
fastest pace of Table 3. Each new head needs its timestamp read, and
the scheduler's one read port also reads the end of the last freed
frame. That read went first unless the read before it was one, and in
a flow whose frames leave in arrival order it came with nearly every
frame, in the cycles between the end of one frame's fetch and the start
of the next. The head read then started about four cycles late, the
next grant came 12 cycles after the last instead of eight, and a frame
of PLI 64 to 72 lasts 8.5 to 9.5 cycles at eight bytes a cycle.

2 Mend
======

The RTL of ecd9917 (Cockle-DDE Specification, section 5; Cockle-DDE
Design Review, DR-39):

* The walk takes its zero-delay flag from the walked flow's
  ``FLOW_DELAY`` as it enters its second stage, where the walked frame
  becomes head. The winner no longer carries a zero-delay bit.
* Head reads go first. A read of freed space waits behind one head read
  at most, and gives way once to a head read that comes before its data
  are taken.
* The end of the last frame fetched is kept from ``fetch_address`` at
  ``fetch_done``. Where that frame is the last one freed, the free
  pointer moves to its end without a read, so frames that leave in
  arrival order need no read of freed space.

The same edits were made to release 1.2's scheduler in the lockstep
patch. The first port left out the giving way, and ``make lockstep``
then found 57 to 30,700 mismatches in 9 of the 10 order_closes runs,
the first at ``desc_sched_request``. With it (e02cff1) the two cores
agree over all 51 runs, 5,204,173 cycles.

3 Runs
======

The runs and their results before and after the mend are given in
Table 1. Each before figure is from the RTL of 9fe9c1d (that of
11c7a65) unless the table names another scheduler. The after figures
are from ``make bench`` on 0d75c5c, 51 of 51 runs.

.. table:: Table 1. Runs before and after

   ==============================================  ===================================================  ===========
   Run                                             Before                                               After
   ==============================================  ===================================================  ===========
   delay_write, seeds 1 and 2                      Stored frames 5 to 26 (4 to 26) started 7,835 to     Pass
                                                   10,561 (7,168 to 10,308) cycles early                
   delay_write, seeds 3 to 14                      Not run                                              Pass
   paced_closes at delay 50, eight and two         1 stored frame after idle frames in each             Pass
   members
   paced_closes at delays 1 to 400, 1 to 8         15 of 30 fail                                        30 of 30
   members
   paced_closes at delays 1 to 200, seeds 2 to 7   Head reads first alone: 20 of 168 fail               168 of 168
   order_closes, ten runs                          Old read order: 5 of 10 fail; no giving way: the     Pass
                                                   six-member run fails
   ==============================================  ===================================================  ===========

The broken-design cases bench_walk_delay, bench_head_read_order,
bench_space_read_first and bench_space_give_way take each part of the
mend out again, and each is rejected (Cockle-DDE Test Plan, Table 7).
bench_walk_wait, the link walk valid for one cycle only, is no longer
rejected: a zero-delay flow's next frame granted eight cycles after the
last keeps up too, and 182 runs at seeds 1 to 7 pass with it.

4 Layout
========

route-38 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
clean checkout of ecd9917 with an empty build folder. The checkout was
moved to b35a0f4, whose later commits change the testbench, tests and
documents only, during the ECO stage and before the sign-off command
ran. Its flow figures are given in Table 2 beside route-37's.

.. table:: Table 2. route-38, flow figures

   ==================================  ==========================  ==========================
   Figure                              route-37                    route-38
   ==================================  ==========================  ==========================
   Synthesized cells                   39,688                      39,739
   Setup at placement                  +0.159 ns                   +0.505 ns
   Setup at global route, repaired     +0.004 ns                   -0.090 ns
   Router violations after route       0                           0
   ECO, extracted after                +0.303 ns, hold +0.070 ns   +0.418 ns, hold +0.052 ns
   Patch stage, extracted after        +0.303 ns, hold +0.070 ns   +0.416 ns, hold -0.086 ns
   Cell area (sign-off)                1.212 mm2                   1.217 mm2
   Workload power                      35.66 mW                    36.12 mW
   ==================================  ==========================  ==========================

The sign-off command fails one check, the hold slack:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 160 s
         fail hold/func/slow_1p08V_125C: -0.13286 ns (at least 0),
           remapper.g_info[3].entry_header[12]$_DFF_P_/Q to
           remapper.g_info[1].entry_header[12]$_DFF_P_/SCD; 11 of 20666 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.085505 ns (at least 0),
           remapper.g_info[0].entry_header[3]$_DFF_P_/Q to
           remapper.g_info[1].entry_header[3]$_DFF_P_/SCD; 36 of 20666 endpoints miss
   PASS  drc          3 of 3 items passed, 2306 s
   figures: power_mw=36.118 setup_slack_ns=0.41625 hold_slack_ns=-0.13286
            cell_area_um2=1.2168e+06 synth_cells=39739
   SIGNOFF FAIL cockle_dde (not signed off): 27 passed; failed: slack

The shift mode and the typical corner fail on the same paths. Every
miss is a scan hop into the third frame information entry of the
remapper (``g_info[1]``), whose gated clock arrives last in the design
(2.945 ns, against 2.203 ns at the earliest register). The patch stage
split five clock nets and routed them again, and the clock pin of that
entry's gate then read a slew of 0.386 ns. The stage repaired hold on
its own estimate before the route (+0.052 ns) and reported -0.086 ns
at the fast corner only after the extraction, without a further
repair. The patch stage now repairs hold once more on its extracted
database and routes the changed nets again (5e7c88c).

``make antenna-strict`` passes on the final GDS (2 gates at 202.7,
standing, none over 220). Scan shift, four-state, the hold-buffer
share (0.262% func, 0.431% shift) and the floorplan check (18 of 18)
pass. ``make check-skew`` passes 17 of 19: insertion delay now passes
at 2.945 ns, and two entries miss:

.. code-block:: text

   FAIL loop_flow_state 920 pins, -0.130 to +0.053 ns from 0.0 ns
   FAIL skew_outside 0.742 ns over 8487 pins, 2.203 ns at scan_lockup_3_0/GATE_N
        to 2.945 ns at remapper.g_info[1].entry_header[30]$_DFF_P_/CLK, limit 0.6 ns

4.1 route-39
------------

route-39 ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in the
same checkout moved to f331881. Stages 01 to 12 came from route-38's
build, whose inputs to them are the same, and the patch stage, GDS,
views, sign-off and own checks ran again. The patch stage's second
hold repair put in 62 hold buffers on the extracted database and
routed 124 nets again:

.. code-block:: text

   patch, extracted, after      setup WNS    0.416  TNS      0.000  hold WNS   -0.086  TNS    -1.071
   [INFO RSZ-0032] Inserted 62 hold buffers.
   patch, extracted, after, second route setup WNS    0.416  TNS      0.000  hold WNS    0.030  TNS     0.000

Its sign-off passed every check and item but one row of the pending
list: ``nothing fails under the pending row cockle_dde:slack: remove
the row``. With the row taken out (913b433), the sign-off command ran
again on the same build from a clean checkout of 913b433:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2448 s
   figures: power_mw=36.12 setup_slack_ns=0.41619 hold_slack_ns=0.030161
            cell_area_um2=1.2178e+06 synth_cells=39739
   SIGNOFF PASS cockle_dde: 28 passed

Setup is +0.416 ns, hold +0.030 ns, 36.12 mW of workload power and
1.218 mm2 of cells. ``make antenna-strict`` passes (2 gates at 202.7
standing), and scan shift, four-state, the hold-buffer share (0.300%
func, 0.476% shift) and the floorplan check (18 of 18) pass. ``make
check-skew`` passes 17 of 19 with insertion delay at 2.951 ns, and
misses the flow-state loop group (-0.131 to +0.053 ns of the mean,
tolerance 0.1 ns) and the skew outside the schedule (0.748 ns, limit
0.6 ns, from a scan lockup latch at 2.203 ns to the late clock of the
frame information entry at 2.951 ns). The late entry clock itself was
not mended.

5 Not Checked
=============

The order_closes runs make a read of freed space meet a head read 1 to
8 times each, and none with one member. A head read that comes while a
read of freed space that has already given way once is under way waits
up to four cycles. Event counters in a simulation copy of the
scheduler showed no such wait in the workload, mixed_delays,
release_burst, hold, time_wrap and two paced_closes runs; they were not
read for it in order_closes, and no run was built to make one. Frames shorter than PLI 64 were not
run at the fastest pace. The late gated clock of ``g_info[1]`` after
the patch stage was not traced further than its slew.
