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

# Spare groups for metal-only changes: gates on tie cells with open outputs,
# and a scan flop of the domain around it, clocked from the domain's port
# before the tree is built, stitched into its chain and with D from its own Q.
# The flop is not dont_touch, because the tree builder stops on such a sink.
set dbu [$block getDbUnitsPerMicron]
set spare_reach 150.0

# channel between the table row and the south row
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $dbu}]
set channel_x0 {}
set channel_x1 {}
set channel_top {}
set channel_floors {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set x0 [expr {double([$box xMin] - [$halo xMin]) / $dbu}]
  set x1 [expr {double([$box xMax] + [$halo xMax]) / $dbu}]
  if {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $core_middle} {
    set bottom [expr {double([$box yMin] - [$halo yMin]) / $dbu}]
    set channel_x0 [expr {$channel_x0 eq "" ? [$box xMin] / double($dbu) : min($channel_x0, [$box xMin] / double($dbu))}]
    set channel_x1 [expr {$channel_x1 eq "" ? [$box xMax] / double($dbu) : max($channel_x1, [$box xMax] / double($dbu))}]
    set channel_top [expr {$channel_top eq "" ? $bottom : min($channel_top, $bottom)}]
  } else {
    lappend channel_floors [list $x0 $x1 [expr {double([$box yMax] + [$halo yMax]) / $dbu}]]
  }
}

proc channel_floor {x0 x1} {
  set floor [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach keepout $::channel_floors {
    lassign $keepout left right top
    if {$left < $x1 && $right > $x0} {
      set floor [expr {max($floor, $top)}]
    }
  }
  return $floor
}

# Two staggered rows, one along each row of keep-outs. With the rows d from
# the edges of the deepest part, a spacing of 2 sqrt(r^2 - d^2) along a row
# covers both edges, and d = (h - r) / 3 also covers the band between them.
set lowest_floor [tcl::mathfunc::min {*}[lmap keepout $channel_floors {lindex $keepout 2}]]
set inset [expr {($channel_top - $lowest_floor - $spare_reach) / 3.0}]
set count [expr {int(ceil(($channel_x1 - $channel_x0) / (2.0 * sqrt($spare_reach ** 2 - $inset ** 2))))}]
set spare_pitch [expr {($channel_x1 - $channel_x0) / $count}]
set spare_sites {}
for {set i 0} {$i < $count} {incr i} {
  lappend spare_sites [list [expr {$channel_x0 + ($i + 0.5) * $spare_pitch}] [expr {$channel_top - $inset}]]
}
for {set i 0} {$i <= $count} {incr i} {
  set x [expr {min(max($channel_x0 + $i * $spare_pitch, $channel_x0 + $inset / 2), $channel_x1 - $inset / 2)}]
  lappend spare_sites [list $x [expr {[channel_floor [expr {$x - 20}] [expr {$x + 20}]] + $inset}]]
}

# channel points on a 10 um grid; where the pocket between the south macros
# or the shelf over the delay-line SRAM leaves one beyond reach, a group goes
# in at it, moved inwards by at most half the reach on each axis
set points {}
for {set x $channel_x0} {$x <= $channel_x1 + 1e-6} {set x [expr {$x + 10.0}]} {
  set floor [channel_floor $x $x]
  for {set y $floor} {$y <= $channel_top + 1e-6} {set y [expr {$y + 10.0}]} {
    lappend points [list $x $y]
  }
}
set nearest {}
foreach point $points {
  lassign $point px py
  set best 1e9
  foreach site $spare_sites {
    lassign $site sx sy
    set best [expr {min($best, hypot($px - $sx, $py - $sy))}]
  }
  lappend nearest $best
}
while {1} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $spare_reach} {
    break
  }
  lassign [lindex $points [lsearch -exact -real $nearest $worst]] px py
  set middle [expr {($channel_top + [channel_floor $px $px]) / 2.0}]
  set step [expr {min($inset, $spare_reach / 2)}]
  set y [expr {$py < $middle ? $py + min($step, $middle - $py) : $py - min($step, $py - $middle)}]
  set x [expr {min(max($px, $channel_x0 + $step / 2), $channel_x1 - $step / 2)}]
  lappend spare_sites [list $x $y]
  set nearest [lmap point $points distance $nearest {
    expr {min($distance, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}
  }]
}
puts [format "spare cells: %d groups, pitch %.1f um, inset %.1f um, every channel point within %.1f um" \
  [llength $spare_sites] $spare_pitch $inset [tcl::mathfunc::max {*}$nearest]]

