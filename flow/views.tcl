source flow/kit.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set database $build_dir/final/dockage_wto.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}

# one corner a session: with both loaded, the fast view takes the slow clock-to-output
proc read_corner {corner} {
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $views $corner] cell_view sram_view
  read_liberty $::cell_dir/lib/$cell_view.lib
  foreach master $::sram_masters {
    read_liberty $::sram_dir/lib/${master}_$sram_view.lib
  }
  read_db $::database
  read_spef $::views_dir/dockage_wto_$corner.spef
}

switch $view {
  abstract {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views_dir/dockage_wto.lef
    write_verilog $views_dir/dockage_wto.v
  }
  spef {
    # the kit's rules are nominal, so capacitance is scaled by 1.12 for the
    # slow corner and 0.88 for the fast one, as sign-off extracts it
    set corner $::env(CORNER)
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $views_dir/dockage_wto_$corner.spef
  }
  sdc {
    set mode $::env(MODE)
    read_corner slow
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views_dir/[dict get {func dockage_wto.sdc shift dockage_wto_shift.sdc} $mode]
  }
  liberty {
    set corner $::env(CORNER)
    read_corner $corner
    read_sdc $views_dir/dockage_wto_model.sdc
    write_timing_model -library_name dockage_wto_$corner -cell_name dockage_wto $views_dir/dockage_wto_$corner.lib
  }
  default {
    error "unknown view $view"
  }
}
