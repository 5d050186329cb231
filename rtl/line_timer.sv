// Line timer

module line_timer #(
  parameter int LAGS = 5
) (
  input  logic clk,
  input  logic reset_n,
  input  logic front_start,
  output logic core_ready,
  output logic line_start,
  output logic estimate_start,
  output logic commit,
  output logic idle,
  output logic start_early_toggle
);

  localparam logic [2:0]  READY_CYCLE    = 3'd2;
  localparam logic [11:0] FIRST_CYCLE    = 12'd2;
  // Each pair of overlap lags beyond five adds 4 cycles to each overlap estimate, so the estimates start
  // 8 cycles earlier for each, and the silhouette estimate starts at line cycle 2,200 at every LAGS.
  localparam int HALF = (LAGS - 1) / 2;
  localparam logic [11:0] ESTIMATE_CYCLE = 12'(2129 - 8 * (HALF - 2));
  localparam logic [11:0] COMMIT_CYCLE   = 12'd2249;
  localparam logic [11:0] IDLE_CYCLE     = 12'd2250;
  localparam logic [11:0] LAST_CYCLE     = 12'd2251;

  logic [2:0]  ready_count;
  logic [11:0] line_cycle;

  // Count cycles since the reset release
  // core_ready rises one cycle before the lines may be taken, because each pixel input registers it
  // once more beside its own line state. The reset stretch holds the core three cycles longer than
  // rst_n, so the count is three cycles shorter and a line is still taken 8 cycles after rst_n rises.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_count <= 3'd0;
      core_ready  <= 1'b0;
    end else begin
      if (ready_count != READY_CYCLE) begin
        ready_count <= ready_count + 3'd1;
      end
      core_ready <= ready_count == READY_CYCLE;
    end
  end

  // The accepted front start is line cycle 1
  assign line_start = front_start;

  // Count line cycles and saturate after the commit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_cycle <= LAST_CYCLE;
    end else if (line_start) begin
      line_cycle <= FIRST_CYCLE;
    end else if (line_cycle != LAST_CYCLE) begin
      line_cycle <= line_cycle + 12'd1;
    end
  end

  // Decode the line events one cycle ahead
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_start <= 1'b0;
      commit         <= 1'b0;
      idle           <= 1'b1;
    end else begin
      estimate_start <= !line_start && line_cycle == ESTIMATE_CYCLE;
      commit         <= !line_start && line_cycle == COMMIT_CYCLE;
      if (line_start) begin
        idle <= 1'b0;
      end else if (line_cycle == IDLE_CYCLE) begin
        idle <= 1'b1;
      end
    end
  end

  // Flag a start that comes before the commit point of the line before
  // The toggle flips only on the rising edge of the early term, so flips are at least two cycles apart
  // and the AXI clock sees each one at either phase. A start held high is one event.
  logic start_early;
  logic start_early_last;

  assign start_early = line_start && !idle;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_early_last   <= 1'b0;
      start_early_toggle <= 1'b0;
    end else begin
      start_early_last <= start_early;
      if (start_early && !start_early_last) begin
        start_early_toggle <= !start_early_toggle;
      end
    end
  end

endmodule
