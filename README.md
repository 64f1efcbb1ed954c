# Subotica-ICP

Subotica-ICP is the point-to-plane ICP unit of a lidar odometry SoC. It
estimates a surface normal for every point of a 128-beam range image with
Jacobi eigen-solvers, and accumulates the normal equations of one
Gauss-Newton iteration against the previous frame. It is hardened as one flat
ASAP7 block, `subotica_icp`, with a 1.125 GHz core clock, three normal engines
and nine SRAM macros.

![Run R8, routed: the flow's final routing image](runs/R8_routing.png)

The picture is the routed block of run R8 (257.6 x 171.7 um), the flow's own
final routing image reduced in size (`convert final_routing.webp.png -resize
760x -colors 64`): the nine macros stand in one row along the north edge,
the stream ports are on the south edge and the clock, reset, register and
scan ports on the west edge. `runs/R2_final.png` shows R2's database with
the flip-flops of each unit in their own colour.

The specification is `doc/specification.rst`, the ports, registers and
protocols are in `doc/interface.rst`, the notes for the top level's
integration are in `doc/integration.rst`, and the review findings, their tests and
results are in `doc/design_review.rst`. The RTL is frozen at commit d81b42c
(see the specification's section on RTL freeze): a later change to `rtl/`
needs a reason from a report, a review finding or a failing test.

## Targets and results

The block is not signed off. Run R8 is the first run since R2 to reach
sign-off: the flow at commit 3bae2c0 from an empty build folder to the routed
database, then `make signoff SIGNOFF_ARGS=--record` at commit 58f7ead for
the ECO stage, the final stage, the views, the whole `signoff run` and the
project's checks (`runs/route.rst`, sections "Eighth run", "R8's ECO stage"
and "Sign-off of R8"; excerpts in `runs/R8_signoff.txt`; figures in
`runs/signoff.csv`). Its verdict was SIGNOFF FAIL with 25 checks passed:
one item failed on the design, the port registers' clock spread in
`clocks` (45.8 ps against 44.4 ps), and `slack` and `electrical` failed only
on pending rows under which nothing failed any more, which are removed. The
figures below are R8's unless a row names another run; R2 and R3 are the
earlier runs that reached sign-off checks (`runs/README.rst`).

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C | 888.8 ps, 27 ps uncertainty, 5% derates | +4.4 ps at SS, +104.4 ps at TT, +157.2 ps at FF (sign-off `slack`, extracted); worst path u_window.ram_q[44] to mult_q[368]; R2: -159.7 ps, R3: -53.0 ps | R8 |
| micro-rotation loop, each engine | single-cycle, no exception | +27.7, +38.2 and +42.2 ps at SS with sign-off's extraction (`scripts/report_timing.tcl`); R3: -7.7, +15.3, +11.1 ps | R8 |
| hold at SS, TT and FF | 8 ps uncertainty | +25.1, +17.9 and +10.1 ps in func and shift (sign-off `slack`); the ECO stage added 11 hold buffers; R2: -13.9 ps | R8 |
| clk_cfg | 200 MHz, 150 ps uncertainty | inside the slack figures above; its paths were not read separately | R8 |
| stream and register ports | 400 / 355 ps, 2.5 ns | constrained against the mean clock arrival; inside the slack figures above, not read separately | R8 |
| modes | func, scan shift at 200 MHz | both timed by sign-off at SS, TT and FF; shift setup +2,081 ps at SS | R8 |
| clock tree | port registers within 30 ps or 5% of the mean | **missed**: u_collect.m_nrm_tdata[66] 45.8 ps before the mean of 447.4 ps at SS, 5 of 465 port registers over 44.4 ps (sign-off `clocks`); clock slew 42.3 ps; 15,921 clk_core registers from 388.1 to 497.6 ps, a spread of 109.5 ps (`scripts/clock_report.tcl`, extracted, SS). The fix is in the ECO stage of run R9, not yet judged | R8 |
| correspondence throughput | 4.0 cycles at most | 4.000 cycles | bench `workload`, R8 sign-off |
| normal throughput | 160 cycles per engine at most | 52.47 cycles x 3 engines = 157.4 | bench `workload`, R8 sign-off |
| outline | 1.5:1 at 53% | 257.58 x 171.72 um die (44,232 um2), aspect 1.500, fixed at the RTL freeze; 52.79% at the start, 58.6% after routing (sign-off `size`) | R8 |
| pins, layers, reserved M7 tracks | as the specification's floorplan | pins, layers, M8/M9 empty, no shape on a reserved M7 track, obstructions over all 1,342 reserved tracks (`scripts/check_floorplan.py` on the final database) | R8 |
| SLVT share | 28% of cells at most | 2.6% of 150,642 cells (`scripts/check_floorplan.py`) | R8 |
| routing | no violation | 0 router violations (sign-off `routing` passes), 831,468 um and 1,391,790 vias; detailed routing 3 h 03 min at a 47.3 GB peak, the ECO stage's route 1 h 36 min | R8 |
| LVS, DRC, antennas, equivalence, crossings, gate-level runs | pass | pass (LVS traces metal to the cells' pins, as the kit has no LVS deck; DRC ran on 94 of the die's 468 windows; the kit has no antenna rules) | R8 |
| static IR drop | 3% per rail | 1.92% (13.5 mV), sign-off, static, fed at the 760 points a rail of `signoff/power_sources.toml` | R8 |
| power | at the workload | 86.2 mW (sign-off `power`, typical corner; the SRAMs' share is an estimate) | R8 |
| size | 152,660 cells placed and routed (first estimate about 50,000) | 134,460 synthesized, 150,642 placed and routed (`scripts/check_floorplan.py`, sign-off's `placed_cells`) | R8 |
| hand-off views | built and read back | built from R8's final database and read back by `scripts/check_views.py`: pass (445 ports, both Liberty corners, SPEF, SDC, GDS) | R8 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks passed; `clocks` failed on the port registers' spread; `slack` and `electrical` on their stale pending rows (removed since). `signoff run --release` on the same build: SIGNOFF FAIL on the same checks | R8 |
| clean `make signoff` | 5 hours at most on the 15-core machine | **missed**: 5 h 31 min to the routed database, 1 h 47 min of ECO stage, 11 min of final stage and views, 1 h 15 min of `signoff run` | R8 |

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
| `make place`, `cts`, `route`, `eco`, `final` | the flow to each stage; a stage reruns when the content of its inputs changes; `eco` repairs the routed block with extracted parasitics at SS and FF and routes the changes |
| `make timing` | slack by unit, the micro-rotation loop slack of each engine, and with `PROPAGATED=1` the insertion delay and its spread |
| `make reset_sim` | the four-state reset simulation (Icarus, about 20 s) |
| `make scan_shift` | a shift through all 16 scan chains, simulated on the netlist of `SCAN_DB` (Icarus, about 8 minutes) |
| `make views` | the flow to GDS and the hand-off views (GDS, LEF with the reserved M7 tracks open, Liberty for SS and FF, netlists with and without supply pins, SPEF for SS and FF, SDC for func and shift) |
| `make check_views` | reads the views back and compares their pins, arcs, tracks and outline |
| `make pin_table` | rewrites `doc/pin_table.rst` from the placed database |
| `make signoff` | the views, the whole `signoff run`, and the project's own checks on the final database: loop slack and clock spread, floorplan, pins, M7 tracks, SLVT share and cell count, reset simulation, scan shift, view read-back, clock tree report |
| `make power_sources` | rewrites `signoff/power_sources.toml`, the static-drop feed points, from the floorplan |

`build/` holds all output and is never committed.

## Status

The RTL, model, bench, constraints and flow are complete at full size, with
three engines and all nine macros, and the RTL is frozen at d81b42c. Run R8
took the block to GDS, the hand-off views and the whole sign-off. Setup and
hold are met at every corner in both modes after sign-off's extraction, as
are the electrical limits, routing, DRC, LVS, equivalence, crossings, static
drop, power, the gate-level runs and the bench with its coverage and
mutants. The project's checks pass on R8's final database: floorplan, pins,
reserved M7 tracks, SLVT share, cell count, reset simulation, scan shift
through all 16 chains, the loop report and the views' read-back.

Open (every item is in `signoff/pending`):

- Port registers' clock spread: the output register bank of the normal
  stream is clocked early, and five of its registers, on one leaf net, are
  45.8 ps before the mean at SS against 44.4 ps allowed. The ECO stage now
  delays every port register more than 36 ps early with one buffer a leaf
  net (`flow/eco.tcl`, `ECO_PORT_EARLY_PS`); on R8's database with
  sign-off's extraction that took the earliest to -36.9 ps before routing.
  Run R9 is that ECO stage on R8's routed database: it routed to zero
  violations with setup +4.4 ps and hold +9.4 ps at the flow's own
  extraction, and has not been judged by sign-off (`runs/route.rst`,
  "Run R9").
- A clean `make signoff` takes about 8 h 45 min on this machine, against the
  5-hour target: detailed routing alone takes 3 h 03 min, and the ECO
  stage's route walks the whole die again (1 h 36 min in R8).

Known weaknesses, listed and not fixed:

- The four-state reset simulation runs the RTL as Yosys elaborates it
  (proc only), since Icarus cannot read several of its constructs.
- The scan shift simulation is zero-delay: it checks the chains' connections
  and order, not their timing, which sign-off's shift mode judges.
- Sign-off's DRC ran the deck on 94 of the die's 468 windows, and LVS traced
  the metal to the cells' pins only, since the kit has no LVS deck.
- The SRAMs have typical-only timing views, so paths through them, and the
  views' arcs that rest on them, are estimates.
- The flow's own static-drop report at the final stage reads 8.7% on VDD and
  11.1% on VSS at the slow corner, against sign-off's 1.92% with the feed
  points of `signoff/power_sources.toml`; the difference was not traced.
- Extracted parasitics have been compared with global routing's by worst
  slack, TNS and failing endpoints only, not net by net.
- The ECO stage's stepped route is one incremental iteration over the whole
  die and then the router's stock rows; in R8 the first of those rows, which
  rips up only at violations, still took 39 minutes, and why was not traced.
  The DRT-1231 retry of `flow/eco_route.tcl` has not been exercised, and no
  detailed route on this block has yet been resumed from a snapshot.
- The stock iteration table in `flow/drt_steps.tcl` is taken from the
  router's source of a recent version, not read from the installed binary.
- The port-register step of the ECO stage selects registers by the
  constraints' measure at the flow's extraction, and leaves registers just
  inside its 36 ps threshold where they are; its margin to sign-off's bar
  rests on one trial before routing.

## Release

Release 1.0 has not been cut. Its condition is a `make signoff` from a clean
checkout of the released commit whose `signoff run --release` passes. The
release bars were run once, on R8's build (`signoff run --release -j 6`,
flow of 3bae2c0 with the sign-off at 58f7ead): SIGNOFF FAIL, on the port
registers' clock spread and on the two stale pending rows named above. The
block is not signed off.
