source flow/kit.tcl

set database $build_dir/place/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
read_kit_liberty
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$die_width == 4 * $die_height} {
  pass [format "die %.3f x %.3f um, exactly 4:1" [microns $die_width] [microns $die_height]]
} else {
  fail [format "die %.3f x %.3f um is not 4:1" [microns $die_width] [microns $die_height]]
}
set ring_space [expr {min($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1)}]
if {$ring_space >= 20 * $dbu} {
  pass [format "core %.3f um or more inside the die" [microns $ring_space]]
} else {
  fail [format "core only %.3f um inside the die, the ring needs 20" [microns $ring_space]]
}

# utilization: cells and macros over the core, without fill and decap
set cell_area 0.0
set macro_area 0.0
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "     utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {[info exists ::env(UTILIZATION_TARGET)]} {
  if {abs($utilization - $::env(UTILIZATION_TARGET)) <= 0.5} {
    pass "utilization within 0.5 points of $::env(UTILIZATION_TARGET) %"
  } else {
    fail "utilization is not within 0.5 points of $::env(UTILIZATION_TARGET) %"
  }
}

# macros: rows, order, orientation, grid, gaps, keep-outs
set north_names {u_table_e0 u_table_e1 u_table_o0 u_table_o1}
set south_names {u_param_lo u_phase u_param_hi u_delay}
foreach name [concat $north_names $south_names] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name found [llength $found] times"
    continue
  }
  set macro($name) [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 8} {
  fail "$macro_count macros where 8 are expected"
}

proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

set keepouts {}
foreach {row names edge facing} [list north $north_names $core_y1 south south $south_names $core_y0 north] {
  set previous {}
  foreach name $names {
    if {![info exists macro($name)]} {
      continue
    }
    set inst $macro($name)
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set where [format "%s at (%.2f, %.2f) %s" $name [microns $x0] [microns $y0] [$inst getOrient]]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail "$where is not fixed"
    }
    if {$x0 % 5 != 0 || $y0 % 5 != 0} {
      fail "$where is off the 0.005 um grid"
    }
    if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
      fail "$where is not inside the core"
    }
    set flush [expr {$row eq "north" ? $y1 == $edge : $y0 == $edge}]
    set side [pin_side $inst]
    if {$flush && $side eq $facing} {
      pass "$where, $row row, flush, pins face $facing"
    } else {
      fail "$where: $row row needs it flush with the core edge and its pins facing $facing (pins face $side)"
    }
    if {$previous ne ""} {
      set left [box_of [$previous getBBox]]
      set gap [expr {$x0 - [lindex $left 2]}]
      if {$gap < 0} {
        fail "$name is not east of [$previous getName]"
      } elseif {$gap > 0 && $gap < 40 * $dbu} {
        set gap_box [list [lindex $left 2] [expr {max($y0, [lindex $left 1])}] $x0 [expr {min($y1, [lindex $left 3])}]]
        set closed 0
        foreach blockage [$block getBlockages] {
          set covered [box_of [$blockage getBBox]]
          if {![$blockage isSoft] && [lindex $covered 0] <= [lindex $gap_box 0] && [lindex $covered 2] >= [lindex $gap_box 2]
              && [lindex $covered 1] <= [lindex $gap_box 1] && [lindex $covered 3] >= [lindex $gap_box 3]} {
            set closed 1
          }
        }
        if {$closed} {
          pass [format "gap of %.2f um west of %s closed by a blockage" [microns $gap] $name]
        } else {
          fail [format "gap of %.2f um west of %s is under 40 um and open" [microns $gap] $name]
        }
      }
    }
    set previous $inst
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "$name has no keep-out"
      continue
    }
    set keep [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    if {[tcl::mathfunc::min {*}$keep] < 5 * $dbu} {
      fail "$name keep-out under 5 um"
    }
    lappend keepouts $name [list [expr {$x0 - [lindex $keep 0]}] [expr {$y0 - [lindex $keep 1]}] \
      [expr {$x1 + [lindex $keep 2]}] [expr {$y1 + [lindex $keep 3]}]]
  }
}
set intruders 0
foreach {name keepout} $keepouts {
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} {
      fail "row [$row getName] enters the keep-out of $name"
    }
  }
  foreach inst $cells {
    if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders == 0 && [llength $keepouts] == 16} {
  pass "keep-outs around all macros, free of rows and cells"
}

