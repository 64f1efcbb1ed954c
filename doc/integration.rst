Subotica-ICP integration
========================

``subotica_icp`` is a flat ASAP7 hard block of 257.58 x 171.72 um with two
asynchronous clocks, ``clk_core`` at 1.125 GHz and ``clk_cfg`` at 200 MHz, and
nine SRAM macros inside. Its ports, registers and protocols are specified in
the interface manual (Subotica-ICP interface), and its function, clocking and
floorplan in the specification (Subotica-ICP specification).

Release 1.0 is signed off: run R10, one ``make signoff`` from a new checkout
of commit ea2034b, gave SIGNOFF PASS, and ``signoff run --release``
on its build gave SIGNOFF PASS as well. The measured figures below are those
of run R10 and are named as such; a figure of an earlier run is named too,
and what was not measured says so. Run R10 is recorded in the routing run
record, section Run R10, and its sign-off excerpts in ``runs/R10_signoff.txt``.
Runs R8 and R9 gave the same figures wherever both measured them, except for
the port registers' clock spread, which the ECO stage's leaf buffers (from
R9) brought from 45.8 to 36.6 ps.

Release 1.0.2
-------------

Release 1.0.2 is the RTL of commit 4fa1cc9, which repairs what a clear of
``NORMAL_ENABLE`` drops (design review, row D3). It changes no port, register
address or timing budget. Its layout is run R15, one ``make signoff`` at
commit 82eb3c3 from a new checkout with an empty build folder (routing run
record, section Run R15; ``runs/R15_signoff.txt``). It gave SIGNOFF FAIL on setup at SS, one endpoint 0.05 ps short,
so release 1.0.2 is not signed off; every other sign-off check passed, and
the figures below are release 1.0.1's and 1.0's where they say so. For the
top level it changes one behaviour, as the interface manual (registers)
states it:

- A clear of ``NORMAL_ENABLE`` before a frame's last output beat abandons
  every frame whose last output beat has not been taken, and drops their
  beats that wait in the block. When the port has taken a frame's first beat
  but not its ``tlast`` beat, it also drops every tdest 0 beat taken until
  ``NORMAL_ENABLE`` is set again, and the DMA engine must stop that frame,
  see its last offered beat taken, and offer the next frame only after the
  write that sets ``NORMAL_ENABLE``. Otherwise the tdest 0 beats offered after
  the clear wait in the tdest 0 queue.

Release 1.0.1 decides the same drop from the window unit's position in the
frame, which the port cannot see: a clear after the port has taken a frame's
``tlast`` beat but before the window unit reaches it drops the next frame,
and a clear while the window unit flushes a frame keeps the next frame's
first beats, which then begin the frame after the set. On release 1.0.1 only
a clear between frames, once the last output beat of the frame has been
taken, has the same outcome in every timing.

Release 1.0.2's pins are placed again after global placement, on the same
edges, layers and regions: 327 of the 445 signal pins stand at other
positions than in release 1.0.1, by 2.9 um at the median, 35 pins by more
than 10 um and 2 by more than 40 um, at most 52.7 um (``s_ref_tdata[78]``),
measured between the two pin tables. Release 1.0.2's LEF therefore differs
from release 1.0.1's in those positions, and the top level's wires to the
block must be routed again to them. Runs R14 and R15 share the stages up to
placement, and the pin table that ``make pin_table`` writes from R15's
placed database is R14's to the byte; it is the table below. R15 built release 1.0.2's hand-off views from its final database; they are
not handed off while the release is not signed off.

Release 1.0.1
-------------

Release 1.0.1 is signed off: run R13, ``make signoff`` at commit 7767296 on
the build of runs R11 and R12, gave SIGNOFF PASS (routing run record,
sections Run R11 to Run R13; ``runs/R13_signoff.txt``). Its figures against
release 1.0's are in the README, section "Release 1.0.1". Those the top level
uses most, at sign-off's extraction: setup +5.5 / +140.6 / +187.5 ps and hold +22.9 / +15.6 / +10.0 ps at SS, TT and FF; the clock
slew 52.2 ps at TT; static drop 1.98%; power 85.8 mW at the workload.

