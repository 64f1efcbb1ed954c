First routing
=============

Run R1 routed the C2 database with ``make route`` on 15 threads (commit
46b915a). Before global routing the hook stitched the scan chains again by
leaf clock net and repaired hold on the new order with placement parasitics:

::

   scan: chains stitched again by leaf clock net (1506 core leaf nets), 8491 unloaded buffers removed
   [INFO RSZ-0046] Found 2834 endpoints with hold violations.
       final |  0 |  2 |  0 |  +1.1% |  15.001 |   0.000 | u_collect.skid_word[59]$_DFF_P_/SI
   Took 688 seconds: source /work/main/flow/pre_global_route.tcl

The tree stage had left 11,701 hold violations and fixed them with 10,625
buffers, 9.4 ns of hold TNS remaining. On the new order 2,834 endpoints
failed, and the repair met the 15 ps margin at both corners.

Global routing
--------------

Global routing had no overflow, with the platform's adjustment of 0.25 on M2
to M7:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              981961        465784           47.43%             0 /  0 /  0
   M3             1299005        515138           39.66%             0 /  0 /  0
   M4             1039529        268486           25.83%             0 /  0 /  0
   M5             1012066         80541            7.96%             0 /  0 /  0
   M6              673964         71311           10.58%             0 /  0 /  0
   M7              471496          1066            0.23%             0 /  0 /  0
   Total          5478021       1402326           25.60%             0 /  0 /  0

A first global route of the same database, before the hold repair moved to
the hook, put setup at -115 ps over 3,115 endpoints (-107 ns TNS) with its
parasitics. Its repair was stopped: the same repair at the tree stage had
taken 70 minutes for a smaller TNS. This pass skips the incremental repair
after global routing (``SKIP_INCREMENTAL_REPAIR``) and goes to GDS with the
setup misses that the tree stage left.

Detailed routing
----------------

The first iteration took 55 minutes and 44 GB at its peak, and left 38,335
violations, nearly all on M2 and M3:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
   EOL                  0      0   2011      0    474      0    191
   Metal Spacing      293      0   1071      0   2436      0    558
   Short                0      4   3927    146   1734     35    409
   eolKeepOut           0      0  10965      0   1530      0    842
   Total wire length = 814253 um.   (M2 225892, M3 311598, M4 191364, M5 43805, M6 40960, M7 631)

Global routing spread its demand evenly at 0.25 on every layer, so the
router found M2 and M3 crowded cell by cell while M5 and M6 carried 11% of
the wire. A heavier adjustment on M2 and M3 would move demand upward and
shorten detailed routing.

The second iteration took 68 minutes, with memory at 47 GB at its peak (a
swap file outside the repository kept the run alive), and left 6,003
violations:

::

   [INFO DRT-0199]   Number of violations = 6003.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing       89    113      0    971      0     98      0     31
   Short                0    227      6    560      2     43      0      4
   eolKeepOut           0   1749      0    235      0    257      0     21
   [INFO DRT-0267] cpu time = 14:33:54, elapsed time = 01:08:30, memory = 42155.58 (MB), peak = 47460.29 (MB)

The third iteration took 58 minutes and left 4,504 violations, so the count
fell by a quarter against five sixths in the iteration before. The remaining
markers are crowding on M2 and M3 that further iterations clear only slowly;
the global-route adjustment above is the change for the next run.

Not run or not measured at this point: the rest of detailed routing, fill,
the GDS, extraction and every timing figure after global routing, the scan
shift simulation on the routed netlist, and the whole sign-off run.

Second routing
==============

Run R2 routed the same tree database (C2) with ``make route`` at commit
427e0eb, on 15 threads pinned in the Makefile (``ROUTE_THREADS``). It changed
two things against R1:

- the pre-global-route hook sets the global-route layer adjustment to 0.55,
  0.45, 0.25, 0.15, 0.15 and 0.25 on M2 to M7, in place of the platform's
  0.25 on every layer;
- detailed routing stops after five iterations
  (``DETAILED_ROUTE_END_ITERATION = 5``), with one round of antenna repair, so
  that the first pass reaches the GDS in one session.

The re-stitch and the hold repair before global routing gave the same result
as in R1 (2,834 hold violators, 15.001 ps after the repair, 539 s).

Global routing
--------------

No overflow. The demand on M2 fell by a third and on M3 by a fifth; M4 to M6
took it:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              543615        309232           56.88%             0 /  0 /  0
   M3              882789        418514           47.41%             0 /  0 /  0
   M4             1039529        373704           35.95%             0 /  0 /  0
   M5             1129465        176109           15.59%             0 /  0 /  0
   M6              769147        120598           15.68%             0 /  0 /  0
   M7              471496          6187            1.31%             0 /  0 /  0
   Total          4836041       1404344           29.04%             0 /  0 /  0

Against R1: M2 465,784 to 309,232, M3 515,138 to 418,514, M4 268,486 to
373,704, M5 80,541 to 176,109, M6 71,311 to 120,598. The stage took 22.8
minutes (R1: 24.0).

Detailed routing
----------------

The first iteration took 52.5 minutes (R1: 55.1) at a peak of 44.9 GB and
left 29,145 violations against R1's 38,335. M2 eolKeepOut fell from 10,965
to 7,854 and M2 shorts from 3,927 to 1,825; M5 and M6 now carry 96 and 68 mm
of wire against 44 and 41:

::

   [INFO DRT-0199]   Number of violations = 29145.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
   EOL                  0      0   1076      0    201      0    171      0     23
   Metal Spacing      326      0    608      0   1438      0    647      0    210
   Recheck             36      0   5762      0   3675      0   1011      0    167
   Short                0      3   1825     47    895     38    475     39    178
   eolKeepOut           0      0   7854      0    675      0    801      0     96
   [INFO DRT-0267] cpu time = 11:24:23, elapsed time = 00:52:29, memory = 40994.56 (MB), peak = 44890.82 (MB)

