source flow/kit.tcl
set eco_dir $build_dir/eco/final
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
read_db $eco_dir/dockage_wto.odb

# the west third of the die with the nets that the change routed, and the
# spare groups that it uses
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set stream [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  select -type Net -name $name -highlight 0
}
close $stream
foreach group {spare_01 spare_08 spare_09 spare_10} {
  select -type Inst -name ${group}_* -highlight 1
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 1400 [expr {double([$die yMax]) / $dbu}]] -width 1200 $::env(IMAGE)
exit
