module wto_sram_phase (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         primary_read_en,
  input  wire [7:0]   primary_read_addr,
  input  wire         primary_write_en,
  input  wire [7:0]   primary_write_addr,
  input  wire [31:0]  primary_wdata,
  input  wire         access_read_en,
  input  wire [7:0]   access_read_addr,
  input  wire         access_write_en,
  input  wire [7:0]   access_write_addr,
  input  wire [31:0]  access_wdata,
  output reg  [31:0]  rdata
);

  // port A reads and port B writes; the access engine uses only the lane's free edges
  wire         read_enable = primary_read_en | access_read_en;
  wire [7:0]   read_address = access_read_en ? access_read_addr : primary_read_addr;
  wire         write_enable = primary_write_en | access_write_en;
  wire [7:0]   write_address = access_write_en ? access_write_addr : primary_write_addr;
  wire [31:0]  write_data = access_write_en ? access_wdata : primary_wdata;
  wire [31:0]  dout_a;
  reg          read_done;
  wire         capture_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_address),
    .A_DIN({32{1'b0}}),
    .A_DLY(1'b1),
    .A_DOUT(dout_a),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN({32{1'b0}}),
    .A_BIST_BM({32{1'b0}}),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_address),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR({8{1'b0}}),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // read capture beside the macro pins, clocked only after a read
  always @(posedge clk) begin
    read_done <= read_enable;
  end

  wto_icg u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always @(posedge capture_clk) begin
    rdata <= dout_a;
  end

endmodule
