First clock tree
================

Run C1 built the clock tree on the placed database of run P3 (commit
c0fafd5, ``make cts`` on 6 threads) and was stopped during the timing repair
that follows the tree, because the repair had stopped converging.

The tree builder found 355 sinks for its macro tree and 935 for its register
tree at the top of ``clk_core``, then one tree below each clock gate:

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 355 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 935 sinks.
   [INFO CTS-0010]  Clock net "u_window.g_stage_gate\[8\].u_gate.gated_clk" has 639 sinks.

With the port budgets set again against the built tree, 3,247 endpoints
failed, the worst at the enables of the window's stage clock gates:

::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     0* | ... | -159.987 |   -38593.2 |  -138977.0 |   3247 | u_window.g_stage_gate\[1\].u_gate.u_icg/ENA
  1699* | ... |  -45.318 |   -32971.9 |   -46969.9 |   3247 | u_neq.g_product\[0\]...

After 1,850 iterations and about 40 minutes the worst slack had stayed at
-45.3 ps for several hundred iterations and the number of failing endpoints
had not moved, so the run was stopped. No database of this stage was kept.

Diagnosis. The block has 355 clock gates: one for each beam-table entry,
each accumulator half and each shadow register, and several in every engine
and in the window. Each gate hangs near the root of the tree, so its clock
arrives early, while its enable is launched from registers at the leaves.
A clock-gate enable therefore loses most of the insertion delay, and the
window's stage gates, whose enables come from its phase logic, lose it on
paths that were already near the period. Placement timing, with ideal clocks,
could not show this.

Next. Compute each gate's enable a cycle early into a register placed beside
the gate, so that the enable path is one flip-flop to one gate, and merge the
fine-grained gates of the beam table and the shadow registers into one gate
for each group with a write-enable select on the flip-flops. Judge the result
at the tree before routing.

Not measured in this run: clock skew and insertion delay, hold at either
corner, and anything after the tree.
