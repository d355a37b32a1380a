# which spare cells a database uses and which are left, by group
set database $::env(ODB)
if {![file exists $database]} {
  puts "spare_use: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare gate is used once an input leaves its group's tie nets or its
# output drives a load, and a flop once D leaves its own state net (its scan
# pins and Q stay on the chain). A channel flop is also used once its reset
# leaves the tie-high; an end group's flop keeps its domain's reset.
proc used {inst group role} {
  if {[$inst findITerm SCD] ne "NULL"} {
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || [$d getName] ne "spare_${group}_[string map {flop state} $role]"} {
      return 1
    }
    if {$role eq "flop"} {
      set reset [[$inst findITerm RESET_B] getNet]
      return [expr {$reset eq "NULL" || [$reset getName] ne "spare_${group}_one"}]
    }
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[$other getInst] getName] ne [$inst getName]} {
          return 1
        }
      }
      continue
    }
    if {$net eq "NULL"} {
      return 1
    }
    set name [$net getName]
    if {$name ni [list spare_${group}_zero spare_${group}_one]
        && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
      return 1
    }
  }
  return 0
}

set roles {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9_]+)$} [$inst getName] -> group role]} {
    if {$role in {low high}} {
      continue
    }
    lappend members($group) $inst
    if {[string match flop* $role]} {
      lappend flop_roles($group) $role
    } elseif {$role ni $roles} {
      lappend roles $role
    }
  }
}
if {[array size members] == 0} {
  puts "spare_use: FAIL no spare cells in $database"
  exit 1
}
set roles [concat [lsort $roles] flops]

puts "=====  [join [lmap role $roles {string repeat = 5}] "  "]"
puts "group  [join [lmap role $roles {format %-5s $role}] "  "]"
puts "=====  [join [lmap role $roles {string repeat = 5}] "  "]"
set used_cells 0
set used_groups 0
set left_groups 0
foreach group [lsort [array names members]] {
  set row {}
  set any 0
  foreach role [lrange $roles 0 end-1] {
    set inst [$block findInst spare_${group}_$role]
    if {$inst eq "NULL"} {
      puts "spare_use: FAIL spare_${group}_$role is missing"
      exit 1
    }
    if {[used $inst $group $role]} {
      lappend row [format %-5s used]
      incr used_cells
      set any 1
    } else {
      lappend row [format %-5s -]
    }
  }
  if {![info exists flop_roles($group)]} {
    puts "spare_use: FAIL spare group $group has no flop"
    exit 1
  }
  set flops_used 0
  foreach role $flop_roles($group) {
    if {[used [$block findInst spare_${group}_$role] $group $role]} {
      incr flops_used
      incr used_cells
      set any 1
    }
  }
  lappend row [format %-5s $flops_used/[llength $flop_roles($group)]]
  puts "$group     [join $row "  "]"
  incr [expr {$any ? "used_groups" : "left_groups"}]
}
puts "=====  [join [lmap role $roles {string repeat = 5}] "  "]"
puts ""
puts "spare_use: $used_cells cells used in $used_groups groups, $left_groups groups left whole, of [array size members] groups in $database"
