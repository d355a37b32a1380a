module wto_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        request_pulse,
  input  wire        aud_reset_seen,
  input  wire        stop,
  input  wire        clear_done,
  input  wire [1:0]  half_free,
  output reg         issue_valid,
  output wire [6:0]  issue_voice,
  output reg         issue_tick_end,
  output reg         issue_frame_end,
  output reg         frame_start,
  output wire        frame_half,
  output reg         frame_active,
  output reg         allow_param,
  output reg         allow_phase,
  output reg         allow_table,
  output reg  [1:0]  queued,
  output reg  [15:0] frame_count
);

  reg  [6:0] slot;
  reg  [3:0] tick;
  reg        next_half;
  reg  [4:0] issue_history;
  wire       count_clk;

  // start decision
  // the next frame is decided in the cycle of the last issue, so frames
  // queued in time follow each other after exactly 16 ticks
  wire lane_free = !frame_active || issue_frame_end;
  wire start = (queued != 2'd0) && !stop && clear_done && half_free[next_half] && !aud_reset_seen && lane_free;

  // slot and tick counters
  // the slot counts issue cycles, so slot v issues voice v; a frame starts
  // at slot 120, which puts voice 0 eight cycles after frame_start
  wire       active_next = start || (frame_active && !issue_frame_end);
  wire [6:0] slot_next = start ? 7'd120 : (frame_active ? slot + 7'd1 : slot);
  wire [3:0] tick_next = start ? 4'd0 : ((frame_active && slot == 7'd119) ? tick + 4'd1 : tick);
  wire       valid_next = active_next && (slot_next[6:3] != 4'b1111);
  wire       tick_end_next = active_next && (slot_next == 7'd119);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      slot <= 7'd120;
      tick <= 4'd0;
      issue_valid <= 1'b0;
      issue_tick_end <= 1'b0;
      issue_frame_end <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_active <= active_next;
      slot <= slot_next;
      tick <= tick_next;
      issue_valid <= valid_next;
      issue_tick_end <= tick_end_next;
      issue_frame_end <= tick_end_next && (tick_next == 4'd15);
      frame_start <= start;
    end
  end

  assign issue_voice = slot;

  // request queue and half order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'd0;
      next_half <= 1'b0;
    end else if (aud_reset_seen) begin
      queued <= 2'd0;
      next_half <= 1'b0;
    end else begin
      queued <= queued + {1'b0, request_pulse} - {1'b0, start};
      next_half <= next_half ^ start;
    end
  end

  // frame_half is only read with frame_start, when next_half has just toggled
  assign frame_half = !next_half;

  // access permissions
  // issue_history[k] is issue_valid delayed by k + 1 cycles
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_history <= 5'd0;
      allow_param <= 1'b1;
      allow_phase <= 1'b1;
      allow_table <= 1'b1;
    end else begin
      issue_history <= {issue_history[3:0], issue_valid};
      allow_param <= !valid_next;
      allow_phase <= !valid_next && !issue_history[1];
      allow_table <= !issue_history[4];
    end
  end

  // frame counter
  wto_icg u_count_gate (
    .clk(clk),
    .enable(start | ~rst_n),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      frame_count <= 16'd0;
    else
      frame_count <= frame_count + 16'd1;
  end

endmodule
