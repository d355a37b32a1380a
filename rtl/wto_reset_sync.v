module wto_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire sample_n,
  input  wire test_mode,
  output wire q_n
);

  reg first;
  reg second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= sample_n;
      second <= first;
    end
  end

  // in test mode the domain's own reset pin drives the output, so no reset comes from a scan flop
  assign q_n = test_mode ? rst_n : second;

endmodule