Release 1.0.1 repairs two defects of release 1.0 (design review, rows D1 and
D2) and changes no port, register address or timing budget. For the top level
it changes two behaviours:

- A read of ``SUM*`` during a pass returns a word of a value that the sum
  held. Release 1.0 could return a low word that was off by a multiple of
  2^26.
- ``NORMAL_ENABLE`` cleared in mid-frame drops the frame's beats that wait in
  the block and every tdest 0 beat offered until it is set again, where the
  window unit has not ended the frame; release 1.0.2 decides this from the
  port instead (section Release 1.0.2). The DMA engine must stop the
  abandoned frame, see its last offered beat taken, and offer the next frame
  only after the write that sets ``NORMAL_ENABLE``.

Its layout was built from the repaired RTL with release 1.0's outline, in
run R11 up to detailed routing, and finished by the ECO stages of runs R12
and R13 on R11's routed database. The pin placement step follows global
placement, so R11 placed 337 of the 445 signal pins at other positions on
the same edges, layers and regions as release 1.0: by 3.6 um at the median,
58 pins by more than 10 um and 15 by more than 40 um, at most 76.6 um
(``s_ref_tdata[79]``), measured between the two pin tables. The ECO stages
move no pin. Release 1.0.1's LEF therefore differs from release 1.0's in
those positions, and the top level's wires to the block must be routed again
to them. Release 1.0.1's pin table is ``doc/pin_table.rst`` at commit
7767296, and release 1.0's is the same file at commit ea2034b. The other
figures below are release 1.0's (run R10) where they say so.

Placement and pins
------------------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The die is 257.58 x 171.72 um (44,232 um2), with its origin at the lower left
corner and the core 1.08 um inside every edge. The block is placed in R0, so
that the stream pins on the south edge face the DMA engine and the register
port, clocks, resets and test ports are on the west edge.

The signal pins lie on the M4 tracks (pitch 0.048 um) on the west edge and on
the M5 tracks (pitch 0.048 um) on the south edge. The M7 tracks, the M7 supply
pins and the reserved tracks lie at x = 0.016 + k x 0.064 um from the block's
origin. The top's tracks line up with all of them when the block's origin is
placed at an x that is a multiple of 0.192 um and a y that is a multiple of
0.048 um. The reserved tracks then fall on every third M7 track of the top as
well.

Pins
~~~~

Every signal pin is 0.024 um wide and reaches 0.084 um into the block from
the die edge. The output stream (``m_nrm_*``) is in the west third of the
south edge, the point stream (``s_pt_*``) in the middle third and the
reference stream (``s_ref_*``) in the east third. The clocks, resets,
register port and test ports are on the west edge. The supply pins are
described under Supply.

The pin table is generated by ``scripts/pin_table.py`` from the flow's
database, and is rebuilt with

.. code-block:: sh

   openroad -python -no_splash -exit scripts/pin_table.py \
     --db build/subotica_icp/results/asap7/subotica_icp/base/3_2_place_iop.odb \
     --out doc/pin_table.rst

The pins are placed by the flow's pin placement step after global placement
(3_2_place_iop), within the regions that ``flow/floorplan.py`` sets, and do
not move after it. The floorplan database (``2_floorplan.odb``) holds no signal
pin position yet, so the script refuses it. The table below is generated by
``scripts/pin_table.py`` from run R14's pin placement (release 1.0.2), with
the command above on the second start's ``3_2_place_iop.odb``; the later
stages do not move the pins, and run R15's ``3_2_place_iop.odb`` gives the
same table. It must be generated again after any new
placement, since the positions follow global placement. Release 1.0.1's table
came from run R11's pin placement, which the ECO stages of runs R12 and R13
did not move. Release 1.0's came from run R8's, and run R10's gave the same
table, line for line.

