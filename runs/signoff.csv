name,figure,value
dockage_wto,bench_frame_cycles,2048
dockage_wto,bench_workload_from_ns,137183
dockage_wto,bench_workload_to_ns,552791
dockage_wto,cell_area_um2,666484
dockage_wto,core_area_um2,4.11717e+06
dockage_wto,die_area_um2,4.37216e+06
dockage_wto,excepted_endpoints,4604
dockage_wto,exceptions,14
dockage_wto,hold_slack_ns,0.050319
dockage_wto,max_delays_ns,10
dockage_wto,period_ns,10
dockage_wto,power_mw,51.0279
dockage_wto,setup_slack_ns,0.680787
dockage_wto,synth_cells,27877
dockage_wto,timed_endpoints,24499
dockage_wto,wire_length_um,2.72405e+06
