module wto_ahb_slave (
  input  wire         hclk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         core_reset_seen,
  input  wire         hsel,
  input  wire [15:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output reg          hreadyout,
  output reg          hresp,
  output reg  [31:0]  hrdata,
  output reg  [2:0]   write_pointer,
  output wire [183:0] fifo_entries,
  input  wire [2:0]   read_pointer,
  output reg          read_request,
  output wire [13:0]  read_address,
  input  wire         read_acknowledge,
  input  wire [31:0]  read_data
);

  localparam [31:0] IDENTIFIER = 32'h5754_4F03;

  localparam [2:0] S_IDLE = 3'd0;
  localparam [2:0] S_WRITE_WAIT = 3'd1;
  localparam [2:0] S_READ_WAIT = 3'd2;
  localparam [2:0] S_READ_RETURN = 3'd3;
  localparam [2:0] S_ERROR = 3'd4;

  reg  [2:0]  state;
  reg         push;
  reg  [2:0]  write_binary;
  reg  [13:0] data_address;
  wire [2:0]  read_pointer_seen;
  wire        acknowledge_seen;

  // crossing from the core
  wto_sync #(
    .WIDTH(4),
    .STAGES(3)
  ) u_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d({read_acknowledge, read_pointer}),
    .q({acknowledge_seen, read_pointer_seen})
  );

  wire [2:0] read_binary;

  assign read_binary[2] = read_pointer_seen[2];
  assign read_binary[1] = read_pointer_seen[2] ^ read_pointer_seen[1];
  assign read_binary[0] = read_binary[1] ^ read_pointer_seen[0];

  wire [2:0] entries = write_binary - read_binary;
  wire       fifo_full = entries[2];
  wire       fifo_empty = entries == 3'd0;

  // address decode
  wire [4:0] register_index = haddr[6:2];
  wire       register_page = haddr[15:7] == 9'd0;
  wire       fabric_register = haddr[15:3] == 13'd0;
  wire       core_register = register_page && ((register_index >= 5'd4 && register_index <= 5'd12) || register_index[4:2] == 3'b100);
  wire       voice = haddr[15:12] == 4'h1 && haddr[11:4] < 8'd120;
  wire       phase = haddr[15:12] == 4'h2 && haddr[11:10] == 2'b00;
  wire       delay = haddr[15:12] == 4'h3;
  wire       param_raw = haddr[15:12] == 4'h4;
  wire       table_raw = haddr[15];
  wire       core_resource = core_register | voice | phase | delay | param_raw | table_raw;
  wire       legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (fabric_register || core_resource);
  wire       refused = !legal || (core_resource && core_reset_seen);

  wire       accept = hsel && htrans[1] && hready;
  wire       fabric_read = accept && !refused && !core_resource && !hwrite;
  wire       room = (entries + {2'b00, push}) < 3'd4;

  // the count is shown as 0 while the core is in reset, since the pointers
  // of the two ends are cleared at different times
  wire [2:0]  entries_shown = core_reset_seen ? 3'd0 : entries;
  wire [31:0] fabric_status = {28'd0, entries_shown, core_reset_seen};

  // transfer control
  always @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      push <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          push <= 1'b0;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (accept) begin
            if (refused) begin
              state <= S_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_resource && hwrite) begin
              if (room) begin
                push <= 1'b1;
              end else begin
                state <= S_WRITE_WAIT;
                hreadyout <= 1'b0;
              end
            end else if (core_resource) begin
              state <= S_READ_WAIT;
              hreadyout <= 1'b0;
            end
          end
        end

        S_WRITE_WAIT: begin
          if (core_reset_seen) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (!fifo_full) begin
            state <= S_IDLE;
            hreadyout <= 1'b1;
            push <= 1'b1;
          end
        end

        S_READ_WAIT: begin
          if (core_reset_seen) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (fifo_empty) begin
            state <= S_READ_RETURN;
          end
        end

        S_READ_RETURN: begin
          if (core_reset_seen) begin
            state <= S_ERROR;
            hresp <= 1'b1;
          end else if (acknowledge_seen == read_request) begin
            state <= S_IDLE;
            hreadyout <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // fifo write side and read toggle
  // both are held at zero while the core is in reset, which matches the
  // core end's reset values when it comes out
  wire write_entry = push && !core_reset_seen;
  wire request_flip = state == S_READ_WAIT && !core_reset_seen && fifo_empty;

  always @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary <= 3'd0;
      write_pointer <= 3'd0;
      read_request <= 1'b0;
    end else if (core_reset_seen) begin
      write_binary <= 3'd0;
      write_pointer <= 3'd0;
      read_request <= 1'b0;
    end else begin
      if (write_entry) begin
        write_binary <= write_binary + 3'd1;
        write_pointer <= (write_binary + 3'd1) ^ ((write_binary + 3'd1) >> 1);
      end
      if (request_flip)
        read_request <= !read_request;
    end
  end

  // data phase address, also the held address of a core read
  wire address_clk;

  wto_icg u_address_gate (
    .clk(hclk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(address_clk)
  );

  always @(posedge address_clk) begin
    data_address <= haddr[15:2];
  end

  assign read_address = data_address;

  // fifo storage
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : entry
      wire       entry_clk;
      reg [45:0] value;

      wto_icg u_gate (
        .clk(hclk),
        .enable(write_entry && write_binary[1:0] == i),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= {data_address, hwdata};
      end

      assign fifo_entries[46*i +: 46] = value;
    end
  endgenerate

  // read data
  wire read_return = state == S_READ_RETURN && !core_reset_seen && acknowledge_seen == read_request;
  wire data_clk;

  wto_icg u_data_gate (
    .clk(hclk),
    .enable(fabric_read | read_return | ~rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      hrdata <= 32'd0;
    else if (read_return)
      hrdata <= read_data;
    else if (haddr[2])
      hrdata <= fabric_status;
    else
      hrdata <= IDENTIFIER;
  end

endmodule
