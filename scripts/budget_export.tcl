foreach name {ODB LIBERTY SPEF PORTS_SDC ACTIVITY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "budget_export: FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(PORTS_SDC) $::env(ACTIVITY) {*}$::env(LIBERTY)] {
  if {![file isfile $path]} {
    puts "budget_export: FAIL no file $path"
    exit 1
  }
}
set out_dir $::env(OUT)
file mkdir $out_dir
set started [clock seconds]

# the sign-off power check's own setup
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc power_of {inst} {
  return [sta::instance_power $inst [sta::cmd_scene]]
}

# first driver behind buffers and delay cells, and the hold cells passed
proc source_of {pin} {
  set holds {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return [list - $holds]
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return [list [plain [get_full_name $cell]] $holds]
    }
    if {[regexp {^hold} [get_name $cell]]} {
      lappend holds [plain [get_full_name $cell]]
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [list - $holds]
}

proc activity_of {pin} {
  if {$pin eq ""} {
    return {0 0 none}
  }
  return [get_property $pin activity]
}

# every pin must carry the workload's own activity, as in the sign-off check
set unannotated 0
set instances {}
foreach inst [sta::network_leaf_instances] {
  lappend instances $inst
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}

# instance power as the sign-off check computes it
proc write_power {path} {
  set stream [open $path w]
  puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  set total 0.0
  foreach inst $::instances {
    lassign [power_of $inst] internal switching leakage sum
    puts $stream [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] $internal $switching $leakage] \t]
    set total [expr {$total + $sum}]
  }
  close $stream
  return $total
}
set base_total [write_power $out_dir/power.tsv]
set base_power [dict create]
foreach inst $instances {
  dict set base_power [get_full_name $inst] [power_of $inst]
}

# clock tree walk from the clock ports: buffers and inverters pass the clock
# on, a clock gate passes it from CLK to GCLK, and any other clock pin is a sink
proc tree_kind {inst pin} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_slgcp} $master]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {^sg13g2_antenna} $master]} {
    return diode
  }
  if {$pin eq "CLK"} {
    return register
  }
  return other
}

set tree {}
set sinks [dict create]
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [[$bterm getNet] getSigType] eq "CLOCK"} {
    lappend clock_ports [$bterm getName]
  }
}
if {[llength $clock_ports] == 0} {
  puts "budget_export: FAIL no clock port in [file tail $::env(ODB)]"
  exit 1
}
set queue {}
foreach port $clock_ports {
  lappend queue [list [[$block findBTerm $port] getNet] $port - $port 0]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net parent gate clock depth
  set counts [dict create register 0 gate 0 buffer 0 macro 0 other 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [tree_kind $inst $pin]
    if {$kind eq "diode"} {
      continue
    }
    dict incr counts $kind
    set name [$inst getName]
    set next [expr {$depth + 1}]
    switch $kind {
      buffer {
        lappend tree [list $name $kind $clock $parent $gate $next A X]
        lappend queue [list [[$inst findITerm X] getNet] $name $gate $clock $next]
      }
      gate {
        lappend tree [list $name $kind $clock $parent $gate $next CLK GCLK]
        lappend queue [list [[$inst findITerm GCLK] getNet] $name $name $clock $next]
      }
      register {
        lappend tree [list $name $kind $clock $parent $gate $next CLK Q]
      }
      macro {
        lappend tree [list $name/$pin $kind $clock $parent $gate $next $pin ""]
      }
      default {
        lappend tree [list $name/$pin other $clock $parent $gate $next $pin ""]
      }
    }
  }
  dict set sinks $parent $counts
}

set stream [open $out_dir/tree.tsv w]
puts $stream [join {instance cell kind clock parent gate depth registers gates buffers macros others
  input_density output_density enable_density enable_duty load_pf input_slew_ns source} \t]
