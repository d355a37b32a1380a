source flow/kit.tcl

set views_dir $build_dir/views
set def $build_dir/final/dockage_wto.def
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
# one mode a session: OpenSTA matches the cells of every library read and
# warns where the modes' arcs differ
set mode $::env(MODE)
set models {}
foreach corner {slow fast} {
  foreach side {early late} {
    lappend models dockage_wto_${mode}_${corner}_$side
  }
}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach file [list $views_dir/dockage_wto.lef $views_dir/dockage_wto.v $def \
              {*}[lmap model $models {format %s/%s.lib $views_dir $model}]] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    puts "views_readback $mode: FAIL"
    exit 1
  }
}

# the die as the layout's DEF states it
set stream [open $def]
set die {}
set units {}
while {[gets $stream line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> units
  if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $stream
if {$die eq "" || $units eq ""} {
  fail "no DIEAREA or UNITS in $def"
  puts "views_readback $mode: FAIL"
  exit 1
}

# the views as the chip reads them; the abstract is checked before the
# Liberty models are read, since linking them sets the pins' use from Liberty
read_kit_lefs
read_lef $views_dir/dockage_wto.lef

# abstract: class, size against the die, pins on the outline
set master [[ord::get_db] findMaster dockage_wto]
if {$master eq "NULL"} {
  fail "the LEF has no macro dockage_wto"
  puts "views_readback $mode: FAIL"
  exit 1
}
set dbu [[ord::get_db] getDbuPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]
puts [format "LEF %s %s, size %.3f x %.3f um; die %.3f x %.3f um" [$master getName] [$master getType] $width $height $die_width $die_height]
if {[$master getType] ne "BLOCK"} {
  fail "LEF class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail "LEF size differs from the die"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set lef_supplies $name [string tolower $type]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  if {$name in {core_clk hclk aud_clk} && $type ne "CLOCK"} {
    fail "LEF pin $name is USE [string tolower $type], not USE CLOCK"
  }
  set edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMin] == 0 || [$box yMax] == [$master getHeight]} {
        set edge 1
      }
    }
  }
  if {!$edge} {
    fail "LEF pin $name is not on the outline"
  }
}

read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
foreach model $models {
  read_liberty $views_dir/$model.lib
}
read_verilog $views_dir/dockage_wto.v
link_design dockage_wto

# netlist ports
set netlist_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
}

# Liberty ports, bus members taken bit by bit
proc liberty_pins {library} {
  set pins {}
  set supplies {}
  set lib [sta::find_liberty $library]
  if {$lib eq "NULL" || $lib eq ""} {
    return [list {} {}]
  }
  set cell [$lib find_liberty_cell dockage_wto]
  if {$cell eq "NULL" || $cell eq ""} {
    return [list {} {}]
  }
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      dict set supplies [$port name] [get_property $port direction]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set pins [$port name] [get_property $port direction]
    }
  }
  $ports finish
  return [list $pins $supplies]
}

proc compare {label reference other} {
  set missing [lsort [lmap name [dict keys $reference] {expr {[dict exists $other $name] ? [continue] : $name}}]]
  set extra [lsort [lmap name [dict keys $other] {expr {[dict exists $reference $name] ? [continue] : $name}}]]
  if {[llength $missing] > 0} {
    fail "$label lacks [llength $missing] pins: [join [lrange $missing 0 9] {, }]"
  }
  if {[llength $extra] > 0} {
    fail "$label has [llength $extra] extra pins: [join [lrange $extra 0 9] {, }]"
  }
  set differ 0
  dict for {name direction} $reference {
    if {[dict exists $other $name] && [dict get $other $name] ne $direction} {
      fail "$label: $name is [dict get $other $name], the netlist has $direction"
      incr differ
    }
  }
  puts "$label: [dict size $other] pins, [llength $missing] missing, [llength $extra] extra, $differ of another direction"
}

if {[dict size $netlist_pins] == 0} {
  fail "the netlist has no ports"
}
puts "netlist: [dict size $netlist_pins] ports"
compare LEF $netlist_pins $lef_pins
if {[lsort -stride 2 $lef_supplies] ne {VDD power VSS ground}} {
  fail "LEF supply pins {$lef_supplies}, not VDD power and VSS ground"
}
foreach model $models {
  lassign [liberty_pins $model] pins supplies
  if {[dict size $pins] == 0} {
    fail "no cell dockage_wto in library $model"
    continue
  }
  compare "Liberty $model" $netlist_pins $pins
  if {[lsort -stride 2 $supplies] ne {VDD power VSS ground}} {
    fail "Liberty $model supply pins {$supplies}, not VDD power and VSS ground"
  }
}

if {$failures > 0} {
  puts "views_readback $mode: FAIL ($failures)"
  exit 1
}
puts "views_readback $mode: PASS"
