module dockage_wto (
  input  wire core_clk,
  input  wire scan_en,
  input  wire d,
  output wire q
);
  wire table_e0_rdata;

  wto_sram_table u_table_e0 (
    .clk(core_clk),
    .rdata(table_e0_rdata)
  );
endmodule
