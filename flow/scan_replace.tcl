source flow/kit.tcl
read_stage floorplan
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop by its scan twin, which has the same pins plus SCD and SCE
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan replacement: [llength $flops] flops"

write_stage scan
