set corner $::env(CORNER)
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

# the flat design at one corner
lassign [dict get $views $corner] cell_view sram_view
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_verilog $views_dir/dockage_wto.v
link_design dockage_wto
read_spef $views_dir/dockage_wto_$corner.spef

# The functional view without its port delays and drivers, as the models
# were written: every port is then launched or captured at the ideal edge
# of one clock at a time. Port delays with a reference pin can't be unset in
# OpenSTA, so they are left out of the file instead.
set stream [open $views_dir/dockage_wto.sdc]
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
  error "no port delays found in $views_dir/dockage_wto.sdc"
}
set flat_sdc [file rootname $output].sdc
set stream [open $flat_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $flat_sdc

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
foreach clock $clocks {
  set_input_delay 0.0 -clock $clock $inputs
  set_output_delay 0.0 -clock $clock $outputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        # one path for each path group that the port reaches; the most demanding counts
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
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
foreach clock $clocks {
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
puts "views_flat $corner: PASS [llength $inputs] inputs and [llength $outputs] outputs measured, written to $output"
