module wto_lane (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               issue_valid,
  input  wire [6:0]         issue_voice,
  input  wire               issue_tick_end,
  input  wire               issue_frame_end,
  input  wire [119:0]       active_page,
  input  wire [119:0]       committed,
  input  wire [1:0]         table_valid,
  output wire               param_en,
  output wire [7:0]         param_addr,
  input  wire [63:0]        param_lo_rdata,
  input  wire [63:0]        param_hi_rdata,
  output wire               phase_read_en,
  output wire [7:0]         phase_read_addr,
  output wire               phase_write_en,
  output reg  [7:0]         phase_write_addr,
  output reg  [31:0]        phase_wdata,
  input  wire [31:0]        phase_rdata,
  output reg  [3:0]         table_en,
  output reg  [9:0]         table_even_addr,
  output reg  [9:0]         table_odd_addr,
  input  wire [63:0]        table_e0_rdata,
  input  wire [63:0]        table_e1_rdata,
  input  wire [63:0]        table_o0_rdata,
  input  wire [63:0]        table_o1_rdata,
  output reg                mix_valid,
  output reg  [3:0]         mix_bus,
  output reg  signed [19:0] mix_sample,
  output reg                mix_tick_end,
  output reg                mix_frame_end,
  output reg  [1:0]         sec_inc,
  output reg  [1:0]         ded_inc,
  output reg  [11:0]        ded_address,
  output wire               busy
);

  // valid[k] and the sk_ registers hold a voice in its cycle k
  reg  [16:0] valid;
  reg  [16:0] tick_end;
  reg  [16:0] frame_end;

  assign busy = (|valid) | mix_valid;

  wire lane_clk;

  wto_icg u_lane_gate (
    .clk(clk),
    .enable(issue_valid | busy | ~rst_n),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 17'd0;
    end else begin
      valid <= {valid[15:0], issue_valid};
    end
  end

  always @(posedge lane_clk) begin
    tick_end <= {tick_end[15:0], issue_tick_end};
    frame_end <= {frame_end[15:0], issue_frame_end};
  end

  // issue: parameter and phase read requests
  wire [127:0] page_table = {8'd0, active_page};
  wire [127:0] committed_table = {8'd0, committed};

  reg  [6:0] request_voice;
  reg        request_page;
  reg        s0_committed;

  always @(posedge lane_clk) begin
    request_voice <= issue_voice;
    request_page <= page_table[issue_voice];
    s0_committed <= committed_table[issue_voice];
  end

  assign param_en = valid[0];
  assign param_addr = {request_page, request_voice};
  assign phase_read_en = valid[0];
  assign phase_read_addr = {1'b0, request_voice};

  // cycles 0 and 1: sram access
  reg  [6:0] s1_voice;
  reg        s1_committed;
  reg  [6:0] s2_voice;
  reg        s2_committed;

  always @(posedge lane_clk) begin
    s1_voice <= request_voice;
    s1_committed <= s0_committed;
    s2_voice <= s1_voice;
    s2_committed <= s1_committed;
  end

  // cycle 2: parameter fields
  wire [23:0] increment = param_lo_rdata[23:0];
  wire [3:0]  bus = param_lo_rdata[27:24];
  wire        set = param_lo_rdata[28];
  wire        sync_enable = param_lo_rdata[29];
  wire [15:0] gain = param_lo_rdata[47:32];
  wire [11:0] position = param_lo_rdata[59:48];
  wire [15:0] knee = param_hi_rdata[15:0];
  wire [15:0] slope0 = param_hi_rdata[31:16];
  wire [15:0] slope1 = param_hi_rdata[47:32];
  wire [6:0]  master = param_hi_rdata[54:48];

  // cycle 2: phase update and hard sync
  reg  [119:0] wrap_flag;
  wire [127:0] wrap_table = {8'd0, wrap_flag};

  wire [23:0] phase = phase_rdata[23:0];
  wire [24:0] phase_sum = phase + increment;
  wire        sync = sync_enable & wrap_table[master];
  wire [23:0] synced_phase = sync ? 24'd0 : phase_sum[23:0];
  wire [23:0] next_phase = s2_committed ? synced_phase : phase;
  wire        wrap = s2_committed & ~sync & phase_sum[24];

  reg         s3_wrap;
  reg  [3:0]  s3_bus;
  reg         s3_set;
  reg         s3_table_read;
  reg  [15:0] s3_gain;
  reg  [11:0] s3_position;
  reg  [15:0] s3_knee;
  reg  [15:0] s3_slope0;
  reg  [15:0] s3_slope1;

  always @(posedge lane_clk) begin
    phase_write_addr <= {1'b0, s2_voice};
    phase_wdata <= {8'd0, next_phase};
    s3_wrap <= wrap;
    s3_bus <= s2_committed ? bus : 4'd0;
    s3_set <= set;
    s3_table_read <= s2_committed & table_valid[set];
    s3_gain <= gain;
    s3_position <= position;
    s3_knee <= knee;
    s3_slope0 <= slope0;
    s3_slope1 <= slope1;
  end

  assign phase_write_en = valid[3];

  // cycle 3: wrap flag of the voice, on its own gate
  wire wrap_clk;

  wto_icg u_wrap_gate (
    .clk(clk),
    .enable(valid[3] | ~rst_n),
    .scan_en(scan_en),
    .gclk(wrap_clk)
  );

  always @(posedge wrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_flag <= 120'd0;
    end else begin
      wrap_flag[phase_write_addr[6:0]] <= s3_wrap;
    end
  end

  // cycle 3: bend segment
  wire [15:0] bend_x = phase_wdata[23:8];
  wire        upper = bend_x >= s3_knee;

  reg  [15:0] s4_operand;
  reg  [15:0] s4_slope;
  reg         s4_upper;
  reg  [3:0]  s4_bus;
  reg         s4_set;
  reg         s4_table_read;
  reg  [15:0] s4_gain;
  reg  [11:0] s4_position;

  always @(posedge lane_clk) begin
    s4_operand <= upper ? bend_x - s3_knee : bend_x;
    s4_slope <= upper ? s3_slope1 : s3_slope0;
    s4_upper <= upper;
    s4_bus <= s3_bus;
    s4_set <= s3_set;
    s4_table_read <= s3_table_read;
    s4_gain <= s3_gain;
    s4_position <= s3_position;
  end

  // cycle 4: bend partial products, frame pair
  wire [23:0] bend_low = s4_operand * s4_slope[7:0];
  wire [23:0] bend_high = s4_operand * s4_slope[15:8];
  wire        last_frame = s4_position[11:8] == 4'd15;

  reg  [15:0] s5_bend_low;
  reg  [19:0] s5_bend_high;
  reg         s5_upper;
  reg  [3:0]  s5_frame;
  reg  [8:0]  s5_weight;
  reg  [3:0]  s5_bus;
  reg         s5_set;
  reg         s5_table_read;
  reg  [15:0] s5_gain;

  always @(posedge lane_clk) begin
    s5_bend_low <= bend_low[23:8];
    s5_bend_high <= bend_high[19:0];
    s5_upper <= s4_upper;
    s5_frame <= last_frame ? 4'd14 : s4_position[11:8];
    s5_weight <= last_frame ? 9'd256 : {1'b0, s4_position[7:0]};
    s5_bus <= s4_bus;
    s5_set <= s4_set;
    s5_table_read <= s4_table_read;
    s5_gain <= s4_gain;
  end

  // cycle 5: bend result, table requests
  // adding 32768 modulo 2^16 above the knee only inverts bit 15
  wire [19:0] bend_sum = {4'd0, s5_bend_low} + s5_bend_high;
  wire [15:0] bend = bend_sum[19:4] ^ {s5_upper, 15'd0};
  wire [2:0]  even_frame = s5_frame[3:1] + {2'd0, s5_frame[0]};

  reg         s6_odd_index;
  reg  [7:0]  s6_fraction;
  reg         s6_frame_odd;
  reg  [8:0]  s6_weight;
  reg  [3:0]  s6_bus;
  reg         s6_set;
  reg         s6_table_read;
  reg  [15:0] s6_gain;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 4'd0;
    end else if (valid[5] & s5_table_read) begin
      table_en <= s5_set ? 4'b1010 : 4'b0101;
    end else begin
      table_en <= 4'd0;
    end
  end

  always @(posedge lane_clk) begin
    table_even_addr <= {even_frame, bend[15:9]};
    table_odd_addr <= {s5_frame[3:1], bend[15:9]};
    s6_odd_index <= bend[8];
    s6_fraction <= bend[7:0];
    s6_frame_odd <= s5_frame[0];
    s6_weight <= s5_weight;
    s6_bus <= s5_bus;
    s6_set <= s5_set;
    s6_table_read <= s5_table_read;
    s6_gain <= s5_gain;
  end

  // cycles 6 and 7: table access
  reg         s7_odd_index;
  reg  [7:0]  s7_fraction;
  reg         s7_frame_odd;
  reg  [9:0]  s7_odd_address;
  reg  [8:0]  s7_weight;
  reg  [3:0]  s7_bus;
  reg         s7_set;
  reg         s7_table_read;
  reg  [15:0] s7_gain;

  reg         s8_odd_index;
  reg  [7:0]  s8_fraction;
  reg         s8_frame_odd;
  reg  [9:0]  s8_odd_address;
  reg  [8:0]  s8_weight;
  reg  [3:0]  s8_bus;
  reg         s8_set;
  reg         s8_table_read;
  reg  [15:0] s8_gain;

  always @(posedge lane_clk) begin
    s7_odd_index <= s6_odd_index;
    s7_fraction <= s6_fraction;
    s7_frame_odd <= s6_frame_odd;
    s7_odd_address <= table_odd_addr;
    s7_weight <= s6_weight;
    s7_bus <= s6_bus;
    s7_set <= s6_set;
    s7_table_read <= s6_table_read;
    s7_gain <= s6_gain;
    s8_odd_index <= s7_odd_index;
    s8_fraction <= s7_fraction;
    s8_frame_odd <= s7_frame_odd;
    s8_odd_address <= s7_odd_address;
    s8_weight <= s7_weight;
    s8_bus <= s7_bus;
    s8_set <= s7_set;
    s8_table_read <= s7_table_read;
    s8_gain <= s7_gain;
  end

  // cycles 8 and 9: set select, sec-ded, pair select
  wire [63:0] even_word = s8_set ? table_e1_rdata : table_e0_rdata;
  wire [63:0] odd_word = s8_set ? table_o1_rdata : table_o0_rdata;
  wire [37:0] even_pair;
  wire [37:0] odd_pair;
  wire        even_single;
  wire        even_double;
  wire        odd_single;
  wire        odd_double;

  wto_lane_secded u_even_check (
    .clk(lane_clk),
    .word(even_word),
    .odd_index(s8_odd_index),
    .pair(even_pair),
    .single(even_single),
    .double(even_double)
  );

  wto_lane_secded u_odd_check (
    .clk(lane_clk),
    .word(odd_word),
    .odd_index(s8_odd_index),
    .pair(odd_pair),
    .single(odd_single),
    .double(odd_double)
  );

  reg  [7:0]  s9_fraction;
  reg         s9_frame_odd;
  reg  [9:0]  s9_odd_address;
  reg  [8:0]  s9_weight;
  reg  [3:0]  s9_bus;
  reg         s9_set;
  reg         s9_table_read;
  reg  [15:0] s9_gain;

  reg  [7:0]  s10_fraction;
  reg         s10_frame_odd;
  reg  [9:0]  s10_odd_address;
  reg  [8:0]  s10_weight;
  reg  [3:0]  s10_bus;
  reg         s10_set;
  reg         s10_table_read;
  reg  [15:0] s10_gain;

  always @(posedge lane_clk) begin
    s9_fraction <= s8_fraction;
    s9_frame_odd <= s8_frame_odd;
    s9_odd_address <= s8_odd_address;
    s9_weight <= s8_weight;
    s9_bus <= s8_bus;
    s9_set <= s8_set;
    s9_table_read <= s8_table_read;
    s9_gain <= s8_gain;
    s10_fraction <= s9_fraction;
    s10_frame_odd <= s9_frame_odd;
    s10_odd_address <= s9_odd_address;
    s10_weight <= s9_weight;
    s10_bus <= s9_bus;
    s10_set <= s9_set;
    s10_table_read <= s9_table_read;
    s10_gain <= s9_gain;
  end

  // cycle 10: error counts
  wire        checked = valid[10] & s10_table_read;
  wire        even_corrected = checked & even_single;
  wire        odd_corrected = checked & odd_single;
  wire        even_failed = checked & even_double;
  wire        odd_failed = checked & odd_double;
  wire [2:0]  even_address_frame = s10_odd_address[9:7] + {2'd0, s10_frame_odd};

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_inc <= 2'd0;
      ded_inc <= 2'd0;
    end else begin
      sec_inc <= {1'b0, even_corrected} + {1'b0, odd_corrected};
      ded_inc <= {1'b0, even_failed} + {1'b0, odd_failed};
    end
  end

  // the odd word is checked last, so its location wins
  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ded_address <= 12'd0;
    end else if (odd_failed) begin
      ded_address <= {s10_set, 1'b1, s10_odd_address};
    end else if (even_failed) begin
      ded_address <= {s10_set, 1'b0, even_address_frame, s10_odd_address[6:0]};
    end
  end

  // cycle 10: frame f and f+1, sample steps
  wire [37:0]        first_pair = s10_frame_odd ? odd_pair : even_pair;
  wire [37:0]        second_pair = s10_frame_odd ? even_pair : odd_pair;
  wire signed [18:0] first_left = first_pair[18:0];
  wire signed [18:0] first_right = first_pair[37:19];
  wire signed [18:0] second_left = second_pair[18:0];
  wire signed [18:0] second_right = second_pair[37:19];

  reg  signed [18:0] s11_first_base;
  reg  signed [19:0] s11_first_step;
  reg  signed [18:0] s11_second_base;
  reg  signed [19:0] s11_second_step;
  reg  [7:0]         s11_fraction;
  reg  [8:0]         s11_weight;
  reg  [3:0]         s11_bus;
  reg                s11_audible;
  reg  [15:0]        s11_gain;

  always @(posedge lane_clk) begin
    s11_first_base <= first_left;
    s11_first_step <= first_right - first_left;
    s11_second_base <= second_left;
    s11_second_step <= second_right - second_left;
    s11_fraction <= s10_fraction;
    s11_weight <= s10_weight;
    s11_bus <= s10_bus;
    s11_audible <= s10_table_read & ~even_double & ~odd_double;
    s11_gain <= s10_gain;
  end

  // cycle 11: interpolation multiplies
  wire signed [28:0] first_product = s11_first_step * $signed({1'b0, s11_fraction});
  wire signed [28:0] second_product = s11_second_step * $signed({1'b0, s11_fraction});

  reg  signed [18:0] s12_first_base;
  reg  signed [19:0] s12_first_offset;
  reg  signed [18:0] s12_second_base;
  reg  signed [19:0] s12_second_offset;
  reg  [8:0]         s12_weight;
  reg  [3:0]         s12_bus;
  reg                s12_audible;
  reg  [15:0]        s12_gain;

  always @(posedge lane_clk) begin
    s12_first_base <= s11_first_base;
    s12_first_offset <= first_product[27:8];
    s12_second_base <= s11_second_base;
    s12_second_offset <= second_product[27:8];
    s12_weight <= s11_weight;
    s12_bus <= s11_bus;
    s12_audible <= s11_audible;
    s12_gain <= s11_gain;
  end

  // cycle 12: interpolated samples a and c
  wire signed [19:0] first_value = s12_first_base + s12_first_offset;
  wire signed [19:0] second_value = s12_second_base + s12_second_offset;

  reg  signed [18:0] s13_first_value;
  reg  signed [19:0] s13_span;
  reg  [8:0]         s13_weight;
  reg  [3:0]         s13_bus;
  reg                s13_audible;
  reg  [15:0]        s13_gain;

  always @(posedge lane_clk) begin
    s13_first_value <= first_value[18:0];
    s13_span <= second_value - first_value;
    s13_weight <= s12_weight;
    s13_bus <= s12_bus;
    s13_audible <= s12_audible;
    s13_gain <= s12_gain;
  end

  // cycle 13: crossfade multiply
  wire signed [29:0] span_product = s13_span * $signed({1'b0, s13_weight});

  reg  signed [18:0] s14_first_value;
  reg  signed [19:0] s14_blend;
  reg  [3:0]         s14_bus;
  reg                s14_audible;
  reg  [15:0]        s14_gain;

  always @(posedge lane_clk) begin
    s14_first_value <= s13_first_value;
    s14_blend <= span_product[27:8];
    s14_bus <= s13_bus;
    s14_audible <= s13_audible;
    s14_gain <= s13_gain;
  end

  // cycle 14: crossfaded sample y
  wire signed [19:0] blended = s14_first_value + s14_blend;

  reg  signed [18:0] s15_sample;
  reg  [3:0]         s15_bus;
  reg                s15_audible;
  reg  [15:0]        s15_gain;

  always @(posedge lane_clk) begin
    s15_sample <= blended[18:0];
    s15_bus <= s14_bus;
    s15_audible <= s14_audible;
    s15_gain <= s14_gain;
  end

  // cycle 15: gain partial products
  // y * gain >>> 8 equals (y * gain[7:0] >>> 8) + y * gain[15:8] exactly
  wire signed [27:0] gain_low = s15_sample * $signed({1'b0, s15_gain[7:0]});
  wire signed [27:0] gain_high = s15_sample * $signed({1'b0, s15_gain[15:8]});

  reg  signed [19:0] s16_gain_low;
  reg  signed [26:0] s16_gain_high;
  reg  [3:0]         s16_bus;
  reg                s16_audible;

  always @(posedge lane_clk) begin
    s16_gain_low <= gain_low[27:8];
    s16_gain_high <= gain_high[26:0];
    s16_bus <= s15_bus;
    s16_audible <= s15_audible;
  end

  // cycle 16: contribution to the mix buses
  wire signed [26:0] gained = s16_gain_high + s16_gain_low;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_bus <= 4'd0;
      mix_sample <= 20'sd0;
      mix_tick_end <= 1'b0;
      mix_frame_end <= 1'b0;
    end else begin
      mix_valid <= valid[16];
      mix_bus <= valid[16] ? s16_bus : 4'd0;
      mix_sample <= (valid[16] & s16_audible) ? gained[26:7] : 20'sd0;
      mix_tick_end <= valid[16] & tick_end[16];
      mix_frame_end <= valid[16] & frame_end[16];
    end
  end

endmodule
