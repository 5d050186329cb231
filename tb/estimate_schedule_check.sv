// Estimate schedule check of the peak servo

module estimate_schedule_check #(
  parameter int LAGS = 5
) (
  input logic       clk,
  input logic       sequencer_clock,
  input logic       reset_n,
  input logic       line_start,
  input logic       estimate_start,
  input logic       commit,
  input logic       window_apply,
  input logic       finish,
  input logic [1:0] source
);

  localparam string NAMES [3] = '{"front overlap", "back overlap", "silhouette"};

  // Line cycle of the current cycle, 1 in the cycle that holds the accepted start
  int line_number = -1;
  int last_cycle = 100000;
  int line_cycle;

  assign line_cycle = line_start ? 1 : last_cycle + 1;

  always @(posedge clk) begin
    last_cycle <= line_cycle;
    if (line_start)
      line_number <= line_number + 1;
  end

  // Take the estimate start of each line
  int start_line = -1;
  int start_cycle = -1;

  always @(posedge clk) begin
    if (reset_n === 1'b1 && estimate_start === 1'b1) begin
      start_line <= line_number;
      start_cycle <= line_cycle;
    end
  end

  // Take every finish on the sequencer clock, which is the edge that stores its result
  int finish_line [3] = '{-1, -1, -1};
  int finish_cycle [3] = '{-1, -1, -1};
  int commit_line = -1;
  int commit_cycle = -1;

  always @(posedge sequencer_clock) begin
    if (reset_n === 1'b1 && finish === 1'b1 && source <= 2'd2) begin
      finish_line[source] <= line_number;
      finish_cycle[source] <= line_cycle;
      if (commit_line == line_number)
        $display("ESTIMATE SCHEDULE: %s estimate done at line cycle %0d, after the commit at %0d",
                 NAMES[source], line_cycle, commit_cycle);
    end
  end

  // Check each window commit against the estimates of its line
  int windows = 0;
  int misses = 0;

  function automatic string in_line(int line, int cycle);
    return line == line_number ? $sformatf("%0d", cycle) : "none";
  endfunction

  always @(posedge clk) begin
    if (reset_n === 1'b1 && window_apply === 1'b1) begin
      string missing;

      windows++;
      commit_line <= line_number;
      commit_cycle <= line_cycle;
      missing = "";
      for (int s = 0; s < 3; s++)
        if (start_line != line_number || finish_line[s] != line_number || finish_cycle[s] <= start_cycle)
          missing = {missing, missing == "" ? "" : ", ", NAMES[s]};
      $display("ESTIMATE SCHEDULE: LAGS %0d window %0d: estimate start %s, front done %s, back done %s, silhouette done %s, commit %0d",
               LAGS, windows, in_line(start_line, start_cycle), in_line(finish_line[0], finish_cycle[0]),
               in_line(finish_line[1], finish_cycle[1]), in_line(finish_line[2], finish_cycle[2]), line_cycle);
      if (missing != "") begin
        misses++;
        $error("ESTIMATE SCHEDULE MISS: window %0d committed at line cycle %0d before the %s estimate of its line",
               windows, line_cycle, missing);
      end
    end
  end

  // Pass only on windows committed, each after its three estimates
  final begin
    if (windows > 0 && misses == 0)
      $display("ESTIMATE SCHEDULE PASS: LAGS %0d, %0d windows, every commit after its three estimates", LAGS, windows);
    else
      $display("ESTIMATE SCHEDULE FAIL: LAGS %0d, %0d windows, %0d commits before an estimate of their line",
               LAGS, windows, misses);
  end

endmodule

bind peak_servo estimate_schedule_check #(
  .LAGS (LAGS)
) u_estimate_schedule_check (
  .clk             (clk),
  .sequencer_clock (sequencer_clock),
  .reset_n         (reset_n),
  .line_start      (line_start),
  .estimate_start  (estimate_start),
  .commit          (commit),
  .window_apply    (window_apply),
  .finish          (finish),
  .source          (source)
);
