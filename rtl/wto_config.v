module wto_config (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          hreset_seen,
  input  wire [2:0]    write_pointer,
  input  wire [183:0]  fifo_entries,
  output reg  [2:0]    read_pointer,
  input  wire          read_request,
  input  wire [13:0]   read_address,
  output reg           read_acknowledge,
  output reg  [31:0]   read_data,
  output reg  [119:0]  active_page,
  output reg  [119:0]  committed,
  output reg  [1:0]    table_valid,
  output reg           stop,
  output reg           clear_done,
  input  wire          issue_valid,
  input  wire          allow_param,
  input  wire          allow_phase,
  input  wire          allow_table,
  input  wire          delay_free,
  input  wire [1:0]    sec_inc,
  input  wire [1:0]    ded_inc,
  input  wire [11:0]   ded_address,
  input  wire          overrun_pulse,
  input  wire          frame_active,
  input  wire          lane_busy,
  input  wire          decimator_active,
  input  wire [1:0]    queued,
  input  wire [15:0]   frame_count,
  output reg           param_lo_en,
  output reg           param_hi_en,
  output reg           param_we,
  output reg  [7:0]    param_addr,
  output reg  [63:0]   param_lo_wdata,
  output reg  [63:0]   param_hi_wdata,
  input  wire [63:0]   param_lo_rdata,
  input  wire [63:0]   param_hi_rdata,
  output reg           phase_read_en,
  output reg           phase_write_en,
  output reg  [7:0]    phase_addr,
  output reg  [31:0]   phase_wdata,
  input  wire [31:0]   phase_rdata,
  output reg           delay_en,
  output reg           delay_we,
  output reg  [9:0]    delay_addr,
  output reg  [31:0]   delay_wdata,
  input  wire [31:0]   delay_rdata,
  output reg  [3:0]    table_en,
  output reg           table_we,
  output reg  [9:0]    table_addr,
  output reg  [63:0]   table_wdata,
  input  wire [63:0]   table_e0_rdata,
  input  wire [63:0]   table_e1_rdata,
  input  wire [63:0]   table_o0_rdata,
  input  wire [63:0]   table_o1_rdata
);

  localparam [3:0] E_CLEAR = 4'd0;
  localparam [3:0] E_IDLE = 4'd1;
  localparam [3:0] E_DECODE = 4'd2;
  localparam [3:0] E_READ = 4'd3;
  localparam [3:0] E_READ_SRAM = 4'd4;
  localparam [3:0] E_READ_CAPTURE = 4'd5;
  localparam [3:0] E_TAKE = 4'd6;
  localparam [3:0] E_RETURN = 4'd7;
  localparam [3:0] E_WRITE = 4'd8;

  reg  [3:0]   state;
  reg  [9:0]   clear_count;
  reg  [2:0]   read_binary;
  reg          read_live;
  reg          commit_waiting;
  reg  [119:0] pending;

  // crossing from hclk
  wire [2:0] write_pointer_seen;
  wire       request_seen;

  wto_sync #(
    .WIDTH(4),
    .STAGES(3)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({read_request, write_pointer}),
    .q({request_seen, write_pointer_seen})
  );

  wire fifo_ready = write_pointer_seen != read_pointer && !hreset_seen;
  wire read_waiting = request_seen != read_acknowledge && !hreset_seen;
  wire engine_free = state == E_IDLE && !commit_waiting;
  wire take_write = engine_free && fifo_ready;
  wire take_read = engine_free && !fifo_ready && read_waiting;
  wire take = take_write || take_read;

  wire [45:0] entry = fifo_entries[46*read_binary[1:0] +: 46];

  // command
  reg  [13:0] command_address;
  reg  [31:0] command_data;
  reg         command_write;
  wire        command_clk;

  wto_icg u_command_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  always @(posedge command_clk) begin
    command_address <= take_write ? entry[45:32] : read_address;
    command_data <= entry[31:0];
  end

  // fifo read side and read toggle
  // a read taken before hresetn is still finished by the engine, but its
  // acknowledge is dropped because the hclk end has restarted from zero
  wire [2:0] read_next = read_binary + 3'd1;
  wire       finish;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 3'd0;
      read_pointer <= 3'd0;
      read_acknowledge <= 1'b0;
      read_live <= 1'b0;
      command_write <= 1'b0;
    end else if (hreset_seen) begin
      read_binary <= 3'd0;
      read_pointer <= 3'd0;
      read_acknowledge <= 1'b0;
      read_live <= 1'b0;
    end else begin
      if (take_write) begin
        read_binary <= read_next;
        read_pointer <= read_next ^ (read_next >> 1);
      end
      if (take) begin
        read_live <= take_read;
        command_write <= take_write;
      end
      if (finish && read_live)
        read_acknowledge <= !read_acknowledge;
    end
  end

  // command decode
  wire [3:0]  region = command_address[13:10];
  wire [4:0]  register_index = command_address[4:0];
  wire [6:0]  voice = command_address[8:2];
  wire [1:0]  word = command_address[1:0];
  wire        in_registers = region == 4'h0 && command_address[9:5] == 5'd0;
  wire        in_voice = region == 4'h1 && command_address[9:2] < 8'd120;
  wire        in_phase = region == 4'h2 && command_address[9:8] == 2'b00;
  wire        in_delay = region == 4'h3;
  wire        in_param_raw = region == 4'h4;
  wire        in_table_raw = command_address[13];
  wire        decode = state == E_DECODE;
  wire        register_write = decode && command_write && in_registers;
  wire        table_write = register_write && register_index == 5'd19;

  // page bits of the addressed voice
  wire [127:0] page_table = {8'd0, active_page};
  wire [127:0] pending_table = {8'd0, pending};
  wire [127:0] committed_table = {8'd0, committed};
  wire         voice_page = page_table[voice];
  wire         voice_pending = pending_table[voice];
  wire         voice_committed = committed_table[voice];
  wire         voice_stored = voice_pending || voice_committed;
  wire         voice_copy = in_voice && command_write && !voice_pending;
  wire         inactive_side = voice_pending || (command_write && !voice_committed);

  // what the command needs from the srams
  wire param_access = in_voice || in_param_raw;
  wire needs_read = (in_voice && voice_stored) || in_param_raw || ((in_phase || in_delay || in_table_raw) && !command_write);
  wire needs_write = (in_voice && command_write && !voice_stored) || ((in_phase || in_delay) && command_write) || table_write;

  wire [1:0] table_select = table_write ? {command_data[7], command_data[11]} : {command_address[8], command_address[12]};
  wire       table_access = table_write || (in_table_raw && !command_write);

  reg        target_lo;
  reg        target_hi;
  reg        target_phase;
  reg        target_delay;
  reg  [3:0] target_table;
  reg        read_half;
  reg        flip_page;
  reg        mark_pending;

  wire sram_allowed = ((target_lo || target_hi) && allow_param) || (target_phase && allow_phase) || (target_delay && delay_free) || ((|target_table) && allow_table);
  wire issue = (state == E_READ || state == E_WRITE) && sram_allowed;
  wire issue_write = state == E_WRITE;
  wire clear_step = state == E_CLEAR && allow_phase && delay_free;

  assign finish = (decode && !command_write && !needs_read) || state == E_RETURN;

  // engine sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= E_CLEAR;
      clear_count <= 10'd0;
      clear_done <= 1'b0;
    end else begin
      case (state)
        E_CLEAR: begin
          if (clear_step) begin
            clear_count <= clear_count + 10'd1;
            if (clear_count == 10'd1023) begin
              clear_done <= 1'b1;
              state <= E_IDLE;
            end
          end
        end

        E_IDLE: begin
          if (take)
            state <= E_DECODE;
        end

        E_DECODE: begin
          if (needs_read)
            state <= E_READ;
          else if (needs_write)
            state <= E_WRITE;
          else
            state <= E_IDLE;
        end

        E_READ: begin
          if (sram_allowed)
            state <= E_READ_SRAM;
        end

        E_READ_SRAM: begin
          state <= E_READ_CAPTURE;
        end

        E_READ_CAPTURE: begin
          state <= E_TAKE;
        end

        E_TAKE: begin
          if (command_write)
            state <= E_WRITE;
          else
            state <= E_RETURN;
        end

        E_WRITE: begin
          if (sram_allowed)
            state <= E_IDLE;
        end

        default: begin
          state <= E_IDLE;
        end
      endcase
    end
  end

  // targets of the command
  wire target_clk;

  wto_icg u_target_gate (
    .clk(clk),
    .enable(decode | ~rst_n),
    .scan_en(scan_en),
    .gclk(target_clk)
  );

  always @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_lo <= 1'b0;
      target_hi <= 1'b0;
      target_phase <= 1'b0;
      target_delay <= 1'b0;
      target_table <= 4'd0;
      read_half <= 1'b0;
      flip_page <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      target_lo <= param_access && (!word[1] || voice_copy);
      target_hi <= param_access && (word[1] || voice_copy);
      target_phase <= in_phase;
      target_delay <= in_delay;
      target_table <= table_access ? 4'b0001 << table_select : 4'd0;
      read_half <= (param_access || in_table_raw) && word[0];
      flip_page <= voice_copy && voice_committed;
      mark_pending <= in_voice && command_write;
    end
  end

  // request enables, one cycle each
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_lo_en <= 1'b0;
      param_hi_en <= 1'b0;
      phase_read_en <= 1'b0;
      phase_write_en <= 1'b0;
      delay_en <= 1'b0;
      table_en <= 4'd0;
    end else begin
      param_lo_en <= issue && target_lo;
      param_hi_en <= issue && target_hi;
      phase_read_en <= issue && target_phase && !issue_write;
      phase_write_en <= (issue && target_phase && issue_write) || (clear_step && clear_count[9:8] == 2'b00);
      delay_en <= (issue && target_delay) || clear_step;
      table_en <= {4{issue}} & target_table;
    end
  end

  // request addresses and write flags
  wire address_clk;

  wto_icg u_address_gate (
    .clk(clk),
    .enable(decode | issue | clear_step | (state == E_TAKE) | ~rst_n),
    .scan_en(scan_en),
    .gclk(address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      param_we <= 1'b0;
      param_addr <= 8'd0;
      phase_addr <= 8'd0;
      delay_we <= 1'b0;
      delay_addr <= 10'd0;
      table_we <= 1'b0;
      table_addr <= 10'd0;
    end else begin
      if (decode && in_voice)
        param_addr <= {voice_page ^ inactive_side, voice};
      else if (decode && in_param_raw)
        param_addr <= command_address[9:2];
      else if (state == E_TAKE && flip_page)
        param_addr[7] <= !param_addr[7];
      if (clear_step)
        phase_addr <= clear_count[7:0];
      else if (decode)
        phase_addr <= command_address[7:0];
      if (clear_step)
        delay_addr <= clear_count;
      else if (decode)
        delay_addr <= command_address[9:0];
      if (decode)
        table_addr <= table_write ? {command_data[10:8], command_data[6:0]} : {command_address[11:9], command_address[7:1]};
      if (issue) begin
        param_we <= issue_write;
        table_we <= issue_write;
      end
      if (issue || clear_step)
        delay_we <= issue_write || clear_step;
    end
  end

  // parameter write data
  // the first write to a voice merges into a copy of the active page, or
  // into zeros for a voice never committed, and later writes merge into the word read
  wire        param_load = (decode && voice_copy && !voice_committed) || (state == E_TAKE && command_write);
  wire [63:0] lo_source = state == E_TAKE ? param_lo_rdata : 64'd0;
  wire [63:0] hi_source = state == E_TAKE ? param_hi_rdata : 64'd0;
  wire        param_clk;

  wto_icg u_param_gate (
    .clk(clk),
    .enable(param_load),
    .scan_en(scan_en),
    .gclk(param_clk)
  );

  always @(posedge param_clk) begin
    case (word)
      2'd0: begin
        param_lo_wdata <= {lo_source[63:32], command_data};
        param_hi_wdata <= hi_source;
      end
      2'd1: begin
        param_lo_wdata <= {command_data, lo_source[31:0]};
        param_hi_wdata <= hi_source;
      end
      2'd2: begin
        param_lo_wdata <= lo_source;
        param_hi_wdata <= {hi_source[63:32], command_data};
      end
      default: begin
        param_lo_wdata <= lo_source;
        param_hi_wdata <= {command_data, hi_source[31:0]};
      end
    endcase
  end

  // phase and delay write data
  // reset to zero, which is what the clear after core reset writes
  wire phase_load = decode && in_phase && command_write;
  wire delay_load = decode && in_delay && command_write;
  wire phase_clk;
  wire delay_clk;

  wto_icg u_phase_gate (
    .clk(clk),
    .enable(phase_load | ~rst_n),
    .scan_en(scan_en),
    .gclk(phase_clk)
  );

  wto_icg u_delay_gate (
    .clk(clk),
    .enable(delay_load | ~rst_n),
    .scan_en(scan_en),
    .gclk(delay_clk)
  );

  always @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n)
      phase_wdata <= 32'd0;
    else
      phase_wdata <= command_data;
  end

  always @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n)
      delay_wdata <= 32'd0;
    else
      delay_wdata <= command_data;
  end

  // table staging registers
  reg  [31:0] table_data0;
  reg  [31:0] table_data1;
  reg  [31:0] table_data2;
  wire [2:0]  table_data_load;
  wire [2:0]  table_data_clk;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : staging
      assign table_data_load[i] = register_write && register_index == 5'd16 + i;

      wto_icg u_gate (
        .clk(clk),
        .enable(table_data_load[i] | ~rst_n),
        .scan_en(scan_en),
        .gclk(table_data_clk[i])
      );
    end
  endgenerate

  always @(posedge table_data_clk[0] or negedge rst_n) begin
    if (!rst_n)
      table_data0 <= 32'd0;
    else
      table_data0 <= command_data;
  end

  always @(posedge table_data_clk[1] or negedge rst_n) begin
    if (!rst_n)
      table_data1 <= 32'd0;
    else
      table_data1 <= command_data;
  end

  always @(posedge table_data_clk[2] or negedge rst_n) begin
    if (!rst_n)
      table_data2 <= 32'd0;
    else
      table_data2 <= command_data;
  end

  // table write data
  wire [63:0] encoded;
  wire        table_clk;

  wto_secded_encode u_encode (
    .data({table_data2[18:0], table_data1[18:0], table_data0[18:0]}),
    .word(encoded)
  );

  wto_icg u_table_gate (
    .clk(clk),
    .enable(table_write),
    .scan_en(scan_en),
    .gclk(table_clk)
  );

  always @(posedge table_clk) begin
    table_wdata <= command_data[31] ? {table_data1, table_data0} : encoded;
  end

  // read return
  reg  [63:0] engine_rdata;
  wire        capture = state == E_TAKE && !command_write;
  wire        capture_clk;

  wto_icg u_capture_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always @(posedge capture_clk) begin
    engine_rdata <= ({64{target_lo}} & param_lo_rdata)
                  | ({64{target_hi}} & param_hi_rdata)
                  | ({64{target_phase}} & {32'd0, phase_rdata})
                  | ({64{target_delay}} & {32'd0, delay_rdata})
                  | ({64{target_table[0]}} & table_e0_rdata)
                  | ({64{target_table[1]}} & table_e1_rdata)
                  | ({64{target_table[2]}} & table_o0_rdata)
                  | ({64{target_table[3]}} & table_o1_rdata);
  end

  // registers
  reg  [15:0] sec_count;
  reg  [15:0] ded_count;
  reg  [15:0] overrun_count;
  reg  [11:0] ded_location;
  reg         ded_seen;
  reg         ded_stop;
  reg  [31:0] register_value;

  always @(*) begin
    case (register_index)
      5'd4: register_value = {30'd0, ded_stop, stop};
      5'd5: register_value = {27'd0, queued, commit_waiting, decimator_active, frame_active || lane_busy};
      5'd7: register_value = {30'd0, table_valid};
      5'd8: register_value = {16'd0, sec_count};
      5'd9: register_value = {16'd0, ded_count};
      5'd10: register_value = {ded_seen, 19'd0, ded_location};
      5'd11: register_value = {16'd0, overrun_count};
      5'd12: register_value = {16'd0, frame_count};
      5'd16: register_value = table_data0;
      5'd17: register_value = table_data1;
      5'd18: register_value = table_data2;
      default: register_value = 32'd0;
    endcase
  end

  wire        read_load = finish && read_live;
  wire        read_clk;

  wto_icg u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  // no reset, so that a read answered just before a core reset still
  // returns its data while the acknowledge is on its way to hclk
  always @(posedge read_clk) begin
    if (state == E_RETURN)
      read_data <= read_half ? engine_rdata[63:32] : engine_rdata[31:0];
    else if (in_registers)
      read_data <= register_value;
    else
      read_data <= 32'd0;
  end

  // control registers
  // a double error counted in the cycle of a CTRL write still sets stop
  wire control_write = register_write && register_index == 5'd4;
  wire ded_event = ded_inc != 2'd0;
  wire ded_stop_next = control_write ? command_data[1] : ded_stop;
  wire stop_next = (control_write ? command_data[0] : stop) | (ded_stop & ded_event);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
      ded_stop <= 1'b0;
      table_valid <= 2'b00;
    end else begin
      stop <= stop_next;
      ded_stop <= ded_stop_next;
      if (register_write && register_index == 5'd7)
        table_valid <= command_data[1:0];
    end
  end

  // error and overrun counters, saturating
  wire [16:0] sec_sum = {1'b0, sec_count} + {15'd0, sec_inc};
  wire [16:0] ded_sum = {1'b0, ded_count} + {15'd0, ded_inc};
  wire [16:0] overrun_sum = {1'b0, overrun_count} + {16'd0, overrun_pulse};
  wire        count_clk;

  wto_icg u_count_gate (
    .clk(clk),
    .enable((|sec_inc) | (|ded_inc) | overrun_pulse | register_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_count <= 16'd0;
      ded_count <= 16'd0;
      overrun_count <= 16'd0;
      ded_location <= 12'd0;
      ded_seen <= 1'b0;
    end else begin
      if (register_write && register_index == 5'd8)
        sec_count <= 16'd0;
      else
        sec_count <= sec_sum[16] ? 16'hFFFF : sec_sum[15:0];
      if (register_write && register_index == 5'd9)
        ded_count <= 16'd0;
      else
        ded_count <= ded_sum[16] ? 16'hFFFF : ded_sum[15:0];
      if (register_write && register_index == 5'd11)
        overrun_count <= 16'd0;
      else
        overrun_count <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
      if (ded_inc != 2'd0) begin
        ded_location <= ded_address;
        ded_seen <= 1'b1;
      end
    end
  end

  // page control
  // a commit flips only in a cycle without an issue, which puts every flip
  // between voice 119 of one tick and voice 0 of the next
  wire         flip = commit_waiting && !issue_valid;
  wire         set_pending = state == E_WRITE && sram_allowed && mark_pending;
  wire [119:0] voice_select = 120'd1 << voice;
  wire         page_clk;
  wire         pending_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_waiting <= 1'b0;
    else if (register_write && register_index == 5'd6)
      commit_waiting <= 1'b1;
    else if (flip)
      commit_waiting <= 1'b0;
  end

  wto_icg u_page_gate (
    .clk(clk),
    .enable(flip | ~rst_n),
    .scan_en(scan_en),
    .gclk(page_clk)
  );

  wto_icg u_pending_gate (
    .clk(clk),
    .enable(flip | set_pending | ~rst_n),
    .scan_en(scan_en),
    .gclk(pending_clk)
  );

  always @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page <= 120'd0;
      committed <= 120'd0;
    end else begin
      active_page <= active_page ^ pending;
      committed <= committed | pending;
    end
  end

  always @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 120'd0;
    else if (flip)
      pending <= 120'd0;
    else
      pending <= pending | voice_select;
  end

endmodule
