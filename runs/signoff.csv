name,figure,value
dockage_wto,bench_frame_cycles,2048
dockage_wto,bench_workload_from_ns,137183
dockage_wto,bench_workload_to_ns,552791
dockage_wto,cell_area_um2,674403
dockage_wto,core_area_um2,4.11717e+06
dockage_wto,die_area_um2,4.37216e+06
dockage_wto,excepted_endpoints,4584
dockage_wto,exceptions,14
dockage_wto,hold_slack_ns,0.075205
dockage_wto,max_delays_ns,10
dockage_wto,period_ns,10
dockage_wto,power_mw,53.9504
dockage_wto,setup_slack_ns,1.02598
dockage_wto,synth_cells,27813
dockage_wto,timed_endpoints,24444
dockage_wto,wire_length_um,2.67506e+06
dockage_wto_eco,bench_frame_cycles,2048
dockage_wto_eco,bench_workload_from_ns,137183
dockage_wto_eco,bench_workload_to_ns,552791
dockage_wto_eco,cell_area_um2,674403
dockage_wto_eco,core_area_um2,4.11717e+06
dockage_wto_eco,die_area_um2,4.37216e+06
dockage_wto_eco,excepted_endpoints,4586
dockage_wto_eco,exceptions,14
dockage_wto_eco,hold_slack_ns,0.075205
dockage_wto_eco,max_delays_ns,10
dockage_wto_eco,period_ns,10
dockage_wto_eco,power_mw,53.9516
dockage_wto_eco,setup_slack_ns,1.02602
dockage_wto_eco,synth_cells,27918
dockage_wto_eco,timed_endpoints,24446
dockage_wto_eco,wire_length_um,2.6805e+06
