source flow/kit.tcl
source flow/stage_report.tcl
read_stage place
source flow/layer_rc.tcl
file mkdir $build_dir/cts

set sdc constraints/dockage_wto.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 0
read_sdc $sdc
sta::set_recovery_removal_checks_enabled 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the fabric and audio trees stay local: a register that placement left more
# than 1 mm from the rest of its domain (a reset synchronizer pulled towards
# its west-edge reset pin) moves beside the others, and its reset input is
# buffered by repair_design after the tree
foreach clock {hclk aud_clk} {
  set insts {}
  set sum_x 0
  set sum_y 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    lappend insts [list $inst $x $y]
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $insts]}]
  set center_y [expr {$sum_y / [llength $insts]}]
  foreach entry $insts {
    lassign $entry inst x y
    if {abs($x - $center_x) + abs($y - $center_y) > 1000 * $dbu} {
      puts "moved [$inst getName] of $clock to the centre of its domain"
      $inst setLocation $center_x $center_y
    }
  }
}
detailed_placement

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The tree builder gives the SRAM clock pins the insertion delay of the clock
# gates' subtrees, which clocks them last. They are taken off here and hung
# back on the finished tree ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Left to choose, the tree builder made every branch and repeater a buf_16
# (985 of them, 60% of the tree's power in trial tree-base). Its root buffer
# is also the buffer of every branch point below a gate, and in the gated
# trees those drive the registers' clusters themselves: with a buf_8 root,
# 898 of the 1,021 leaves came out buf_8 whatever the list and the clustering
# buffer (runs tree-20 and tree-21). Swapping them afterwards unbalanced the
# tree by up to 0.9 ns, so the builder is given the weaker cell throughout,
# and the slew walk below strengthens only the nets that need it.
set builder_cell sg13g2_buf_4
set delay_cell sg13g2_buf_2
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $builder_cell \
  -root_buf $builder_cell \
  -tree_buf $builder_cell \
  -sink_clustering_buffer $builder_cell \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# the tree builder leaves its buffers where it wants them; the walk below
# works on legal places
detailed_placement

# cells of the built tree, leaves being those that drive registers
set census [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName] -> origin]} {
    continue
  }
  set role inner
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set role leaf
    }
  }
  dict incr census "$origin $role [[$inst getMaster] getName]"
}
dict for {key count} $census {
  puts "built tree: $key $count"
}

# The tree builder gave the roots of four small gated trees 16 leaves, twice
# the library's fanout limit, which sign-off holds on clock nets too (run
# trial-1). Such loads are split by position behind buf_8s, ahead of the
# balancing below.
set split 0
foreach net [sta::find_all_clk_nets] {
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set placed {}
  foreach load $loads {
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    lappend placed [list $x $y $load]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap entry $group {lindex $entry 2}] \
      -location $location -buffer_name clksplit -net_name clksplit_net
    incr split
  }
  puts "[$net getName]: [llength $loads] loads split in $groups"
}
if {$split > 0} {
  detailed_placement
}

estimate_parasitics -placement

