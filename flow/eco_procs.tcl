# the driver of a net, as instance name and master, or the port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] port]
  }
  return {}
}

# Every net but the ones being routed is held as special wiring with its
# pins disconnected, so that the router neither moves nor reroutes it and
# its masks stay as they are. The clock trunks are held wider by their
# rule's extra spacing. The router must not have been called before in the
# session.
proc hold_nets {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box [wire_boxes $wire [$net getNonDefaultRule]] {
      lassign $box layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    foreach {via x y} [wire_vias $wire] {
      odb::dbSBox_create $swire $via $x $y NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    lappend held $net $wire $swire $pins
  }
  return $held
}

proc hold_all_except {routed_names} {
  set block [ord::get_db_block]
  set trunks [clock_trunk_nets]
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $routed_names $name] || [dict exists $trunk_names $name]} {
      continue
    }
    lappend others $net
  }
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept_cells $inst
      $inst setDoNotTouch 0
    }
  }
  set held_trunks [hold_trunks $trunks]
  set held_others [hold_nets $others]
  puts "eco: [dict size $routed_names] nets to route, [llength $trunks] trunks and [expr {[llength $held_others] / 4}] other nets held"
  return [list $held_trunks $held_others $kept_cells]
}

proc release_all {held} {
  lassign $held held_trunks held_others kept_cells
  release_trunks $held_others
  release_trunks $held_trunks
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
}

# every cell with its master, place and orientation
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc expect_cells {before} {
  set after [cell_snapshot]
  set changed 0
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      puts "eco: cell $name changed"
      incr changed
    }
  }
  if {$changed > 0 || [dict size $after] != [dict size $before]} {
    error "eco: cells were added, removed or changed"
  }
}

# the nets that the antenna checker reports
proc antenna_nets {report} {
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}