# pins: west and east edges only, Metal2 to Metal5
set allowed {Metal2 Metal3 Metal4 Metal5}
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pin_count
  set edge [expr {[string match aud_* $name] && $name ne "aud_rst_n" ? "east" : "west"}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$bpin getPlacementStatus]] < 0} {
      fail "pin $name is not placed"
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    incr pin_faults
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    lassign [box_of $box] x0 y0 x1 y1
    set on_west [expr {$x0 == $die_x0}]
    set on_east [expr {$x1 == $die_x1}]
    set on_long [expr {$y0 == $die_y0 || $y1 == $die_y1}]
    if {[lsearch -exact $allowed $layer] < 0} {
      fail "pin $name on $layer"
      incr pin_faults
    }
    if {$on_long || !($edge eq "west" ? $on_west : $on_east)} {
      fail [format "pin %s at (%.2f, %.2f) is not on the %s edge alone" $name [microns $x0] [microns $y0] $edge]
      incr pin_faults
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_count signal pins on the west and east edges, on Metal2 to Metal5"
}

# routing layers and the grid
set tech [[ord::get_db] getTech]
set top [$block getMaxRoutingLayer]
set bottom [$block getMinRoutingLayer]
if {$top > 0 && [[$tech findRoutingLayer $top] getName] eq "Metal5" && $bottom > 0} {
  pass "signal routing on [[$tech findRoutingLayer $bottom] getName] to Metal5"
} else {
  fail "the database does not hold signal routing to Metal5 at most"
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
if {$top_metal2 == 0} {
  pass "no TopMetal2 in the grid"
} else {
  fail "$top_metal2 grid shapes on TopMetal2"
}

# scan chains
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

# the D source of a flop, through repeaters
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return [list tie {}]
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    if {![is_repeater [$inst getMaster]]} {
      return [list logic {}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {}]
}

# scan inputs and ports reached from a net through repeaters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[is_repeater [$inst getMaster]]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL"} {
    lappend scan_flops $inst
    if {[$scd getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops without scan"
}

# scan enable reaches every scan flop and clock gate
set enable_net [[$block findBTerm scan_en] getNet]
set enable_nets [list $enable_net]
set frontier [list $enable_net]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL" && [lsearch -exact $enable_nets $out] < 0} {
        lappend enable_nets $out
        lappend frontier $out
      }
    }
  }
}
set enable_faults 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [lsearch -exact $enable_nets [$sce getNet]] < 0} {
    incr enable_faults
  }
}
if {$enable_faults == 0} {
  pass "scan_en reaches every scan flop and clock gate"
} else {
  fail "$enable_faults scan flops or clock gates not on scan_en"
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk hclk aud_clk}
set placed [expr {$placed_cells == [llength $cells]}]
if {$stitched == 0 && !$placed} {
  puts "     scan chains not stitched yet ([llength $scan_flops] scan flops)"
} else {
  set reset_ports {}
  foreach bterm [$block getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend reset_ports [$bterm getName]
        break
      }
    }
  }
  set lengths {}
  foreach clock $chain_clocks {
    set port [llength $lengths]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set chain {}
    set ended 0
    while {1} {
      lassign [scan_loads $net] flops ports
      if {[llength $flops] == 0 && $ports eq [list "scan_out\[$port\]"]} {
        set ended 1
        break
      }
      if {[llength $flops] != 1 || [llength $ports] > 0} {
        fail "chain $port branches or breaks after [llength $chain] flops"
        break
      }
      set flop [lindex $flops 0]
      if {[info exists in_chain($flop)]} {
        fail "chain $port meets [$flop getName] again"
        break
      }
      set in_chain($flop) $port
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "chain $port stops at [$flop getName]"
        break
      }
    }
    lappend lengths [llength $chain]
    if {!$ended} {
      continue
    }
    set strangers 0
    foreach flop $chain {
      if {[clock_domain $flop] ne $clock} {
        incr strangers
      }
    }
    lassign [data_source [lindex $chain end]] kind source
    set last_first [expr {($kind eq "flop" && [clock_domain $source] ne $clock)
      || ($kind eq "port" && [lsearch -exact $reset_ports $source] >= 0) || $kind eq "tie"}]
    if {$strangers > 0} {
      fail "chain $port has $strangers flops outside $clock"
    } elseif {[llength $chain] > 625} {
      fail "chain $port holds [llength $chain] flops, over about 600"
    } elseif {$last_first} {
      fail "chain $port ends on a synchronizer's first stage"
    } elseif {[llength $chain] > 0 && [string match spare_* [[lindex $chain end] getName]]} {
      fail "chain $port ends on spare flop [[lindex $chain end] getName]"
    } else {
      pass "chain $port: [llength $chain] flops, all in $clock"
    }
  }
  set missing [expr {[llength $scan_flops] - [array size in_chain]}]
  if {$missing == 0} {
    pass "every one of [llength $scan_flops] scan flops is in a chain"
  } else {
    fail "$missing scan flops in no chain"
  }
}