# each group's domain is that of most scan flops within reach
set domain_flops {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend domain_flops [list [get_name $clock] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

proc spare_domain {x y} {
  set votes [dict create]
  set closest {}
  set closest_distance 1e9
  foreach flop $::domain_flops {
    lassign $flop clock fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance <= $::spare_reach} {
      dict incr votes $clock
    }
    if {$distance < $closest_distance} {
      set closest $clock
      set closest_distance $distance
    }
  }
  if {[dict size $votes] == 0} {
    return $closest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# A group's cells side by side in the row nearest its site, in the order
# given. Each flop is {role clock reset}: clocked from the domain's port, D
# from its own Q, and reset from the reset net, or from the group's tie-high
# where there is none.
set spare_cells {
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  mux sg13g2_mux2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1 low sg13g2_tielo high sg13g2_tiehi
}
set spare_ties {
  low {zero L_LO {inv0 A inv1 A buf A nor A nor B mux S}}
  high {one L_HI {nand A nand B mux A0 mux A1}}
}
set scan_enable [[$block findBTerm scan_en] getNet]
set supply(VDD) [$block findNet VDD]
set supply(VSS) [$block findNet VSS]
set spare_flops {}

proc add_spare_group {prefix x y cells flops} {
  global block dbu site_width spare_ties scan_enable supply spare_flops
  set width 0
  foreach {role master} $cells {
    set cell($role) [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
    incr width [[$cell($role) getMaster] getWidth]
  }
  set row_found {}
  set row_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > round($x * $dbu) - $width || [$box xMax] < round($x * $dbu) + $width} {
      continue
    }
    set distance [expr {abs([$box yMin] - round($y * $dbu))}]
    if {$row_distance eq "" || $distance < $row_distance} {
      set row_found $row
      set row_distance $distance
    }
  }
  set row_box [$row_found getBBox]
  set left [expr {[$row_box xMin] + (round($x * $dbu) - $width / 2 - [$row_box xMin]) / $site_width * $site_width}]
  foreach {role master} $cells {
    $cell($role) setOrient [$row_found getOrient]
    $cell($role) setLocation $left [$row_box yMin]
    $cell($role) setPlacementStatus PLACED
    incr left [[$cell($role) getMaster] getWidth]
  }

  # ties, own state, clock, reset and scan enable
  foreach {tie wiring} $spare_ties {
    lassign $wiring level output pins
    set net($level) [odb::dbNet_create $block ${prefix}_$level]
    [$cell($tie) findITerm $output] connect $net($level)
    foreach {role pin} $pins {
      [$cell($role) findITerm $pin] connect $net($level)
    }
  }
  foreach flop $flops {
    lassign $flop role clock reset
    set state [odb::dbNet_create $block ${prefix}_[string map {flop state} $role]]
    [$cell($role) findITerm Q] connect $state
    [$cell($role) findITerm D] connect $state
    [$cell($role) findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$cell($role) findITerm SCE] connect $scan_enable
    if {$reset eq ""} {
      [$cell($role) findITerm RESET_B] connect $net(one)
    } elseif {[$block findNet $reset] ne "NULL"} {
      [$cell($role) findITerm RESET_B] connect [$block findNet $reset]
    } else {
      error "no reset net $reset for ${prefix}_$role"
    }
    set box [$cell($role) getBBox]
    lappend spare_flops [list $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$cell($role) getName]]
  }

  # global_connect skips dont_touch cells, so their supplies are joined here
  foreach {role master} $cells {
    [$cell($role) findITerm VDD] connect $supply(VDD)
    [$cell($role) findITerm VSS] connect $supply(VSS)
    if {![string match flop* $role]} {
      $cell($role) setDoNotTouch 1
    }
  }
}

set group 0
foreach site [lsort -real -index 0 $spare_sites] {
  lassign $site x y
  add_spare_group [format spare_%02d $group] $x $y $spare_cells [list [list flop [spare_domain $x $y] {}]]
  incr group
}

# Groups at the west and east ends, for the registers of the AHB slave, of
# the configuration unit's read return (engine_rdata, read_data and
# read_acknowledge) and of the output buffer that no channel flop of their
# own domain reaches. Such a group takes a flop for each domain with
# registers within reach, reset by the domain's synchronized reset.
set end_pattern {^(u_ahb\.|u_outbuf\.|u_config\.(engine_rdata|read_data|read_acknowledge)(_reg$|\\\[))}
set domain_resets {core_clk core_reset_n hclk hclk_reset_n aud_clk aud_reset_n}
set end_flops {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst findITerm SCD] ne "NULL" && [regexp $end_pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend end_flops [list [get_name $clock] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
    }
  }
}

proc nearest_spare {clock x y} {
  set best 1e9
  foreach flop $::spare_flops {
    lassign $flop spare_clock sx sy
    if {$spare_clock eq $clock} {
      set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
    }
  }
  return $best
}

# The clock tree stage moves a register of hclk or aud_clk that lies over
# 1 mm from its domain's centre to that centre (the audio reset synchronizers
# sit by the west reset pins until then), so such registers give no end group
# a flop of their domain.
foreach clock {hclk aud_clk} {
  set members [lsearch -all -inline -index 0 $domain_flops $clock]
  set centre($clock) [list [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}] \
    [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]]
}
set staying_flops {}
foreach flop $domain_flops {
  lassign $flop clock x y
  if {[info exists centre($clock)] && abs($x - [lindex $centre($clock) 0]) + abs($y - [lindex $centre($clock) 1]) > 1000} {
    continue
  }
  lappend staying_flops $flop
}

