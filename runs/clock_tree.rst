Second clock tree
=================

Run C1 (``cts_attempt.rst``) failed 3,247 endpoints after the tree, worst at
the clock-gate enables. Before changing the RTL's gating, the enable paths of
the placed database of run P3 were timed with ideal clocks, gate by gate.
Every group of gates had its worst enable path from the same start point:

::

   Startpoint: u_rst_core_sync.q$_DFF_P_
   Endpoint: u_neq.g_group[1].g_slot[0].u_low_gate.u_icg
     ... 10 cells, among them 4 repair buffers of the reset net
     673.5   data arrival time
     134.2   slack (MET)

The reset term that holds each gate open during reset came from the one
synchronizer register, whose net crossed the die through a buffer tree and
reached the 346 gate enables at up to 673 ps. With that start point removed
from the analysis, the functional enables had 98 ps (the collector's entry
gates) to 240 ps (the engines' datapath gates) of ideal slack, and most other
gates 350 ps or more.

Fix (commit d81b42c). Each unit takes the core reset from a distribution
register of its own, one cycle after the synchronizer, so that the reset term
of a gate enable starts inside its unit. The registers carry a keep attribute,
since synthesis merges equal registers otherwise. The bench passes 16 of 16
runs with the same figures (corr 4.000, normal 52.466 cycles).

Placement P4
------------

The same flow on the new netlist. ABC mapped the changed netlist differently
(10,000 more small inverting gates and 1,000 fewer XOR2), so the block grew.

.. list-table::
   :header-rows: 1

   * - figure
     - P3 (c0fafd5)
     - P4 (d81b42c)
   * - synthesized cells
     - 124,305
     - 134,469
   * - placed cells
     - 132,244
     - 143,883
   * - die (um)
     - 252.3 x 168.2
     - 257.6 x 171.7
   * - utilization at placement start
     - 52.95%
     - 52.79%
   * - setup WNS, ideal clocks (ps)
     - -5.5
     - -4.6
   * - setup TNS, ideal clocks (ns)
     - -0.13
     - -0.13
   * - micro-rotation loop slack, engines 0 to 2 (ps)
     - +42.3, +48.6, +59.5
     - +14.6, +37.4, +14.7
   * - SLVT share
     - 0.16%
     - 0.4%

Clock tree C2
-------------

``make cts`` on the P4 database (14 threads), with the port budgets set again
after the tree and ``repair_timing`` in the post-tree hook. The tree builder
put the 346 clock gates and the 9 macros on its macro tree and the 946
ungated registers on a register tree behind seven delay buffers. Timing
right after the tree, and after the stage's repair:

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 355 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 946 sinks.
       0* | ... | -132.131 | -32001.5 | -79761.4 | 1856 | g_engine[2]...g_column_gate[1].u_gate.u_icg/ENA
    final | ... |   -9.249 | -28083.7 |   -472.6 |  144 | g_engine[0].u_engine.a22[9]$_DFF_P_/D
   [INFO RSZ-0046] Found 11701 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10625 hold buffers.
   Took 4230 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose

The worst enable after the tree was 132 ps short, against 160 ps in C1, and
the setup repair converged: 1,856 failing endpoints became 144, with 0.47 ns
of TNS left. Of the failing endpoints right after the tree, 30 were gate
enables, which lost 97 ps on average to the gate's early clock, 79 were the
scan enable's paths into ``clk_cfg`` registers, and the other 1,745 were
register paths whose launch and capture clocks differ by 12 ps on average.
Those paths lose mostly to the 5% derates on the two clock paths, which part
at the tree's root when one register is gated and the other is not:

::

   u_window.phase[0] (ungated, launch)     483.4 ps late clock
   u_window.mult_q[160] (gated, capture)   405.7 ps early clock
   clock reconvergence pessimism            11.7 ps
   slack                                   -61.6 ps

Hold was the larger cost. The chains had been stitched by location before the
tree, so a scan-in pin often sits on another branch than its predecessor, and
10,625 hold buffers left 9.4 ns of hold TNS. The chains are therefore stitched
again by leaf clock net before global routing (commit 2df01fd), and the hold
buffers of the old order are removed with it (8,491 unloaded buffers in this
run). On the tree of a probe with the same settings this took the SS hold
violators from 1,591 to 373.

Probes. Each probe built the tree alone on the P4 database in a scratch
session (3 threads, no repair) and timed it at SS with placement parasitics.
They tested three causes: the levels of gated branches, the gates' insertion
delay, and the depth below each gate.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - setup WNS (ps)
     - setup TNS (ns)
     - failing endpoints
     - gate clock, mean (ps)
     - register clock, mean (ps)
   * - a
     - as the flow
     - -132.5
     - -77.7
     - 1,856
     - 404.9
     - 485.8
   * - b
     - ``-balance_levels``
     - -132.5
     - -77.7
     - 1,856
     - 404.9
     - 485.8
   * - c
     - ``-no_insertion_delay``
     - -138.3
     - -63.4
     - 1,285
     - 348.4
     - 447.3
   * - d
     - clusters of 30 sinks within 80 um
     - -154.3
     - -136.2
     - 2,623
     - 399.9
     - 483.3
   * - e
     - gates split to 24 sinks each (930 gates)
     - -462.1
     - -93.8
     - 2,392
     - 409.6
     - 489.9
   * - f
     - gates split to 12 sinks each (1,816 gates)
     - -706.4
     - -195.5
     - 3,221
     - 401.0
     - 479.7

None was better than the stock tree. The builder still buffered below every
split gate, so splitting moved no gate closer to the leaves and loaded the
enables further, and without insertion delay the gated registers spread from
326 to 549 ps. The stock tree was kept and the repair left to converge.

With the tree built, ``make timing PROPAGATED=1`` on the stage's database
gives, at SS with placement parasitics and the platform's clock wire estimate:

::

   func SS: WNS -52.1 ps, TNS -8469.4 ps, hold WNS -74.0 ps
   u_cfg_port             79     -52.1    -3454.3
   u_neq                 297     -34.2    -2812.8
   micro-rotation loop
     engine 0: 1.0 ps over 54 registers, met
     engine 1: -0.8 ps over 54 registers, MISSED
     engine 2: -1.8 ps over 54 registers, MISSED
   clock clk_core: 15921 register sinks, insertion 465.8 to 595.9 ps, spread 130.1 ps
   clock clk_cfg: 81 register sinks, insertion 78.3 to 79.7 ps, spread 1.4 ps

The ``u_cfg_port`` misses are the scan enable's paths into ``clk_cfg``
registers, which only the flow times: sign-off holds ``scan_en`` at 0 in the
functional mode. Not measured at this stage: the fast corner, the shift mode
and extracted parasitics.

Third clock tree
================

Run C3 built the tree on the placed database of run P5 (commit 4b2c49e,
``make place`` on 15 threads, 142,620 cells after placement) with the flow of
commit f0965f8. It changed three things against C2:

- the SRAM clock pins are taken off ``clk_core`` before the tree is built and
  joined after it to the ungated leaf net whose buffer is nearest
  (``flow/clock_macros.tcl``), so the macro tree holds the 346 clock gates
  alone;
- the stage repairs setup only, since hold is repaired once, at global
  routing, on the scan order stitched there;
- the flow times the functional mode as sign-off does, with ``scan_en`` and
  ``test_mode`` held low, so the shift paths into ``clk_cfg`` registers no
  longer reach the repair.

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 346 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 946 sinks.
   clock_macros: u_window.u_line_ram.u_macro on clknet_leaf_0_clk_core_regs, 112.5 um from its leaf buffer
       0* | ... | -110.726 |   -32502.1 |   -72783.9 |   1846 | u_window.g_stage_gate\[8\].u_gate.u_icg/ENA
    final | ... |  -29.413 |   -29956.2 |   -10340.5 |    862 | u_window.term_q\[111\]$_DFF_P_/D
   [INFO RSZ-0045] Inserted 128 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 5515 instances: 330 up, 0 up match, 0 down, 5185 VT

The stage took 2,264 s against C2's 4,230 s of repair alone, and inserted
128 buffers against C2's 10,625 hold buffers. Setup after the repair is
-29.4 ps over 862 endpoints (C2: -9.2 ps over 144, after a repair that also
ran hold), with placement parasitics.

Probes. Each probe built the tree alone on the P5 database in a scratch
session, without repair, and was measured at SS with placement parasitics
and the M5 clock-wire estimate by ``scripts/clock_report.tcl``, which gives
the insertion at gated and ungated sinks and the clock cells that the launch
and capture paths of the worst 100 paths of each group share.

.. list-table::
   :header-rows: 1

   * - probe
     - tree
     - setup WNS (ps)
     - setup TNS (ns)
     - hold TNS (ns)
     - gated insertion, min / mean / max (ps)
     - ungated insertion, min / mean / max (ps)
     - shared clock cells, mean
     - reconvergence credit, mean (ps)
   * - A
     - stock, SRAMs on the register tree (as C3)
     - -109.6
     - -70.47
     - -18.28
     - 404.7 / 463.4 / 504.0
     - 450.2 / 463.1 / 562.0
     - 0.6
     - 6.0
   * - B
     - ``-no_insertion_delay``
     - -129.9
     - -58.05
     - -60.33
     - 390.8 / 418.7 / 490.3
     - 303.9 / 320.2 / 426.6
     - 1.9
     - 13.6
   * - E
     - B, then BUFx2 chains on the 90 ungated leaf nets (506 buffers), the
       registers and SRAMs moved behind them, clock gates left on the leaf
     - -194.6
     - -129.97
     - -39.89
     - 390.0 / 417.2 / 487.8
     - 424.1 / 449.6 / 609.9
     - 2.0
     - 14.4
   * - E2
     - as E with the chain lengths set from the 21.6 ps a stage that E gave
     - -176.1
     - -89.94
     - -30.05
     - 390.0 / 417.2 / 487.8
     - 403.5 / 427.5 / 591.4
     - 2.0
     - 14.4

In the stock tree the launch and capture clocks of the worst paths share
0.6 cells on average, the root buffer at most, and 149 of the 219 register
paths run from an ungated register to a gated one. The ungated registers
reach up to 562 ps against the gated ones' 504. Without insertion delay the
two kinds share two cells and twice the reconvergence credit, but the
ungated registers arrive 100 ps ahead of the gated ones. Chains that delay
the ungated leaves kept the shared cells and the credit, but the SRAM
branches, already at the end of long leaf wires, came out up to 110 ps late,
and setup was worse than the stock tree's in both attempts. C3 keeps the
stock tree. A tree that shares its upper levels between gated and ungated
registers needs the leaf delays set sink by sink, with the SRAMs on leaves of
their own, and is not built yet.

Not measured at this stage: the fast corner, clock slew at the SRAM pins, and
extracted parasitics.

Fourth clock tree
=================

Run V1 placed and built the tree with the flow of commit d117c64, whose
placement estimate takes the platform's signal wire values 1.6 times, and
which gives each SRAM a leaf buffer of its own. Measured by
``scripts/clock_report.tcl`` with the platform's values (as for C3, so the
two compare), at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - C3 (f0965f8)
     - V1 (d117c64)
   * - cells after the tree
     - 145,945
     - 156,786
   * - setup WNS / TNS
     - -30.0 ps / -10.54 ns
     - -35.3 ps / -3.46 ns
   * - hold WNS / TNS, not yet repaired
     - -116.3 ps / -23.55 ns
     - -93.8 ps / -27.74 ns
   * - insertion, gated flip-flops (ps)
     - 405.5 / 464.0 / 505.5
     - 392.5 / 445.6 / 478.0
   * - insertion, ungated flip-flops and SRAMs (ps)
     - 450.2 / 463.5 / 564.0
     - 457.7 / 470.0 / 548.6
   * - insertion, SRAMs (ps)
     - 513.7 / 538.1 / 564.0
     - 501.3 / 519.6 / 548.6
   * - shared clock cells, worst paths, mean
     - 0.7
     - 1.1
   * - reconvergence credit, mean
     - 6.6 ps
     - 6.9 ps

