read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Metal5]
set rule [$block findNonDefaultRule clock_trunk]

# a signal net to draw the intruding wire for
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"
      && [$net getWire] ne "NULL" && ![string match *clk* [$net getName]]} {
    set intruder $net
    break
  }
}

# The wire runs 10 um beside the middle of the first horizontal Metal5
# segment of a trunk that is 30 um long or more and has no pin within 4 um
# of that middle, at 0.30 um from the trunk's edge. That is legal at the
# layer's minimum spacing but under the trunk's double spacing.
proc far_from_pins {net x y} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax]) < 4 * $::dbu} {
      return 0
    }
  }
  return 1
}

set trunks {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule && [$net getWire] ne "NULL"} {
    lappend trunks [list [$net getName] $net]
  }
}
set target {}
foreach item [lsort -index 0 $trunks] {
  set net [lindex $item 1]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set current NULL
  set previous {}
  while {[llength $target] == 0} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set current [$decoder getLayer]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set current [expr {[$via getBottomLayer] eq $current ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$current eq $layer && [llength $previous] == 2 && [lindex $point 1] == [lindex $previous 1]
          && abs([lindex $point 0] - [lindex $previous 0]) >= 30 * $dbu} {
        set middle [expr {([lindex $point 0] + [lindex $previous 0]) / 2}]
        if {[far_from_pins $net $middle [lindex $point 1]]} {
          set target [list $net $middle [lindex $point 1]]
        }
      }
      set previous $point
    }
  }
  if {[llength $target] > 0} {
    break
  }
}
if {![info exists intruder] || [llength $target] == 0} {
  error "no signal net or no trunk segment for the intruding wire"
}
lassign $target trunk middle y

set half_trunk [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
set half_wire [expr {[$layer getWidth] / 2}]
set offset [expr {$half_trunk + round(0.3 * $dbu) + $half_wire}]
set reach [expr {5 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$intruder getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$middle - $reach}] [expr {$y + $offset}]
$encoder addPoint [expr {$middle + $reach}] [expr {$y + $offset}]
$encoder end

puts [format "intruder: %s on Metal5 from (%.3f, %.3f) to (%.3f, %.3f), 0.300 um beside trunk %s" \
  [$intruder getName] [expr {double($middle - $reach) / $dbu}] [expr {double($y + $offset) / $dbu}] \
  [expr {double($middle + $reach) / $dbu}] [expr {double($y + $offset) / $dbu}] [$trunk getName]]
write_db $::env(OUT)
