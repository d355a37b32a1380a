module wto_lane_secded (
  input  wire        clk,
  input  wire [63:0] word,
  input  wire        odd_index,
  output reg  [37:0] pair,
  output reg         single,
  output reg         double
);

  // hamming position of data bit index, skipping the powers of two
  function integer data_position;
    input integer index;
    integer position;
    integer count;
    begin
      data_position = 0;
      count = 0;
      for (position = 3; position < 64; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (count == index)
            data_position = position;
          count = count + 1;
        end
      end
    end
  endfunction

  // data bits covered by check bit j
  function [56:0] check_mask;
    input integer j;
    integer index;
    integer position;
    begin
      for (index = 0; index < 57; index = index + 1) begin
        position = data_position(index);
        check_mask[index] = position[j];
      end
    end
  endfunction

  localparam [56:0] MASK0 = check_mask(0);
  localparam [56:0] MASK1 = check_mask(1);
  localparam [56:0] MASK2 = check_mask(2);
  localparam [56:0] MASK3 = check_mask(3);
  localparam [56:0] MASK4 = check_mask(4);
  localparam [56:0] MASK5 = check_mask(5);

  // syndrome and parity
  wire [56:0] data = word[56:0];
  wire [5:0]  check;

  assign check[0] = ^(data & MASK0);
  assign check[1] = ^(data & MASK1);
  assign check[2] = ^(data & MASK2);
  assign check[3] = ^(data & MASK3);
  assign check[4] = ^(data & MASK4);
  assign check[5] = ^(data & MASK5);

  reg  [5:0]  syndrome;
  reg         parity;
  reg  [37:0] raw_pair;
  reg         raw_odd;

  always @(posedge clk) begin
    syndrome <= word[62:57] ^ check;
    parity <= ^word;
    raw_pair <= odd_index ? data[56:19] : data[37:0];
    raw_odd <= odd_index;
  end

  // correction
  wire [56:0] flip;

  genvar i;
  generate
    for (i = 0; i < 57; i = i + 1) begin : locate
      localparam [5:0] POSITION = data_position(i);
      assign flip[i] = parity & (syndrome == POSITION);
    end
  endgenerate

  wire [37:0] pair_flip = raw_odd ? flip[56:19] : flip[37:0];

  always @(posedge clk) begin
    pair <= raw_pair ^ pair_flip;
    single <= parity;
    double <= ~parity & (syndrome != 6'd0);
  end

endmodule
