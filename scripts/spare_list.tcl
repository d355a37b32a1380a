source flow/kit.tcl

set database $build_dir/cts/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
if {![file exists $database]} {
  puts "spare_list: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# clock port behind buffers and clock gates
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# chain port and place, counted back from the flop to scan_in
proc chain_place {flop} {
  set place 1
  set net [[$flop findITerm SCD] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        return [list $port $place]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr place
      set net [[$inst findITerm SCD] getNet]
    } elseif {[is_repeater [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# chain lengths, counted back from scan_out
proc chain_length {port} {
  set length 0
  set net [[[ord::get_db_block] findBTerm "scan_out\[$port\]"] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$port\]"} {
        return $length
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[is_repeater [$inst getMaster]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
}

# groups and their cells
set roles {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group role]} {
    lappend members($group) $inst
    dict set roles $role [[$inst getMaster] getName]
  }
}
if {[array size members] == 0} {
  puts "spare_list: FAIL no spare cells in $database"
  exit 1
}
set failures 0

puts "Cells of every group:"
puts ""
puts "=====  ==================="
puts "cell   master"
puts "=====  ==================="
dict for {role master} $roles {
  puts [format "%-5s  %s" $role $master]
}
puts "=====  ==================="
puts ""

puts "Groups (location of the flip-flop's lower left corner):"
puts ""
puts "=====  =========  =========  ============  =====  ============"
puts "group  x (um)     y (um)     domain        chain  place"
puts "=====  =========  =========  ============  =====  ============"
foreach group [lsort [array names members]] {
  set flop {}
  foreach inst $members($group) {
    if {[$inst findITerm SCD] ne "NULL"} {
      set flop $inst
    }
  }
  if {$flop eq "" || [llength $members($group)] != [dict size $roles]} {
    puts "spare_list: FAIL group $group is incomplete"
    incr failures
    continue
  }
  lassign [$flop getLocation] x y
  set place [chain_place $flop]
  if {$place eq ""} {
    puts "spare_list: FAIL spare_${group}_flop is on no chain"
    incr failures
    continue
  }
  lassign $place port position
  if {![info exists length($port)]} {
    set length($port) [chain_length $port]
  }
  puts [format "%-5s  %9.2f  %9.2f  %-12s  %-5s  %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    "``[clock_domain $flop]``" $port "$position of $length($port)"]
}
puts "=====  =========  =========  ============  =====  ============"
puts ""
if {$failures > 0} {
  puts "spare_list: FAIL $failures groups"
  exit 1
}
puts "spare_list: [array size members] groups from $database"