With the scaled estimate the stage's own repair ended at -95.7 ps, and the
setup TNS by the platform's values fell to a third of C3's, for 10,841 more
cells, most of them buffers that design repair put on wires that the scaled
estimate makes slow. The SRAMs' own leaf buffers did not bring their clocks
forward: they stay 74 ps behind the gated flip-flops on average, since each
new buffer hangs at the end of a long branch of the parent net. An SRAM needs
its clock taken from a level of the tree whose arrival matches, or delay
cells in front of the others, not the nearest leaf. Run V1 went on to global
routing, which decides whether the scaled estimate pays.

Fifth clock tree
================

Run C4 built the tree with the flow of commit 4b6cdf0 on P5's placed database
(``make cts BUILD=...`` in a build folder of its own, 4 threads, beside R3's
detailed routing). Against C3 it changes three things, each found on C3's
tree-stage database first (``runs/route.rst``, replay and SRAM clock level,
and the probe below):

- the delay buffers in front of the ungated registers' tree are taken out
  while setup TNS improves by a tenth (``flow/clock_balance.tcl``);
- each SRAM joins the tree net whose arrival matches the registers at its
  inputs (``flow/clock_macros.tcl``);
- the scan chains are stitched again by leaf net here, ahead of the stage's
  setup repair, not in front of global routing.

