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

if {![file readable $database]} {
  puts "FAIL no database $database"
  puts "clock_spacing: FAIL"
  exit 1
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL database $database not read: $message"
  puts "clock_spacing: FAIL"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# trunk nets, traced as by the clock-layer check
set frontier {}
foreach port {core_clk hclk aud_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
    continue
  }
  lappend frontier [$bterm getNet]
}
set trunks {}
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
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
        lappend frontier $output
      }
    }
  }
  if {!$leaf && [$net getITermCount] + [$net getBTermCount] >= 2} {
    lappend trunks $net
  }
}
if {[llength $trunks] == 0} {
  fail "no clock trunk found"
}

# the traced trunks and the nets that carry the trunk rule must agree
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  fail "no non-default rule clock_trunk"
}
set trunk_count 0
foreach net $trunks {
  set trunk_index($net) [incr trunk_count]
  if {[$net getNonDefaultRule] ne $trunk_rule} {
    fail "trunk [$net getName] is not on the rule clock_trunk"
  }
}
foreach net [$block getNets] {
  if {$trunk_rule ne "NULL" && [$net getNonDefaultRule] eq $trunk_rule && ![info exists trunk_index($net)]} {
    fail "[$net getName] is on the rule clock_trunk but is not traced as a trunk"
  }
}

# The required spacing is twice the layer's plain minimum spacing, the first
# entry of its spacing table, as the rule clock_trunk asks. The table's wider
# entries are only reported as notes, at twice their value.
set layers {Metal4 Metal5}
set radius 0
foreach name $layers {
  set layer [$tech findLayer $name]
  set layer_of($name) $layer
  set required($name) [expr {2 * [$layer getSpacing]}]
  set rule_spacing 0
  if {$trunk_rule ne "NULL" && [$trunk_rule getLayerRule $layer] ne "NULL"} {
    set rule_spacing [[$trunk_rule getLayerRule $layer] getSpacing]
  }
  set widest [$layer getSpacing 1000000000 1000000000]
  set radius [expr {max($radius, 2 * $widest, $required($name))}]
  puts [format "%s: minimum spacing %s um, required %s um beside a trunk; rule clock_trunk %s um; spacing table up to %s um" \
    $name [um [$layer getSpacing]] [um $required($name)] [um $rule_spacing] [um $widest]]
  if {$rule_spacing != $required($name)} {
    puts "note: the rule clock_trunk spaces $name at [um $rule_spacing] um"
  }
}

# shapes of a via on the checked layers, relative to its origin
proc via_shapes {via} {
  if {[info exists ::via_cache($via)]} {
    return $::via_cache($via)
  }
  set shapes {}
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {$name in $::layers} {
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::via_cache($via) $shapes
  return $shapes
}

proc place_via {via x y} {
  set shapes {}
  foreach shape [via_shapes $via] {
    lassign $shape name x0 y0 x1 y1
    lappend shapes [list $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

proc rule_width {rule layer} {
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    return [[$rule getLayerRule $layer] getWidth]
  }
  return [$layer getWidth]
}

# Segments with their extensions, patches and via pads of a routed wire on
# the checked layers. A path's width follows its own rule word, so a tapered
# path of a trunk is drawn at the default width. The decoder gives a patch's
# corners only through reference arguments, so they come from the raw words.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set patches {}
  set words [$wire length]
  for {set index 0} {$index < $words} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set rule NULL
      set width [$layer getWidth]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getNonDefaultRule]
      set width [rule_width $rule $layer]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $previous] > 0} {
        lassign $previous x_from y_from extension_from
        set half [expr {$width / 2}]
        if {$x != $x_from && $y != $y_from} {
          fail "[$net getName]: diagonal segment at ([um $x], [um $y]) not read"
        } elseif {[$layer getName] ni $::layers} {
        } elseif {$y == $y_from && $x != $x_from} {
          if {$x < $x_from} {
            lappend shapes [list [$layer getName] [expr {$x - $extension}] [expr {$y - $half}] [expr {$x_from + $extension_from}] [expr {$y + $half}]]
          } else {
            lappend shapes [list [$layer getName] [expr {$x_from - $extension_from}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
          }
        } elseif {$x == $x_from && $y != $y_from} {
          if {$y < $y_from} {
            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$y_from + $extension_from}]]
          } else {
            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y_from - $extension_from}] [expr {$x + $half}] [expr {$y + $extension}]]
          }
        }
      }
      set previous [list $x $y $extension]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[llength $previous] == 0} {
        fail "[$net getName]: via [$via getName] without a point not read"
        continue
      }
      lassign $previous x y
      lappend shapes {*}[place_via $via $x $y]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      set width [rule_width $rule $layer]
      set previous [list $x $y [expr {$width / 2}]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {[llength $patches] == 0 || [llength $previous] == 0} {
        fail "[$net getName]: patch on [$layer getName] not read"
        continue
      }
      set patches [lassign $patches patch]
      lassign $patch dx0 dy0 dx1 dy1
      lassign $previous x y
      if {[$layer getName] in $::layers} {
        lappend shapes [list [$layer getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
    } else {
      fail "[$net getName]: wire opcode $opcode not read"
    }
  }
  if {[llength $patches] > 0} {
    fail "[$net getName]: [llength $patches] patches not read"
  }
  return $shapes
}

# trunk shapes in bins of 10 um, with their pins for the access allowance
set bin [expr {10 * $dbu}]
set trunk_shapes 0
foreach net $trunks {
  set shapes [wire_shapes $net]
  if {[$net getWire] eq "NULL"} {
    fail "[$net getName] is not routed"
  }
  set pins($net) {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    set trunk_shape($trunk_shapes) [list $net $name $x0 $y0 $x1 $y1]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        lappend bins($name,$bx,$by) $trunk_shapes
      }
    }
    incr trunk_shapes
  }
  set own_shapes($net) $shapes
}

