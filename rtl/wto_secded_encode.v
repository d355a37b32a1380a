module wto_secded_encode (
  input  wire [56:0] data,
  output wire [63:0] word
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

  // the overall parity counts a data bit once directly and once through
  // each check bit that covers it, so it is built as one tree over the data
  localparam [56:0] MASK_PARITY = ~(MASK0 ^ MASK1 ^ MASK2 ^ MASK3 ^ MASK4 ^ MASK5);

  assign word[56:0] = data;
  assign word[57] = ^(data & MASK0);
  assign word[58] = ^(data & MASK1);
  assign word[59] = ^(data & MASK2);
  assign word[60] = ^(data & MASK3);
  assign word[61] = ^(data & MASK4);
  assign word[62] = ^(data & MASK5);
  assign word[63] = ^(data & MASK_PARITY);

endmodule
