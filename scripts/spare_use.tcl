# which spare cells a database uses and which are left, by group
set database $::env(ODB)
if {![file exists $database]} {
  puts "spare_use: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a spare gate is used once an input leaves its group's tie nets or its
# output drives a load, and the flop once D or the reset leaves them (its
# scan pins and Q stay on the chain)
proc used {inst group} {
  if {[$inst findITerm SCD] ne "NULL"} {
    set d [[$inst findITerm D] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    return [expr {$d eq "NULL" || [$d getName] ne "spare_${group}_state"
                  || $reset eq "NULL" || [$reset getName] ne "spare_${group}_one"}]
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
    if {$name ni [list spare_${group}_zero spare_${group}_one spare_${group}_state]
        && [[$iterm getMTerm] getName] ni {SCD SCE CLK}} {
      return 1
    }
  }
  return 0
}

set roles {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group role]} {
    if {$role in {low high}} {
      continue
    }
    lappend members($group) $inst
    if {$role ni $roles} {
      lappend roles $role
    }
  }
}
if {[array size members] == 0} {
  puts "spare_use: FAIL no spare cells in $database"
  exit 1
}
set roles [lsort $roles]

puts "=====  [join [lmap role $roles {string repeat = 5}] "  "]"
puts "group  [join [lmap role $roles {format %-5s $role}] "  "]"
puts "=====  [join [lmap role $roles {string repeat = 5}] "  "]"
set used_cells 0
set used_groups 0
set left_groups 0
foreach group [lsort [array names members]] {
  set row {}
  set any 0
  foreach role $roles {
    set inst [$block findInst spare_${group}_$role]
    if {$inst eq "NULL"} {
      puts "spare_use: FAIL spare_${group}_$role is missing"
      exit 1
    }
    if {[used $inst $group]} {
      lappend row [format %-5s used]
      incr used_cells
      set any 1
    } else {
      lappend row [format %-5s -]
    }
  }
  puts "$group     [join $row "  "]"
  incr [expr {$any ? "used_groups" : "left_groups"}]
}
puts "=====  [join [lmap role $roles {string repeat = 5}] "  "]"
puts ""
puts "spare_use: $used_cells cells used in $used_groups groups, $left_groups groups left whole, of [array size members] groups in $database"
