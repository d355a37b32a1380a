include = "signoff/dockage_wto.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dockage_wto.v"
odb = "build/final/dockage_wto.odb"
gds = "build/final/dockage_wto.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# drivers and loads at the ports, and the functional budgets kept in shift mode
[[timing.port]]
name = ["core_clk", "hclk", "aud_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["hsel*", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp*", "hrdata*"]
driver = "sg13g2_buf_4"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["aud_req", "aud_valid", "aud_ready", "aud_data*", "aud_chan*"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 29.0]
output_ns = [0.0, 29.0]

# scan ports, a quarter of their own domain's period for the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["core_rst_n", "hresetn", "aud_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after floorplanning, and test_mode only bypasses the reset synchronizers for the tester"

[power]
workload = "test=workload"

# release 1.1: 15% below release 1.0 over the sustained frames (58.25 mW)
[[goal]]
figure = "power_mw"
max = 49.5

# crossings between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.write_pointer", "u_config.read_pointer", "u_config.read_binary[2]"]
reason = "Gray pointers of the configuration FIFO, three stages; synthesis merges the top bit of the core's read pointer with the equal bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.read_request_reg", "u_config.read_acknowledge_reg"]
reason = "toggles of the read request and its acknowledge, three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_outbuf.request_toggle", "u_outbuf.overrun_toggle", "u_outbuf.release_toggle", "u_outbuf.handover"]
reason = "toggles of the audio request, overrun, half release and frame handover, three stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.entry[*].value"]
reason = "FIFO words, held from their write until the core has seen the write pointer pass them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.data_address"]
reason = "read address, held from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
reason = "read data, held from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_outbuf.word[*].value"]
reason = "output buffer halves, written before their handover toggle and read only after it is seen"

# reset indicators and raw reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "hresetn", "aud_rst_n"]
to = ["u_hreset_seen_core.first", "u_aud_reset_seen_core.first", "u_core_reset_seen_hclk.first", "u_core_reset_seen_aud.first"]
modes = ["func"]
reason = "each domain watches the other domains' raw reset pins through two stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "aud_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through each domain's two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes SEQ and NONSEQ transfers alike, so only htrans[1] is read"

# the same-cycle order of a CTRL write or a DED_COUNT clear and a double error,
# which no port can set: the unit bench of the configuration unit
[[extra_bench]]
top = "wto_config_tb"
files = ["rtl/wto_sync.v", "rtl/wto_icg.v", "rtl/wto_secded_encode.v", "rtl/wto_config.v", "tb/unit/wto_config_tb.sv"]

# The extra bench runs only in coverage and mutants, where its failure is an
# error that counts as no catch, so each fault is held to the unit bench's own run.
[[fault]]
patch = "tests/cases/faults/write_wins.patch"
command = "make unit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/cases/faults/clear_keeps_count.patch"
command = "make unit"
says = "BENCH FAIL"

[[fault]]
patch = "tests/cases/faults/clear_masks_stop.patch"
command = "make unit"
says = "BENCH FAIL"