.. include:: pin_table.rst

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every third M7 track is left to the top level for buses crossing the block.
The reserved tracks lie at x = 0.016 + k x 0.192 um from the block's origin,
k = 0 to 1,341, and the flow closes them to the block's own wires with M7
obstructions that run from the south die edge to the north die edge. M7 is
vertical, so the top's buses cross the block from south to north (or north to
south) only, over the whole height. A bus wire on a reserved track must be of
minimum width (0.032 um), because the tracks beside it carry the block's
supply pins and wires at minimum spacing. It must have no via down to M6
inside the outline. M8 and M9 over the block are the top's power grid, so no
signal crosses the block east to west.

In run R2 one segment of ``m_nrm_tdata[84]`` lay on a reserved track in the
die margin below the core (x 82.368 to 82.400 um, y 0.256 to 0.608 um), where
the obstructions stopped at the time. The obstructions now reach both die
edges, and ``scripts/check_floorplan.py`` checks the routed M7 wires of the
final run for such a segment; on run R10's final database it found none.

The LEF abstract leaves the reserved tracks open. The views stage writes it
with ``write_abstract_lef -bloat_occupied_layers``, which covers every layer
that the block occupies with one obstruction, and
``scripts/lef_reserved_tracks.py`` then replaces the M7 cover by strips between
the reserved tracks. The widths follow from the kit's M7 rules (technology LEF):
a wire is 0.032 um wide and needs 0.032 um of spacing, or 0.072 um beside a
shape wider than 0.032 um. A top wire on a reserved track at x = c spans c ±
0.016 um, so c ± 0.048 um must stay free. The block's own wires and supply pins
on the neighbouring tracks (c ± 0.064 um) have their near edges at exactly
c ± 0.048 um. Each strip therefore covers the two unreserved tracks between
reserved ones, from c + 0.048 to c + 0.144 um, and is 0.096 um wide. A strip
that wide would take the wide-metal spacing of 0.072 um and close the track
again, so the strips carry ``DESIGNRULEWIDTH 0.032`` and the router spaces them
as minimum-width wires.

The strips and the covers of the other layers span the whole outline,
257.58 x 171.72 um. The tool's own covers stop at the block's bounding box,
which in the placed database ends 0.076 um short of the east edge. The first
track's free band is cut at the west edge (the first strip starts at x =
0.064 um), and east of the last reserved track (x = 257.488 um) a strip of
0.044 um reaches the east edge. The M7 supply pins lie under the strips, as
they lay under the tool's cover, and no pin shape is on a reserved track. The
script stops with an error when the abstract is not of the form it expects,
such as no M7 cover or more than one, a line it can't read, or a pin in a
reserved band.

The strips were tried with the installed OpenROAD on a test top, which is not
kept in the repository, with one net from the south to the north die edge
across an abstract written from a placed database of the block. The detailed
router put the net on a reserved track (x = 101.008 um) with no violation.
With the strips written without their design-rule width it left two M7
spacing violations along the same track. Note that the global router merges a
block's obstructions on each layer into one rectangle and finds no M7 capacity
over the block, so it reports overflow on M7 for every net that crosses it. The
net above was routed after ``global_route -allow_congestion``. A top with many
buses across the block has not been tried.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its M7
straps, of minimum width on unreserved M7 tracks, and they run almost the
full height of the block (pin table, Supply pins). M8 and M9 are left empty
for the top's grid.

The top's horizontal M8 straps feed the block where they cross its M7 pins,
with a V7 via at every crossing of a pin of the same net. The static drop was
judged with one VDD and one VSS M8 strap in every 21.6 um, VDD at y = 5.4 +
21.6 n um and VSS at y = 16.2 + 21.6 n um above the block's lower edge (n = 0
to 7), which feeds each rail at 760 points. The top's M8 grid must cross the
block at this pitch or closer and reach every M7 pin. A sparser grid feeds
fewer points and the block's drop must be judged again
(``signoff/power_sources.toml`` holds the points that were used).

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - source
   * - static drop inside the block, from the M8 crossings
     - 1.92%
     - 1.79%
     - run R10, sign-off, at the workload's power
   * - limit per rail, both levels together
     - 3%
     - 3%
     - specification
   * - left to the top, from its supply to the block's M7 pins
     - 1.08%
     - 1.21%
     - the difference, run R10

The two levels' drops add, so the top's own grid may lose no more than the
remainder at the block's pins.

