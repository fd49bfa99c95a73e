# Cockle-DDE

Cockle-DDE is a GFP-over-VCAT frame delay emulator block for an
Ethernet-over-SONET tester, in IHP SG13G2 at 117.5 MHz. It realigns the
member words of a group of up to eight VC-4 members, delineates the GFP
frames, holds each frame in a 16 KB frame store for its flow's programmed
delay (up to 100 us at 1.2 Gb/s), and sends it again as member words in
answer to the mapper's slot requests. Configuration and counters are on
AXI4-Lite. The block is one flat level, `cockle_dde`, with ten SRAM
macros, implemented with the project's own Yosys and OpenROAD Tcl.

![Routed layout, run route-6](runs/route.png)

The design is **not signed off**, and release 1.0 has not been made.
Its latest finished run, route-6, is `make signoff` on a clean checkout
of commit f66c9f7 and returned SIGNOFF FAIL with 24 checks passed.
DRC, LVS, antennas, IR drop, the gate simulation, equivalence,
crossings, power, bench, coverage and mutants pass, and so do the scan
shift and four-state checks. Setup (-0.346 ns on 9 endpoints), clock
slew (1 pin), electrical rules and the skew schedule are open, each in
`signoff/pending` with its figure. The RTL comparison failed on
route-6 and its cause is fixed in commit a14342a, which has not yet
been through a finished run.

## Targets and results

Figures come from route-6 (`make signoff` on a clean checkout of
f66c9f7, Cockle-DDE Flow Runs, Slot Copies and Leaf Moves) with the
sign-off extraction and 5% OCV, and route-4 (41db9b3) is given beside
them.

| Target | Specification | route-6 (f66c9f7) | route-4 (41db9b3) |
|---|---|---|---|
| Sustained egress rate | at least 1200 Mb/s | 1213.2 Mb/s | 1213.2 Mb/s |
| Setup, func, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | WNS -0.346 ns, 9 endpoints, TNS -0.99 ns (**missed**) | -1.378 ns, 69 endpoints (**missed**) |
| Setup, shift | 40 ns | met | met |
| Hold, func and shift | fast corner, 0.05 ns uncertainty | +0.005 ns, met | -0.021 ns (**missed**) |
| Port budgets and port skew | in_ 3.8, slot_ 4.3, eg_ 3.4, s_axi_ 9.0 ns, shift 16 ns; port skew 0.5 ns | sdc, constrained and port skew pass | pass |
| Slew and capacitance | kit limits | 31 slew and 59 capacitance pins at the slow corner (**missed**) | 42 and 73 (**missed**) |
| Clock slew | 150 ps at the typical corner | 200 ps on 1 of 9352 pins (**missed**) | 419 ps on 108 pins (**missed**) |
| Skew schedule, SRAMs | each of 10 within 100 ps of -1.2 ns | all within 0.049 ns | 2 off by +0.600 and +0.588 ns (**missed**) |
| Skew schedule, loop groups | each within 100 ps of the mean | round state within; capture -0.167 to +0.505, link walk +0.130 to +0.199, hunt state -0.158, flow state +0.201 ns (**missed**) | capture -0.208 to +0.346 ns (**missed**) |
| Insertion delay | at most 3.0 ns | 3.296 ns (**missed**) | 3.077 ns (**missed**) |
| Skew outside the schedule | at most 0.6 ns | 1.071 ns (**missed**) | 0.839 ns (**missed**) |
| Hold buffers | under 8% of standard-cell area, both modes | 0.789% func, 1.181% shift | 0.789%, 1.077% |
| Scan | 8 chains, lockup latches between trees | 8 chains of 1168 or 1169 flops, 2 lockup latches, every bit shifted through | 8 chains, passes |
| Four-state | no control output unknown after reset | 9 ports known | passes |
| Outline | 2:1, 53% starting utilization, die at most 4,197,600 um2 | die 2884.32 x 1455.30 um (4,197,551 um2); starting utilization 0.540 (**missed**, fixed in a14342a, see Status) | 0.534 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing and grid checks pass | pass |
| DRC and LVS | no error, no waiver | both pass; SRAMs as the kit's black boxes | both pass |
| Antennas | kit rule | pass | 1 net (**missed**) |
| Static IR drop | 3% per rail | VDD 0.18%, VSS 0.13%; 66.9 mW on the workload | 0.21%, 0.16%; 65.6 mW |
| RTL comparison | netlist registers equal to the RTL | 72 round-buffer registers differ (**failed**, fixed in a14342a) | pass |
| Size | about 32,000 placed cells | 68,957 placed cells with scan, trees and repair, 1.215 mm2 | 66,153 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 |
| Coverage | 90% of lines and branches | passes | 99.47% lines, 97.96% branches |

## RTL changes after freeze

The RTL was frozen at commit a6ef557. Three changes followed, each for
a path that the routed design could not meet:

