source flow/kit.tcl
source flow/stage_report.tcl
read_stage cts
source flow/layer_rc.tcl
file mkdir $build_dir/route

set sdc constraints/dockage_wto.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1

# signals on Metal2 to Metal5 and the clock trunks on Metal4 and Metal5;
# TopMetal1 and TopMetal2 carry only the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 and Metal3 are held back from the global router so that pin access
# and the detailed router keep room there; the upper layers are left nearly
# whole for the long buses over the SRAMs
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route; it stops with an error on any overflow
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route
file rename -force $build_dir/route/figures.rpt $build_dir/route/figures_global.rpt

# timing far off at global route is not mended by the detailed router
set setup [worst_slack slow max]
set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
if {$setup < -0.5 || $hold < -0.3} {
  write_stage route
  error [format "global route: setup %.3f ns, hold %.3f ns; stopped before detailed routing" $setup $hold]
}

# Slew and hold are repaired here with margins for the step to extracted
# parasitics: a long Metal5 net among the buses over the SRAMs extracted with
# up to 60% more slew than its global-route estimate. Slew is repaired again
# after hold, whose delay cells go in at the driver and can then drive the
# whole wire.
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.08
repair_design -slew_margin 35 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage route
file rename -force $build_dir/route/figures.rpt $build_dir/route/figures_repaired.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/route/antennas_global.rpt

# the detailed router runs in sessions of its own (flow/route_trunks.tcl and
# flow/route_signals.tcl), since it keeps the design of its first call
write_db $build_dir/route/trunks_in.odb
