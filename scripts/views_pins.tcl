source flow/kit.tcl

set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
if {![file exists $database]} {
  puts "views_pins: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um {value} {
  format %.2f [expr {$value / $::dbu}]
}

# the edge that a pin shape touches; a shape off every edge fails
proc edge_of {box} {
  set edges {}
  if {[$box xMin] == $::die_x0} { lappend edges west }
  if {[$box xMax] == $::die_x1} { lappend edges east }
  if {[$box yMin] == $::die_y0} { lappend edges south }
  if {[$box yMax] == $::die_y1} { lappend edges north }
  return $edges
}

# signal pins, one shape each, grouped by bus
set failures 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "FAIL $name has [llength $boxes] pin shapes"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  set edges [edge_of $box]
  if {[llength $edges] != 1} {
    puts "FAIL $name touches edges {$edges}"
    incr failures
    continue
  }
  set edge [lindex $edges 0]
  set layer [[$box getTechLayer] getName]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set width [expr {min([$box getDX], [$box getDY])}]
  set depth [expr {max([$box getDX], [$box getDY])}]
  set base $name
  set bit {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  set direction [string tolower [$bterm getIoType]]
  set key [list $edge $layer $base $direction]
  dict lappend groups $key [list $position $bit $width $depth]
  dict incr edge_count $edge
}
foreach edge {west east north south} {
  if {![dict exists $edge_count $edge]} {
    dict set edge_count $edge 0
  }
}

# rows in the order of the edge, from south to north or west to east
set rows {}
dict for {key pins} $groups {
  lassign $key edge layer base direction
  set pins [lsort -real -index 0 $pins]
  set low [lindex $pins 0 0]
  set high [lindex $pins end 0]
  set label $base
  if {[lindex $pins 0 1] ne ""} {
    set bits [lsort -integer [lmap pin $pins {lindex $pin 1}]]
    set label "$base\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  set sizes [lsort -unique [lmap pin $pins {format "%s x %s" [um [lindex $pin 2]] [um [lindex $pin 3]]}]]
  lappend rows [list $edge $low $label $direction $layer [llength $pins] [um $low] [um $high] [join $sizes ", "]]
}
set rows [lsort -command {apply {{a b} {
  set edge [expr {[dict get {west 0 east 1 north 2 south 3} [lindex $a 0]] - [dict get {west 0 east 1 north 2 south 3} [lindex $b 0]]}]
  if {$edge != 0} { return $edge }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
}}} $rows]

set header {edge pins direction layer count "from (um)" "to (um)" "shape (um)"}
set table [list $header]
foreach row $rows {
  lassign $row edge position label direction layer count low high size
  lappend table [list $edge "``$label``" $direction $layer $count $low $high $size]
}

proc rst_table {table} {
  set widths {}
  foreach row $table {
    set column 0
    foreach cell $row {
      set length [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set first 1
  foreach row $table {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$first} {
      lappend lines $rule
      set first 0
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

puts [format "die %.3f x %.3f um" [expr {($die_x1 - $die_x0) / $dbu}] [expr {($die_y1 - $die_y0) / $dbu}]]
puts ""
puts [rst_table $table]
puts ""

# supply pins: shapes by net, layer and width, with their pitch and span
set supply [list {net layer "width (um)" shapes "pitch (um)" "x from (um)" "x to (um)" "y from (um)" "y to (um)"}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [list [[$box getTechLayer] getName] [$box getDX]] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  foreach key [lsort [dict keys $shapes]] {
    lassign $key layer width
    set boxes [lsort -integer -index 0 [dict get $shapes $key]]
    set pitches {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      lappend pitches [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 0]}]
    }
    set pitch -
    if {[llength $boxes] > 2} {
      set pitch [join [lmap value [lsort -unique -integer $pitches] {um $value}] ", "]
    }
    lappend supply [list [$bterm getName] $layer [um $width] [llength $boxes] $pitch \
      [um [lindex $boxes 0 0]] [um [lindex $boxes end 1]] \
      [um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]] \
      [um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]]
  }
}
puts [rst_table $supply]

set total [tcl::mathop::+ {*}[dict values $edge_count]]
if {$failures > 0} {
  puts "views_pins: FAIL ($failures)"
  exit 1
}
puts "views_pins: $total signal pins, west [dict get $edge_count west], east [dict get $edge_count east], north [dict get $edge_count north], south [dict get $edge_count south]"