Power on the workload was 86.3 mW in run R10 (sign-off, typical corner, with
the activity of the bench's ``workload`` run, the clock at 1.125 GHz; the
SRAMs' share, 55.5 mW, is only what their typical-only models state, so it
is an estimate). Of it, 46.1 mW is internal, 11.7 mW switching and 1.4 mW
leakage power; the clock network takes 11.3 mW. Run R2 gave 86.4 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, scan shift
     - uncertainty, setup
     - uncertainty, hold
   * - ``clk_core``
     - 888.8 ps (1.125 GHz)
     - 5 ns
     - 27 ps
     - 8 ps
   * - ``clk_cfg``
     - 5 ns (200 MHz)
     - 5 ns
     - 150 ps
     - 8 ps

The two clocks are asynchronous. Every path between them is inside the
block, through its own synchronizers, so the top must not balance one against
the other, and it needs no timing relation between them. The uncertainties
are those that the block was timed with. They are not part of the Liberty
models, and the top applies its own.

The block has its own clock trees. Each clock pin of the Liberty models carries
the tree's insertion delay at that model's corner (minimum and maximum clock
tree path), and the top balances each clock against those values.

.. list-table::
   :header-rows: 1

   * - insertion delay
     - SS, 0.63 V, 100 C
     - FF, 0.77 V, 0 C
   * - ``clk_core``, port to register clock pins
     - 388.1 to 497.6 ps over 15,921 registers, a spread of 109.5 ps, mean
       447.5 ps (run R10, sign-off's extraction; the mean is sign-off's,
       midway between early and late)
     - mean 295.0 ps (run R10, sign-off); the range was not measured at FF
   * - ``clk_cfg``, port to register clock pins
     - 80.5 to 83.1 ps over 81 registers, mean 81.5 ps (run R10, sign-off's
       extraction)
     - mean 49.3 ps (run R10, sign-off); the range was not measured at FF

The port budgets count from the mean clock arrival at the block's registers.
The top therefore makes each clock reach the block's clock pin earlier than
it reaches the neighbour's registers, by the block's mean insertion delay at
that corner, so that both see the same edge.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous. Each is
released inside the block through a two-stage synchronizer in its own clock
domain, so the top may drive them from any source and with no timing relation
to either clock. Each reset must be held low for at least 8 cycles of its own
clock, with that clock running, so the top starts both clocks before it
releases the resets.

The two resets are independent, and the order in which they are asserted and
released is free. The interface manual (Subotica-ICP interface, section
Resets) gives the outcome of every case. For the top these follow from it:

- A core reset alone returns every core register to its reset value,
  including the pose, the gates, the beam table and the sums. Beats in flight
  are lost. Software must write the registers again and start the frame and
  the pass again after it.
- A register access that is pending during a core reset waits and is
  performed after the core reset ends, and ``cfg_ack`` is never given twice
  for one request. A register master may therefore go on while the core is
  in reset.
- A register port reset alone clears the handshake on both sides. A write
  already performed stays, and the master starts its access again after the
  reset.
- An access in the first cycle after either reset ends is performed normally,
  and a stream beat is taken as soon as its ``tready`` is high. No wait is
  needed after a reset beyond the handshake itself.

With ``test_mode`` = 1 the reset ports act on the registers directly, at the
next clock edge, so that the tester controls them.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 hold the ``clk_core``
flip-flops, one fifteenth each, and chain 15 holds the ``clk_cfg`` flip-flops.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, both on the west edge.
The chains link each flip-flop's QN output to the next one's scan input, so a
chain with an odd number of flip-flops inverts the data it shifts. The test
program takes each chain's length and polarity from the netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 14
     - ``clk_core``
     - 1,060 or 1,061 flip-flops each: 1,060 on chains 0, 5 and 10, 1,061 on
       the others (run R10, ``scripts/check_floorplan.py``); the shift
       simulation needed 1,189 cycles to pass a 128-bit pattern
   * - 15
     - ``clk_cfg``
     - 81 flip-flops (run R10)

