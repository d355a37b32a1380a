set block [ord::get_db_block]

# chains per clock domain, numbered as the scan ports
set chain_ports {core_clk {0 1 2 3 4 5 6 7} hclk {8} aud_clk {9}}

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
  error "clock of [$flop getName] does not lead to a port"
}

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
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      return [list tie {}]
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    if {![is_repeater $master]} {
      return [list logic {}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {}]
}

# flops and their domains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    set domain($inst) [clock_domain $inst]
  }
}

# asynchronous reset ports reach a flop's reset pin
set reset_ports {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_ports [$bterm getName]
      break
    }
  }
}

# a synchronizer's first stage samples another domain, a reset pin or a constant;
# its second stage follows it in the chain, so that no chain ends on a first stage
# and the first stage drives nothing else
foreach inst $scan_flops {
  lassign [data_source $inst] kind source
  set first 0
  if {$kind eq "flop" && $domain($source) ne $domain($inst)} {
    set first 1
  } elseif {$kind eq "port" && [lsearch -exact $reset_ports $source] >= 0} {
    set first 1
  } elseif {$kind eq "tie"} {
    set first 1
  }
  if {$first} {
    set first_stage($inst) 1
  }
}
foreach inst $scan_flops {
  lassign [data_source $inst] kind source
  if {$kind eq "flop" && [info exists first_stage($source)] && $domain($source) eq $domain($inst)} {
    lappend follower($source) $inst
  }
}
set units {}
foreach inst $scan_flops {
  if {[info exists first_stage($inst)] && [info exists follower($inst)] && [llength $follower($inst)] == 1} {
    set second [lindex $follower($inst) 0]
    if {![info exists grouped($second)] && ![info exists grouped($inst)]} {
      set grouped($inst) 1
      set grouped($second) 1
      lappend units [list $inst $second]
    }
  }
}
foreach inst $scan_flops {
  if {![info exists grouped($inst)]} {
    lappend units [list $inst]
  }
}

# chains by location: each takes a band of the domain's flops, out east along
# its upper half and back west along its lower half, so both ends are near the west pins
proc unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}

proc unit_y {unit} {
  return [lindex [[lindex $unit 0] getLocation] 1]
}

proc by_y {a b} {
  return [expr {[unit_y $a] - [unit_y $b]}]
}

proc by_x {a b} {
  return [expr {[unit_x $a] - [unit_x $b]}]
}

proc split_units {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach unit $units {
    lappend group $unit
    incr count [llength $unit]
    if {$part < $parts && $count >= $part * $total / double($parts)} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}

set chains {}
foreach {clock ports} $chain_ports {
  set domain_units {}
  foreach unit $units {
    if {$domain([lindex $unit 0]) eq $clock} {
      lappend domain_units $unit
    }
  }
  set bands [split_units [lsort -command by_y $domain_units] [llength $ports]]
  foreach port $ports band $bands {
    lassign [split_units $band 2] lower upper
    set order [concat [lsort -command by_x $upper] [lreverse [lsort -command by_x $lower]]]
    # the last unit that is neither a first stage without a single second
    # stage nor a spare flop ends the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && ([info exists first_stage([lindex $order $end end])]
        || [string match spare_* [[lindex $order $end end] getName]])} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    set flops {}
    foreach unit $order {
      lappend flops {*}$unit
    }
    lappend chains $port $clock $flops
  }
}
foreach inst $scan_flops {
  if {[lsearch -exact [dict keys $chain_ports] $domain($inst)] < 0} {
    error "flop [$inst getName] is clocked by $domain($inst), which has no chain"
  }
}

# wiring: scan_in -> SCD ... Q -> SCD ... Q -> buffer -> scan_out
set report [open $build_dir/place/scan_chains.rpt w]
foreach {port clock flops} $chains {
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${port}_[$inst getName]"]
      $q connect $net
    }
    set previous [$q getNet]
  }

  # the RTL ties scan_out low
  set out [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$out getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$port\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_${port}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  set last [lindex $flops end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $port $clock [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report
