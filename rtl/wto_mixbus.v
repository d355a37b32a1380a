module wto_mixbus #(
  parameter NUM_BUSES = 8
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,
  input  wire                      mix_valid,
  input  wire [3:0]                mix_bus,
  input  wire signed [19:0]        mix_sample,
  input  wire                      mix_tick_end,
  input  wire                      mix_frame_end,
  output reg                       dump_valid,
  output wire [NUM_BUSES*24-1:0]   dump_data,
  output wire                      busy
);

  // the lane's sample crosses most of the die, so it is captured here and
  // the bus index decoded before the accumulate cycle
  reg                  tick_end;
  reg  signed [19:0]   sample;
  wire                 sample_clk;
  wire                 dump_clk;

  // the accumulate cycle (the lane's cycle 18) of a tick's last voice; at a
  // frame's end it follows the lane's last busy cycle, and every other
  // voice's accumulate falls in a cycle in which the lane is busy
  assign busy = tick_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_end <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      tick_end <= mix_valid & mix_tick_end;
      dump_valid <= tick_end;
    end
  end

  wto_icg u_sample_gate (
    .clk(clk),
    .enable(mix_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 20'sd0;
    end else begin
      sample <= mix_sample;
    end
  end

  wto_icg u_dump_gate (
    .clk(clk),
    .enable(tick_end | ~rst_n),
    .scan_en(scan_en),
    .gclk(dump_clk)
  );

  genvar n;
  generate
    for (n = 0; n < NUM_BUSES; n = n + 1) begin : bus
      reg                hit;
      reg  signed [26:0] sum;
      reg  signed [23:0] dump;
      wire signed [26:0] addend = hit ? {{7{sample[19]}}, sample} : 27'sd0;
      wire signed [26:0] total = sum + addend;
      wire               sum_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hit <= 1'b0;
        end else begin
          hit <= mix_valid & (mix_bus == n);
        end
      end

      // each accumulator is clocked only for its own voices and the dump
      wto_icg u_sum_gate (
        .clk(clk),
        .enable(hit | tick_end | ~rst_n),
        .scan_en(scan_en),
        .gclk(sum_clk)
      );

      always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          sum <= 27'sd0;
        end else if (tick_end) begin
          sum <= 27'sd0;
        end else begin
          sum <= total;
        end
      end

      always @(posedge dump_clk or negedge rst_n) begin
        if (!rst_n) begin
          dump <= 24'sd0;
        end else begin
          dump <= total[26:3];
        end
      end

      assign dump_data[24*n +: 24] = dump;
    end
  endgenerate

endmodule
