source flow/kit.tcl

set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set clocks {core_clk hclk aud_clk}
set corners {slow fast}

# one session a corner, so that no other corner's latency mixes in; without
# CORNER the script runs itself once for each corner and writes the table
if {![info exists ::env(CORNER)]} {
  set rows {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set result [exec [info nameofexecutable] -no_init -exit [info script] 2>@1]
    foreach line [split $result \n] {
      if {[string match "latency *" $line]} {
        lappend rows [lrange $line 1 end]
      }
    }
  }
  unset ::env(CORNER)
  if {[llength $rows] != [llength $clocks] * [llength $corners]} {
    puts "views_latency: FAIL [llength $rows] clock rows, expected [expr {[llength $clocks] * [llength $corners]}]"
    exit 1
  }
  set table [list {clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "min derated (ns)" "max derated (ns)"}]
  foreach clock $clocks {
    foreach corner $corners {
      foreach row $rows {
        if {[lindex $row 0] eq $clock && [lindex $row 1] eq $corner} {
          lappend table [lreplace $row 0 0 "``$clock``"]
        }
      }
    }
  }
  set widths {}
  foreach row $table {
    set column 0
    foreach cell $row {
      if {[llength $widths] <= $column} {
        lappend widths [string length $cell]
      } elseif {[string length $cell] > [lindex $widths $column]} {
        lset widths $column [string length $cell]
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $rule
  set first 1
  foreach row $table {
    puts [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
    if {$first} {
      puts $rule
      set first 0
    }
  }
  puts $rule
  puts "views_latency: PASS $database"
  exit 0
}

set corner $::env(CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $cell_dir/lib/$cell_view.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_view.lib
}
read_db $database
read_spef $views_dir/dockage_wto_$corner.spef

# the functional view without the drivers of the clock ports, whose delay
# belongs to the chip's tree
set stream [open $views_dir/dockage_wto.sdc]
set text [read $stream]
close $stream
set kept {}
set dropped 0
foreach command [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(core_clk|hclk|aud_clk)\}\]$} $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
}
if {$dropped != [llength $clocks]} {
  error "found $dropped clock port drivers in $views_dir/dockage_wto.sdc"
}
set stream [file tempfile sdc]
puts $stream [join $kept \n]
close $stream
read_sdc $sdc
file delete $sdc

# register and SRAM clock pins; clock gates are part of the tree
foreach clock $clocks {
  set sinks($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *lgcp* [[[$pin instance] cell] name]]} {
      lappend sinks($clock) $pin
    }
  }
  if {[llength $sinks($clock)] == 0} {
    error "$clock reaches no register"
  }
}

proc arrivals {pins} {
  set early {}
  set late {}
  set sum 0.0
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($min + $max) / 2.0}]
    if {$early eq "" || $min < $early} {
      set early $min
    }
    if {$late eq "" || $max > $late} {
      set late $max
    }
  }
  return [list $early [expr {$sum / [llength $pins]}] $late]
}

# with the mode's derate, then without it for the balancing
foreach clock $clocks {
  set derated($clock) [arrivals $sinks($clock)]
}
unset_timing_derate
foreach clock $clocks {
  lassign [arrivals $sinks($clock)] early mean late
  puts [format "latency %s %s %d %.3f %.3f %.3f %.3f %.3f" $clock $corner [llength $sinks($clock)] \
          $early $mean $late [lindex $derated($clock) 0] [lindex $derated($clock) 2]]
}
