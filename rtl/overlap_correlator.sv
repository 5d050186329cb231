// Overlap correlator

module overlap_correlator #(
  parameter int LAGS = 7
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clock_gate_test,

  // resampled stream of the side
  input  logic                 valid,
  input  logic                 start,
  input  logic [11:0]          data,

  // window control
  input  logic                 accumulate,
  input  logic [2*LAGS-1:0]    clear,

  // C[k] at [(k + HALF) * 30 +: 30]
  output logic [LAGS*30-1:0]   sums
);

  localparam int HALF = (LAGS - 1) / 2;
  localparam int DEPTH = 65 + HALF;

  // Pixel positions of the stream
  localparam logic [10:0] STORE_FIRST = 11'(961 - HALF);
  localparam logic [10:0] STORE_LAST = 11'd1088;
  localparam logic [10:0] KEEP_FIRST = 11'(961 + HALF);
  localparam logic [10:0] KEEP_LAST = 11'(1023 - HALF);
  localparam logic [10:0] ADD_FIRST = 11'd1025;
  localparam logic [10:0] ADD_LAST = 11'd1087;

  logic [10:0]        position;
  logic               accumulate_line;
  logic               store_window;
  logic               keep_window;
  logic               add_window;
  logic               add_delayed;
  logic [LAGS-1:0]    add_enable;
  logic               add_tail;
  logic               sum_enable;
  logic               store_clock;
  logic               sum_clock;
  logic [11:0]        previous;
  logic signed [12:0] difference;
  logic signed [7:0]  gradient;
  logic signed [7:0]  store [DEPTH];
  logic signed [7:0]  broadcast [LAGS];
  logic signed [15:0] product_next [LAGS];
  logic signed [15:0] product [LAGS];
  logic [14:0]        lower [LAGS];
  logic [14:0]        upper [LAGS];
  logic               carry [LAGS];
  logic [15:0]        lower_total [LAGS];
  logic [14:0]        upper_total [LAGS];

  // Count pixels, so that position is x while pixel x (x >= 1) is at the input
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      position <= '1;
    else if (valid && start)
      position <= 11'd1;
    else if (valid && position != '1)
      position <= position + 11'd1;

  // Latch the window decision at the line start
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      accumulate_line <= 1'b0;
    else if (valid && start)
      accumulate_line <= accumulate;

  // Decode the windows one pixel ahead
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      store_window <= 1'b0;
      keep_window <= 1'b0;
      add_window <= 1'b0;
    end else if (valid) begin
      if (start)
        store_window <= 1'b0;
      else if (position == STORE_FIRST - 11'd1)
        store_window <= 1'b1;
      else if (position == STORE_LAST)
        store_window <= 1'b0;

      if (start)
        keep_window <= 1'b0;
      else if (position == KEEP_FIRST - 11'd1)
        keep_window <= 1'b1;
      else if (position == KEEP_LAST)
        keep_window <= 1'b0;

      if (start)
        add_window <= 1'b0;
      else if (position == ADD_FIRST - 11'd1)
        add_window <= accumulate_line;
      else if (position == ADD_LAST)
        add_window <= 1'b0;
    end

  // Align the add window with the products, one enable copy for every lag
  // The sums complete one cycle after the last product, so the sum clock runs one cycle longer.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      add_delayed <= 1'b0;
      add_enable <= '0;
      add_tail <= 1'b0;
    end else begin
      add_delayed <= add_window;
      add_enable <= {LAGS{add_delayed}};
      add_tail <= add_enable[0];
    end

  assign sum_enable = add_enable[0] || add_tail || clear[0];

  // Gate the store and the sums
  clock_gate u_store_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (store_window),
    .test_enable (clock_gate_test),
    .gated_clk   (store_clock)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (sum_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (sum_clock)
  );

  // Form the gradient of the stream
  always_ff @(posedge clk)
    previous <= data;

  assign difference = $signed({1'b0, data}) - $signed({1'b0, previous});

  always_comb
    if (difference > 13'sd127)
      gradient = 8'sd127;
    else if (difference < -13'sd128)
      gradient = -8'sd128;
    else
      gradient = difference[7:0];

  // Shift strip-A gradients through the store, zero outside the summed range
  always_ff @(posedge store_clock) begin
    store[0] <= keep_window ? gradient : 8'sd0;
    for (int i = 1; i < DEPTH; i++)
      store[i] <= store[i-1];
  end

  // Copy the strip-B gradient, one copy for every lag
  // Each bit of a copy reaches up to 14 gates of its multiplier, so a copy shared by more lags can
  // pass the fanout limit.
  always_ff @(posedge store_clock)
    for (int i = 0; i < LAGS; i++)
      broadcast[i] <= gradient;

  // Multiply each lag's tap by the broadcast gradient
  always_comb
    for (int i = 0; i < LAGS; i++)
      product_next[i] = store[64 - HALF + i] * broadcast[i];

  always_ff @(posedge store_clock)
    for (int i = 0; i < LAGS; i++)
      product[i] <= product_next[i];

  // Add the products in two halves
  // A 30-bit carry chain takes longer than a 144 MHz cycle. The lower half keeps its carry in a
  // register, and the upper half adds the product's sign extension and the carry of the cycle before.
  // In the cycle after the last product only the carry is added.
  always_comb
    for (int i = 0; i < LAGS; i++) begin
      lower_total[i] = {1'b0, lower[i]} + {1'b0, add_enable[i] ? product[i][14:0] : 15'd0};
      upper_total[i] = upper[i] + {15{add_enable[i] & product[i][15]}} + 15'(carry[i]);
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
