# Cockle-DDE

Cockle-DDE is a GFP-over-VCAT frame delay emulator block for an
Ethernet-over-SONET tester, in IHP SG13G2 at 117.5 MHz. It realigns the
member words of a group of up to eight VC-4 members, delineates the GFP
frames, holds each frame in a 16 KB frame store for its flow's programmed
delay (up to 100 us at 1.2 Gb/s), and sends it again as member words in
answer to the mapper's slot requests. Configuration and counters are on
AXI4-Lite. The block is one flat level, `cockle_dde`, with ten SRAM
macros, implemented with the project's own Yosys and OpenROAD Tcl.

![Routed layout, run route-39](runs/route.png)

## Targets and results

Release 1.2 is signed off on run route-27: `make signoff` on a clean
checkout of commit 0c11a65 with an empty build folder, read by the
sign-off command with its extraction and 5% OCV, then `signoff run
--release` on its build from a checkout of f4070a4, the commit that
records it (Cockle-DDE Flow Runs, Power Recovery).
Release 1.1 (route-24, f940bf1) is given beside it.

| Target | Specification | route-27 (0c11a65, release 1.2) | route-24 (f940bf1, release 1.1) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 30 with `--release` | SIGNOFF PASS, 28 checks; 30 with `--release` |
| Workload power | at most 55 mW at release 1.2 (now 40 mW) | 52.4 mW | 66.5 mW (**missed**) |
| Sustained egress rate | at least 1200 Mb/s | 1213.2 Mb/s | 1213.2 Mb/s |
| Setup, func, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.266 ns | +0.418 ns |
| Setup, shift | 40 ns | met (+19.03 ns) | met |
| Hold, func and shift | fast corner, 0.05 ns uncertainty | +0.063 ns | +0.025 ns |
| Port budgets and port skew | in_ 3.8, slot_ 4.3, eg_ 3.4, s_axi_ 9.0 ns, shift 16 ns; port skew 0.5 ns | pass, port skew 0.096 ns (func, core_clk) | pass, 0.077 ns |
| Slew, capacitance and fanout | kit limits, fanout 8 (data slew now 1.0 ns) | no pin over a limit at any corner | none |
| Clock slew | 150 ps at the typical corner | 116 ps | 60 ps |
| Skew schedule, SRAMs | each of 10 within 100 ps of -1.2 ns | -0.035 to +0.029 ns | within 0.080 ns |
| Skew schedule, loop groups | each within 100 ps of the mean | all five within 0.079 ns | all five within 0.087 ns |
| Insertion delay | at most 3.0 ns | 2.685 ns | 2.665 ns |
| Skew outside the schedule | at most 0.6 ns | 0.371 ns | 0.338 ns |
| Hold buffers | under 8% of standard-cell area, both modes | 0.337% func, 0.312% shift | 0.264%, 0.374% |
| Scan | 8 chains, lockup latches between trees | 8 chains of 1166 or 1167 flops, 1 lockup latch, every bit shifted through | same |
| Four-state | no control output unknown after reset | passes | passes |
| Outline | 2:1, 53% starting utilization, die at most 4,197,600 um2 | die 2884.32 x 1455.30 um (4,197,551 um2), placed utilization 0.605 | same die |
| Static IR drop | 3% per rail | 0.071% (0.85 mV) | 0.089% |
| DRC, LVS, antennas | no error, no waiver | pass; SRAMs as the kit's black boxes | pass |
| Gate simulation, RTL comparison, equivalence | pass | pass | pass |
| Size | about 32,000 placed cells | 48,081 cells without buffers and ties, 1.129 mm2 of cells | 48,081, 1.186 mm2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | same |
| Coverage | 90% of lines and branches | 99.48% lines, 97.98% branches | same |

## Status

Release 1.2 (route-27) is the signed-off release. The specification's
power goal is now 40 mW, against release 1.2's 52.4 mW, and the work
toward release 1.3 puts the rarely loaded register groups behind clock
gates (Cockle-DDE Specification, sections 6.3, 10.2 and 10.3; Cockle-DDE
Flow Runs, Register Clock Gating). These full runs have sign-off
figures:

