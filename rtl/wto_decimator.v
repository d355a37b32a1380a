module wto_decimator #(
  parameter NUM_BUSES = 8
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,
  input  wire                      dump_valid,
  input  wire [NUM_BUSES*24-1:0]   dump_data,
  output reg                       delay_en,
  output reg                       delay_we,
  output reg  [9:0]                delay_addr,
  output reg  [31:0]               delay_wdata,
  input  wire [31:0]               delay_rdata,
  output wire                      delay_free,
  output wire                      active,
  output reg                       result_valid,
  output reg  [3:0]                result_bus,
  output reg  [23:0]               result_data,
  output reg                       result_last
);

  // halfband lengths 4K-1 of the four stages
  localparam K1 = 2;
  localparam K2 = 2;
  localparam K3 = 4;
  localparam K4 = 13;

  // branch depths in words
  // stage 1 has three spare words per branch, so its input may run six ticks ahead of its reads.
  localparam [4:0] ODD1 = 2 * K1 + 3;
  localparam [4:0] EVEN1 = K1 + 3;
  localparam [4:0] ODD2 = 2 * K2;
  localparam [4:0] EVEN2 = K2;
  localparam [4:0] ODD3 = 2 * K3;
  localparam [4:0] EVEN3 = K3;
  localparam [4:0] ODD4 = 2 * K4;
  localparam [4:0] EVEN4 = K4;

  // branch offsets within a bus region
  localparam [9:0] ODD1_BASE = 0;
  localparam [9:0] EVEN1_BASE = ODD1_BASE + ODD1;
  localparam [9:0] ODD2_BASE = EVEN1_BASE + EVEN1;
  localparam [9:0] EVEN2_BASE = ODD2_BASE + ODD2;
  localparam [9:0] ODD3_BASE = EVEN2_BASE + EVEN2;
  localparam [9:0] EVEN3_BASE = ODD3_BASE + ODD3;
  localparam [9:0] ODD4_BASE = EVEN3_BASE + EVEN3;
  localparam [9:0] EVEN4_BASE = ODD4_BASE + ODD4;
  localparam [9:0] BUS_WORDS = EVEN4_BASE + EVEN4;

  localparam [3:0] LAST_BUS = NUM_BUSES - 1;
  localparam FRACTION_BITS = 17;

  function [9:0] bus_base;
    input [3:0] bus;
    begin
      bus_base = bus * BUS_WORDS;
    end
  endfunction

  function [4:0] next_slot;
    input [4:0] slot;
    input [4:0] depth;
    begin
      next_slot = (slot == depth - 5'd1) ? 5'd0 : slot + 5'd1;
    end
  endfunction

  wire gclk;

  // input side
  reg        input_busy;
  reg  [3:0] input_bus;
  reg        input_odd;
  reg  [4:0] input_odd_slot;
  reg  [4:0] input_even_slot;

  // engine
  reg  [2:0] ticks_ready;
  reg  [3:0] engine_tick;
  reg        engine_run;
  reg  [1:0] engine_stage;
  reg  [3:0] engine_bus;
  reg  [4:0] engine_tap;
  reg  [4:0] newest_slot [0:3];
  reg  [4:0] center_slot [0:3];

  // result writes into stages 2 to 4
  reg        target_odd [1:3];
  reg  [4:0] target_odd_slot [1:3];
  reg  [4:0] target_even_slot [1:3];

  // multiply-accumulate pipeline
  reg        tag_valid [0:5];
  reg  [1:0] tag_stage [0:5];
  reg  [3:0] tag_bus [0:5];
  reg        tag_first [0:4];
  reg        tag_last [0:5];
  reg  [4:0] tag_tap [0:1];
  reg  signed [17:0] coefficient;
  reg  signed [21:0] product_low_low;
  reg  signed [21:0] product_low_high;
  reg  signed [21:0] product_high_low;
  reg  signed [21:0] product_high_high;
  reg  signed [41:0] product;
  reg  signed [41:0] accumulator;
  reg        result_write;
  reg  [1:0] result_stage;
  reg  [3:0] result_target_bus;
  reg  [23:0] result_value;

  // port arbitration: result write, then input write, then engine read
  wire input_write = input_busy & ~result_write;
  wire engine_read = engine_run & ~result_write & ~input_busy;
  assign delay_free = ~(result_write | input_busy | engine_run);

  // engine read address
  reg  [4:0] stage_depth;
  reg  [9:0] stage_odd_base;
  reg  [9:0] stage_even_base;
  reg  [4:0] stage_last_tap;

  always @(*) begin
    case (engine_stage)
      2'd0: begin
        stage_depth = ODD1;
        stage_odd_base = ODD1_BASE;
        stage_even_base = EVEN1_BASE;
        stage_last_tap = 2 * K1;
      end
      2'd1: begin
        stage_depth = ODD2;
        stage_odd_base = ODD2_BASE;
        stage_even_base = EVEN2_BASE;
        stage_last_tap = 2 * K2;
      end
      2'd2: begin
        stage_depth = ODD3;
        stage_odd_base = ODD3_BASE;
        stage_even_base = EVEN3_BASE;
        stage_last_tap = 2 * K3;
      end
      default: begin
        stage_depth = ODD4;
        stage_odd_base = ODD4_BASE;
        stage_even_base = EVEN4_BASE;
        stage_last_tap = 2 * K4;
      end
    endcase
  end

  wire [4:0] newest = newest_slot[engine_stage];
  wire [4:0] back_slot = newest - engine_tap;
  wire [4:0] odd_slot = (newest < engine_tap) ? back_slot + stage_depth : back_slot;
  wire       center_tap = engine_tap == stage_last_tap;
  wire [9:0] read_offset = center_tap ? stage_even_base + {5'd0, center_slot[engine_stage]} : stage_odd_base + {5'd0, odd_slot};
  wire [9:0] read_address = bus_base(engine_bus) + read_offset;
  wire       job_done = engine_read & center_tap;
  wire       stage_done = job_done & (engine_bus == LAST_BUS);
  wire       more_stages = (engine_stage != 2'd3) & engine_tick[engine_stage + 2'd1];
  wire       tick_done = stage_done & ~more_stages;
  wire       tick_start = ~engine_run & (ticks_ready != 3'd0);
  wire       tick_skip = tick_start & ~engine_tick[0];

  // input write address
  wire [9:0] input_offset = input_odd ? ODD1_BASE + {5'd0, input_odd_slot} : EVEN1_BASE + {5'd0, input_even_slot};
  wire [9:0] input_address = bus_base(input_bus) + input_offset;
  wire       input_done = input_write & (input_bus == LAST_BUS);
  wire [23:0] input_sample = dump_data[24*input_bus +: 24];

  // result write address
  wire [1:0] target = result_stage + 2'd1;
  reg  [9:0] target_offset;

  always @(*) begin
    case (target)
      2'd1: target_offset = target_odd[1] ? ODD2_BASE + {5'd0, target_odd_slot[1]} : EVEN2_BASE + {5'd0, target_even_slot[1]};
      2'd2: target_offset = target_odd[2] ? ODD3_BASE + {5'd0, target_odd_slot[2]} : EVEN3_BASE + {5'd0, target_even_slot[2]};
      default: target_offset = target_odd[3] ? ODD4_BASE + {5'd0, target_odd_slot[3]} : EVEN4_BASE + {5'd0, target_even_slot[3]};
    endcase
  end

  wire [9:0] result_address = bus_base(result_target_bus) + target_offset;
  wire       target_done = result_write & (result_target_bus == LAST_BUS);

  // from the cycle in which a dump wakes the decimator to its last result
  assign active = dump_valid | input_busy | (ticks_ready != 3'd0) | engine_run | delay_en
                | tag_valid[0] | tag_valid[1] | tag_valid[2] | tag_valid[3] | tag_valid[4] | tag_valid[5]
                | result_write | result_valid;

  // gated while idle, woken by a dump
  // the gate is also open in reset, so that the read pointers load their nonzero reset values on a
  // clock edge. A two-state simulation sees no reset edge while reset is held from time zero.
  wto_icg u_gate (
    .clk(clk),
    .enable(active | ~rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // request registers of the delay-line port
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      delay_en <= 1'b0;
      delay_we <= 1'b0;
      delay_addr <= 10'd0;
    end else begin
      delay_en <= result_write | input_busy | engine_run;
      delay_we <= result_write | input_busy;
      if (result_write) begin
        delay_addr <= result_address;
      end else if (input_busy) begin
        delay_addr <= input_address;
      end else if (engine_run) begin
        delay_addr <= read_address;
      end
    end
  end

  wire write_clk;

  wto_icg u_write_gate (
    .clk(clk),
    .enable(result_write | input_busy | ~rst_n),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_wdata <= 32'd0;
    end else if (result_write) begin
      delay_wdata <= {{8{result_value[23]}}, result_value};
    end else begin
      delay_wdata <= {{8{input_sample[23]}}, input_sample};
    end
  end

  // input writes of one dump
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      input_busy <= 1'b0;
      input_bus <= 4'd0;
      input_odd <= 1'b0;
      input_odd_slot <= 5'd0;
      input_even_slot <= 5'd0;
    end else begin
      if (dump_valid) begin
        input_busy <= 1'b1;
        input_bus <= 4'd0;
      end else if (input_write) begin
        input_bus <= input_bus + 4'd1;
      end
      if (input_done) begin
        input_busy <= 1'b0;
        input_odd <= ~input_odd;
        if (input_odd) begin
          input_odd_slot <= next_slot(input_odd_slot, ODD1);
        end else begin
          input_even_slot <= next_slot(input_even_slot, EVEN1);
        end
      end
    end
  end

  // engine, one tick at a time
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ticks_ready <= 3'd0;
      engine_tick <= 4'd0;
      engine_run <= 1'b0;
      engine_stage <= 2'd0;
      engine_bus <= 4'd0;
      engine_tap <= 5'd0;
    end else begin
      ticks_ready <= ticks_ready + {2'd0, input_done} - {2'd0, tick_done | tick_skip};
      if (tick_start) begin
        if (engine_tick[0]) begin
          engine_run <= 1'b1;
          engine_stage <= 2'd0;
          engine_bus <= 4'd0;
          engine_tap <= 5'd0;
        end else begin
          engine_tick <= engine_tick + 4'd1;
        end
      end
      if (engine_read) begin
        engine_tap <= center_tap ? 5'd0 : engine_tap + 5'd1;
        if (job_done) begin
          engine_bus <= (engine_bus == LAST_BUS) ? 4'd0 : engine_bus + 4'd1;
        end
        if (stage_done) begin
          engine_stage <= engine_stage + 2'd1;
        end
        if (tick_done) begin
          engine_run <= 1'b0;
          engine_tick <= engine_tick + 4'd1;
        end
      end
    end
  end

  // read pointers, clocked when a stage is done
  wire pointer_clk;

  wto_icg u_pointer_gate (
    .clk(clk),
    .enable(stage_done | ~rst_n),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_slot[0] <= 5'd0;
      newest_slot[1] <= 5'd0;
      newest_slot[2] <= 5'd0;
      newest_slot[3] <= 5'd0;
      center_slot[0] <= EVEN1 + 1 - K1;
      center_slot[1] <= EVEN2 + 1 - K2;
      center_slot[2] <= EVEN3 + 1 - K3;
      center_slot[3] <= EVEN4 + 1 - K4;
    end else begin
      case (engine_stage)
        2'd0: begin
          newest_slot[0] <= next_slot(newest_slot[0], ODD1);
          center_slot[0] <= next_slot(center_slot[0], EVEN1);
        end
        2'd1: begin
          newest_slot[1] <= next_slot(newest_slot[1], ODD2);
          center_slot[1] <= next_slot(center_slot[1], EVEN2);
        end
        2'd2: begin
          newest_slot[2] <= next_slot(newest_slot[2], ODD3);
          center_slot[2] <= next_slot(center_slot[2], EVEN3);
        end
        default: begin
          newest_slot[3] <= next_slot(newest_slot[3], ODD4);
          center_slot[3] <= next_slot(center_slot[3], EVEN4);
        end
      endcase
    end
  end

  // write pointers of stages 2 to 4, clocked when a stage's results are written
  wire target_clk;

  wto_icg u_target_gate (
    .clk(clk),
    .enable(target_done | ~rst_n),
    .scan_en(scan_en),
    .gclk(target_clk)
  );

  always @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_odd[1] <= 1'b0;
      target_odd[2] <= 1'b0;
      target_odd[3] <= 1'b0;
      target_odd_slot[1] <= 5'd0;
      target_odd_slot[2] <= 5'd0;
      target_odd_slot[3] <= 5'd0;
      target_even_slot[1] <= 5'd0;
      target_even_slot[2] <= 5'd0;
      target_even_slot[3] <= 5'd0;
    end else begin
      case (target)
        2'd1: begin
          target_odd[1] <= ~target_odd[1];
          if (target_odd[1]) begin
            target_odd_slot[1] <= next_slot(target_odd_slot[1], ODD2);
          end else begin
            target_even_slot[1] <= next_slot(target_even_slot[1], EVEN2);
          end
        end
        2'd2: begin
          target_odd[2] <= ~target_odd[2];
          if (target_odd[2]) begin
            target_odd_slot[2] <= next_slot(target_odd_slot[2], ODD3);
          end else begin
            target_even_slot[2] <= next_slot(target_even_slot[2], EVEN3);
          end
        end
        default: begin
          target_odd[3] <= ~target_odd[3];
          if (target_odd[3]) begin
            target_odd_slot[3] <= next_slot(target_odd_slot[3], ODD4);
          end else begin
            target_even_slot[3] <= next_slot(target_even_slot[3], EVEN4);
          end
        end
      endcase
    end
  end

  // read tags
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
      tag_valid[4] <= 1'b0;
      tag_valid[5] <= 1'b0;
    end else begin
      tag_valid[0] <= engine_read;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
      tag_valid[4] <= tag_valid[3];
      tag_valid[5] <= tag_valid[4] & tag_last[4];
    end
  end

  always @(posedge gclk) begin
    if (engine_read) begin
      tag_stage[0] <= engine_stage;
      tag_bus[0] <= engine_bus;
      tag_first[0] <= engine_tap == 5'd0;
      tag_last[0] <= center_tap;
      tag_tap[0] <= engine_tap;
    end
    tag_stage[1] <= tag_stage[0];
    tag_bus[1] <= tag_bus[0];
    tag_first[1] <= tag_first[0];
    tag_last[1] <= tag_last[0];
    tag_tap[1] <= tag_tap[0];
    tag_stage[2] <= tag_stage[1];
    tag_bus[2] <= tag_bus[1];
    tag_first[2] <= tag_first[1];
    tag_last[2] <= tag_last[1];
    tag_stage[3] <= tag_stage[2];
    tag_bus[3] <= tag_bus[2];
    tag_first[3] <= tag_first[2];
    tag_last[3] <= tag_last[2];
    tag_stage[4] <= tag_stage[3];
    tag_bus[4] <= tag_bus[3];
    tag_first[4] <= tag_first[3];
    tag_last[4] <= tag_last[3];
    tag_stage[5] <= tag_stage[4];
    tag_bus[5] <= tag_bus[4];
    tag_last[5] <= tag_last[4];
  end

  // coefficient beside the read data
  wire signed [17:0] rom_coefficient;

  wto_halfband_rom u_rom (
    .stage(tag_stage[1]),
    .tap(tag_tap[1]),
    .coefficient(rom_coefficient)
  );

  // 24 x 18 multiply as four 12 x 9 products, summed in the next cycle
  wire signed [12:0] sample_low = {1'b0, delay_rdata[11:0]};
  wire signed [11:0] sample_high = delay_rdata[23:12];
  wire signed [9:0]  coefficient_low = {1'b0, coefficient[8:0]};
  wire signed [8:0]  coefficient_high = coefficient[17:9];
  wire signed [41:0] sum_low_low = {{20{product_low_low[21]}}, product_low_low};
  wire signed [41:0] sum_low_high = {{11{product_low_high[21]}}, product_low_high, 9'd0};
  wire signed [41:0] sum_high_low = {{8{product_high_low[21]}}, product_high_low, 12'd0};
  wire signed [41:0] sum_high_high = {product_high_high[20:0], 21'd0};

  // each step is clocked only when its tag holds a read
  wire [3:0] step_clk;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : step
      wto_icg u_gate (
        .clk(clk),
        .enable(tag_valid[k + 1]),
        .scan_en(scan_en),
        .gclk(step_clk[k])
      );
    end
  endgenerate

  always @(posedge step_clk[0]) begin
    coefficient <= rom_coefficient;
  end

  always @(posedge step_clk[1]) begin
    product_low_low <= sample_low * coefficient_low;
    product_low_high <= sample_low * coefficient_high;
    product_high_low <= sample_high * coefficient_low;
    product_high_high <= sample_high * coefficient_high;
  end

  always @(posedge step_clk[2]) begin
    product <= sum_low_low + sum_low_high + sum_high_low + sum_high_high;
  end

  always @(posedge step_clk[3]) begin
    accumulator <= tag_first[4] ? product : accumulator + product;
  end

  // round and saturate
  wire signed [41:0] rounded = accumulator + (42'sd1 <<< (FRACTION_BITS - 1));
  wire signed [24:0] shifted = rounded[41:FRACTION_BITS];
  wire        too_high = shifted > 25'sd8388607;
  wire        too_low = shifted < -25'sd8388608;
  wire [23:0] saturated = too_high ? 24'h7FFFFF : too_low ? 24'h800000 : shifted[23:0];
  wire        final_stage = tag_stage[5] == 2'd3;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_write <= tag_valid[5] & ~final_stage;
      result_valid <= tag_valid[5] & final_stage;
    end
  end

  wire output_clk;
  wire final_clk;

  wto_icg u_output_gate (
    .clk(clk),
    .enable(tag_valid[5] | ~rst_n),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  wto_icg u_final_gate (
    .clk(clk),
    .enable((tag_valid[5] & final_stage) | ~rst_n),
    .scan_en(scan_en),
    .gclk(final_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_stage <= 2'd0;
      result_target_bus <= 4'd0;
      result_value <= 24'd0;
    end else begin
      result_stage <= tag_stage[5];
      result_target_bus <= tag_bus[5];
      result_value <= saturated;
    end
  end

  always @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_bus <= 4'd0;
      result_data <= 24'd0;
      result_last <= 1'b0;
    end else begin
      result_bus <= tag_bus[5];
      result_data <= saturated;
      result_last <= tag_bus[5] == LAST_BUS;
    end
  end

endmodule
