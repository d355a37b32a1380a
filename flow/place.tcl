source flow/kit.tcl
read_stage pdn
file mkdir $build_dir/place

# clocks stay ideal until the tree is built
set sdc constraints/dockage_wto.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 0
read_sdc $sdc
unset_propagated_clock [all_clocks]

# read capture registers in the rows along their macro's pin edge, each under
# its data pin and held there through global placement; left to the placer they
# follow their loads, and the macro, whose output drives weakly, then has a long
# wire in its read path
set block [ord::get_db_block]
set capture_flops {}
set core_y0 [[$block getCoreArea] yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        set pin [$iterm getBBox]
        lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
      }
    }
  }

  # the three rows nearest the pins
  set rows {}
  for {set i 0} {$i < 3} {incr i} {
    if {[$macro getOrient] eq "R0"} {
      set y [expr {([$box yMin] - [$halo yMin] - $core_y0) / $row_height * $row_height + $core_y0 - ($i + 1) * $row_height}]
    } else {
      set y [expr {([$box yMax] + [$halo yMax] - $core_y0 + $row_height - 1) / $row_height * $row_height + $core_y0 + $i * $row_height}]
    }
    lappend rows $y
    set free($y) [$box xMin]
  }
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set width [[$flop getMaster] getWidth]
    set wanted [expr {($pin_x - $width / 2) / $site_width * $site_width}]
    foreach y $rows {
      set x [expr {max($wanted, $free($y))}]
      if {$x - $wanted <= 2 * $width && $x + $width <= [$box xMax]} {
        break
      }
    }
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        $flop setOrient [$row getOrient]
        break
      }
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
    set free($y) [expr {$x + $width}]
  }
}

global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1

# resized by repair, they must be free for legalisation again
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# port buffers, then slew, capacitance and fanout at every corner; the margin
# covers legalisation and the step from placement estimates to routed wires
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage place

# timing at the slow corner, clocks ideal
estimate_parasitics -placement
set timing [open $build_dir/place/timing.rpt w]
puts $timing [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -to $clock -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $timing [format "%-10s %10.3f %12.3f %10d" $name $worst $total $failing]
}

# read capture beside every SRAM, and the SRAM inputs
puts $timing ""
puts $timing [format "%-22s %12s %12s" macro read_ns input_ns]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  # a search frees the paths of the one before
  set read [get_property [find_timing_paths -through [get_pins $name/*_DOUT*] -path_delay max -scenes slow] slack]
  set input [get_property [find_timing_paths -to [get_pins $name/*] -path_delay max -scenes slow] slack]
  puts $timing [format "%-22s %12.3f %12.3f" $name $read $input]
}
close $timing

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $build_dir/place/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $build_dir/place/electrical.rpt
