module wto_sram_table (
  input  wire clk,
  output reg  rdata
);
endmodule
