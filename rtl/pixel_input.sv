// Pixel input register

module pixel_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_ready,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [11:0] in_data,
  output logic        valid,
  output logic        start,
  output logic [11:0] data
);

  // Port registers
  logic        port_valid;
  logic        port_start;
  logic [11:0] port_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_start <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // Local copy of the ready flag
  // The line timer sits in the centre of the core, so its flag is registered here before it meets the
  // line state. The timer raises it one cycle early to make up for this register.
  logic ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready;
    end
  end

  // Line acceptance
  // line_count is the number of the next pixel of an accepted line and returns to 0 after pixel 2047.
  // A start in the middle of a line begins a new line.
  logic        accept;
  logic [10:0] line_count;

  assign accept = port_start && port_valid && ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_count <= '0;
    end else if (accept) begin
      line_count <= 11'd1;
    end else if (line_count != 11'd0) begin
      line_count <= line_count + 11'd1;
    end
  end

  assign valid = accept || line_count != 11'd0;
  assign start = accept;
  assign data  = port_data;

endmodule
