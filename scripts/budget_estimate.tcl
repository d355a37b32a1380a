foreach name {ODB LIBERTY SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "budget_estimate: FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(SDC) {*}$::env(LIBERTY)] {
  if {![file isfile $path]} {
    puts "budget_estimate: FAIL no file $path"
    exit 1
  }
}
set started [clock seconds]

read_db $::env(ODB)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
# scripts/clock_power.tcl's setup
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# the fitted estimates of flow/layer_rc.tcl at nominal capacitance
set_wire_rc -signal -resistance 1.94e-3 -capacitance 1.60e-4
set_wire_rc -clock -resistance 1.07e-3 -capacitance 1.14e-4
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# pins that the activity file does not name keep the tool's default
set activity default
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  if {![file isfile $::env(ACTIVITY)]} {
    puts "budget_estimate: FAIL no file $::env(ACTIVITY)"
    exit 1
  }
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set activity workload
}

set stream [open $::env(OUT) w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage sum
  puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    $internal $switching $leakage] \t]
  set total [expr {$total + $sum}]
  incr count
}
close $stream
report_power
puts [format "budget_estimate: PASS %s parasitics, %s activity, %d instances, %.4f mW, %d s" \
  $parasitics $activity $count [expr {$total * 1e3}] [expr {[clock seconds] - $started}]]
