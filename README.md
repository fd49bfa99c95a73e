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

The design is **not signed off**. It has been taken to GDS once by
`make signoff` from a clean checkout (run route-2, commit 4fa977e), and
the sign-off command returned SIGNOFF FAIL. DRC, LVS, routing, the
power grid, the SDC checks, bench, coverage and mutants pass. Timing,
electrical rules, clock slew, the skew schedule and the checks that
simulate the netlist (gate simulation, power, IR drop) are open, each
in `signoff/pending` with its figure.

## Targets and results

Routed figures come from `signoff run signoff/cockle_dde.toml` inside
`make signoff` on a clean checkout of commit 4fa977e (run route-2 of
Cockle-DDE Flow Runs, section 1), with extracted parasitics and 5% OCV.
The RTL of that commit is the frozen RTL of commit a6ef557.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained egress rate | at least 1200 Mb/s | 1213.2 Mb/s | bench run `workload`, route-2 |
| Setup, func, slow corner | 8.51 ns, 0.25 ns uncertainty, 5% OCV | WNS -1.737 ns, 74 endpoints, TNS -30.5 ns (**missed**) | route-2 |
| Setup, shift, slow corner | 40 ns | met (WNS +19.1 ns with the views' extraction) | route-2 |
| Hold, func | fast corner, 0.05 ns uncertainty | WNS -0.025 ns, 6 endpoints at `in_mfi` (**missed**) | route-2 |
| Hold, shift | fast and slow corners | WNS -0.145 ns, up to 16 endpoints (**missed**) | route-2 |
| Port budgets | in_ 3.8, slot_ 4.3, eg_ 3.4, s_axi_ 9.0 ns, shift 16 ns | sdc and constrained checks pass | route-2 |
| Insertion delay | at most 3.0 ns | 2.846 ns | `make check-skew` with the views' extraction, route-2 |
| Skew outside the schedule | at most 0.6 ns | 0.883 ns (**missed**) | `make check-skew`, route-2 |
| Skew schedule | every SRAM and loop group within 100 ps | SRAMs +0.138 to +0.405 ns, loop groups -0.114 to +0.447 ns (**missed**) | `make check-skew`, route-2 |
| Hold buffers | under 8% of standard-cell area, both modes | 0.617% func, 0.806% shift (934 hold cells) | `make hold-share`, route-2 |
| Scan | 8 chains, lockup latches between trees | 8 chains of 1110 or 1111 flops, 1 lockup latch, every bit shifted through | `make scan-shift` on the final netlist, route-2 |
| Four-state | no control output unknown after reset | 9 ports known in 1096 cycles | `make four-state` |
| Outline | 2:1, long side west to east, 53% starting utilization | die 2884.32 x 1455.30 um, core 2864.16 x 1432.62 um, 53.0% | floorplan of route-2 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing and grid checks pass | route-2 |
| DRC and LVS | no error, no waiver | both pass (SRAMs as the kit's black boxes; density not checked) | route-2 |
| Static IR drop | 3% per rail | not measured: the netlist's split ports stopped the workload simulation | route-2 |
| Size | about 32,000 placed cells | size check passes (bar 64,000); 99,017 synthesized cells with buffers | route-2 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | route-2 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.9% of branches | route-2 |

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

- Setup at the slow corner (-1.737 ns): the transposer's lane nets run
  round the member-buffer SRAM rows, and their extracted loads are up
  to four times the estimates that placement and global-route repair
  saw. An ECO stage on the routed design's own extraction is written
  (`make eco`), but its incremental detailed route did not converge and
  a full reroute after it moved the worst path, so the final database
  is taken before it (Cockle-DDE Flow Runs, route-2).
- Hold at input ports and on scan paths (up to -0.145 ns), slew on 126
  pins, capacitance on 100 pins and clock slew at the typical corner
  on 25 pins, from the same extracted loads.
- Gate simulation, power, IR drop and the RTL comparison could not run
  on route-2, whose synthesis split the ports into escaped bits.
  Synthesis now keeps buses (commit 3656813); the rebuilt run has not
  been read yet.
- Insertion delay, skew outside the schedule and the loop-group
  tolerance are missed by the tree (Cockle-DDE Flow Runs, Clock Tree
  on place-4).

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
