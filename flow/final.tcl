source flow/kit.tcl

# the ECO stage's checkpoint when there is one
set source_stage route
if {[info exists ::env(SOURCE_STAGE)]} {
  set source_stage $::env(SOURCE_STAGE)
}
read_db $build_dir/$source_stage/dockage_wto.odb
set final_dir $build_dir/final
file mkdir $final_dir

# insert_buffer numbers its cells and nets from one counter, so a delay cell
# can share its name with a net; a netlist reader then refuses the file
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

write_db $final_dir/dockage_wto.odb
write_def $final_dir/dockage_wto.def

# netlist without the fill and decap cells, which have no signal pins
set fill_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill_cells [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fill_cells] $final_dir/dockage_wto.v

# KLayout reads the LEF files named in its technology file relative to the
# DEF's folder, and a DEF streamed from elsewhere silently loses its vias, so
# the technology file is written beside the DEF with relative paths
set lefs [list $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend gds_files $sram_dir/gds/$master.gds
}
set final_path [file normalize $final_dir]
set lef_entries ""
foreach lef $lefs {
  set relative [exec realpath --relative-to=$final_path [file normalize $lef]]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set file [open $platform_dir/sg13g2.lyt]
set technology [read $file]
close $file
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>[file normalize $platform_dir/sg13g2.map]</map-file>" technology
set file [open $final_dir/sg13g2.lyt w]
puts -nonewline $file $technology
close $file

# the SRAM libraries hold empty placeholder cells that no layout uses
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=dockage_wto \
  -rd in_def=$final_path/dockage_wto.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$final_path/dockage_wto.gds \
  -rd tech_file=$final_path/sg13g2.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
