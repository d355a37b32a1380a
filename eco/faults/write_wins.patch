deliberate test bug: a CTRL write wins over a double error counted in the
same core cycle, so STOP takes the written value. The unit bench must fail on it.

--- a/build/eco/src/rtl/wto_config.v	2026-12-26 21:32:26.027722341 +0000
+++ b/build/eco/src/rtl/wto_config.v	2026-12-26 21:32:26.159071508 +0000
@@ -565,7 +565,7 @@
   wire control_write = register_write && register_index == 5'd4;
   wire ded_event = ded_inc != 2'd0;
   wire ded_stop_next = control_write ? command_data[1] : ded_stop;
-  wire stop_next = (control_write ? command_data[0] : stop) | (ded_stop & ded_event);
+  wire stop_next = control_write ? command_data[0] : (stop | (ded_stop & ded_event));
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
