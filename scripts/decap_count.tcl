source flow/kit.tcl

set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
if {![file exists $database]} {
  puts "FAIL no database $database"
  puts "decap_count: FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Capacitance between VDD and VSS in fF, from an AC analysis in ngspice of the
# kit's subcircuits (sg13g2_stdcell.spice) with its typical low-voltage MOS
# models (cornerMOSlv.lib, mos_tt) at 1.2 V and 27 C. The Liberty files give
# decap cells no capacitance.
set capacitance(sg13g2_decap_4) 17.92
set capacitance(sg13g2_decap_8) 35.46

# decap by master
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL no rows in $database"
  puts "decap_count: FAIL"
  exit 1
}
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach name [array names capacitance] {
  set count($name) 0
}
set decap_sites 0
set fill_sites 0
set cell_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set sites [expr {[$master getWidth] / $site_width}]
  if {[info exists capacitance($name)]} {
    incr count($name)
    incr decap_sites $sites
  } elseif {[string match sg13g2_decap_* $name]} {
    puts "FAIL decap master $name has no capacitance"
    puts "decap_count: FAIL"
    exit 1
  } elseif {[string match sg13g2_fill_* $name]} {
    incr fill_sites $sites
  } elseif {![$master isBlock]} {
    incr cell_sites $sites
  }
}

set cells 0
set total 0.0
foreach name [lsort [array names capacitance]] {
  set picofarads [expr {$count($name) * $capacitance($name) / 1000.0}]
  puts [format "%-16s %7d cells  %7.2f fF each  %8.2f pF" $name $count($name) $capacitance($name) $picofarads]
  incr cells $count($name)
  set total [expr {$total + $picofarads}]
}
puts [format "decap %d cells, %.1f pF" $cells $total]

# free sites are those that hold fill or nothing
set row_sites 0
foreach row $rows {
  incr row_sites [$row getSiteCount]
}
set free_sites [expr {$row_sites - $cell_sites - $decap_sites}]
puts [format "row sites %d: cells %d, decap %d, free %d (fill on %d)" \
  $row_sites $cell_sites $decap_sites $free_sites $fill_sites]
if {$decap_sites + $free_sites > 0} {
  puts [format "free sites left %.1f %% of the sites not taken by cells" \
    [expr {100.0 * $free_sites / ($decap_sites + $free_sites)}]]
}

if {$cells == 0} {
  puts "FAIL no decap cells in $database"
  puts "decap_count: FAIL"
  exit 1
}
puts [format "decap_count: PASS %d decap cells, %.1f pF" $cells $total]
exit 0
