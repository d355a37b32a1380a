# one path per group, so the worst of those
proc worst_slack {scene min_max args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc total_negative_slack {scene min_max} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
}

proc macro_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc design_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

proc on_macro {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc report_stage {stage} {
  set report [open $::build_dir/$stage/figures.rpt w]
  foreach scene {slow fast} {
    foreach min_max {max min} {
      puts $report [format "%-6s %-5s worst %8.3f ns  total %10.3f ns" $scene \
        [expr {$min_max eq "max" ? "setup" : "hold"}] \
        [worst_slack $scene $min_max] [total_negative_slack $scene $min_max]]
    }
  }

  # skew over the registers of each clock, and with the SRAM clock pins
  puts $report ""
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[on_macro $pin]} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    set registers [lsort -real $registers]
    set all [lsort -real [concat $registers $macros]]
    puts $report [format "%-9s registers %6.3f to %6.3f ns, skew %6.3f ns; with SRAMs %6.3f to %6.3f ns, skew %6.3f ns" \
      $name [lindex $registers 0] [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}] \
      [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  }
  set worst 0.0
  set worst_pin ""
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "clock slew worst %.3f ns at %s" $worst $worst_pin]
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {![on_macro $pin] && [set slew [get_property $pin slew_max]] > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "register clock pin slew worst %.3f ns at %s" $worst $worst_pin]

  # read capture and inputs of every SRAM
  puts $report ""
  puts $report [format "%-22s %8s %8s %8s %8s %8s" macro clock_ns read_ns input_ns hold_slow hold_fast]
  foreach name [macro_names] {
    set read [worst_slack slow max -through [get_pins $name/*_DOUT*]]
    set input [worst_slack slow max -to [get_pins $name/*]]
    set hold_slow [worst_slack slow min -to [get_pins $name/*]]
    set hold_fast [worst_slack fast min -to [get_pins $name/*]]
    set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts $report [format "%-22s %8.3f %8.3f %8.3f %8.3f %8.3f" $name $clock $read $input $hold_slow $hold_fast]
  }

  puts $report ""
  puts $report [format "utilization %.2f %% (cells and macros over the core, no fill)" [design_utilization]]
  close $report

  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/$stage/electrical.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $::build_dir/$stage/setup_paths.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $::build_dir/$stage/hold_paths.rpt
}

# Parasitics as sign-off extracts them: the kit's rules, the technology LEF's
# via resistances (the platform's setRC lowers them in the database), and the
# rules' capacitance spread of 12% either way at the slow and fast corners.
proc kit_cut_resistances {} {
  set file [open $::cell_dir/lef/sg13g2_tech.lef]
  set found {}
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
      lappend found $layer $ohms
      set cut 0
    }
  }
  close $file
  return $found
}

proc read_extracted_parasitics {stage} {
  foreach {layer ohms} [kit_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 nominal
    set ::extraction_corner nominal
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $::build_dir/$stage/nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::build_dir/$stage/$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $spef
  }
}

# every clock net above the leaves: its rule, and its routed length and
# narrowest wire on each layer
proc report_clock_trunks {stage} {
  set report [open $::build_dir/$stage/clock_trunks.rpt w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "%-48s %-12s %10s %10s %10s %8s" net rule Metal4_um Metal5_um lower_um width_um]
  set nets 0
  set missing 0
  set narrow 0
  array set total {Metal4 0.0 Metal5 0.0 lower 0.0}
  foreach net [sta::find_all_clk_nets] {
    set sinks [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input && is_register_clock"]
    if {[llength $sinks] > 0} {
      continue
    }
    incr nets
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {$rule eq "NULL"} {
      incr missing
    }
    array set length {Metal4 0.0 Metal5 0.0 lower 0.0}
    set width 1e9
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path [odb::dbWirePath]
      set piece [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [$piece cget -shape]
          set layer [$shape getTechLayer]
          if {[$shape isVia] || $layer eq "NULL"} {
            continue
          }
          set name [$layer getName]
          set long [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
          if {$name in {Metal4 Metal5}} {
            set length($name) [expr {$length($name) + $long}]
            set width [expr {min($width, double(min([$shape getDX], [$shape getDY])) / $dbu)}]
          } else {
            set length(lower) [expr {$length(lower) + $long}]
          }
        }
      }
    }
    foreach key {Metal4 Metal5 lower} {
      set total($key) [expr {$total($key) + $length($key)}]
    }
    if {$width < 0.4} {
      incr narrow
    }
    puts $report [format "%-48s %-12s %10.1f %10.1f %10.1f %8s" [$net getName] $rule_name \
      $length(Metal4) $length(Metal5) $length(lower) [expr {$width < 1e9 ? [format %.2f $width] : "-"}]]
  }
  puts $report ""
  puts $report [format "%d clock nets above the leaves, %d without the double rule, %d with a Metal4 or Metal5 wire under 0.4 um" \
    $nets $missing $narrow]
  puts $report [format "routed on Metal4 %.0f um, Metal5 %.0f um, below Metal4 %.0f um (pin access)" \
    $total(Metal4) $total(Metal5) $total(lower)]
  close $report
}
