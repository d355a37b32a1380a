module wto_sram_param (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          primary_en,
  input  wire          primary_we,
  input  wire [7:0]   primary_addr,
  input  wire [63:0]  primary_wdata,
  input  wire          access_en,
  input  wire          access_we,
  input  wire [7:0]   access_addr,
  input  wire [63:0]  access_wdata,
  output reg  [63:0]  rdata
);

  // the two requesters never meet: the access engine only uses the lane's free edges
  wire          enable = primary_en | access_en;
  wire          write = access_en ? access_we : primary_we;
  wire [7:0]   address = access_en ? access_addr : primary_addr;
  wire [63:0]  wdata = access_en ? access_wdata : primary_wdata;
  wire [63:0]  dout;
  reg           read_done;
  wire          capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(enable & write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // read capture beside the macro pins, clocked only after a read
  always @(posedge clk) begin
    read_done <= enable & ~write;
  end

  wto_icg u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
