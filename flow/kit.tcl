set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}

set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

proc read_kit_lefs {} {
  read_lef $::cell_dir/lef/sg13g2_tech.lef
  read_lef $::cell_dir/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
}

# the SRAMs' fast view is characterized at -55 C and goes with the cells' -40 C corner
proc read_kit_liberty {} {
  define_corners slow fast
  read_liberty -corner slow $::cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::sram_masters {
    read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc set_kit_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc read_stage {stage} {
  read_db $::build_dir/$stage/dockage_wto.odb
  read_kit_liberty
  set_kit_dont_use
  source $::platform_dir/setRC.tcl
}

proc write_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/dockage_wto.odb
}
