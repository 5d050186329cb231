// Clock gate

module clock_gate #(
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset, unless told not to
  // Registers behind a gate without a reset of their own are loaded during a reset this way. Some are
  // read before their gate first opens after it: the stitcher's weight is read by every output pixel
  // but loaded with zero only at the end of an overlap, so the first line after power-up would be
  // stitched with a random weight.
  logic gate_enable;

  assign gate_enable = enable | (OPEN_IN_RESET & ~reset_n);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
