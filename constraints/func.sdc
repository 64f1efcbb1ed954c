source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # The flow holds only test_mode low. scan_en stays free, so that placement
  # and repair also see the scan shift paths.
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/common.sdc
