# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

set period {core_clk 10.0 hclk 20.0 aud_clk 81.38}
source constraints/common.sdc