The second iteration took 75 minutes (R1: 68) at a peak of 47.8 GB, and left
3,912 violations against R1's 6,003, of them 1,245 M2 eolKeepOut and 565 M3
spacing:

::

   [INFO DRT-0199]   Number of violations = 3912.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     89      0     44      0      4      0
   EOL                  0    214     28      0     34      0      3      0      0
   Metal Spacing       76     75    565      0     72      0     22      0      1
   Recheck             17    451    294      0     23      0      0      0      0
   Short                0    106    273      0     19      0      2      0      0
   eolKeepOut           0   1245     87      0    153      0     15      0      0
   [INFO DRT-0267] cpu time = 16:05:30, elapsed time = 01:15:15, memory = 43034.75 (MB), peak = 47752.62 (MB)

The third iteration took 54 minutes and left 2,471 violations (R1: 4,504),
a fall of 37% against R1's 25%:

::

   [INFO DRT-0199]   Number of violations = 2471.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     V6
   CutSpcTbl            0      0      0      0     73      0     24      0      4      1
   EOL                  0    124      0     19      0     28      0      4      0      0
   Metal Spacing       48     33      0    377      0     52      0     12      0      0
   Recheck              8    300      0    198      0     19      0      0      0      0
   Short                0     88      2    201      1     17      0      1      0      0
   eolKeepOut           0    642      0     60      0    123      0     12      0      0
   [INFO DRT-0267] cpu time = 10:48:34, elapsed time = 00:53:46, memory = 42108.77 (MB), peak = 47752.62 (MB)

The fourth iteration, a repair of the marked regions only, took 28 minutes and
left 152; the fifth took 14.5 minutes and left 24; the router's closing pass
over the guide tiles took 3 minutes and left 2, both M3 spacing against VSS:

::

   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer          M3
   Metal Spacing        2
   violation type: Metal Spacing
           srcs: net:VSS net:net39837
           bbox = (228.2400, 127.4090) - (228.2580, 127.4230) on Layer M3
   violation type: Metal Spacing
           srcs: net:VSS net:net39965
           bbox = (206.6040, 63.1970) - (206.6220, 63.2110) on Layer M3
   Took 14309 seconds: detailed_route ... -droute_end_iter 5 -verbose 1 -drc_report_iter_step 5
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 25398 um^2 59% utilization.

Detailed routing took 3 hours 48 minutes on 15 threads with a peak of 48.9 GB
(the whole stage 4 hours 1 minute). The antenna check found nothing, so the
one round of antenna repair did not reroute. Since the last two iterations
took 28 and 15 minutes, the cap of five iterations is what left the two
markers; the next run should lift it. Filler placement added 173,531
fillers and decaps (43 s).

Final stage and views
---------------------

``make signoff THREADS=15 SIGNOFF_ARGS=--record`` then ran the final stage on
the routed database: fill (26 s), the flow's final report with extraction
(17.8 minutes), the GDS merge (41 s), and the hand-off views (about 3 minutes
for each Liberty corner, each session extracting again). The flow's cell
report of ``6_final.odb``:

::

   Macro                                     9    4915.68
   Fill cell                            173531   17321.58
   Tap cell                               5291     154.29
   Clock buffer                           2105     920.44
   Timing Repair Buffer                  23000    1947.55
   Inverter                              19911     882.10
   Clock inverter                          835     124.57
   Clock gate cell                         346      95.85
   Sequential cell                       15993    5829.48
   Multi-Input combinational cell        91829   10522.94
   Total                                332957   42719.29

That is 154,126 cells without fill, taps and macros, on 20,328 um2. The
flow's own drop analysis, which feeds the grid at its own default points and
not at ``signoff/power_sources.toml``, read 9.13% on VDD and 7.59% on VSS
at the slow corner with 0.601 W of vectorless power; sign-off's ``ir``
check is the figure that counts.

``runs/R2_routing.png`` is the flow's final routing image
(``final_routing.webp.png`` of the final report), reduced with
``convert final_routing.webp.png -resize 760x -colors 64``.
``runs/R2_final.png`` comes from ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on ``6_final.odb``.

Sign-off of R2
--------------

``make signoff`` ran the whole ``signoff run`` (1 hour 22 minutes at
``-j 15``) and then the project's own checks. The run's last line:

