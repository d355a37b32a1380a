source flow/kit.tcl
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build_dir/$stage/dockage_wto.odb

# cells and macros, supply nets hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set image runs/$stage.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
save_image -area $area -width 1600 $image
exit