# Sites: for the register farthest from the middle of those left, the point
# on a 10 um grid within reach of it that reaches the most others. The reach
# is taken 10 um short, because the flops of a group sit up to 8.4 um beside
# its site and the row can be 1.9 um off it, and the point lies another 20 um
# closer to that register, so that its close neighbours are not left behind.
set end_reach [expr {$spare_reach - 10.0}]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set core_centre [expr {($core_left + $core_right) / 2.0}]
set keepouts {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    lappend keepouts [list [expr {double([$box xMin] - [$halo xMin]) / $dbu}] [expr {double([$box yMin] - [$halo yMin]) / $dbu}] \
      [expr {double([$box xMax] + [$halo xMax]) / $dbu}] [expr {double([$box yMax] + [$halo yMax]) / $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# a site stays a group's width clear of the core's ends and the keep-outs,
# since its row must reach that far on both sides
set clearance 60.0
set end_sites {}
foreach side {west east} {
  set pending {}
  foreach flop $end_flops {
    lassign $flop clock x y
    if {($x < $core_centre) == ($side eq "west") && [nearest_spare $clock $x $y] > $spare_reach} {
      lappend pending $flop
    }
  }
  while {[llength $pending] > 0} {
    set middle_x [expr {[tcl::mathop::+ {*}[lmap flop $pending {lindex $flop 1}]] / [llength $pending]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap flop $pending {lindex $flop 2}]] / [llength $pending]}]
    set outer {}
    set outer_distance -1
    foreach flop $pending {
      set distance [expr {hypot([lindex $flop 1] - $middle_x, [lindex $flop 2] - $middle_y)}]
      if {$distance > $outer_distance} {
        set outer $flop
        set outer_distance $distance
      }
    }
    lassign $outer - outer_x outer_y
    set best {}
    set best_count 0
    set steps [expr {int($end_reach / 10.0)}]
    for {set i -$steps} {$i <= $steps} {incr i} {
      for {set j -$steps} {$j <= $steps} {incr j} {
        set x [expr {$outer_x + 10.0 * $i}]
        set y [expr {$outer_y + 10.0 * $j}]
        if {hypot($x - $outer_x, $y - $outer_y) > $end_reach - 20.0 || $x < $core_left + $clearance || $x > $core_right - $clearance
            || $y < $core_bottom + 4.0 || $y > $core_top - 8.0} {
          continue
        }
        set open_site 1
        foreach keepout $keepouts {
          lassign $keepout left bottom right top
          if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - 8.0 && $y < $top + 4.0} {
            set open_site 0
            break
          }
        }
        if {!$open_site} {
          continue
        }
        set count 0
        foreach flop $pending {
          if {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y) <= $end_reach} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best [list $x $y]
          set best_count $count
        }
      }
    }
    if {$best eq ""} {
      error "no free site for a spare group within reach of [lindex $outer 3]"
    }
    lassign $best site_x site_y
    lappend end_sites [list $side $site_x $site_y]
    set remaining {}
    foreach flop $pending {
      if {hypot([lindex $flop 1] - $site_x, [lindex $flop 2] - $site_y) > $end_reach} {
        lappend remaining $flop
      }
    }
    set pending $remaining
  }
}