| Figure | route-27, release 1.2 (0c11a65) | route-37 (flow 91d1784, RTL 11c7a65) | route-38 (ecd9917) | route-39 (RTL ecd9917, flow f331881) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks | **SIGNOFF FAIL**, 27 passed, hold failed | SIGNOFF PASS, 28 checks |
| Strict antenna check of the GDS (`make antenna-strict`) | not run | pass, no gate at or over 200 | pass, 2 gates at 202.7 standing | pass, 2 gates at 202.7 standing |
| Workload power (goal 40 mW) | 52.41 mW | 35.66 mW | 36.12 mW | 36.12 mW |
| Setup / hold | +0.266 / +0.063 ns | +0.303 / +0.056 ns | +0.416 / **-0.133** ns | +0.416 / +0.030 ns |
| Pins over the 1.0 ns slew limit | none | none | none | none |
| Skew schedule | 19 of 19 | **16 of 19** | **17 of 19** | **17 of 19** |
| Insertion / skew outside | 2.685 / 0.371 ns | **3.044** / **0.684** ns | 2.945 / **0.742** ns | 2.951 / **0.748** ns |

route-38 laid out the mended scheduler of ecd9917 (below) with `make
signoff THREADS=12 SIGNOFF_ARGS=--record` on a clean checkout of
ecd9917 and an empty build folder; the checkout was moved to b35a0f4,
whose later commits change the testbench, tests and documents only,
before the sign-off command ran (Cockle-DDE Flow Runs, Scheduler Delay
Writes and Head Reads). Its sign-off failed on hold alone, -0.133 ns at
the slow corner on scan hops into the third frame information entry of
the remapper, whose gated clock arrives last after the patch stage's
route. The patch stage now repairs hold once more on its extracted
database (5e7c88c and f331881).

route-39 is `make signoff` again in that checkout moved to f331881,
with stages 01 to 12 from route-38's build (the same inputs): the patch
stage's second repair took the extracted hold from -0.086 to +0.030
ns. Its sign-off failed only on the pending list's hold row, under
which nothing failed any more; with the row removed (913b433) the
sign-off command ran again on the same build from a clean checkout of
913b433 and gives SIGNOFF PASS with 28 checks passed. Setup is +0.416 ns at the slow corner,
hold +0.030 ns, with 36.12 mW of workload power, 1.218 mm2 of cells and
39,739 synthesized cells; `runs/signoff.csv`, the picture and the path
excerpts in `runs/` are from it. `make antenna-strict` passes on its
GDS (2 gates at 202.7 standing, none over 220), and scan shift,
four-state, the hold-buffer share (0.300% func, 0.476% shift) and the
floorplan check (18 of 18) pass. `make check-skew` passes 17 of 19, with
insertion delay at 2.951 ns, and misses:

- the flow-state loop group, at -0.131 ns of the register mean against
  a tolerance of 0.1 ns;
- skew outside the schedule, 0.748 ns against 0.6 ns, from 2.203 ns at
  a scan lockup latch to the late frame information entry clock.

`signoff/pending` lists these two. Every stage of `flow/` ran in
route-39, and no ECO script or patch outside the flow is kept. Release
1.3 is not made.

route-37 laid out the RTL of 11c7a65 with a protection diode
(`sg13g2_antennanp`) in front of every SRAM input and beside every
gate that an SRAM output drives (Cockle-DDE Specification, section
8.5; Cockle-DDE Flow Runs, SRAM Pin Antennas). The router's antenna
check and the sign-off command read the SRAM views only, and `make
antenna-strict` runs the kit's antenna deck on the final GDS with each
layer's metal counted only while a diode or driver is joined on that
layer or below; it fails a gate over 220 (limit 200). route-37 gave
SIGNOFF PASS with 29 checks, and with the diodes' diffusion taken out
of its routed GDS the strict check fails 162 gates, 110 of them inside
the SRAMs.

route-36 laid out the same RTL without the diodes (Cockle-DDE Flow
Runs, Growth Round and Frame Gaps).

route-35 laid out the RTL before the egress mends (Cockle-DDE Flow
Runs, Stream Generator Rate), route-32 the RTL before the stream
generator's mend (Fourth Round Buffer and Idle Count), and route-31
the RTL before the fourth round buffer (Register Clock Gating).

The RTL has six functional mends since route-29, each with a run that
failed before it and a broken-design case that reverses it (Cockle-DDE
Test Plan, sections 4.1 and 4.4):

- a built egress round keeps the layout of `EGRESS_MEMBERS` and
  `EGRESS_SQ` that it was built with (egress_layout);
- one egress member asked in every cycle always finds its round built
  (single_member);
- no idle frame goes out between frames while one is eligible
  (stored_frames);
- a clear of the ingress enable realigns the group and drops the frame
  being received (ingress_pause);
- a round is read every N cycles with both members of one member
  buffer enabled, so bursts at one word a cycle are absorbed
  (member_bursts);
- the edge-aligned reset copies are read only at clock edges (control
  unit bench, short pulses out of each copy).

Two more mends followed route-31 (b3957af, Cockle-DDE Design Review,
DR-35 and DR-36):

- a fourth round buffer takes the first round after a write that grows
  the egress group, so a mapper at one request a cycle finds it built
  (egress_growth);
