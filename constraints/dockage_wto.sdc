set period {core_clk 10.0 hclk 20.0 aud_clk 81.38}
source constraints/common.sdc

# scan_en and test_mode stay free here so that placement and hold repair also
# see the shift paths; both are static in use and bounded like the resets
set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
