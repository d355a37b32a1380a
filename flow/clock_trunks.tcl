# clock nets above the leaves, traced from the clock ports through buffers,
# inverters and clock gates; a net that reaches a flip-flop, latch or SRAM
# clock pin is a leaf net
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach port {core_clk hclk aud_clk} {
    lappend frontier [[$block findBTerm $port] getNet]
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
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# The trunks are routed on their own with Metal4 as the lowest routing layer,
# so the router reaches each pin by a via stack. Among the signal nets it
# took Metal2 and Metal3 for most short runs at the pins. Every other net is
# set aside as a special net without guides, which the router skips, and
# gets its guides back afterwards. The router keeps the design it read at
# its first call in a session, so this must be the session's first call.
proc route_trunks_alone {trunks drc_report} {
  set block [ord::get_db_block]
  foreach net $trunks {
    set trunk([$net getName]) 1
  }
  set hidden {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists trunk([$net getName])] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set kept {}
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    lappend hidden $net $kept
  }

  # the router crashes while it writes access points for the pins of
  # special nets, so it takes those stored by the global routing stage
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  detailed_route -no_pin_access -output_drc $drc_report -verbose 1
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

  foreach {net kept} $hidden {
    $net clearSpecial
    foreach entry $kept {
      lassign $entry layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
}

# the shapes of a routed wire: segments with their extensions, the router's
# patches and the vias
proc wire_boxes {wire rule} {
  set boxes {}

  # the decoder gives a patch's corners only through reference arguments,
  # which Tcl can't pass, so they are read from the wire's raw words
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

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
      set width [layer_width $layer $rule]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      set width [layer_width $layer $rule]
      if {[llength $previous] > 0} {
        lset previous 2 [expr {$width / 2}]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      lassign $patch dx0 dy0 dx1 dy1
      lassign $previous x y
      lappend boxes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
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
        if {$y == $y_from && $x != $x_from} {
          lassign [expr {$x < $x_from ? [list $x $extension $x_from $extension_from] : [list $x_from $extension_from $x $extension]}] low low_ext high high_ext
          lappend boxes [list $layer [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
        } elseif {$x == $x_from && $y != $y_from} {
          lassign [expr {$y < $y_from ? [list $y $extension $y_from $extension_from] : [list $y_from $extension_from $y $extension]}] low low_ext high high_ext
          lappend boxes [list $layer [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
        }
      }
      set previous [list $x $y $extension]
    }
  }
  return $boxes
}

proc wire_vias {wire} {
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend vias [$decoder getTechVia] {*}$point
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend vias [$decoder getVia] {*}$point
    }
  }
  return $vias
}

proc layer_width {layer rule} {
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    return [[$rule getLayerRule $layer] getWidth]
  }
  return [$layer getWidth]
}

# The router routes a net with a non-default rule again at every call, so
# the routed trunks are held as special wiring while the signal nets are
# routed. Their Metal4 and Metal5 wires are held wider by the rule's extra
# spacing, which keeps the signal wires at double spacing from them. Their
# pins are disconnected meanwhile, since the router crashes writing access
# points for pins of special nets. The router must not have been called
# before in the session.
proc hold_trunks {trunks} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  foreach name {Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grow($name) [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
  }
  set held {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "clock trunk [$net getName] is not routed"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box [wire_boxes $wire [$net getNonDefaultRule]] {
      lassign $box layer x0 y0 x1 y1
      if {[info exists grow([$layer getName])]} {
        set extra $grow([$layer getName])
        set x0 [expr {$x0 - $extra}]
        set y0 [expr {$y0 - $extra}]
        set x1 [expr {$x1 + $extra}]
        set y1 [expr {$y1 + $extra}]
      }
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

proc release_trunks {held} {
  foreach {net wire swire pins} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach iterm $pins {
      $iterm connect $net
    }
  }
}

# A via stack on a pin off the Metal4 track lands beside the double-width
# wire, and the two leave a notch that the router's own pass lets through.
# Each notch the checker reports between shapes of one trunk is filled. Where
# such shapes meet at a corner with less than the layer's width in common,
# the checker reports it as NS Metal (run release-9), which the same fill
# closes; the next round's check shows that it did.
proc fill_trunk_notches {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set filled 0
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer_name]} {
      if {$type ni {"Metal Spacing" "NS Metal"} || ![regexp {^net:(\S+)$} [string trim $sources] -> net_name]} {
        error "route_trunks: $type at ($x0, $y0) on $layer_name between $sources is not a notch of one trunk"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $net_name]]
      }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "route_trunks: no routed net $net_name"
      }
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]

      # the fill is at least the layer's width either way, which overlaps
      # the shapes beside the notch and leaves no sliver
      set width [$layer getWidth]
      if {$x1 - $x0 < $width} {
        set x0 [expr {($x0 + $x1 - $width) / 10 * 5}]
        set x1 [expr {$x0 + $width}]
      }
      if {$y1 - $y0 < $width} {
        set y0 [expr {($y0 + $y1 - $width) / 10 * 5}]
        set y1 [expr {$y0 + $width}]
      }
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x0 $y0
      $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
      $encoder end
      incr filled
    } elseif {[string trim $line] ne ""} {
      error "route_trunks: unread line in $report: $line"
    }
  }
  return $filled
}
