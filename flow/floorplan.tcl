source flow/kit.tcl

set netlist $build_dir/synth/dockage_wto.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}

read_kit_lefs
read_kit_liberty
read_verilog $netlist
link_design dockage_wto
set_kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
set synth_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend synth_buffers [$inst getName]
  }
}
# an empty list would strip every buffer of the design
if {[llength $synth_buffers] > 0} {
  remove_buffers {*}[get_cells $synth_buffers]
}

# a tie cell beside every tied pin
repair_tie_fanout -separation 10 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins sg13g2_tiehi/L_HI]

# macro area
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The outline was fixed at RTL freeze from the standard-cell area of the first
# routed pass (run route-5, fill excluded). The scan netlist's area had grown
# by a fifth through the clock tree, repair and antenna diodes.
set cell_area 662417.0

# outline: die 4:1, core inside the ring on the site and row grid
set utilization 0.52
set site_width 0.48
set row_height 3.78
set margin_x [expr {42 * $site_width}]
set margin_y [expr {6 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {8 * $margin_y + 2 * $margin_x}]
set die_height [expr {($linear + sqrt($linear * $linear - 16 * (4 * $margin_x * $margin_y - $core_target))) / 8}]

# whole rows, then the width that meets the target; the top margin takes the rest
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_target / $core_height + 2 * $margin_x}]
set die_height [expr {ceil($die_width / 4 * 200) / 200.0}]
set die_width [expr {4 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal Metal2-Metal5

# macros
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance $name"
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x / 0.48) * round(0.48 * $dbu)}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

set halo 10.0
set macro_gap 20.16

# table SRAMs flush with the north edge, pins facing the channel, centred
set north {}
foreach name {u_table_e0 u_table_e1 u_table_o0 u_table_o1} {
  lappend north [find_macro $name]
}
set north_width [expr {([llength $north] - 1) * $macro_gap}]
foreach inst $north {
  set north_width [expr {$north_width + [macro_width $inst]}]
}
set x [expr {$core_x0 + 0.48 * round(($core_width - $north_width) / 2.0 / 0.48)}]
set north_x0 $x
foreach inst $north {
  place_sram $inst $x [expr {$core_y1 - [macro_height $inst]}] R0
  set x [expr {$x + [macro_width $inst] + $macro_gap}]
}
set north_x1 [expr {$x - $macro_gap}]

# lane front end memories under the west half of the tables, mirrored to face north
set south {}
foreach name {u_param_lo u_phase u_param_hi} {
  lappend south [find_macro $name]
}
set x $north_x0
foreach inst $south {
  place_sram $inst $x $core_y0 MX
  set x [expr {$x + [macro_width $inst] + $macro_gap}]
}

# delay lines at the east end, under the last table
set delay [find_macro u_delay]
place_sram $delay [expr {$north_x1 - [macro_width $delay]}] $core_y0 MX
lappend south $delay

# keep-outs, and blockages over the narrow gaps inside each row
foreach inst [concat $north $south] {
  set keep [expr {round($halo * $dbu)}]
  $inst setHalo $keep $keep $keep $keep 0
  $inst setPlacementStatus FIRM
}
foreach row [list $north $south] {
  for {set i 1} {$i < [llength $row]} {incr i} {
    set left [[lindex $row [expr {$i - 1}]] getBBox]
    set right [[lindex $row $i] getBBox]
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap > 0 && $gap < 40 * $dbu} {
      odb::dbBlockage_create $block [$left xMax] [expr {max([$left yMin], [$right yMin])}] \
        [$right xMin] [expr {min([$left yMax], [$right yMax])}]
    }
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins: west edge for clocks, resets, AHB and scan, east edge for audio
set channel_top [[[lindex $north 0] getBBox] yMin]
set west_bottom 0
foreach inst [lrange $south 0 end-1] {
  set west_bottom [expr {max($west_bottom, [[$inst getBBox] yMax])}]
}
set west_middle [expr {($channel_top + $west_bottom) / 2.0 / $dbu}]
set east_middle [expr {($channel_top + [[$delay getBBox] yMax]) / 2.0 / $dbu}]

set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set port_names [lsort -dictionary $port_names]

proc ports_matching {names patterns} {
  set result {}
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend result $name
        break
      }
    }
  }
  return $result
}

set clock_group {core_clk core_rst_n aud_rst_n hclk hresetn}
set east [lsearch -all -inline -not -exact [ports_matching $port_names {aud_*}] aud_rst_n]
set scan_inputs [ports_matching $port_names {scan_in* scan_en test_mode}]
set scan_outputs [ports_matching $port_names {scan_out*}]
set ahb_outputs [ports_matching $port_names {hreadyout hresp* hrdata*}]
set ahb_inputs {}
foreach name [ports_matching $port_names {h*}] {
  if {[lsearch -exact [concat $clock_group $ahb_outputs] $name] < 0} {
    lappend ahb_inputs $name
  }
}
set west [concat $scan_outputs $ahb_outputs $clock_group $ahb_inputs $scan_inputs]
foreach name $port_names {
  if {[lsearch -exact [concat $west $east] $name] < 0} {
    error "port $name has no edge"
  }
}

set pin_pitch [expr {6 * 0.42}]
proc place_edge {names x middle pitch} {
  set y [expr {0.42 * round(($middle - ([llength $names] - 1) * $pitch / 2.0) / 0.42)}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.3} \
      -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
}
place_edge $west 0.5 $west_middle $pin_pitch
place_edge $east [expr {$die_width - 0.5}] $east_middle $pin_pitch

# numbers
file mkdir $build_dir/floorplan
set core_area [expr {$core_width * $core_height}]
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "die              %.3f x %.3f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core             %.3f x %.3f um at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $report [format "core area        %.0f um2" $core_area]
puts $report [format "cell area        %.0f um2 (routed, run route-5)" $cell_area]
puts $report [format "macro area       %.0f um2" $macro_area]
puts $report [format "utilization      %.2f %% (target %.0f %%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $utilization}]]
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  puts $report [format "%-20s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_stage floorplan
