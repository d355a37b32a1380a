source flow/kit.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
proc read_corner {corner} {
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $views $corner] cell_view sram_view
  read_liberty $::cell_dir/lib/$cell_view.lib
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_$sram_view.lib
  }
  read_db $::database
  read_spef $::views_dir/dockage_wto_$corner.spef
}

# Arcs as write_timing_model defines them, at the ideal edge of one clock at a
# time: setup is arrival minus clock latency plus the setup time, hold is
# latency minus arrival plus the hold time, and clock-to-output is the
# arrival at the port. Keys are {port clock kind edge}; an output's value is a
# list over the loads.
proc measure_arcs {loads spef} {
  set clocks {core_clk hclk aud_clk}
  set inputs [lmap port [all_inputs] {expr {[get_name $port] in $clocks ? [continue] : $port}}]
  set outputs [all_outputs]
  set arcs {}
  foreach clock $clocks {
    set_input_delay 0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach {side kind} {max setup min hold} {
          # every endpoint counts, since the path of least slack need not be
          # the most demanding arc where required times differ (path delays)
          set value {}
          foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$end is_check] && ![$end is_path_delay]} {
              continue
            }
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {$kind eq "setup"} {
              set this [expr {$arrival - $latency + [$end margin]}]
            } else {
              set this [expr {$latency - $arrival + [$end margin]}]
            }
            if {$value eq "" || $this > $value} {
              set value $this
            }
          }
          if {$value ne ""} {
            dict set arcs [list [get_name $port] $clock $kind $edge] [sta::time_sta_ui $value]
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }

  # Clock to output, one load at a time on every output. OpenSTA keeps the
  # reduced parasitics of the output nets after set_load, which left the
  # arrivals depending on the loads set before, so the parasitics are read
  # again for each load.
  foreach load $loads {
    set_load $load $outputs
    read_spef $spef
    foreach clock $clocks {
      set_output_delay 0.0 -clock $clock $outputs
      foreach port $outputs {
        foreach edge {rise fall} {
          foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] > 0} {
              set arrival [tcl::mathfunc::$side {*}[lmap end $ends {sta::time_sta_ui [$end data_arrival_time]}]]
              dict lappend arcs [list [get_name $port] $clock "output $side" $edge] $arrival
            }
          }
        }
      }
      unset_output_delay -clock $clock $outputs
    }
  }
  dict for {key values} $arcs {
    if {[string match "output *" [lindex $key 2]] && [llength $values] != [llength $loads]} {
      error "[join $key] has an arrival at [llength $values] of [llength $loads] loads"
    }
  }

  # insertion delay over the clock pins of registers and SRAMs, clock gates left out
  foreach clock $clocks {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match *lgcp* [[[$pin instance] cell] name]]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == 0} {
      error "$clock reaches no register"
    }
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
      set early [tcl::mathfunc::min {*}[lmap pin $sinks {get_property $pin arrival_min_$edge}]]
      set late [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_$edge}]]
      dict set arcs [list $clock $clock "clock min" $edge] [expr {$early - $edge_time}]
      dict set arcs [list $clock $clock "clock max" $edge] [expr {$late - $edge_time}]
    }
  }
  return $arcs
}

# the tables of a model as write_timing_model writes it, keyed as above
proc read_model {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set kinds {
    setup_rising {setup rise_constraint fall_constraint}
    hold_rising {hold rise_constraint fall_constraint}
    rising_edge {output cell_rise cell_fall}
    min_clock_tree_path {{clock min} cell_rise cell_fall}
    max_clock_tree_path {{clock max} cell_rise cell_fall}
  }
  set arcs {}
  set port {}
  set kind {}
  set table {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> port]} {
      set clock $port
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set clock $port
      set kind {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> type]} {
      if {![dict exists $kinds $type]} {
        error "$path: timing type $type of $port is not modelled"
      }
      lassign [dict get $kinds $type] kind rise fall
      set edges [list $rise rise $fall fall]
    } elseif {[regexp {^\s*([a-z_]+)\([a-z_0-9]+\) \{} $line -> table_kind]} {
      set table {}
      if {$kind ne "" && [dict exists $edges $table_kind]} {
        set table [list $port $clock $kind [dict get $edges $table_kind]]
      }
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      dict set arcs $table [lmap value [split $values ,] {string trim $value}]
      set table {}
    }
  }
  if {[dict size $arcs] == 0} {
    error "$path: no timing arcs"
  }
  return [dict create lines $lines arcs $arcs]
}

