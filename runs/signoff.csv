name,figure,value
subotica_icp,bench_corr_cycles,4
subotica_icp,bench_engines,3
subotica_icp,bench_normal_cycles,52.466
subotica_icp,cell_area_um2,20126.6
subotica_icp,core_area_um2,43309
subotica_icp,die_area_um2,44231.6
subotica_icp,excepted_endpoints,11082
subotica_icp,exceptions,8
subotica_icp,hold_slack_ns,0.009087
subotica_icp,max_delays_ns,5.8888
subotica_icp,normal_cycles_per_engine,157.398
subotica_icp,period_ns,0.8888
subotica_icp,power_mw,85.8286
subotica_icp,setup_slack_ns,-5e-05
subotica_icp,synth_cells,126394
subotica_icp,timed_endpoints,68984
subotica_icp,wire_length_um,872873
