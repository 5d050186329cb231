// Correlator sum carry check

`timescale 1ns / 1ps

module correlator_carry_tb;

  import rfe_model_pkg::*;

  localparam int HALF = OVERLAP_HALF;
  localparam int LINE_CYCLES = 2400;
  localparam int STREAM_FIRST = 20;
  localparam int COUNTS_CYCLE = 2100;
  localparam int OVERLAP_CHECK = 1150;
  localparam int SILHOUETTE_CHECK = 2180;
  localparam int WINDOW_CHECK = 2240;
  localparam int COMMIT_CYCLE = 2250;
  localparam int CLEAR_CHECK = 2260;
  localparam int FIRST_SLOT_LINE = 7;
  localparam int SLOT_LINES = 8;
  localparam int ERROR_LIMIT = 20;

  // One line of a correlation whose last product is set: last_a * last_b is the last product, and ahead
  // is the lower 15 bits of the sum ahead of it, or the whole sum when exact is set
  typedef struct {
    bit  set;
    int  last_a;
    int  last_b;
    bit  exact;
    int  ahead;
  } target_t;

  // One slot of eight lines: a window over lines 0 to 5 of the slot (only line 5 when short), the set
  // lines at line 5, and two lines outside any window
  typedef struct {
    string   name;
    bit      short_window;
    int      discard_line;
    bit      saturate;
    target_t front;
    target_t back;
    target_t silhouette;
  } slot_t;

  localparam target_t NONE = '{0, 0, 0, 0, 0};

  slot_t slots [$] = '{
    '{"last products -100 at lower part 5000 and +100 at 32700, both carrying", 0, -1, 0,
      '{1, 10, -10, 0, 5000}, '{1, 10, 10, 0, 32700}, '{1, -10, 10, 0, 5000}},
    '{"last products -100 at 50 (a borrow from the upper part) and +100 at 5000", 0, -1, 0,
      '{1, 10, -10, 0, 50}, '{1, 10, 10, 0, 5000}, '{1, 10, 10, 0, 32700}},
    '{"sums crossing zero", 1, -1, 0,
      '{1, 10, -10, 1, 50}, '{1, -10, -10, 1, -50}, '{1, -10, 10, 1, 50}},
    '{"sums crossing zero by one", 1, -1, 0,
      '{1, 1, -1, 1, 0}, '{1, 1, -1, 1, 1}, '{1, 10, 10, 1, -50}},
    '{"last products -1 at lower parts 1 and 0", 0, -1, 0,
      '{1, 1, -1, 0, 1}, '{1, -1, 1, 0, 0}, '{1, -1, 1, 0, 1}},
    '{"largest last products", 0, -1, 1,
      '{1, 127, -128, 0, 32767}, '{1, -128, -128, 0, 16384}, '{1, -124, 124, 0, 32767}},
    '{"window discarded after its third line", 0, 2, 0,
      '{1, 10, -10, 0, 5000}, '{1, 10, 10, 0, 32700}, '{1, -10, 10, 0, 5000}},
    '{"random lines", 0, -1, 0, NONE, NONE, NONE},
    '{"random lines with saturated gradients", 0, -1, 1, NONE, NONE, NONE},
    '{"last product -100 at lower part 5000 after saturated lines", 0, -1, 1,
      '{1, 10, -10, 0, 5000}, '{1, -10, 10, 0, 5000}, '{1, -10, 10, 0, 5000}}
  };

  // clock, reset and inputs
  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         front_valid = 1'b0;
  logic         front_start = 1'b0;
  logic [11:0]  front_data = '0;
  logic         back_valid = 1'b0;
  logic         back_start = 1'b0;
  logic [11:0]  back_data = '0;
  logic [111:0] front_counts = '0;
  logic [111:0] back_counts = '0;
  logic         counts_valid = 1'b0;
  logic         accumulate = 1'b0;
  logic [2*LAGS-1:0] front_clear = '0;
  logic [2*LAGS-1:0] back_clear = '0;
  logic [9:0]   silhouette_clear = '0;
  logic [LAGS*30-1:0] front_sums;
  logic [LAGS*30-1:0] back_sums;
  logic [149:0] silhouette_sums;

  overlap_correlator #(
    .LAGS (LAGS)
  ) u_front_overlap (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (1'b0),
    .valid           (front_valid),
    .start           (front_start),
    .data            (front_data),
    .accumulate      (accumulate),
    .clear           (front_clear),
    .sums            (front_sums)
  );

  overlap_correlator #(
    .LAGS (LAGS)
  ) u_back_overlap (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (1'b0),
    .valid           (back_valid),
    .start           (back_start),
    .data            (back_data),
    .accumulate      (accumulate),
    .clear           (back_clear),
    .sums            (back_sums)
  );

  silhouette_correlator u_silhouette (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (1'b0),
    .front_counts    (front_counts),
    .back_counts     (back_counts),
    .counts_valid    (counts_valid),
    .accumulate      (accumulate),
    .clear           (silhouette_clear),
    .sums            (silhouette_sums)
  );

  // 144 MHz
  longint cycle = 0;

  initial
    forever begin
      #3.472;
      clk = 1'b1;
      cycle++;
      #3.472;
      clk = 1'b0;
    end

  rfe_model model;
  line_t    lines [2];
  bins_t    front_profile [int];
  bins_t    back_profile [int];
  int       errors = 0;
  int       comparisons = 0;
  int       window_count = 0;
  int       last_carries [3][LAGS];
  int       last_borrows [3][LAGS];
  string    unit_names [3] = '{"front overlap", "back overlap", "silhouette"};

  function automatic string lag_name(string symbol, int k);
    return $sformatf("%s[%s%0d]", symbol, k < 0 ? "-" : "+", k < 0 ? -k : k);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("CORRELATOR CARRY MISMATCH: %s", message);
  endfunction

  // ------------------------------------------------------------------
  // Line plan

  function automatic int slot_of(int t);
    return t < FIRST_SLOT_LINE ? -1 : (t - FIRST_SLOT_LINE) / SLOT_LINES;
  endfunction

  function automatic int slot_line(int t);
    return t < FIRST_SLOT_LINE ? -1 : (t - FIRST_SLOT_LINE) % SLOT_LINES;
  endfunction

  function automatic bit in_slots(int t);
    return t >= FIRST_SLOT_LINE && slot_of(t) < slots.size();
  endfunction

  // Lines that add to the sums
  function automatic bit window_line(int t);
    slot_t slot;
    int line;

    if (!in_slots(t))
      return 0;
    slot = slots[slot_of(t)];
    line = slot_line(t);
    if (slot.short_window)
      return line == 5;
    if (slot.discard_line >= 0 && line > slot.discard_line)
      return 0;
    return line <= 5;
  endfunction

  // Lines at whose commit point the sums are cleared
  function automatic bit clear_line(int t);
    slot_t slot;

    if (!in_slots(t))
      return 0;
    slot = slots[slot_of(t)];
    if (slot.discard_line >= 0)
      return slot_line(t) == slot.discard_line;
    return slot_line(t) == 5;
  endfunction

  // The set silhouette line ahead of line t, or NONE
  function automatic target_t silhouette_target(int t);
    if (!in_slots(t) || slot_line(t) != 5)
      return NONE;
    return slots[slot_of(t)].silhouette;
  endfunction

  // ------------------------------------------------------------------
  // Overlap lines, as resampled stream pixels 0 to 2047

  function automatic void random_pixels(ref line_t line);
    foreach (line[x])
      line[x] = $urandom_range(4095);
  endfunction

  // Walk through the overlap and its lag reach with gradients of at most limit
  function automatic void random_overlap(ref line_t line, input int limit);
    random_pixels(line);
    line[950] = 1024 + $urandom_range(2047);
    for (int x = 951; x <= 1095; x++)
      line[x] = clamp(line[x-1] + $urandom_range(2 * limit) - limit, 0, 4095);
  endfunction

  // Set the lag +h products of a line: three products that bring the sum to the wanted value ahead of the
  // last one, and the last product last_a * last_b. Every other product of every lag is zero.
  function automatic void target_overlap(ref line_t line, input longint sum, input target_t target);
    int gradient_a [63];
    int gradient_b [63];
    longint add;
    longint steps;
    int rest;
    int first;
    int second;

    if (target.exact)
      add = target.ahead - sum;
    else begin
      add = (target.ahead - sum) & 32'h7FFF;
      if (add > 16383)
        add -= 32768;
    end
    steps = add / 127;
    rest = int'(add - 127 * steps);
    first = int'(steps / 2);
    second = int'(steps - first);
    if (first < -128 || first > 127 || second < -128 || second > 127)
      $fatal(1, "overlap line not possible: %0d to add", add);

    foreach (gradient_a[i]) begin
      gradient_a[i] = 0;
      gradient_b[i] = 0;
    end
    gradient_a[10] = 127;
    gradient_b[10 + HALF] = first;
    gradient_a[20] = 127;
    gradient_b[20 + HALF] = second;
    gradient_a[30] = rest;
    gradient_b[30 + HALF] = 1;
    gradient_a[62 - HALF] = target.last_a;
    gradient_b[62] = target.last_b;

    random_pixels(line);
    line[960] = 2048;
    for (int i = 0; i < 63; i++)
      line[961 + i] = line[960 + i] + gradient_a[i];
    line[STRIP_PIXELS] = 2048;
    for (int i = 0; i < 63; i++)
      line[STRIP_PIXELS + i + 1] = line[STRIP_PIXELS + i] + gradient_b[i];
  endfunction

  // ------------------------------------------------------------------
  // Silhouette profiles

  function automatic void random_profile(ref bins_t profile);
    foreach (profile[b])
      profile[b] = $urandom_range(BIN_PIXELS);
  endfunction

  // Bin 15 of a line that a set line reaches back to, so that the last factors fit the count range
  function automatic int room_for(int factor);
    return factor >= 0 ? $urandom_range(BIN_PIXELS - factor) : $urandom_range(BIN_PIXELS, -factor);
  endfunction

  // Back line t, two lines ahead of a set line: back differences of +-1 in bin 0, +-50 in bins 1 to 14
  // and last_b in bin 15
  function automatic void plan_back(int t, input target_t target);
    bins_t profile;
    int step;

    for (int b = 0; b < BINS; b++) begin
      if (b == 15)
        step = target.last_b;
      else begin
        step = b == 0 ? 1 : 50;
        if (back_profile[t - 3][b] + step > BIN_PIXELS)
          step = -step;
      end
      profile[b] = back_profile[t - 3][b] + step;
      if (profile[b] < 0 || profile[b] > BIN_PIXELS)
        $fatal(1, "back profile of line %0d not possible in bin %0d", t, b);
    end
    back_profile[t] = profile;
  endfunction

  // Front line t, set so that the lag +2 sum holds the wanted value ahead of its last product
  // Lag +2 adds dF[t][b] * dB[t-2][b]. The front differences of bins 1 to 14 come near the wanted sum in
  // steps of 50, and bin 0 adds the rest in steps of 1.
  function automatic void target_front(int t, input longint sum, input target_t target);
    bins_t profile;
    int back_step [BINS];
    int low [BINS];
    int high [BINS];
    longint add;
    longint span_low;
    longint span_high;
    longint remaining;
    int center;
    int step;

    for (int b = 0; b < BINS; b++) begin
      back_step[b] = back_profile[t - 2][b] - back_profile[t - 5][b];
      low[b] = -front_profile[t - 3][b];
      high[b] = BIN_PIXELS - front_profile[t - 3][b];
    end
    if (back_step[15] != target.last_b)
      $fatal(1, "back line %0d was not planned", t - 2);

    // range of bins 1 to 14, then the sum to add in it
    span_low = 0;
    span_high = 0;
    for (int b = 1; b < 15; b++) begin
      span_low += back_step[b] > 0 ? low[b] * back_step[b] : high[b] * back_step[b];
      span_high += back_step[b] > 0 ? high[b] * back_step[b] : low[b] * back_step[b];
    end
    center = (low[0] + high[0]) / 2 * back_step[0];
    add = target.ahead - sum - center;
    if (!target.exact) begin
      add &= 32'h7FFF;
      while (add > span_high - 100)
        add -= 32768;
      while (add < span_low + 100)
        add += 32768;
    end
    if (add < span_low || add > span_high)
      $fatal(1, "front profile of line %0d not possible: %0d to add", t, add);

    remaining = add;
    for (int b = 1; b < 15; b++) begin
      step = int'(remaining / back_step[b]);
      step = clamp(step, low[b], high[b]);
      remaining -= step * back_step[b];
      profile[b] = front_profile[t - 3][b] + step;
    end
    step = int'((center + remaining) / back_step[0]);
    if (step < low[0] || step > high[0] || remaining <= -50 || remaining >= 50)
      $fatal(1, "front profile of line %0d not possible: %0d left", t, remaining);
    profile[0] = front_profile[t - 3][0] + step;
    profile[15] = front_profile[t - 3][15] + target.last_a;
    if (profile[15] < 0 || profile[15] > BIN_PIXELS)
      $fatal(1, "front profile of line %0d not possible in bin 15", t);
    front_profile[t] = profile;
  endfunction

  // Both profiles of line t
  function automatic void make_profiles(int t);
    target_t target;
    bins_t profile;

    random_profile(profile);
    front_profile[t] = profile;
    random_profile(profile);
    back_profile[t] = profile;

    // lines that a set line two, three or five lines on reaches back to
    target = silhouette_target(t + 5);
    if (target.set)
      back_profile[t][15] = room_for(target.last_b);
    target = silhouette_target(t + 3);
    if (target.set)
      front_profile[t][15] = room_for(target.last_a);
    target = silhouette_target(t + 2);
    if (target.set)
      plan_back(t, target);
    target = silhouette_target(t);
    if (target.set)
      target_front(t, model.silhouette_sum[4], target);
  endfunction

  function automatic logic [111:0] pack(bins_t profile);
    logic [111:0] counts;

    foreach (profile[b])
      counts[7 * b +: 7] = 7'(profile[b]);
    return counts;
  endfunction

  // ------------------------------------------------------------------
  // Checks

  function automatic void compare(string unit, string when, logic [LAGS*30-1:0] sums, longint expected [LAGS]);
    string symbol;

    symbol = unit == unit_names[2] ? "S" : "C";
    for (int i = 0; i < LAGS; i++) begin
      logic signed [29:0] actual;
      int k;

      actual = sums[30 * i +: 30];
      k = i - HALF;
      comparisons++;
      if (expected[i] < -(longint'(1) << 29) || expected[i] >= (longint'(1) << 29))
        fail($sformatf("%s, %s: model sum %s = %0d beyond 30 bits", unit, when, lag_name(symbol, k), expected[i]));
      else if (actual !== 30'(expected[i]))
        fail($sformatf("%s, %s: %s = %0d, model %0d, difference %0d", unit, when, lag_name(symbol, k), actual,
                       expected[i], longint'(actual) - expected[i]));
    end
  endfunction

  function automatic void compare_all(string when);
    longint expected [LAGS];

    for (int side = 0; side < 2; side++) begin
      foreach (expected[i])
        expected[i] = model.overlap_sum[side][i];
      compare(unit_names[side], when, side == 0 ? front_sums : back_sums, expected);
    end
    foreach (expected[i])
      expected[i] = model.silhouette_sum[i];
    compare(unit_names[2], when, silhouette_sums, expected);
  endfunction

  // Count the lines whose last product carries out of the lower 15 bits or borrows from the upper part
  function automatic void count_last(int unit, int lag, longint after, longint product, string label);
    longint ahead;
    longint lower;
    bit carry;

    ahead = after - product;
    lower = ahead & 32'h7FFF;
    carry = lower + (product & 32'h7FFF) >= 32768;
    if (carry)
      last_carries[unit][lag]++;
    if (product < 0 && !carry)
      last_borrows[unit][lag]++;
    if (label != "")
      $display("[%0d] %s %s: %0d, lower part %0d, last product %0d, %s, sum %0d", cycle, label,
               lag_name(unit == 2 ? "S" : "C", lag - HALF),
               ahead, lower, product, carry ? "carry" : "no carry", after);
  endfunction

  // Last products of the overlap lag +h and of every silhouette lag, once the model holds line t
  function automatic void count_overlap(int t, bit set);
    for (int side = 0; side < 2; side++) begin
      longint product;

      product = sat8(lines[side][1023 - HALF] - lines[side][1022 - HALF])
                * sat8(lines[side][STRIP_PIXELS + 63] - lines[side][STRIP_PIXELS + 62]);
      count_last(side, LAGS - 1, model.overlap_sum[side][LAGS - 1], product,
                 set ? $sformatf("line %0d %s", t, unit_names[side]) : "");
    end
  endfunction

  function automatic void count_silhouette(int t, bit set);
    for (int k = -2; k <= 2; k++) begin
      int f;
      longint product;

      f = (2 - k) / 2;
      product = longint'(model.front_bins[f][15] - model.front_bins[f + SPAN][15])
                * (model.back_bins[f + k][15] - model.back_bins[f + k + SPAN][15]);
      count_last(2, k + 2, model.silhouette_sum[k + 2], product,
                 set && k == 2 ? $sformatf("line %0d silhouette", t) : "");
    end
  endfunction

  // ------------------------------------------------------------------
  // Lines

  // Run line t from its start to the next, as the line timer and the peak servo time it
  task automatic run_line(int t);
    bit window;
    bit clear;
    slot_t slot;
    string label;

    window = window_line(t);
    clear = clear_line(t);
    if (in_slots(t))
      slot = slots[slot_of(t)];

    // render the stream and the profiles of the line
    for (int side = 0; side < 2; side++) begin
      target_t target;

      target = NONE;
      if (in_slots(t) && slot_line(t) == 5)
        target = side == 0 ? slot.front : slot.back;
      if (target.set)
        target_overlap(lines[side], model.overlap_sum[side][LAGS - 1], target);
      else if (in_slots(t) && slot.saturate && $urandom_range(1))
        random_pixels(lines[side]);
      else
        random_overlap(lines[side], 1 + $urandom_range(126));
    end
    make_profiles(t);

    for (int c = 0; c < LINE_CYCLES; c++) begin
      int pixel;

      @(negedge clk);

      // line start: the servo's window flag
      if (c == 0) begin
        accumulate = window;
        if (window && (t == FIRST_SLOT_LINE || !window_line(t - 1))) begin
          window_count++;
          $display("[%0d] line %0d: window %0d opens, %s", cycle, t, window_count, slot.name);
        end
      end

      // resampled streams, the data held between lines
      pixel = c - STREAM_FIRST;
      front_valid = pixel >= 0 && pixel < LINE_PIXELS;
      back_valid = front_valid;
      front_start = pixel == 0;
      back_start = pixel == 0;
      if (front_valid) begin
        front_data = 12'(lines[0][pixel]);
        back_data = 12'(lines[1][pixel]);
      end

      // profiles of the stitched lines
      counts_valid = c == COUNTS_CYCLE;
      if (c == COUNTS_CYCLE) begin
        front_counts = pack(front_profile[t]);
        back_counts = pack(back_profile[t]);
      end

      // model of the overlap sums, once the line has been taken
      if (c == STREAM_FIRST && window) begin
        model.overlap_line(0, lines[0]);
        model.overlap_line(1, lines[1]);
        count_overlap(t, in_slots(t) && slot_line(t) == 5 && slot.front.set);
      end

      // model of the silhouette sums
      if (c == COUNTS_CYCLE) begin
        model.front_bins.push_front(front_profile[t]);
        model.back_bins.push_front(back_profile[t]);
        model.back_bins_valid.push_front(1'b1);
        if (model.front_bins.size() > 8) begin
          void'(model.front_bins.pop_back());
          void'(model.back_bins.pop_back());
          void'(model.back_bins_valid.pop_back());
        end
        if (window) begin
          model.window_undefined = 0;
          model.silhouette_line();
          if (model.window_undefined)
            fail($sformatf("line %0d: the model has too few profiles", t));
          count_silhouette(t, silhouette_target(t).set);
        end
      end

      // sums of the line, once complete
      if (c == OVERLAP_CHECK) begin
        longint expected [LAGS];

        for (int side = 0; side < 2; side++) begin
          foreach (expected[i])
            expected[i] = model.overlap_sum[side][i];
          compare(unit_names[side], $sformatf("line %0d", t), side == 0 ? front_sums : back_sums, expected);
        end
      end
      if (c == SILHOUETTE_CHECK) begin
        longint expected [LAGS];

        foreach (expected[i])
          expected[i] = model.silhouette_sum[i];
        compare(unit_names[2], $sformatf("line %0d", t), silhouette_sums, expected);
      end

      // sums at the close of a window, and the clear after the commit point
      if (c == WINDOW_CHECK && clear) begin
        compare_all($sformatf("window %0d end, line %0d", window_count, t));
        $display("[%0d] line %0d: window %0d %s, C[+%0d] %0d and %0d, S[+2] %0d, %0d mismatches so far",
                 cycle, t, window_count, slot.discard_line < 0 ? "closes" : "discarded", HALF,
                 model.overlap_sum[0][LAGS - 1], model.overlap_sum[1][LAGS - 1], model.silhouette_sum[4], errors);
      end
      if (c == COMMIT_CYCLE + 1) begin
        front_clear = {2 * LAGS{clear}};
        back_clear = {2 * LAGS{clear}};
        silhouette_clear = {10{clear}};
        if (clear) begin
          accumulate = 1'b0;
          foreach (model.overlap_sum[side, i])
            model.overlap_sum[side][i] = 0;
          foreach (model.silhouette_sum[i])
            model.silhouette_sum[i] = 0;
        end
      end
      if (c == COMMIT_CYCLE + 2) begin
        front_clear = '0;
        back_clear = '0;
        silhouette_clear = '0;
      end
      if (c == CLEAR_CHECK && clear)
        compare_all($sformatf("after the clear, line %0d", t));
    end
  endtask

  initial begin
    int seed;
    int lines_total;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    lines_total = FIRST_SLOT_LINE - 1 + SLOT_LINES * slots.size();
    $display("correlator carry: %0d lines in %0d slots, seed %0d, LAGS %0d", lines_total, slots.size(), seed, LAGS);

    // reset with the clock running, then the reload's clear
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);
    front_clear = '1;
    back_clear = '1;
    silhouette_clear = '1;
    @(negedge clk);
    front_clear = '0;
    back_clear = '0;
    silhouette_clear = '0;
    repeat (4) @(negedge clk);
    compare_all("after the reset");

    for (int t = 1; t <= lines_total; t++)
      run_line(t);

    for (int unit = 0; unit < 3; unit++)
      for (int i = 0; i < LAGS; i++)
        if (unit == 2 || i == LAGS - 1)
          $display("%s %s: %0d window lines whose last product carries, %0d that borrow", unit_names[unit],
                   lag_name(unit == 2 ? "S" : "C", i - HALF), last_carries[unit][i], last_borrows[unit][i]);
    $display("correlator carry: %0d cycles, %0d windows, %0d comparisons, %0d mismatches", cycle, window_count,
             comparisons, errors);
    if (errors == 0) begin
      $display("CORRELATOR CARRY PASS");
      $finish;
    end
    $display("CORRELATOR CARRY FAIL");
    $fatal(1, "correlator sums differ from the model");
  end

endmodule
