# clock-tree power of a stage database at the typical corner: the tree's
# buffers by master, the clock gates, and report_power's groups. Data nets
# keep the tool's default activity, so only the clock and sequential groups
# are comparable between trees.
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set stage $::env(STAGE)
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $build_dir/$stage/dockage_wto.odb
read_liberty $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# the fitted estimates of flow/layer_rc.tcl at nominal capacitance
set_wire_rc -signal -resistance 1.94e-3 -capacitance 1.60e-4
set_wire_rc -clock -resistance 1.07e-3 -capacitance 1.14e-4
set ::clock_tree_built 1
read_sdc constraints/dockage_wto.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# clock tree cells by master
set count [dict create]
set buffers 0
foreach net [sta::find_all_clk_nets] {
  set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  dict incr count $master
}
dict for {master number} $count {
  puts [format "clock driver %-18s %5d" $master $number]
}

report_power
