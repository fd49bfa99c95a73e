# Cockle-DDE

Cockle-DDE is a GFP-over-VCAT frame delay emulator block for an
Ethernet-over-SONET tester, in IHP SG13G2 at 117.5 MHz. It realigns the
member words of a group of up to eight VC-4 members, delineates the GFP
frames, holds each frame in a 16 KB frame store for its flow's programmed
delay (up to 100 us at 1.2 Gb/s), and sends it again as member words in
answer to the mapper's slot requests. Configuration and counters are on
AXI4-Lite. The block is one flat level, `cockle_dde`, with ten SRAM
macros, implemented with the project's own Yosys and OpenROAD Tcl.

![Routed layout, run route-2](runs/route.png)

The design is **not signed off**. It has been taken to GDS by `make
signoff` from a clean checkout (run route-2, commit 4fa977e), which
returned SIGNOFF FAIL, and rebuilt once more with the ports kept as
buses (run route-3, clean checkout of e5f0f0f, every check but DRC).
DRC (route-2), LVS, routing, the power grid, equivalence, structure,
crossings, the SDC checks, power, bench, coverage and mutants pass.
Timing, electrical rules, clock slew, IR drop, the skew schedule, the
gate simulation and the RTL comparison are open, each in
`signoff/pending` with its figure.

## Targets and results

Routed figures come from `signoff run signoff/cockle_dde.toml` with
extracted parasitics and 5% OCV, on the runs of Cockle-DDE Flow Runs,
section 1: route-2 (`make signoff`, clean checkout of 4fa977e) and
route-3 (clean checkout of e5f0f0f, `make final gds views`, then
`signoff run --only function,logic,timing,layout,lvs` and the own
checks). Both are built from the frozen RTL of commit a6ef557.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained egress rate | at least 1200 Mb/s | 1213.2 Mb/s | bench run `workload`, route-3 |
| Setup, func, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | WNS -2.834 ns, 66 endpoints, TNS -44.5 ns (**missed**); route-2 -1.737 ns | route-3 |
| Setup, shift, slow corner | 40 ns | met | route-3 |
| Hold, func | fast corner, 0.05 ns uncertainty | WNS -0.043 ns, 10 endpoints (**missed**) | route-3 |
| Hold, shift | every corner | WNS -0.097 ns, up to 16 endpoints at `scan_in` (**missed**) | route-3 |
| Port budgets | in_ 3.8, slot_ 4.3, eg_ 3.4, s_axi_ 9.0 ns, shift 16 ns | sdc and constrained checks pass | route-3 |
| Insertion delay | at most 3.0 ns | 2.769 ns | `make check-skew` with the views' extraction, route-3 |
| Skew outside the schedule | at most 0.6 ns | 0.901 ns (**missed**) | `make check-skew`, route-3 |
| Skew schedule | every SRAM and loop group within 100 ps | SRAMs up to +0.297 ns, loop groups -0.123 to +0.372 ns (**missed**) | `make check-skew`, route-3 |
| Hold buffers | under 8% of standard-cell area, both modes | 0.568% func, 0.838% shift (913 hold cells) | `make hold-share`, route-3 |
| Scan | 8 chains, lockup latches between trees | 8 chains of 1110 or 1111 flops, 1 lockup latch, every bit shifted through | `make scan-shift` on the final netlist, route-2 and route-3 |
| Four-state | no control output unknown after reset | 9 ports known over 1096 cycles | `make four-state` |
| Outline | 2:1, long side west to east, 53% starting utilization | die 2884.32 x 1455.30 um, core 2864.16 x 1432.62 um, 53.0% at the floorplan | floorplan, route-3 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing and grid checks pass | route-3 |
| DRC and LVS | no error, no waiver | DRC passes on route-2 (not run on route-3); LVS passes on both; SRAMs as the kit's black boxes, density not checked | route-2, route-3 |
| Static IR drop | 3% per rail | VDD 4.54% (**missed**), VSS within; 61.9 mW on the workload | route-3 |
| Size | about 32,000 placed cells | 46,881 logic cells (size check passes, bar 96,000 at synthesis); 63,919 placed cells with the tree and repair | route-2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | route-3 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.9% of branches | route-3 |

## RTL freeze

The RTL is frozen at commit a6ef557. The last change (the remapper's
member count, taken only where a round starts) followed a failing
one-member egress case. Later commits change no file in `rtl/`.

## Status

Done:

- Specification, review table, skew schedule, integration notes and
  test plan in `doc/`; Murphi models of the queue protocol.
- RTL at FLOWS 8 with all ten SRAM macros, the testbench (twelve runs,
  about 14 s of simulation) and its reference model.
- Flow from synthesis to GDS: scan replacement and stitching (8
  chains, 2 lockup latches), the clock trees with the SRAM branches
  tuned to the skew schedule, repair, global and detailed routing with
  antenna rounds, fill, GDS and the hand-off views (`make gds views`).
- Own checks: scan shift through every chain (`make scan-shift`), the
  four-state simulation (`make four-state`), the skew schedule
  (`make check-skew`), the hold-buffer share (`make hold-share`) and
  the floorplan check, each with a damaged case that it rejects.

Open (each in `signoff/pending` with its figure):

- Setup at the slow corner (-2.834 ns on route-3, -1.737 ns on
  route-2): the transposer's lane nets run round the member-buffer SRAM
  rows, and their extracted loads are up to four times the estimates
  that placement and global-route repair saw. An ECO stage on the
  routed design's own extraction is written (`make eco`), but its
  incremental detailed route did not converge and a full reroute after
  it moved the worst path, so the final database is taken before it
  (Cockle-DDE Flow Runs, First Sign-off Run).
- Hold at input ports and on scan paths (up to -0.097 ns), slew on 109
  pins, capacitance on 108 pins, 105 ports without a buffer, and clock
  slew at the typical corner on 29 pins.
- Static IR drop on VDD (4.54%, limit 3%) at the west edge.
- Gate simulation: every run fails at cycle 0 from all-ones start
  states; the RTL comparison finds 2,572 registers that differ. Both
  are not yet diagnosed.
- Two antenna faults on route-3 (none on route-2).
- Skew outside the schedule and the skew schedule's tolerance are
  missed by the tree, which was tuned on estimated wires.
- DRC was not run on route-3.

CI (`bash .ci/run` on a clean clone of e5f0f0f as root with CI=true)
exited 0 in about 15 minutes.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off
command, which judges every result), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), and for `make model` the Debian package `rumur`.
The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutants, the flow through placement, the early sign-off run on the placed database, the floorplan check, the four-state check, the view cases, the bench cases and their fault cases |
| `make signoff` | The flow to the final database, GDS and views, then `signoff run` and the own checks (scan shift, four-state, skew schedule, hold-buffer share, floorplan on the final database); takes about 2.5 hours on 8 threads |
| `make final` | The flow to `build/flow/final.odb` and `final.v`: clock tree, repair, global and detailed routing |
| `make gds views` | `build/flow/final.gds` and the hand-off views in `build/views` (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make scan-shift four-state check-skew hold-share` | The own checks; each has a `-case` target that must fail on its damaged input |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make unit-front unit-back unit-ctrl` | Unit benches |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement and scan stitching into `build/flow` |
| `make runs-place runs-route` | The layout pictures and report excerpts of `runs/` |
| `make model` | The Murphi models (outside CI) |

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
