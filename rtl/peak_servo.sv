// Peak finder and delay servo

module peak_servo #(
  parameter int LAGS = 7
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clock_gate_test,

  // line events
  input  logic                 line_start,
  input  logic                 estimate_start,
  input  logic                 commit,

  // correlation sums
  input  logic [LAGS*30-1:0]   front_sums,
  input  logic [LAGS*30-1:0]   back_sums,
  input  logic [149:0]         silhouette_sums,

  // configuration
  input  logic [8:0]           window_lines,
  input  logic [2:0]           front_gain,
  input  logic [2:0]           back_gain,
  input  logic [2:0]           line_gain,
  input  logic [2:0]           servo_enable,
  input  logic [29:0]          overlap_min_peak,
  input  logic [29:0]          silhouette_min_peak,
  input  logic [7:0]           init_front,
  input  logic [7:0]           init_back,
  input  logic [7:0]           init_line,

  // load command
  input  logic                 load_request,
  output logic                 load_ack,

  // correlator control
  output logic                 accumulate,
  output logic [2*LAGS-1:0]    front_clear,
  output logic [2*LAGS-1:0]    back_clear,
  output logic [9:0]           silhouette_clear,

  // live delays and results
  output logic [11:0]          front_integrator,
  output logic [11:0]          back_integrator,
  output logic [11:0]          line_integrator,
  output logic [31:0]          front_estimate,
  output logic [31:0]          back_estimate,
  output logic [31:0]          line_estimate,
  output logic [14:0]          status_toggle
);

  localparam int HALF = (LAGS - 1) / 2;
  localparam int CANDIDATES = 2 * LAGS + 7;
  localparam int INDEX_BITS = $clog2(CANDIDATES);
  localparam int OVERLAP_MINIMUM = 2 * LAGS + 5;
  localparam int SILHOUETTE_MINIMUM = 2 * LAGS + 6;
  localparam int HOLDOFF_LINES = 8;

  localparam logic signed [13:0] LOWER_LIMIT [3] = '{-14'sd2048, -14'sd2048, 14'sd1024};
  localparam logic signed [13:0] UPPER_LIMIT [3] = '{14'sd2047, 14'sd2047, 14'sd3087};

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    MINIMUM,
    NEIGHBOURS,
    LOWER,
    UPPER,
    SIGN,
    NUMERATOR,
    DENOMINATOR,
    DIVIDE,
    RESULT
  } phase_t;

  // Configuration of the line
  logic        config_clock;
  logic [2:0]  gain [3];
  logic [2:0]  enable;
  logic [29:0] overlap_minimum;
  logic [29:0] silhouette_minimum;

  clock_gate u_config_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (line_start),
    .test_enable (clock_gate_test),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      gain[0]            <= 3'd2;
      gain[1]            <= 3'd2;
      gain[2]            <= 3'd2;
      enable             <= 3'd0;
      overlap_minimum    <= 30'd1;
      silhouette_minimum <= 30'd1;
    end else begin
      gain[0]            <= front_gain;
      gain[1]            <= back_gain;
      gain[2]            <= line_gain;
      enable             <= servo_enable;
      overlap_minimum    <= overlap_min_peak;
      silhouette_minimum <= silhouette_min_peak;
    end
  end

  // Commit decisions
  logic holdoff_busy;
  logic [3:0] holdoff;
  logic [8:0] remaining;
  logic closing;
  logic reload;
  logic load_pending;
  logic apply;
  logic window_apply;
  logic load_apply;
  logic missed_commit;
  logic window_open;

  assign load_pending = load_request && !load_ack;
  assign apply = commit && (load_pending || closing);
  assign load_apply = commit && load_pending;
  assign window_apply = commit && closing && !load_pending;
  assign missed_commit = line_start && closing;
  assign holdoff_busy = holdoff != 4'd0;

  // Clock the window registers only at line events
  // The window counters change only at a line start or a commit, and the clears only after a discard,
  // which needs a line start, a commit or the reload. Every clear copy holds the same value, so one
  // copy keeps the clock running for the cycle that clears them.
  logic event_clock;

  clock_gate u_event_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (line_start | commit | reload | silhouette_clear[0]),
    .test_enable (clock_gate_test),
    .gated_clk   (event_clock)
  );

  // Count the window and its holdoff
  // The window flag is a copy of accumulate for the local logic, so that the output drives only the
  // correlators. A line start that finds the last window line still open means that this line was cut
  // short before its commit point, and the window is then discarded like a commit at that line.
  always_ff @(posedge event_clock or negedge reset_n) begin
    if (!reset_n) begin
      holdoff     <= 4'(HOLDOFF_LINES);
      remaining   <= 9'd0;
      window_open <= 1'b0;
      accumulate  <= 1'b0;
      closing     <= 1'b0;
    end else if (apply) begin
      holdoff     <= 4'(HOLDOFF_LINES);
      window_open <= 1'b0;
      accumulate  <= 1'b0;
      closing     <= 1'b0;
    end else if (missed_commit) begin
      holdoff     <= 4'(HOLDOFF_LINES - 1);
      window_open <= 1'b0;
      accumulate  <= 1'b0;
      closing     <= 1'b0;
    end else if (line_start) begin
      if (holdoff_busy) begin
        holdoff     <= holdoff - 4'd1;
        window_open <= 1'b0;
        accumulate  <= 1'b0;
      end else if (!window_open) begin
        remaining   <= window_lines - 9'd1;
        window_open <= 1'b1;
        accumulate  <= 1'b1;
      end else begin
        remaining  <= remaining - 9'd1;
        closing    <= remaining == 9'd1;
      end
    end
  end

  // Pulse the clear after every discard
  // The clear reaches every bit of the correlator sums, so it is held in one register for every
  // 15 bits of sum, to keep the loads of a register within the fanout limit.
  logic discard;

  assign discard = apply || reload || missed_commit;

  always_ff @(posedge event_clock or negedge reset_n) begin
    if (!reset_n) begin
      reload           <= 1'b1;
      front_clear      <= '0;
      back_clear       <= '0;
      silhouette_clear <= '0;
    end else begin
      reload           <= 1'b0;
      front_clear      <= {2*LAGS{discard}};
      back_clear       <= {2*LAGS{discard}};
      silhouette_clear <= {10{discard}};
    end
  end

  // Four-phase load handshake
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_ack <= 1'b0;
    end else if (load_ack) begin
      load_ack <= load_request;
    end else begin
      load_ack <= load_apply;
    end
  end

  // Sequencer state
  phase_t phase;
  logic [1:0] source;
  logic [3:0] step;
  logic [3:0] last_scan_step;
  logic [2:0] last_divide_step;
  logic [3:0] half_width;
  logic [4:0] center_index;
  logic [4:0] minimum_index;

  always_comb begin
    case (source)
      2'd0: begin
        half_width    = 4'(HALF);
        center_index  = 5'(HALF);
        minimum_index = 5'(OVERLAP_MINIMUM);
      end
      2'd1: begin
        half_width    = 4'(HALF);
        center_index  = 5'(LAGS + HALF);
        minimum_index = 5'(OVERLAP_MINIMUM);
      end
      default: begin
        half_width    = 4'd2;
        center_index  = 5'(2 * LAGS + 2);
        minimum_index = 5'(SILHOUETTE_MINIMUM);
      end
    endcase
  end

  assign last_scan_step = {half_width[2:0], 1'b0} + 4'd2;
  assign last_divide_step = (source == 2'd2) ? 3'd5 : 3'd4;

  // Clock the sequencer only while it runs
  // The phase leaves IDLE only on an estimate start in a closing window. In IDLE the datapath
  // registers load nothing that a later phase reads, and the stale step and source are set again by
  // the start cycle, which runs the clock. A step that decides on the shared adder takes two cycles,
  // and the sequencer clock stops in the first of them while the adder's lower half is registered.
  logic running;
  logic adder_step;
  logic settled;
  logic advance;
  logic sequencer_clock;
  logic adder_clock;

  assign advance = !adder_step || settled || line_start;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      ((running & advance) | (estimate_start & closing)),
    .test_enable (clock_gate_test),
    .gated_clk   (sequencer_clock)
  );

  clock_gate u_adder_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (running & adder_step),
    .test_enable (clock_gate_test),
    .gated_clk   (adder_clock)
  );

  // Read port of the sums
  // Every sum goes through one registered selection, so the compare works from a flip-flop.
  logic [29:0]           candidate [2**INDEX_BITS];
  logic [3:0]            scan_magnitude;
  logic signed [3:0]     scan_lag;
  logic signed [3:0]     read_lag_next;
  logic                  read_minimum;
  logic [4:0]            read_index_next;
  logic [INDEX_BITS-1:0] read_index;
  logic signed [3:0]     read_lag;
  logic [29:0]           value;
  logic signed [3:0]     value_lag;
  logic signed [3:0]     best_lag;

  for (genvar k = 0; k < LAGS; k++) begin : g_overlap_candidate
    assign candidate[k]        = front_sums[k*30 +: 30];
    assign candidate[LAGS + k] = back_sums[k*30 +: 30];
  end

  for (genvar k = 0; k < 5; k++) begin : g_silhouette_candidate
    assign candidate[2 * LAGS + k] = silhouette_sums[k*30 +: 30];
  end

  assign candidate[OVERLAP_MINIMUM]    = overlap_minimum;
  assign candidate[SILHOUETTE_MINIMUM] = silhouette_minimum;

  for (genvar k = CANDIDATES; k < 2**INDEX_BITS; k++) begin : g_unused_candidate
    assign candidate[k] = 30'd0;
  end

  // Order the scan as 0, -1, +1, -2, +2
  assign scan_magnitude = (step + 4'd1) >> 1;
  assign scan_lag = step[0] ? -signed'(scan_magnitude) : signed'(scan_magnitude);

  always_comb begin
    read_minimum  = 1'b0;
    read_lag_next = scan_lag;
    case (phase)
      SCAN: begin
        read_minimum = step == {half_width[2:0], 1'b1};
      end
      MINIMUM: begin
        read_lag_next = best_lag - 4'sd1;
      end
      NEIGHBOURS: begin
        read_lag_next = best_lag + 4'sd1;
      end
      default: begin
        read_lag_next = scan_lag;
      end
    endcase
  end

  assign read_index_next = read_minimum ? minimum_index : center_index + {read_lag_next[3], read_lag_next};

  always_ff @(posedge sequencer_clock) begin
    read_index <= INDEX_BITS'(read_index_next);
    read_lag   <= read_lag_next;
    value      <= candidate[read_index];
    value_lag  <= read_lag;
  end

  // Shared adder
  logic [29:0]        best;
  logic [32:0]        remainder;
  logic [30:0]        divisor;
  logic [32:0]        operand_a;
  logic [32:0]        operand_b;
  logic               carry_in;
  logic [32:0]        adder_sum;
  logic               adder_negative;
  logic               negative;
  logic               accept;

  // Select the operands
  // Every select of the datapath reaches a whole word of up to 33 bits, so each is held in one register
  // for every quarter of the word, to keep the loads of a register within the fanout limit.
  localparam int PARTS = 4;

  logic [PARTS-1:0] select_a;
  logic [PARTS-1:0] select_b;
  logic [PARTS-1:0] double_divisor;
  logic [PARTS-1:0] subtract;
  logic [PARTS-1:0] load_divisor;
  logic [PARTS-1:0] load_remainder;
  logic [PARTS-1:0] dividing;

  logic [32:0] scan_a;
  logic [32:0] scan_b;
  logic [32:0] divisor_single;
  logic [32:0] divisor_double;

  assign scan_a = {{3{best[29]}}, best};
  assign scan_b = {{3{value[29]}}, value};
  assign divisor_single = {2'b00, divisor};
  assign divisor_double = {1'b0, divisor, 1'b0};

  for (genvar part = 0; part < PARTS; part++) begin : g_operand_part
    localparam int LOW = part * 33 / PARTS;
    localparam int WIDTH = (part + 1) * 33 / PARTS - LOW;
    logic [WIDTH-1:0] fit_b;

    assign fit_b = double_divisor[part] ? divisor_double[LOW +: WIDTH] : divisor_single[LOW +: WIDTH];
    assign operand_a[LOW +: WIDTH] = select_a[part] ? remainder[LOW +: WIDTH] : scan_a[LOW +: WIDTH];
    assign operand_b[LOW +: WIDTH] = (select_b[part] ? fit_b : scan_b[LOW +: WIDTH]) ^ {WIDTH{subtract[part]}};
  end

  always_comb begin
    case (phase)
      NUMERATOR: carry_in = !negative;
      DENOMINATOR: carry_in = negative;
      DIVIDE: carry_in = !negative;
      default: carry_in = 1'b1;
    endcase
  end

  // Add in two cycles
  // The 33-bit carry chain takes longer than a 144 MHz cycle, so the lower 17 bits and their carry are
  // registered with the operands' upper halves, and the upper half is added in the second cycle.
  logic [16:0] lower_sum;
  logic        lower_carry;
  logic [15:0] upper_a;
  logic [15:0] upper_b;

  always_ff @(posedge adder_clock) begin
    {lower_carry, lower_sum} <= {1'b0, operand_a[16:0]} + {1'b0, operand_b[16:0]} + 18'(carry_in);
    upper_a <= operand_a[32:17];
    upper_b <= operand_b[32:17];
  end

  assign adder_sum = {upper_a + upper_b + 16'(lower_carry), lower_sum};
  assign adder_negative = adder_sum[32];

  // A negative numerator is held as N - 1, the complement of its magnitude, so that every divide step
  // decides on the sign of one addition alone.
  assign accept = adder_negative == negative;

  // Peak, fit and divider registers
  logic [5:0]        quotient;
  logic              below_minimum;
  logic              finish;
  logic              finish_reject;
  logic              finish_end;
  logic              first_compare;
  logic              scan_compare;

  assign first_compare = step == 4'd2;
  assign scan_compare = step >= 4'd2;

  // Steps that take the adder's result
  always_comb begin
    case (phase)
      SCAN: adder_step = step > 4'd2;
      MINIMUM, LOWER, UPPER, SIGN, NUMERATOR, DENOMINATOR, DIVIDE: adder_step = 1'b1;
      default: adder_step = 1'b0;
    endcase
  end

  // Mark the second cycle of an adder step
  always_ff @(posedge adder_clock or negedge reset_n) begin
    if (!reset_n) begin
      settled <= 1'b0;
    end else begin
      settled <= !settled && !line_start;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    case (phase)
      SCAN: begin
        if (scan_compare && (first_compare || adder_negative)) begin
          best     <= value;
          best_lag <= value_lag;
        end
      end
      MINIMUM: begin
        below_minimum <= adder_negative;
      end
      SIGN: begin
        negative <= adder_negative;
      end
      DENOMINATOR: begin
        quotient <= 6'd0;
      end
      DIVIDE: begin
        quotient <= {quotient[4:0], accept};
      end
      default: begin
      end
    endcase
  end

  // Load the divisor and the remainder by quarters
  logic [32:0] remainder_shifted;

  assign remainder_shifted = accept ? {adder_sum[31:0], negative} : {remainder[31:0], negative};

  for (genvar part = 0; part < PARTS; part++) begin : g_register_part
    localparam int DIVISOR_LOW = part * 31 / PARTS;
    localparam int DIVISOR_WIDTH = (part + 1) * 31 / PARTS - DIVISOR_LOW;
    localparam int REMAINDER_LOW = part * 33 / PARTS;
    localparam int REMAINDER_WIDTH = (part + 1) * 33 / PARTS - REMAINDER_LOW;

    always_ff @(posedge sequencer_clock) begin
      if (load_divisor[part]) begin
        divisor[DIVISOR_LOW +: DIVISOR_WIDTH] <= adder_sum[DIVISOR_LOW +: DIVISOR_WIDTH];
      end
      if (load_remainder[part]) begin
        remainder[REMAINDER_LOW +: REMAINDER_WIDTH] <= dividing[part]
          ? remainder_shifted[REMAINDER_LOW +: REMAINDER_WIDTH]
          : adder_sum[REMAINDER_LOW +: REMAINDER_WIDTH];
      end
    end
  end

  // Step through the three estimates
  always_comb begin
    finish        = 1'b0;
    finish_reject = 1'b0;
    finish_end    = 1'b0;
    case (phase)
      NEIGHBOURS: begin
        finish_reject = below_minimum;
        finish_end    = best_lag == signed'(half_width) || best_lag == -signed'(half_width);
        finish        = finish_reject || finish_end;
      end
      DIVIDE: begin
        finish_reject = step == 4'd0 && divisor == 31'd0;
        finish        = finish_reject;
      end
      RESULT: begin
        finish = 1'b1;
      end
      default: begin
      end
    endcase
  end

  phase_t phase_next;
  logic [1:0] source_next;
  logic [3:0] step_next;

  always_comb begin
    phase_next  = phase;
    source_next = source;
    step_next   = step;
    if (line_start) begin
      phase_next = IDLE;
    end else if (finish) begin
      source_next = source + 2'd1;
      step_next   = 4'd0;
      phase_next  = (source == 2'd2) ? IDLE : SCAN;
    end else begin
      case (phase)
        IDLE: begin
          source_next = 2'd0;
          step_next   = 4'd0;
          if (estimate_start && closing) begin
            phase_next = SCAN;
          end
        end
        SCAN: begin
          step_next = step + 4'd1;
          if (step == last_scan_step) begin
            phase_next = MINIMUM;
          end
        end
        MINIMUM: phase_next = NEIGHBOURS;
        NEIGHBOURS: phase_next = LOWER;
        LOWER: phase_next = UPPER;
        UPPER: phase_next = SIGN;
        SIGN: phase_next = NUMERATOR;
        NUMERATOR: phase_next = DENOMINATOR;
        DENOMINATOR: begin
          phase_next = DIVIDE;
          step_next  = 4'd0;
        end
        DIVIDE: begin
          step_next = step + 4'd1;
          if (step[2:0] == last_divide_step) begin
            phase_next = RESULT;
          end
        end
        default: phase_next = IDLE;
      endcase
    end
  end

  // Decode the datapath controls a cycle ahead
  logic fit_next;
  logic double_divisor_next;
  logic subtract_next;
  logic load_divisor_next;
  logic load_remainder_next;
  logic dividing_next;

  assign fit_next = phase_next == SIGN || phase_next == NUMERATOR || phase_next == DENOMINATOR || phase_next == DIVIDE;
  assign double_divisor_next = phase_next == DENOMINATOR;
  assign subtract_next = !(phase_next == DENOMINATOR || (phase_next == DIVIDE && negative));
  assign load_divisor_next = phase_next == LOWER || phase_next == DENOMINATOR;
  assign load_remainder_next = phase_next == UPPER || phase_next == NUMERATOR || phase_next == DIVIDE;
  assign dividing_next = phase_next == DIVIDE;

  always_ff @(posedge sequencer_clock or negedge reset_n) begin
    if (!reset_n) begin
      running        <= 1'b0;
      phase          <= IDLE;
      source         <= 2'd0;
      step           <= 4'd0;
      select_a       <= '0;
      select_b       <= '0;
      double_divisor <= '0;
      subtract       <= '1;
      load_divisor   <= '0;
      load_remainder <= '0;
      dividing       <= '0;
    end else begin
      running        <= phase_next != IDLE;
      phase          <= phase_next;
      source         <= source_next;
      step           <= step_next;
      select_a       <= {PARTS{fit_next}};
      select_b       <= {PARTS{fit_next}};
      double_divisor <= {PARTS{double_divisor_next}};
      subtract       <= {PARTS{subtract_next}};
      load_divisor   <= {PARTS{load_divisor_next}};
      load_remainder <= {PARTS{load_remainder_next}};
      dividing       <= {PARTS{dividing_next}};
    end
  end

  // Form the estimate
  // e = k*U - sign(N)*q, where a negative or zero numerator adds q.
  logic [8:0] lag_term;
  logic [8:0] fit_term;
  logic [8:0] estimate_next;

  assign lag_term = (source == 2'd2) ? {best_lag[2:0], 6'd0} : {best_lag, 5'd0};
  assign fit_term = negative ? {3'd0, quotient} : -{3'd0, quotient};
  assign estimate_next = finish_reject ? 9'd0 : (phase == RESULT) ? lag_term + fit_term : lag_term;

  // Hold the results until the commit point
  logic [8:0] result_value [3];
  logic [2:0] result_end;
  logic [2:0] result_reject;

  always_ff @(posedge sequencer_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_end    <= 3'd0;
      result_reject <= 3'd0;
    end else if (finish) begin
      result_end[source]    <= finish_end && !finish_reject;
      result_reject[source] <= finish_reject;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (finish) begin
      result_value[source] <= estimate_next;
    end
  end

  // Estimate registers
  logic       estimate_clock;
  logic [8:0] estimate_value [3];
  logic [2:0] estimate_end;
  logic [2:0] estimate_reject;
  logic       estimate_made;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (window_apply),
    .test_enable (clock_gate_test),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate_value[0] <= 9'd0;
      estimate_value[1] <= 9'd0;
      estimate_value[2] <= 9'd0;
      estimate_end      <= 3'd0;
      estimate_reject   <= 3'd0;
      estimate_made     <= 1'b0;
    end else begin
      estimate_value[0] <= result_value[0];
      estimate_value[1] <= result_value[1];
      estimate_value[2] <= result_value[2];
      estimate_end      <= result_end;
      estimate_reject   <= result_reject;
      estimate_made     <= 1'b1;
    end
  end

  assign front_estimate = {estimate_made, 13'd0, estimate_reject[0], estimate_end[0], 4'd0, {3{estimate_value[0][8]}}, estimate_value[0]};
  assign back_estimate  = {estimate_made, 13'd0, estimate_reject[1], estimate_end[1], 4'd0, {3{estimate_value[1][8]}}, estimate_value[1]};
  assign line_estimate  = {estimate_made, 13'd0, estimate_reject[2], estimate_end[2], 4'd0, {3{estimate_value[2][8]}}, estimate_value[2]};

  // Integrator steps
  logic [11:0]        integrator [3];
  logic [11:0]        integrator_next [3];
  logic               clamped [3];
  logic               servo_update [3];
  localparam logic [3:0] HALF_LSB = 4'd8;

  logic [7:0]         init_line_clamped;
  logic               init_line_outside;

  assign init_line_outside = init_line < 8'd64 || init_line > 8'd192;
  assign init_line_clamped = (init_line < 8'd64) ? 8'd64 : (init_line > 8'd192) ? 8'd192 : init_line;

  for (genvar loop = 0; loop < 3; loop++) begin : g_loop
    logic signed [13:0] start_value;
    logic signed [13:0] step_value;
    logic signed [13:0] total;

    if (loop == 2) begin : g_unsigned
      assign start_value = signed'({2'b00, integrator[loop]});
    end else begin : g_signed
      assign start_value = signed'({{2{integrator[loop][11]}}, integrator[loop]});
    end

    // Scale the estimate by 2^(4 - gain_shift)
    always_comb begin
      case (gain[loop])
        3'd0: step_value = signed'({{1{result_value[loop][8]}}, result_value[loop], 4'd0});
        3'd1: step_value = signed'({{2{result_value[loop][8]}}, result_value[loop], 3'd0});
        3'd2: step_value = signed'({{3{result_value[loop][8]}}, result_value[loop], 2'd0});
        3'd3: step_value = signed'({{4{result_value[loop][8]}}, result_value[loop], 1'd0});
        default: step_value = signed'({{5{result_value[loop][8]}}, result_value[loop]});
      endcase
    end

    assign total = start_value + step_value;
    assign servo_update[loop] = enable[loop] && !result_reject[loop];

    // Clamp to the range of the delay
    always_comb begin
      clamped[loop] = 1'b1;
      if (total > UPPER_LIMIT[loop]) begin
        integrator_next[loop] = 12'(UPPER_LIMIT[loop]);
      end else if (total < LOWER_LIMIT[loop]) begin
        integrator_next[loop] = 12'(LOWER_LIMIT[loop]);
      end else begin
        integrator_next[loop] = total[11:0];
        clamped[loop]         = 1'b0;
      end
    end
  end

  // Integrators and status toggles
  // Their clock runs only at a commit that applies something and in the first cycle after reset.
  logic        servo_clock;
  logic [11:0] status_bits;

  clock_gate u_servo_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (apply || reload),
    .test_enable (clock_gate_test),
    .gated_clk   (servo_clock)
  );

  always_ff @(posedge servo_clock or negedge reset_n) begin
    if (!reset_n) begin
      integrator[0] <= 12'd0;
      integrator[1] <= 12'd0;
      integrator[2] <= 12'd2048;
    end else if (reload || load_pending) begin
      // Load in the middle of the LSB
      // The live delay is the integrator's integer part, so a loaded value with a zero fraction would
      // drop one LSB on the smallest negative step and need sixteen to rise one.
      integrator[0] <= {init_front, HALF_LSB};
      integrator[1] <= {init_back, HALF_LSB};
      integrator[2] <= {init_line_clamped, HALF_LSB};
    end else begin
      for (int loop = 0; loop < 3; loop++) begin
        if (servo_update[loop]) begin
          integrator[loop] <= integrator_next[loop];
        end
      end
    end
  end

  // Toggle one bit per status event
  always_ff @(posedge servo_clock or negedge reset_n) begin
    if (!reset_n) begin
      status_bits <= 12'd0;
    end else begin
      status_bits[0] <= status_bits[0] ^ window_apply;
      status_bits[1] <= status_bits[1] ^ load_apply;
      status_bits[2] <= status_bits[2] ^ (load_apply && init_line_outside);
      for (int loop = 0; loop < 3; loop++) begin
        status_bits[3*loop+3] <= status_bits[3*loop+3] ^ (window_apply && result_end[loop]);
        status_bits[3*loop+4] <= status_bits[3*loop+4] ^ (window_apply && result_reject[loop]);
        status_bits[3*loop+5] <= status_bits[3*loop+5] ^ (window_apply && servo_update[loop] && clamped[loop]);
      end
    end
  end

  assign status_toggle = {status_bits[11:9], 1'b0, status_bits[8:6], 1'b0, status_bits[5:3], 1'b0, status_bits[2:0]};

  assign front_integrator = integrator[0];
  assign back_integrator  = integrator[1];
  assign line_integrator  = integrator[2];

endmodule