Probe on C3's repaired tree-stage database (SS, placement parasitics, M5
clock wire). The ungated and the gated flip-flops arrived at the same mean,
492.8 and 494.2 ps, but the worst paths launch from the late part of the
ungated tree. Taking out the chain's delay buffers one at a time from the
root end:

::

   SKEW k=0      gated 494.2 ungated 492.8 | setup wns -30.0 tns -10.54 failing 881 | hold wns -116.3 tns -23.70 failing 1323
   SKEW k=1      gated 494.2 ungated 468.9 | setup wns -28.4 tns -3.25 failing 360 | hold wns -92.4 tns -25.68 failing 1382
   SKEW k=2      gated 494.2 ungated 446.0 | setup wns -28.4 tns -3.35 failing 340 | hold wns -88.2 tns -34.64 failing 1586
   SKEW k=3      gated 494.2 ungated 423.8 | setup wns -42.2 tns -4.53 failing 352 | hold wns -107.9 tns -48.38 failing 1754
   SKEW k=4      gated 494.2 ungated 402.6 | setup wns -61.1 tns -5.78 failing 363 | hold wns -126.8 tns -65.71 failing 1900

In the stage itself the rule runs before the setup repair, with the port
budgets set against the tree, on a netlist that the repair has not yet sized
for the tree. There it took four buffers out, and put back the fifth:

