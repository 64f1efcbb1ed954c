Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with 27 ps uncertainty, 5%
derates on cells and nets, 10% on the macros, ideal clocks and placement
parasitics, from ``make timing`` (``scripts/report_timing.tcl``). Area is the
standard-cell area without the 4,916 um2 of the macros. The records named in
the last column give the diagnosis and the change that followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - S1
     - 0ec6466
     - synthesis
     -
     -
     -
     -
     -
     - 192,801
     - 26,832
     - ``synthesis_size.rst``
   * - P1
     - 0ec6466
     - detailed placement
     - -150.0
     - -224.9
     - not run
     - 0.10
     - not run
     - 217,646
     - 29,860
     - ``placement_timing.rst``
   * - S4
     - b589781
     - synthesis
     -
     -
     -
     -
     -
     - 124,305
     - 20,511
     - ``synthesis_size.rst``
   * - P2
     - b589781
     - detailed placement
     - -50.6
     - -12.5
     - 15.4 (SS, ideal)
     - 0.10
     - not run
     - 132,244
     - 17,588
     - ``placement_timing.rst``
   * - P3
     - c0fafd5
     - detailed placement, setup repair
     - -5.5
     - -0.13
     - 15.4 (SS, ideal)
     - 0.10
     - not run
     - 132,244
     - 17,589
     - ``placement_timing.rst``
   * - C1
     - c0fafd5
     - clock tree, repair stopped
     - -45.3
     - -33.0
     - not measured
     - -
     - not run
     - 132,244 and 119 buffers
     - not measured
     - ``cts_attempt.rst``
   * - P4
     - d81b42c
     - detailed placement, setup repair
     - -4.6
     - -0.13
     - 15.5 (SS, ideal)
     - 0.10
     - not run
     - 143,883
     - 18,647
     - ``clock_tree.rst``
   * - C2
     - 2df01fd
     - clock tree, setup and hold repair
     - -9.2 (flow), -52.1 (``make timing``)
     - -0.40 (flow), -8.47
     - -50.8 (flow, after 10,625 hold buffers)
     - -
     - not run
     - 159,879
     - 20,678
     - ``clock_tree.rst``
   * - R1
     - 46b915a
     - global and detailed routing, not finished
     - -115 (global route, not repaired)
     - not measured
     - +15.0 (placement parasitics, before global routing)
     - 0 (global route)
     - 38,335, 6,003 and 4,504 after the first three iterations
     - not measured
     - not measured
     - ``route.rst``
   * - R2
     - 427e0eb (sign-off 39a65de)
     - global and detailed routing (capped at five iterations), fill, GDS, views, whole sign-off
     - -159.7 (sign-off, extracted, propagated clocks)
     - -78.06 (2,193 endpoints)
     - -13.9 (SS), -10.7 (FF), sign-off, 4 to 8 scan inputs
     - 0 (global route)
     - router: 29,145, 3,912, 2,471, 152 and 24 after the five iterations, 2 at the end; sign-off DRC passes (94 of 468 windows)
     - 154,126
     - 20,328
     - ``route.rst``
   * - P5
     - 4b2c49e
     - detailed placement, setup repair (outline fixed, flow timed in the functional mode)
     - -5.5 (``make timing``)
     - -0.11
     - 15.4 (SS, ideal)
     - not run
     - not run
     - 142,620
     - 18,738
     - ``clock_tree.rst``
   * - C3
     - f0965f8
     - clock tree, SRAM clocks on the register tree, setup repair only
     - -29.4 (flow, M5 clock-wire estimate), -75.4 (``make timing``, platform clock-wire estimate)
     - -10.34 (flow, 862 endpoints), -15.14
     - -131.1 (flow, not repaired at this stage)
     - -
     - not run
     - 145,945
     - 19,819
     - ``clock_tree.rst``
   * - R3
     - f0965f8
     - global routing with setup and hold repair
     - -45.4 (global route, after repair; -143.0 before)
     - -28.46 (1,585 endpoints)
     - +15.0 (global route, after 3,741 hold buffers)
     - 0 (global route)
     - not run
     - 152,895
     - 20,332
     - ``route.rst``
   * - V1
     - d117c64
     - placement and clock tree with the placement estimate scaled 1.6 times
     - -95.7 (flow, scaled estimate), -35.3 (platform estimate, ``scripts/clock_report.tcl``)
     - -118.3 (flow, 3,251 endpoints), -3.46 (platform estimate)
     - -93.8 (platform estimate, not repaired at this stage)
     - -
     - not run
     - 156,786
     - 20,811
     - ``clock_tree.rst``
   * - C4
     - 4b6cdf0
     - clock tree with the delay chain shortened by setup TNS, SRAMs on the tree level that matches their registers, scan re-stitch ahead of the stage's repair
     - +0.0 (flow, M5 clock-wire estimate)
     - 0.0 (flow)
     - -110.0 (flow, not repaired at this stage)
     - -
     - not run
     - 145,581
     - not measured
     - ``clock_tree.rst``
   * - R3 routed
     - 981a4fa (sign-off subset from 4535bd7)
     - R3's global route routed in detail without the iteration cap, final step, sign-off parasitics, slack, clocks, electrical and routing
     - -53.0 (sign-off, extracted, propagated clocks)
     - -6.64 (507 endpoints)
     - met (sign-off, both modes, SS, TT and FF; +15.3 at SS)
     - 0 (global route)
     - router: 29,831, 4,309, 2,796, 21 and 3, then 0 after the ninth iteration
     - 152,895
     - not measured
     - ``route.rst``
   * - R4
     - 4b6cdf0
     - global routing of C4, setup repair; hold repair stopped before it finished
     - -0.06 (global route, after repair; -73.5 before)
     - -0.0001 (1 endpoint)
     - -108.2 (global route, before its repair)
     - 0 (global route)
     - not run
     - not measured
     - not measured
     - ``route.rst``
   * - R5 tree
     - 31c8306
     - placed afresh; clock tree of C4's kind, then setup and hold repair with placement parasitics on the final scan order, HB delay cells freed for hold
     - +0.0 (flow, M5 clock-wire estimate)
     - 0.0 (flow)
     - +15.0 (flow, repaired to the margin with 2,913 HB4 cells)
     - -
     - not run
     - 148,861
     - not measured
     - ``clock_tree.rst``
   * - R5
     - d8cd9ec
     - global routing of R5's tree, setup and hold repair; detailed routing to zero violations
     - +0.04 (global route, after repair; -69.5 before)
     - 0.0 (0 endpoints)
     - +15.0 (global route, after repair of 334 endpoints; +3.5 before)
     - 0 (global route)
     - 0 after eight iterations (3 h 27 min, 47.7 GB peak); sign-off's check not run
     - not measured
     - not measured
     - ``route.rst``
   * - R6
     - 3cee698
     - placed afresh with one site of padding in every legalization; tree, global routing with setup and hold repair; detailed routing stopped with its machine after the second iteration
     - -0.29 (global route, after repair; -64.1 before)
     - -0.0003 (2 endpoints)
     - +15.0 (global route, after repair of 303 endpoints)
     - 0 (global route)
     - router: 27,461, then 3,332 after the second iteration; not seen to the end
     - not measured
     - not measured
     - ``route.rst``
   * - R7
     - 32b7d9d
     - R6's flow from an empty build folder, ``make signoff``; the same figures as R6 through the first detailed-routing iteration, at a third of R6's speed
     - -0.29 (global route, after repair; -64.1 before)
     - -0.0003 (2 endpoints)
     - +15.0 (global route, after repair of 303 endpoints)
     - 0 (global route)
     - router: 27,461, 3,332, 1,912, 114, 8, 1, 1, then 0 after the eighth iteration (3 h 40 min, 47.8 GB peak); sign-off's check not run
     - 150,631 (global route)
     - not measured
     - ``route.rst``
   * - R8
     - 3bae2c0, sign-off at 58f7ead
     - R7's flow from an empty build folder to the routed database, then ``make signoff SIGNOFF_ARGS=--record``: ECO stage (11 hold buffers), final stage, views, whole sign-off, project checks; SIGNOFF FAIL on the port registers' clock spread alone
     - +4.4 (sign-off, SS; TT +104.4, FF +157.2)
     - 0.0 (0 endpoints)
     - +10.1 (sign-off, FF; SS +25.1)
     - 0 (sign-off ``electrical``)
     - 0 router violations after eight iterations (3 h 03 min, 47.3 GB peak) and after the ECO route; sign-off ``routing`` and ``drc`` pass
     - 150,642
     - 20,302.5 (cells, sign-off)
     - ``route.rst``, ``R8_signoff.txt``
   * - R9
     - a99e5cf
     - R8's routed database with the ECO stage's port-register clock step (18 leaf buffers, 82 registers) and its hold repair (88 more buffers), routed, final stage, views, ``make signoff`` at 9b011b2: SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +4.4 (sign-off, SS)
     - 0.0
     - +9.4 (sign-off, FF)
     - 0 (sign-off ``electrical``)
     - router: 2,746, 336, then 0 (ECO route, 1 h 23 min); sign-off ``routing`` and ``drc`` pass
     - 150,737
     - 20,310.0 (cells, sign-off)
     - ``route.rst``
   * - R10
     - ea2034b
     - one ``make signoff SIGNOFF_ARGS=--record`` from a new checkout with an empty build folder, every stage from synthesis to the project's checks, in 4 h 26 min; the same figures as R8 and R9 at every stage; SIGNOFF PASS, and SIGNOFF PASS with ``--release`` beside it
     - +4.4 (sign-off, SS; TT +116.3, FF +168.7)
     - 0.0
     - +9.4 (sign-off, FF; SS +25.1)
     - 0 (sign-off ``electrical``)
     - router: 27,461, 3,332, 1,912, 114, 8, 1, 1, 0 (1 h 20 min, 47.8 GB peak); ECO route 2,746, 336, 0 (43 min); sign-off ``routing`` and ``drc`` pass
     - 150,737
     - 20,310.0 (cells, sign-off)
     - ``route.rst``, ``R10_signoff.txt``
   * - R11
     - 09899c9 (sign-off at 58f54ea)
     - one ``make signoff SIGNOFF_ARGS=--record`` of the repaired RTL from a new checkout, every stage, in about 6 h 10 min; SIGNOFF FAIL on ``clocks`` alone (port skew 54.4 ps at SS, clock slew 210 ps at TT), 27 checks passed; starting utilization 51.79% listed
     - +1.9 (sign-off, SS; TT +132.4, FF +178.8)
     - 0.0
     - +8.1 (sign-off, FF; SS +25.2)
     - 0 (sign-off ``electrical``)
     - router: 29,279, 3,688, 2,096, 75, 14, 13, 13, 0 (1 h 58 min, 46.6 GB peak); ECO route 4,039, 814, 12, 2, 2, 0 (69 min); sign-off ``routing`` and ``drc`` pass
     - 145,549
     - 20,039.7 (cells, sign-off)
     - ``route.rst``, ``R11_signoff.txt``
   * - R12
     - 297615b
     - the eco stage again on R11's routed database, with the clock slew step and the port-register rounds, then sign-off; SIGNOFF FAIL on ``slack`` (hold at FF -5.9 ps, four endpoints behind new clock buffers) and ``clocks`` (a scan-chain head 50.6 ps late at SS; three pending rows stale); clock slew 51.8 ps at TT; 26 checks passed
     - +3.5 (sign-off, SS)
     - 0.0
     - -5.9 (sign-off, FF)
     - 0 (sign-off ``electrical``)
     - ECO route 6,832, 2,386, 58, 9, 6, 6, 0 (79 min); sign-off ``routing`` and ``drc`` pass
     - 145,787
     - 20,061.2 (cells, sign-off)
     - ``route.rst``, ``R12_signoff.txt``
   * - R13
     - 685f04e (eco_hold), 7767296 (sign-off)
     - the eco_hold stage on R12's routed result (two late port registers moved, 60 hold buffers), then ``make signoff SIGNOFF_ARGS=--record``; SIGNOFF PASS, 28 checks passed; the project's checks pass, utilization listed; release 1.0.1
     - +5.5 (sign-off, SS; TT +140.6, FF +187.5)
     - 0.0
     - +10.0 (sign-off, FF; SS +22.9, TT +15.6)
     - 0 (sign-off ``electrical``)
     - ECO route 1,702, 176, 7, 0 (60 min); sign-off ``routing`` and ``drc`` pass
     - 145,847
     - 20,065.6 (cells, sign-off)
     - ``route.rst``, ``R13_signoff.txt``
   * - R14
     - 4fa1cc9
     - ``make signoff SIGNOFF_ARGS=--record`` from a new checkout with an empty build folder, release 1.0.2; started three times: the first and second starts were ended by stops of the machine in the eco_hold stage and their builds were lost; the third (``make eco`` at 2809bd7, same flow) repeated their figures on a slower machine and was in detailed routing, iteration 5 (8 violations after iteration 4), at the last record (``route.rst``, "Run R14" and "R14's third start"); not signed off
     - +0.9 (flow's extraction, SS, after the eco stage)
     - 0.0
     - -14.3 (flow's extraction, FF, after the eco stage)
     - 0 (global routing, 31.80% usage)
     - router: 28,730, 3,411, 2,088, 82, 8, 8, 0 (1 h 42 min, 47.2 GB peak); ECO route after the DRT-1231 retry 11,041, 5,430, 179, 9, 1, 1, 0 (93 min); 22 pins over the slew limit after it
     - 144,012 after global routing
     - (not measured)
     - ``route.rst``
   * - R15
     - 82eb3c3
     - ``make signoff SIGNOFF_ARGS=--record`` from a new checkout with an empty build folder, release 1.0.2, with the tree stage's clock slew step (379 buffers before routing; the eco stage then put in 34, R14 418); every stage to sign-off; SIGNOFF FAIL on ``slack`` alone (setup at SS -0.05 ps on one endpoint, ``u_neq.token[10]`` to ``u_neq.g_group[4].g_slot[0].high_value[25]``), 27 checks passed; clock slew 41.3 ps at TT, port registers 34.8 ps of 44.4 at SS; not signed off
     - -0.05 (sign-off, SS; TT +152.5, FF +195.0)
     - -0.00005
     - +9.1 (sign-off, FF; SS +10.4, TT +15.6)
     - 0 (global routing, 31.67% usage)
     - router: 27,969, 3,191, 2,014, 52, 15, 15, 0 (1 h 37 min, 47.8 GB peak); eco stage's route after the DRT-1231 retry 4,758, 1,340, 23, 6, 6, 0 (65 min); eco_hold stage's route 1,780, 249, 1, 0 (59 min)
     - 146,256
     - 20,127 (cells, sign-off)
     - ``route.rst``, ``R15_signoff.txt``
