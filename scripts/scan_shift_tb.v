`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 10;
  localparam PERIOD = 40.0;
  localparam MAX_CYCLES = 4096;

  reg shift_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // shift mode: every clock at the shift period, resets inactive, scan on
  dockage_wto dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .aud_rst_n(1'b1),
    .hclk(shift_clk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .aud_clk(shift_clk),
    .aud_req(1'b0),
    .aud_valid(),
    .aud_ready(1'b0),
    .aud_data(),
    .aud_chan()
  );

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // stimulus and response, one bit per chain and cycle
  reg [CHAINS-1:0] applied [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  integer cycles;
  integer seed;
  integer t;
  integer chain;
  integer length;
  integer found;
  integer failures;
  integer total;
  reg match;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;

    // scan_out is sampled before each rising edge, then the next bit goes in
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge shift_clk);
      observed[t] = scan_out;
      scan_in = $random(seed);
      applied[t] = scan_in;
    end

    // a chain of length L shows at cycle t the bit applied at t - L
    failures = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (length = 1; length <= cycles - 256 && found == 0; length = length + 1) begin
        match = 1'b1;
        for (t = length; t < cycles && match; t = t + 1) begin
          if (observed[t][chain] !== applied[t - length][chain]) match = 1'b0;
        end
        if (match) found = length;
      end
      if (found > 0) begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, found, cycles - found);
        total = total + found;
      end else begin
        $display("chain %0d: FAIL, scan_out[%0d] never repeats scan_in[%0d] within %0d cycles", chain, chain, chain, cycles - 256);
        failures = failures + 1;
      end
    end
    $display("chains: %0d flops in all, %0d chains failed", total, failures);
    $finish;
  end

endmodule
