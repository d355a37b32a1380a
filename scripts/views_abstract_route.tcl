source flow/kit.tcl

set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set abstract $views_dir/dockage_wto.lef
if {[info exists ::env(ABSTRACT)]} {
  set abstract $::env(ABSTRACT)
}
set output_dir $build_dir/readback/abstract_route
if {[info exists ::env(OUTPUT)]} {
  set output_dir $::env(OUTPUT)
}
file mkdir $output_dir
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "views_abstract_route: FAIL ($::failures)"
    exit 1
  }
  puts "views_abstract_route: PASS"
  exit 0
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# layer and box of every wire and via shape of a net
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      if {[$item isVia]} {
        set via [$item getTechVia]
        lappend boxes [list [[$via getBottomLayer] getName] $box]
        lappend boxes [list [[$via getTopLayer] getName] $box]
      } else {
        lappend boxes [list [[$item getTechLayer] getName] $box]
      }
    }
  }
  return $boxes
}

if {![file exists $abstract]} {
  puts "FAIL no abstract $abstract"
  finish
}
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster dockage_wto]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro dockage_wto"
  finish
}

# test chip: the block with a 48 um margin on the cells' grid
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip abstract_route]
set die_width 4300.8
set die_height 1146.6
$block setDieArea [odb::Rect {} 0 0 [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set row_count [expr {[ord::microns_to_dbu $die_height] / [$site getHeight]}]
set site_count [expr {[ord::microns_to_dbu $die_width] / [$site getWidth]}]
for {set row 0} {$row < $row_count} {incr row} {
  odb::dbRow_create $block row_$row $site 0 [expr {$row * [$site getHeight]}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal Metal2-Metal5

set macro [odb::dbInst_create $block $master u_block]
$macro setOrigin [ord::microns_to_dbu 48.0] [ord::microns_to_dbu 50.4]
$macro setPlacementStatus LOCKED

# buffers fill each row outward from the block, one a pin
set buffer_master [$db findMaster sg13g2_buf_2]
set slots {}
proc place_buffer {name side y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set key [$row getName]/$side
      set slot [expr {[dict exists $::slots $key] ? [dict get $::slots $key] : 0}]
      dict set ::slots $key [expr {$slot + 1}]
      set x [expr {$side eq "west" ? 10.08 + 4.8 * $slot : 4252.8 - 4.8 * $slot}]
      set inst [odb::dbInst_create $::block $::buffer_master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation [ord::microns_to_dbu $x] [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "no row at $y"
}

# every signal pin of the block to its own buffer
set block_box [$macro getBBox]
set pin_count 0
foreach iterm [$macro getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box xMin] == [$block_box xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$block_box xMax]} {
    set side east
  } else {
    fail "pin [$mterm getName] is on neither side edge"
    continue
  }
  set buffer [place_buffer buffer_$pin_count $side [$pin_box yCenter]]
  set net [odb::dbNet_create $block net_$pin_count]
  $iterm connect $net
  if {[$mterm getIoType] eq "INPUT"} {
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
  }
  incr pin_count
}
puts "block pins connected: $pin_count"

# one net from side to side, which must go around the block
set through [odb::dbNet_create $block net_through]
[[place_buffer through_west west [ord::microns_to_dbu 600.0]] findITerm X] connect $through
[[place_buffer through_east east [ord::microns_to_dbu 600.0]] findITerm A] connect $through

global_route -guide_file $output_dir/route.guide
if {[catch {detailed_route -output_drc $output_dir/drc.rpt -verbose 1} message]} {
  fail "detailed route stopped: $message"
  finish
}
write_def $output_dir/abstract_route.def

# routing result
set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations != 0} {
  fail "$violations routing violations, see $output_dir/drc.rpt"
}

# a pin counts as reached when a Metal3 wire or via of its net touches it
set reached 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  set pin_rect [$iterm getBBox]
  set pin_box [list [$pin_rect xMin] [$pin_rect yMin] [$pin_rect xMax] [$pin_rect yMax]]
  set touched 0
  foreach entry [wire_boxes $net] {
    lassign $entry layer box
    if {$layer eq "Metal3" && [overlap $box $pin_box]} {
      set touched 1
    }
  }
  if {$touched} {
    incr reached
  } else {
    fail "pin $pin not reached"
  }
}
puts "block pins reached: $reached of $pin_count"

# the abstract must still block the routing layers
set origin [$macro getLocation]
set obstructions {}
foreach obstruction [$master getObstructions] {
  lappend obstructions [[$obstruction getTechLayer] getName] \
    [list [expr {[$obstruction xMin] + [lindex $origin 0]}] [expr {[$obstruction yMin] + [lindex $origin 1]}] \
      [expr {[$obstruction xMax] + [lindex $origin 0]}] [expr {[$obstruction yMax] + [lindex $origin 1]}]]
}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni [dict keys $obstructions]} {
    fail "no obstruction on $layer"
  }
}
set crossings 0
foreach {layer box} $obstructions {
  foreach entry [wire_boxes $through] {
    if {[lindex $entry 0] eq $layer && [overlap [lindex $entry 1] $box]} {
      incr crossings
    }
  }
}
if {$crossings > 0} {
  fail "net_through has $crossings shapes on the block's obstructions"
}

finish
