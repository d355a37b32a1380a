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
  reg  [2:0]  tick_end;
  reg  [2:0]  frame_end;

  assign busy = (|valid) | mix_valid;

  wire lane_enable = issue_valid | busy | ~rst_n;
  wire lane_clk;

  wto_icg u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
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
    tick_end <= {tick_end[1:0], issue_tick_end};
    frame_end <= {frame_end[1:0], issue_frame_end};
  end

  // the registers of cycle k are clocked only when a voice enters that cycle, so
  // the bubble slots leave them still; the sec-ded pair shares one gate for
  // cycles 9 and 10
  wire [16:0] entering = {valid[15:0], issue_valid};
  wire [16:0] stage_clk;

  genvar k;
  generate
    for (k = 0; k < 17; k = k + 1) begin : stage
      if (k != 7 && k != 10) begin : gate
        wto_icg u_gate (
          .clk(clk),
          .enable(k == 9 ? entering[9] | entering[10] : entering[k]),
          .scan_en(scan_en),
          .gclk(stage_clk[k])
        );
      end
    end
  endgenerate

  // issue: parameter and phase read requests
  wire [127:0] page_table = {8'd0, active_page};
  wire [127:0] committed_table = {8'd0, committed};

  reg  [6:0] request_voice;
  reg        request_page;
  reg        s0_committed;

  always @(posedge stage_clk[0]) begin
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

  always @(posedge stage_clk[1]) begin
    s1_voice <= request_voice;
    s1_committed <= s0_committed;
  end

  always @(posedge stage_clk[2]) begin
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
  wire [119:0] wrap_flag;
  wire [127:0] wrap_table = {8'd0, wrap_flag};

  wire [23:0] phase = phase_rdata[23:0];
  wire [24:0] phase_sum = phase + increment;
  wire        sync = sync_enable & wrap_table[master];
  wire [23:0] synced_phase = sync ? 24'd0 : phase_sum[23:0];
  wire [23:0] next_phase = s2_committed ? synced_phase : phase;
  wire        wrap = s2_committed & ~sync & phase_sum[24];

  reg         s3_wrap;
  reg  [11:0] s3_position;
  reg  [15:0] s3_knee;
  reg  [15:0] s3_slope0;
  reg  [15:0] s3_slope1;

  always @(posedge stage_clk[3]) begin
    phase_write_addr <= {1'b0, s2_voice};
    phase_wdata <= {8'd0, next_phase};
    s3_wrap <= wrap;
    s3_position <= position;
    s3_knee <= knee;
    s3_slope0 <= slope0;
    s3_slope1 <= slope1;
  end

  assign phase_write_en = valid[3];

  // fields used unchanged in cycles 5 to 15
  // they are written once into a ring of entries at the end of cycle 2 and read
  // back by distance, so each entry is clocked once per 13 lane cycles instead
  // of shifting through every stage
  localparam VOICE_DEPTH = 13;
  localparam VOICE_BITS = 24;

  wire [VOICE_BITS-1:0]             voice_fields = {frame_end[2], tick_end[2], s2_committed & table_valid[set], set,
                                                    s2_committed ? bus : 4'd0, gain};
  wire [VOICE_DEPTH*VOICE_BITS-1:0] voice_entries;
  reg  [VOICE_DEPTH-1:0]            voice_slot;

  function [VOICE_BITS-1:0] voice_pick;
    input [VOICE_DEPTH-1:0]            select;
    input [VOICE_DEPTH*VOICE_BITS-1:0] entries;
    integer n;
    begin
      voice_pick = {VOICE_BITS{1'b0}};
      for (n = 0; n < VOICE_DEPTH; n = n + 1)
        voice_pick = voice_pick | ({VOICE_BITS{select[n]}} & entries[VOICE_BITS*n +: VOICE_BITS]);
    end
  endfunction

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      voice_slot <= {{(VOICE_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      voice_slot <= {voice_slot[VOICE_DEPTH-2:0], voice_slot[VOICE_DEPTH-1]};
    end
  end

  genvar i;
  generate
    for (i = 0; i < VOICE_DEPTH; i = i + 1) begin : voice_store
      reg  [VOICE_BITS-1:0] entry;
      wire                  entry_clk;

      wto_icg u_gate (
        .clk(clk),
        .enable(lane_enable & voice_slot[i]),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= voice_fields;
      end

      assign voice_entries[VOICE_BITS*i +: VOICE_BITS] = entry;
    end
  endgenerate

  // a voice in cycle k reads the entry k - 2 slots behind the write slot
  wire [VOICE_BITS-1:0] voice_at7 = voice_pick({voice_slot[4:0], voice_slot[12:5]}, voice_entries);
  wire [VOICE_BITS-1:0] voice_at10 = voice_pick({voice_slot[7:0], voice_slot[12:8]}, voice_entries);
  wire [VOICE_BITS-1:0] voice_at14 = voice_pick({voice_slot[11:0], voice_slot[12]}, voice_entries);
  wire [VOICE_BITS-1:0] voice_at15 = voice_pick(voice_slot, voice_entries);

  // cycle 3: wrap flag of the voice, in groups of eight voices on their own gates
  genvar g;
  generate
    for (g = 0; g < 15; g = g + 1) begin : wrap_group
      reg  [7:0] flags;
      wire       group_clk;

      wto_icg u_gate (
        .clk(clk),
        .enable((valid[3] & (phase_write_addr[6:3] == g)) | ~rst_n),
        .scan_en(scan_en),
        .gclk(group_clk)
      );

      always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          flags <= 8'd0;
        end else begin
          flags[phase_write_addr[2:0]] <= s3_wrap;
        end
      end

      assign wrap_flag[8*g +: 8] = flags;
    end
  endgenerate

  // cycle 3: bend segment
  wire [15:0] bend_x = phase_wdata[23:8];
  wire        upper = bend_x >= s3_knee;

  reg  [15:0] s4_operand;
  reg  [15:0] s4_slope;
  reg         s4_upper;
  reg  [11:0] s4_position;

  always @(posedge stage_clk[4]) begin
    s4_operand <= upper ? bend_x - s3_knee : bend_x;
    s4_slope <= upper ? s3_slope1 : s3_slope0;
    s4_upper <= upper;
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

  always @(posedge stage_clk[5]) begin
    s5_bend_low <= bend_low[23:8];
    s5_bend_high <= bend_high[19:0];
    s5_upper <= s4_upper;
    s5_frame <= last_frame ? 4'd14 : s4_position[11:8];
    s5_weight <= last_frame ? 9'd256 : {1'b0, s4_position[7:0]};
  end

  // cycle 5: bend result, table requests
  // adding 32768 modulo 2^16 above the knee only inverts bit 15
  wire [19:0] bend_sum = {4'd0, s5_bend_low} + s5_bend_high;
  wire [15:0] bend = bend_sum[19:4] ^ {s5_upper, 15'd0};
  wire [2:0]  even_frame = s5_frame[3:1] + {2'd0, s5_frame[0]};
  wire [VOICE_BITS-1:0] voice_at5 = voice_pick({voice_slot[2:0], voice_slot[12:3]}, voice_entries);
  wire                  s5_set = voice_at5[20];
  wire                  s5_table_read = voice_at5[21];

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 4'd0;
    end else if (valid[5] & s5_table_read) begin
      table_en <= s5_set ? 4'b1010 : 4'b0101;
    end else begin
      table_en <= 4'd0;
    end
  end

  always @(posedge stage_clk[6]) begin
    table_even_addr <= {even_frame, bend[15:9]};
    table_odd_addr <= {s5_frame[3:1], bend[15:9]};
  end

  // table fields for cycles 7 to 12, written once at the end of cycle 5 in the same way
  localparam TABLE_DEPTH = 7;
  localparam TABLE_BITS = 29;

  wire [TABLE_BITS-1:0]             table_fields = {s5_weight, s5_frame[3:1], bend[15:9], s5_frame[0], bend[7:0], bend[8]};
  wire [TABLE_DEPTH*TABLE_BITS-1:0] table_entries;
  reg  [TABLE_DEPTH-1:0]            table_slot;

  function [TABLE_BITS-1:0] table_pick;
    input [TABLE_DEPTH-1:0]            select;
    input [TABLE_DEPTH*TABLE_BITS-1:0] entries;
    integer n;
    begin
      table_pick = {TABLE_BITS{1'b0}};
      for (n = 0; n < TABLE_DEPTH; n = n + 1)
        table_pick = table_pick | ({TABLE_BITS{select[n]}} & entries[TABLE_BITS*n +: TABLE_BITS]);
    end
  endfunction

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_slot <= {{(TABLE_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      table_slot <= {table_slot[TABLE_DEPTH-2:0], table_slot[TABLE_DEPTH-1]};
    end
  end

  generate
    for (i = 0; i < TABLE_DEPTH; i = i + 1) begin : table_store
      reg  [TABLE_BITS-1:0] entry;
      wire                  entry_clk;

      wto_icg u_gate (
        .clk(clk),
        .enable(lane_enable & table_slot[i]),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= table_fields;
      end

      assign table_entries[TABLE_BITS*i +: TABLE_BITS] = entry;
    end
  endgenerate

  // a voice in cycle k reads the entry k - 5 slots behind the write slot
  wire [TABLE_BITS-1:0] table_at7 = table_pick({table_slot[1:0], table_slot[6:2]}, table_entries);
  wire [TABLE_BITS-1:0] table_at9 = table_pick({table_slot[3:0], table_slot[6:4]}, table_entries);
  wire [TABLE_BITS-1:0] table_at10 = table_pick({table_slot[4:0], table_slot[6:5]}, table_entries);
  wire [TABLE_BITS-1:0] table_at12 = table_pick(table_slot, table_entries);

  // cycles 6 and 7: table access
  reg         s8_odd_index;
  reg         s8_set;

  always @(posedge stage_clk[8]) begin
    s8_odd_index <= table_at7[0];
    s8_set <= voice_at7[20];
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
    .clk(stage_clk[9]),
    .word(even_word),
    .odd_index(s8_odd_index),
    .pair(even_pair),
    .single(even_single),
    .double(even_double)
  );

  wto_lane_secded u_odd_check (
    .clk(stage_clk[9]),
    .word(odd_word),
    .odd_index(s8_odd_index),
    .pair(odd_pair),
    .single(odd_single),
    .double(odd_double)
  );

  reg         s10_frame_odd;

  always @(posedge stage_clk[9]) begin
    s10_frame_odd <= table_at9[9];
  end

  // cycle 10: error counts
  wire [7:0]  s10_fraction = table_at10[8:1];
  wire [9:0]  s10_odd_address = table_at10[19:10];
  wire        s10_set = voice_at10[20];
  wire        s10_table_read = voice_at10[21];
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
  wire failed_clk;

  wto_icg u_failed_gate (
    .clk(clk),
    .enable(odd_failed | even_failed | ~rst_n),
    .scan_en(scan_en),
    .gclk(failed_clk)
  );

  always @(posedge failed_clk or negedge rst_n) begin
    if (!rst_n) begin
      ded_address <= 12'd0;
    end else if (odd_failed) begin
      ded_address <= {s10_set, 1'b1, s10_odd_address};
    end else begin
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
  reg                s11_audible;

  always @(posedge stage_clk[11]) begin
    s11_first_base <= first_left;
    s11_first_step <= first_right - first_left;
    s11_second_base <= second_left;
    s11_second_step <= second_right - second_left;
    s11_fraction <= s10_fraction;
    s11_audible <= s10_table_read & ~even_double & ~odd_double;
  end

  // cycle 11: interpolation multiplies
  wire signed [28:0] first_product = s11_first_step * $signed({1'b0, s11_fraction});
  wire signed [28:0] second_product = s11_second_step * $signed({1'b0, s11_fraction});

  reg  signed [18:0] s12_first_base;
  reg  signed [19:0] s12_first_offset;
  reg  signed [18:0] s12_second_base;
  reg  signed [19:0] s12_second_offset;
  reg                s12_audible;

  always @(posedge stage_clk[12]) begin
    s12_first_base <= s11_first_base;
    s12_first_offset <= first_product[27:8];
    s12_second_base <= s11_second_base;
    s12_second_offset <= second_product[27:8];
    s12_audible <= s11_audible;
  end

  // cycle 12: interpolated samples a and c
  wire signed [19:0] first_value = s12_first_base + s12_first_offset;
  wire signed [19:0] second_value = s12_second_base + s12_second_offset;

  reg  signed [18:0] s13_first_value;
  reg  signed [19:0] s13_span;
  reg  [8:0]         s13_weight;
  reg                s13_audible;

  always @(posedge stage_clk[13]) begin
    s13_first_value <= first_value[18:0];
    s13_span <= second_value - first_value;
    s13_weight <= table_at12[28:20];
    s13_audible <= s12_audible;
  end

  // cycle 13: crossfade multiply
  wire signed [29:0] span_product = s13_span * $signed({1'b0, s13_weight});

  reg  signed [18:0] s14_first_value;
  reg  signed [19:0] s14_blend;
  reg                s14_audible;

  always @(posedge stage_clk[14]) begin
    s14_first_value <= s13_first_value;
    s14_blend <= span_product[27:8];
    s14_audible <= s13_audible;
  end

  // cycle 14: crossfaded sample y
  wire signed [19:0] blended = s14_first_value + s14_blend;

  reg  signed [18:0] s15_sample;
  reg                s15_audible;
  reg  [15:0]        s15_gain;

  always @(posedge stage_clk[15]) begin
    s15_sample <= blended[18:0];
    s15_audible <= s14_audible;
    s15_gain <= voice_at14[15:0];
  end

  // cycle 15: gain partial products
  // y * gain >>> 8 equals (y * gain[7:0] >>> 8) + y * gain[15:8] exactly
  wire signed [27:0] gain_low = s15_sample * $signed({1'b0, s15_gain[7:0]});
  wire signed [27:0] gain_high = s15_sample * $signed({1'b0, s15_gain[15:8]});

  reg  signed [19:0] s16_gain_low;
  reg  signed [26:0] s16_gain_high;
  reg  [3:0]         s16_bus;
  reg                s16_audible;
  reg                s16_tick_end;
  reg                s16_frame_end;

  always @(posedge stage_clk[16]) begin
    s16_gain_low <= gain_low[27:8];
    s16_gain_high <= gain_high[26:0];
    s16_bus <= voice_at15[19:16];
    s16_audible <= s15_audible;
    s16_tick_end <= voice_at15[22];
    s16_frame_end <= voice_at15[23];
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
      mix_tick_end <= valid[16] & s16_tick_end;
      mix_frame_end <= valid[16] & s16_frame_end;
    end
  end

endmodule
