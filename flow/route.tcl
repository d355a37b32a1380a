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

# Timing far off at global route is not mended by the detailed router. The
# global-route estimate reads setup up to 1.3 ns worse than the extracted
# layout (release 1.1: -0.241 ns here, +1.026 ns at sign-off), and the first
# build of release 2.0's source read -0.653 ns on the core reset's recovery
# path into the decimator, which the repair below rebuffers.
set setup [worst_slack slow max]
set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
if {$setup < -1.0 || $hold < -0.3} {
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

# clock-tree trials stop here, after the hold cells that they cause exist
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  sta::redirect_file_begin $build_dir/route/latency.rpt
  foreach scene {slow fast} {
    sta::report_line "scene $scene"
    report_clock_latency -scenes $scene -clock core_clk
  }
  sta::redirect_file_end
  write_db $build_dir/route/global.odb
  exit
}

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/route/antennas_global.rpt

# Decap goes in here, where the detailed router sees it; the kit's decap
# cells placed after routing break Metal1 spacing. The free row segments are
# found by filling every free site. Each segment keeps a third of its sites,
# and at least nine (one sg13g2_dlygate4sd3_1), free at its east end for the
# ECO stage's hold cells.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    lappend fills [list $y $x [[$inst getMaster] getWidth] [$inst getOrient]]
  }
}
remove_fillers

# runs of abutting fill cells
set segments {}
set end -1
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
  lassign $fill y x width orient
  if {$x == $end && $y == [lindex $segments end-3]} {
    lset segments end [expr {[lindex $segments end] + $width / $site_width}]
  } else {
    lappend segments $y $x $orient [expr {$width / $site_width}]
  }
  set end [expr {$x + $width}]
}

# No decap within 10 um and three rows of a cell on a clock trunk, so that
# the trunks' pin access and antenna diodes find the room that they had
# without it. With decap beside them, one trunk net kept its antenna
# violation through three rounds of diodes.
source flow/clock_trunks.tcl
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set keepouts [dict create]
foreach net [clock_trunk_nets] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    for {set row -3} {$row <= 3} {incr row} {
      dict lappend keepouts [expr {[$box yMin] + $row * $row_height}] \
        [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
}

set decap_8 [[ord::get_db] findMaster sg13g2_decap_8]
set decap_4 [[ord::get_db] findMaster sg13g2_decap_4]
set decaps 0
set free_sites 0
set decap_sites 0
foreach {y x orient sites} $segments {
  incr free_sites $sites
  set last [expr {$x + ($sites - max(($sites + 2) / 3, 9)) * $site_width}]
  set blocked {}
  if {[dict exists $keepouts $y]} {
    set blocked [dict get $keepouts $y]
  }
  while {$x + [$decap_4 getWidth] <= $last} {
    set placed 0
    foreach master [list $decap_8 $decap_4] {
      set right [expr {$x + [$master getWidth]}]
      if {$right > $last} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set inst [odb::dbInst_create $block $master DECAP_$decaps]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr decap_sites [expr {[$master getWidth] / $site_width}]
      incr decaps
      set x $right
      set placed 1
      break
    }
    if {!$placed} {
      incr x $site_width
    }
  }
}
puts [format "decap: %d cells on %d of %d free sites (%.1f %%)" $decaps $decap_sites $free_sites \
  [expr {100.0 * $decap_sites / $free_sites}]]
global_connect
check_placement -verbose

# access points again, with the decap beside the pins
pin_access

# the detailed router runs in sessions of its own (flow/route_trunks.tcl and
# flow/route_signals.tcl), since it keeps the design of its first call
write_db $build_dir/route/trunks_in.odb