# spare cells: complete groups, gates tied with open outputs, each flop a
# scan flop of its domain holding its own state, and every channel point
# within reach of a group
# groups are laid out for 150 um; legalisation moves them by a few microns
set spare_reach 160.0
set spare_gates {
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  mux sg13g2_mux2_1 buf sg13g2_buf_1 low sg13g2_tielo high sg13g2_tiehi
}
# repair may size a spare flop for the chain wire that it drives
set spare_flop_masters {^sg13g2_sdfrbpq_[0-9]+$}
set domain_resets {core_clk core_reset_n hclk hclk_reset_n aud_clk aud_reset_n}
array unset spare
array unset spare_flops
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9_]+)$} [$inst getName] -> group role]} {
    set spare_groups($group) 1
    if {[string match flop* $role]} {
      lappend spare_flops($group) $role $inst
    } else {
      set spare($group,$role) $inst
    }
  }
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# the net behind buffers that drives a pin
proc source_net {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set spare_faults 0
set spare_centres {}
set all_spare_flops {}
foreach group [lsort [array names spare_groups]] {
  set complete 1
  foreach {role master} $spare_gates {
    if {![info exists spare($group,$role)] || [[$spare($group,$role) getMaster] getName] ne $master} {
      fail "spare group $group has no $master as $role"
      incr spare_faults
      set complete 0
    }
  }
  if {![info exists spare_flops($group)]} {
    fail "spare group $group has no flop"
    incr spare_faults
    set complete 0
  }
  if {!$complete} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [concat [lmap {role master} $spare_gates {set spare($group,$role)}] [dict values $spare_flops($group)]] {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  foreach {role master} $spare_gates {
    set inst $spare($group,$role)
    if {[lsearch -exact {low high} $role] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} {
        fail "spare input [$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell"
        incr spare_faults
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        fail "spare output [$inst getName]/[[$iterm getMTerm] getName] drives a load"
        incr spare_faults
      }
    }
    if {![$inst isDoNotTouch]} {
      fail "spare gate [$inst getName] is not dont_touch"
      incr spare_faults
    }
  }
  lappend spare_centres [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]

  # A channel group's flop (role flop) takes the domain around it and its
  # reset from the tie-high. An end group's flops (role flop_CLOCK) are one
  # for each domain, each clocked, reset and chained in its own domain.
  foreach {role flop} $spare_flops($group) {
    set name [$flop getName]
    set domain [clock_domain $flop]
    if {![regexp $spare_flop_masters [[$flop getMaster] getName]]} {
      fail "spare flop $name is a [[$flop getMaster] getName], not a sg13g2_sdfrbpq scan flop"
      incr spare_faults
      continue
    }
    if {$domain eq "none"} {
      fail "spare flop $name is clocked from no clock port"
      incr spare_faults
    }
    if {[$flop isDoNotTouch]} {
      fail "spare flop $name is dont_touch, which stops the tree builder"
      incr spare_faults
    }
    set state [[$flop findITerm Q] getNet]
    if {$state eq "NULL" || [[$flop findITerm D] getNet] ne $state} {
      fail "spare flop $name does not take D from its own Q"
      incr spare_faults
    }
    if {$role eq "flop"} {
      if {![tie_driven [[$flop findITerm RESET_B] getNet]]
          || [[[[driver_of [[$flop findITerm RESET_B] getNet]] getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        fail "spare flop $name has its reset on no tiehi cell"
        incr spare_faults
      }
    } elseif {[regexp {^flop_(.+)$} $role -> named] && [dict exists $domain_resets $named]} {
      if {$domain ne $named} {
        fail "spare flop $name is clocked from $domain, not $named"
        incr spare_faults
      }
      set reset [source_net [$flop findITerm RESET_B]]
      if {$reset eq "NULL" || [$reset getName] ne [dict get $domain_resets $named]} {
        fail "spare flop $name is reset from [expr {$reset eq "NULL" ? "no net" : [$reset getName]}], not [dict get $domain_resets $named]"
        incr spare_faults
      }
    } else {
      fail "spare flop $name names no clock domain"
      incr spare_faults
    }
    if {![info exists in_chain($flop)]} {
      fail "spare flop $name is on no chain"
      incr spare_faults
    } elseif {[lindex $chain_clocks $in_chain($flop)] ne $domain} {
      fail "spare flop $name of $domain is on chain $in_chain($flop)"
      incr spare_faults
    }
    set box [$flop getBBox]
    lappend all_spare_flops [list $domain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $name]
  }
}
if {[array size spare_groups] == 0} {
  fail "no spare cell groups"
} elseif {$spare_faults == 0} {
  pass "[array size spare_groups] spare groups complete, gates tied with open outputs, [llength $all_spare_flops] flops on own state, clock, reset and chain"
}

# Every register of the AHB slave, of the configuration unit's read return
# (engine_rdata, read_data, read_acknowledge) and of the output buffer has a
# spare flop of its own domain within the reach above, 150 um and the slack
# for legalisation.
set end_pattern {^(u_ahb\.|u_outbuf\.|u_config\.(engine_rdata|read_data|read_acknowledge)(_reg$|\\\[))}
set end_registers 0
set far_registers 0
set worst [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![regexp $end_pattern [$inst getName]]} {
    continue
  }
  incr end_registers
  set domain [clock_domain $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best 1e9
  foreach flop $all_spare_flops {
    lassign $flop spare_domain spare_x spare_y
    if {$spare_domain eq $domain} {
      set best [expr {min($best, hypot($spare_x - $x, $spare_y - $y))}]
    }
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $worst $unit] || $best > [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $best [$inst getName]]
  }
  if {$best > $spare_reach} {
    incr far_registers
    if {$far_registers <= 5} {
      if {$best < 1e9} {
        fail [format "register %s of %s at (%.1f, %.1f) is %.1f um from the nearest spare flop of %s, over %.0f um" \
          [$inst getName] $domain $x $y $best $domain $spare_reach]
      } else {
        fail [format "register %s of %s at (%.1f, %.1f) has no spare flop of %s" [$inst getName] $domain $x $y $domain]
      }
    }
  }
}
if {$end_registers == 0} {
  fail "no register of u_ahb, u_config or u_outbuf found"
} elseif {$far_registers == 0} {
  pass "$end_registers registers of u_ahb, the read return of u_config and u_outbuf within $spare_reach um of a spare flop of their domain"
  dict for {unit entry} $worst {
    puts [format "     %s: farthest %s at %.1f um" $unit [lindex $entry 1] [lindex $entry 0]]
  }
} else {
  fail "$far_registers of $end_registers registers of u_ahb, u_config and u_outbuf have no spare flop of their domain within $spare_reach um"
}

# the clock tree stage moves a register of hclk or aud_clk over 1 mm from its
# domain's centre, which must never be a spare flop
set moved_spares 0
foreach clock {hclk aud_clk} {
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]
        && [clock_domain $inst] eq $clock} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    fail "no register of $clock"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set spares 0
  foreach inst $members {
    if {[string match spare_* [$inst getName]]} {
      incr spares
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
      if {$distance > 1000} {
        fail [format "spare flop %s lies %.0f um from the centre of %s, where the clock tree stage moves it" [$inst getName] $distance $clock]
        incr moved_spares
      }
    }
  }
  if {$spares == 0} {
    fail "no spare flop of $clock"
    incr moved_spares
  }
}
if {$moved_spares == 0} {
  pass "spare flops of hclk and aud_clk within 1 mm of their domain's centre"
}

# reach over the channel between the table row and the south row
set channel_x0 {}
set channel_floors {}
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    continue
  }
  if {([$box yMin] + [$box yMax]) / 2.0 > $core_middle} {
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    if {$channel_x0 eq ""} {
      lassign [list [$box xMin] [$box xMax] $bottom] channel_x0 channel_x1 channel_top
    }
    set channel_x0 [expr {min($channel_x0, [$box xMin])}]
    set channel_x1 [expr {max($channel_x1, [$box xMax])}]
    set channel_top [expr {min($channel_top, $bottom)}]
  } else {
    lappend channel_floors [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}] \
      [expr {[$box yMax] + [$halo yMax]}]]
  }
}
if {$channel_x0 eq "" || [llength $spare_centres] == 0} {
  fail "no channel or no spare group to measure the reach"
} else {
  set farthest 0.0
  set farthest_at {}
  for {set x $channel_x0} {$x <= $channel_x1} {incr x [expr {10 * $dbu}]} {
    set floor $core_y0
    foreach keepout $channel_floors {
      lassign $keepout left right top
      if {$left <= $x && $right >= $x} {
        set floor [expr {max($floor, $top)}]
      }
    }
    for {set y $floor} {$y <= $channel_top} {incr y [expr {10 * $dbu}]} {
      set best 1e9
      foreach centre $spare_centres {
        set best [expr {min($best, hypot([microns $x] - [lindex $centre 0], [microns $y] - [lindex $centre 1]))}]
      }
      if {$best > $farthest} {
        set farthest $best
        set farthest_at [format "(%.1f, %.1f)" [microns $x] [microns $y]]
      }
    }
  }
  set channel [format "channel %.1f to %.1f um wide, up to %.1f um" [microns $channel_x0] [microns $channel_x1] [microns $channel_top]]
  if {$farthest <= $spare_reach} {
    pass [format "every point of the %s within %.1f um of a spare group" $channel $farthest]
  } else {
    fail [format "a point of the %s at %s is %.1f um from the nearest spare group, over %.0f" \
      $channel $farthest_at $farthest $spare_reach]
  }
}

