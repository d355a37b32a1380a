source flow/kit.tcl

set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

if {![file exists $database]} {
  puts "FAIL no database $database"
  puts "clock_layers: FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the trees, traced from the clock ports through buffers, inverters and clock
# gates; a net is a leaf net when it reaches the clock pin of a flip-flop, a
# latch or an SRAM, and every other clock net is a trunk net
set frontier {}
foreach port {core_clk hclk aud_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
    continue
  }
  lappend frontier [list [$bterm getNet] $port]
}
set trunks {}
set leaves 0
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier item]
  lassign $item net clock
  if {[info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([[$inst getMaster] isBlock] && [string match *CLK $pin])
        || ([regexp {^sg13g2_(s?df|dl[hl])} $master] && $pin in {CLK GATE GATE_N})} {
      set leaf 1
    } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)} $master] && $pin in {A CLK}} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend frontier [list $output $clock]
      }
    } elseif {![string match sg13g2_antenna* $master]} {
      puts "note: $clock reaches [$inst getName]/$pin ($master)"
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    lappend trunks [list $net $clock]
  }
}

# wire segments of a net: {layer width length x0 y0 x1 y1}
proc segments {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      set width [$layer getWidth]
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous] == 2 && $point ne $previous} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        lappend found [list [$layer getName] $width $length {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $found
}

# a jog of up to 2 um below Metal4 within 2 um of a pin of the net is taken as
# that pin's access, since every via stack from a cell pin passes there
set access_limit [expr {2 * $dbu}]
proc near_pin {net x y} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy <= $::access_limit} {
      return 1
    }
  }
  return 0
}

set tech [[ord::get_db] getTech]
set double(Metal4) [expr {2 * [[$tech findLayer Metal4] getWidth]}]
set double(Metal5) [expr {2 * [[$tech findLayer Metal5] getWidth]}]
set access_segments 0
puts [format "%-44s %-8s %s" "trunk net" clock "layer: length um, narrowest um"]
foreach item [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  lassign $item net clock
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set pieces [segments $net]
  if {[llength $pieces] == 0} {
    fail "[$net getName] is not routed"
    continue
  }
  array unset length
  array unset narrowest
  foreach piece $pieces {
    lassign $piece layer width span x0 y0 x1 y1
    set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $span : $span}]
    set narrowest($layer) [expr {[info exists narrowest($layer)] ? min($narrowest($layer), $width) : $width}]
    if {[info exists double($layer)]} {
      if {$width < $double($layer)} {
        fail [format "%s: %.2f um of %s at %.3f um, under double width" [$net getName] [expr {double($span) / $dbu}] $layer [expr {double($width) / $dbu}]]
      }
    } elseif {$span <= $access_limit && ([near_pin $net $x0 $y0] || [near_pin $net $x1 $y1])} {
      incr access_segments
    } else {
      fail [format "%s: %.2f um on %s at (%.2f, %.2f)" [$net getName] [expr {double($span) / $dbu}] $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  set summary {}
  foreach layer [lsort [array names length]] {
    lappend summary [format "%s: %.1f, %.2f" $layer [expr {double($length($layer)) / $dbu}] [expr {double($narrowest($layer)) / $dbu}]]
  }
  puts [format "%-44s %-8s %s" [$net getName] $clock [join $summary ";  "]]
}
puts "[llength $trunks] trunk nets, $leaves leaf nets, $access_segments pin access jogs of 2 um or less below Metal4"
if {[llength $trunks] == 0} {
  fail "no clock trunk found"
}
if {$failures > 0} {
  puts "clock_layers: FAIL ($failures)"
  exit 1
}
puts "clock_layers: PASS every trunk net on Metal4 and Metal5 at double width"
exit 0
