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
    foreach port {core_clk hclk aud_clk} {
      [[ord::get_db_block] findBTerm $port] setSigType CLOCK
    }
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
    set model $views_dir/dockage_wto_$corner.lib
    write_timing_model -library_name dockage_wto_$corner -cell_name dockage_wto $model

    # write_timing_model gives the supply pins as signal inputs, which a
    # chip netlist leaves open, so they are rewritten as pg_pins
    set stream [open $model]
    set text [read $stream]
    close $stream
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set type [$bterm getSigType]
      if {$type in {POWER GROUND}} {
        dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
      }
    }
    set voltage [dict get {slow 1.08 fast 1.32} $corner]
    set map {}
    dict for {name type} $supplies {
      set pin "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
      set pg "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
      if {[string first $pin $text] < 0} {
        error "no supply pin $name in $model"
      }
      set text [string map [list $pin $pg] $text]
      append map "  voltage_map($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
    }
    set units "  voltage_unit                   : \"1v\";\n"
    if {[string first $units $text] < 0} {
      error "no voltage unit in $model"
    }
    set text [string map [list $units "$units$map"] $text]
    set stream [open $model w]
    puts -nonewline $stream $text
    close $stream
  }
  default {
    error "unknown view $view"
  }
}