# A gap counts as pin access when all of it lies within 2 um of one pin of
# the trunk, measured as the clock-layer check measures its access jogs.
set access_limit [expr {2 * $dbu}]
proc in_access {net x0 y0 x1 y1} {
  foreach box $::pins($net) {
    lassign $box px0 py0 px1 py1
    set inside 1
    foreach {x y} [list $x0 $y0 $x0 $y1 $x1 $y0 $x1 $y1] {
      if {max($px0 - $x, 0, $x - $px1) + max($py0 - $y, 0, $y - $py1) > $::access_limit} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# every trunk shape within reach of one shape of another net
set smallest {}
set smallest_access {}
set table_notes 0
set pairs 0
set exempt 0
array set others {wire 0 special 0 pin 0 obstruction 0 fill 0}
proc compare {owner kind label name x0 y0 x1 y1} {
  global bins bin radius trunk_shape trunk_index required smallest smallest_access table_notes pairs exempt others
  incr others($kind)
  set found {}
  for {set bx [expr {($x0 - $radius) / $bin}]} {$bx <= ($x1 + $radius) / $bin} {incr bx} {
    for {set by [expr {($y0 - $radius) / $bin}]} {$by <= ($y1 + $radius) / $bin} {incr by} {
      if {[info exists bins($name,$bx,$by)]} {
        lappend found {*}$bins($name,$bx,$by)
      }
    }
  }
  foreach index [lsort -integer -unique $found] {
    lassign $trunk_shape($index) net - tx0 ty0 tx1 ty1
    if {$net eq $owner} {
      continue
    }
    set other_trunk [info exists trunk_index($owner)]
    if {$other_trunk && $trunk_index($owner) < $trunk_index($net)} {
      continue
    }
    set dx [expr {max($tx0 - $x1, $x0 - $tx1, 0)}]
    set dy [expr {max($ty0 - $y1, $y0 - $ty1, 0)}]
    if {$dx > $radius || $dy > $radius} {
      continue
    }
    set spacing [expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy)}]
    if {$spacing >= $radius} {
      continue
    }
    incr pairs

    # the gap between the two shapes
    set wx0 [expr {min(max($tx0, $x0), min($tx1, $x1))}]
    set wx1 [expr {max(max($tx0, $x0), min($tx1, $x1))}]
    set wy0 [expr {min(max($ty0, $y0), min($ty1, $y1))}]
    set wy1 [expr {max(max($ty0, $y0), min($ty1, $y1))}]
    set access [in_access $net $wx0 $wy0 $wx1 $wy1]
    if {!$access && $other_trunk} {
      set access [in_access $owner $wx0 $wy0 $wx1 $wy1]
    }
    set where [format "(%.3f, %.3f)" [expr {($wx0 + $wx1) / 2.0 / $::dbu}] [expr {($wy0 + $wy1) / 2.0 / $::dbu}]]
    set entry [list $spacing $name $where [$net getName] $label]
    if {$access} {
      incr exempt
      if {[llength $smallest_access] == 0 || $spacing < [lindex $smallest_access 0]} {
        set smallest_access $entry
      }
      continue
    }
    if {[llength $smallest] == 0 || $spacing < [lindex $smallest 0]} {
      set smallest $entry
    }
    if {$spacing < $required($name)} {
      set ::violation([join $entry |]) $entry
      continue
    }

    # wide-metal entries of the spacing table, doubled
    set run 0
    if {$dx == 0 && $dy > 0} {
      set run [expr {min($tx1, $x1) - max($tx0, $x0)}]
    } elseif {$dy == 0 && $dx > 0} {
      set run [expr {min($ty1, $y1) - max($ty0, $y0)}]
    }
    set width [expr {max(min($tx1 - $tx0, $ty1 - $ty0), min($x1 - $x0, $y1 - $y0))}]
    if {$spacing < 2 * [$::layer_of($name) getSpacing $width $run]} {
      incr table_notes
    }
  }
}

# signal wires, the trunks among them once for each pair
foreach net [$block getNets] {
  if {[info exists trunk_index($net)]} {
    set shapes $own_shapes($net)
  } else {
    set shapes [wire_shapes $net]
  }
  foreach shape $shapes {
    compare $net wire [$net getName] {*}$shape
  }
}

# special wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set shapes [place_via $via {*}[$sbox getViaXY]]
      } else {
        set shapes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach shape $shapes {
        if {[lindex $shape 0] in $layers} {
          compare $net special "[$net getName] (special)" {*}$shape
        }
      }
    }
  }
}

