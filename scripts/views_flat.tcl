set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set output $::env(OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set clocks {core_clk hclk aud_clk}

# The mode's view without its port delays and drivers, as the models were
# written: every port is then launched or captured at the ideal edge of one
# clock at a time, from the pin, with the transition that the driver gave
# there (EDGES). Port delays with a reference pin can't be unset in OpenSTA,
# so they are left out of the file instead.
set sdc $views_dir/[dict get {func dockage_wto.sdc shift dockage_wto_shift.sdc} $mode]
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
set dropped 0
foreach command [split $text \n] {
  if {[regexp {^set_(input_delay|output_delay|driving_cell) } $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
}
if {$dropped == 0} {
  error "no port delays found in $sdc"
}
if {[lsearch -regexp $kept {^set_timing_derate -cell_delay -late }] < 0} {
  error "no late cell derate in $sdc"
}

# CHIP=1 times the mode's early and late models of the corner as a chip
# would: an instance of the block in a top of its own, the early model read
# for the earliest arrivals and the late one for the latest, the block left
# out of the derate, since its models carry it, and the ports' loads
set chip [expr {[info exists ::env(CHIP)] && $::env(CHIP)}]
if {$chip} {
  read_liberty -min $views_dir/dockage_wto_${mode}_${corner}_early.lib
  read_liberty -max $views_dir/dockage_wto_${mode}_${corner}_late.lib
  set cell [[sta::find_liberty dockage_wto_${mode}_${corner}_late] find_liberty_cell dockage_wto]
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set range {}
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[([0-9]+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set top [file rootname $output].v
  set stream [open $top w]
  puts $stream "module dockage_wto_chip ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  dockage_wto u_block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design dockage_wto_chip
  set kept [lsearch -all -inline -regexp $kept {^(create_clock|set_propagated_clock|set_timing_derate|set_load) }]
} else {
  lassign [dict get $views $corner] cell_view sram_view
  read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
  }
  read_verilog $views_dir/dockage_wto.v
  link_design dockage_wto
  read_spef $views_dir/dockage_wto_$corner.spef
}
set flat_sdc [file rootname $output].sdc
set stream [open $flat_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $flat_sdc
read_sdc $::env(EDGES)
if {$chip} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# NOMINAL=1 times without the derate, to see how much of a difference it is
if {[info exists ::env(NOMINAL)] && $::env(NOMINAL)} {
  unset_timing_derate
}

set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set stream [open $output w]
foreach port [concat [get_ports $clocks] $inputs $outputs] {
  puts $stream "port [get_name $port] [get_property $port direction]"
}

# Each record is a port, a clock, a kind, an edge of the port's data and a
# value in ns. setup is arrival minus clock latency plus the register's setup
# time, hold is clock latency minus arrival plus hold time, both as
# write_timing_model defines its constraint arcs, without uncertainty.
set endpoint_limit 100000
foreach clock $clocks {
  set_input_delay 0.0 -clock $clock $inputs
  set_output_delay 0.0 -clock $clock $outputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        # The worst path to every endpoint that the port reaches, since the
        # path of least slack need not be the most demanding arc where the
        # endpoints' required times differ (path delays, recovery).
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                    -group_path_count $::endpoint_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst {}
        foreach end $ends {
          if {![$end is_check] && ![$end is_path_delay]} {
            continue
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {$kind eq "setup"} {
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set value [expr {$latency - $arrival + $margin}]
          }
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [$end pin]] [expr {[$end is_path_delay] ? "path_delay" : "check"}]]
          }
        }
        if {$worst ne ""} {
          lassign $worst value endpoint type
          puts $stream [format "input %s %s %s %s %.5f %s %s" [get_name $port] $clock $kind $edge [sta::time_sta_ui $value] $endpoint $type]
        }
      }
    }
  }

  # clock to output: arrival at the port, with the view's load, from the clock's edge
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
        set arrivals [lmap end $ends {sta::time_sta_ui [$end data_arrival_time]}]
        if {[llength $arrivals] > 0} {
          set arrival [tcl::mathfunc::$side {*}$arrivals]
          puts $stream [format "output %s %s %s %s %.5f" [get_name $port] $clock $side $edge $arrival]
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# clock insertion: earliest and latest arrival over the clock pins of the
# registers and SRAMs, the clock gates left out, from the clock's own edge
foreach clock [expr {$chip ? {} : $clocks}] {
  set edge_time(rise) [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set edge_time(fall) [sta::time_sta_ui [[sta::find_clock $clock] time fall]]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *lgcp* [[[$pin instance] cell] name]]} {
      lappend sinks $pin
    }
  }
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin $sinks {
      set early_arrival [get_property $pin arrival_min_$edge]
      set late_arrival [get_property $pin arrival_max_$edge]
      if {$early eq "" || $early_arrival < $early} {
        set early $early_arrival
      }
      if {$late eq "" || $late_arrival > $late} {
        set late $late_arrival
      }
    }
    if {$early ne ""} {
      puts $stream [format "clock %s %s min %s %.5f %d" $clock $clock $edge [expr {$early - $edge_time($edge)}] [llength $sinks]]
      puts $stream [format "clock %s %s max %s %.5f %d" $clock $clock $edge [expr {$late - $edge_time($edge)}] [llength $sinks]]
    }
  }
}
close $stream
puts "views_flat $mode $corner[expr {$chip ? " chip" : ""}]: PASS [llength $inputs] inputs and [llength $outputs] outputs measured, written to $output"
