source flow/kit.tcl
source flow/stage_report.tcl
read_stage route
source flow/layer_rc.tcl
file mkdir $build_dir/eco

set sdc constraints/dockage_wto.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# the routing stage's extracted parasitics; extracting here would drop the
# router's patches from the database, and the detailed router then stops on
# the non-orthogonal wires left behind (DRT-1010)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/$corner.spef
}
report_stage eco
file rename -force $build_dir/eco/figures.rpt $build_dir/eco/figures_before.rpt

# every cell as it stands, to find what the repair touched
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# fill out, decap stays
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Timing only: slew and capacitance were repaired before routing and met
# sign-off (release-2). A slew repair here counts the router's antenna
# diodes as fanout, which sign-off does not, and split a net with five
# diodes whose new buffer then drove the wire at 0.87 ns (release-3).
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets on new, resized or moved cells are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt

# the clock trunks keep the routing stage's wires
source flow/clock_trunks.tcl
set held [hold_trunks [clock_trunk_nets]]

detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1

# a rerouted long net can break an antenna rule again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
}
release_trunks $held
check_antennas -report_file $build_dir/eco/antennas.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_stage eco

read_extracted_parasitics eco
report_stage eco
