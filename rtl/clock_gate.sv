// Clock gate

module clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset
  // A register behind the gate takes its asynchronous reset in simulation only at a clock or reset
  // edge, so a reset that is low from the start would never reach it while the gate is closed.
  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