::

   clock_balance: gated flip-flops 494.1 ps (15047), ungated 492.4 ps (946), setup TNS -62.28 ns, chain of 5 buffers
   clock_balance: without delaybuf_61_clk_core, gated 494.1 ps, ungated 468.5 ps, setup TNS -36.69 ns
   clock_balance: without delaybuf_62_clk_core, gated 494.1 ps, ungated 445.6 ps, setup TNS -21.76 ns
   clock_balance: without delaybuf_63_clk_core, gated 494.1 ps, ungated 423.5 ps, setup TNS -14.09 ns
   clock_balance: without delaybuf_64_clk_core, gated 494.1 ps, ungated 402.2 ps, setup TNS -12.15 ns
   clock_balance: without delaybuf_65_clk_core, gated 494.1 ps, ungated 381.4 ps, setup TNS -13.42 ns
   clock_balance: delaybuf_65_clk_core put back, setup TNS -12.15 ns

So the ungated registers now arrive 92 ps before the gated ones on average.
On the repaired C3 netlist the probe found hold TNS nearly tripled at that
shift, so the hold repair at global routing is the cost to watch.

With the ungated tree earlier, more nets lie within reach of each SRAM, and
all eight band memories came within 14 ps of their registers; the line
buffer is 46 ps late (C3: 95 ps in the probe, 135 ps as built):

::

   clock_macros: u_band.g_bank\[0\].u_band_nrm.u_macro clock arrival 472.7 ps against 483.2 ps at the registers at its inputs
   clock_macros: u_band.g_bank\[3\].u_band_nrm.u_macro clock arrival 470.2 ps against 483.3 ps at the registers at its inputs
   clock_macros: u_window.u_line_ram.u_macro clock arrival 493.2 ps against 447.0 ps at the registers at its inputs

The stage's setup repair then started from -72.1 ps and -21.55 ns over
1,074 endpoints (C3: -110.7 ps, -72.78 ns, 1,846) and met setup with
placement parasitics, at 145,581 cells (C3: -29.4 ps, -10.34 ns over 862
endpoints, 145,945 cells):

