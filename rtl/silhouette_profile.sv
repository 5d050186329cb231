// Silhouette profile

module silhouette_profile (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clock_gate_test,
  input  logic [11:0]  threshold,

  // stitched stream of the side
  input  logic         valid,
  input  logic         start,
  input  logic [11:0]  data,

  // bin b at [7b+6:7b]
  output logic [111:0] counts,
  output logic         counts_valid
);

  logic [11:0] threshold_line;
  logic        below_new;
  logic        below_line;
  logic [6:0]  bin_pixel;
  logic [3:0]  bin;
  logic        below;
  logic        counting;
  logic        bin_first;
  logic        bin_last;
  logic        line_last;
  logic [6:0]  bin_count;
  logic [6:0]  bin_total;
  logic        threshold_clock;
  logic        counts_clock;

  // Take the threshold at the line start
  clock_gate u_threshold_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (valid & start),
    .test_enable (clock_gate_test),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock)
    threshold_line <= threshold;

  // Compare with both thresholds
  // Pixel 0 compares with the new value directly. The start picks one of the two results, because as
  // the select of the 12 threshold bits it would drive more than the fanout limit.
  assign below_new = data < threshold;
  assign below_line = data < threshold_line;

  // Compare each pixel and track its place in the bins
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      below <= 1'b0;
      counting <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      line_last <= 1'b0;
      bin_pixel <= '0;
      bin <= '0;
    end else begin
      below <= valid && (start ? below_new : below_line);
      counting <= valid;
      if (valid) begin
        if (start || bin_pixel == 7'd123)
          bin_pixel <= '0;
        else
          bin_pixel <= bin_pixel + 7'd1;

        if (start)
          bin <= '0;
        else if (bin_pixel == 7'd123)
          bin <= bin + 4'd1;

        bin_first <= start || bin_pixel == 7'd123;
        bin_last <= !start && bin_pixel == 7'd122;
        line_last <= !start && bin_pixel == 7'd122 && bin == 4'd15;
      end
    end

  // Count the pixels below the threshold in the current bin
  assign bin_total = (bin_first ? 7'd0 : bin_count) + {6'd0, below};

  always_ff @(posedge clk)
    if (counting)
      bin_count <= bin_total;

  // Shift each finished bin in from the top
  // Every bin moves at each shift, so one gate serves all of them.
  clock_gate u_counts_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (counting & bin_last),
    .test_enable (clock_gate_test),
    .gated_clk   (counts_clock)
  );

  always_ff @(posedge counts_clock)
    counts <= {bin_total, counts[111:7]};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      counts_valid <= 1'b0;
    else
      counts_valid <= counting && line_last;

endmodule