# pins and obstructions of macros on the checked layers
proc place_box {orient origin x0 y0 x1 y1} {
  lassign $origin ox oy
  switch $orient {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    R90 { set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
    R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    R270 { set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
    MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    MXR90 { set corners [list $y0 $x0 $y1 $x1] }
    MYR90 { set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
    default { error "orientation $orient" }
  }
  lassign $corners ax ay bx by
  return [list [expr {$ox + min($ax, $bx)}] [expr {$oy + min($ay, $by)}] [expr {$ox + max($ax, $bx)}] [expr {$oy + max($ay, $by)}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists master_shapes($master)]} {
    set master_shapes($master) {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia]} {
            fail "via in pin [$mterm getName] of [$master getName] not read"
          } elseif {[[$box getTechLayer] getName] in $layers} {
            lappend master_shapes($master) [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box isVia]} {
        fail "via in an obstruction of [$master getName] not read"
      } elseif {[[$box getTechLayer] getName] in $layers} {
        lappend master_shapes($master) [list {} [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $master_shapes($master)] == 0} {
    continue
  }
  set orient [$inst getOrient]
  set origin [$inst getOrigin]
  set bbox [$inst getBBox]
  if {[place_box $orient $origin 0 0 [$master getWidth] [$master getHeight]] ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    fail "placement of [$inst getName] not read"
    continue
  }
  foreach shape $master_shapes($master) {
    lassign $shape pin name x0 y0 x1 y1
    set box [place_box $orient $origin $x0 $y0 $x1 $y1]
    if {$pin eq ""} {
      compare {} obstruction "obstruction of [$inst getName]" $name {*}$box
    } else {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        compare {} pin "[$inst getName]/$pin (unconnected)" $name {*}$box
      } else {
        compare $net pin "[$net getName] ([$inst getName]/$pin)" $name {*}$box
      }
    }
  }
}

# block pins and fill
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set net [$bterm getNet]
      set label [expr {$net eq "NULL" ? "pin [$bterm getName]" : "[$net getName] (pin [$bterm getName])"}]
      if {[[$box getTechLayer] getName] in $layers} {
        compare [expr {$net eq "NULL" ? {} : $net}] pin $label [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  set name [[$fill getTechLayer] getName]
  if {$name in $layers} {
    set box [$fill getRect]
    compare {} fill fill $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# report
set violations [lsort -real -index 0 [lmap key [array names violation] {set violation($key)}]]
foreach entry $violations {
  lassign $entry spacing name where trunk label
  puts [format "FAIL %s %s um at %s: trunk %s to %s" $name [um $spacing] $where $trunk $label]
  incr failures
}
set other_count [expr {$others(wire) + $others(special) + $others(pin) + $others(obstruction) + $others(fill)}]
puts "[llength $trunks] trunk nets, $trunk_shapes trunk shapes on [join $layers { and }] checked against $other_count shapes of other nets\
($others(wire) wire, $others(special) special wiring, $others(pin) pin, $others(obstruction) obstruction, $others(fill) fill)"
puts "$pairs pairs closer than [um $radius] um, $exempt of them at pin access, [llength $violations] under the required spacing"
if {[llength $smallest] > 0} {
  lassign $smallest spacing name where trunk label
  puts "smallest spacing outside pin access: [um $spacing] um on $name at $where, trunk $trunk to $label"
}
if {[llength $smallest_access] > 0} {
  lassign $smallest_access spacing name where trunk label
  puts "smallest spacing at pin access: [um $spacing] um on $name at $where, trunk $trunk to $label"
}
puts "note: $table_notes pairs keep the required spacing but not twice the spacing table's wide-metal value"
puts "run time [expr {[clock seconds] - $start}] s"
if {$trunk_shapes == 0} {
  fail "no trunk shape on [join $layers { or }]"
}
if {$failures > 0} {
  puts "clock_spacing: FAIL ($failures)"
  exit 1
}
puts "clock_spacing: PASS every trunk shape on Metal4 and Metal5 at least twice the minimum spacing from other nets"
exit 0