``test_mode`` = 1 hands the flip-flop resets to the reset ports and lets the
scan outputs through, which are held low while it is 0. ``scan_en`` = 1
shifts the chains and opens every clock gate. Both are static in each mode:
they are set before the clocks start and held for the whole mode, and take no
share of the cycle.

To shift, the tester holds ``test_mode`` = 1, ``scan_en`` = 1 and both reset
ports high, and runs both clocks at 5 ns or slower, one bit a cycle, as many
cycles as the longest chain. Chain 15 shifts on ``clk_cfg`` and the other
chains on ``clk_core``. The shift mode is timed with both clocks at 5 ns
(``constraints/shift.sdc``). The capture cycle, with ``scan_en`` = 0 and
``test_mode`` = 1, is covered by neither mode's constraints.

Port timing
-----------

The budgets of the streams and of the register port are given in the
interface manual (Subotica-ICP interface, section Ports). They count from the
mean clock arrival at the block's registers, and every port's minimum delay is
0. The constraints (``constraints/common.sdc``) add these for the other ports:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - half the period (444.4 ps functional, 2.5 ns shift)
     - half the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_cfg``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0
     -
   * - ``rst_core_n``
     - ``clk_core``
     - 0, with at most 888.8 ps from the pin to every register it reaches
       and no hold check
     -
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 0, with at most 888.8 ps from the pin to every register it reaches
       and no hold check
     -

In both modes the block is timed with a ``BUFx4_ASAP7_75t_L`` driving every
input and 4 fF on every port, which stands for a neighbour beside the block
with about 15 um of wire. Cell and net delays take derates of 5% early and
late, and the SRAM macros 10%, since they have a typical view only. The top's
drivers must be at least as strong and its loads no larger.

The Liberty models are written by ``write_timing_model`` from the routed
database, one corner in each session, after extraction with the platform's
rules, with the clocks propagated and the functional constraints read
(``flow/views.tcl``). They model the functional mode only. ``scan_en`` and
``test_mode`` are held at 0, so the test controls and the scan outputs, which
are then held low, have no arcs, and there is no model of the shift mode. Each
scan input keeps its setup and hold checks against its chain's clock.

The input drivers are left out, since ``set_driving_cell`` is disabled while
the constraints are read. Each setup and hold check at an input is a single
value for an ideal edge at the pin, so that the driver's delay stays in the
top's own paths and does not hide hold inside the model. The output arcs are
tables over the load (1.44 to 92.16 fF).

The port budgets, the clock uncertainty and the derates are not part of the
models either. With the installed OpenROAD, models written with and without
them are identical, so the top sets its own.

Deliverables
------------

``make views`` runs the flow to GDS and writes the views into
``build/subotica_icp/views/``. A stage runs again when the content of its
inputs changes, so the command rebuilds only what is out of date.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``subotica_icp.gds``
     - the routed block merged with the layouts of the kit's cells, top cell
       ``subotica_icp``, with filler and decap cells in every free site. The
       nine SRAM macros are empty cells in it, since the platform has their
       LEF and Liberty but no layout. No metal density fill is drawn, since
       the platform defines no fill rules and the flow leaves fill off.
   * - LEF abstract
     - ``subotica_icp.lef``
     - size, signal pins on M4 and M5, supply pins on M7, and obstructions
       over the outline on M1 to M7 with the reserved M7 tracks open (see
       Reserved M7 tracks)
   * - Liberty, slow
     - ``subotica_icp_slow.lib``
     - SS, 0.63 V, 100 C
   * - Liberty, fast
     - ``subotica_icp_fast.lib``
     - FF, 0.77 V, 0 C
   * - netlist
     - ``subotica_icp.v``
     - without supply pins, taps, fillers and decaps
   * - netlist for LVS
     - ``subotica_icp_pg.v``
     - with the supply ports ``VDD`` and ``VSS`` and every cell's supply
       pins, without taps and fillers. The decaps stay, since they hold
       transistors.
   * - parasitics
     - ``subotica_icp_SS.spef``, ``subotica_icp_FF.spef``
     - the flow's extraction of the routed block. The kit has one set of
       extraction rules, so both files hold the same extraction.
   * - constraints, functional
     - ``subotica_icp_func.sdc``
     - the functional mode, ``scan_en`` and ``test_mode`` at 0
   * - constraints, scan shift
     - ``subotica_icp_shift.sdc``
     - the shift mode, ``scan_en`` and ``test_mode`` at 1

