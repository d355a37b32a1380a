source flow/kit.tcl
source flow/stage_report.tcl
read_db $build_dir/route/trunks.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# the signal nets around the routed trunks
source flow/clock_trunks.tcl
set held [hold_trunks [clock_trunk_nets]]
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

# antennas that only the detailed wires show; the checker keeps writing to
# its last report file, so the first report is moved aside
check_antennas -verbose -report_file $build_dir/route/antennas_check.rpt
file rename -force $build_dir/route/antennas_check.rpt $build_dir/route/antennas_detailed.rpt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
}
release_trunks $held
check_antennas -report_file $build_dir/route/antennas.rpt

# fill only, around the decap placed before routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_stage route

# the timer is set up only now, since it keeps its clock network from
# before the trunks' pins were disconnected and connected again
read_kit_liberty
set_kit_dont_use
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set sdc constraints/dockage_wto.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1
report_clock_trunks route

# figures on extracted parasitics, as sign-off sees them
read_extracted_parasitics route
report_stage route
