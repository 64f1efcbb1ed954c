export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = subotica_icp
export DESIGN_NICKNAME = subotica_icp
export PLATFORM = asap7
export NUM_CORES ?= 8

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# libraries and corners
# LVT comes first, so it gives the flip-flops, tie cells and clock buffers.
# SLVT is kept out of synthesis by the Makefile and left to timing repair,
# since the block may have at most 28% SLVT cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map (FAx1, HAxp5) and the speed script leave wide adds and
# multipliers too slow for 888.8 ps at the slow corner. Adds are left to ABC,
# whose area script maps with delay targets, buffering and sizing.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
# Booth multipliers in place of the flow's Kogge-Stone map for every adder,
# which took the block from 192,801 to 156,432 cells with the same RTL.
export SYNTH_OPERATIONS_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# floorplan
# The outline and the macro, pin and track scripts come from flow/floorplan.py.
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
# Rows stop 1 um short of a macro's sides and four rows below it, which
# leaves the M4 pin escapes free and 12 um of tapped rows in a 14 um channel.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
# Standard cells fill about 40% of the core beside the macros. A target
# density of 0.58 keeps each unit compact and still leaves room for the
# buffers that repair and the clock tree add.
export PLACE_DENSITY = 0.58
# Detailed routing's first iteration left about 29,000 pin-access violations
# on M2 and M3 in runs R2 to R5 (eolKeepOut, shorts, recheck between
# neighbouring cells' pins). One site of padding on each side of every cell in
# legalization keeps neighbouring pins apart; global placement pads by
# 1 site, so that it spreads for the room that legalization will take.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# Timing repair runs in the hook, once the port budgets have been set again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired to 15 ps, which covers the change from placement estimates
# to extracted parasitics and the 4 to 6 ps that flat timing at the top level
# loses inside a block.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# Flip-flop clock pins above 40 ps with placement estimates get a buffer for
# the loads of their leaf net within 10 um (flow/clock_slew.tcl), the ECO
# stage's clock slew step moved ahead of routing. The ECO stage keeps its own
# step (ECO_CLOCK_SLEW_*) for what routing changes.
export CTS_CLOCK_SLEW_PS = 40
export CTS_CLOCK_SLEW_RADIUS = 10
export CTS_CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_L
export CTS_CLOCK_SLEW_ROUNDS = 2

# reports
# The stock metrics cost about half a minute a stage and are not read.
export SKIP_REPORT_METRICS = 1

# routing
# The global-route layer adjustments are set in the pre-global-route hook,
# heavier on M2 and M3 than the platform's 0.25. The reserved M7 tracks are
# already closed by obstructions from the grid step.
# Setup and hold are repaired again with global-route parasitics; the tree
# stage has repaired both with placement parasitics, on the final scan order.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The router writes a snapshot after each iteration, so that a stopped route
# can go on from it (flow/pre_detail_route.tcl, flow/route_resume.tcl).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl

# ECO
# The ECO stage repairs hold to 10 ps with extracted parasitics (the tree and
# global-route stages repair to 15 ps on estimates): in run R3 the flow's
# extraction read hold at SS 2.9 ps better than the same timing on sign-off's
# extraction (18.2 against 15.3 ps), and flat timing at the top level reads
# hold 4 to 6 ps worse inside a block than the block alone.
export ECO_HOLD_MARGIN = 10
# Registers on port paths must see the clock within 5% of the period of the
# mean clock latency of all the clock's registers, at every corner (sign-off's
# check 'clocks'). In run R8 five output registers of the normal stream
# (u_collect.m_nrm_tdata[61..66], on one leaf of the register tree) were
# 45.8 ps early at SS, against 44.4 allowed. The ECO stage measures each port
# register's latency as the constraints do (::clock_arrival::measure, midway
# between early and late) and puts one buffer in front of the clock pins, on
# each leaf net, of those more than ECO_PORT_EARLY_PS early at some corner.
# A BUFx4 there adds about 17 ps; with 36 ps, 82 registers on 18 leaf nets
# moved and the earliest came to -37.1 ps (R8's final database, sign-off's
# extraction, before legalization and routing).
export ECO_PORT_EARLY_PS = 36
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
# In run R11 the earliest port registers were 81.3 ps early at SS, and one
# buffer left them at -54.7 ps, so the step measures again after each round of
# buffers and adds another in front of those still early, up to three.
export ECO_PORT_ROUNDS = 3
# In run R11, 160 flip-flop clock pins were above the 60 ps slew allowed at TT
# (210 ps at worst), all behind the high-half clock gates of u_neq, whose
# leaf nets reach registers on both sides of a macro. The ECO stage puts a
# buffer at the centre of each group of clock pins within 10 um of a pin above
# 40 ps at the slow corner (flow/eco.tcl; the slow corner read 212.5 ps where
# TT read 210.4 on the same pin in R11's sign-off). On R11's routed database,
# with placement estimates for the changed nets, one round put 104 buffers on
# 356 pins and left three above 40 ps (47.4 ps at worst), so a second round
# measures again.
export ECO_CLOCK_SLEW_PS = 40
export ECO_CLOCK_SLEW_RADIUS = 10
export ECO_CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_L
export ECO_CLOCK_SLEW_ROUNDS = 2
# ECO second pass
# The eco_hold stage (flow/eco_hold.tcl) repeats the ECO stage's repair on its
# routed block. Port registers more than ECO_PORT_LATE_PS after the mean clock
# arrival at some corner move their clock pin one buffer up the tree, up to
# ECO_PORT_LATE_ROUNDS times (run R12: u_neq.g_group[1].g_slot[1].low_read[1]
# 50.6 ps late at SS, 44.4 allowed; a BUFx24 level of the tree is about 20 ps).
export ECO_PORT_LATE_PS = 36
export ECO_PORT_LATE_ROUNDS = 2
# Signal slew with the extraction, ahead of the repair (flow/eco_hold.tcl). In
# run R14, 19 inputs of one net that the eco stage's repair made read 321.0 to
# 324.5 ps at FF with the extraction against the kit's 320 ps, and the repair,
# which judges slew with placement estimates, left them. Inputs above
# ECO_SIGNAL_SLEW_PS at some corner, 20 ps inside the limit for the difference
# between this extraction and sign-off's, get a buffer for the inputs of their
# net within ECO_SIGNAL_SLEW_RADIUS um.
export ECO_SIGNAL_SLEW_PS = 300
export ECO_SIGNAL_SLEW_RADIUS = 10
export ECO_SIGNAL_SLEW_BUFFER = BUFx4_ASAP7_75t_L