set leaves {}
set gated_leaves {}
foreach entry $tree {
  lassign $entry name kind clock parent gate depth input output
  if {$kind in {macro other}} {
    set inst_name [file dirname $name]
  } else {
    set inst_name $name
  }
  set inst [get_cells $inst_name]
  set master [get_property $inst ref_name]
  set counts [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {register 0 gate 0 buffer 0 macro 0 other 0}}]
  set input_pin [get_pins $inst_name/$input]
  set output_pin [expr {$output eq "" ? "" : [get_pins -quiet $inst_name/$output]}]
  set enable {0 0}
  set source -
  if {$kind eq "gate"} {
    set enable [lrange [activity_of [get_pins $inst_name/GATE]] 0 1]
  } elseif {$kind eq "register"} {
    set enable [lrange [activity_of [get_pins $inst_name/D]] 0 1]
    set source [lindex [source_of [get_pins $inst_name/D]] 0]
  }
  set load 0.0
  if {$output_pin ne "" && [set net [get_nets -quiet -of_objects $output_pin]] ne ""} {
    set load [$net capacitance $scene max]
  }
  puts $stream [join [list [plain $name] $master $kind $clock [plain $parent] [plain $gate] $depth \
    [dict get $counts register] [dict get $counts gate] [dict get $counts buffer] [dict get $counts macro] \
    [dict get $counts other] [lindex [activity_of $input_pin] 0] [lindex [activity_of $output_pin] 0] \
    {*}$enable $load [get_property $input_pin slew_max] $source] \t]
  if {$kind eq "buffer" && [dict get $counts buffer] == 0 && [dict get $counts macro] == 0
      && [dict get $counts other] == 0 && [dict get $counts register] + [dict get $counts gate] > 0} {
    lappend leaves $inst_name
    if {$gate ne "-" && $master eq "sg13g2_buf_8"} {
      lappend gated_leaves $inst_name
    }
  }
}
close $stream

# data and control pins of the macros: the nets that drive them and the hold
# cells in front of them
set stream [open $out_dir/macro_pins.tsv w]
puts $stream [join {macro pin net driver driver_cell density duty load_pf holds} \t]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [regexp {_CLK$} [get_name $pin]]} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set holds [lindex [source_of $pin] 1]
    lassign [activity_of $driver] density duty
    set cell [get_cells -of_objects $driver]
    puts $stream [join [list [plain [get_full_name $macro]] [get_name $pin] [plain [get_full_name $net]] \
      [plain [get_full_name $cell]] [get_property $cell ref_name] $density $duty [$net capacitance $scene max] \
      [expr {[llength $holds] ? [join $holds ,] : "-"}]] \t]
  }
}
close $stream

# each what-if writes every instance whose power moved, then restores the
# design and checks its total
set tree_pins {}
foreach entry $tree {
  lassign $entry name kind clock parent gate depth input
  if {$kind in {buffer gate register}} {
    lappend tree_pins [get_pins $name/$input]
  }
}
set whatif [open $out_dir/whatif.tsv w]
puts $whatif [join {scenario instance cell internal_w switching_w leakage_w} \t]
set members [open $out_dir/whatif_members.tsv w]
puts $members [join {scenario instance from to} \t]
set scenarios [open $out_dir/whatif_scenarios.tsv w]
puts $scenarios [join {scenario moved design_w clock_slew_ns} \t]

proc max_tree_slew {} {
  set worst 0.0
  foreach pin $::tree_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

puts $scenarios [join [list base 0 $base_total [max_tree_slew]] \t]

proc record {scenario} {
  set moved 0
  set total 0.0
  foreach inst $::instances {
    set now [power_of $inst]
    set total [expr {$total + [lindex $now 3]}]
    if {[lrange $now 0 2] ne [lrange [dict get $::base_power [get_full_name $inst]] 0 2]} {
      puts $::whatif [join [list $scenario [plain [get_full_name $inst]] [get_property $inst ref_name] {*}[lrange $now 0 2]] \t]
      incr moved
    }
  }
  set slew [max_tree_slew]
  puts $::scenarios [join [list $scenario $moved $total $slew] \t]
  puts [format "budget_export: %-16s %5d instances moved, design %.4f mW, clock slew up to %.3f ns" \
    $scenario $moved [expr {$total * 1e3}] $slew]
}

proc check_restored {scenario} {
  set total 0.0
  foreach inst $::instances {
    set total [expr {$total + [lindex [power_of $inst] 3]}]
  }
  if {abs($total - $::base_total) > 1e-12} {
    puts "budget_export: FAIL $scenario did not restore the design ([expr {$total * 1e3}] mW)"
    exit 1
  }
}

proc swap_scenario {scenario swaps} {
  set undo {}
  foreach {name master} $swaps {
    set inst [get_cells $name]
    set old [get_property $inst ref_name]
    puts $::members [join [list $scenario [plain $name] $old $master] \t]
    lappend undo $inst $old
    replace_cell $inst $master
  }
  record $scenario
  foreach {inst old} $undo {
    replace_cell $inst $old
  }
  check_restored $scenario
}

# The pins get back the activity file's own values: the timer reports a duty
# to three decimals only, and setting an activity makes the next read
# propagate the activities of the whole design again.
proc activity_scenario {scenario pins} {
  foreach pin $pins {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      puts "budget_export: FAIL $scenario: no workload activity for [get_full_name $pin]"
      exit 1
    }
    lassign $::so::activity($key) density duty
    puts $::members [join [list $scenario [plain [get_full_name $pin]] $density 0] \t]
    sta::set_power_pin_activity $pin 0 $duty
  }
  record $scenario
  foreach pin $pins {
    sta::set_power_pin_activity $pin {*}$::so::activity([string map {\\ {} / .} [get_full_name $pin]])
  }
  check_restored $scenario
}