# worst difference by kind between the model's arcs and a measurement, with its arc
proc compare_nominal {frame measured} {
  set worst {}
  dict for {key values} [dict get $frame arcs] {
    lassign $key port clock kind edge
    if {$kind eq "output"} {
      continue
    }
    if {![dict exists $measured $key]} {
      error "no measured arc for [join $key]"
    }
    set group [lindex $kind 0]
    foreach value $values other [dict get $measured $key] {
      set difference [expr {abs($value - $other)}]
      if {![dict exists $worst $group] || $difference > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $difference [format "%s %s %s %s, model %.5f, measured %.5f" {*}$key $value $other]]
      }
    }
  }
  return $worst
}

# The model with the derated tables in the frame of write_timing_model's. Both
# sides hold the same setup, hold and clock-tree arcs; the clock-to-output
# tables are the latest arrivals for the late side and the earliest for the
# early one, on a load axis of their own.
proc write_model {frame measured library side corner path} {
  set output_kind [dict get {early {output min} late {output max}} $side]
  set used {}
  set text {}
  set table {}
  set port {}
  set direction {}
  set kind {}
  foreach line [dict get $frame lines] {
    if {$table ne ""} {
      if {[regexp {^\s*\}} $line]} {
        set table {}
      }
      continue
    }
    if {[regexp {^library \(} $line]} {
      lappend text "library ($library) \{"
      continue
    }
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent] && ![dict exists $used template]} {
      lappend text "${indent}lu_table_template(port_load) \{" \
        "$indent  variable_1 : total_output_net_capacitance;" \
        "$indent  index_1(\"[join $::model_loads {, }]\");" \
        "$indent\}"
      dict set used template 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> port]} {
      set clock $port
      set direction {}
    } elseif {[regexp {^\s*direction : ([a-z]+);} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
      # the tables are indexed by the load outside the block and already hold
      # the block's own net, which the chip's timer would otherwise add to the load
      lappend text "${indent}capacitance : 0.0000;"
      continue
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set clock $port
      set kind {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> type]} {
      set kind [dict get {setup_rising setup hold_rising hold rising_edge output
                          min_clock_tree_path {clock min} max_clock_tree_path {clock max}} $type]
    } elseif {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> indent table_kind]} {
      set edge [expr {$table_kind in {rise_constraint cell_rise} ? "rise" : "fall"}]
      set key [list $port $clock [expr {$kind eq "output" ? $output_kind : $kind}] $edge]
      if {![dict exists $measured $key]} {
        error "no derated arc for [join $key]"
      }
      dict set used $key 1
      set values [join [lmap value [dict get $measured $key] {format %.5f $value}] ", "]
      if {$kind eq "output"} {
        lappend text "$indent$table_kind\(port_load\) \{" \
          "$indent  index_1(\"[join $::model_loads {, }]\");" \
          "$indent  values(\"$values\");" \
          "$indent\}"
      } else {
        lappend text "$indent$table_kind\(scalar\) \{" "$indent  values(\"$values\");" "$indent\}"
      }
      set table $key
      continue
    }
    lappend text $line
  }
  if {![dict exists $used template]} {
    error "no table template in the frame of $library"
  }

  # a measured arc that write_timing_model left out would be lost
  dict for {key value} $measured {
    if {[lindex $key 2] in {{output min} {output max}} && [lindex $key 2] ne $output_kind} {
      continue
    }
    if {![dict exists $used $key]} {
      error "$library lacks the measured arc [join $key]"
    }
  }
  set stream [open $path w]
  puts -nonewline $stream [supply_pins [join $text \n] $corner]
  close $stream
}

# write_timing_model gives the supply pins as signal inputs, which a chip
# netlist leaves open, so they are rewritten as pg_pins
proc supply_pins {text corner} {
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
    }
  }
  set voltage [dict get {slow 1.08 fast 1.32} $corner]
  set map {}
  dict for {name type} $supplies {
    set pin "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    set pg "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[string first $pin $text] < 0} {
      error "no supply pin $name in the model"
    }
    set text [string map [list $pin $pg] $text]
    append map "  voltage_map($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
  }
  set units "  voltage_unit                   : \"1v\";\n"
  if {[string first $units $text] < 0} {
    error "no voltage unit in the model"
  }
  return [string map [list $units "$units$map"] $text]
}