::

          0* | ... |  -72.110 |   -31659.9 |   -21552.6 |   1074 | g_engine\[0\].u_engine.g_row\[0\].g_column\[2\].term\
       final | ... |    0.007 |   -28534.6 |        0.0 |      0 | g_engine\[0\].u_engine.u\[8\]$_DFF_P_/D
   worst slack max 0.0
   worst slack min -110.0
   tns max 0.0

Hold, not repaired at this stage, is -110.0 ps (C3: -131.1). The hook took
2,933 s on 4 threads. Not measured: the fast corner, the insertion spread by
``scripts/clock_report.tcl``, and anything after global routing, which R4
takes on from here.

Sixth clock tree
----------------

Run R5 (commit 31c8306) was placed afresh with the scan port buffers made
dont_touch, and its tree stage repaired hold as well as setup, on the final
scan order, with placement parasitics, and with the kit's HB delay cells
freed for the hold repair alone (``flow/post_cts.tcl``). The flow at commit
b25fce7 placed R5 before the buffers' supply pins were joined; the 16
buffers' VDD and VSS pins were then joined in ``3_place.odb`` by
``scan_connect_supply`` of ``flow/scan.tcl`` (commit 09056e7), and the CI
run of that commit placed the block again from scratch: its ``3_place.odb``
has the same 148,299 instances, masters, locations, orientations and pin
connections as R5's (a one-off odb comparison, not kept in the
repository), so R5's
placement is the flow's result at that commit. The tree stage ran with
``make cts`` on 8 threads; the hook took 1,385 s.

The balance step took two delay buffers out of the ungated chain of four
(C4: four of five); the third raised setup TNS, and went back:

::

   clock_balance: gated flip-flops 476.1 ps (15047), ungated 472.2 ps (946), setup TNS -53.89 ns, chain of 4 buffers
   clock_balance: without delaybuf_59_clk_core, gated 476.1 ps, ungated 448.6 ps, setup TNS -28.40 ns
   clock_balance: without delaybuf_60_clk_core, gated 476.1 ps, ungated 426.2 ps, setup TNS -18.16 ns
   clock_balance: without delaybuf_61_clk_core, gated 476.1 ps, ungated 404.9 ps, setup TNS -16.86 ns
   clock_balance: delaybuf_61_clk_core put back, setup TNS -18.16 ns

All nine SRAMs came within 25 ps of the registers at their inputs, the line
buffer within 1.3 ps (C4: 46 ps late):

::

   clock_macros: u_band.g_bank\[0\].u_band_pt.u_macro clock arrival 450.9 ps against 475.8 ps at the registers at its inputs
   clock_macros: u_band.g_bank\[3\].u_band_nrm.u_macro clock arrival 472.1 ps against 474.9 ps at the registers at its inputs
   clock_macros: u_window.u_line_ram.u_macro clock arrival 467.0 ps against 468.3 ps at the registers at its inputs

Setup repair started from -112.7 ps over 1,411 endpoints and met setup
(+0.018 ps)
with 122 buffers and 630 resized cells. Hold repair then found 3,550
endpoints below the 15 ps margin, worst -75.0 ps and -21.02 ns, and met the
margin with 2,913 HB4xp67 delay cells (the repair's own count is 392
insertions), for 1.2% more area:

::

       final |       3 |     630 |      122 |      0 |    55 |    +0.1% |    0.018 |   -28075.9 |        0.0 |      0 | u_window.term_q\[132\]$_DFF_P_/D
   [INFO RSZ-0046] Found 3550 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -75.010 | -21023.520 | u_collect.g_entry[1].data[79]$_DFF_P_/SI
       final |       0 |     392 |            0 |    +1.2% |  15.000 |   0.000 | u_proj.g_record[7].q_value[42]$_DFF_P_/D
   hold: delay cells in the block: HB4xp67_ASAP7_75t_L 2913
   worst slack max 0.0
   worst slack min 15.0

The worst hold skew is 165.7 ps, from an ungated engine register (388.4 ps)
to a gated one (514.1 ps). ``scripts/check_floorplan.py --placed
4_cts.odb`` counts 148,861 cells, 3,799 under the plan, with 0.9% SLVT.
The stage's slew report lists 33 pins over 320 ps: the 16 scan output
gates' test_mode inputs and port buffers' inputs (long nets to the west
edge) and eight SI pins behind delay cells, which the design repair at global
routing is there to take. Not measured: the fast corner by sign-off, and
the insertion spread by ``scripts/clock_report.tcl``.
