// Reset stretcher

module reset_stretcher #(
  parameter int CYCLES = 4
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic              clear_n;
  logic [CYCLES-2:0] hold;

  // Keep the stages out of reset while the chains shift
  assign clear_n = reset_in_n | test_mode;

  // Release the reset CYCLES edges after it was asserted at the earliest
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      hold <= '0;
    end else begin
      hold <= {hold[CYCLES-3:0], 1'b1};
    end
  end

  // Bypass in scan test
  assign reset_out_n = test_mode ? reset_in_n : hold[CYCLES-2];

endmodule
