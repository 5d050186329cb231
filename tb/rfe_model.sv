// Thunderbird-RFE reference model

package rfe_model_pkg;

  // Overlap lags of the build, 5 unless the build defines RFE_LAGS
`ifdef RFE_LAGS
  localparam int LAGS = `RFE_LAGS;
`else
  localparam int LAGS = 5;
`endif
  localparam int OVERLAP_HALF = (LAGS - 1) / 2;
  localparam int SILHOUETTE_HALF = 2;
  localparam int LINE_PIXELS = 2048;
  localparam int STRIP_PIXELS = 1024;
  localparam int OUT_PIXELS = 1984;
  localparam int BINS = 16;
  localparam int BIN_PIXELS = 124;
  localparam int HOLDOFF = 8;
  localparam int SPAN = 3;

  // register offsets
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_IRQ_ENABLE = 'h00C;
  localparam int ADDR_WINDOW = 'h010;
  localparam int ADDR_GAIN = 'h014;
  localparam int ADDR_OVERLAP_MIN_PEAK = 'h018;
  localparam int ADDR_SILHOUETTE_MIN_PEAK = 'h01C;
  localparam int ADDR_THRESHOLD = 'h020;
  localparam int ADDR_INIT_FRONT_DELAY = 'h024;
  localparam int ADDR_INIT_BACK_DELAY = 'h028;
  localparam int ADDR_INIT_LINE_DELAY = 'h02C;
  localparam int ADDR_LOAD = 'h030;
  localparam int ADDR_LIVE_FRONT_DELAY = 'h040;
  localparam int ADDR_LIVE_BACK_DELAY = 'h044;
  localparam int ADDR_LIVE_LINE_DELAY = 'h048;
  localparam int ADDR_FRONT_ESTIMATE = 'h050;
  localparam int ADDR_BACK_ESTIMATE = 'h054;
  localparam int ADDR_LINE_ESTIMATE = 'h058;
  localparam int ADDR_TAPS = 'h100;
  localparam int ADDR_FRONT_CORRECTION = 'h1000;
  localparam int ADDR_BACK_CORRECTION = 'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5246_4503;

  // status bits
  localparam int ST_UPDATE = 0;
  localparam int ST_LOAD_DONE = 1;
  localparam int ST_LOAD_CLAMPED = 2;
  localparam int ST_START_EARLY = 3;
  localparam int ST_END_LAG = 4;
  localparam int ST_REJECT = 5;
  localparam int ST_CLAMP = 6;
  localparam logic [14:0] STATUS_MASK = 15'h777F;

  // responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef int line_t[LINE_PIXELS];
  typedef int out_t[OUT_PIXELS];
  typedef int bins_t[BINS];

  function automatic int sat12(longint value);
    if (value < 0)
      return 0;
    if (value > 4095)
      return 4095;
    return int'(value);
  endfunction

  function automatic int sat8(int value);
    if (value < -128)
      return -128;
    if (value > 127)
      return 127;
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Estimate from one correlation (spec section Estimate)
  function automatic void estimate(input longint sums[], input int half, input int unit,
                                   input longint min_peak,
                                   output int e, output bit end_lag, output bit rejected);
    int best_lag;
    longint best;
    longint n;
    longint dn;
    longint q;

    // pick the peak, ties towards lag 0 and then the negative lag
    best_lag = 0;
    best = sums[half];
    for (int m = 1; m <= half; m++) begin
      if (sums[half - m] > best) begin
        best = sums[half - m];
        best_lag = -m;
      end
      if (sums[half + m] > best) begin
        best = sums[half + m];
        best_lag = m;
      end
    end

    e = 0;
    end_lag = 0;
    rejected = 0;
    if (best < min_peak) begin
      rejected = 1;
      return;
    end
    if (best_lag == half || best_lag == -half) begin
      end_lag = 1;
      e = best_lag * unit;
      return;
    end

    // fit the parabola through the peak
    n = sums[half + best_lag - 1] - sums[half + best_lag + 1];
    dn = 2 * sums[half + best_lag] - sums[half + best_lag - 1] - sums[half + best_lag + 1];
    if (dn == 0) begin
      rejected = 1;
      return;
    end
    q = ((n < 0 ? -n : n) * unit) / (2 * dn);
    e = best_lag * unit - (n > 0 ? int'(q) : (n < 0 ? -int'(q) : 0));
  endfunction

  class rfe_model;

    // memories, not reset
    logic [63:0] correction[2][512];
    logic [63:0] taps[32];
    line_t bank[4];
    bit bank_written[4];
    bit early_start;

    // AXI registers
    logic [2:0] control;
    logic [14:0] status;
    logic [14:0] irq_enable;
    logic [8:0] window;
    logic [2:0] gain_shift[3];
    logic [29:0] overlap_min_peak;
    logic [29:0] silhouette_min_peak;
    logic [11:0] threshold;
    logic [7:0] init_front_delay;
    logic [7:0] init_back_delay;
    logic [7:0] init_line_delay;
    bit load_pending;
    bit core_in_reset;

    // core state
    int integrator[3];
    logic [31:0] estimate_word[3];

    // line state
    int line_number;
    int next_open;
    bit window_open;
    int window_start;
    int window_length;
    longint overlap_sum[2][LAGS];
    longint silhouette_sum[5];
    bit window_undefined;

    // configuration taken at the line start
    logic [2:0] line_control;
    logic [2:0] line_gain[3];
    longint line_overlap_min;
    longint line_silhouette_min;
    int line_threshold;
    int line_delay_front;
    int line_delay_back;
    int line_delay_lines;
    logic [63:0] line_taps[32];
    bit line_active;

    // profile history, index 0 is the current line
    bins_t front_bins[$];
    bins_t back_bins[$];
    bit back_bins_valid[$];

    // results of the last line
    out_t front_out;
    out_t back_out;
    bit back_valid;
    line_t front_line;
    line_t back_line;
    line_t delayed_line;

    function new();
      foreach (correction[side, word])
        correction[side][word] = '0;
      foreach (taps[phase])
        taps[phase] = '0;
      axi_reset();
      core_reset_assert();
      core_reset_release();
    endfunction

    // AXI domain reset
    function void axi_reset();
      control = 0;
      status = 0;
      irq_enable = 0;
      window = 64;
      foreach (gain_shift[loop])
        gain_shift[loop] = 2;
      overlap_min_peak = 1;
      silhouette_min_peak = 1;
      threshold = 2048;
      init_front_delay = 0;
      init_back_delay = 0;
      init_line_delay = 128;
      load_pending = 0;
    endfunction

    function void core_reset_assert();
      core_in_reset = 1;
      line_active = 0;
    endfunction

    // Reload the integrators and clear the core state at release
    function void core_reset_release();
      core_in_reset = 0;
      integrator[0] = 16 * int'(signed'(init_front_delay)) + 8;
      integrator[1] = 16 * int'(signed'(init_back_delay)) + 8;
      integrator[2] = 16 * clamp(int'(init_line_delay), 64, 192) + 8;
      foreach (estimate_word[loop])
        estimate_word[loop] = 0;
      foreach (bank_written[b])
        bank_written[b] = 0;
      early_start = 0;
      line_number = -1;
      next_open = HOLDOFF;
      window_open = 0;
      line_active = 0;
      front_bins.delete();
      back_bins.delete();
      back_bins_valid.delete();
    endfunction

    function int live_delay(int loop);
      return integrator[loop] >>> 4;
    endfunction

    function bit irq();
      return |(status & irq_enable);
    endfunction

    // Register and memory write, returns the response
    function logic [1:0] axi_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      logic [31:0] old;
      logic [31:0] merged;
      int offset;

      for (int b = 0; b < 4; b++)
        mask[8*b +: 8] = {8{strobe[b]}};
      offset = int'(address) & ~3;

      // memories
      if (offset >= ADDR_TAPS && offset < ADDR_TAPS + 'h100) begin
        if (core_in_reset)
          return RESP_SLVERR;
        write_word(taps[(offset - ADDR_TAPS) >> 3], offset, data, mask);
        return RESP_OKAY;
      end
      if (offset >= ADDR_FRONT_CORRECTION && offset < ADDR_BACK_CORRECTION + 'h1000) begin
        if (core_in_reset)
          return RESP_SLVERR;
        if (offset < ADDR_BACK_CORRECTION)
          write_word(correction[0][(offset - ADDR_FRONT_CORRECTION) >> 3], offset, data, mask);
        else
          write_word(correction[1][(offset - ADDR_BACK_CORRECTION) >> 3], offset, data, mask);
        return RESP_OKAY;
      end

      old = axi_register(offset);
      merged = (old & ~mask) | (data & mask);
      case (offset)
        ADDR_ID: ;
        ADDR_CONTROL: control = merged[2:0];
        ADDR_STATUS: status = status & ~(data[14:0] & mask[14:0]);
        ADDR_IRQ_ENABLE: irq_enable = merged[14:0];
        ADDR_WINDOW: window = 9'(clamp(int'(merged[8:0]), 64, 256));
        ADDR_GAIN: begin
          gain_shift[0] = merged[2:0] > 4 ? 3'd4 : merged[2:0];
          gain_shift[1] = merged[6:4] > 4 ? 3'd4 : merged[6:4];
          gain_shift[2] = merged[10:8] > 4 ? 3'd4 : merged[10:8];
        end
        ADDR_OVERLAP_MIN_PEAK: overlap_min_peak = merged[29:0];
        ADDR_SILHOUETTE_MIN_PEAK: silhouette_min_peak = merged[29:0];
        ADDR_THRESHOLD: threshold = merged[11:0];
        ADDR_INIT_FRONT_DELAY: init_front_delay = merged[7:0];
        ADDR_INIT_BACK_DELAY: init_back_delay = merged[7:0];
        ADDR_INIT_LINE_DELAY: init_line_delay = merged[7:0];
        ADDR_LOAD: if (strobe[0] && data[0]) load_pending = 1;
        ADDR_LIVE_FRONT_DELAY, ADDR_LIVE_BACK_DELAY, ADDR_LIVE_LINE_DELAY,
        ADDR_FRONT_ESTIMATE, ADDR_BACK_ESTIMATE, ADDR_LINE_ESTIMATE:
          if (core_in_reset)
            return RESP_SLVERR;
        default: return RESP_DECERR;
      endcase
      return RESP_OKAY;
    endfunction

    function void write_word(ref logic [63:0] word, input int offset, input logic [31:0] data,
                             input logic [31:0] mask);
      if (offset & 4)
        word[63:32] = (word[63:32] & ~mask) | (data & mask);
      else
        word[31:0] = (word[31:0] & ~mask) | (data & mask);
    endfunction

    // Register and memory read
    function logic [1:0] axi_read(logic [13:0] address, output logic [31:0] data);
      int offset;
      logic [63:0] word;

      offset = int'(address) & ~3;
      data = 0;
      if (offset >= ADDR_TAPS && offset < ADDR_TAPS + 'h100) begin
        if (core_in_reset)
          return RESP_SLVERR;
        word = taps[(offset - ADDR_TAPS) >> 3];
        data = (offset & 4) ? word[63:32] : word[31:0];
        return RESP_OKAY;
      end
      if (offset >= ADDR_FRONT_CORRECTION && offset < ADDR_BACK_CORRECTION + 'h1000) begin
        if (core_in_reset)
          return RESP_SLVERR;
        if (offset < ADDR_BACK_CORRECTION)
          word = correction[0][(offset - ADDR_FRONT_CORRECTION) >> 3];
        else
          word = correction[1][(offset - ADDR_BACK_CORRECTION) >> 3];
        data = (offset & 4) ? word[63:32] : word[31:0];
        return RESP_OKAY;
      end
      case (offset)
        ADDR_LIVE_FRONT_DELAY, ADDR_LIVE_BACK_DELAY, ADDR_LIVE_LINE_DELAY,
        ADDR_FRONT_ESTIMATE, ADDR_BACK_ESTIMATE, ADDR_LINE_ESTIMATE:
          if (core_in_reset)
            return RESP_SLVERR;
        default: ;
      endcase
      if (!register_mapped(offset))
        return RESP_DECERR;
      data = axi_register(offset);
      return RESP_OKAY;
    endfunction

    function bit register_mapped(int offset);
      return offset <= ADDR_LOAD || (offset >= ADDR_LIVE_FRONT_DELAY && offset <= ADDR_LIVE_LINE_DELAY)
             || (offset >= ADDR_FRONT_ESTIMATE && offset <= ADDR_LINE_ESTIMATE);
    endfunction

    function logic [31:0] axi_register(int offset);
      case (offset)
        ADDR_ID: return ID_VALUE;
        ADDR_CONTROL: return {29'b0, control};
        ADDR_STATUS: return {core_in_reset, 16'b0, status};
        ADDR_IRQ_ENABLE: return {17'b0, irq_enable};
        ADDR_WINDOW: return {23'b0, window};
        ADDR_GAIN: return {21'b0, gain_shift[2], 1'b0, gain_shift[1], 1'b0, gain_shift[0]};
        ADDR_OVERLAP_MIN_PEAK: return {2'b0, overlap_min_peak};
        ADDR_SILHOUETTE_MIN_PEAK: return {2'b0, silhouette_min_peak};
        ADDR_THRESHOLD: return {20'b0, threshold};
        ADDR_INIT_FRONT_DELAY: return {24'b0, init_front_delay};
        ADDR_INIT_BACK_DELAY: return {24'b0, init_back_delay};
        ADDR_INIT_LINE_DELAY: return {24'b0, init_line_delay};
        ADDR_LOAD: return {31'b0, load_pending};
        ADDR_LIVE_FRONT_DELAY: return {20'b0, 12'(integrator[0])};
        ADDR_LIVE_BACK_DELAY: return {20'b0, 12'(integrator[1])};
        ADDR_LIVE_LINE_DELAY: return {20'b0, 12'(integrator[2])};
        ADDR_FRONT_ESTIMATE: return estimate_word[0];
        ADDR_BACK_ESTIMATE: return estimate_word[1];
        ADDR_LINE_ESTIMATE: return estimate_word[2];
        default: return 0;
      endcase
    endfunction

    // Correction of input pixel x of a side
    function int correct_pixel(int side, int x, int pixel);
      logic [15:0] lane;
      int offset;
      int gain;

      lane = correction[side][x >> 2][16 * (x & 3) +: 16];
      offset = int'(lane[15:10]);
      gain = int'(lane[9:0]);
      return sat12(((longint'(pixel - offset > 0 ? pixel - offset : 0) * gain) + 256) >>> 9);
    endfunction

    function int tap(int phase, int k);
      return int'(signed'(line_taps[phase][16 * k +: 10]));
    endfunction

    // Resampled strip-B pixel x from a corrected line
    function int resample_pixel(const ref line_t corrected, input int delay, input int x);
      int whole;
      int phase;
      longint sum;

      whole = delay >>> 5;
      phase = delay & 31;
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += longint'(tap(phase, k)) * corrected[STRIP_PIXELS + clamp(x + whole - 1 + k, 0, 1023)];
      return sat12((sum + 128) >>> 8);
    endfunction

    // Stitched pixel k of a resampled line
    function int stitch_pixel(const ref line_t line, input int k);
      int j;
      int v;

      if (k < 960)
        return line[k];
      if (k < 1024) begin
        j = k - 960;
        v = 2 * j + 1;
        return sat12(((128 - v) * line[k] + v * line[STRIP_PIXELS + j] + 64) >>> 7);
      end
      return line[STRIP_PIXELS + k - 960];
    endfunction

    // Delayed back pixel x of the current line
    function int delayed_pixel(int x);
      int m;
      int w;
      int near;
      int far;

      m = (line_delay_lines - 64) >>> 6;
      if (m > 1)
        m = 1;
      w = line_delay_lines - 64 - 64 * m;
      near = bank[((line_number - 1 - m) % 4 + 4) % 4][x];
      far = bank[((line_number - 2 - m) % 4 + 4) % 4][x];
      return sat12(((64 - w) * near + w * far + 32) >>> 6);
    endfunction

    function bit delayed_valid();
      int m;

      m = (line_delay_lines - 64) >>> 6;
      if (m > 1)
        m = 1;
      return bank_written[((line_number - 1 - m) % 4 + 4) % 4]
             && bank_written[((line_number - 2 - m) % 4 + 4) % 4];
    endfunction

    // Cut the current line short, the next start coming early
    // Neither line counts as written. The early line's first pixels are corrected with a word fetched
    // for the cut line.
    function void line_cut();
      bank_written[line_number % 4] = 0;
      early_start = 1;
    endfunction

    // Report a front start that came before the commit point of the line before
    function void flag_early_start();
      status[ST_START_EARLY] = 1;
    endfunction

    // Take the configuration at an accepted line start
    function void line_begin();
      line_number++;
      line_active = 1;
      line_control = control;
      foreach (gain_shift[loop])
        line_gain[loop] = gain_shift[loop];
      line_overlap_min = longint'(signed'(overlap_min_peak));
      line_silhouette_min = longint'(signed'(silhouette_min_peak));
      line_threshold = int'(threshold);
      line_delay_front = live_delay(0);
      line_delay_back = live_delay(1);
      line_delay_lines = live_delay(2);
      line_taps = taps;

      // open a window
      if (!window_open && line_number >= next_open) begin
        window_open = 1;
        window_start = line_number;
        window_length = int'(window);
        window_undefined = 0;
        foreach (overlap_sum[side, lag])
          overlap_sum[side][lag] = 0;
        foreach (silhouette_sum[lag])
          silhouette_sum[lag] = 0;
      end
    endfunction

    // Process the input line that begin_line announced
    function void line_process(const ref line_t front_raw, const ref line_t back_raw);
      line_t corrected;
      bins_t front_count;
      bins_t back_count;

      // front side
      for (int x = 0; x < LINE_PIXELS; x++)
        corrected[x] = correct_pixel(0, x, front_raw[x]);
      for (int x = 0; x < STRIP_PIXELS; x++) begin
        front_line[x] = corrected[x];
        front_line[STRIP_PIXELS + x] = resample_pixel(corrected, line_delay_front, x);
      end
      for (int k = 0; k < OUT_PIXELS; k++)
        front_out[k] = stitch_pixel(front_line, k);

      // back side before the line delay
      for (int x = 0; x < LINE_PIXELS; x++)
        corrected[x] = correct_pixel(1, x, back_raw[x]);
      for (int x = 0; x < STRIP_PIXELS; x++) begin
        back_line[x] = corrected[x];
        back_line[STRIP_PIXELS + x] = resample_pixel(corrected, line_delay_back, x);
      end

      // line delay and back stitch
      back_valid = delayed_valid();
      for (int x = 0; x < LINE_PIXELS; x++)
        delayed_line[x] = delayed_pixel(x);
      for (int k = 0; k < OUT_PIXELS; k++)
        back_out[k] = back_valid ? stitch_pixel(delayed_line, k) : 0;
      bank[line_number % 4] = back_line;
      bank_written[line_number % 4] = !early_start;
      early_start = 0;

      // profiles
      profile(front_out, front_count);
      profile(back_out, back_count);
      front_bins.push_front(front_count);
      back_bins.push_front(back_count);
      back_bins_valid.push_front(back_valid);
      if (front_bins.size() > 8) begin
        void'(front_bins.pop_back());
        void'(back_bins.pop_back());
        void'(back_bins_valid.pop_back());
      end

      if (window_open) begin
        overlap_line(0, front_line);
        overlap_line(1, back_line);
        silhouette_line();
      end
    endfunction

    function void profile(const ref out_t out, output bins_t count);
      for (int b = 0; b < BINS; b++) begin
        count[b] = 0;
        for (int i = 0; i < BIN_PIXELS; i++)
          if (out[b * BIN_PIXELS + i] < line_threshold)
            count[b]++;
      end
    endfunction

    // Add one line of overlap gradient products
    function void overlap_line(int side, const ref line_t line);
      int gradient_a[63];
      int gradient_b[63];

      for (int i = 0; i < 63; i++) begin
        gradient_a[i] = sat8(line[961 + i] - line[960 + i]);
        gradient_b[i] = sat8(line[STRIP_PIXELS + i + 1] - line[STRIP_PIXELS + i]);
      end
      for (int k = -OVERLAP_HALF; k <= OVERLAP_HALF; k++)
        for (int j = OVERLAP_HALF; j <= 62 - OVERLAP_HALF; j++)
          overlap_sum[side][k + OVERLAP_HALF] += gradient_a[j] * gradient_b[j + k];
    endfunction

    // Add one line of silhouette difference products
    function void silhouette_line();
      int front_back;
      int front_difference;
      int back_difference;

      // the terms reach back five profiles, so every one must hold a valid back line
      if (front_bins.size() < 6) begin
        window_undefined = 1;
        return;
      end
      for (int i = 0; i <= 5; i++)
        if (!back_bins_valid[i])
          window_undefined = 1;

      // lag k pairs dF[t-f] with dB[t-f-k], f = (2 - k) / 2 rounded down
      for (int k = -2; k <= 2; k++) begin
        front_back = (2 - k) / 2;
        for (int b = 0; b < BINS; b++) begin
          front_difference = front_bins[front_back][b] - front_bins[front_back + SPAN][b];
          back_difference = back_bins[front_back + k][b] - back_bins[front_back + k + SPAN][b];
          silhouette_sum[k + 2] += front_difference * back_difference;
        end
      end
    endfunction

    // Events of the commit point of the current line
    function void commit_point();
      if (!line_active)
        return;
      line_active = 0;

      // close the window
      // a load at the same point discards the window unreported
      if (window_open && line_number == window_start + window_length - 1) begin
        window_open = 0;
        next_open = line_number + HOLDOFF + 1;
        if (!load_pending)
          close_window();
      end

      // apply a pending load, which wins over the servo
      if (load_pending) begin
        load_pending = 0;
        integrator[0] = 16 * int'(signed'(init_front_delay)) + 8;
        integrator[1] = 16 * int'(signed'(init_back_delay)) + 8;
        integrator[2] = 16 * clamp(int'(init_line_delay), 64, 192) + 8;
        status[ST_LOAD_DONE] = 1;
        if (init_line_delay < 64 || init_line_delay > 192)
          status[ST_LOAD_CLAMPED] = 1;
        window_open = 0;
        next_open = line_number + HOLDOFF + 1;
      end
    endfunction

    function void close_window();
      longint sums[];
      int e;
      bit end_lag;
      bit rejected;

      status[ST_UPDATE] = 1;
      for (int loop = 0; loop < 3; loop++) begin
        if (loop < 2) begin
          sums = new[LAGS];
          foreach (sums[i])
            sums[i] = overlap_sum[loop][i];
          estimate(sums, OVERLAP_HALF, 32, line_overlap_min, e, end_lag, rejected);
        end
        else begin
          sums = new[5];
          foreach (sums[i])
            sums[i] = silhouette_sum[i];
          estimate(sums, SILHOUETTE_HALF, 64, line_silhouette_min, e, end_lag, rejected);
        end
        estimate_word[loop] = {1'b1, 13'b0, rejected, end_lag, 4'b0, rejected ? 12'd0 : 12'(e)};
        if (end_lag)
          status[4 * loop + ST_END_LAG] = 1;
        if (rejected)
          status[4 * loop + ST_REJECT] = 1;
        if (!rejected && line_control[loop])
          servo(loop, e);
      end
    endfunction

    function void servo(int loop, int e);
      int sum;
      int low;
      int high;

      sum = integrator[loop] + e * (1 << (4 - int'(line_gain[loop])));
      low = loop < 2 ? -2048 : 1024;
      high = loop < 2 ? 2047 : 3087;
      if (sum < low || sum > high)
        status[4 * loop + ST_CLAMP] = 1;
      integrator[loop] = clamp(sum, low, high);
    endfunction

  endclass

endpackage