# the flops stand in the middle of the row, four gates on one side and the
# mux and the ties on the other, with the buffer making up the difference
set before_flops {inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 buf sg13g2_buf_1}
set after_flops {mux sg13g2_mux2_1 low sg13g2_tielo high sg13g2_tiehi}
foreach site $end_sites {
  lassign $site side x y
  set domains {}
  foreach flop $staying_flops {
    lassign $flop clock fx fy
    if {$clock ni $domains && hypot($fx - $x, $fy - $y) <= $spare_reach} {
      lappend domains $clock
    }
  }
  set cells $before_flops
  set flops {}
  foreach clock [lsort $domains] {
    lappend cells flop_$clock sg13g2_sdfrbpq_1
    lappend flops [list flop_$clock $clock [dict get $domain_resets $clock]]
  }
  lappend cells {*}$after_flops
  set prefix [format spare_%02d $group]
  add_spare_group $prefix $x $y $cells $flops
  puts [format "spare cells: %s end group %s at (%.1f, %.1f) with flops of %s" $side $prefix $x $y [join [lsort $domains] ", "]]
  incr group
}

# every register of the ends within reach of a spare flop of its domain, and
# no spare flop of hclk or aud_clk where the clock tree stage would move it
set worst [dict create]
foreach flop $end_flops {
  lassign $flop clock x y name
  set unit [lindex [split $name .] 0]
  set distance [nearest_spare $clock $x $y]
  if {$distance > $spare_reach} {
    error [format "%s of %s is %.1f um from the nearest spare flop of its domain" $name $clock $distance]
  }
  if {![dict exists $worst $unit] || $distance > [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $distance $name]
  }
}
dict for {unit entry} $worst {
  puts [format "spare cells: %s, farthest register %s at %.1f um from a spare flop of its domain" $unit {*}[lreverse $entry]]
}
foreach clock {hclk aud_clk} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach flop $spare_flops {
    lassign $flop spare_clock - - name
    if {$spare_clock eq $clock} {
      lassign [[$block findInst $name] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  foreach flop $spare_flops {
    lassign $flop spare_clock - - name
    if {$spare_clock eq $clock} {
      lassign [[$block findInst $name] getLocation] x y
      if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) > 1000 * $dbu} {
        error "$name lies over 1 mm from the centre of $clock"
      }
    }
  }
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
