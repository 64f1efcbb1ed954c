# Subotica-ICP

Subotica-ICP is the point-to-plane ICP unit of a lidar odometry SoC. It
estimates a surface normal for every point of a 128-beam range image with
Jacobi eigen-solvers, and accumulates the normal equations of one
Gauss-Newton iteration against the previous frame. It is hardened as one flat
ASAP7 block, `subotica_icp`, with a 1.125 GHz core clock, three normal engines
and nine SRAM macros.

![Run R1 after global routing: flip-flops by unit, macro row on the north edge](runs/R1_placement.png)

The picture is the block of run R1 after the clock tree and global routing
(257.6 x 171.7 um), with the flip-flops of each unit in their own colour: the
window blue, the point queues and the collector cyan, the engines purple, the
projection orange, the normal-equation unit red, the association pink, the
band brown and the registers green. Other cells are grey, and the nine macros
stand in one row along the north edge.

The specification is `doc/specification.rst`, the ports, registers and
protocols are in `doc/interface.rst`, and the review findings, their tests and
results are in `doc/design_review.rst`. The RTL is frozen at commit d81b42c
(see the specification's section on RTL freeze): a later change to `rtl/`
needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the runs in `runs/` (table in `runs/README.rst`). The
block has not finished detailed routing, so nothing here is signed off, and
the timing figures use placement or global-route parasitics.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C | 888.8 ps, 27 ps uncertainty, 5% derates | after the tree: WNS -9.2 ps over 144 endpoints (flow, both corners), -52.1 ps and -8.47 ns TNS at SS (`make timing`); -115 ps at global route, not repaired | C2, R1 |
| micro-rotation loop, each engine | single-cycle, no exception | +1.0, -0.8, -1.8 ps after the tree, SS, placement parasitics | C2 |
| hold at SS and FF | 8 ps uncertainty | met to the 15 ps margin before global routing, placement parasitics | R1 |
| clk_cfg | 200 MHz, 150 ps uncertainty | no failing clk_cfg register path after the tree | C2 |
| stream and register ports | 400 / 355 ps, 2.5 ns | constrained against the mean clock arrival; judged by sign-off on the routed block | |
| modes | func, scan shift at 200 MHz | both constrained; shift not yet timed on a built tree | |
| clock tree | port registers within 30 ps or 5% of the mean | register insertion 465.8 to 595.9 ps, spread 130 ps | C2 |
| correspondence throughput | 4.0 cycles at most | 4.000 cycles | bench `workload`, d81b42c |
| normal throughput | 160 cycles per engine at most | 52.47 cycles x 3 engines = 157.4 | bench `workload`, d81b42c |
| outline | 1.5:1 at 53% | 257.6 x 171.7 um die (44,232 um2), aspect 1.500, 52.79% | P4 |
| pins, layers, reserved M7 tracks | as the specification's floorplan | `scripts/check_floorplan.py` passes | P4 |
| SLVT share | 28% of cells at most | 0.4% of 143,883 cells | P4 |
| routing | no overflow, no violation | global route: no overflow, 25.6% usage; detailed route: 38,335, 6,003 and 4,504 violations after the first three iterations, not finished | R1 |
| static IR drop | 3% per rail | not measured; feed points at the top's M8 crossings are set | |
| size | about 50,000 cells planned | 134,469 synthesized, 143,883 placed, 159,879 after the tree | P4, C2 |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass at d81b42c, and crossings passes on the placed database of run P3; the full run needs the routed block | d81b42c, 2df01fd |

## Building and testing

The tools are those of the machine image: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy and pytest, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, and beside it the flow through placement with `scripts/check_flow.py`, `scripts/check_floorplan.py` and `signoff run --early` on the placed database |
| `make test` | model tests and the bench |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make place`, `cts`, `route`, `final` | the flow to each stage; a stage reruns when the content of its inputs changes |
| `make timing` | slack by unit, the micro-rotation loop slack of each engine, and with `PROPAGATED=1` the insertion delay and its spread |
| `make reset_sim` | the four-state reset simulation (Icarus, about 20 s) |
| `make scan_shift` | a shift through all 16 scan chains, simulated on the netlist of `SCAN_DB` (Icarus, about 8 minutes) |
| `make views` | the flow to GDS and the hand-off views (GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC) |
| `make signoff` | the views, the whole `signoff run`, and the project's own checks on the final database: loop slack and clock spread, floorplan, pins, M7 tracks, SLVT share and cell count, reset simulation, scan shift |
| `make power_sources` | rewrites `signoff/power_sources.toml`, the static-drop feed points, from the floorplan |

`build/` holds all output and is never committed.

## Status

The RTL, model, bench, constraints and flow are complete at full size, with
three engines and all nine macros, and the RTL is frozen. The bench passes
bit-exact against the model in all twelve runs, and the coverage and mutation
checks pass at d81b42c. The
four-state reset simulation and the scan shift simulation through all 16
chains pass. The flow has run through the clock tree and global routing.

Open (every item is in `signoff/pending`):

- Detailed routing of run R1 left 38,335 violations after its first
  iteration, 6,003 after its second and 4,504 after its third, nearly all on
  M2 and M3, and had not finished at this commit.
  GDS, hand-off views and the whole `make signoff` run have not been made.
- Setup after the tree misses by 9 to 52 ps depending on the parasitics
  (`runs/clock_tree.rst`). The clock gates hang on the tree builder's macro
  tree and the ungated registers on a register tree behind delay buffers, so
  paths between gated and ungated registers share only the root and pay the
  5% derates on about 450 ps of clock path. Global routing's parasitics put
  setup at -115 ps, and that repair was skipped in this pass.
- The register clocks spread over 130 ps, against 30 ps or 5% of the period
  at port registers.
- The micro-rotation loop is at 0 ps (+1.0, -0.8, -1.8) after the tree.
- The block is 2.9 times its planned 50,000 placed cells. The plan's per-unit
  estimates were low for ASAP7 at this clock; the sign-off bar of 150,000
  synthesized logic cells is met (134,469).
- `make signoff` has not run end to end. The static drop is not measured.
- The mutation check at d81b42c passes its bars with one survivor: the
  test-mode reset bypass of a single unit inverted. The bench's test-mode
  reset checks observe the point queue and the registers only.