proc one_down {master} {
  return [dict get {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2
    sg13g2_buf_2 sg13g2_buf_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_1} $master]
}

# tree cells by the names that the tree builder and flow/cts.tcl give them
set balancing {}
set builder_delay {}
set branches {}
array set tree_cell {}
foreach entry $tree {
  lassign $entry name kind
  if {$kind ne "buffer"} {
    continue
  }
  set tree_cell([plain $name]) 1
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {^clkdelay} $name] && $master eq "sg13g2_buf_4"} {
    lappend balancing $name
  } elseif {[regexp {^delaybuf} $name] && $master eq "sg13g2_buf_8"} {
    lappend builder_delay $name
  } elseif {[regexp {^clkbuf} $name] && $master eq "sg13g2_buf_8" && $name ni $leaves} {
    lappend branches $name
  }
}

proc swaps_to {names master} {
  set swaps {}
  foreach name $names {
    lappend swaps $name $master
  }
  return $swaps
}

swap_scenario leaf_buf4 [swaps_to $gated_leaves sg13g2_buf_4]
swap_scenario leaf_buf2 [swaps_to $gated_leaves sg13g2_buf_2]
swap_scenario balance_buf2 [swaps_to $balancing sg13g2_buf_2]
swap_scenario builder_buf4 [swaps_to $builder_delay sg13g2_buf_4]
swap_scenario builder_buf2 [swaps_to $builder_delay sg13g2_buf_2]
swap_scenario branch_buf4 [swaps_to $branches sg13g2_buf_4]
swap_scenario tree_combined [concat [swaps_to $gated_leaves sg13g2_buf_4] [swaps_to $balancing sg13g2_buf_2]]

# data buffers and registers one size down, for the record only, since
# their timing is not checked here
set data_buffers {}
set large_registers {}
foreach inst $instances {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[info exists tree_cell([plain $name])]} {
    continue
  }
  if {[regexp {^sg13g2_buf_(2|4|8|16)$} $master] && ![regexp {^hold} $name]} {
    lappend data_buffers $name [one_down $master]
  } elseif {$master eq "sg13g2_sdfrbpq_2"} {
    lappend large_registers $name sg13g2_sdfrbpq_1
  }
}
swap_scenario data_buffer_down $data_buffers
swap_scenario register_down $large_registers

# the clock share of every register, and what the macros draw from their
# address and data pins; the enables stay, since they weigh the access energy
set clock_pins {}
foreach entry $tree {
  lassign $entry name kind
  if {$kind eq "register"} {
    lappend clock_pins [get_pins $name/CLK]
  }
}
activity_scenario register_clock $clock_pins
set macro_inputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[regexp {^[AB]_(ADDR|DIN)\[} [get_name $pin]] && [get_nets -quiet -of_objects $pin] ne ""} {
      lappend macro_inputs $pin
    }
  }
}
activity_scenario macro_inputs $macro_inputs
close $whatif
close $members
close $scenarios

set stream [open $out_dir/summary.tsv w]
puts $stream "key\tvalue"
puts $stream "database\t[file normalize $::env(ODB)]"
puts $stream "spef\t[file normalize $::env(SPEF)]"
puts $stream "activity\t[file normalize $::env(ACTIVITY)]"
puts $stream "total_w\t$base_total"
puts $stream "instances\t[llength $instances]"
puts $stream "unannotated_pins\t$unannotated"
puts $stream "tree_cells\t[llength $tree]"
puts $stream "seconds\t[expr {[clock seconds] - $started}]"
close $stream
puts [format "budget_export: PASS %d instances, %.4f mW, %d pins without workload activity, %d s" \
  [llength $instances] [expr {$base_total * 1e3}] $unannotated [expr {[clock seconds] - $started}]]
