set view $::env(VIEW)
set results $::env(RESULTS)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$view eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/subotica_icp.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/subotica_icp.v
  exec cp $results/6_final.spef $views/subotica_icp.spef
  exec cp $results/6_final.sdc $views/subotica_icp.sdc
  exit
}

# one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output.
set corner [dict get {slow SS fast FF} $view]
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib.gz]
  }
}
foreach flavor {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $results/6_final.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The model is written without the port drivers, which would otherwise add
# the driving cell's delay to every arc and hide hold at the top level.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
source constraints/func.sdc

# The model is for functional use, so the test controls are held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

write_timing_model -library_name subotica_icp_$view $views/subotica_icp_$view.lib
