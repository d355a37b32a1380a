`timescale 1ns/1ps

module sram_access_counter #(
  parameter string CLOCK = "",
  parameter string PINS = "",
  parameter int WIDTH = 3
) (
  input wire clock,
  input wire [WIDTH-1:0] state
);

  real from_ns = 0.0;
  real to_ns = 0.0;
  bit windowed = 0;
  longint unsigned counts [2**WIDTH];
  longint unsigned unknown = 0;
  int index;

  initial begin
    windowed = $value$plusargs("sram_from_ns=%f", from_ns) != 0;
    if (windowed && $value$plusargs("sram_to_ns=%f", to_ns) == 0)
      $fatal(1, "sram_access_counter: +sram_from_ns without +sram_to_ns");
    for (index = 0; index < 2**WIDTH; index++)
      counts[index] = 0;
  end

  // edges in (from, to] count, as in the sign-off power window
  always @(posedge clock) begin
    if (!windowed || ($realtime > from_ns && $realtime <= to_ns)) begin
      if ($isunknown(state))
        unknown++;
      else
        counts[state]++;
    end
  end

  // the state is printed with the first name of PINS leftmost
  final begin
    for (index = 0; index < 2**WIDTH; index++) begin
      if (counts[index] != 0)
        $display("SRAM_COUNT %m %s %s %b %0d", CLOCK, PINS, index[WIDTH-1:0], counts[index]);
    end
    if (unknown != 0)
      $display("SRAM_COUNT %m %s %s unknown %0d", CLOCK, PINS, unknown);
    $display("SRAM_WINDOW %m %s %0.3f %0.3f", CLOCK, windowed ? from_ns : 0.0, windowed ? to_ns : $realtime);
  end

endmodule
