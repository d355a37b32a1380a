module wto_outbuf #(
  parameter NUM_BUSES = 8
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        aud_reset_seen,
  input  wire        scan_en,
  input  wire        frame_start,
  input  wire        frame_half,
  input  wire        result_valid,
  input  wire [3:0]  result_bus,
  input  wire [23:0] result_data,
  input  wire        result_last,
  output reg  [1:0]  half_free,
  output reg         request_pulse,
  output reg         overrun_pulse,
  input  wire        aud_clk,
  input  wire        aud_rst_n,
  input  wire        core_reset_seen_aud,
  input  wire        aud_req,
  input  wire        aud_ready,
  output reg         aud_valid,
  output reg  [23:0] aud_data,
  output reg  [3:0]  aud_chan
);

  localparam WORDS = 2 * NUM_BUSES;
  localparam [4:0] HALF_OFFSET = NUM_BUSES[4:0];
  localparam [3:0] LAST_CHAN = HALF_OFFSET[3:0] - 4'd1;

  // crossing toggles
  reg  [1:0] handover;
  reg  [1:0] release_toggle;
  reg        request_toggle;
  reg        overrun_toggle;
  wire [1:0] handover_seen;
  wire [1:0] release_seen;
  wire       request_seen;
  wire       overrun_seen;

  // core side

  reg        request_last;
  reg        overrun_last;
  reg  [1:0] busy;

  wto_sync #(
    .WIDTH(4),
    .STAGES(3)
  ) u_core_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({overrun_toggle, request_toggle, release_toggle}),
    .q({overrun_seen, request_seen, release_seen})
  );

  // request and overrun events
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_last <= 1'b0;
      overrun_last <= 1'b0;
      request_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else if (aud_reset_seen) begin
      request_last <= 1'b0;
      overrun_last <= 1'b0;
      request_pulse <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      request_last <= request_seen;
      overrun_last <= overrun_seen;
      request_pulse <= request_seen != request_last;
      overrun_pulse <= overrun_seen != overrun_last;
    end
  end

  // frame tags, one per frame between its start and its last result
  // a tag is marked stale by an audio reset, so the results of a frame
  // started before that reset are dropped and never handed over
  reg  [1:0] tag_half;
  reg  [1:0] tag_live;
  reg  [1:0] tag_valid;
  reg        tag_write;
  reg        tag_read;

  wire head_valid = tag_valid[tag_read];
  wire head_half = tag_half[tag_read];
  wire head_live = tag_live[tag_read] && !aud_reset_seen;
  wire tag_pop = result_valid && result_last && head_valid;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_half <= 2'b00;
      tag_live <= 2'b00;
      tag_valid <= 2'b00;
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (tag_pop) begin
        tag_valid[tag_read] <= 1'b0;
        tag_read <= !tag_read;
      end
      if (frame_start) begin
        tag_half[tag_write] <= frame_half;
        tag_valid[tag_write] <= 1'b1;
        tag_write <= !tag_write;
      end
      if (aud_reset_seen)
        tag_live <= 2'b00;
      else if (frame_start)
        tag_live[tag_write] <= 1'b1;
    end
  end

  // half state
  // a half is free once the audio side has released it and no frame owns it
  wire [1:0] owner_done = {tag_pop && head_half, tag_pop && !head_half};
  wire [1:0] handed = owner_done & {2{head_live}};
  wire [1:0] claimed = {frame_start && frame_half, frame_start && !frame_half};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 2'b00;
      handover <= 2'b00;
      half_free <= 2'b00;
    end else begin
      busy <= (busy & ~owner_done) | claimed;
      if (aud_reset_seen) begin
        handover <= 2'b00;
        half_free <= 2'b00;
      end else begin
        handover <= handover ^ handed;
        half_free <= (handover ^ release_seen) & ~busy & ~claimed;
      end
    end
  end

  // half storage, one gated word per bus and half, with no reset so that a
  // word read by the audio side stays intact through a core reset
  wire [24*WORDS-1:0] stored;
  wire [4:0]          write_index = head_half ? {1'b0, result_bus} + HALF_OFFSET : {1'b0, result_bus};
  wire [WORDS-1:0]    write_select = {{(WORDS-1){1'b0}}, result_valid && head_valid && head_live} << write_index;

  genvar i;
  generate
    for (i = 0; i < WORDS; i = i + 1) begin : word
      wire       word_clk;
      reg [23:0] value;

      wto_icg u_gate (
        .clk(core_clk),
        .enable(write_select[i]),
        .scan_en(scan_en),
        .gclk(word_clk)
      );

      always @(posedge word_clk) begin
        value <= result_data;
      end

      assign stored[24*i +: 24] = value;
    end
  endgenerate

  // audio side
  // after either reset both halves hold frames of zeros, answered to
  // requests 0 and 1

  wire       aud_run = !core_reset_seen_aud;
  reg  [1:0] handover_last;
  reg  [1:0] outstanding;
  reg  [1:0] pending;
  reg  [1:0] full;
  reg  [1:0] zero;
  reg        answer_half;
  wire       data_clk;

  wto_sync #(
    .WIDTH(2),
    .STAGES(3)
  ) u_aud_sync (
    .clk(aud_clk),
    .rst_n(aud_rst_n),
    .d(handover),
    .q(handover_seen)
  );

  // acceptance
  // a handover seen in the request's own cycle lowers the count it is judged on
  wire [1:0] handover_event = handover_seen ^ handover_last;
  wire [1:0] outstanding_now = outstanding - {1'b0, handover_event[0]} - {1'b0, handover_event[1]};
  wire       accept = aud_req && aud_run && (outstanding_now != 2'd3);
  wire       overrun = aud_req && aud_run && (outstanding_now == 2'd3);

  // answer stream
  wire       handshake = aud_valid && aud_ready;
  wire       last_sample = aud_chan == LAST_CHAN;
  wire       answer_done = handshake && last_sample;
  wire       answer_start = !aud_valid && (pending != 2'd0) && full[answer_half];
  wire       load = aud_run && (answer_start || (handshake && !last_sample));
  wire [1:0] answer_mask = {answer_done && answer_half, answer_done && !answer_half};
  wire [3:0] chan_next = aud_valid ? aud_chan + 4'd1 : 4'd0;
  wire [4:0] read_index = answer_half ? {1'b0, chan_next} + HALF_OFFSET : {1'b0, chan_next};
  wire [23:0] sample = zero[answer_half] ? 24'd0 : stored[24*read_index +: 24];

  always @(posedge aud_clk or negedge aud_rst_n) begin
    if (!aud_rst_n) begin
      handover_last <= 2'b00;
      outstanding <= 2'd0;
      pending <= 2'd0;
      full <= 2'b11;
      zero <= 2'b11;
      release_toggle <= 2'b00;
      answer_half <= 1'b0;
      request_toggle <= 1'b0;
      overrun_toggle <= 1'b0;
      aud_valid <= 1'b0;
    end else if (!aud_run) begin
      handover_last <= 2'b00;
      outstanding <= 2'd0;
      pending <= 2'd0;
      full <= 2'b11;
      zero <= 2'b11;
      release_toggle <= 2'b00;
      answer_half <= 1'b0;
      request_toggle <= 1'b0;
      overrun_toggle <= 1'b0;
      aud_valid <= 1'b0;
    end else begin
      handover_last <= handover_seen;
      outstanding <= outstanding_now + {1'b0, accept};
      pending <= pending + {1'b0, accept} - {1'b0, answer_done};
      full <= (full & ~answer_mask) | handover_event;
      zero <= zero & ~handover_event;
      release_toggle <= release_toggle ^ answer_mask;
      answer_half <= answer_half ^ answer_done;
      request_toggle <= request_toggle ^ accept;
      overrun_toggle <= overrun_toggle ^ overrun;
      aud_valid <= answer_start || (aud_valid && !answer_done);
    end
  end

  // output registers, clocked only when a sample is loaded
  wto_icg u_data_gate (
    .clk(aud_clk),
    .enable(load | ~aud_rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always @(posedge data_clk or negedge aud_rst_n) begin
    if (!aud_rst_n) begin
      aud_data <= 24'd0;
      aud_chan <= 4'd0;
    end else begin
      aud_data <= sample;
      aud_chan <= chan_next;
    end
  end

endmodule