# A sparse subtree can join a leaf buffer to a branch point a millimetre
# away, and the slew at the far end then nears the 0.4 ns limit. The buffer
# that drives such a net is made stronger; repeaters there would add a
# nanosecond of latency to the whole tree once it is balanced.
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach round {1 2} {
  foreach net [sta::find_all_clk_nets] {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set slew 0.0
    foreach load $loads {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
    if {$slew < 0.25 || $driver eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[dict exists $stronger $master]} {
      puts [format "%s: slew %.3f ns, %s to %s" [$net getName] $slew $master [dict get $stronger $master]]
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    }
  }
  estimate_parasitics -placement
}

# tree walk: a pin is a sink when it clocks a register, and a buffer or clock
# gate passes the clock on to the net at its output
proc tree_output_net {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^sg13g2_(buf_|inv_|slgcp_)} [get_property $cell ref_name]]} {
    return ""
  }
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc net_loads {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# latest sink arrival below each tree net, at the slow corner
proc latest_arrival {net} {
  global latest
  set key [get_full_name $net]
  if {[info exists latest($key)]} {
    return $latest($key)
  }
  set arrival -1.0
  foreach load [net_loads $net] {
    if {[get_property $load is_register_clock]} {
      set arrival [expr {max($arrival, [get_property $load arrival_max_rise])}]
    } elseif {[set output [tree_output_net $load]] ne ""} {
      set arrival [expr {max($arrival, [latest_arrival $output])}]
    }
  }
  set latest($key) $arrival
  return $arrival
}

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

proc log_skew {label} {
  foreach clock {core_clk hclk aud_clk} {
    set arrivals [register_arrivals $clock]
    puts [format "%-20s %-8s registers %.3f to %.3f ns" $label $clock [lindex $arrivals 0] [lindex $arrivals end]]
  }
}

# Top-down from the clock port: a branch whose latest sink is more than the
# step ahead of the target gets a buffer at its input, and the walk goes on
# below the branches that are not. The target stays fixed, so repeated walks
# end with every branch within about one step of it.
proc delay_early_branches {clock target step} {
  global latest
  array unset latest
  set inserted 0
  set queue [list [get_nets [get_full_name [get_ports $clock]]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [net_loads $net] {
      if {[get_property $load is_register_clock]} {
        set early [expr {$target - [get_property $load arrival_max_rise] > $step}]
      } elseif {[set output [tree_output_net $load]] ne ""} {
        set early [expr {$target - [latest_arrival $output] > $step}]
        if {!$early} {
          lappend queue $output
        }
      } else {
        continue
      }
      if {$early} {
        insert_buffer -buffer_cell $::delay_cell -load_pins $load -location [pin_location $load] \
          -buffer_name clkdelay -net_name clkdelay_net
        incr inserted
      }
    }
  }
  return $inserted
}

# Balance each tree to the 99th percentile of its register arrivals. The few
# later registers sit on leaves that the tree builder joined to a distant
# branch point, and are not chased.
foreach clock {core_clk hclk aud_clk} {
  set arrivals [register_arrivals $clock]
  set target [lindex $arrivals [expr {[llength $arrivals] * 99 / 100}]]
  for {set round 1} {$round <= 8} {incr round} {
    set inserted [delay_early_branches $clock $target 0.1]
    puts [format "%s round %d: %d delay buffers for a target of %.3f ns" $clock $round $inserted $target]
    if {$inserted == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

log_skew balanced

# SRAM clocks ahead of the registers, inside the 0.6 ns skew window: each SRAM
# gets a buffer of its own, fed from the ungated branch whose arrival plus the
# new buffer comes closest to the wanted one. The registers' tree of buf_4
# and buf_2 stretches more than an SRAM's buffered branch from here to global
# route (run release-7: 0.423 ns of skew here, 0.648 ns there, with
# u_table_e1 first), so the window is planned 0.25 ns short.
set skew_window 0.35
set arrivals [register_arrivals core_clk]
set registers_early [lindex $arrivals 0]
set registers_late [lindex $arrivals end]
set sram_target [expr {$registers_late - $skew_window + 0.07}]
puts [format "core_clk registers %.3f to %.3f ns, SRAM clocks wanted at %.3f ns" \
  $registers_early $registers_late $sram_target]

proc ungated_branches {net} {
  set branches {}
  foreach load [net_loads $net] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend branches $output
      lappend branches {*}[ungated_branches [get_nets -of_objects $output]]
    }
  }
  return $branches
}
set branches [ungated_branches [get_nets [get_full_name [get_ports core_clk]]]]

# the new buffer's delay and its wire's, estimated here and checked after the
# netlist edit
set buffer_delay 0.12
set wire_delay 0.0003
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_nets {}
foreach {iterm net} $sram_clocks {
  set inst [$iterm getInst]
  if {[dict exists $sram_nets [$inst getName]]} {
    $iterm connect [dict get $sram_nets [$inst getName]]
    continue
  }
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best ""
  set best_error 1e9
  foreach driver $branches {
    lassign [pin_location $driver] x y
    set distance [expr {abs($x - double($pin_x) / $dbu) + abs($y - double($pin_y) / $dbu)}]
    set fanout [llength [net_loads [get_nets -of_objects $driver]]]
    if {$distance > 500 || $fanout >= 8} {
      continue
    }
    set arrival [expr {[get_property $driver arrival_max_rise] + $buffer_delay + $wire_delay * $distance}]
    set error [expr {abs($arrival - $sram_target)}]
    if {$error < $best_error} {
      set best $driver
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no ungated clock branch within 500 um of [$iterm getName]"
  }
  set name clksram_[string map {.u_macro ""} [$inst getName]]
  # the buffer sits at the branch's driver, so the branch itself only gains a
  # short stub and the long wire to the SRAM hangs on the new buffer
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [pin_location $best] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [sta::sta_to_db_net [get_nets -of_objects $best]]
  set sram_net [odb::dbNet_create $block clknet_sram_[string map {.u_macro ""} [$inst getName]]]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  dict set sram_nets [$inst getName] $sram_net
}
detailed_placement
estimate_parasitics -placement

# an SRAM clock that came out ahead of the window waits one buffer more
set sram_earliest [expr {$registers_late - $skew_window}]
foreach name [dict keys $sram_nets] {
  set buffer [get_cells clksram_[string map {.u_macro ""} $name]]
  for {set round 0} {$round < 3} {incr round} {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    if {[get_property $output arrival_max_rise] >= $sram_earliest} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $input -location [pin_location $input] \
      -buffer_name clkdelay -net_name clkdelay_net
    detailed_placement
    estimate_parasitics -placement
  }
}
foreach {iterm net} $sram_clocks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%-28s %6.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

log_skew "SRAM clocks"

# double width and spacing on every clock net that drives no register
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set sinks [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input && is_register_clock"]
  if {[llength $sinks] == 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "clock trunk nets: $trunk_nets"

# the tree builder moved clock gates to their registers, which stretched their
# enable nets; the reset synchronizers moved above did the same
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
log_skew repaired
detailed_placement
estimate_parasitics -placement
log_skew legalized

# constraints again, now that port budgets can refer to the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
log_skew constrained
report_stage cts
file rename -force $build_dir/cts/figures.rpt $build_dir/cts/figures_tree.rpt

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# hold cells go in at the driver, and a weak delay cell can then drive the
# whole wire
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_cts -out_file $build_dir/cts/cts.rpt

write_stage cts
