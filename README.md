# Subotica-ICP

Subotica-ICP is the point-to-plane ICP unit of a lidar odometry SoC. It
estimates a surface normal for every point of a 128-beam range image with
Jacobi eigen-solvers, and accumulates the normal equations of one
Gauss-Newton iteration against the previous frame. It is hardened as one flat
ASAP7 block, `subotica_icp`, with a 1.125 GHz core clock, three normal engines
and nine SRAM macros.

![Placement of run P3: flip-flops by unit, macro row on the north edge](runs/P3_placement.png)

The picture is the placed block of run P3 (252 x 168 um), with the flip-flops
of each unit in their own colour, the other cells grey and the nine macros in
one row along the north edge.

The specification is `doc/specification.rst`, the ports, registers and
protocols are in `doc/interface.rst`, and the review findings and their tests
are in `doc/design_review.rst`.

## Targets and results

Figures come from the runs in `runs/` (table in `runs/README.rst`), at
commit c0fafd5 unless the row says otherwise. The block has not been routed,
so nothing here is signed off.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C | 888.8 ps, 27 ps uncertainty, 5% derates | WNS -5.5 ps, TNS -0.13 ns after placement, ideal clocks | P3 |
| micro-rotation loop, each engine | single-cycle, no exception | +42.3, +48.6, +59.5 ps after placement | P3 |
| hold at SS and FF | 8 ps uncertainty | not measured: no clock tree yet | |
| clk_cfg | 200 MHz, 150 ps uncertainty | no failing clk_cfg endpoint after placement | P3 |
| stream ports | 400 ps in, 355 ps out | constrained in `constraints/`; no failing port path after placement | P3 |
| register port | 2.5 ns each way | constrained; no failing port path after placement | P3 |
| modes | func, scan shift at 200 MHz | both constrained; shift not yet timed on a built tree | |
| correspondence throughput | 4.0 cycles at most | 4.000 cycles | bench `workload`, 0c9df32 |
| normal throughput | 160 cycles per engine at most | 52.47 cycles x 3 engines = 157.4 | bench `workload`, 0c9df32 |
| outline | 1.5:1 at 53% | 252.3 x 168.2 um die, aspect 1.4998, 52.95% | P3 |
| pins, layers, reserved M7 tracks | as the specification's floorplan | `scripts/check_floorplan.py` passes | P3 |
| SLVT share | 28% of cells at most | 209 of 132,244 cells, 0.16% | P3 |
| static IR drop | 3% per rail | not measured | |
| size | about 50,000 cells planned | 124,305 synthesized, 132,244 placed | S4, P3 |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass, and `--early` passes on the placed database; the full run needs a routed block | c0fafd5, ee1b061 |

## Building and testing

The tools are those of the machine image: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy and pytest, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, and beside it the flow through placement with `scripts/check_flow.py`, `scripts/check_floorplan.py` and `signoff run --early` on the placed database |
| `make test` | model tests and the bench |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make place` | synthesis, floorplan and placement |
| `make timing` | placed slack by unit and the micro-rotation loop slack of each engine |
| `make views` | the flow to GDS and the hand-off views |
| `make signoff` | everything from a clean checkout, the full sign-off run and the loop and floorplan checks on the final database; not yet run end to end |

`build/` holds all output and is never committed.

## Status

The RTL, model, bench, constraints and flow through placement are complete
at full size, with three engines and all nine macros. The bench passes
bit-exact against the model in all twelve runs, and the mutation check
catches every drawn mutant.

Open:

- The block is 2.6 times its planned 50,000 cells. The plan's per-unit
  estimates were low for ASAP7 at this clock: one engine is about 16,600
  cells, the window 31,000 and the normal-equation unit 23,000 in unit
  synthesis. The sign-off bar on synthesized logic cells (150,000) is met.
- The first clock tree (run C1, `runs/cts_attempt.rst`) left 3,247 endpoints
  failing, worst at clock-gate enables, and its repair stopped converging at
  -45 ps. The 355 fine-grained clock gates hang near the root of the tree and
  lose the insertion delay on their enables; the RTL's gating has to be
  coarsened and its enables registered beside the gates.
- Routing, GDS, hand-off views and the full sign-off run have not been run.
  Global placement estimated a routing congestion of 1.05. `signoff/pending`
  lists every check that waits for the routed block.
- Scan chains are stitched by the flow's own script; the scan shift
  simulation, the four-state reset simulation and the IR-drop analysis are
  not written yet.
- RTL freeze has not been declared. The crossing entries of the sign-off
  configuration are not written yet.
