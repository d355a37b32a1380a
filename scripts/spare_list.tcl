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

# reset net behind buffers, or the tie cell that drives it
proc reset_source {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return $master
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

# groups and their cells; a channel group has one flop (flop), an end group
# one for each domain (flop_CLOCK)
set roles {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9_]+)$} [$inst getName] -> group role]} {
    lappend members($group) $inst
    set master [[$inst getMaster] getName]
    if {[string match flop* $role]} {
      lappend flops($group) $inst
      set role flop
    }
    if {![dict exists $roles $role] || $master ni [dict get $roles $role]} {
      dict lappend roles $role $master
    }
    dict incr uses $role
  }
}
if {[array size members] == 0} {
  puts "spare_list: FAIL no spare cells in $database"
  exit 1
}
set failures 0

puts "Cells of the groups:"
puts ""
puts "=====  ==================================  ====="
puts "cell   master                              count"
puts "=====  ==================================  ====="
foreach role [lsort -command {apply {{a b} {
  set order {inv0 inv1 nand nor mux buf flop low high}
  expr {[lsearch $order $a] - [lsearch $order $b]}
}}} [dict keys $roles]] {
  puts [format "%-5s  %-34s  %5d" $role [join [dict get $roles $role] ", "] [dict get $uses $role]]
}
puts "=====  ==================================  ====="
puts ""

puts "Flip-flops of the groups (location of the lower left corner):"
puts ""
puts "=====  =========  =========  ============  ================  =====  ============"
puts "group  x (um)     y (um)     domain        reset             chain  place"
puts "=====  =========  =========  ============  ================  =====  ============"
set flop_count 0
foreach group [lsort [array names members]] {
  if {![info exists flops($group)] || [llength $members($group)] != [dict size $roles] - 1 + [llength $flops($group)]} {
    puts "spare_list: FAIL group $group is incomplete"
    incr failures
    continue
  }
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops($group)] {
    lassign [$flop getLocation] x y
    set place [chain_place $flop]
    if {$place eq ""} {
      puts "spare_list: FAIL [$flop getName] is on no chain"
      incr failures
      continue
    }
    lassign $place port position
    if {![info exists length($port)]} {
      set length($port) [chain_length $port]
    }
    puts [format "%-5s  %9.2f  %9.2f  %-12s  %-16s  %-5s  %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      "``[clock_domain $flop]``" "``[reset_source $flop]``" $port "$position of $length($port)"]
    incr flop_count
  }
}
puts "=====  =========  =========  ============  ================  =====  ============"
puts ""
if {$failures > 0} {
  puts "spare_list: FAIL $failures groups or flops"
  exit 1
}
puts "spare_list: [array size members] groups, $flop_count flip-flops from $database"
