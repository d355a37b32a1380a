source flow/kit.tcl
source flow/stage_report.tcl
source flow/clock_trunks.tcl
source flow/eco_procs.tcl

# The ECO's nets that broke an antenna rule are routed again with Metal2 and
# Metal3 closed to the global router, so that their runs lie on Metal4 and
# Metal5 and the lower layers serve only the pins' own cells. No diode may
# be added. With Metal4 as the lowest routing layer instead, the via stacks
# at a spare group's pins collided with the group's other new wires.
set eco_dir $build_dir/eco/final
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $eco_dir/routed.odb
read_kit_liberty
set_kit_dont_use
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [cell_snapshot]

set rerouted [dict create]
set stream [open $eco_dir/antenna_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name ne ""} {
    dict set rerouted $name 1
  }
}
close $stream
if {[dict size $rerouted] > 0} {
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
  }

  # with every other net held, the global router sees only these
  set held [hold_all_except $rerouted]
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 1.0
  set_global_routing_layer_adjustment Metal3 1.0
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_report_file $eco_dir/congestion_layers.rpt
  detailed_route -output_drc $eco_dir/drc_layers.rpt -verbose 1
  release_all $held
}
expect_cells $cells_before
check_antennas -report_file $eco_dir/antennas.rpt

write_db $eco_dir/dockage_wto.odb
write_def $eco_dir/dockage_wto.def
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill_cells [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fill_cells] $eco_dir/dockage_wto.v

# KLayout reads the LEF files named in its technology file relative to the
# DEF's folder, so the technology file is written beside the DEF
set lefs [list $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend gds_files $sram_dir/gds/$master.gds
}
set eco_path [file normalize $eco_dir]
set lef_entries ""
foreach lef $lefs {
  set relative [exec realpath --relative-to=$eco_path [file normalize $lef]]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set file [open $platform_dir/sg13g2.lyt]
set technology [read $file]
close $file
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>[file normalize $platform_dir/sg13g2.map]</map-file>" technology
set file [open $eco_dir/sg13g2.lyt w]
puts -nonewline $file $technology
close $file
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=dockage_wto \
  -rd in_def=$eco_path/dockage_wto.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$eco_path/dockage_wto.gds \
  -rd tech_file=$eco_path/sg13g2.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing, slew and skew on the extracted wires, as sign-off sees them
set ::clock_tree_built 1
read_sdc constraints/dockage_wto.sdc
sta::set_recovery_removal_checks_enabled 1
read_extracted_parasitics eco/final
report_stage eco/final

# the changed nets as routed: length, and the slowest transition at a load
# on the extracted slow parasitics
set routed [open $eco_dir/net_routed.rpt w]
puts $routed [format "%-28s %-34s %5s %10s %12s" net driver loads routed_um slew_slow_ns]
set stream [open $eco_dir/changed_nets.txt]
set changed_names [lsort [split [string trim [read $stream]] "\n"]]
close $stream
foreach name $changed_names {
  set net [$block findNet $name]
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    foreach box [wire_boxes [$net getWire] [$net getNonDefaultRule]] {
      lassign $box layer x0 y0 x1 y1
      set length [expr {$length + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    }
  }
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    foreach rise_fall {rise fall} {
      set slew [get_property $pin slew_max_$rise_fall]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $routed [format "%-28s %-34s %5d %10.1f %12.3f" [$net getName] [join [driver_of $net] " "] $loads $length $worst]
}
close $routed
