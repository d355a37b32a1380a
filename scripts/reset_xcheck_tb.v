`timescale 1ns/1ps

// release 1.2 reads 0x5754_4F02
`ifndef EXPECTED_ID
`define EXPECTED_ID 32'h5754_4F03
`endif

module reset_xcheck_tb;

  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg aud_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg aud_rst_n = 1'b0;
  reg hsel = 1'b0;
  reg [15:0] haddr = 16'd0;
  reg [1:0] htrans = 2'd0;
  reg hwrite = 1'b0;
  reg aud_req = 1'b0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [9:0] scan_out;
  wire aud_valid;
  wire [23:0] aud_data;
  wire [3:0] aud_chan;

  // one slave on the bus, so hready is its own hreadyout
  dockage_wto dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .aud_rst_n(aud_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hwdata(32'd0),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out),
    .aud_clk(aud_clk),
    .aud_req(aud_req),
    .aud_valid(aud_valid),
    .aud_ready(1'b1),
    .aud_data(aud_data),
    .aud_chan(aud_chan)
  );

  // unrelated phases
  initial begin
    #1.3;
    forever #5.0 core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #7.1;
    forever #40.69 aud_clk = ~aud_clk;
  end

  // control outputs are checked from shortly after the resets assert,
  // data outputs once the design has answered
  integer control_faults = 0;
  integer data_faults = 0;
  reg control_checked = 1'b0;
  reg hrdata_checked = 1'b0;
  reg aud_data_checked = 1'b0;
  integer samples = 0;

  always @(negedge hclk) begin
    if (control_checked && (^{hreadyout, hresp, scan_out} === 1'bx)) begin
      control_faults = control_faults + 1;
      if (control_faults <= 5) $display("%0t: unknown hreadyout %b, hresp %b or scan_out %b", $time, hreadyout, hresp, scan_out);
    end
    if (hrdata_checked && (^hrdata === 1'bx)) begin
      data_faults = data_faults + 1;
      if (data_faults <= 5) $display("%0t: unknown hrdata %h", $time, hrdata);
    end
  end

  always @(negedge aud_clk) begin
    if (control_checked && (^{aud_valid, aud_chan} === 1'bx)) begin
      control_faults = control_faults + 1;
      if (control_faults <= 5) $display("%0t: unknown aud_valid %b or aud_chan %b", $time, aud_valid, aud_chan);
    end
    if (aud_data_checked && (^aud_data === 1'bx)) begin
      data_faults = data_faults + 1;
      if (data_faults <= 5) $display("%0t: unknown aud_data %h", $time, aud_data);
    end
  end

  always @(posedge aud_clk) begin
    if (aud_valid === 1'b1) samples = samples + 1;
  end

  // one read, with the response and data seen before the edge that ends it
  reg [31:0] read_data;
  reg read_error;
  integer waited;

  task ahb_read(input [15:0] address);
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      waited = 0;
      while (hreadyout !== 1'b1 && waited < 4000) begin
        @(negedge hclk);
        waited = waited + 1;
      end
      read_data = hrdata;
      read_error = hresp;
      $display("%0t: read 0x%h gives %h, hresp %b", $time, address, read_data, read_error);
      if (waited >= 4000) begin
        $display("FAIL: read 0x%h hangs", address);
        control_faults = control_faults + 1;
      end
    end
  endtask

  task request_frame;
    begin
      @(negedge aud_clk);
      aud_req = 1'b1;
      @(negedge aud_clk);
      aud_req = 1'b0;
    end
  endtask

  integer buses;
  integer answers;

  initial begin
    $timeformat(-9, 0, " ns", 1);
    buses = dut.NUM_BUSES;

    // every reset at its minimum length, released apart
    #20 control_checked = 1'b1;
    #100 hresetn = 1'b1;
    #300 core_rst_n = 1'b1;
    #100 aud_rst_n = 1'b1;

    // the fabric side answers at once, core resources after the clear
    ahb_read(16'h0000);
    hrdata_checked = 1'b1;
    if (read_data !== `EXPECTED_ID || read_error !== 1'b0) begin
      $display("FAIL: ID reads %h", read_data);
      control_faults = control_faults + 1;
    end
    ahb_read(16'h0014);
    ahb_read(16'h2000);
    ahb_read(16'h3000);
    ahb_read(16'h0030);

    // three requests, each answered with one sample of every bus
    for (answers = 0; answers < 3; answers = answers + 1) begin
      request_frame;
      waited = 0;
      while (samples < (answers + 1) * buses && waited < 10000) begin
        @(negedge aud_clk);
        waited = waited + 1;
      end
      if (waited >= 10000) begin
        $display("FAIL: request %0d not answered", answers);
        control_faults = control_faults + 1;
      end
      aud_data_checked = 1'b1;
    end
    ahb_read(16'h0030);
    ahb_read(16'h0014);

    $display("%0d samples taken, %0d unknown control outputs, %0d unknown data outputs", samples, control_faults, data_faults);
    $finish;
  end

endmodule