::

   SIGNOFF FAIL subotica_icp (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, record; open: structure, routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed only on its own pending row, written
before the block was routed ("nothing fails under the pending row"); those
rows are removed. The open items:

::

   fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": m_nrm_tdata[112] ...
   fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": s_ref_tdata[100] ...
   fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VSS and net39837 at 228.249 127.416 um, VSS and net39965 at 206.613 63.204 um
   fail setup/func/SS: -0.1597 ns (at least 0), u_neq.token[11]$_SDFF_PP0_/QN to u_neq.g_group[4].g_slot[1].low_value[23]$_DFF_P_/D; 2193 of 32800 endpoints miss, by 78.06 ns in all
   fail hold/func/SS: -0.013853 ns (at least 0), u_window.meta_column[5]$_DFF_P_/QN to u_window.job_valid$_SDFFE_PP0P_/SI; 4 of 32750 endpoints miss, by 0.02826 ns in all
   fail hold/func/FF: -0.010664 ns (at least 0), u_window.meta_column[5]$_DFF_P_/QN to u_window.job_valid$_SDFFE_PP0P_/SI; 8 of 32750 endpoints miss, by 0.03323 ns in all
   fail slew/func/SS: 142 pins over; worst scan_out_gate_14/B 1.978 ns (at most 0.32), scan_out_gate_12/B 1.973 ns (at most 0.32)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The constant and unread port bits are those that the interface specification
leaves zero or ignored; with them under ``[[allow]]``, ``signoff run --only
structure`` passes. Static drop, with the 760 feed points a rail, read 1.93%
on VDD and 2.24% on VSS; DRC ran on 94 of the die's 468 windows.

The project's timing report on sign-off's slow-corner SPEF gave the same
setup figure and, by unit:

::

   func SS: WNS -159.7 ps, TNS -78059.3 ps, hold WNS -13.9 ps
   unit              failing  worst ps     TNS ps
   u_neq                 986    -159.7   -49054.9
   g_engine[0]            79    -111.4    -2422.5
   u_window              671    -100.7   -21652.5
   u_proj                222     -38.6    -2404.9
   u_assoc               149     -36.7    -1847.5
   micro-rotation loop
     engine 0: 16.1 ps over 54 registers, met
     engine 1: 7.8 ps over 54 registers, met
     engine 2: 7.8 ps over 54 registers, met
   clock clk_core: 15921 register sinks, insertion 373.6 to 466.9 ps, spread 93.3 ps

Setup after extraction is 45 ps worse than the -115 ps that global routing's
parasitics gave. No setup repair ran after the tree stage; the re-stitch, the
hold repair and the legalisation before global routing changed the netlist
and moved cells after it. How much of the 45 ps each part gives was not
measured. The normal-equation unit holds 45% of the failing
endpoints and 63% of the TNS. ``check_floorplan`` passed on ``6_final.odb``
(SLVT 2.9% of 154,126 cells), and the four-state reset simulation passed.

The scan shift simulation then passed through all 16 chains of the routed
netlist (1,189 shift cycles at 200 MHz, 627 s in Icarus, zero delay), and
``make signoff`` ended with status 1, from the sign-off verdict:

::

   15    clk_cfg        81  pass
   1189 shift cycles at 200 MHz, netlist 32 s, compile 24 s, simulation 627 s
   scan shift PASS
   make: *** [Makefile:197: signoff] Error 1

``check_floorplan`` passed in this run, but it then read only special wires
and pins on M7. Extended to the routed wires, it finds one M7 segment of
``m_nrm_tdata[84]`` on a reserved track in the die margin below the core,
where the reserved-track obstructions stopped (``signoff/pending``,
``reserved_m7_tracks``).

Third routing
=============

Run R3 took the C3 tree (``runs/clock_tree.rst``) through global routing with
``make route`` at commit f0965f8 (12 threads). Against R2 it repairs setup and
hold after global routing, on global-route parasitics, and repairs hold there
for the first time, on the scan order stitched just before. The test controls
are buffered by a repair of their own before global routing, and the 16
``scan_out`` ports have a buffer each. Detailed routing was not started: by
the flow's rule it starts only with timing nearly met, and global routing
left setup 45 ps short over 1,585 endpoints.

::

   scan: chains stitched again by leaf clock net (1514 core leaf nets), 366 unloaded buffers removed
   test_control: scan_en drives 5 pins at its port
   test_control: test_mode drives 2 pins at its port
   Took 842 seconds: pin_access
   Total          4832333       1398701           28.94%             0 /  0 /  0
   Took 169 seconds: global_route ...
       0* | ... | -143.032 |   -41072.5 |  -138784.0 |   3390 | g_engine\[1\].u_engine.unit_in\[50\]$_DFF_P_/D
    final | ... |  -45.408 |   -32572.8 |   -28457.5 |   1585 | u_window.term_q\[25\]$_DFF_P_/D
   [INFO RSZ-0045] Inserted 305 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 4990 instances: 368 up, 0 up match, 0 down, 4622 VT
   [INFO RSZ-0046] Found 3777 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -119.000 | -27603.160 | u_window.u_line_ram.u_macro/wd_in[30]

Global routing had no overflow, with demand within 1% of R2's on every layer.
The test controls were buffered as intended, so ``scan_en`` and
``test_mode`` each drive a handful of buffers at their ports. Setup went from
-29.4 ps at the end of the tree stage, with placement parasitics, to -143.0 ps
over 3,390 endpoints with global-route parasitics, before any repair. The
repair took it to -45.4 ps over 1,585 endpoints in about 70 minutes, mostly by
threshold swaps. Hold then started at -119.0 ps, worst at the data inputs of
the line buffer SRAM, whose clock pin hung at the end of a 112 um leaf wire
(``clock_macros: u_window.u_line_ram.u_macro on clknet_leaf_0_clk_core_regs,
112.5 um from its leaf buffer`` at the tree stage).

Two causes were drawn from this run while it was going. First, the placement
estimate looked far more optimistic than global routing: a probe global route
of the C3 database (``scripts/correlate.tcl``, without pin access) gave 1.63
times the placement estimate's wire capacitance on the median net of the
worst paths that had a wire (quartiles 1.30 and 2.20), leaving out 256 nets
with none. The correlation on R3's own database below weakens this. Second, an SRAM joined to an existing
leaf net takes that leaf's arrival plus its own long wire. The flow at commit
d117c64 therefore scales the placement estimate 1.6 times and gives each
SRAM a leaf buffer of its own beside its clock pin; run V1 tries both.

The hold repair of the same step met its 15 ps margin at both corners, with
3,741 hold buffers, against the 3,200 that the planned size allows. It spent
most of its time on the line buffer's data inputs, which stayed worst until
near the end:

::

      4800 |       0 |    3509 |            0 |    +2.0% | -16.327 | -421.109 | u_window.u_line_ram.u_macro/wd_in[49]
     final |       0 |    3741 |            0 |    +2.0% |  15.000 |   0.000 | u_collect.skid_word[101]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3741 hold buffers.
   Took 10817 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose

Setup and hold repair together took 3 hours, against 47 minutes for the rest
of the stage before it, so repair after global routing is now the longest
step ahead of detailed routing. The global-route database holds 152,895
cells (20,332 um2, 6.9% SLVT), 235 over the planned 152,660 before any
detailed routing or ECO. Not measured when this record was written: the fast
corner on its own, antenna repair, the real global route against the placement estimate net by
net, and everything after global routing.

Correlation on the global-route database. ``scripts/correlate.tcl`` then
timed the worst paths of R3's own global-route database (its guides read
back) with the placement estimate and with global-route parasitics:

::

   corner SS, 282 paths, 1604 nets, sources placement global_routing
   placement: setup wns -27.0 ps tns -3.65 ns
   global_routing: setup wns -51.3 ps tns -2.61 ns
   global_routing against placement: path slack change min -43.7 median 3.0 max 223.0 ps

