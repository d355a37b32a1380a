yosys -import

set top dockage_wto
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
file mkdir $out_dir

# cells and macros
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $cell_lib
foreach macro {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# cells the mapper must not pick; the clock gate stays where wto_icg instantiates it
set avoided {
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl[hl]*
}
set dont_use {}
set channel [open $cell_lib]
set lib_text [read $channel]
close $channel
foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $lib_text] {
  foreach pattern $avoided {
    if {[string match $pattern $cell]} {
      lappend dont_use -dont_use $cell
      break
    }
  }
}

set num_buses [expr {[info exists ::env(NUM_BUSES)] ? $::env(NUM_BUSES) : 8}]
read_slang --std 1364-2005 --keep-hierarchy --top $top -G NUM_BUSES=$num_buses {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis with the hierarchy kept, so that every flip-flop is named
# inside its own module before flattening puts the instance path in front
synth -top $top -booth -extra-map +/choices/kogge-stone.v -run :check
splitnets
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*}
flatten
opt -purge

dfflibmap -liberty $cell_lib {*}$dont_use
opt

# delay-oriented mapping, no buffering
set delay_ps [expr {[info exists ::env(ABC_DELAY_PS)] ? $::env(ABC_DELAY_PS) : 7000}]
set channel [open $out_dir/abc.constr w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set channel [open $out_dir/abc.script w]
puts $channel [join [list strash dch "map -B 0.9 -D $delay_ps" topo "stime -c" \
  "upsize -c -D $delay_ps" "dnsize -c -D $delay_ps" "stime -c"] "\n"]
close $channel
abc -script $out_dir/abc.script -liberty $cell_lib {*}$dont_use -constr $out_dir/abc.constr

# buffers that the mapper left behind go, since placement sizes and buffers against real wires
techmap -map [file dirname [info script]]/unbuffer.v
opt_clean -purge
setundef -zero
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

check -assert -mapped
tee -o $out_dir/cells.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# logic cells: kit cells without buffers and ties
set logic [tee -q -s result.string select -list t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set logic_cells [llength [split [string trim $logic] "\n"]]
set channel [open $out_dir/cells.rpt a]
puts $channel "logic cells (buffers and ties aside): $logic_cells"
close $channel
puts "logic cells (buffers and ties aside): $logic_cells"