- the idle frames of the rounds taken in a cycle reach `IDLE_OUT` as one
  count, so closes at the pace of Table 3 lose none (idle_closes).

One more followed route-32 (6a8d701, Cockle-DDE Design Review, DR-37):

- the stream generator never falls short of eight bytes a cycle while
  frames are stored, so rounds closed every N/2 cycles, the fastest
  pace of Table 3, are always built (frame_closes and the paced_closes
  runs with 1 to 8 members). The gearbox reads a frame's last word of
  up to four bytes with the word before it, units hold whole words with
  the core header beside the first word, the unit stage takes its word
  straight from the raw stage and never waits for a next frame, and the
  packer takes a unit beside the bytes that the builder leaves.

Two more followed route-35 (11c7a65, Cockle-DDE Design Review, DR-38
and DR-39):

- the first round of the new layout after a write that grows the
  egress group is built in time beside a frame end, since the packer
  counts the builder's two words in the fourth round too
  (growth_short_frames);
- no idle frame goes between stored frames of a zero-delay flow at the
  fastest pace of Table 3: the next frame is requested at 12N + 120
  bytes ahead of the mapper, the scheduler's link walk waits for the
  next request, and the new head's timestamp read starts from the walk
  result (paced_closes, which now fails on such an idle frame, and
  paced_pair). The link walk model (Cockle-DDE Queue Protocol Models,
  6.5 to 6.7) and three new cases of the scheduler's unit bench cover
  the walk's wait.

Two more followed route-37 (ecd9917, Cockle-DDE Design Review, DR-39;
Cockle-DDE Specification, section 5):

- a `FLOW_DELAY` write applies from the next frame that becomes the
  flow's head also while a zero-delay flow's frames are queued, since
  the link walk takes its zero-delay flag from the flow's delay as each
  walked frame becomes head (delay_write; before, queued frames left
  thousands of cycles before arrival plus the new delay);
- no idle frame goes between eligible frames of a flow with a delay at
  the fastest pace of Table 3: head timestamp reads go ahead of reads
  of freed space, a read of freed space gives way once to a head read
  that comes before its data are taken, and the end of the last frame
  fetched returns the space up to it without a read (the paced_closes
  runs with flow 0 at a delay, and order_closes, whose reads of freed
  space meet head reads).

The 39 added runs stand in `tb/more_runs.txt`, since sign-off takes
twelve. On 0d75c5c the 51 runs of `make bench` pass. ABC maps with `&nf`, pin permutation, 32 cuts and eight
area-flow rounds, which keeps the starting utilization at 0.5387 on
11c7a65 (Cockle-DDE Flow Runs, Starting Utilization and Growth Round
and Frame Gaps). The mended netlist had
filled the frozen outline to a starting utilization of 0.545. The
floorplan now lets the bits of one register without a reset share a
tie cell for RESET_B, and ABC maps without buffering or sizing, which
brings it to 0.537 (Cockle-DDE Flow Runs, Starting Utilization).

Open, and not part of the sign-off:

- The two skew-schedule entries above (route-39).
- A head timestamp read that comes while a read of freed space that
  has already given way once is under way waits up to four cycles. No
  run was built to make one, and none was seen (Cockle-DDE Flow Runs,
  Scheduler Delay Writes and Head Reads).
- The testbench holds a frame whose head change cannot be placed before
  or after a `FLOW_DELAY` write only to the smaller of the two delays,
  and no run writes a delay in a flow with holding or while the mapper
  waits (Cockle-DDE Test Plan, section 5).
- On route-38, 167 of the 3,293 SRAM inputs and driven gates have
  their diode beyond the reach that the flow aims at (30 um of the
  first row in front of the pin, 10 um of the gate), where
  legalization moved it in dense rows. `make antenna-strict` passes
  them; they were not looked at one by one.
- No run rejects the broken-design case bench_walk_wait (the link
  walk valid for one cycle only) since ecd9917: with head reads first,
  a zero-delay flow's next frame granted eight cycles after the last
  also keeps up at the fastest pace, so no run tells the walk's wait
  apart (182 runs at seeds 1 to 7 pass with the case). `make bench-case`
  leaves it out and `make bench-case-open` fails on it (Cockle-DDE
  Test Plan, section 5).
- `make unit-ctrl` does not build: its bench drives the register
  file's idle frame event with one bit, where the remapper gives a
  five-bit count since b3957af. It is not part of CI.
- The patch stage splits a clock net only where part of its loads lie
  far from the driver. The worst register clock pin passes the
  sign-off's 150 ps at the typical corner on route-39.
- Capture mode is not a signed-off mode (Cockle-DDE Design Review,
  DR-6).
