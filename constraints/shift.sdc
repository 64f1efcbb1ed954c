source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# test controls
# Scan shift holds scan_en and test_mode high, which opens every clock gate
# and hands the flip-flop resets to the reset ports.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/common.sdc
