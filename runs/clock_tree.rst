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
