# core domain
create_clock -name core_clk -period [dict get $period core_clk] [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * [dict get $period core_clk]}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric domain
create_clock -name hclk -period [dict get $period hclk] [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * [dict get $period hclk]}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# audio domain
create_clock -name aud_clk -period [dict get $period aud_clk] [get_ports aud_clk]
set_clock_uncertainty -setup [expr {0.03 * [dict get $period aud_clk]}] [get_clocks aud_clk]
set_clock_uncertainty -hold 0.05 [get_clocks aud_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ocv and end-of-life aging
set_timing_derate -cell_delay -late 1.113
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# electrical limits
set_max_transition 0.8 [current_design]
foreach clock {core_clk hclk aud_clk} {
  set_max_transition -clock_path 0.4 [get_clocks $clock]
}
set_max_fanout 8 [current_design]

# drivers and loads
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set audio_inputs [get_ports {aud_req aud_ready}]
set audio_outputs [get_ports {aud_valid aud_data[*] aud_chan[*]}]
set reset_ports [get_ports {core_rst_n hresetn aud_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk aud_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $audio_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode scan_in[*]}]
set_load 0.020 $ahb_outputs
set_load 0.020 [get_ports scan_out[*]]
set_load 0.010 $audio_outputs

source /opt/signoff/sdc.tcl

# ahb-lite
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# audio stream
set outside [at_mean_arrival aud_clk]
set_input_delay {*}$outside -max 29.0 $audio_inputs
set_input_delay {*}$outside -min 0.0 $audio_inputs
set_output_delay {*}$outside -max 29.0 $audio_outputs
set_output_delay {*}$outside -min 0.0 $audio_outputs

# scan chains, a quarter of the period for the tester
foreach {clock bits} {core_clk {0 1 2 3 4 5 6 7} hclk 8 aud_clk 9} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.25 * [dict get $period $clock]}]
  foreach bit $bits {
    set_input_delay {*}$outside -max $budget [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
  }
}

# the reset pins are asynchronous and each reaches a synchronizer in the core,
# so all three are bounded by the core period and removal is not timed; the zero
# input delay only gives them a launch clock, so that no endpoint shows as unclocked
set_input_delay 0.0 -clock core_clk $reset_ports
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# the fabric and the core meet only through gray pointers, toggles and words held
# behind them, so setup is bounded by the core period and hold is not timed
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock hclk] -to [all_registers -clock core_clk]
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock hclk]
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock hclk]

# the core and the audio side meet only through toggles and the held buffer
# halves, bounded by the core period with hold not timed
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock aud_clk] -to [all_registers -clock core_clk]
set_false_path -hold -from [all_registers -clock aud_clk] -to [all_registers -clock core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock aud_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock aud_clk]
