source flow/kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
set skew_limit 0.6
set slew_limit 0.4
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "clock_checks $::mode $::corner: FAIL ($::failures)"
    exit 1
  }
  puts "clock_checks $::mode $::corner: PASS"
  exit 0
}

# one corner alone, so that no other corner's latency mixes in
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner] || ![file exists constraints/$mode.sdc]} {
  fail "no corner $corner or no constraints/$mode.sdc"
  finish
}
if {![file exists $database]} {
  fail "no database $database"
  finish
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $cell_dir/lib/$cell_view.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_view.lib
}
read_db $database

# extracted parasitics; estimates only where asked for, before routing
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, not from wires"
} else {
  fail "no parasitics: set SPEF to an extracted file"
  finish
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
puts "$mode mode at the $corner corner, $database"

# core skew over every register and SRAM clock pin
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match *lgcp* [[[$pin instance] cell] name]]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins [$inst getName]/*_CLK] {
      if {[string match *BIST* [get_name $pin]]} {
        continue
      }
      if {[lsearch -exact [get_name [get_property $pin clocks]] core_clk] >= 0 && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
}
set macro_sinks 0
foreach side {max min} {
  set early {}
  set late {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_${side}_rise]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival [get_full_name $pin]]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  if {$early eq ""} {
    fail "core_clk reaches no register"
    finish
  }
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "core_clk %s latency over %d sinks: %.3f ns at %s to %.3f ns at %s, skew %.3f ns" \
    [expr {$side eq "max" ? "late" : "early"}] [llength $sinks] [lindex $early 0] [lindex $early 1] \
    [lindex $late 0] [lindex $late 1] $skew]
  if {$skew > $skew_limit} {
    fail [format "core_clk skew %.3f ns over %.1f ns" $skew $skew_limit]
  }
}
foreach pin $sinks {
  if {[string match *_CLK [get_full_name $pin]]} {
    incr macro_sinks
  }
}
puts "core_clk sinks include $macro_sinks SRAM clock pins"

# slew at every pin of every clock network; is_clock answers only once the
# arrivals are found, as they are above, so the sinks bound its count
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set over {}
set worst 0.0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
puts [format "clock slew: %d pins, worst %.3f ns" [llength $clock_pins] $worst]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "  %.3f ns at %s" {*}$item]
}
if {[llength $clock_pins] < [llength $sinks]} {
  fail "the clock network was not found"
} elseif {[llength $over] > 0} {
  fail [format "%d clock pins over %.1f ns of slew" [llength $over] $slew_limit]
}

finish