The constraints of a mode are ``constraints/func.sdc`` or
``constraints/shift.sdc``, each with ``constraints/common.sdc``, and they use
the sign-off command's clock helper (``/opt/signoff/sdc.tcl``). The views stage
reads each mode on the routed block in a session of its own, with both corners
and the SPEF loaded, and writes it out with ``write_sdc``. The written files
hold plain SDC commands and read no other file. They give the block's context:
clocks, uncertainties, port budgets, drivers, loads, derates, the test
controls' case analysis and the timing exceptions, whose reasons are in the
source files. Every port delay is set against the clock pin of one register,
the one nearest the mean clock arrival at both corners (``-reference_pin``), so
the files apply where the block's own netlist is loaded. On a placed database
of the block, timing with the written functional file and with its sources gave
identical reports (worst and total negative slack at both corners, and the
paths through eight ports).

``scripts/check_views.py`` reads the views back. It compares the pins of the
LEF abstract, of each Liberty model and of both netlists' ports by name and
direction, checks that every port has a timing arc or check against its own
clock, and reads the GDS to check its top cell, that its extent equals the
LEF's size and that it is not empty. In the LEF it checks that M1 to M6 are
obstructed over the whole outline, and M7 everywhere except the reserved
tracks, and that no M7 obstruction comes closer to a reserved track's wire
than the spacing that its width or design-rule width needs. It also checks that
the LVS netlist has ``VDD`` and ``VSS`` as inout ports, connected to as many
cell pins each, that each SPEF names the block, and that each SDC creates both
clocks and sources no file and no helper. It prints one line for each check and
exits with 1 on any mismatch or missing file:

.. code-block:: sh

   V=build/subotica_icp/views
   openroad -python -no_splash -exit scripts/check_views.py --design subotica_icp \
     --lef $V/subotica_icp.lef --reserved-m7 0.016 0.192 \
     --liberty $V/subotica_icp_slow.lib $V/subotica_icp_fast.lib \
     --netlist $V/subotica_icp.v --pg-netlist $V/subotica_icp_pg.v \
     --spef $V/subotica_icp_SS.spef $V/subotica_icp_FF.spef \
     --sdc $V/subotica_icp_func.sdc $V/subotica_icp_shift.sdc --gds $V/subotica_icp.gds \
     --clock 'cfg_*=clk_cfg' --clock rst_cfg_n=clk_cfg --clock 'scan_in[15]=clk_cfg' \
     --clock '*=clk_core' --untimed 'scan_out*' --untimed scan_en --untimed test_mode \
     --allow signoff/subotica_icp.toml

The ports that may have no arc are the test controls, the scan outputs, and
the output bits that are constant and the input bits that are never read,
which the sign-off configuration lists with their reasons. The check passed on
views written from a placed database of the block, with a stand-in GDS, and
failed on the same views with the tool's whole-outline M7 cover in the LEF. On
run R10's views it passed: 445 ports in the netlist against 445 signal and 2
supply pins in the LEF, 65 ports without an arc in each Liberty corner, all
of them among those allowed, and a GDS of the LEF's extent.

Reference model and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact reference model is ``model/icp_model.py``, described in the
model's own manual (Reference model). Its ``Block`` class takes register
writes and the beats of both input streams and gives the output beats, the
status and the sums, so the top can check its own traffic against it. The
vectors in ``tests/cases/`` are generated from the model, and their file
format is given in the vectors' manual (Test vectors, section File format).

.. code-block:: sh

   python3 -m pytest -q model      # model tests, and the vectors against the generator
   python3 model/gen_cases.py      # the vectors again, as make cases does
   make test                       # model tests and the bench on every case

The bench (``tb/subotica_icp_tb.sv``) reads one case from
``tests/cases/NAME/`` for each ``+test=NAME`` run, checks every output beat
and sum, and measures the throughput in the ``workload`` run.
