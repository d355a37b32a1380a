source flow/kit.tcl
source flow/stage_report.tcl
source flow/clock_trunks.tcl
source flow/eco_procs.tcl

# release 1.2 on the release 1.1 final database: CTRL.DED_STOP and the ID
# revision, made of spare cells and rewiring alone, so that only Metal1 to
# Metal5 and Via1 to Via4 change
set eco_dir $build_dir/eco/final
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir
read_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells_before [cell_snapshot]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin {name pin_name} {
  set iterm [[instance $name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $name"
  }
  return $iterm
}

proc net_of {name pin_name} {
  set net [[pin $name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin_name is not connected"
  }
  return $net
}

proc expect_master {name master} {
  set found [[[instance $name] getMaster] getName]
  if {$found ne $master} {
    error "eco: $name is $found, the plan expects $master"
  }
}


# changed nets by name, since a net emptied by the change is destroyed
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc touched_nets {} {
  set nets {}
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# connects one pin to a net, leaving its old net behind
# (spare cells are dont_touch, which is lifted for the edit alone)
proc rewire {name pin_name net} {
  set iterm [pin $name $pin_name]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

source flow/eco_edits.tcl

# every changed net, with its driver, loads and the half perimeter of its pins
set plan [open $eco_dir/net_plan.rpt w]
puts $plan [format "%-28s %-34s %-5s %8s" net driver loads hpwl_um]
foreach net [touched_nets] {
  set name [$net getName]
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  }
  puts $plan [format "%-28s %-34s %-5d %8.1f" $name [join [driver_of $net] " "] $loads $hpwl]
}
close $plan
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  exit
}

# only the changed nets are routed again
foreach net [touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set held [hold_all_except $touched]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
release_all $held
expect_cells $cells_before

# a long wire on Metal2 or Metal3 into a spare's input can break the antenna
# ratio; such nets are routed again on Metal4 and Metal5 in the next session
check_antennas -report_file $eco_dir/antennas_first.rpt
set stream [open $eco_dir/antenna_nets.txt w]
puts $stream [join [antenna_nets $eco_dir/antennas_first.rpt] "\n"]
close $stream
write_db $eco_dir/routed.odb
set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join [lmap net [touched_nets] {$net getName}] "\n"]
close $stream
