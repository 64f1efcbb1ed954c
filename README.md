# Subotica-ICP

Subotica-ICP is the point-to-plane ICP unit of a lidar odometry SoC. It
estimates a surface normal for every point of a 128-beam range image with
Jacobi eigen-solvers, and accumulates the normal equations of one
Gauss-Newton iteration against the previous frame. It is hardened as one flat
ASAP7 block, `subotica_icp`, with a 1.125 GHz core clock, three normal engines
and nine SRAM macros.

![Run R15, routed: the flow's final routing image](runs/R15_routing.png)

The picture is the routed block of run R15, release 1.0.2 (257.6 x 171.7 um),
the flow's own final routing image reduced in size (`convert
final_routing.webp.png -resize 760x -colors 64`): the nine macros stand in
one row along the north edge, the stream ports are on the south edge and the
clock, reset, register and scan ports on the west edge. `runs/R13_routing.png`
is release 1.0.1's in the same way. `runs/R2_final.png` shows R2's database
with the flip-flops of each unit in their own colour, and
`runs/R14_eco_units.png` the eco stage's routed database of run R14 (release
1.0.2's RTL on the flow before the tree stage's clock slew step) in the same
way.

The specification is `doc/specification.rst`, the ports, registers and
protocols are in `doc/interface.rst`, the notes for the top level's
integration are in `doc/integration.rst`, and the review findings, their tests and
results are in `doc/design_review.rst`. The RTL was frozen at commit d81b42c
(see the specification's section on RTL freeze): a later change to `rtl/`
needs a reason from a report, a review finding or a failing test. Commit
09899c9 is such a change: it repairs a torn live `SUM*` read and the frames
after an abandoned frame (design review, rows D1 and D2), each with a bench
run that fails on release 1.0's RTL. It is release 1.0.1. Commit 4fa1cc9 is
another: it makes what a clear of `NORMAL_ENABLE` drops follow the beats
taken at the port (design review, row D3), with two bench tests that fail on
release 1.0.1's RTL. It is release 1.0.2, which is not signed off.

## Targets and results

**Release 1.0.2, the RTL of 4fa1cc9, is laid out by run R15:** one `make
signoff SIGNOFF_ARGS=--record` at commit 82eb3c3 from a new checkout with an
empty build folder (`runs/route.rst`, "Run R15"; `runs/R15_signoff.txt`).
It gave **SIGNOFF FAIL on one item**: setup at SS in the functional mode
misses by 0.05 ps (-5e-05 ns) on one of 34,336 endpoints,
`u_neq.token[10]` to `u_neq.g_group[4].g_slot[0].high_value[25]`; every
other check passed (27 passed), among them hold at +10.4, +15.6 and +9.1 ps
at SS, TT and FF, the port registers' clock spread (34.8 ps of 44.4 at SS),
clock slew (41.3 ps of 60 at TT), the electrical limits, routing, DRC, LVS,
equivalence, static drop and power.
**Release 1.0.2 is therefore not signed off.** The section "Release 1.0.2: run R15" below gives its figures
against release 1.0.1's. R15's flow is release 1.0.1's with two additions:
the tree stage buffers flip-flop clock pins whose slew is above 40 ps
(82eb3c3, `flow/clock_slew.tcl`), the step that the eco stage ran after
routing, and the eco_hold stage buffers signal inputs above 300 ps with the
routed extraction (28d9677). Run R14, the same RTL on the flow without the
first addition, was started three times and never ended: each start was
ended by a stop of its machine and lost its build folder
(`runs/route.rst`, "Run R14" and "R14's third start"). R15's pin placement
is R14's and is in `doc/pin_table.rst`: 327 of the 445 signal pins moved
from release 1.0.1's positions, by 2.9 um at the median and at most
52.7 um (`doc/integration.rst`, "Release 1.0.2").

Release 1.0 is signed off, and the table below is its run R10. Release
1.0.1, the repaired RTL of 09899c9, is signed off by run R13: SIGNOFF PASS
(28 checks passed), with the starting utilization (51.79% against
53 +/- 1) listed in `signoff/pending` with its cause, and its pins moved
from release 1.0's. The section "Release 1.0.1" below gives its figures
against R10's.

Release 1.0: run R10 is one `make signoff SIGNOFF_ARGS=--record`
at commit ea2034b, from a new checkout with an empty build folder, through
every stage from synthesis to the project's checks, in 4 h 26 min: it gave
SIGNOFF PASS (28 checks passed, the rest not applicable with their reasons),
and `signoff run --release` on the same build gave SIGNOFF PASS as well
(`runs/route.rst`, "Run R10"; `runs/R10_signoff.txt`; figures in
`runs/signoff.csv`). R10 repeats R9 to the figure at every sign-off check;
R9 was the same flow, run from R8's routed database (`runs/R9_signoff.txt`).
R8, the block before the ECO stage's port-register clock step, failed only
the port registers' clock spread (`runs/R8_signoff.txt`).

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C | 888.8 ps, 27 ps uncertainty, 5% derates | +4.4 ps at SS, +116.3 ps at TT, +168.7 ps at FF (sign-off `slack`, extracted); worst path u_window.ram_q[44] to mult_q[368]; R2: -159.7 ps | R10 |
| micro-rotation loop, each engine | single-cycle, no exception | +27.7, +38.2 and +42.2 ps at SS with sign-off's extraction (`scripts/report_timing.tcl`); R3: -7.7, +15.3, +11.1 ps | R10 |
| hold at SS, TT and FF | 8 ps uncertainty | +25.1, +18.2 and +9.4 ps at SS, TT and FF in func and shift (sign-off `slack`); the ECO stage adds 88 hold buffers; R2: -13.9 ps | R10 |
| clk_cfg | 200 MHz, 150 ps uncertainty | inside the slack figures above; its paths were not read separately | R10 |
| stream and register ports | 400 / 355 ps, 2.5 ns | constrained against the mean clock arrival; inside the slack figures above, not read separately | R10 |
| modes | func, scan shift at 200 MHz | both timed by sign-off at SS, TT and FF; shift setup +2,081.8 ps at SS | R10 |
| clock tree | port registers within 5% of the period (44.4 ps) of the mean clock arrival, at every corner | port registers within 36.6 ps of the mean of 447.5 ps at SS (sign-off `clocks` passes; R8: 45.8 ps, failed); clock slew 42.3 ps; 15,921 clk_core registers from 388.1 to 497.6 ps, a spread of 109.5 ps (`scripts/clock_report.tcl`, extracted, SS) | R10 |
| correspondence throughput | 4.0 cycles at most | 4.000 cycles | bench `workload`, R10 sign-off |
| normal throughput | 160 cycles per engine at most | 52.47 cycles x 3 engines = 157.4 | bench `workload`, R10 sign-off |
| outline | 1.5:1 at 53% | 257.58 x 171.72 um die (44,232 um2), aspect 1.500, fixed at the RTL freeze; 52.79% at the start (R8), 58.6% after routing (sign-off `size`) | R10, R8 |
| pins, layers, reserved M7 tracks | as the specification's floorplan | pins, layers, M8/M9 empty, no shape on a reserved M7 track, obstructions over all 1,342 reserved tracks (`scripts/check_floorplan.py` on the final database) | R10 |
| SLVT share | 28% of cells at most | 2.6% of 150,737 cells (`scripts/check_floorplan.py`) | R10 |
| routing | no violation | 0 router violations (sign-off `routing` passes), 831,587 um and 1,392,929 vias; detailed routing 1 h 20 min at a 47.8 GB peak, the ECO stage's route 43 min | R10 |
| LVS, DRC, antennas, equivalence, crossings, gate-level runs | pass | pass (LVS traces metal to the cells' pins, as the kit has no LVS deck; DRC ran on 94 of the die's 468 windows; the kit has no antenna rules) | R10 |
| static IR drop | 3% per rail | 1.92% on VDD, 1.79% on VSS (sign-off, static, fed at the 760 points a rail of `signoff/power_sources.toml`) | R10 |
| power | at the workload | 86.3 mW (sign-off `power`, typical corner; the SRAMs' share, 55.5 mW, is an estimate) | R10 |
| size | 152,660 cells placed and routed (first estimate about 50,000) | 134,460 synthesized, 150,737 placed and routed (sign-off's `placed_cells` and `scripts/check_floorplan.py`) | R10 |
| hand-off views | built and read back | built from R10's final database and read back by `scripts/check_views.py`: pass (445 ports, both Liberty corners with 610 arcs each, SPEF, SDC, GDS) | R10 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed; `signoff run --release` on the same build: SIGNOFF PASS, 29 passed (R8: SIGNOFF FAIL on `clocks`) | R10 |
| clean `make signoff` | 5 hours at most on the 15-core machine | met: 4 h 26 min from a new checkout (3 h 36 min to the views, 42 min of `signoff run`, 8 min of project checks); the same make took about 8 h 45 min on the slower machine of R8 and R9 | R10 |

### Release 1.0.2: run R15

R15 ran every stage from synthesis to the project's checks in one build
folder, at 82eb3c3: a `make cts` at 3328917 was started first and stopped
during placement, its synthesis and floorplan stamps standing since their
content keys are the same at 82eb3c3, and `make signoff
SIGNOFF_ARGS=--record` went on from placement (`runs/route.rst`, "Run R15").
The project's checks of the same make all passed: loop slack, floorplan
(with the starting utilization as a listed miss), reset simulation, scan
shift through all 16 chains, the views' read-back and the clock report.

| target | required | R15 (release 1.0.2) | R13 (release 1.0.1) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on `slack` alone, 27 checks passed | SIGNOFF PASS, 28 checks passed |
| clk_core setup | met at SS, TT, FF | **-0.05 ps at SS (one endpoint)**, +152.5 at TT, +195.0 at FF | +5.5, +140.6, +187.5 ps |
| hold | met at SS, TT, FF | +10.4, +15.6, +9.1 ps | +22.9, +15.6, +10.0 ps |
| port registers | within 44.4 ps of the mean | 34.8 ps at SS, 31.1 at TT, 28.7 at FF (468 registers, none over) | 35.0, 29.3, 26.2 ps |
| clock slew | 60 ps at TT | 41.3 ps | 52.2 ps |
| electrical | kit limits | 0 pins over; worst slew 296.8 ps at SS (320 allowed) | pass |
| static IR drop | 3% per rail | 1.91% on VDD, 1.92% on VSS | 1.98% on the worse rail |
| power | at the workload | 85.8 mW | 85.8 mW |
| throughput | 4.0 and 160 cycles | 4.000 and 157.4 cycles | the same |
| routing, DRC, LVS, equivalence, crossings, gate-level runs, bench, coverage, mutants | pass | pass | pass |
| size | 152,660 cells placed and routed | 126,394 synthesized (sign-off; the flow's synthesis report 126,403), 146,256 placed and routed (`scripts/check_floorplan.py`); cell area 20,127 um2 | 127,781 synthesized, 145,847 placed and routed |
| routing | no violation | 872,873 um of wire (sign-off), 0 router violations | 866,862 um |
| micro-rotation loop | single-cycle | +46.3, +39.7, +34.0 ps at SS (`scripts/report_timing.tcl` with sign-off's extraction) | +31.0, +31.4, +38.1 ps |
| starting utilization | 53 +/- 1% | missed: 51.57% (listed in `signoff/pending`) | missed: 51.79% |
| SLVT share | 28% at most | 2.8% | 4.9% |
| clean `make signoff` | 5 hours | missed: 6 h 52 min to the end of `signoff run` | missed (three runs in one build) |

All figures of R15 are sign-off's, from its `report.json` and output
(`runs/R15_signoff.txt`; `runs/signoff.csv`, renewed by this run).

### Release 1.0.1: runs R11 to R13

Release 1.0.1 is the repaired RTL of 09899c9 on release 1.0's outline and
flow, laid out in three runs that share one build:

- R11, one `make signoff SIGNOFF_ARGS=--record` from a new checkout with an
  empty build folder, every stage from synthesis (`runs/route.rst`, "Run
  R11"; `runs/R11_signoff.txt`). SIGNOFF FAIL on `clocks` alone: port
  registers 54.4 ps early at SS, and 160 clock pins of `u_neq` at 210 ps of
  slew at TT.
- R12, the eco stage again on R11's routed database, with the port-register
  step in rounds (cd01784) and a clock slew step (297615b) (`runs/route.rst`,
  "Run R12"; `runs/R12_signoff.txt`). The clock slew came to 51.8 ps and the
  early port registers to -34.9 ps, but hold at FF missed by 5.9 ps behind
  the new clock buffers and one scan-chain head was 50.6 ps late at SS.
- R13, the new eco_hold stage (685f04e) on R12's routed result, then
  `make signoff SIGNOFF_ARGS=--record` at 7767296 (`runs/route.rst`, "Run
  R13"; `runs/R13_signoff.txt`; figures in `runs/signoff.csv`, renewed by
  that run; layout picture `runs/R13_routing.png`).

R13's sign-off gave SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record were not applicable, with their reasons.
The project's checks of the same make all passed: loop slack, floorplan
(with the utilization as a listed miss), reset simulation, scan shift through
all 16 chains, the views' read-back and the clock report. The make's
eco_hold, final and sign-off steps took about 2 h 20 min after R12.

| target | required | R13 (release 1.0.1) | R10 (release 1.0) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS |
| clk_core setup | met at SS, TT, FF | +5.5, +140.6, +187.5 ps | +4.4, +116.3, +168.7 ps |
| hold | met at SS, TT, FF | +22.9, +15.6, +10.0 ps | +25.1, +18.2, +9.4 ps |
| port registers | within 44.4 ps of the mean | 35.0 ps at SS, 29.3 at TT, 26.2 at FF (465 registers, none over) | 36.6 ps |
| clock slew | 60 ps at TT | 52.2 ps | 42.3 ps |
| static IR drop | 3% per rail | 1.98% on the worse rail | 1.92% and 1.79% |
| power | at the workload | 85.8 mW | 86.3 mW |
| throughput | 4.0 and 160 cycles | 4.000 and 157.4 cycles | the same |
| routing, DRC, LVS, equivalence, crossings, gate-level runs, bench, coverage, mutants | pass | pass | pass |
| micro-rotation loop | single-cycle | +31.0, +31.4, +38.1 ps at SS (`scripts/report_timing.tcl` with sign-off's extraction) | +27.7, +38.2, +42.2 ps |
| starting utilization | 53 +/- 1% | missed: 51.79% (listed in `signoff/pending`) | 52.79% |
| size | 152,660 cells placed and routed | 127,781 synthesized, 145,847 placed and routed | 134,460 and 150,737 |
| routing | no violation | 866,862 um of wire, 1,373,108 vias, 0 router violations | 831,587 um |
| pins | as the specification's floorplan | on their edges and thirds (`scripts/check_floorplan.py`); 337 of 445 signal pins at other positions than release 1.0's, on the same edges (median 3.6 um, at most 76.6 um; `doc/integration.rst`, "Release 1.0.1") | release 1.0's pin table |
| clean `make signoff` | 5 hours | missed: R11 took 6 h 10 min to its sign-off; R12 and R13 went on in its build | 4 h 26 min |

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
| `make place`, `cts`, `route`, `eco`, `eco_hold`, `final` | the flow to each stage; a stage reruns when the content of its inputs changes; `cts` builds the tree, buffers flip-flop clock pins above 40 ps and repairs setup and hold with placement estimates; `eco` repairs the routed block with extracted parasitics at SS and FF (clock slew, port-register clock arrival, setup, hold) and routes the changes; `eco_hold` repeats the repair on that routed result (signal slew with the extraction, late port registers, setup, hold) |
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
three engines and all nine macros. The RTL was frozen at d81b42c and repaired
at 09899c9; the bench, model and documents describe the repaired RTL. Run R10
took the block from a new checkout through GDS, the hand-off views, the whole
sign-off and the project's checks in one `make signoff`. Setup and hold are
met at every corner in both modes after sign-off's extraction, as are the
clock tree's port skew, the electrical limits, routing, DRC, LVS,
equivalence, crossings, static drop, power, the gate-level runs and the
bench with its coverage and mutants. The project's checks pass on R10's
final database: loop slack of every engine, floorplan, pins, reserved M7
tracks, SLVT share, cell count, the four-state reset simulation, the scan
shift through all 16 chains, the views' read-back and the clock report.

Release 1.0.2 (RTL of 4fa1cc9) is not signed off: its clean run R15 gave
SIGNOFF FAIL on setup at SS, one endpoint 0.05 ps short (see "Targets and
results"). The flow's extraction read the same slack as -0.0 ps after the
eco_hold stage, whose setup repair works to a margin of 0 ps
(`SETUP_SLACK_MARGIN`) with placement estimates for the nets it changes and
had read +0.70 ps there. A scripted ECO step on the routed database (a
threshold swap on that path, which moves no pin) or a setup margin of a few
picoseconds in the ECO stages would be the next change; neither was made,
since a second run of the ECO stages and sign-off did not fit in the time left after R15. The bench,
model and documents describe release 1.0.2's RTL; the bench with coverage
and mutants passed in R15's sign-off.

Release 1.0.1 (repaired RTL, runs R11 to R13) is signed off. Open, each
written down:

- starting utilization: the frozen outline starts at 51.79% with the
  repaired RTL's smaller netlist (53 +/- 1); `signoff/pending` lists it and
  `scripts/check_floorplan.py` reports it as a listed miss.
- pins: R11's pin placement moved 337 of the 445 signal pins along their
  edges, so release 1.0.1's LEF differs from release 1.0's and the top
  level's wires to the block must be routed again (`doc/integration.rst`,
  "Release 1.0.1"). The flow places pins after global placement within
  regions; fixing them to a table is not done.
- clean run: release 1.0.1 is three runs in one build folder, not one clean
  `make signoff`. R11 ran every stage from a new checkout; R12 and R13 ran
  the two ECO stages on its routed database. The stage keys of synthesis to
  detailed routing are the same at 7767296 as in R11, so a clean run of that
  commit would start with R11's stages, but that run has not been made.

- The 5-hour bar for a clean `make signoff` is met on the machine of R10
  (4 h 26 min) and was missed on the slower machine of R8 and R9 (about
  8 h 45 min) with the same flow; the margin depends on the machine.
  Release 1.0.2's clean run R15 took 6 h 52 min from the start of synthesis to the end of its `signoff run` (01:19 to 08:11), so it misses
  the bar on this machine, whose stages took about as long as those of R14's
  second start. Its two ECO stages each route
  again over the whole die: the router's first iteration walks every window
  even for a few hundred nets (24 minutes in the eco stage, 28 in
  the eco_hold stage). R14, whose eco stage buffered 418 clock pins after
  routing, never ended: its first start had run 4 h 52 min and was still in
  the eco_hold stage's route when its machine stopped, and its third start's
  machine took 2 h 17 min to the end of global routing, where R15's took
  1 h 27 min.

Known weaknesses, listed and not fixed:

- The eco_hold stage's signal slew step (28d9677) buffers the inputs of
  signal nets above 300 ps at some corner with the routed extraction, ahead
  of that stage's repair, which judges slew with placement estimates. It was
  written for `net45197` of R14's eco stage (a BUFx24 driving 54 inputs
  within 23 x 29 um, up to 324.5 ps at FF with the extraction, which the
  repair left). R15 has no such net after its eco stage (no input over the
  320 ps limit there); the step found 31 inputs from 300 to 313.7 ps and put
  in 11 buffers (`runs/route.rst`, "Run R15"). It has run on that one
  routed database.

- The `abandon` bench test stops frame A at one point only (151 of 384 beats
  in both of its runs, since the stall is deterministic); the seeds vary the
  stop delay and the pause. `abandon_ended` and `abandon_flush` are
  deterministic too apart from the pause: each clears at one point (after
  233 of frame A's 384 outputs, and with 10 beats of the next frame taken).
- The model test `test_projection_angles` asserts an azimuth error under
  8 BAU for every sampled point with r_xy from 2,000 on (500 points of seed 7,
  3 of them below r_xy = 8,192). The specification's bound from 1,024 to 8,192
  is 49 BAU, and an exhaustive search found up to 24.99 BAU between 2,100
  and 8,192, so the test's bound holds only for its sample there; it was
  left as it is. `test_projection_azimuth_bands` judges the specification's
  three bounds (82, 49 and under 7 BAU from r_xy = 500, 1,024 and 8,192) on
  every integer point of the ring one unit wide at each band's lower edge
  and on 4,000 log-uniform points of each band: worst 80.32, 31.67 and
  5.27 BAU. It is a sample, not the exhaustive search, and it fails with
  twelve CORDIC steps in place of sixteen (8.20 BAU from 8,192).
- `live_sums` reads sums only during passes whose points all add the same
  terms, so that the bench can tell the values a sum held.
- Up to 7612651 the project's flat timing and clock reports read the
  constraints before the parasitics, so the port budgets were set from the
  mean clock arrival without wires (530.1 ps at SS on R11's block, where
  sign-off measured 438.6 ps), and the report read -17.7 ps on 42 input
  paths of `u_collect` where sign-off read +1.9 ps. They now read the SPEF
  first, as sign-off does, and gave sign-off's figures on R11's block
  (setup +1.9 ps, hold +25.2 ps at SS).
- The tree builder still builds leaf nets of `u_neq`'s clock gates that
  cross a macro: the registers of one accumulator lie on both sides of it
  and the leaf buffers in the channel east of it. Since 82eb3c3 the tree
  stage buffers the far pins after the tree is built (`flow/clock_slew.tcl`,
  379 buffers in R15), with placement estimates; once routed, 80 pins read
  above 40 ps again (128.7 ps at worst, `u_neq`'s low half), and the eco
  stage's own step buffered them (34 buffers).
- Both clock slew steps judge slew with placement estimates for the nets
  they change. Once routed, the eco stage's buffers' input wires were slower
  than estimated, which cost R12 its hold at FF (-5.9 ps); the eco_hold
  stage repairs what routing changes, at the cost of a second incremental
  route whose first iteration walks the whole die.
- The eco_hold stage's late-register step moves a clock pin one buffer up
  its tree by the flow's own measure of the mean clock arrival, and has run
  on one block only (R13, two registers).

- The four-state reset simulation runs the RTL as Yosys elaborates it
  (proc only), since Icarus cannot read several of its constructs.
- The scan shift simulation is zero-delay: it checks the chains' connections
  and order, not their timing, which sign-off's shift mode judges.
- Sign-off's DRC ran the deck on 94 of the die's 468 windows, and LVS traced
  the metal to the cells' pins only, since the kit has no LVS deck.
- The SRAMs have typical-only timing views, so paths through them, and the
  views' arcs that rest on them, are estimates.
- The flow's own static-drop report at the final stage reads 8.7% on VDD and
  11.1% on VSS at the slow corner, against sign-off's 1.92% and 1.79%.
  `scripts/ir_compare.tcl` traced most of it to the power that each takes
  (0.58 to 0.61 W at the slow corner with default activity, against the
  workload's 86.3 mW at the typical corner); with sign-off's feed points the
  flow's tool gives a drop per milliwatt within 25% of sign-off's. Why the
  tool's own feed points give less drop, and why the final stage's session
  reads more than a one-corner session, were not traced (`runs/route.rst`,
  "The flow's own static drop against sign-off's").
- Extracted parasitics were compared with the flow's estimates net by net on
  R10's global-route database (`runs/route.rst`, "Net-by-net correlation on
  R10"): the placement estimate is near the extraction (median 1.09 times
  its wire capacitance), but both estimates are 23 to 32 ps optimistic on
  the worst path, and the global route read back from its guides does not
  give the stage's own slack; the flow's layer and via resistances were not
  set from this reading.
- The ECO stage's stepped route is one incremental iteration over the whole
  die and then the router's stock rows; the first of those rows, which rips
  up only at violations, still takes as long as the incremental iteration
  (39 minutes in R8, 20 in R10), and why was not traced. The DRT-1231 retry
  of `flow/eco_route.tcl` ran for the first time in R14's eco stage, in both
  starts: the first route call stopped on `g_engine[0].u_engine.a00[23]`'s SE
  pin, a net that the repair had not touched, and in the first start the
  second call routed clean (`runs/route.rst`, "Run R14"). R15's eco stage
  stopped the same way on `u_regs.g_rotation[7].value[1]`'s SE pin, and
  its second call routed clean. The stop costs the stage the first call's
  time, 13 minutes in R14's second start and 12 in R15. No detailed route on
  this block has yet been resumed from a snapshot.
- The stock iteration table in `flow/drt_steps.tcl` is taken from the
  router's source of a recent version, not read from the installed binary.
- The port-register step of the ECO stage selects registers by the
  constraints' measure at the flow's extraction, and leaves registers just
  inside its 36 ps threshold where they are; its margin to sign-off's bar
  rests on one trial before routing.

## Release

Release 1.0 is the design at commit ea2034b, built by run R10: one `make
signoff SIGNOFF_ARGS=--record` from a new checkout of that commit with an
empty build folder gave SIGNOFF PASS (28 checks passed), and `signoff run
--release` on the same build gave SIGNOFF PASS (29 checks passed, among them
`record`, which found R10's figures equal to those of `runs/signoff.csv`).
The project's checks of the same make all passed. The commits after ea2034b
change records, documents and `scripts/ir_compare.tcl`, which `make signoff`
does not run; none changes the RTL, the constraints, the flow or the
sign-off configuration.

Release 1.0.1 is the repaired RTL of 09899c9 with the flow of 7767296,
built by runs R11 to R13 in one build folder (see "Release 1.0.1" above):
`make signoff SIGNOFF_ARGS=--record` at 7767296, the last of them, gave
SIGNOFF PASS (28 checks passed). `signoff run --release` on the same build then gave SIGNOFF PASS (29 checks passed, among them `record`, which found R13's figures equal to those of `runs/signoff.csv`; `runs/R13_signoff.txt`). The project's checks of the same make: all passed, with the starting utilization as a listed miss.
The commits after 7767296 up to 0853f40 change records and documents only. Release 1.0's
flow has no functional ECO script or patch that the new layout leaves unused:
its ECO stage (`flow/eco.tcl`) is a stage of the flow that built release
1.0.1 as well, and `flow/eco_hold.tcl` is new with it.

Release 1.0.2 is the RTL of 4fa1cc9 (design review, row D3) with the flow of
82eb3c3: release 1.0.1's flow (no file under `flow/`, `constraints/` or
`signoff/` differs between 7767296 and 4fa1cc9), the eco_hold stage's signal
slew step of 28d9677, and the tree stage's clock slew step of 82eb3c3. It is
built by run R15, one `make signoff SIGNOFF_ARGS=--record` from a new
checkout with an empty build folder. It gave SIGNOFF FAIL on setup at SS (one endpoint 0.05 ps short), so release 1.0.2 is not signed off and not cut. Its layout uses every stage of
that flow, the ECO stages among them, so no ECO script or metal patch is
left unused by it.