- 5468a8d: the transposer's byte crossbar became two registered stages,
  because route-3's worst path ran from the single-stage crossbar's
  lane selects round the member-buffer rows (Cockle-DDE Design Review,
  DR-20 to DR-22).
- 0215a9d: each remapper slot kept registered copies of the
  member-count decode, because every failing endpoint of route-4 and
  route-5 started at the member count, whose decode reached the 96
  round-buffer clock gates along the payload channel.
- a14342a: the slots copy the member count itself instead of its
  decode, because synthesis dropped the constant bits of the decode
  registers and route-6's RTL comparison then found 72 registers
  unlike the RTL.

The last two change no cycle of the design: the copies equal the
count in every cycle, which the assertion `decode_copy` holds in the
unit bench, and a damaged copy is caught (`make unit-back-case`). The
bench (12 of 12) and the back-end unit benches were run on a14342a;
coverage, mutants, equivalence and the RTL comparison were run on
0215a9d within route-6 and are not yet run on a14342a.

## Status

Closed since route-4: hold in both modes, antennas, the port skew,
the SRAM branches of the skew schedule (every SRAM within 0.049 ns on
the extraction), and the clock slew of the member channel (113 pins on
route-5 to 1 on route-6), with setup taken from -1.378 to -0.346 ns.

Open (each in `signoff/pending` with its figure and cause):

- Setup, 9 endpoints: the packer's round-take broadcast to the
  round-buffer clock gates, which rises through the gap between
  payload banks 0 and 1 and runs the width of the payload channel, and
  the next-pointer read enable of the link walk (-0.29 ns). The ECO
  repairs on estimates that read 0.40 ns better than the extraction
  after its route; commit 6aa41d3 sets its setup margin to that spread.
- Electrical rules: nets whose wires run round a macro row, which the
  estimates do not see.
- Clock slew on one remapper register across payload bank 1.
- Skew schedule and insertion delay: the member-channel leaves are fed
  by wires round RAM2 and RAM3 and arrive late (latest pin 3.296 ns).
  A member-channel clock branch up the gap between the member-buffer
  rows, tuned to the register mean, is the fix that the diagnosis
  points to; it is not built.
- The RTL comparison and the starting utilization (0.540) of route-6,
  whose cause is fixed in a14342a (synthesis reads about 0.535), not
  yet confirmed by a finished run. A run of a14342a with the ECO
  margin (route-7, Cockle-DDE Flow Runs, Count Copies) was stopped at
  global route, where its first route left 2,391 edges over capacity
  round payload banks 0 to 3 and the clean route did not converge; the
  cause is not yet found.
- The ECO does not route only the changed nets: with the kept wires
  the router stopped on SRAM pins and ports (DRT-1010), so it routes
  every signal net again from the existing guides.
- Capture mode is not a signed-off mode.

CI (`bash .ci/run` on a clean clone of a366358 as root with CI=true
and an empty HOME) finished without a failing target in 18 minutes.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every result), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and for `make model` the Debian package `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan check, the four-state check, the view cases, the bench cases, the remapper's damaged case and their fault cases |
| `make signoff` | The flow to the final database through the ECO stage, GDS and views, then `signoff run` and the own checks (scan shift, four-state, skew schedule, hold-buffer share, floorplan on the final database); route-6 took about 2.5 hours on 8 threads, DRC 35 minutes of it |
| `make final` | The flow to `build/flow/final.odb` and `final.v`: clock tree, repair, global and detailed routing, ECO |
| `make gds views` | `build/flow/final.gds` and the hand-off views in `build/views` (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make scan-shift four-state check-skew hold-share` | The own checks; each has a `-case` target that must fail on its damaged input |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make unit-front unit-back unit-ctrl` | Unit benches; `make unit-back-case` runs the remapper bench against its damaged case |
| `make pin-table` | Regenerates the Cockle-DDE Pin Table from `build/flow/final.odb` |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement and scan stitching into `build/flow` |
| `make runs-place runs-route runs-signoff` | The layout pictures, placement excerpts and the worst sign-off paths of `runs/` |
| `make model` | The Murphi models (outside CI) |

The hand-off views are built by `make gds views` from the final
database and are not committed. route-6 built every one of them:

| View | Make target | File |
|---|---|---|
| GDS | `make gds` | `build/flow/final.gds` |
| LEF | `make views-lef` | `build/views/cockle_dde.lef` |
| Liberty, slow and fast corners, each in a session of its own | `make views-lib` | `build/views/cockle_dde.slow.lib`, `cockle_dde.fast.lib` |
| Final netlist | `make views-netlist` | `build/views/cockle_dde.v` |
| SPEF | `make views-spef` | `build/views/cockle_dde.spef` |
| SDC of func and shift | `make views-sdc` | `build/views/cockle_dde.func.sdc`, `cockle_dde.shift.sdc` |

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
| `scripts/` | Floorplan check, skew derivation and schedule check, hold-buffer share, scan shift and four-state checks, pictures |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification (reStructuredText) |
| `runs/` | Run table, records, picture and report excerpts |
