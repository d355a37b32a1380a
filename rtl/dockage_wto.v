module dockage_wto #(
  parameter NUM_BUSES = 10
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        aud_rst_n,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out,
  input  wire        aud_clk,
  input  wire        aud_req,
  output wire        aud_valid,
  input  wire        aud_ready,
  output wire [23:0] aud_data,
  output wire [3:0]  aud_chan
);

  // the scan chains are stitched by the flow
  assign scan_out = 10'd0;

  // own domain resets
  wire core_reset_n;
  wire hclk_reset_n;
  wire aud_reset_n;

  wto_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sample_n(1'b1),
    .test_mode(test_mode),
    .q_n(core_reset_n)
  );

  wto_reset_sync u_hclk_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .sample_n(1'b1),
    .test_mode(test_mode),
    .q_n(hclk_reset_n)
  );

  wto_reset_sync u_aud_reset (
    .clk(aud_clk),
    .rst_n(aud_rst_n),
    .sample_n(1'b1),
    .test_mode(test_mode),
    .q_n(aud_reset_n)
  );

  // reset indicators of the other domains
  wire hreset_clear_n;
  wire aud_reset_clear_n;
  wire core_reset_clear_hclk_n;
  wire core_reset_clear_aud_n;

  wto_reset_sync u_hreset_seen_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sample_n(hresetn),
    .test_mode(test_mode),
    .q_n(hreset_clear_n)
  );

  wto_reset_sync u_aud_reset_seen_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sample_n(aud_rst_n),
    .test_mode(test_mode),
    .q_n(aud_reset_clear_n)
  );

  wto_reset_sync u_core_reset_seen_hclk (
    .clk(hclk),
    .rst_n(hresetn),
    .sample_n(core_rst_n),
    .test_mode(test_mode),
    .q_n(core_reset_clear_hclk_n)
  );

  wto_reset_sync u_core_reset_seen_aud (
    .clk(aud_clk),
    .rst_n(aud_rst_n),
    .sample_n(core_rst_n),
    .test_mode(test_mode),
    .q_n(core_reset_clear_aud_n)
  );

  wire hreset_seen = !hreset_clear_n;
  wire aud_reset_seen = !aud_reset_clear_n;
  wire core_reset_seen_hclk = !core_reset_clear_hclk_n;
  wire core_reset_seen_aud = !core_reset_clear_aud_n;

  // ahb slave
  wire [2:0]   write_pointer;
  wire [183:0] fifo_entries;
  wire [2:0]   read_pointer;
  wire         read_request;
  wire [13:0]  read_address;
  wire         read_acknowledge;
  wire [31:0]  read_data;

  wto_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(hclk_reset_n),
    .scan_en(scan_en),
    .core_reset_seen(core_reset_seen_hclk),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .write_pointer(write_pointer),
    .fifo_entries(fifo_entries),
    .read_pointer(read_pointer),
    .read_request(read_request),
    .read_address(read_address),
    .read_acknowledge(read_acknowledge),
    .read_data(read_data)
  );

  // configuration and access engine
  wire [119:0] active_page;
  wire [119:0] committed;
  wire [1:0]   table_valid;
  wire         stop;
  wire         clear_done;
  wire         issue_valid;
  wire [6:0]   issue_voice;
  wire         issue_tick_end;
  wire         issue_frame_end;
  wire         frame_start;
  wire         frame_half;
  wire         frame_active;
  wire         allow_param;
  wire         allow_phase;
  wire         allow_table;
  wire [1:0]   queued;
  wire [15:0]  frame_count;
  wire         delay_free;
  wire [1:0]   sec_inc;
  wire [1:0]   ded_inc;
  wire [11:0]  ded_address;
  wire         overrun_pulse;
  wire         lane_busy;
  wire         mix_busy;
  wire         decimator_active;

  wire         access_param_lo_en;
  wire         access_param_hi_en;
  wire         access_param_we;
  wire [7:0]   access_param_addr;
  wire [63:0]  access_param_lo_wdata;
  wire [63:0]  access_param_hi_wdata;
  wire         access_phase_read_en;
  wire         access_phase_write_en;
  wire [7:0]   access_phase_addr;
  wire [31:0]  access_phase_wdata;
  wire         access_delay_en;
  wire         access_delay_we;
  wire [9:0]   access_delay_addr;
  wire [31:0]  access_delay_wdata;
  wire [3:0]   access_table_en;
  wire         access_table_we;
  wire [9:0]   access_table_addr;
  wire [63:0]  access_table_wdata;

  wire [63:0]  param_lo_rdata;
  wire [63:0]  param_hi_rdata;
  wire [31:0]  phase_rdata;
  wire [31:0]  delay_rdata;
  wire [63:0]  table_e0_rdata;
  wire [63:0]  table_e1_rdata;
  wire [63:0]  table_o0_rdata;
  wire [63:0]  table_o1_rdata;

  wto_config u_config (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .hreset_seen(hreset_seen),
    .write_pointer(write_pointer),
    .fifo_entries(fifo_entries),
    .read_pointer(read_pointer),
    .read_request(read_request),
    .read_address(read_address),
    .read_acknowledge(read_acknowledge),
    .read_data(read_data),
    .active_page(active_page),
    .committed(committed),
    .table_valid(table_valid),
    .stop(stop),
    .clear_done(clear_done),
    .issue_valid(issue_valid),
    .allow_param(allow_param),
    .allow_phase(allow_phase),
    .allow_table(allow_table),
    .delay_free(delay_free),
    .sec_inc(sec_inc),
    .ded_inc(ded_inc),
    .ded_address(ded_address),
    .overrun_pulse(overrun_pulse),
    .frame_active(frame_active),
    // STATUS.FRAME_ACTIVE spans the lane's pipeline to the mix buses' accumulate
    .lane_busy(lane_busy | mix_busy),
    .decimator_active(decimator_active),
    .queued(queued),
    .frame_count(frame_count),
    .param_lo_en(access_param_lo_en),
    .param_hi_en(access_param_hi_en),
    .param_we(access_param_we),
    .param_addr(access_param_addr),
    .param_lo_wdata(access_param_lo_wdata),
    .param_hi_wdata(access_param_hi_wdata),
    .param_lo_rdata(param_lo_rdata),
    .param_hi_rdata(param_hi_rdata),
    .phase_read_en(access_phase_read_en),
    .phase_write_en(access_phase_write_en),
    .phase_addr(access_phase_addr),
    .phase_wdata(access_phase_wdata),
    .phase_rdata(phase_rdata),
    .delay_en(access_delay_en),
    .delay_we(access_delay_we),
    .delay_addr(access_delay_addr),
    .delay_wdata(access_delay_wdata),
    .delay_rdata(delay_rdata),
    .table_en(access_table_en),
    .table_we(access_table_we),
    .table_addr(access_table_addr),
    .table_wdata(access_table_wdata),
    .table_e0_rdata(table_e0_rdata),
    .table_e1_rdata(table_e1_rdata),
    .table_o0_rdata(table_o0_rdata),
    .table_o1_rdata(table_o1_rdata)
  );

  // frame sequencing
  wire       request_pulse;
  wire [1:0] half_free;

  wto_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request_pulse(request_pulse),
    .aud_reset_seen(aud_reset_seen),
    .stop(stop),
    .clear_done(clear_done),
    .half_free(half_free),
    .issue_valid(issue_valid),
    .issue_voice(issue_voice),
    .issue_tick_end(issue_tick_end),
    .issue_frame_end(issue_frame_end),
    .frame_start(frame_start),
    .frame_half(frame_half),
    .frame_active(frame_active),
    .allow_param(allow_param),
    .allow_phase(allow_phase),
    .allow_table(allow_table),
    .queued(queued),
    .frame_count(frame_count)
  );

  // oscillator lane
  wire               lane_param_en;
  wire [7:0]         lane_param_addr;
  wire               lane_phase_read_en;
  wire [7:0]         lane_phase_read_addr;
  wire               lane_phase_write_en;
  wire [7:0]         lane_phase_write_addr;
  wire [31:0]        lane_phase_wdata;
  wire [3:0]         lane_table_en;
  wire [9:0]         lane_table_even_addr;
  wire [9:0]         lane_table_odd_addr;
  wire               mix_valid;
  wire [3:0]         mix_bus;
  wire signed [19:0] mix_sample;
  wire               mix_tick_end;
  wire               mix_frame_end;

  wto_lane u_lane (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_voice(issue_voice),
    .issue_tick_end(issue_tick_end),
    .issue_frame_end(issue_frame_end),
    .active_page(active_page),
    .committed(committed),
    .table_valid(table_valid),
    .param_en(lane_param_en),
    .param_addr(lane_param_addr),
    .param_lo_rdata(param_lo_rdata),
    .param_hi_rdata(param_hi_rdata),
    .phase_read_en(lane_phase_read_en),
    .phase_read_addr(lane_phase_read_addr),
    .phase_write_en(lane_phase_write_en),
    .phase_write_addr(lane_phase_write_addr),
    .phase_wdata(lane_phase_wdata),
    .phase_rdata(phase_rdata),
    .table_en(lane_table_en),
    .table_even_addr(lane_table_even_addr),
    .table_odd_addr(lane_table_odd_addr),
    .table_e0_rdata(table_e0_rdata),
    .table_e1_rdata(table_e1_rdata),
    .table_o0_rdata(table_o0_rdata),
    .table_o1_rdata(table_o1_rdata),
    .mix_valid(mix_valid),
    .mix_bus(mix_bus),
    .mix_sample(mix_sample),
    .mix_tick_end(mix_tick_end),
    .mix_frame_end(mix_frame_end),
    .sec_inc(sec_inc),
    .ded_inc(ded_inc),
    .ded_address(ded_address),
    .busy(lane_busy)
  );

  // mix buses and decimator
  wire                     dump_valid;
  wire [NUM_BUSES*24-1:0]  dump_data;
  wire                     decimator_delay_en;
  wire                     decimator_delay_we;
  wire [9:0]               decimator_delay_addr;
  wire [31:0]              decimator_delay_wdata;
  wire                     result_valid;
  wire [3:0]               result_bus;
  wire [23:0]              result_data;
  wire                     result_last;

  wto_mixbus #(
    .NUM_BUSES(NUM_BUSES)
  ) u_mixbus (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mix_valid(mix_valid),
    .mix_bus(mix_bus),
    .mix_sample(mix_sample),
    .mix_tick_end(mix_tick_end),
    .mix_frame_end(mix_frame_end),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .busy(mix_busy)
  );

  wto_decimator #(
    .NUM_BUSES(NUM_BUSES)
  ) u_decimator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .delay_en(decimator_delay_en),
    .delay_we(decimator_delay_we),
    .delay_addr(decimator_delay_addr),
    .delay_wdata(decimator_delay_wdata),
    .delay_rdata(delay_rdata),
    .delay_free(delay_free),
    .active(decimator_active),
    .result_valid(result_valid),
    .result_bus(result_bus),
    .result_data(result_data),
    .result_last(result_last)
  );

  // output buffer and audio stream
  wto_outbuf #(
    .NUM_BUSES(NUM_BUSES)
  ) u_outbuf (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .aud_reset_seen(aud_reset_seen),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_half(frame_half),
    .result_valid(result_valid),
    .result_bus(result_bus),
    .result_data(result_data),
    .result_last(result_last),
    .half_free(half_free),
    .request_pulse(request_pulse),
    .overrun_pulse(overrun_pulse),
    .aud_clk(aud_clk),
    .aud_rst_n(aud_reset_n),
    .core_reset_seen_aud(core_reset_seen_aud),
    .aud_req(aud_req),
    .aud_ready(aud_ready),
    .aud_valid(aud_valid),
    .aud_data(aud_data),
    .aud_chan(aud_chan)
  );

  // memories
  wto_sram_param u_param_lo (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(lane_param_en),
    .primary_we(1'b0),
    .primary_addr(lane_param_addr),
    .primary_wdata(64'd0),
    .access_en(access_param_lo_en),
    .access_we(access_param_we),
    .access_addr(access_param_addr),
    .access_wdata(access_param_lo_wdata),
    .rdata(param_lo_rdata)
  );

  wto_sram_param u_param_hi (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(lane_param_en),
    .primary_we(1'b0),
    .primary_addr(lane_param_addr),
    .primary_wdata(64'd0),
    .access_en(access_param_hi_en),
    .access_we(access_param_we),
    .access_addr(access_param_addr),
    .access_wdata(access_param_hi_wdata),
    .rdata(param_hi_rdata)
  );

  wto_sram_phase u_phase (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_read_en(lane_phase_read_en),
    .primary_read_addr(lane_phase_read_addr),
    .primary_write_en(lane_phase_write_en),
    .primary_write_addr(lane_phase_write_addr),
    .primary_wdata(lane_phase_wdata),
    .access_read_en(access_phase_read_en),
    .access_read_addr(access_phase_addr),
    .access_write_en(access_phase_write_en),
    .access_write_addr(access_phase_addr),
    .access_wdata(access_phase_wdata),
    .rdata(phase_rdata)
  );

  wto_sram_delay u_delay (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(decimator_delay_en),
    .primary_we(decimator_delay_we),
    .primary_addr(decimator_delay_addr),
    .primary_wdata(decimator_delay_wdata),
    .access_en(access_delay_en),
    .access_we(access_delay_we),
    .access_addr(access_delay_addr),
    .access_wdata(access_delay_wdata),
    .rdata(delay_rdata)
  );

  wto_sram_table u_table_e0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(lane_table_en[0]),
    .primary_we(1'b0),
    .primary_addr(lane_table_even_addr),
    .primary_wdata(64'd0),
    .access_en(access_table_en[0]),
    .access_we(access_table_we),
    .access_addr(access_table_addr),
    .access_wdata(access_table_wdata),
    .rdata(table_e0_rdata)
  );

  wto_sram_table u_table_e1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(lane_table_en[1]),
    .primary_we(1'b0),
    .primary_addr(lane_table_even_addr),
    .primary_wdata(64'd0),
    .access_en(access_table_en[1]),
    .access_we(access_table_we),
    .access_addr(access_table_addr),
    .access_wdata(access_table_wdata),
    .rdata(table_e1_rdata)
  );

  wto_sram_table u_table_o0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(lane_table_en[2]),
    .primary_we(1'b0),
    .primary_addr(lane_table_odd_addr),
    .primary_wdata(64'd0),
    .access_en(access_table_en[2]),
    .access_we(access_table_we),
    .access_addr(access_table_addr),
    .access_wdata(access_table_wdata),
    .rdata(table_o0_rdata)
  );

  wto_sram_table u_table_o1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .primary_en(lane_table_en[3]),
    .primary_we(1'b0),
    .primary_addr(lane_table_odd_addr),
    .primary_wdata(64'd0),
    .access_en(access_table_en[3]),
    .access_we(access_table_we),
    .access_addr(access_table_addr),
    .access_wdata(access_table_wdata),
    .rdata(table_o1_rdata)
  );

endmodule
