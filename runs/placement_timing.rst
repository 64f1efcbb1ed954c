Placed timing at the slow corner
================================

Three placements of the full block decided the timing work before the clock
tree. Each used the floorplan generator's 1.5:1 outline at 53% utilization,
scan flip-flops swapped in after the floorplan, the clock gates of the RTL,
5% derates on cells and nets, 10% on the macros and 27 ps of setup
uncertainty, and was timed with placement parasitics and ideal clocks.

P1 placed the first RTL (commit 0ec6466) at 192,801 synthesized cells in a
285.9 x 190.6 um die. Placement grew the cell area by 11.3% and took 39
minutes, and 3,184 endpoints failed:

::

   u_window.term_q[173]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)  825.3  975.4 -150.0 (VIOLATED)
   u_window.mult_q[257]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)  838.9  985.5 -146.6 (VIOLATED)
   g_engine[0].u_engine.a22[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  832.3  960.4 -128.1 (VIOLATED)

The window's worst path ran from a phase register with a fanout of 49
through a select into the covariance adds, and the engine's from the
collection unit's read index through long-wire buffers into the scaling sums.
Both units were then rewritten for area (commit 0c9df32), which also removed
those selects, and synthesis moved to Booth multipliers (record
``synthesis_size.rst``).

P2 placed commit b589781: 124,305 synthesized cells, a 252.3 x 168.2 um die
at 52.95% utilization, 132,244 cells after placement. Timing-driven global
placement alone left 852 endpoints failing by up to 50.6 ps, all in
multiplier and product stages:

::

   u_window.mult_q[365]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.7  884.3  -50.6 (VIOLATED)
   u_neq.g_product[1].g_wide.u_multiplier.sum_row[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  830.1  874.8  -44.6 (VIOLATED)

The stock flow repairs setup only after the clock tree. Paths this close are
cheaper to mend before it, so ``flow/post_detail_place.tcl`` now runs
``repair_timing -setup`` after detailed placement and legalizes again.

P3 is the same netlist and placement with that repair. It resized 259 cells
(227 of them to SLVT, 209 SLVT cells in all, 0.16%) and moved nothing else:

::

   [INFO RSZ-0094] Found 852 endpoints with setup violations.
   [INFO RSZ-0051] Resized 259 instances: 32 up, 0 up match, 0 down, 227 VT

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - loop slack, engines 0, 1, 2 (ps)
   * - P1
     - -150.0
     - -224.9
     - 3,184
     - not measured
   * - P2
     - -50.6
     - -12.5
     - 852
     - +47.0, +49.8, +60.6
   * - P3
     - -5.5
     - -0.13
     - 74
     - +42.3, +48.6, +59.5

The remaining misses of P3 are spread over the window (30 endpoints, worst
-5.5 ps), the engines' scaling sums and ``u_neq``'s multipliers, within the
5% of the period that this stage allows. The micro-rotation loop of every
engine closes as a single-cycle path with at least 42 ps to spare.

Global placement ended with a routability congestion estimate of 1.05
(GPL-1005) after reverting to its least congested iteration, so the block may
overflow at global routing. Not run here: the clock tree, hold at the fast
corner, global and detailed routing, and any sign-off check on a routed
database. Stage times on 8 threads: synthesis 6 minutes, floorplan 3, global
placement 17, resizing 2, detailed placement with the repair 6.

The picture ``P3_placement.png`` shows the flip-flops of each unit in its
own colour (engines in purple shades, window blue, projection orange, normal
equations red, registers green), the other cells grey and the macro row
black. The units settled by data flow rather than by region: the normal
equations sit under the band macros and the projection in the south-east.