- A delay cell that the ECO adds to an SRAM branch is estimated about
  0.03 ns early (Cockle-DDE Skew Schedule, section 6).
- The resets run with seeds 3, 11, 16, 18 and 19 and the store_full
  run with seed 5 lose the egress stream, in release 1.2 and in the
  mended design alike (Cockle-DDE Test Plan, section 5).
- Known mutant survivors are listed in the Cockle-DDE Test Plan.
- The integration notes, the skew schedule's table of achieved
  arrivals and the pin table still give release 1.2's run (route-27).

CI (`bash .ci/run` on a clean clone as root with CI=true and an empty
HOME) passed on 7fef7d3 in about 104 minutes, run at low priority beside
route-39, with make lockstep 51 of 51. On 10f5224
it had failed in `make bench-case` on bench_walk_wait alone, which
b35a0f4 took out of that target (see the open list). Later commits
change the patch stage, records, documents and the pending list.

## Releases

| Release | Tag | Design commit | Run | Verdict |
|---|---|---|---|---|
| 1.2 | `v1.2` | 0c11a65 | route-27, from an empty build folder | SIGNOFF PASS, 30 checks with `--release` |
| 1.1 | `v1.1` | f940bf1 | route-24, stages 01 to 11 from earlier builds with the same inputs | SIGNOFF PASS, 30 checks with `--release` |
| 1.0 | `v1.0` | 3967f6f | route-10 | SIGNOFF FAIL, 25 passed; not signed off |

Each release holds the RTL and testbench, the constraints of both
modes, the skew schedule with its achieved arrivals, the integration
notes with the pin table, and the flow that rebuilds the GDS and the
hand-off views. The history of earlier runs is in `runs/` (Cockle-DDE
Run History and the run records).

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every result), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and for `make model` the Debian package `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan check, the four-state check, the strict antenna check's damaged case, the view cases, the bench cases, the remapper's damaged case and their fault cases, and the lockstep check against release 1.2 with the later mends |
| `make signoff` | The flow to the final database through the ECO and patch stages, GDS and views, then `signoff run` with the strict antenna check beside it, and the own checks (scan shift, four-state, skew schedule, hold-buffer share, floorplan on the final database); route-27 took 2 h 24 min on 8 threads from an empty build folder |
| `make antenna-strict` | The kit's antenna deck, edited at run time so that a layer's metal counts only while no diffusion is joined to the gate on that layer or below, on `build/flow/final.gds` with the SRAMs' own metal and gates; fails on a gate over 220 (19 min on 4 threads on route-37); `make antenna-strict-case` (in CI) must fail on its generated damaged GDS |
| `make final` | The flow to `build/flow/final.odb` and `final.v`: clock tree, repair, global and detailed routing, ECO, patch |
| `make gds views` | `build/flow/final.gds` and the hand-off views in `build/views` (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make power-breakdown` | Workload power by class of the final database, with the sign-off's typical extraction and activity; `POWER_ODB` and an empty `POWER_SPEF` give an estimate at an earlier stage |
| `make scan-shift four-state check-skew hold-share antenna-strict` | The own checks; each has a `-case` target that must fail on its damaged input |
| `make bench` | Builds the testbench with Verilator and runs the twelve sign-off runs of `design.json` and the 39 of `tb/more_runs.txt` |
| `make bench-case-open` | The broken-design cases that no run rejects on the current RTL (bench_walk_wait); fails while any is not rejected (outside CI) |
| `make lockstep` | The 51 runs with release 1.2's RTL, taking the later functional mends from `tests/lockstep/release_mends.patch`, beside the design, compared every cycle; a run whose bench failure is a `bench_more:` row of `signoff/pending` is judged on the comparison alone; `make lockstep-case` must fail on its damaged enable |
| `make unit-front unit-back unit-ctrl` | Unit benches; `make unit-back-case` runs the remapper and scheduler benches against their damaged cases |
| `make pin-table` | Regenerates the Cockle-DDE Pin Table from `build/flow/final.odb` |
| `make runs-place runs-route runs-signoff` | The layout pictures, placement excerpts and the worst sign-off paths of `runs/` |
| `make model model-counterexamples` | The Murphi models, and each model rule switched off, which must fail on its own property (outside CI) |

`build/` holds every result and is not committed. Each flow stage is
rebuilt when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | Testbench and reference model |
| `tests/` | Unit benches, the benches of the own checks and their damaged cases |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | One Tcl script per stage and the settings |
| `scripts/` | Floorplan check, skew derivation and schedule check, hold-buffer share, strict antenna check, power breakdown, scan shift and four-state checks, pictures |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification (reStructuredText) |
| `runs/` | Run table, records, picture and report excerpts |
