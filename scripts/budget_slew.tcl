foreach name {ODB LIBERTY SPEF SDC MEMBERS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "budget_slew: FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(SDC) $::env(MEMBERS) {*}$::env(LIBERTY)] {
  if {![file isfile $path]} {
    puts "budget_slew: FAIL no file $path"
    exit 1
  }
}
set started [clock seconds]

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# swaps by scenario
set stream [open $::env(MEMBERS)]
set header [split [gets $stream] \t]
if {[lrange $header 0 3] ne {scenario instance from to}} {
  puts "budget_slew: FAIL $::env(MEMBERS) has no scenario, instance, from and to columns"
  exit 1
}
set order {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    puts "budget_slew: FAIL unparsed line in $::env(MEMBERS): $line"
    exit 1
  }
  lassign $fields scenario instance from to
  if {![string match sg13g2_* $to]} {
    continue
  }
  if {![info exists swaps($scenario)]} {
    lappend order $scenario
  }
  lappend swaps($scenario) $instance $from $to
}
close $stream

# every pin on a clock net, and the core clock's sinks with the macros
set clock_pins {}
foreach net [sta::find_all_clk_nets] {
  lappend clock_pins {*}[get_pins -quiet -of_objects [get_nets [$net getName]]]
}
set sinks [all_registers -clock core_clk -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[regexp {^[AB]_CLK$} [get_name $pin]] && [get_nets -quiet -of_objects $pin] ne ""} {
        lappend sinks $pin
      }
    }
  }
}

proc measure {scenario} {
  set slew 0.0
  foreach pin $::clock_pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set arrivals [lsort -real [lmap pin $::sinks {get_property $pin arrival_max_rise}]]
  set early [lindex $arrivals 0]
  set late [lindex $arrivals end]
  set percentile [lindex $arrivals [expr {[llength $arrivals] * 99 / 100}]]
  puts $::out [join [list $scenario $slew $early $late [expr {$late - $early}] $percentile] \t]
  puts [format "budget_slew: %-16s clock slew up to %.3f ns, core sinks %.3f to %.3f ns, skew %.3f ns" \
    $scenario $slew $early $late [expr {$late - $early}]]
}

set out [open $::env(OUT) w]
puts $out [join {scenario clock_slew_ns earliest_ns latest_ns skew_ns percentile_99_ns} \t]
measure base
foreach scenario $order {
  foreach {instance from to} $swaps($scenario) {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $instance]] $to
  }
  measure $scenario
  foreach {instance from to} $swaps($scenario) {
    replace_cell [get_cells [string map {[ \\[ ] \\]} $instance]] $from
  }
}
close $out
puts [format "budget_slew: PASS %d scenarios, %d s" [llength $order] [expr {[clock seconds] - $started}]]