switch $view {
  abstract {
    read_db $database
    foreach port {core_clk hclk aud_clk} {
      [[ord::get_db_block] findBTerm $port] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/dockage_wto.lef
    write_verilog $views_dir/dockage_wto.v
  }
  spef {
    # the kit's rules are nominal, so capacitance is scaled by 1.12 for the
    # slow corner and 0.88 for the fast one, as sign-off extracts it
    set corner $::env(CORNER)
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $views_dir/dockage_wto_$corner.spef
  }
  sdc {
    set mode $::env(MODE)
    read_corner slow
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views_dir/[dict get {func dockage_wto.sdc shift dockage_wto_shift.sdc} $mode]
  }
  edges {
    # the edges that the sign-off drivers give at the input pins, as input
    # transitions, so that the models can be measured from the pins
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_corner $corner
    read_sdc $views_dir/[dict get {func dockage_wto.sdc shift dockage_wto_shift.sdc} $mode]
    set lines {}
    foreach port [all_inputs] {
      set pin [sta::get_port_pin $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend lines [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" \
                           $edge $side [get_property $pin slew_${side}_$edge] [get_name $port]]
        }
      }
    }
    file mkdir $build_dir/models
    set stream [open $build_dir/models/dockage_wto_${mode}_${corner}_edges.sdc w]
    puts $stream [join $lines \n]
    close $stream
  }
  liberty {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set name dockage_wto_${mode}_$corner
    set work_dir $build_dir/models
    file mkdir $work_dir
    read_corner $corner

    # The model's constraints leave out the port delays, which OpenSTA can't
    # unset once they have a reference pin, and the port drivers, which
    # write_timing_model would count into every arc.
    set stream [open $views_dir/[dict get {func dockage_wto.sdc shift dockage_wto_shift.sdc} $mode]]
    set commands [split [string map [list "\\\n" " "] [read $stream]] \n]
    close $stream
    set kept [lsearch -all -inline -not -regexp $commands {^set_(input_delay|output_delay|driving_cell) }]
    if {[llength $kept] == [llength $commands]} {
      error "no port delays in the $mode constraints"
    }
    set model_sdc $work_dir/${name}.sdc
    set stream [open $model_sdc w]
    puts $stream [join $kept \n]
    close $stream
    read_sdc $model_sdc
    if {[lsearch -regexp $kept {^set_timing_derate -cell_delay -late }] < 0} {
      error "the $mode constraints lack the derate"
    }

    # write_timing_model sets the derate aside, so its model serves as the
    # frame of pins and tables and as the reference for the nominal arcs
    set nominal $work_dir/${name}_nominal.lib
    write_timing_model -library_name ${name}_nominal -cell_name dockage_wto $nominal
    set frame [read_model $nominal]

    # the measurement below must reproduce write_timing_model's constraint and
    # clock-tree arcs without the derate; its clock-to-output tables come from
    # the last cell's own table and are not a reference
    set spef $views_dir/dockage_wto_$corner.spef
    unset_timing_derate
    set reference [measure_arcs {} $spef]
    set worst [compare_nominal $frame $reference]
    set nominal_tolerance 0.002
    dict for {kind found} $worst {
      lassign $found difference arc
      puts [format "nominal against write_timing_model: %s within %.4f ns (%s)" $kind $difference $arc]
      if {$difference > $nominal_tolerance} {
        error "the measurement differs from write_timing_model by [format %.4f $difference] ns in $kind arcs"
      }
    }

    # Derated arcs, measured from the pins with the edges that the sign-off
    # drivers give there. The load axis holds the constraints' 10 and 20 fF,
    # so the chip's timer reads the ports' own loads without interpolating.
    foreach command [lsearch -all -inline -regexp $kept {^set_timing_derate }] {
      eval $command
    }
    read_sdc $work_dir/${name}_edges.sdc
    set model_loads {0.001 0.005 0.010 0.020 0.040 0.080 0.160 0.300}
    set derated [measure_arcs $model_loads $spef]

    foreach side {early late} {
      set model $views_dir/${name}_$side.lib
      write_model $frame $derated ${name}_$side $side $corner $model
      puts "model $model written"
    }
  }
  default {
    error "unknown view $view"
  }
}