# every mode's constraints carry the aging derate (1.05 x 1.06 late on cells)
set sdc_pattern constraints/*.sdc
if {[info exists ::env(CONSTRAINTS)]} {
  set sdc_pattern $::env(CONSTRAINTS)
}
set sdc_files {}
set all_sdc [glob -nocomplain $sdc_pattern]
foreach sdc $all_sdc {
  set sourced 0
  foreach other $all_sdc {
    set channel [open $other]
    if {[regexp "source\\s+\\S*[file tail $sdc]" [read $channel]]} {
      set sourced 1
    }
    close $channel
  }
  if {!$sourced} {
    lappend sdc_files $sdc
  }
}
if {[llength $sdc_files] == 0} {
  fail "no constraints to read at $sdc_pattern"
}
set ::clock_tree_built 0
foreach sdc $sdc_files {
  unset_timing_derate
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
    continue
  }
  set written [file join [file dirname $database] derate_check.sdc]
  write_sdc $written
  set late 0.0
  set channel [open $written]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_timing_derate\s.*-late\s.*?([0-9.]+)\s*$} $line -> value] && ![string match *-net_delay* $line]} {
      set late [expr {max($late, $value)}]
    }
  }
  close $channel
  file delete $written
  if {$late >= 1.05 * 1.06 - 1e-6} {
    pass "$sdc derates cells late by $late"
  } else {
    fail "$sdc has no late cell derate of 1.113 (found $late)"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0