Of the 1,551 nets with a placement estimate, 1,218 had a global-route wire,
with a median of 1.58 times the estimate's capacitance (quartiles 1.24 and
2.13), and 333 lie inside one routing cell and get no wire at all, so the
paths' total wire capacitance under global routing is half the estimate's.
The worst paths lose up to 44 ps, all of them ``u_window.term_q`` endpoints,
but the median path does not move. The probe's zero-wire nets, read above as
unrouted, are these same local nets. A uniform scale on the placement
estimate, as V1 tries, therefore overstates the short nets, and the 114 ps
between the end of the tree stage and the start of the repair at global
routing is not explained by the estimates on the repaired database. It
remains to be found in what changed between the two: the scan re-stitch, the
test-control repair, and the clock nets' global routes in place of the M5
estimate.

The flow at the commit after this record goes back to the platform's signal
wire estimate, keeping the M5 clock estimate in ``flow/parasitics.tcl``.

Detailed routing of R3
----------------------

R3's global-route database was routed in detail at commit 981a4fa, whose
flow returns to R3's tree stage so that the database is that commit's, with
the platform's steps (``do-5_2_route do-5_3_fillcell``) on 15 threads and
without the iteration cap. The replays and probes of this record ran beside
it, and R4 from its second hour, so its time is not the flow's alone.

::

   [INFO DRT-0199]   Number of violations = 29831.
   [INFO DRT-0267] cpu time = 11:10:30, elapsed time = 00:58:16, memory = 41195.91 (MB), peak = 44874.12 (MB)
   [INFO DRT-0199]   Number of violations = 4309.
   [INFO DRT-0267] cpu time = 17:43:16, elapsed time = 01:34:51, memory = 39969.95 (MB), peak = 45823.39 (MB)
   [INFO DRT-0199]   Number of violations = 2796.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0195] Start 8th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Took 17915 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 5:00:06[h:]min:sec. CPU time: user 191171.50 sys 1769.67 (1071%). Peak memory: 46923156KB.

With the cap lifted the router reached zero violations after nine
iterations, in 4 h 59 min of detailed routing and a peak of 46.9 GB (R2:
3 h 48 min to the cap, 2 markers, 48.9 GB). The first iteration left 29,831
violations, as many as R2's 29,145, mostly M2 end-of-line keep-out (7,785),
M2 and M3 recheck (6,013 and 3,691) and M2 shorts (1,819): the heavier
layer adjustments on M2 and M3 since R2 did not reduce the pin-access
crowding. The antenna check found nothing. Wire length is 808,807 um with
1,412,343 vias.

Sign-off subset on R3
---------------------

The platform's final step (``do-finish``) wrote ``6_final.odb`` from the
routed database, with no ECO. ``signoff run --only
parasitics,slack,clocks,electrical,routing`` then ran on it (``-j 10``,
output ``build/signoff/r3``, started at commit 4535bd7), and ``scripts/report_timing.tcl`` with sign-off's SS extraction.
GDS, DRC, LVS, equivalence, the gate-level runs, power and the project's own
checks were not run on R3.

::

   OPEN  electrical   6 of 13 items passed, 689 s
           fail slew/func/SS: 47 pins over; worst _187412_/B 0.3693 ns (at most 0.32), _187923_/A 0.3693 ns (at most 0.32)
           fail slew/func/FF: 58 pins over; worst _187412_/B 0.4029 ns (at most 0.32), _187923_/A 0.4028 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   PASS  parasitics   3 of 3 items passed, 701 s
   OPEN  slack        35 of 36 items passed, 703 s
           fail setup/func/SS: -0.053048 ns (at least 0), u_neq.token[12]$_SDFF_PP0_/QN to u_neq.g_group[2].g_slot[3].high_value[24]$_DFF_P_/D; 507 of 32800 endpoints miss, by 6.641 ns in all

   func SS: WNS -53.0 ps, TNS -6640.9 ps, hold WNS 15.3 ps
   unit              failing  worst ps     TNS ps
   u_neq                 220     -53.0    -3469.1
   u_window              218     -30.9    -2529.8
   u_proj                 44     -21.4     -547.4
   g_engine[0]             5      -7.7      -21.4
   u_assoc                15      -6.6      -64.1
   g_engine[2]             5      -3.3       -9.9
     engine 0: -7.7 ps over 54 registers, MISSED
     engine 1: 15.3 ps over 54 registers, met
     engine 2: 11.1 ps over 54 registers, met
   clock clk_core: 15921 register sinks, insertion 369.9 to 506.8 ps, spread 136.9 ps

Sign-off's ``routing`` check had not finished when the subset above was
stopped. It checks the layout in tiles and checks a tile with markers again
in four strips: tile 17 reported 41 markers and its strips 39, 64, 42 and
51; tile 21 reported 13 and its strips 3, 0 and 7, most of them on M2 along
two horizontal lines (y = 54.99 and 97.956 um). The check was then run alone
on the same database, to its end (``signoff run --only routing -j 3``,
signoff 1.6d, 1,615 s, from a checkout of commit f82ae35 whose build folder
held R3):

