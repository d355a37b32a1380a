source flow/kit.tcl
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_stage $stage
set failures 0

# constraints: every name in the sdc must match something
set sdc constraints/dockage_wto.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 0
sta::redirect_string_begin
read_sdc $sdc
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}

# every endpoint constrained, every register clocked, no loop
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
  foreach line [split $setup_messages "\n"] {
    puts "FAIL check_setup: $line"
  }
  incr failures
}

# macros placed inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  puts "FAIL macros: [llength $macros] found, 8 expected"
  incr failures
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}

# every supply pin of every instance on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$loose < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "FAIL $loose supply pins unconnected"
  incr failures
}

if {$failures > 0} {
  puts "place checks: FAIL ($failures)"
  exit 1
}
puts "place checks: PASS"
