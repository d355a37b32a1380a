# the tester holds scan_en high through the whole shift
set_case_analysis 1 [get_ports scan_en]
# test_mode puts each domain's own reset pin in place of its synchronizers
set_case_analysis 1 [get_ports test_mode]

# every domain shifts at 25 MHz
set period {core_clk 40.0 hclk 40.0 aud_clk 40.0}
source constraints/common.sdc
