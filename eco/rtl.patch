--- a/rtl/wto_ahb_slave.v
+++ b/rtl/wto_ahb_slave.v
@@ -22,7 +22,7 @@
   input  wire [31:0]  read_data
 );
 
-  localparam [31:0] IDENTIFIER = 32'h5754_4F01;
+  localparam [31:0] IDENTIFIER = 32'h5754_4F02;
 
   localparam [2:0] S_IDLE = 3'd0;
   localparam [2:0] S_WRITE_WAIT = 3'd1;
--- a/rtl/wto_config.v
+++ b/rtl/wto_config.v
@@ -519,11 +519,12 @@
   reg  [15:0] overrun_count;
   reg  [11:0] ded_location;
   reg         ded_seen;
+  reg         ded_stop;
   reg  [31:0] register_value;
 
   always @(*) begin
     case (register_index)
-      5'd4: register_value = {31'd0, stop};
+      5'd4: register_value = {30'd0, ded_stop, stop};
       5'd5: register_value = {27'd0, queued, commit_waiting, decimator_active, frame_active || lane_busy};
       5'd7: register_value = {30'd0, table_valid};
       5'd8: register_value = {16'd0, sec_count};
@@ -560,14 +561,21 @@
   end
 
   // control registers
+  // a double error counted in the cycle of a CTRL write still sets stop
+  wire control_write = register_write && register_index == 5'd4;
+  wire ded_event = ded_inc != 2'd0;
+  wire ded_stop_next = control_write ? command_data[1] : ded_stop;
+  wire stop_next = (control_write ? command_data[0] : stop) | (ded_stop & ded_event);
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stop <= 1'b0;
+      ded_stop <= 1'b0;
       table_valid <= 2'b00;
-    end else if (register_write) begin
-      if (register_index == 5'd4)
-        stop <= command_data[0];
-      if (register_index == 5'd7)
+    end else begin
+      stop <= stop_next;
+      ded_stop <= ded_stop_next;
+      if (register_write && register_index == 5'd7)
         table_valid <= command_data[1:0];
     end
   end