::

   FAIL  routing      6 of 7 items passed, 1615 s
           fail pending/*: nothing fails under the pending row subotica_icp:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=8.0881e+05

So R3's routing passes the check, and its only failure is the pending row,
which is removed. The tile markers did not stand in the final verdict. One
such marker was read in the layout: net ``_052755_`` has an M2 segment from
x = 57.249 to 57.285 um at y = 54.999 um between a VIA23 and a VIA12, and
the marker (metal spacing, 57.263 to 57.271 um) lies between the two vias'
M2 pads, inside that segment. A run of OpenROAD's own ``drt::check_drc`` on
the flow database over x = 53.1 to 100.7 um reported 82 markers for
y = 50 to 102 um and 106 for y = 52 to 104 um, on other horizontal lines
(y = 67.842 and 75.78 um, within 15 nm of the flow's 0.57 um routing-cell
borders); the lines move with the checker's cell grid, not with the box.
The ``clocks`` check was not run to its end on R3.

Correlation. Setup after sign-off's extraction is 7.6 ps worse than after
the repair at global routing (-53.0 against -45.4 ps), and the failing
endpoints fall from 1,585 to 507 and TNS from -28.46 to -6.64 ns. In R2,
whose global-route stage had no repair, extraction was 45 ps worse. So on a
repaired global route the global-route parasitics are about right on the
worst path and pessimistic on the rest; R4's -0.06 ps at global routing can
be expected within about 10 ps of zero after extraction, which the ECO stage
is there to take.

Hold passes in every mode and corner: R3's single hold repair at global
routing, on the final scan order, holds after extraction (R2: -13.9 ps at
SS, -10.7 ps at FF).

Electrical. The test controls' slew is gone (R2: 1.978 ns at test_mode);
the 47 pins over the limit at SS are the loads of net37118, a 90-pin net.
The 16 ``scan_out`` port buffers that the placement stage inserts were not
in the routed database: the gates drove the ports again, so a later repair
had taken the buffers out. ``flow/scan.tcl`` now marks them dont_touch
(commit b25fce7); R4 was placed before that and will show the same miss.

Engine 0's micro-rotation loop misses by 7.7 ps after extraction (R2:
+16.1 ps), and u_neq's token to accumulator paths are the worst again.
Replay of the steps before global routing
------------------------------------------

``scripts/grt_steps.tcl`` (commit f875a2f) loads R3's tree-stage database
(``4_cts.odb`` and its SDC) in one session, replays the steps of
``flow/pre_global_route.tcl`` and the platform's global route one at a time,
and times setup at SS after each. The pin-access step is left out, so the
global route finds its own access; R3's own repair started from -143.0 ps
with it. It ran single-threaded beside R3's detailed routing.

::

   tree stage end, platform clock wire          wns   -75.4 ps  tns   -15.15 ns  failing   883
   tree stage end, M5 clock wire                wns   -30.0 ps  tns   -10.54 ns  failing   881
   after the scan re-stitch                     wns   -79.9 ps  tns   -45.52 ns  failing  2091
   after the test-control repair                wns   -79.9 ps  tns   -45.52 ns  failing  2091
   after legalization                           wns   -79.9 ps  tns   -45.52 ns  failing  2091
   global-route parasitics                      wns  -134.4 ps  tns  -138.18 ns  failing  3377

The 114 ps fall into two steps of about the same size:

- The scan re-stitch costs 50 ps of WNS and 35 ns of TNS, with placement
  parasitics. On the tree-stage database 1,096 SI pins were driven by a
  buffer, which the placement's repair had put between a critical output and
  its shift load or on a long shift wire. The re-stitch connects every SI pin
  straight to its new predecessor's QN net and removed 366 of those buffers as
  unloaded, so critical outputs take a shift load again, and no repair ran
  after it before global routing. The wire is not the cause: ordered
  nearest-neighbour within each leaf group, the shift wire falls from 76.4 mm
  (R3's order, median 2.86 um) to 57.5 mm (median 2.11 um, placement's order
  61.3 mm), and setup after the re-stitch is still -88.8 ps (TNS -53.88 ns).
- Global-route parasitics cost another 55 ps of WNS and 93 ns of TNS against
  the placement estimate on the same netlist. On the repaired database the
  same comparison moved the worst paths' median by 3 ps; the repair had
  already sized those paths for global-route parasitics.

Fix (commit f875a2f): the re-stitch moves to the tree stage, ahead of its
setup repair, which then sees the new shift loads, and the groups are
ordered nearest-neighbour. The global-route gap is left to the repair at
global routing for now. Run R4 tests both from P5's placed database.

SRAM clock level. ``clock_macros_attach`` now joins each SRAM to the net of
the tree, within 100 um of its clock pin, whose driver's arrival plus 1 ps a
micron of wire is nearest the mean clock arrival of the registers that drive
the SRAM's inputs, one SRAM to a net. Tried on R3's tree-stage database, with
the SRAMs taken off and joined again, at SS with placement parasitics:

::

   SRAM clock arrival (ps)     before   after   registers at its inputs
   u_band bank 0 normal        577.6    474.5   489.8
   u_band bank 0 point         596.7    530.1   486.6
   u_band bank 1 normal        547.6    475.2   489.8
   u_band bank 1 point         554.1    477.1   486.6
   u_band bank 2 normal        573.2    479.3   489.8
   u_band bank 2 point         546.3    474.1   486.6
   u_band bank 3 normal        563.7    470.2   489.8
   u_band bank 3 point         590.4    477.6   486.6
   line buffer                 599.2    558.6   464.0
   worst hold slack            -116.3   -63.6
   worst setup slack           -30.0    -30.0

Seven SRAMs come within 20 ps of their registers. The line buffer stays
95 ps late: the nets within reach that arrive early enough are 86 um away,
and the clock-net repair buffers that wire. Bank 0's point memory is 43 ps
late. Not measured: the fast corner, and the clock slew at the SRAM pins.

Fourth routing
==============

Run R4 took C4's tree (``runs/clock_tree.rst``, commit 4b6cdf0) into the
global-route stage with ``make cts route`` in a build folder of its own, on
4 threads beside R3's detailed routing, whose watcher stops it when detailed
routing starts.

::

   Took 1751 seconds: pin_access
   Total          4832334       1364682           28.24%             0 /  0 /  0
   Took 169 seconds: global_route ...
          0* | ... |  -73.469 |   -36969.1 |   -35718.2 |   1881 | g_engine\[0\].u_engine.g_row\[1\].g_column\[0\].term\
       final | ... |   -0.057 |   -29224.5 |       -0.1 |      1 | u_window.mult_q\[159\]$_DFF_P_/D
   [INFO RSZ-0040] Inserted 305 buffers.
   [INFO RSZ-0051] Resized 2615 instances: 412 up, 0 up match, 0 down, 2203 VT
   [INFO RSZ-0046] Found 4397 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -108.165 | -45671.977 | u_assoc.hold_q[31]$_DFF_P_/SI

Global routing had no overflow. With global-route parasitics, setup started
from -73.5 ps and -35.72 ns over 1,881 endpoints (R3: -143.0 ps, -138.78 ns,
3,390) and the repair left one endpoint 0.06 ps short, about 65 minutes in
(R3: -45.4 ps over 1,585 endpoints after about 70). The three changes of C4
together therefore close setup at global routing for the first time.

Hold is the price: 4,397 endpoints and -45.67 ns before its repair (R3:
3,777 and -27.60 ns), worst at ``u_assoc``, since the ungated registers now
clock 92 ps ahead of the gated ones. The line buffer SRAM is no longer the
worst endpoint. The hold repair was stopped before it finished, 2,550 rows into its table, at -80.8 ps and -8.44 ns, worst at a
shift input (``u_band.read_point[15]``, SI), and the area up 1.1%:

::

        2550 |       1 |      71 |            0 |    +1.1% | -80.766 | -8441.029 | u_band.read_point[15]$_DFF_P_/SI

Its buffer count, the cell count, detailed routing and sign-off are not
measured. R4 was placed before the scan_out port buffers were made
dont_touch.

ECO trial on R3
---------------

The ECO stage (``flow/eco.tcl``, unchanged since commit f82ae35) ran for the
first time on this block, on R3's routed database (``5_4_route_base.odb``),
with 4 threads, written to a file of its own so that R3 stays as it was.
Its extraction gave exactly sign-off's figures for R3 (setup -53.0 ps and
-6640.9 ps at SS), so both read the same parasitics.

::

   eco: before slow setup wns -53.0 tns -6640.9 hold wns 18.2 tns 0.0
   eco: before fast setup wns 201.7 tns 0.0 hold wns 2.3 tns 0.0
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
       0* | ... |  -36.987 |   -27956.5 |    -5345.2 |    458 | u_neq.g_group\[0\].g_slot\[1\].high_value\[25\]$_DFF_P_/D
    final | ... |  -20.116 |   -27515.6 |      -47.1 |      9 | u_window.mult_q\[150\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 855 instances: 180 up, 0 up match, 0 down, 675 VT
   [INFO RSZ-0046] Found 656 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 551 hold buffers.
   eco: repair changes inserted 668 resized 794 moved 0 rewired 1061 removed 0, 668 buffers

The setup repair, by sizing, threshold swaps and pin swaps alone, took the
failing endpoints from 458 to 9 and their TNS from -5.35 ns to -47 ps, with
the worst at -20.1 ps in ``u_window`` (the repair's first row reads
-37.0 ps, after the design repair's four buffers, against -53.0 in the
report before it). At FF the extraction leaves hold at +2.3 ps, under the
15 ps margin, and 551 hold buffers went in. 5,493 nets lost their wires.
The incremental detailed route then walked the whole die: 20% of its first
iteration in 23 minutes, at 38 GB, on 4 threads. It was stopped there,
since R5's global routing needed the memory, so the trial has no routed
result, no slack after routing and no sign-off figure. The ECO stage costs
about one full iteration of detailed routing on this block, besides its
repair.

Fifth routing
=============

Run R5 took its tree (``runs/clock_tree.rst``, sixth clock tree) into the
global-route stage with ``make grt`` on 8 threads, at commit d8cd9ec. The
first attempt, at commit 31c8306, stopped in the hook's design repair:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_7/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_gated_7

Each chain's output gate sits by its last flip-flop and the port buffer by
its port on the west edge, so the net between them is long and the repair
must buffer it. From global routing on, ``flow/pre_global_route.tcl`` now
holds each port buffer by dont_touch on the port net that it drives, which
the resizer also honours before it removes a buffer, and frees the buffer
itself; it stops with an error unless all 16 ``scan_out`` ports are driven
by one dont_touch buffer each, as it did on R3's tree database, whose
buffers were free.

::

   port buffers: 16 scan_out port buffers held by their port nets
   [INFO RSZ-0038] Inserted 43 buffers in 21 nets.
   Took 574 seconds: pin_access
   Total          4832274       1373541           28.42%             0 /  0 /  0
   [INFO RSZ-0094] Found 1727 endpoints with setup violations.
          0* | ... |  -69.504 |   -35801.8 |   -33136.6 |   1727 | u_collect.dot\[19\]$_SDFFE_PP0P_/D
       final | ... |    0.039 |   -28786.5 |        0.0 |      0 | g_engine\[0\].u_engine.result_v\[22\]$_DFF_P_/D
   [INFO RSZ-0045] Inserted 279 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 2401 instances: 357 up, 0 up match, 0 down, 2044 VT
   [INFO RSZ-0046] Found 334 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   3.491 |   0.000 | u_window.beat_point[7]$_DFF_P_/D
       final |       0 |     336 |            0 |    +0.1% |  15.001 |   0.000 | u_window.mult_q[401]$_DFF_P_/SI
   Took 2820 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   [INFO ANT-0002] Found 0 net violations.
   5_1_grt                         3819           4990 b693e055a30caccd027f

Global routing had no overflow after four extra iterations. With
global-route parasitics setup started from -69.5 ps over 1,727 endpoints
(R4: -73.5 ps, 1,881) and the repair met it with no failing endpoint. Hold
started above zero everywhere, worst +3.5 ps, and 334 endpoints below the
15 ps margin took 336 buffers (R3: 3,777 endpoints, worst -119.0 ps, 3,741
buffers). The whole repair took 47 minutes and the stage 1 h 04 min (R3:
3 h 29 min). This is the first run to meet setup and hold at global
routing. Detailed routing then started with ``make route`` on 15 threads,
alone on the machine. Its first iterations, as far as they had gone when
this record was written:

::

   iteration 0: 28,687 violations, 49 min 26 s, 41 GB (R3: 29,831, 58 min)
   iteration 1:  3,940 violations, 65 min 34 s, peak 47.7 GB (R3: 4,309, 94 min)
   iteration 2:  2,631 violations, 48 min 20 s (R3: 2,796, 63 min)

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             41      0   5855      0   3699      0    982      0    146      0     10      0      0
   Short                0      6   1648     53    804     32    472     37    141      3     40      1      0
   eolKeepOut           0      0   7902      0    622      0    734      0     39      0     21      0      0

(three rows of iteration 0's table). The pattern is R3's: pin access on M2
and M3. The peak of 47.7 GB needs the swap file. The router then went on
to zero violations:

::

   iteration 3: 116 violations, 25 min 59 s
   iteration 4:  11, 7 min 15 s
   iteration 5:   4 (guides tiles), iteration 6: 4, iteration 7: 0 (stubborn tiles, 8 min 49 s)
   [INFO DRT-0267] cpu time = 42:29:38, elapsed time = 03:26:39, memory = 42918.74 (MB), peak = 47729.21 (MB)
   Total wire length = 784904 um.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 3:37:16[h:]min:sec. CPU time: user 159337.70 sys 1577.42 (1234%). Peak memory: 48874712KB.

Detailed routing took 3 h 27 min alone on the machine (R3: 4 h 49 min
beside other runs) and the stage 3 h 37 min with fill; the wire is 784,904
um (R3: 808,807). ``5_4_route_base.odb`` is written. The ECO stage, the
final stage, the views and sign-off have not run on R5.

Sixth run (R6): one site of padding in legalization
---------------------------------------------------

The build folder of R5 was lost with its machine before its ECO stage ran,
so R5's routed database is gone; the flow was rebuilt from synthesis. Since
detailed routing is what keeps a clean ``make signoff`` over five hours, and
R5's first iteration left 28,687 violations that are pin access on M2 and M3
(eolKeepOut, recheck and shorts between neighbouring cells' pins, table
above), this run pads every cell by one site on each side in every
legalization (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, set again in the
pre-global-route hook and the ECO stage, which legalize in sessions of their
own) and by one site in global placement. Synthesis and the floorplan are
unchanged; the standard cells cover 46.3% of the core beside the macros
before placement (134,459 cells, 17,786 um2, read from ``2_floorplan.odb`` by
a one-off query).

A second placement with two sites of padding in global placement (one in
legalization) was run beside it on 7 threads to its detailed placement and
not carried further; its timing was not read.

R6, from ``make grt`` on 8 threads:

::

   3_3_place_gp     8 min 56 s
   3_5_place_dp     3 min 13 s, no placement violations
   4_1_cts         17 min 24 s; hold: delay cells in the block: HB4xp67_ASAP7_75t_L 2997
                   worst slack max 0.0, worst slack min 15.0 (placement parasitics)
   5_1_grt         32 min 26 s
   [INFO GRT-0101] Running extra iterations to remove overflow.   (four, then none left)
   Total          4832048       1455758           30.13%             0 /  0 /  0
   [INFO RSZ-0094] Found 1757 endpoints with setup violations.
          0* | ... |  -64.052 |   -38919.6 |   -31441.2 |   1757 | u_window.job_a\[144\]$_DFF_P_/D
       final | ... |   -0.292 |   -29842.2 |       -0.3 |      2 | g_engine\[1\].u_engine.a00\[10\]$_DFF_P_/D
   [INFO RSZ-0045] Inserted 369 buffers, 1 to split loads.
   [INFO RSZ-0046] Found 303 endpoints with hold violations.
       final |       0 |     296 |            0 |    +0.1% |  15.005 |   0.000 | u_window.meta_beam[4]$_DFF_P_/SI
   Took 1690 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   [INFO ANT-0002] Found 0 net violations.

Against R5: global routing has no overflow, with 30.1% of the routing
resources used (R5: 28.4%, the wider spread); setup with global-route
parasitics starts from -64.1 ps over 1,757 endpoints (R5: -69.5, 1,727) and
the repair leaves 2 endpoints 0.3 ps short (R5: met, +0.04 ps); hold needs
296 buffers (R5: 336). The tree stage took 17 minutes (R5: 25) and the
global-route stage 32 minutes (R5: 64). The routed cell count was not
measured. Detailed routing started on 15 threads at 16:16; what its first
iteration leaves decides whether the padding stays. Until then the padding is
the flow's setting without a measured effect on detailed routing.

R6's detailed routing, first iteration, on 15 threads (log read while the
third iteration ran):

::

   [INFO DRT-0199]   Number of violations = 27461.
   Recheck   M2 5677  M3 3415  M4 1020      eolKeepOut  M2 7503  M3 497  M4 695
   Short     M2 1673  M3  750  M4  454      EOL         M2 1047
   [INFO DRT-0267] cpu time = 04:26:12, elapsed time = 00:19:06, memory = 40182.95 (MB), peak = 43094.02 (MB)
   iteration 1: [INFO DRT-0199]   Number of violations = 3332.
                [INFO DRT-0267] cpu time = 06:20:11, elapsed time = 00:27:20, memory = 42890.32 (MB), peak = 47730.45 (MB)

The padding cut the first iteration's violations by only 4% (R5: 28,687),
with the same pattern of M2 pin access, so it is not the cause of that
count. The first iteration itself took 19 minutes against R5's 49, and the
second left 3,332 (R5: 3,940) in 27 minutes against R5's 65, at the same
47.7 GB peak; the rest of the run was not seen, so the total detailed-routing time with the
padding is not measured.

Seventh run (R7): R6 repeated from a clean build
------------------------------------------------

The build folder of R6 was lost with its machine during R6's detailed
routing. R7 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder at commit 32b7d9d, whose flow is R6's (3cee698), on a machine of the
same kind (15 cores, 48 GiB, a 16 GB swap file), started at 17:36.

To global routing, R7 repeats R6 to the figure: the same 2,997 HB4 cells at
the tree stage, the same 30.13% use of the routing resources with no
overflow, the same -64.052 ps before the repair at global routing, the same
-0.292 ps on 2 endpoints after it, and the same 296 hold buffers. So the
flow repeats at its pinned thread counts, as it should. The stages took about
twice as long as in R6 on this machine:

::

   stage            R7 elapsed   R6 elapsed
   1_2_yosys         5 min 18 s
   3_3_place_gp     21 min 45 s   8 min 56 s
   3_5_place_dp      6 min 48 s   3 min 13 s
   4_1_cts          41 min 47 s  17 min 24 s
   5_1_grt        1 h 13 min 38 s  32 min 26 s (repair_timing: 3,783 s against 1,690 s)

``scripts/check_floorplan.py --placed 5_1_grt.odb`` on R7's global-route
database (the checks that read a placed database):

::

   pass utilization at placement start 52.79% (53 +/- 1)
   pass aspect ratio 1.5000 (1.5 +/- 0.02)
   pass pins on their edges and thirds (0 misplaced)
   pass no shape of the block on a reserved M7 track (0)
   pass obstructions over every reserved M7 track from die edge to die edge (1342 of 1342)
   pass 15993 of 15993 scan flip-flops on the chains
   pass SLVT share 2.6% of 150631 cells (at most 28%)
   pass planned_cells 150,631 cells against the planned 152,660 (margin 2,029)
   check_floorplan: PASS (0 failures)

The global-route database thus holds 150,631 cells, 2,029 under the plan,
before detailed routing and the ECO stage add their buffers.

R7's detailed routing on 15 threads started at 20:16. Its first iteration
repeats R6's to the violation (27,461, the same table by layer and kind as
R6's above) and took 56 min 33 s of elapsed time and 12 h 48 min of CPU time
against R6's 19 min 06 s and 4 h 26 min, at a 43.3 GB peak:

::

   [INFO DRT-0199]   Number of violations = 27461.
   Recheck   M2 5677  M3 3415  M4 1020      eolKeepOut  M2 7503  M3 497  M4 695
   Short     M2 1673  M3  750  M4  454      EOL         M2 1047
   Total wire length = 835364 um.   Total number of vias = 1429849.
   [INFO DRT-0267] cpu time = 12:47:44, elapsed time = 00:56:33, memory = 40490.26 (MB), peak = 43286.18 (MB)

The CPU time for the same work is 2.9 times R6's, so this machine's cores do
a third of the work per second that R6's did, and every stage's time above
is a property of the machine as much as of the flow. At this speed the
flow's stages up to global routing take 2 h 38 min and detailed routing
several hours more, so ``make signoff`` from an empty build folder does not
end within six hours here, nor within eight.

R7's second iteration also repeats R6's (3,332 violations), in 1 h 15 min
56 s against R6's 27 min 20 s, at a 47.8 GB peak with 0.5 GB of the swap
file in use:

::

   [INFO DRT-0199]   Number of violations = 3332.
   [INFO DRT-0267] cpu time = 17:34:53, elapsed time = 01:15:56, memory = 43358.16 (MB), peak = 47819.49 (MB)

The third iteration left 1,912 violations (M2 eolKeepOut 525, recheck 286 and
194 on M2 and M3, M3 spacing 246) in 48 min 43 s:

::

   [INFO DRT-0199]   Number of violations = 1912.
   [INFO DRT-0267] cpu time = 10:16:09, elapsed time = 00:48:43, memory = 42758.02 (MB), peak = 47819.49 (MB)

At 23:17, detailed routing was in its fourth iteration, 3 h 01 min after it
started. The rest of R7 had not run when this record was written.

R7's detailed routing then reached zero violations after its eighth
iteration, in 3 h 40 min of elapsed time (47 h 07 min of CPU time) at a
47.8 GB peak, with no antenna violation on the check after it:

::

   iteration 3: [INFO DRT-0199]   Number of violations = 114.   elapsed 00:26:34
   iteration 4: [INFO DRT-0199]   Number of violations = 8.     elapsed 00:08:28
   iteration 5: [INFO DRT-0199]   Number of violations = 1.     elapsed 00:00:34
   iteration 6: [INFO DRT-0199]   Number of violations = 1.     elapsed 00:00:16
   iteration 7: [INFO DRT-0199]   Number of violations = 0.     elapsed 00:02:49
   [INFO DRT-0267] cpu time = 47:07:11, elapsed time = 03:40:03, memory = 42311.33 (MB), peak = 47819.49 (MB)
   Total wire length = 831309 um.   Total number of vias = 1390921.
   [INFO ANT-0002] Found 0 net violations.

On this machine, with the padding, detailed routing took 3 h 40 min against
R5's 3 h 27 min without it on R5's machine, so the padding's effect on the
total time is not separated from the machine's here. The first two iterations,
which both runs repeated exactly, took 2.8 to 3.0 times as long here as in R6,
so on R6's machine the whole detailed route would take about 1 h 15 min to
1 h 20 min (an estimate from that ratio, not a measurement). The ECO stage
follows in the same ``make`` run.

R7's ECO stage started at about 23:58 on the routed database. Its first
step extracts the routed block with the platform's extraction rules, reads
that SPEF at both of the flow's corners, sources the functional constraints
against the propagated clocks, and reports (``flow/eco.tcl``, ps):

::

   eco: before slow setup wns 4.3 tns 0.0 hold wns 10.2 tns 0.0
   eco: before fast setup wns 157.0 tns 0.0 hold wns -1.7 tns -1.7

So with extracted parasitics after detailed routing and before any ECO
repair, R7 meets setup at the slow corner with 4.3 ps to spare (R3: -53.0 ps
in sign-off's extraction), and misses hold at the fast corner by 1.7 ps, with
a total of -1.7 ps. This is the flow's own extraction and timing, not
sign-off's. On R3 the ECO stage's first report gave the same worst setup
slack as sign-off's slack check (-53.0 ps), with 458 failing endpoints
against sign-off's 507 (README, Status). Sign-off has not run on R7. The micro-rotation loop slack of each engine was not read.
