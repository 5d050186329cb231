// Strip-B resampler

module resampler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clock_gate_test,
  input  logic [7:0]  delay,
  input  logic [39:0] taps,
  input  logic        valid,
  input  logic        start,
  input  logic [11:0] data,
  output logic        valid_out,
  output logic        start_out,
  output logic [11:0] data_out
);

  localparam int Latency = 10;
  localparam int Window = 11;
  localparam int Positions = 11;

  // Line settings
  // The taps and the window entry that each tap reads in mid-line are loaded once per line, at the
  // start. The entry is 6 - k - s for tap k and the integer part s of the delay.
  logic       settings_clock;
  logic [3:0] line_entry [4];
  logic [9:0] line_tap [4];

  clock_gate u_settings_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (start),
    .test_enable(clock_gate_test),
    .gated_clk  (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 4; k++) begin
        line_entry[k] <= 4'(6 - k);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        line_entry[k] <= 4'(6 - k) - 4'($signed(delay[7:5]));
      end
    end
  end

  always_ff @(posedge settings_clock) begin
    for (int k = 0; k < 4; k++) begin
      line_tap[k] <= taps[10*k +: 10];
    end
  end

  // Qualifier delay line
  // The line shifts only while its contents or inputs differ, because a shift of equal bits
  // changes nothing. The busy flag marks a line that is not uniform in the next cycle.
  logic [Latency-1:0] valid_line;
  logic [Latency-1:0] start_line;
  logic               qualifier_busy;
  logic               qualifier_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      qualifier_busy <= 1'b0;
    end else begin
      qualifier_busy <= |({valid_line[Latency-2:0], start_line[Latency-2:0]}
                          ^ {valid_line[Latency-3:0], valid, start_line[Latency-3:0], start});
    end
  end

  clock_gate u_qualifier_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (qualifier_busy || (valid ^ valid_line[0]) || (start ^ start_line[0])),
    .test_enable(clock_gate_test),
    .gated_clk  (qualifier_clock)
  );

  always_ff @(posedge qualifier_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_line <= '0;
      start_line <= '0;
    end else begin
      valid_line <= {valid_line[Latency-2:0], valid};
      start_line <= {start_line[Latency-2:0], start};
    end
  end

  assign valid_out = valid_line[Latency-1];
  assign start_out = start_line[Latency-1];

  // Stage enables
  // An output is needed while valid_out is high and in the two cycles after, because the line delay
  // packs those two into the last word of a back line. Each stage enable is high while such an
  // output passes the stage, and data_out holds at other times. The window shifts from the input
  // valid until the entries read by the last needed output are filled. Entries from before a line
  // start are read only with a zero tap.
  logic window_tail;
  logic operand_enable;
  logic multiply_enable;
  logic product_enable;
  logic output_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_tail     <= 1'b0;
      operand_enable  <= 1'b0;
      multiply_enable <= 1'b0;
      product_enable  <= 1'b0;
      output_enable   <= 1'b0;
    end else begin
      window_tail     <= valid || |valid_line[5:0];
      operand_enable  <= |valid_line[6:4];
      multiply_enable <= |valid_line[7:5];
      product_enable  <= |valid_line[8:6];
      output_enable   <= |valid_line[9:7];
    end
  end

  // Pixel window
  // When output pixel u is selected, entry i holds input pixel u + 5 - i, so entries 0 to 10 reach
  // five pixels ahead of u and five behind.
  logic        window_clock;
  logic [11:0] window [Window];

  clock_gate u_window_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (valid || window_tail),
    .test_enable(clock_gate_test),
    .gated_clk  (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window[0] <= data;
    for (int i = 1; i < Window; i++) begin
      window[i] <= window[i-1];
    end
  end

  // Output column
  // column is the strip-B pixel number of the output that enters the first multiply stage in the next
  // cycle, negative for strip A. The start is six pixels ahead of output 0 in the window.
  // A copy of column finds the tap load, because column itself drives the window select of every tap.
  logic signed [11:0] column;
  logic signed [11:0] column_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= 12'sd2047;
      column_copy <= 12'sd2047;
    end else if (start) begin
      column <= -12'sd1029;
      column_copy <= -12'sd1029;
    end else if (column != 12'sd2047) begin
      column <= column + 12'sd1;
      column_copy <= column + 12'sd1;
    end
  end

  // Strip B flags
  // Each tap has its own copy of the strip-B flag, the inverted sign of column, because one flag would
  // drive the tap multiplexers of all four taps.
  logic [3:0] strip_b;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strip_b <= '1;
    end else if (start) begin
      strip_b <= '0;
    end else if (column != 12'sd2047) begin
      strip_b <= {4{column >= -12'sd1}};
    end
  end

  // Column regions
  logic       near_start;
  logic       near_end;
  logic [2:0] column_low;

  assign near_start = column[11:3] == 9'd0;
  assign near_end   = column[11:3] == 9'd127;
  assign column_low = column[2:0];

  // Tap positions with edge clamping
  // Tap k reads strip-B pixel column + s - 1 + k, which is window entry line_entry[k] in mid-line. Near
  // either end the pixel number is clamped to 0 to 1023, which holds the entry at column_low + 5 or at
  // column_low - 2. Strip A is passed through tap 1 with the identity tap 256 and the other taps zero.
  logic [Positions-1:0] select_next [4];
  logic [9:0]           tap_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] entry;

      if (!strip_b[k]) begin
        entry = 4'(6 - k);
      end else if (near_start && 4'(column_low) + 4'd5 < line_entry[k]) begin
        entry = 4'(column_low) + 4'd5;
      end else if (near_end && 4'(column_low) > line_entry[k] + 4'd2) begin
        entry = 4'(column_low) - 4'd2;
      end else begin
        entry = line_entry[k];
      end

      select_next[k] = Positions'(1) << entry;

      if (strip_b[k]) begin
        tap_next[k] = line_tap[k];
      end else if (k == 1) begin
        tap_next[k] = 10'd256;
      end else begin
        tap_next[k] = 10'd0;
      end
    end
  end

  // Window multiplexers
  // Each tap has its own one-hot select, so that no select bit drives more than the twelve bits of one
  // window multiplexer. The selected pixel is registered a stage ahead of the multiplier.
  logic [11:0] operand_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      operand_next[k] = '0;
      for (int i = 0; i < Window; i++) begin
        operand_next[k] = operand_next[k] | (window[i] & {12{select_next[k][i]}});
      end
    end
  end

  // Operand register
  logic        operand_clock;
  logic [11:0] operand [4];

  clock_gate u_operand_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (operand_enable),
    .test_enable(clock_gate_test),
    .gated_clk  (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= operand_next;
  end

  // Tap registers
  // Each tap is held twice, one copy for each half of the operand, because one register would drive
  // the partial products of all twelve operand bits. The next taps change only in the cycle after
  // a start, when the strip-B flags clear, and in the cycle after column -1, when they set. The load
  // flag is set through the reset so that the taps follow the line settings loaded while the reset
  // is low.
  logic       tap_load;
  logic       tap_clock;
  logic [9:0] tap [4][2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_load <= 1'b1;
    end else begin
      tap_load <= start || column_copy == -12'sd1;
    end
  end

  clock_gate u_tap_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (tap_load),
    .test_enable(clock_gate_test),
    .gated_clk  (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    for (int k = 0; k < 4; k++) begin
      tap[k][0] <= tap_next[k];
      tap[k][1] <= tap_next[k];
    end
  end

  // First multiply stage
  // Each product is split at tap bit 5 into an unsigned low part and a signed high part. The rows of
  // each part are compressed to two and added once. The top tap bit weighs -16, so its row is
  // inverted and the constant row adds the one that completes its negation.
  localparam int Width = 17;

  function automatic logic [2*Width-1:0] carry_save(input logic [Width-1:0] a, input logic [Width-1:0] b,
                                                     input logic [Width-1:0] c);
    logic [Width-1:0] partial;
    logic [Width-1:0] majority;
    partial = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[Width-2:0], 1'b0, partial};
  endfunction

  function automatic logic [11:0] partial_product(input logic [11:0] value, input logic low_bit, input logic high_bit);
    return {value[11:6] & {6{high_bit}}, value[5:0] & {6{low_bit}}};
  endfunction

  logic [Width-1:0] low_rows [4][5];
  logic [Width-1:0] high_rows [4][6];
  logic [Width-1:0] low_level1 [4][2];
  logic [Width-1:0] low_level2 [4][2];
  logic [Width-1:0] low_level3 [4][2];
  logic [Width-1:0] high_level1 [4][4];
  logic [Width-1:0] high_level2 [4][2];
  logic [Width-1:0] high_level3 [4][2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 5; j++) begin
        low_rows[k][j] = Width'(partial_product(operand[k], tap[k][0][j], tap[k][1][j])) << j;
      end
      for (int j = 0; j < 4; j++) begin
        high_rows[k][j] = Width'(partial_product(operand[k], tap[k][0][j+5], tap[k][1][j+5])) << j;
      end
      high_rows[k][4] = ~(Width'(partial_product(operand[k], tap[k][0][9], tap[k][1][9])) << 4);
      high_rows[k][5] = Width'(1);

      {low_level1[k][1], low_level1[k][0]} = carry_save(low_rows[k][0], low_rows[k][1], low_rows[k][2]);
      {low_level2[k][1], low_level2[k][0]} = carry_save(low_level1[k][0], low_level1[k][1], low_rows[k][3]);
      {low_level3[k][1], low_level3[k][0]} = carry_save(low_level2[k][0], low_level2[k][1], low_rows[k][4]);

      {high_level1[k][1], high_level1[k][0]} = carry_save(high_rows[k][0], high_rows[k][1], high_rows[k][2]);
      {high_level1[k][3], high_level1[k][2]} = carry_save(high_rows[k][3], high_rows[k][4], high_rows[k][5]);
      {high_level2[k][1], high_level2[k][0]} = carry_save(high_level1[k][0], high_level1[k][1], high_level1[k][2]);
      {high_level3[k][1], high_level3[k][0]} = carry_save(high_level2[k][0], high_level2[k][1], high_level1[k][3]);
    end
  end

  logic               multiply_clock;
  logic        [16:0] product_low [4];
  logic signed [16:0] product_high [4];

  clock_gate u_multiply_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (multiply_enable),
    .test_enable(clock_gate_test),
    .gated_clk  (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    for (int k = 0; k < 4; k++) begin
      product_low[k]  <= low_level3[k][0] + low_level3[k][1];
      product_high[k] <= high_level3[k][0] + high_level3[k][1];
    end
  end

  // Second multiply stage
  logic               product_clock;
  logic signed [21:0] product [4];

  clock_gate u_product_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (product_enable),
    .test_enable(clock_gate_test),
    .gated_clk  (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= (22'(product_high[k]) <<< 5) + $signed({5'd0, product_low[k]});
    end
  end

  // Sum, round and saturate
  logic signed [23:0] sum;

  always_comb begin
    sum = 24'sd128;
    for (int k = 0; k < 4; k++) begin
      sum = sum + 24'(product[k]);
    end
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (output_enable),
    .test_enable(clock_gate_test),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (sum[23]) begin
      data_out <= '0;
    end else if (|sum[22:20]) begin
      data_out <= 12'd4095;
    end else begin
      data_out <= sum[19:8];
    end
  end

endmodule
