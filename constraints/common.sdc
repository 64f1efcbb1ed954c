set core_period [get_property [get_clocks clk_core] period]
set cfg_period [get_property [get_clocks clk_cfg] period]

# drivers and loads
# The DMA engine and the register master sit beside the block, so every port
# sees a BUFx4 and 4 fF, a BUFx4 input with about 15 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# clk_core streams
set core_inputs [get_ports {s_pt_tdata* s_pt_tdest s_pt_tvalid s_pt_tlast s_ref_tdata* s_ref_tvalid s_ref_tlast m_nrm_tready}]
set core_outputs [get_ports {s_pt_tready s_ref_tready m_nrm_tdata* m_nrm_tvalid m_nrm_tlast}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 355 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_cfg register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 2500 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 2500 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# scan ports, half the period of their chain's clock
# Chain 15 holds the clk_cfg flip-flops, so its ports time against clk_cfg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$cfg_clock -max [expr {0.5 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_clock -max [expr {0.5 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[15]}]

# test controls
# scan_en and test_mode are set before the clocks start and held through a
# mode, so they take no share of the cycle.
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# resets
set_input_delay {*}$core_clock -max 0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock -max 0 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0 [get_ports rst_cfg_n]
# The resets are asserted asynchronously and enter through icp_sync, or in test
# mode drive the synchronized resets directly. Their delay is bounded by one
# clk_core period so that a release reaches every flip-flop within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# No hold relation exists for an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# register port crossing
# Address, write flag and data are held by the handshake and read only after
# the request has passed a two-stage icp_sync, and the read data is held before
# the acknowledge is raised. Bounding each crossing by one clk_core period
# keeps the data ahead of its synchronized control.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
