// Silhouette correlator

module silhouette_correlator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clock_gate_test,

  // profiles of the front and the delayed back line
  input  logic [111:0] front_counts,
  input  logic [111:0] back_counts,
  input  logic         counts_valid,

  // window control
  input  logic         accumulate,
  input  logic [9:0]   clear,

  // S[k] at [(k + 2) * 30 +: 30]
  output logic [149:0] sums
);

  localparam int LAGS = 5;
  localparam int SPAN = 3;
  localparam int ROWS = 2 + SPAN;

  // lines back of the front and back differences for each lag
  localparam int FRONT_BACK [LAGS] = '{2, 1, 1, 0, 0};
  localparam int BACK_BACK [LAGS] = '{0, 0, 1, 1, 2};

  logic              busy;
  logic              busy_delayed;
  logic [3:0]        step;
  logic              accumulate_line;
  logic              add_difference;
  logic [LAGS-1:0]   add_product;
  logic              add_tail;
  logic              history_clock;
  logic              pipe_clock;
  logic              sum_clock;
  logic [6:0]        front_bin;
  logic [6:0]        back_bin;
  logic [6:0]        front_row [1:ROWS][16];
  logic [6:0]        back_row [1:ROWS][16];
  logic [6:0]        front_head [0:ROWS];
  logic [6:0]        back_head [0:ROWS];
  logic signed [7:0] front_difference [LAGS];
  logic signed [7:0] back_difference [LAGS];
  logic signed [14:0] product_next [LAGS];
  logic signed [14:0] product [LAGS];
  logic [14:0]        lower [LAGS];
  logic [14:0]        upper [LAGS];
  logic               carry [LAGS];
  logic [15:0]        lower_total [LAGS];
  logic [14:0]        upper_total [LAGS];

  // Step through the 16 bins after each new profile
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      busy <= 1'b0;
      busy_delayed <= 1'b0;
      step <= '0;
      accumulate_line <= 1'b0;
    end else begin
      if (counts_valid) begin
        busy <= 1'b1;
        step <= '0;
        accumulate_line <= accumulate;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd15)
          busy <= 1'b0;
      end
      busy_delayed <= busy;
    end

  // Align the add enable with the pipeline, one copy for every lag
  // The sums complete one cycle after the last product, so the sum clock runs one cycle longer.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      add_difference <= 1'b0;
      add_product <= '0;
      add_tail <= 1'b0;
    end else begin
      add_difference <= busy && accumulate_line;
      add_product <= {LAGS{add_difference}};
      add_tail <= add_product[0];
    end

  // Gate the history, the pipeline and the sums
  clock_gate u_history_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (busy),
    .test_enable (clock_gate_test),
    .gated_clk   (history_clock)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (busy_delayed),
    .test_enable (clock_gate_test),
    .gated_clk   (pipe_clock)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (add_product[0] || add_tail || clear[0]),
    .test_enable (clock_gate_test),
    .gated_clk   (sum_clock)
  );

  // Select the new line's bin
  assign front_bin = front_counts[7*step +: 7];
  assign back_bin = back_counts[7*step +: 7];

  // Push the profiles through the history one bin at a time. After the 16
  // steps every row holds the line that the row before it held.
  always_ff @(posedge history_clock) begin
    for (int r = 1; r <= ROWS; r++)
      for (int i = 0; i < 15; i++)
        front_row[r][i] <= front_row[r][i+1];
    front_row[1][15] <= front_bin;
    for (int r = 2; r <= ROWS; r++)
      front_row[r][15] <= front_row[r-1][0];

    for (int r = 1; r <= ROWS; r++)
      for (int i = 0; i < 15; i++)
        back_row[r][i] <= back_row[r][i+1];
    back_row[1][15] <= back_bin;
    for (int r = 2; r <= ROWS; r++)
      back_row[r][15] <= back_row[r-1][0];
  end

  // Take the bin of line t-r at head r
  always_comb begin
    front_head[0] = front_bin;
    back_head[0] = back_bin;
    for (int r = 1; r <= ROWS; r++) begin
      front_head[r] = front_row[r][0];
      back_head[r] = back_row[r][0];
    end
  end

  // Form the differences of each lag. Lag k pairs dF[t-f] with dB[t-f-k]
  // and f = (2 - k) / 2, so that S[k] and S[-k] add the same pairs of lines
  // when the sides are aligned.
  always_ff @(posedge history_clock)
    for (int i = 0; i < LAGS; i++) begin
      front_difference[i] <= $signed({1'b0, front_head[FRONT_BACK[i]]}) - $signed({1'b0, front_head[FRONT_BACK[i]+SPAN]});
      back_difference[i] <= $signed({1'b0, back_head[BACK_BACK[i]]}) - $signed({1'b0, back_head[BACK_BACK[i]+SPAN]});
    end

  // Multiply the differences
  always_comb
    for (int i = 0; i < LAGS; i++)
      product_next[i] = front_difference[i] * back_difference[i];

  always_ff @(posedge pipe_clock)
    for (int i = 0; i < LAGS; i++)
      product[i] <= product_next[i];

  // Add the products in two halves
  // A 30-bit carry chain takes longer than a 144 MHz cycle. The lower half keeps its carry in a
  // register, and the upper half adds the product's sign extension and the carry of the cycle before.
  // In the cycle after the last product only the carry is added.
  always_comb
    for (int i = 0; i < LAGS; i++) begin
      lower_total[i] = {1'b0, lower[i]} + {1'b0, add_product[i] ? product[i] : 15'sd0};
      upper_total[i] = upper[i] + {15{add_product[i] & product[i][14]}} + 15'(carry[i]);
    end

  // Accumulate, each half and the carry cleared by their own copy of the clear
  always_ff @(posedge sum_clock or negedge reset_n)
    if (!reset_n) begin
      for (int i = 0; i < LAGS; i++) begin
        lower[i] <= '0;
        carry[i] <= 1'b0;
        upper[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LAGS; i++) begin
        {carry[i], lower[i]} <= clear[2*i] ? 16'd0 : lower_total[i];
        upper[i] <= clear[2*i+1] ? 15'd0 : upper_total[i];
      end
    end

  always_comb
    for (int i = 0; i < LAGS; i++)
      sums[i*30 +: 30] = {upper[i], lower[i]};

endmodule
