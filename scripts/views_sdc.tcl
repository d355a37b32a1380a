set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set sdc $views_dir/[dict get {func dockage_wto.sdc shift dockage_wto_shift.sdc} $mode]

lassign [dict get $views $corner] cell_view sram_view
read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_verilog $views_dir/dockage_wto.v
link_design dockage_wto
read_spef $views_dir/dockage_wto_$corner.spef
read_sdc $sdc

# case analysis and derate as the mode sets them
foreach {port value} [dict get {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}} $mode] {
  set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$found ne $value} {
    puts "FAIL $port is held at '$found', the $mode mode holds it at $value"
    puts "views_sdc $mode $corner: FAIL"
    exit 1
  }
}

# clocks, unconstrained endpoints, loops; any line of check_setup fails
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set periods [lmap clock $clocks {get_property [get_clocks $clock] period}]
puts "clocks: [join [lmap clock $clocks period $periods {format "%s %.2f ns" $clock $period}] {, }]"
puts "worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
if {$findings ne ""} {
  foreach line [split $findings \n] {
    puts "FAIL $line"
  }
  puts "views_sdc $mode $corner: FAIL"
  exit 1
}
if {$clocks ne {aud_clk core_clk hclk}} {
  puts "views_sdc $mode $corner: FAIL clocks {$clocks}"
  exit 1
}
puts "views_sdc $mode $corner: PASS no unconstrained endpoint, unclocked register, loop or clock conflict"
