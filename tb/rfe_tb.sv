// Thunderbird-RFE top-level testbench

`timescale 1ns / 1ps

module rfe_tb;

  import rfe_model_pkg::*;
  import rfe_scene_pkg::*;

  localparam int LINE_CYCLES = 2400;
  localparam int OUTPUT_OFFSET = 82;
  localparam int COMMIT_CYCLE = 2250;
  localparam int ACCEPT_CYCLES = 8;
  localparam int ERROR_LIMIT = 8;

  // clocks and resets
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 1;
  logic aresetn = 1;
  real period_ns = 8.333;
  longint cycle = 0;

  // pixel streams
  logic in_front_valid = 0;
  logic in_front_start = 0;
  logic [11:0] in_front_data = 0;
  logic in_back_valid = 0;
  logic in_back_start = 0;
  logic [11:0] in_back_data = 0;
  logic out_front_valid;
  logic out_front_start;
  logic [11:0] out_front_data;
  logic out_back_valid;
  logic out_back_start;
  logic [11:0] out_back_data;

  // AXI4-Lite
  logic [13:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [13:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic irq;

  // scan, held in functional mode
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

  // Give the top the model's LAGS only in a build that sets it, so that the default build instantiates
  // the top as the netlists have it, without a parameter
`ifdef RFE_LAGS
  rfe_top #(
    .LAGS(LAGS)
  ) dut (
`else
  rfe_top dut (
`endif
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .in_front_valid(in_front_valid),
    .in_front_start(in_front_start),
    .in_front_data(in_front_data),
    .in_back_valid(in_back_valid),
    .in_back_start(in_back_start),
    .in_back_data(in_back_data),
    .out_front_valid(out_front_valid),
    .out_front_start(out_front_start),
    .out_front_data(out_front_data),
    .out_back_valid(out_back_valid),
    .out_back_start(out_back_start),
    .out_back_data(out_back_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  rfe_model model;
  rfe_scene scene;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;

  // Count a mismatch, stop after a few
  function automatic void fail(string message);
    errors++;
    $error("%s (cycle %0d)", message, cycle);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d mismatches", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clk and aclk, aclk rising with every other clk rising edge
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      cycle++;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Points just after and just before an aclk rising edge
  task automatic to_early();
    do
      @(negedge clk);
    while (aclk !== 1'b1);
  endtask

  task automatic to_late();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master

  // Master lock, held by one sequence from request to response
  // A flag with a wait on it releases a waiting sequence in the same time step as a semaphore
  // would, without the extra scheduler that a semaphore adds to every time step.
  bit axi_busy = 0;

  task automatic axi_lock();
    wait (!axi_busy);
    axi_busy = 1;
  endtask

  function automatic void axi_unlock();
    axi_busy = 0;
  endfunction

  bit axi_aborted;
  bit last_kind_write = 1;

  // aclk cycles that the master holds off rready and bready
  int ready_stall = 0;

  // Hold off a response for ready_stall cycles; it must stay valid and unchanged
  task automatic stall_response(input bit read, input logic [31:0] data, input logic [1:0] resp);
    for (int stalled = 0; stalled < ready_stall; stalled++) begin
      to_early();
      to_late();
      if (!aresetn)
        return;
      if (read && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== data || s_axi_rresp !== resp))
        fail($sformatf("read response changed while rready was low (cycle %0d of the stall)", stalled + 1));
      if (!read && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== resp))
        fail($sformatf("write response changed while bready was low (cycle %0d of the stall)", stalled + 1));
    end
  endtask

  // One write, abandoned when aresetn falls, which sets axi_aborted
  task automatic axi_write_raw(input logic [13:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic [1:0] resp);
    resp = RESP_OKAY;
    axi_aborted = 1;
    to_early();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    forever begin
      to_late();
      if (!aresetn) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      if (s_axi_awready && s_axi_wready)
        break;
    end
    to_early();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = ready_stall == 0;
    last_kind_write = 1;
    forever begin
      to_late();
      if (!aresetn) begin
        s_axi_bready = 1;
        return;
      end
      if (s_axi_bvalid) begin
        resp = s_axi_bresp;
        if (ready_stall > 0) begin
          stall_response(0, 0, resp);
          s_axi_bready = 1;
          if (!aresetn)
            return;
        end
        axi_aborted = 0;
        to_early();
        return;
      end
    end
  endtask

  task automatic axi_read_raw(input logic [13:0] address, output logic [31:0] data,
                              output logic [1:0] resp);
    resp = RESP_OKAY;
    data = 0;
    axi_aborted = 1;
    to_early();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    forever begin
      to_late();
      if (!aresetn) begin
        s_axi_arvalid = 0;
        return;
      end
      if (s_axi_arready)
        break;
    end
    to_early();
    s_axi_arvalid = 0;
    s_axi_rready = ready_stall == 0;
    last_kind_write = 0;
    forever begin
      to_late();
      if (!aresetn) begin
        s_axi_rready = 1;
        return;
      end
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        if (ready_stall > 0) begin
          stall_response(1, data, resp);
          s_axi_rready = 1;
          if (!aresetn)
            return;
        end
        axi_aborted = 0;
        to_early();
        return;
      end
    end
  endtask

  // Write checked against the model, which takes the write
  task automatic reg_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    logic [1:0] expected;

    axi_lock();
    axi_write_raw(address, data, strobe, resp);
    expected = model.axi_write(address, data, strobe);
    axi_unlock();
    if (resp !== expected)
      fail($sformatf("write 0x%04h: response %0d, expected %0d", address, resp, expected));
  endtask

  // Read checked against the model
  task automatic reg_check(logic [13:0] address, logic [31:0] mask = '1, string name = "");
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    logic [1:0] expected_resp;

    axi_lock();
    axi_read_raw(address, data, resp);
    expected_resp = model.axi_read(address, expected);
    axi_unlock();
    if (resp !== expected_resp)
      fail($sformatf("read 0x%04h %s: response %0d, expected %0d", address, name, resp, expected_resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h", address, name, data & mask, expected & mask));
  endtask

  task automatic reg_read(logic [13:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_lock();
    axi_read_raw(address, data, resp);
    axi_unlock();
  endtask

  // ------------------------------------------------------------------
  // Line driver

  typedef struct {
    longint start;
    int line;
    out_t front;
    out_t back;
    bit back_valid;
  } burst_t;

  burst_t bursts[$];
  longint input_starts[$];
  bit traffic = 0;
  longint next_start = 0;
  longint release_cycle = -1000;
  longint reset_assert_cycle = -1000;
  longint last_accepted = -100000;
  int reset_count = 0;
  int world_line = 0;
  int accepted_lines = 0;
  int sustained_period = 0;
  longint window_close_cycle = -1;
  int commits = 0;

  // Cycles from the next line's start to the start after it, 0 for the line period
  // A gap shorter than a line cuts the line short at that pixel.
  int start_gap = 0;

  // Cycles for which the next line's start is held high, each of them a start of its own
  int start_hold = 1;

  // Accepted start before the current one since the core reset, and whether it was early
  longint previous_start = -1;
  bit previous_early = 0;

  // Whether the core takes a start in the cycle
  function automatic bit start_accepted(longint start);
    return rst_n === 1'b1 && start >= release_cycle + ACCEPT_CYCLES;
  endfunction

  // Flag an accepted start that comes before the commit point of the start before
  // An early start in the cycle after another early start is part of the same event.
  function automatic void take_start(longint start);
    bit early;

    early = previous_start >= 0 && start - previous_start < COMMIT_CYCLE;
    if (early && !(previous_early && start == previous_start + 1))
      model.flag_early_start();
    previous_start = start;
    previous_early = early;
  endfunction

  initial begin : driver
    line_t front_raw;
    line_t back_raw;
    longint start;
    longint final_start;
    int resets_at_start;
    bit accepted;
    bit final_accepted;
    burst_t burst;
    int gap;
    int hold;

    forever begin
      if (!traffic || cycle < next_start) begin
        @(negedge clk);
        continue;
      end

      // take the shape of this line's starts
      gap = start_gap > 0 ? start_gap : LINE_CYCLES;
      hold = start_hold;
      start_gap = 0;
      start_hold = 1;

      // draw the line and let the model take it
      start = cycle;
      scene.render(0, real'(world_line), front_raw);
      scene.render(1, real'(world_line) + scene.line_lag, back_raw);
      world_line++;
      accepted = start_accepted(start);
      resets_at_start = reset_count;
      if (accepted) begin
        if (start - last_accepted == LINE_CYCLES)
          sustained_period = LINE_CYCLES;
        last_accepted = start;
        take_start(start);
        model.line_begin();
        model.line_process(front_raw, back_raw);
        burst.start = start + OUTPUT_OFFSET;
        burst.line = model.line_number;
        burst.front = model.front_out;
        burst.back = model.back_out;
        burst.back_valid = model.back_valid;
        bursts.push_back(burst);
        input_starts.push_back(start);
        if (model.window_open && model.line_number == model.window_start + model.window_length - 1)
          window_close_cycle = start + LINE_PIXELS - 1;
        accepted_lines++;
      end

      // skip the outputs around a held start or a start sooner than a line period without a cut
      // Both lines and the back lines that read them from the store are not defined.
      if (hold > 1 || (gap >= LINE_PIXELS && gap < LINE_CYCLES))
        dont_care_until = start + gap + 4 * LINE_CYCLES;

      // send the pixels, up to a cut if one is asked for
      // Each further cycle of a held start begins a line and cuts the one before after a pixel.
      final_start = start;
      final_accepted = accepted;
      for (int x = 0; x < LINE_PIXELS && x < gap; x++) begin
        if (x > 0 && x < hold && start_accepted(cycle)) begin
          if (final_accepted)
            model.line_cut();
          last_accepted = cycle;
          take_start(cycle);
          model.line_begin();
          accepted_lines++;
          final_start = cycle;
          final_accepted = 1;
        end
        in_front_valid = 1;
        in_back_valid = 1;
        in_front_start = x < hold;
        in_back_start = x < hold;
        in_front_data = 12'(front_raw[x]);
        in_back_data = 12'(back_raw[x]);
        @(negedge clk);
      end

      // start the next line in this cycle
      // Neither the cut line nor the early one counts as written, so the back lines that read either
      // are not sent. The outputs of both lines are not defined.
      if (gap < LINE_PIXELS) begin
        if (final_accepted)
          model.line_cut();
        dont_care_until = start + gap + OUTPUT_OFFSET + OUT_PIXELS;
        next_start = start + gap;
        continue;
      end
      in_front_valid = 0;
      in_back_valid = 0;
      in_front_data = 0;
      in_back_data = 0;
      next_start = start + gap;

      // commit point, unless a core reset or the next start comes first
      if (final_accepted) begin
        while (cycle < final_start + COMMIT_CYCLE && cycle < next_start && reset_count == resets_at_start)
          @(negedge clk);
        if (cycle == final_start + COMMIT_CYCLE && reset_count == resets_at_start && rst_n === 1'b1) begin
          model.commit_point();
          commits++;
        end

        // a line that the next start cuts short counts as not written
        if (next_start - final_start < LINE_CYCLES)
          model.line_cut();
      end
    end
  end

  // ------------------------------------------------------------------
  // Output and irq monitor

  longint dont_care_until = 8;
  bit irq_quiet = 0;
  int update_max = -1;
  int update_count = 0;
  int latency_min[2] = '{1000, 1000};
  int latency_max[2] = '{-1, -1};
  int pixels_checked = 0;

  // back output of each line, by line number
  bit back_expected[int];
  int back_sent[int];
  int back_matched[int];

  initial begin : monitor
    logic previous_irq;
    int update;
    logic previous_valid[2];
    logic valid[2];
    logic start[2];
    logic [11:0] data[2];
    bit expect_valid;
    bit expect_start;
    int expect_data;
    int k;
    int latency;
    int counted_line;
    int sent_count;
    int matched_count;

    previous_valid = '{0, 0};
    previous_irq = 0;
    counted_line = -1;
    forever begin
      @(negedge clk);

      // update time, from line cycle 2,047 of a window's last line to the rise of irq
      if (irq === 1'b1 && previous_irq !== 1'b1 && window_close_cycle >= 0 && model.irq_enable == 15'h0001) begin
        update = int'(cycle - window_close_cycle);
        if (update < LINE_CYCLES) begin
          if (update > update_max)
            update_max = update;
          update_count++;
        end
        window_close_cycle = -1;
      end
      previous_irq = irq;

      // irq stays low from a STATUS clear across a core reset
      if (irq_quiet && irq !== 1'b0) begin
        fail("irq high after a core reset, with every STATUS bit cleared before it");
        irq_quiet = 0;
      end

      valid = '{out_front_valid, out_back_valid};
      start = '{out_front_start, out_back_start};
      data = '{out_front_data, out_back_data};

      // scan outputs stay low in functional mode
      if (rst_n === 1'b1 && scan_out !== 8'h00)
        fail($sformatf("scan_out 0x%02h in functional mode", scan_out));

      // latency from the last input pixel to the last stitched pixel
      for (int side = 0; side < 2; side++) begin
        if (previous_valid[side] === 1'b1 && valid[side] !== 1'b1 && cycle > dont_care_until) begin
          longint last_input;

          last_input = -1;
          foreach (input_starts[i])
            if (input_starts[i] + LINE_PIXELS - 1 < cycle - 1)
              last_input = input_starts[i] + LINE_PIXELS - 1;
          if (last_input >= 0) begin
            latency = int'(cycle - 1 - last_input);
            if (latency < latency_min[side])
              latency_min[side] = latency;
            if (latency > latency_max[side])
              latency_max[side] = latency;
          end
        end
        previous_valid[side] = valid[side];
      end
      while (input_starts.size() > 4)
        void'(input_starts.pop_front());

      // drop finished bursts
      while (bursts.size() > 0 && cycle >= bursts[0].start + OUT_PIXELS)
        void'(bursts.pop_front());
      if (cycle <= dont_care_until)
        continue;

      for (int side = 0; side < 2; side++) begin
        expect_valid = 0;
        expect_start = 0;
        expect_data = 0;
        k = -1;
        if (bursts.size() > 0 && cycle >= bursts[0].start) begin
          k = int'(cycle - bursts[0].start);
          expect_valid = side == 0 ? 1'b1 : bursts[0].back_valid;
          expect_start = expect_valid && k == 0;
          expect_data = !expect_valid ? 0 : (side == 0 ? bursts[0].front[k] : bursts[0].back[k]);
        end

        // count the back pixels of the line
        if (side == 1 && k == 0) begin
          counted_line = bursts[0].line;
          sent_count = 0;
          matched_count = 0;
        end
        if (side == 1 && k >= 0 && valid[side] === 1'b1)
          sent_count++;

        if (valid[side] !== expect_valid || start[side] !== expect_start || data[side] !== 12'(expect_data)) begin
          fail($sformatf("%s line %0d pixel %0d: valid %b start %b data %0d, expected %b %b %0d",
                         side == 0 ? "front" : "back", k >= 0 ? bursts[0].line : -1, k,
                         valid[side], start[side], data[side], expect_valid, expect_start, expect_data));
        end
        else if (expect_valid) begin
          pixels_checked++;
          if (side == 1)
            matched_count++;
        end

        // keep the counts of a line seen from its first pixel
        if (side == 1 && k == OUT_PIXELS - 1 && counted_line == bursts[0].line) begin
          back_expected[counted_line] = expect_valid;
          back_sent[counted_line] = sent_count;
          back_matched[counted_line] = matched_count;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequences

  // Wait for accepted line starts
  task automatic wait_lines(int count);
    int target;

    target = accepted_lines + count;
    while (accepted_lines < target)
      @(negedge clk);
  endtask

  task automatic wait_commit();
    int target;

    target = commits + 1;
    while (commits < target)
      @(negedge clk);
  endtask

  // Wait for line cycle n of the current or next accepted line
  task automatic wait_line_cycle(int n);
    while (cycle - last_accepted != n)
      @(negedge clk);
  endtask

  task automatic start_traffic();
    next_start = cycle + 4;
    traffic = 1;
  endtask

  task automatic stop_traffic();
    traffic = 0;
    wait_cycles(LINE_CYCLES);
  endtask

  // Core reset, asserted and released at a negedge
  task automatic core_reset_assert();
    rst_n = 0;
    reset_count++;
    reset_assert_cycle = cycle;
    model.core_reset_assert();
    bursts.delete();
    dont_care_until = cycle + 4;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    release_cycle = cycle;
    previous_start = -1;
    model.core_reset_release();
  endtask

  // Load tables and settings from reset
  task automatic bring_up(real front_delta, real back_delta, real lag, int lines,
                          int front_delay, int back_delay, int line_delay,
                          bit same = 0, real rate = 1.0);
    scene = new(front_delta, back_delta, lag, lines, same, rate);
    model = new();

    // run the clocks with both resets high first
    // A flip-flop's asynchronous reset acts in simulation only on an edge, so each synchronized
    // reset must fall once. A reset that is low from the first cycle never reaches the registers
    // behind a closed clock gate in simulation, while in silicon it acts as a level.
    if (cycle < 4)
      wait_cycles(4);

    model.core_reset_assert();
    rst_n = 0;
    aresetn = 0;
    wait_cycles(8);
    aresetn = 1;
    model.axi_reset();
    last_kind_write = 1;
    wait_cycles(8);

    // settings before the core leaves reset
    reg_write(ADDR_INIT_FRONT_DELAY, 32'(front_delay));
    reg_write(ADDR_INIT_BACK_DELAY, 32'(back_delay));
    reg_write(ADDR_INIT_LINE_DELAY, 32'(line_delay));
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    core_reset_release();
    wait_cycles(8);

    // tables
    $display("[%0d] loading taps and correction tables", cycle);
    for (int phase = 0; phase < 32; phase++)
      write_word(ADDR_TAPS + 8 * phase, taps_word(phase));
    for (int side = 0; side < 2; side++)
      for (int word = 0; word < 512; word++)
        write_word((side == 0 ? ADDR_FRONT_CORRECTION : ADDR_BACK_CORRECTION) + 8 * word,
                   scene.correction_word(side, word));
    wait_cycles(100);
  endtask

  task automatic write_word(logic [13:0] address, logic [63:0] word);
    reg_write(address, word[31:0]);
    reg_write(address + 4, word[63:32]);
  endtask

  // Compare the core registers, STATUS and irq with the model, then clear STATUS
  task automatic check_state(string label, bit clear = 1);
    logic [31:0] status;
    logic [1:0] resp;

    reg_check(ADDR_LIVE_FRONT_DELAY, '1, "LIVE_FRONT_DELAY");
    reg_check(ADDR_LIVE_BACK_DELAY, '1, "LIVE_BACK_DELAY");
    reg_check(ADDR_LIVE_LINE_DELAY, '1, "LIVE_LINE_DELAY");
    for (int loop = 0; loop < 3; loop++) begin
      logic [31:0] mask;

      // the value of a rejected estimate is not specified
      mask = model.estimate_word[loop][17] ? 32'hFFFF_F000 : 32'hFFFF_FFFF;
      reg_check(ADDR_FRONT_ESTIMATE + 4 * loop, mask, loop == 0 ? "FRONT_ESTIMATE" :
                loop == 1 ? "BACK_ESTIMATE" : "LINE_ESTIMATE");
    end
    reg_check(ADDR_STATUS, '1, "STATUS");
    reg_check(ADDR_LOAD, '1, "LOAD");
    if (irq !== model.irq())
      fail($sformatf("irq %b, expected %b", irq, model.irq()));
    $display("[%0d] %s: live %0d %0d %0d (x16: %0d %0d %0d), estimates %h %h %h, status %h",
             cycle, label, model.live_delay(0), model.live_delay(1), model.live_delay(2),
             model.integrator[0], model.integrator[1], model.integrator[2],
             model.estimate_word[0], model.estimate_word[1], model.estimate_word[2], model.status);
    if (clear && model.status != 0)
      reg_write(ADDR_STATUS, 32'(model.status));
  endtask

  // Compare STATUS under a mask and irq with the model
  task automatic check_status(string label, logic [31:0] mask);
    reg_check(ADDR_STATUS, mask, label);
    if (irq !== model.irq())
      fail($sformatf("%s: irq %b, expected %b", label, irq, model.irq()));
  endtask

  // Run windows with a check in the line after each commit
  task automatic run_windows(int count, string label);
    int closed;

    closed = 0;
    while (closed < count) begin
      wait_commit();
      if (model.status[ST_UPDATE]) begin
        closed++;
        wait_line_cycle(300);
        check_state($sformatf("%s window %0d", label, closed));
      end
    end
  endtask

  // Delay within one LSB of the target
  function automatic void check_settled(string label, int loop, int target);
    int live;

    live = model.live_delay(loop);
    if (live - target > 1 || target - live > 1)
      fail($sformatf("%s: delay %0d not within one LSB of %0d", label, live, target));
  endfunction

  task automatic load_delays(int front, int back, int line);
    wait_line_cycle(400);
    reg_write(ADDR_INIT_FRONT_DELAY, 32'(front));
    reg_write(ADDR_INIT_BACK_DELAY, 32'(back));
    reg_write(ADDR_INIT_LINE_DELAY, 32'(line));
    reg_write(ADDR_LOAD, 1);
    wait_commit();
  endtask

  // Read back a whole table and compare with the model
  task automatic check_tables(string label);
    $display("[%0d] reading back the tables (%s)", cycle, label);
    for (int phase = 0; phase < 32; phase++) begin
      reg_check(ADDR_TAPS + 8 * phase, '1, "TAPS");
      reg_check(ADDR_TAPS + 8 * phase + 4, '1, "TAPS");
    end
    for (int word = 0; word < 512; word++)
      for (int half = 0; half < 2; half++) begin
        reg_check(ADDR_FRONT_CORRECTION + 8 * word + 4 * half, '1, "FRONT_CORRECTION");
        reg_check(ADDR_BACK_CORRECTION + 8 * word + 4 * half, '1, "BACK_CORRECTION");
      end
  endtask

  // Rewrite correction words with their own values until stopped
  bit writer_run = 0;

  task automatic coefficient_writer(int first);
    logic [1:0] resp;
    int word;

    word = first;
    while (writer_run) begin
      logic [63:0] value;

      value = model.correction[word % 2][(word / 2) % 512];
      axi_lock();
      axi_write_raw((word % 2 == 0 ? ADDR_FRONT_CORRECTION : ADDR_BACK_CORRECTION) + 8 * ((word / 2) % 512)
                    + 4 * ((word / 1024) % 2), (word / 1024) % 2 ? value[63:32] : value[31:0], 4'hF, resp);
      axi_unlock();
      word += 7;

      // leave the master free for the sequence between writes
      wait_cycles(6);
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Scene of most tests: correct strip-B delays 22 and -40, line delay 120
  localparam real FRONT_DELTA = 0.6875;
  localparam real BACK_DELTA = -1.25;
  localparam real LINE_LAG = 1.875;
  localparam int FRONT_TARGET = 22;
  localparam int BACK_TARGET = -40;
  localparam int LINE_TARGET = 120;

  // Sustained lines with the servos on
  task automatic test_workload();
    bring_up(FRONT_DELTA, BACK_DELTA, LINE_LAG, 400, 0, 0, 128);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_GAIN, 32'h111);
    $display("[%0d] workload: servos on, lines every %0d cycles", cycle, LINE_CYCLES);
    start_traffic();
    run_windows(3, "workload");
    stop_traffic();
  endtask

  // Each estimator from an offset start, coarse then fine gain
  task automatic test_converge(int front_start, int back_start, int line_start, real lag, int line_target,
                               bit end_lag);
    bring_up(FRONT_DELTA, BACK_DELTA, lag, 400, front_start, back_start, line_start);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_GAIN, 32'h000);
    $display("[%0d] converge from %0d %0d %0d to %0d %0d %0d", cycle, front_start, back_start, line_start,
             FRONT_TARGET, BACK_TARGET, line_target);
    start_traffic();
    run_windows(1, "coarse");
    if (end_lag)
      for (int loop = 0; loop < 3; loop++)
        if (!model.estimate_word[loop][16])
          fail($sformatf("scene: estimate %0d of the first window is not at an end lag", loop));
    run_windows(2, "coarse");
    reg_write(ADDR_GAIN, 32'h222);
    run_windows(2, "fine");
    check_settled("front", 0, FRONT_TARGET);
    check_settled("back", 1, BACK_TARGET);
    check_settled("line", 2, line_target);
    stop_traffic();
  endtask

  // Residuals of both signs at every gain shift
  task automatic test_residual();
    int sign;

    bring_up(FRONT_DELTA, BACK_DELTA, LINE_LAG, 400, FRONT_TARGET, BACK_TARGET, LINE_TARGET);
    reg_write(ADDR_CONTROL, 7);
    start_traffic();
    for (int shift = 0; shift <= 4; shift++) begin
      sign = shift % 2 == 0 ? 1 : -1;
      $display("[%0d] residual: gain shift %0d, front %0d back %0d line %0d LSB off", cycle, shift, sign, -sign, sign);
      wait_line_cycle(300);
      reg_write(ADDR_GAIN, 32'(shift * 'h111));
      load_delays(FRONT_TARGET + sign, BACK_TARGET - sign, LINE_TARGET + sign);
      run_windows(1, $sformatf("gain shift %0d", shift));
      check_settled("front", 0, FRONT_TARGET);
      check_settled("back", 1, BACK_TARGET);
      check_settled("line", 2, LINE_TARGET);
    end
    stop_traffic();
  endtask

  // Access to a core resource in the first aclk cycle after the core reset ends
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    logic [63:0] word;

    axi_lock();
    axi_read_raw(ADDR_LIVE_LINE_DELAY, data, resp);
    if (resp === RESP_OKAY) begin
      void'(model.axi_read(ADDR_LIVE_LINE_DELAY, expected));
      if (data !== expected)
        fail($sformatf("LIVE_LINE_DELAY after core reset: 0x%08h, expected 0x%08h", data, expected));
    end
    else if (resp !== RESP_SLVERR)
      fail($sformatf("read after core reset: response %0d", resp));

    // flip an unused tap bit, which must land only with an OKAY
    word = model.taps[31];
    axi_write_raw(ADDR_TAPS + 8 * 31 + 4, word[63:32] ^ 32'h8000_0000, 4'hF, resp);
    if (resp === RESP_OKAY)
      void'(model.axi_write(ADDR_TAPS + 8 * 31 + 4, word[63:32] ^ 32'h8000_0000, 4'hF));
    else if (resp !== RESP_SLVERR)
      fail($sformatf("write after core reset: response %0d", resp));

    // STATUS keeps its events over the core reset, which sets none
    axi_read_raw(ADDR_STATUS, data, resp);
    void'(model.axi_read(ADDR_STATUS, expected));
    if (resp !== RESP_OKAY || data[14:0] !== expected[14:0])
      fail($sformatf("STATUS after core reset: 0x%08h, response %0d, expected 0x%08h", data, resp, expected));
    axi_unlock();
  endtask

  // Core reset in mid-line; the next start comes offset cycles after release
  task automatic reset_in_line(int offset, int hold_until = 2100);
    logic [31:0] data;
    logic [1:0] resp;

    wait_line_cycle(1234);
    core_reset_assert();
    wait_cycles(12);

    // core resources answer SLVERR in reset
    reg_check(ADDR_STATUS, 32'h8000_0000, "STATUS core in reset");
    reg_check(ADDR_TAPS + 8 * 5, '1, "TAPS in reset");
    reg_write(ADDR_TAPS + 8 * 5, 32'h0);
    while (cycle - last_accepted < hold_until)
      @(negedge clk);
    core_reset_release();
    next_start = release_cycle + offset;
    fork
      first_access_after_core_reset();
    join_none
  endtask

  task automatic test_core_reset();
    logic [63:0] word;

    bring_up(FRONT_DELTA, BACK_DELTA, LINE_LAG, 400, FRONT_TARGET, BACK_TARGET, 192);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_INIT_LINE_DELAY, 192);
    start_traffic();
    writer_run = 1;
    fork
      coefficient_writer(0);
    join_none

    // first window after the release, at 3.0 lines
    run_windows(1, "line delay 3.0");

    // starts in each of the first cycles after release
    for (int offset = 0; offset <= 9; offset++) begin
      $display("[%0d] core reset, next start %0d cycles after release, line delay %0d", cycle, offset,
               offset % 2 ? 64 : 192);
      wait_line_cycle(300);
      reg_write(ADDR_INIT_LINE_DELAY, offset % 2 ? 64 : 192);
      reset_in_line(offset);
      wait_lines(3);
      if (model.line_number != 2)
        fail($sformatf("start %0d cycles after release: %0d lines taken, expected 3", offset,
                       model.line_number + 1));
      check_state($sformatf("after reset, offset %0d", offset));
    end

    // a start held for two cycles as the first after release, its first cycle ignored or taken
    for (int offset = ACCEPT_CYCLES - 1; offset <= ACCEPT_CYCLES; offset++) begin
      string label;

      wait_line_cycle(1234);
      core_reset_assert();
      while (cycle - last_accepted < 2100)
        @(negedge clk);
      core_reset_release();
      next_start = release_cycle + offset;
      start_hold = 2;
      wait_lines(1);
      label = $sformatf("STATUS after a two-cycle start %0d cycles after release", offset);
      $display("[%0d] core reset, start held for two cycles from %0d cycles after release", cycle, offset);
      wait_cycles(16);
      check_status(label, '1);
      reg_write(ADDR_STATUS, 32'h8);
    end

    // the first line uses the reloaded delay's taps and the current correction word 0
    $display("[%0d] core reset with the live delays away from the initial delays", cycle);
    wait_line_cycle(300);
    reg_write(ADDR_INIT_FRONT_DELAY, 8'(-50));
    reg_write(ADDR_INIT_BACK_DELAY, 8'(77));
    wait_line_cycle(2060);
    writer_run = 0;
    word = model.correction[0][0];
    write_word(ADDR_FRONT_CORRECTION, {word[63:16], 6'd9, 10'd300});
    word = model.correction[1][0];
    write_word(ADDR_BACK_CORRECTION, {word[63:32], 6'd40, 10'd700, word[15:0]});
    traffic = 0;
    wait_line_cycle(2200);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    next_start = release_cycle + ACCEPT_CYCLES;
    traffic = 1;
    wait_lines(3);
    check_state("reloaded delays");

    // a load pending over the reset, then a window at 1.0 lines
    $display("[%0d] load pending over a core reset, window at line delay 1.0", cycle);
    writer_run = 1;
    fork
      coefficient_writer(3);
    join_none
    wait_line_cycle(300);
    reg_write(ADDR_INIT_FRONT_DELAY, FRONT_TARGET);
    reg_write(ADDR_INIT_BACK_DELAY, 8'(BACK_TARGET));
    reg_write(ADDR_INIT_LINE_DELAY, 64);
    wait_line_cycle(2300);
    reg_write(ADDR_LOAD, 1);
    reset_in_line(ACCEPT_CYCLES);
    run_windows(1, "line delay 1.0");

    // a core reset while the estimates of the next window are computed
    while (!(model.window_open && model.line_number == model.window_start + model.window_length - 1))
      @(negedge clk);
    wait_line_cycle(2140);
    $display("[%0d] core reset at line cycle 2140 of a window's last line", cycle);
    core_reset_assert();
    wait_cycles(2);
    core_reset_release();
    wait_lines(3);
    check_state("reset while estimating");
    writer_run = 0;
    check_tables("after core resets");
    stop_traffic();

    // core resets around correction accesses, from before the access is taken to after it completes
    $display("[%0d] core resets from 8 cycles before to 20 cycles after a correction access", cycle);
    for (int offset = -8; offset <= 20; offset++) begin
      reset_during_access(offset, 1);
      reset_during_access(offset, 0);
    end
    short_core_resets();
  endtask

  // Core reset offset cycles after a correction access is presented
  // The access either completes with OKAY and takes effect or answers SLVERR and leaves the word alone.
  task automatic reset_during_access(int offset, bit write);
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    int word;

    word = 2 * (offset + 8) + write;
    address = ADDR_BACK_CORRECTION + 8 * word;
    data = ~model.correction[1][word][31:0];
    axi_lock();
    fork
      begin
        wait_cycles(offset + 8);
        core_reset_assert();
      end
      begin
        wait_cycles(8);
        if (write)
          axi_write_raw(address, data, 4'hF, resp);
        else
          axi_read_raw(address, data, resp);
      end
    join
    axi_unlock();
    wait_cycles(8);
    core_reset_release();
    wait_cycles(20);

    // the model takes the access only with an OKAY
    if (resp === RESP_OKAY && write)
      void'(model.axi_write(address, data, 4'hF));
    void'(model.axi_read(address, expected));
    if (resp === RESP_OKAY && !write && data !== expected)
      fail($sformatf("read of word %0d with a core reset %0d cycles after it: 0x%08h, expected 0x%08h", word,
                     offset, data, expected));
    if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
      fail($sformatf("%s of word %0d with a core reset %0d cycles after it: response %0d",
                     write ? "write" : "read", word, offset, resp));
    $display("[%0d] %s with a core reset %0d cycles after it: response %0d", cycle, write ? "write" : "read",
             offset, resp);
    reg_check(address, '1, "correction word after a core reset during its access");
  endtask

  // Short core resets
  typedef enum {CORRECTION_WRITE, CORRECTION_READ, TAP_WRITE, TAP_READ} access_kind_t;

  typedef struct {
    logic [13:0] address;
    bit write;
    logic [31:0] data;
    string name;
  } access_t;

  // Memory access of a kind to word n
  // A correction write moves the offsets of pixels 4n and 4n+1 by one; a taps write flips only unused bits.
  function automatic access_t memory_access(access_kind_t kind, int word, bit back = 0);
    access_t access;
    string memory;

    access.write = kind == CORRECTION_WRITE || kind == TAP_WRITE;
    if (kind == TAP_WRITE || kind == TAP_READ) begin
      memory = "taps";
      access.address = 14'(ADDR_TAPS + 8 * word);
      access.data = model.taps[word][31:0] ^ 32'hFC00_FC00;
    end
    else begin
      memory = "front correction";
      if (back)
        memory = "back correction";
      access.address = 14'((back ? ADDR_BACK_CORRECTION : ADDR_FRONT_CORRECTION) + 8 * word);
      access.data = model.correction[back][word][31:0] ^ 32'h0400_0400;
    end
    if (access.write)
      access.name = $sformatf("%s write of word %0d", memory, word);
    else
      access.name = $sformatf("%s read of word %0d", memory, word);
    return access;
  endfunction

  task automatic run_access(access_t access, output logic [1:0] resp, output logic [31:0] data);
    data = 0;
    if (access.write)
      axi_write_raw(access.address, access.data, 4'hF, resp);
    else
      axi_read_raw(access.address, data, resp);
  endtask

  // An access met by a core reset completes with OKAY and takes effect, or answers SLVERR and has none
  function automatic void judge_access(access_t access, logic [1:0] resp, logic [31:0] data, string label);
    logic [31:0] expected;

    if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
      fail($sformatf("%s %s: response %0d", access.name, label, resp));
    else if (resp === RESP_OKAY && access.write)
      void'(model.axi_write(access.address, access.data, 4'hF));
    else if (resp === RESP_OKAY) begin
      void'(model.axi_read(access.address, expected));
      if (data !== expected)
        fail($sformatf("%s %s: 0x%08h, expected 0x%08h", access.name, label, data, expected));
    end
  endfunction

  // rst_n low for one clk cycle, from a falling edge
  task automatic core_reset_pulse();
    core_reset_assert();
    @(negedge clk);
    core_reset_release();
  endtask

  // rst_n low for a quarter of a cycle while clk is low, so that no clk edge samples it
  task automatic rst_n_glitch();
    #(period_ns / 8.0);
    rst_n = 0;
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  // rst_n set low in an even cycle is sampled on the clk edge that raises aclk
  function automatic string pulse_phase(longint at);
    if (at % 2 == 0)
      return "aclk rising";
    return "aclk falling";
  endfunction

  // One-cycle core reset lead cycles after a memory access is presented, with no lines
  // A one-cycle reset slot cycles after an aclk edge first restarts the idle memory reads, which sets
  // the cycles in which the access finds its memory free.
  task automatic pulse_across_access(access_kind_t kind, int word, int slot, int lead, output logic [1:0] resp);
    access_t access;
    logic [31:0] data;
    longint first;
    string label;

    access = memory_access(kind, word);
    to_early();
    first = cycle;
    wait_cycles(slot);
    core_reset_pulse();

    // present the access 40 cycles after that aclk edge
    axi_lock();
    fork
      begin
        while (cycle < first + 39)
          @(negedge clk);
        run_access(access, resp, data);
      end
      begin
        while (cycle < first + 40 + lead)
          @(negedge clk);
        core_reset_pulse();
      end
    join
    axi_unlock();
    label = $sformatf("with a one-cycle core reset %0d cycles after it (idle reads at slot %0d)", lead, slot);
    judge_access(access, resp, data, label);

    // read the word back four aclk cycles after rst_n rose, when it must answer OKAY
    while (cycle < release_cycle + 7)
      @(negedge clk);
    reg_check(access.address, '1, $sformatf("%s %s, read four aclk cycles after the reset", access.name, label));
  endtask

  // Sweep one-cycle resets across each kind of memory access at four idle read slots
  // Once an access has answered OKAY with the reset at one cycle after it, it was acknowledged before
  // the reset, so it must answer OKAY with the reset at every later cycle.
  task automatic short_reset_sweep();
    access_kind_t kinds[] = '{CORRECTION_WRITE, CORRECTION_READ, TAP_WRITE, TAP_READ};
    logic [1:0] resp;
    int word;
    int okay_from;

    foreach (kinds[k])
      for (int slot = 0; slot < 4; slot++) begin
        string responses;

        responses = "";
        okay_from = -1000;
        for (int lead = -8; lead <= 20; lead++) begin
          word = kinds[k] == TAP_WRITE || kinds[k] == TAP_READ ? lead + 8 : 256 + 32 * slot + lead + 8;
          pulse_across_access(kinds[k], word, slot, lead, resp);
          responses = {responses, resp === RESP_OKAY ? "O" : resp === RESP_SLVERR ? "S" : "?"};
          if (lead >= 0 && okay_from >= 0 && resp !== RESP_OKAY)
            fail($sformatf("%s of word %0d, slot %0d: response %0d with a one-cycle core reset %0d cycles after it, OKAY at %0d",
                           kinds[k].name(), word, slot, resp, lead, okay_from));
          if (lead >= 0 && okay_from < 0 && resp === RESP_OKAY)
            okay_from = lead;
        end
        $display("[%0d] %s, one-cycle core reset -8 to 20 cycles after it, idle reads at slot %0d: %s", cycle,
                 kinds[k].name(), slot, responses);
      end
    check_status("STATUS after one-cycle core resets without lines", '1);
  endtask

  // Initial delays that a load applies before a short reset, and those that the reset reloads
  localparam int LOADED_FRONT = FRONT_TARGET + 5;
  localparam int LOADED_BACK = BACK_TARGET - 5;
  localparam int LOADED_LINE = 250;

  int short_case = 0;

  // A one-cycle core reset in the blanking or in mid-line, with a memory access in flight
  // The line before the reset applies a load at its commit point, which toggles LOAD_DONE and LOAD_CLAMPED;
  // STATUS is then cleared, and the reset must set neither bit again. In the blanking the reset ends
  // start_offset cycles before the next start; in mid-line it comes at line cycle line_cycle.
  task automatic short_reset_case(access_kind_t kind, bit back, int lead, int start_offset, int line_cycle = 0,
                                  bit glitch = 0);
    access_t access;
    logic [31:0] data;
    logic [1:0] resp;
    longint pulse_at;
    longint presented;
    longint answered;
    int lines_before;
    string label;

    short_case++;

    // check the line after the last reset
    wait_line_cycle(300);
    check_state($sformatf("before short reset %0d", short_case));
    irq_quiet = 0;

    // load delays at this line's commit point
    reg_write(ADDR_INIT_FRONT_DELAY, 32'(LOADED_FRONT));
    reg_write(ADDR_INIT_BACK_DELAY, 8'(LOADED_BACK));
    reg_write(ADDR_INIT_LINE_DELAY, 32'(LOADED_LINE));
    reg_write(ADDR_LOAD, 1);

    // a correction write across a glitch on rst_n, which must complete and change nothing else
    if (glitch) begin
      access = memory_access(CORRECTION_WRITE, 100, back);
      $display("[%0d] rst_n low for a quarter cycle between clk edges, with a %s in flight", cycle, access.name);
      wait_line_cycle(1100);
      to_early();
      axi_lock();
      fork
        run_access(access, resp, data);
        begin
          wait_cycles(3);
          rst_n_glitch();
        end
      join
      axi_unlock();
      if (resp !== RESP_OKAY)
        fail($sformatf("%s across a glitch on rst_n: response %0d", access.name, resp));
      judge_access(access, resp, data, "across a glitch on rst_n");
      reg_check(access.address, '1, "correction word written across a glitch on rst_n");
    end

    // the load's events, then clear them and set other initial delays for the reset to reload
    wait_commit();
    wait_cycles(16);
    check_status("STATUS after the load before a short reset", '1);
    if (irq !== 1'b1)
      fail("irq low with LOAD_DONE set and enabled");
    reg_write(ADDR_STATUS, 32'h7FFF);
    reg_write(ADDR_INIT_FRONT_DELAY, 32'(FRONT_TARGET));
    reg_write(ADDR_INIT_BACK_DELAY, 8'(BACK_TARGET));
    reg_write(ADDR_INIT_LINE_DELAY, 32'(100 + short_case));
    check_status("STATUS cleared before a short reset", '1);
    irq_quiet = 1;

    // reset time, and the access presented at an aclk edge lead cycles or one more before it
    if (line_cycle > 0) begin
      wait_lines(1);
      pulse_at = last_accepted + line_cycle;
    end
    else
      pulse_at = next_start - start_offset - 1;
    presented = pulse_at - lead;
    if (presented % 2 == 0)
      presented--;
    access = memory_access(kind, line_cycle > 0 ? 450 + short_case : 300 + short_case, back);
    if (kind == TAP_WRITE || kind == TAP_READ)
      access = memory_access(kind, 20 + short_case % 12);
    if (line_cycle > 0)
      label = $sformatf("one-cycle core reset at line cycle %0d, sampled with %s, %0d cycles after a %s", line_cycle,
                        pulse_phase(pulse_at), pulse_at - presented, access.name);
    else
      label = $sformatf("one-cycle core reset %0d cycles before a start, sampled with %s, %0d cycles after a %s",
                        start_offset + 1, pulse_phase(pulse_at), pulse_at - presented, access.name);
    $display("[%0d] %s", cycle, label);

    if (cycle >= presented - 1)
      fail($sformatf("scene: access due in cycle %0d, now %0d", presented, cycle));
    lines_before = accepted_lines;
    axi_lock();
    fork
      begin
        while (cycle < presented - 1)
          @(negedge clk);
        run_access(access, resp, data);
        answered = cycle;
      end
      begin
        while (cycle < pulse_at)
          @(negedge clk);
        core_reset_pulse();
        fork
          first_access_after_core_reset();
        join_none
      end
    join
    axi_unlock();
    judge_access(access, resp, data, $sformatf("across a %s", label));
    $display("[%0d] %s: response %0d", cycle, access.name, resp);
    if (line_cycle == 0 && access.write && resp === RESP_OKAY && kind == CORRECTION_WRITE && answered >= next_start)
      fail("scene: correction write answered after the next line start");

    // first line after the reset, and the word read back
    while (accepted_lines == lines_before)
      @(negedge clk);
    if (model.line_number != 0)
      fail($sformatf("model: line %0d is the first after a short reset", model.line_number));
    $display("[%0d] first line after the short reset starts %0d cycles after rst_n rose", cycle,
             last_accepted - release_cycle);
    wait_line_cycle(200);
    reg_check(access.address, '1, $sformatf("%s after a short reset", access.name));
  endtask

  // One-cycle and shorter pulses on rst_n, between lines and in mid-line, then without lines
  task automatic short_core_resets();
    $display("[%0d] one-cycle core resets between lines and in mid-line", cycle);
    reg_write(ADDR_IRQ_ENABLE, 32'h7FFF);
    start_traffic();
    wait_lines(1);
    short_reset_case(CORRECTION_WRITE, 0, 4, 8);
    short_reset_case(CORRECTION_READ, 1, 9, 7);

    // move the starts by one cycle against aclk from the line after next
    start_gap = LINE_CYCLES + 1;
    short_reset_case(TAP_WRITE, 0, 2, 9);
    short_reset_case(TAP_READ, 0, 6, 8);
    short_reset_case(CORRECTION_WRITE, 1, 7, 7);
    short_reset_case(CORRECTION_READ, 0, 3, 9, 0, 1);
    short_reset_case(CORRECTION_WRITE, 1, 5, 0, 1100);
    short_reset_case(TAP_READ, 0, 8, 0, 1101);
    wait_line_cycle(300);
    check_state("after short core resets");
    irq_quiet = 0;
    stop_traffic();

    $display("[%0d] one-cycle core resets around memory accesses, no lines", cycle);
    short_reset_sweep();
  endtask

  // Belt stripe whose rising edge lies at the first summed overlap gradient (overlap pixel 2)
  localparam real STRIPE_FIRST = 963.0;
  localparam real STRIPE_LAST = 1063.0;
  localparam real STRIPE_LEVEL = 300.0;

  // AXI reset in mid-line with a load pending and coefficient writes in flight
  task automatic test_axi_reset();
    int estimate;
    string side_name;

    // Start both strip-B delays one pixel high, so that each overlap peaks at lag -1 and the fit takes C[-2].
    // The stripe's edge makes the first product of C[-2] in every window line large enough to move both estimates.
    bring_up(FRONT_DELTA, BACK_DELTA, LINE_LAG, 400, FRONT_TARGET + 32, BACK_TARGET + 32, 100);
    scene.add_stripe(STRIPE_FIRST, STRIPE_LAST, STRIPE_LEVEL);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_WINDOW, 100);
    reg_write(ADDR_GAIN, 32'h011);
    reg_write(ADDR_THRESHOLD, 1900);
    reg_write(ADDR_OVERLAP_MIN_PEAK, 5000);
    reg_write(ADDR_SILHOUETTE_MIN_PEAK, 100);
    reg_write(ADDR_IRQ_ENABLE, 32'h7777);
    start_traffic();
    wait_lines(20);
    writer_run = 1;
    fork
      coefficient_writer(1);
    join_none
    wait_line_cycle(300);
    reg_write(ADDR_INIT_FRONT_DELAY, 8'(-100));
    reg_write(ADDR_LOAD, 1);

    $display("[%0d] AXI reset with a load pending", cycle);
    wait_line_cycle(600);
    aresetn = 0;
    model.axi_reset();
    repeat (3)
      to_late();
    for (int i = 0; i < 8; i++) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high in reset");
      if (irq !== 1'b0)
        fail("irq high in AXI reset");
      to_late();
    end
    writer_run = 0;
    @(negedge clk);
    aresetn = 1;
    last_kind_write = 1;

    // access in the first cycle after the reset ends
    fork
      begin
        to_late();
        if (s_axi_arready === 1'b1)
          fail("arready high in the first cycle after the AXI reset");
      end
      reg_check(ADDR_ID, '1, "ID after AXI reset");
    join
    for (int offset = 0; offset <= ADDR_LOAD; offset += 4)
      reg_check(14'(offset), '1, "reset value");

    // the pixel path takes the reset values at the next start, the load is gone
    run_windows(1, "after AXI reset");
    if (model.status[ST_LOAD_DONE])
      fail("model: load applied after AXI reset");

    // check that both overlap estimates are fitted at lag -1
    for (int loop = 0; loop < 2; loop++) begin
      side_name = loop == 0 ? "front" : "back";
      estimate = int'(signed'(model.estimate_word[loop][11:0]));
      if (model.estimate_word[loop][17:16] != 2'b00 || estimate >= -16 || estimate < -48)
        fail($sformatf("scene: %s overlap estimate %0d is not a fit at lag -1", side_name, estimate));
    end
    wait_line_cycle(300);
    check_state("after AXI reset");
    check_tables("after AXI reset");

    // AXI reset in the line after an early start, which sets STATUS[3] and irq
    $display("[%0d] AXI reset with START_EARLY set", cycle);
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    wait_line_cycle(300);
    start_gap = 1000;
    wait_lines(2);
    wait_cycles(16);
    check_status("STATUS[3] after an early start", 32'h8);
    if (irq !== 1'b1)
      fail("irq low with START_EARLY set and enabled");
    wait_line_cycle(600);
    aresetn = 0;
    model.axi_reset();
    wait_cycles(20);
    aresetn = 1;
    last_kind_write = 1;

    // access in the first cycle after the reset ends
    reg_check(ADDR_STATUS, '1, "STATUS after AXI reset");
    reg_check(ADDR_ID, '1, "ID after AXI reset");
    reg_check(ADDR_IRQ_ENABLE, '1, "IRQ_ENABLE after AXI reset");
    if (irq !== 1'b0)
      fail("irq high after AXI reset");
    wait_lines(1);
    wait_cycles(16);
    check_status("STATUS[3] after the next start", 32'h8);
    stop_traffic();
  endtask

  // Loads: after the commit point, out of range, in mid-window
  task automatic test_load();
    int line_delays[] = '{20, 250, 0, 255, 64, 192};

    bring_up(FRONT_DELTA, BACK_DELTA, LINE_LAG, 400, FRONT_TARGET, BACK_TARGET, LINE_TARGET);
    reg_write(ADDR_IRQ_ENABLE, 32'h6);
    start_traffic();
    wait_lines(3);

    $display("[%0d] load written between the commit point and the line start", cycle);
    wait_line_cycle(500);
    reg_write(ADDR_INIT_FRONT_DELAY, 13);
    reg_write(ADDR_INIT_BACK_DELAY, 8'(-7));
    reg_write(ADDR_INIT_LINE_DELAY, 100);
    wait_line_cycle(2300);
    reg_write(ADDR_LOAD, 1);
    wait_line_cycle(500);
    reg_check(ADDR_LOAD, '1, "LOAD pending");
    reg_check(ADDR_LIVE_FRONT_DELAY, '1, "LIVE_FRONT_DELAY before the load");
    wait_commit();
    wait_lines(2);
    wait_line_cycle(300);
    check_state("load after the commit point");

    $display("[%0d] out-of-range line delay loads", cycle);
    foreach (line_delays[i]) begin
      int line_delay;

      line_delay = line_delays[i];
      load_delays(FRONT_TARGET, BACK_TARGET, line_delay);
      wait_lines(2);
      wait_line_cycle(300);
      check_state($sformatf("load of line delay %0d", line_delay));
    end

    $display("[%0d] load of the correct delays in mid-window", cycle);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    load_delays(FRONT_TARGET - 64, BACK_TARGET + 64, LINE_TARGET + 64);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_GAIN, 32'h000);
    wait_lines(40);
    if (!model.window_open)
      fail("scene: no window open for the mid-window load");
    load_delays(FRONT_TARGET, BACK_TARGET, LINE_TARGET);
    if (model.window_open)
      fail("model: window kept after a load");
    run_windows(1, "after mid-window load");
    check_settled("front", 0, FRONT_TARGET);
    check_settled("back", 1, BACK_TARGET);
    check_settled("line", 2, LINE_TARGET);
    stop_traffic();
  endtask

  // Read and write presented in the same aclk cycle
  task automatic axi_pair(logic [13:0] write_address, logic [31:0] write_data, logic [13:0] read_address,
                          string label);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_first;
    bit got_read;
    bit got_write;
    longint read_taken;
    longint write_taken;

    axi_lock();
    read_first = last_kind_write;
    void'(model.axi_read(read_address, old_value));
    to_early();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1;
    read_taken = -1;
    write_taken = -1;
    got_read = 0;
    got_write = 0;
    while (!got_read || !got_write) begin
      to_late();
      if (s_axi_arvalid && s_axi_arready)
        read_taken = cycle;
      if (s_axi_awvalid && s_axi_awready && s_axi_wready)
        write_taken = cycle;
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        read_resp = s_axi_rresp;
        got_read = 1;
      end
      if (s_axi_bvalid) begin
        write_resp = s_axi_bresp;
        got_write = 1;
      end
      to_early();
      if (read_taken >= 0)
        s_axi_arvalid = 0;
      if (write_taken >= 0) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
    end
    void'(model.axi_write(write_address, write_data, 4'hF));
    void'(model.axi_read(read_address, new_value));
    last_kind_write = write_taken > read_taken;
    axi_unlock();

    if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY)
      fail($sformatf("%s: responses %0d %0d", label, read_resp, write_resp));
    if ((read_taken < write_taken) != read_first)
      fail($sformatf("%s: %s taken first", label, read_first ? "write" : "read"));
    if (data !== (read_first ? old_value : new_value))
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", label, data, read_first ? old_value : new_value));
    $display("[%0d] %s: %s first, read 0x%08h", cycle, label, read_first ? "read" : "write", data);
  endtask

  task automatic test_ordering();
    logic [63:0] word;
    int windows[] = '{10, 300, 'h3FF, 'h1FF, 64, 256, 200};
    int unmapped[] = '{'h034, 'h03C, 'h04C, 'h05C, 'h0FC, 'h200, 'h0FFC, 'h3000, 'h3FFC};
    logic [31:0] patterns[] = '{32'h1555_3AAA, 32'h2AAA_C555};

    bring_up(FRONT_DELTA, BACK_DELTA, LINE_LAG, 100, FRONT_TARGET, BACK_TARGET, LINE_TARGET);
    start_traffic();
    wait_lines(2);

    // fresh AXI reset in mid-line, then the reset values
    wait_line_cycle(300);
    aresetn = 0;
    model.axi_reset();
    wait_cycles(20);
    aresetn = 1;
    last_kind_write = 1;
    for (int offset = 0; offset <= ADDR_LOAD; offset += 4)
      reg_check(14'(offset), '1, "reset value");

    // register, the first pair after the AXI reset goes read first
    reg_write(ADDR_STATUS, 0);
    axi_pair(ADDR_THRESHOLD, 1500, ADDR_THRESHOLD, "THRESHOLD after a write");
    reg_check(ADDR_ID);
    axi_pair(ADDR_THRESHOLD, 1600, ADDR_THRESHOLD, "THRESHOLD after a read");
    reg_write(ADDR_IRQ_ENABLE, 0);
    axi_pair(ADDR_THRESHOLD, 1700, ADDR_THRESHOLD, "THRESHOLD after a write");
    reg_write(ADDR_THRESHOLD, 2048);

    // taps memory in mid-line, changing only unused bits
    wait_line_cycle(600);
    word = model.taps[9];
    axi_pair(ADDR_TAPS + 8 * 9, word[31:0] ^ 32'hFC00_FC00, ADDR_TAPS + 8 * 9, "TAPS after a write");
    reg_check(ADDR_ID);
    axi_pair(ADDR_TAPS + 8 * 9, word[31:0] ^ 32'h8400_0400, ADDR_TAPS + 8 * 9, "TAPS after a read");
    reg_write(ADDR_IRQ_ENABLE, 0);
    axi_pair(ADDR_TAPS + 8 * 9 + 4, word[63:32] ^ 32'hFC00_FC00, ADDR_TAPS + 8 * 9 + 4, "TAPS after a write");

    // correction memory in the blanking, the new word is used from the next line
    wait_line_cycle(2060);
    word = model.correction[0][100];
    axi_pair(ADDR_FRONT_CORRECTION + 8 * 100, {6'd20, 10'd700, 6'd1, 10'd300}, ADDR_FRONT_CORRECTION + 8 * 100,
             "FRONT_CORRECTION after a write");
    reg_check(ADDR_ID);
    axi_pair(ADDR_BACK_CORRECTION + 8 * 300 + 4, {6'd63, 10'd1023, 6'd0, 10'd512}, ADDR_BACK_CORRECTION + 8 * 300 + 4,
             "BACK_CORRECTION after a read");
    wait_lines(2);

    // clamps on write and byte strobes
    $display("[%0d] register fields, clamps and strobes", cycle);
    wait_line_cycle(300);
    foreach (windows[i]) begin
      reg_write(ADDR_WINDOW, windows[i]);
      reg_check(ADDR_WINDOW, '1, "WINDOW");
    end
    reg_write(ADDR_WINDOW, 'h40, 4'b0001);
    reg_check(ADDR_WINDOW, '1, "WINDOW byte 0");
    reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
    reg_check(ADDR_GAIN, '1, "GAIN");
    reg_write(ADDR_GAIN, 32'h0000_0013, 4'b0001);
    reg_check(ADDR_GAIN, '1, "GAIN byte 0");
    reg_write(ADDR_THRESHOLD, 32'h0000_0A55, 4'b0010);
    reg_check(ADDR_THRESHOLD, '1, "THRESHOLD byte 1");
    reg_write(ADDR_OVERLAP_MIN_PEAK, 32'hFFFF_FFFF);
    reg_check(ADDR_OVERLAP_MIN_PEAK, '1, "OVERLAP_MIN_PEAK");
    reg_write(ADDR_SILHOUETTE_MIN_PEAK, 32'h2000_0000);
    reg_check(ADDR_SILHOUETTE_MIN_PEAK, '1, "SILHOUETTE_MIN_PEAK");
    // alternating bit patterns, so that each bit is seen low and high
    foreach (patterns[i]) begin
      reg_write(ADDR_OVERLAP_MIN_PEAK, patterns[i]);
      reg_write(ADDR_SILHOUETTE_MIN_PEAK, ~patterns[i]);
      reg_check(ADDR_OVERLAP_MIN_PEAK, '1, "OVERLAP_MIN_PEAK pattern");
      reg_check(ADDR_SILHOUETTE_MIN_PEAK, '1, "SILHOUETTE_MIN_PEAK pattern");
    end
    reg_write(ADDR_CONTROL, 32'hFFFF_FFF8);
    reg_check(ADDR_CONTROL, '1, "CONTROL");
    reg_write(ADDR_ID, 0);
    reg_check(ADDR_ID, '1, "ID");
    reg_check(ADDR_ID | 14'h3, '1, "ID, low address bits");
    reg_write(ADDR_LIVE_FRONT_DELAY, 32'h123);
    reg_check(ADDR_LIVE_FRONT_DELAY, '1, "LIVE_FRONT_DELAY");
    reg_write(ADDR_OVERLAP_MIN_PEAK, 1);
    reg_write(ADDR_SILHOUETTE_MIN_PEAK, 1);
    reg_write(ADDR_THRESHOLD, 2048);
    reg_write(ADDR_GAIN, 32'h222);

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [13:0] address;

      address = 14'(unmapped[i]);
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address, '1, "unmapped");
    end

    // responses held off by the master, from a register, a memory and an unmapped address
    $display("[%0d] rready and bready held low for 3 aclk cycles", cycle);
    ready_stall = 3;
    reg_write(ADDR_THRESHOLD, 1234);
    reg_check(ADDR_THRESHOLD, '1, "THRESHOLD with rready held low");
    wait_line_cycle(2100);
    write_word(ADDR_BACK_CORRECTION + 8 * 77, 64'h0123_4567_89AB_CDEF ^ model.correction[1][77]);
    write_word(ADDR_BACK_CORRECTION + 8 * 77, model.correction[1][77] ^ 64'h0123_4567_89AB_CDEF);
    reg_check(ADDR_BACK_CORRECTION + 8 * 77 + 4, '1, "correction word with rready held low");
    reg_write(14'h3000, 32'h5555_5555);
    reg_check(14'h3000, '1, "unmapped with rready held low");
    ready_stall = 0;
    reg_write(ADDR_THRESHOLD, 2048);

    // STATUS clears by byte and drives irq
    $display("[%0d] STATUS and irq", cycle);
    reg_write(ADDR_IRQ_ENABLE, 32'h0004);
    load_delays(FRONT_TARGET, BACK_TARGET, 30);
    wait_line_cycle(300);
    reg_check(ADDR_STATUS, '1, "STATUS after a clamped load");
    if (irq !== 1'b1)
      fail("irq low with LOAD_CLAMPED enabled");
    reg_write(ADDR_STATUS, 32'h4, 4'b0010);
    reg_check(ADDR_STATUS, '1, "STATUS, strobe of another byte");
    reg_write(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS, '1, "STATUS, LOAD_DONE cleared");
    if (irq !== 1'b1)
      fail("irq low with LOAD_CLAMPED set");
    reg_write(ADDR_IRQ_ENABLE, 32'h0002);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high with only a cleared bit enabled");
    reg_write(ADDR_STATUS, 32'h4);
    check_state("ordering end");

    // ID, the first word of each memory and an unmapped address
    reg_check(ADDR_ID, '1, "ID");
    reg_check(ADDR_TAPS, '1, "TAPS word 0");
    reg_check(ADDR_FRONT_CORRECTION, '1, "FRONT_CORRECTION word 0");
    reg_check(ADDR_BACK_CORRECTION, '1, "BACK_CORRECTION word 0");
    reg_check(14'h3000, '1, "unmapped");
    early_starts();
    stop_traffic();
  endtask

  // Starts before the commit point of the line before and at it
  // Windows do not close in this run, which leaves all STATUS bits predictable.
  task automatic early_starts();
    int gaps[] = '{1000, 2000, COMMIT_CYCLE - 1, COMMIT_CYCLE};

    wait_line_cycle(300);
    reg_write(ADDR_STATUS, 32'h7FFF);
    reg_write(ADDR_IRQ_ENABLE, 32'h7FF7);
    foreach (gaps[i]) begin
      string label;

      // start the line after next gaps[i] cycles after the next line
      wait_line_cycle(300);
      check_status("STATUS a line after the last start", '1);
      start_gap = gaps[i];
      wait_lines(2);
      label = $sformatf("STATUS after a start %0d cycles after the one before", gaps[i]);
      $display("[%0d] start %0d cycles after the one before", cycle, gaps[i]);
      wait_cycles(16);
      check_status(label, '1);

      // check that only a 1 in bit 3 clears it, and irq with and without IRQ_ENABLE[3]
      if (i == 0) begin
        reg_write(ADDR_STATUS, 32'h7FF7);
        reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
        reg_write(ADDR_STATUS, 32'h8, 4'b1110);
        check_status("STATUS after writes that leave bit 3", '1);
        reg_write(ADDR_IRQ_ENABLE, 32'h8);
        reg_check(ADDR_IRQ_ENABLE, '1, "IRQ_ENABLE");
        check_status("STATUS with IRQ_ENABLE[3] set", '1);
        if (irq !== 1'b1)
          fail("irq low with START_EARLY set and enabled");
      end

      // clear the bit, which stays clear up to the next start
      reg_write(ADDR_STATUS, 32'h8);
      check_status("STATUS[3] cleared", '1);
      wait_line_cycle(2300);
      check_status("STATUS before the next start", '1);
    end
    wait_line_cycle(300);
    check_status("STATUS a line after the last start", '1);
  endtask

  // Scene whose front strip-B delay and line delay lie above their ranges
  localparam real HIGH_FRONT_DELTA = 4.5;
  localparam real HIGH_LINE_LAG = 3.4;

  // Taps of a gain of 1.56 with a small edge, which take the belt above 4,095
  localparam logic [63:0] SATURATING_TAPS = {16'h0000, 16'h0028, 16'h0190, 16'h03D8};

  // Resampled strip-B pixels of the back line at 4,095
  function automatic int saturated_pixels();
    int count;

    count = 0;
    for (int x = 0; x < STRIP_PIXELS; x++)
      if (model.back_line[STRIP_PIXELS + x] == 4095)
        count++;
    return count;
  endfunction

  // Delays at the ends of their ranges, saturation, upper clamps and a cut-short line
  task automatic test_extremes();
    int phase;
    int saturated;
    int cut_line;
    int whole_lines;
    int first;
    int last;

    bring_up(HIGH_FRONT_DELTA, BACK_DELTA, HIGH_LINE_LAG, 200, 0, 0, 128);
    start_traffic();
    wait_lines(2);
    for (int i = 0; i < 4; i++) begin
      int front;
      int back;
      int line;

      front = i % 2 ? 127 : -128;
      back = i < 2 ? (front == 127 ? -128 : 127) : front;
      line = i % 2 ? 192 : 64;
      $display("[%0d] delays %0d %0d %0d", cycle, front, back, line);
      load_delays(front, back, line);
      wait_lines(3);
      wait_line_cycle(300);
      check_state($sformatf("delays %0d %0d %0d", front, back, line));
    end

    // front and line servos driven past their upper limits, back servo off
    $display("[%0d] front and line delays towards %0d and %0d, above their ranges", cycle,
             int'(32.0 * HIGH_FRONT_DELTA), int'(64.0 * HIGH_LINE_LAG));
    reg_write(ADDR_CONTROL, 5);
    reg_write(ADDR_GAIN, 32'h000);
    load_delays(118, BACK_TARGET, 180);

    // saturating taps for the back phase over two lines
    phase = BACK_TARGET & 31;
    $display("[%0d] resampler saturation: taps of phase %0d at a gain of 1.56", cycle, phase);
    wait_line_cycle(300);
    write_word(ADDR_TAPS + 8 * phase, SATURATING_TAPS);
    wait_lines(1);
    saturated = saturated_pixels();
    wait_lines(1);
    saturated += saturated_pixels();
    wait_line_cycle(300);
    write_word(ADDR_TAPS + 8 * phase, taps_word(phase));
    $display("[%0d] %0d resampled back pixels saturated over two lines", cycle, saturated);
    if (saturated == 0 || saturated == 2 * STRIP_PIXELS)
      fail($sformatf("scene: %0d of %0d resampled pixels saturated", saturated, 2 * STRIP_PIXELS));

    // the window ends on the upper clamps with their status bits
    do
      wait_commit();
    while (!model.status[ST_UPDATE]);
    if (model.integrator[0] != 2047 || model.integrator[2] != 3087 || !model.status[ST_CLAMP]
        || !model.status[8 + ST_CLAMP])
      fail($sformatf("scene: integrators %0d and %0d, status %h, not at the upper clamps", model.integrator[0],
                     model.integrator[2], model.status));
    wait_line_cycle(300);
    check_state("upper clamps");

    // the last line of the next window gives way to an early start, and nothing is committed
    while (!(model.window_open && model.line_number == model.window_start + model.window_length - 2))
      @(negedge clk);
    cut_line = model.line_number + 1;
    start_gap = 1500;
    wait_lines(1);
    $display("[%0d] last line of a %0d-line window cut short at pixel 1500", cycle, model.window_length);
    wait_lines(1);
    wait_commit();
    wait_line_cycle(300);
    if (model.status[ST_UPDATE])
      fail("model: window committed after its last line was cut short");
    check_state("after the cut-short line");

    // find the back lines that read the cut or the early line
    // Line t reads lines t - 1 - m and t - 2 - m, so lines cut + 1 + m to cut + 3 + m read one of them.
    whole_lines = (model.line_delay_lines - 64) >>> 6;
    if (whole_lines > 1)
      whole_lines = 1;
    first = cut_line + 1 + whole_lines;
    last = cut_line + 3 + whole_lines;
    $display("[%0d] back lines %0d to %0d read line %0d or %0d at a line delay of %0d", cycle, first, last,
             cut_line, cut_line + 1, model.line_delay_lines);

    // those are not sent, and the next one is sent and equals the model
    while (model.line_number <= last + 1)
      @(negedge clk);
    for (int line = first; line <= last + 1; line++) begin
      bit sent;
      int pixels;

      sent = line > last;
      pixels = sent ? OUT_PIXELS : 0;
      if (!back_expected.exists(line))
        fail($sformatf("back line %0d was not compared", line));
      else if (back_expected[line] != sent)
        fail($sformatf("model: back line %0d sent %b, expected %b", line, back_expected[line], sent));
      else if (back_sent[line] != pixels || back_matched[line] != pixels)
        fail($sformatf("back line %0d: %0d pixels sent, %0d equal to the model, expected %0d", line,
                       back_sent[line], back_matched[line], pixels));
    end
    $display("[%0d] back lines %0d to %0d not sent, line %0d sent", cycle, first, last, last + 1);
    held_starts();
    stop_traffic();
  endtask

  // Start pulses of two and three cycles at both aclk phases, then a start tied to valid for a line
  // The model does not follow the windows after the cut-short line, and only STATUS[3] is compared.
  task automatic held_starts();
    longint tied_start;

    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    reg_write(ADDR_STATUS, 32'h7FFF);
    for (int hold = 2; hold <= 3; hold++)
      for (int phase = 0; phase < 2; phase++) begin
        string label;
        string edge_name;

        // move the start of the line after next by one cycle when it falls on the other aclk phase
        // A start set up at an even cycle is sampled on the clk edge that raises aclk.
        wait_line_cycle(300);
        check_status("STATUS[3] a line after the last start", 32'h8);
        if ((last_accepted % 2 == 0) != (phase == 0))
          start_gap = LINE_CYCLES + 1;
        wait_lines(1);
        start_hold = hold;
        wait_lines(1);
        edge_name = phase == 0 ? "rising" : "falling";
        label = $sformatf("start held for %0d cycles from a clk edge with aclk %s", hold, edge_name);
        $display("[%0d] %s", cycle, label);
        if ((input_starts[$] % 2 == 0) != (phase == 0))
          fail($sformatf("%s: start in cycle %0d", label, input_starts[$]));
        wait_cycles(16);
        check_status($sformatf("STATUS[3] after a %s", label), 32'h8);
        reg_write(ADDR_STATUS, 32'h8);
        check_status("STATUS[3] cleared", 32'h8);
        wait_cycles(2000);
        check_status("STATUS[3] before the next start", 32'h8);
      end

    // tie the start to valid for a line, and start the next line a line period after its last start
    wait_line_cycle(300);
    check_status("STATUS[3] a line after the last start", 32'h8);
    start_hold = LINE_PIXELS;
    start_gap = LINE_PIXELS - 1 + LINE_CYCLES;
    wait_lines(1);
    tied_start = input_starts[$];
    $display("[%0d] start tied to valid for %0d cycles", cycle, LINE_PIXELS);
    wait_cycles(16);
    check_status("STATUS[3] after a start tied to valid", 32'h8);
    reg_write(ADDR_STATUS, 32'h8);
    for (int check = 0; check < 4; check++) begin
      check_status("STATUS[3] while the start is held", 32'h8);
      wait_cycles(400);
    end
    while (cycle < tied_start + LINE_PIXELS - 1 + LINE_CYCLES + 300)
      @(negedge clk);
    check_status("STATUS[3] after the line that follows", 32'h8);

    // compare the outputs of the lines after them
    wait_lines(6);
    $display("[%0d] outputs compared again", cycle);
  endtask

  // Correct line delay with products entering the view during the window
  task automatic test_silhouette();

    bring_up(0.5, 0.5, 2.0, 200, 16, 16, 128, 1, 0.2);
    scene.add_wedge(300.0, 10.0, 0.6);
    scene.add_wedge(900.0, 12.0, 1.0);
    scene.add_wedge(1500.0, 8.0, 0.8);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_GAIN, 32'h000);
    start_traffic();
    for (int window = 1; window <= 2; window++) begin
      run_windows(1, "silhouette");
      if (model.live_delay(2) != 128)
        fail($sformatf("line delay moved to %0d with the delay correct", model.live_delay(2)));
    end
    stop_traffic();
  endtask

  // Review case: front and back aligned, one bin's count rising by one pixel a line
  task automatic test_silhouette_ramp();

    bring_up(0.5, 0.5, 2.0, 200, 16, 16, 128, 1, 0.2);
    scene.clear_products();
    scene.add_wedge(62.0, -20.0, 0.5);
    reg_write(ADDR_CONTROL, 7);
    reg_write(ADDR_GAIN, 32'h000);
    start_traffic();
    run_windows(1, "silhouette ramp");
    if (model.live_delay(2) != 128)
      fail($sformatf("line delay moved to %0d with one bin's count rising and the delay correct",
                     model.live_delay(2)));
    stop_traffic();
  endtask

  // Estimates of every window from power-up at the build's LAGS, on a random walk of product widths
  // Back line u shows front line u + lead. The lead of the first window is 2 lines, so with the line
  // delay of one line S[0] = S[2] and the estimate is +64. Each later lead gives a line estimate
  // other than the window before's, so that a commit of a stale estimate shows in every window.
  task automatic test_lags_commit();
    real leads[5] = '{2.0, 1.0, 3.0, 0.0, 2.25};
    logic [31:0] previous;
    int closed;

    bring_up(FRONT_DELTA, BACK_DELTA, leads[0], 100, 0, 0, 64);
    scene.add_walk(600, 20);
    $display("[%0d] lags_commit: LAGS %0d, identity taps and correction words", cycle, LAGS);

    // load taps 0, 256, 0, 0 and correction words of gain 512 and offset 0
    for (int phase = 0; phase < 32; phase++)
      write_word(ADDR_TAPS + 8 * phase, {16'd0, 16'd0, 16'd256, 16'd0});
    for (int side = 0; side < 2; side++)
      for (int word = 0; word < 512; word++)
        write_word((side == 0 ? ADDR_FRONT_CORRECTION : ADDR_BACK_CORRECTION) + 8 * word, {4{6'd0, 10'd512}});

    // set the estimators with the servos off and the minimum peaks at -2^29
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_WINDOW, 64);
    reg_write(ADDR_THRESHOLD, 1000);
    reg_write(ADDR_OVERLAP_MIN_PEAK, 32'h2000_0000);
    reg_write(ADDR_SILHOUETTE_MIN_PEAK, 32'h2000_0000);
    start_traffic();

    // check the estimates of every window against the model
    closed = 0;
    previous = 0;
    while (closed < $size(leads)) begin
      wait_commit();
      if (!model.status[ST_UPDATE])
        continue;
      $display("[%0d] window %0d, lead %0.2f lines: silhouette sums %0d %0d %0d %0d %0d, line estimate %h",
               cycle, closed + 1, leads[closed], model.silhouette_sum[0], model.silhouette_sum[1],
               model.silhouette_sum[2], model.silhouette_sum[3], model.silhouette_sum[4], model.estimate_word[2]);
      if (closed == 0 && (model.silhouette_sum[2] != model.silhouette_sum[4] || model.estimate_word[2] !== 32'h8000_0040))
        fail("scene: the first window must give S[0] = S[2] and a line estimate of +64");
      if (model.estimate_word[2] === previous)
        fail($sformatf("scene: window %0d gives the line estimate of the window before", closed + 1));
      previous = model.estimate_word[2];
      closed++;

      // change the lead before the next line, which the next window reaches back to
      if (closed < $size(leads))
        scene.line_lag = leads[closed];
      wait_line_cycle(300);
      check_state($sformatf("lags_commit window %0d", closed));
    end
    stop_traffic();
  endtask

  // Measurement of the line estimate on dark products, printed for each window and passed whatever it reads
  // The plusargs give the back lead in lines, the line delay, the products, the servos and the number of
  // windows. Every delay starts at the truth.
  task automatic test_line_bias();
    real lag;
    int line_delay;
    real shortest;
    real tallest;
    real darkest;
    real lightest;
    real edge_width;
    real rate;
    int servo;
    int windows;
    logic [31:0] line_estimate;
    logic [31:0] live;
    logic [1:0] resp;
    string servo_text;
    string estimate_text;

    lag = 2.25;
    line_delay = 144;
    shortest = 3.0;
    tallest = 15.0;
    darkest = 300.0;
    lightest = 1500.0;
    edge_width = 1.0;
    rate = 0.5;
    servo = 0;
    windows = 8;
    void'($value$plusargs("lag_lines=%f", lag));
    void'($value$plusargs("line_delay=%d", line_delay));
    void'($value$plusargs("shortest=%f", shortest));
    void'($value$plusargs("tallest=%f", tallest));
    void'($value$plusargs("darkest=%f", darkest));
    void'($value$plusargs("lightest=%f", lightest));
    void'($value$plusargs("edge=%f", edge_width));
    void'($value$plusargs("rate=%f", rate));
    void'($value$plusargs("line_servo=%d", servo));
    void'($value$plusargs("windows=%d", windows));

    // light the belt to about 3,300 and put dark products on it in place of the scene's own
    bring_up(FRONT_DELTA, BACK_DELTA, lag, 0, FRONT_TARGET, BACK_TARGET, line_delay);
    scene.clear_products();
    scene.add_stripe(-100.0, 2100.0, 700.0);
    scene.add_dark_products(80 * (windows + 1), rate, shortest, tallest, darkest, lightest, edge_width);
    servo_text = "off";
    if (servo)
      servo_text = "on";
    $display("LINE BIAS scene: lead %.4f lines, line delay %0d, strip-B delays %0d %0d, %s, %s", lag, line_delay,
             FRONT_TARGET, BACK_TARGET, $sformatf("products %.1f to %.1f lines long", shortest, tallest),
             $sformatf("levels %.0f to %.0f, edges %.1f pixels, %.2f a line, servos %s",
                       darkest, lightest, edge_width, rate, servo_text));
    reg_write(ADDR_WINDOW, 64);
    reg_write(ADDR_THRESHOLD, 1800);
    reg_write(ADDR_SILHOUETTE_MIN_PEAK, 100);
    reg_write(ADDR_CONTROL, servo ? 7 : 0);
    start_traffic();

    // read the estimate and the live line delay from the block after each window
    for (int window = 1; window <= windows; window++) begin
      run_windows(1, "line bias");
      reg_read(ADDR_LINE_ESTIMATE, line_estimate, resp);
      reg_read(ADDR_LIVE_LINE_DELAY, live, resp);
      estimate_text = $sformatf("%0d", int'(signed'(line_estimate[11:0])));
      if (line_estimate[17])
        estimate_text = "rejected";
      if (line_estimate[16])
        estimate_text = {estimate_text, " (end lag)"};
      $display("LINE BIAS window %0d: estimate %s, line delay %0d (x16: %0d), strip-B delays %0d %0d, %s",
               window, estimate_text, live[11:4], live[11:0], model.live_delay(0), model.live_delay(1),
               $sformatf("sums %0d %0d %0d %0d %0d", model.silhouette_sum[0], model.silhouette_sum[1],
                         model.silhouette_sum[2], model.silhouette_sum[3], model.silhouette_sum[4]));
    end
    stop_traffic();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "converge": test_converge(FRONT_TARGET - 64, BACK_TARGET + 64, LINE_TARGET + 64, LINE_LAG, LINE_TARGET, 0);
      "endlag": test_converge(FRONT_TARGET - 56, BACK_TARGET + 56, 64, 2.75, 176, 1);
      "residual": test_residual();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "load": test_load();
      "ordering": test_ordering();
      "extremes": test_extremes();
      "silhouette": test_silhouette();
      "silhouette_ramp": test_silhouette_ramp();
      "lags_commit": test_lags_commit();
      "line_bias": test_line_bias();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Main

  // watchdog
  initial begin : watchdog
    #(200_000_000.0 * period_ns / 8.333);
    $error("watchdog: the run took too long");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    scene_seed(seed);
    $display("test %s seed %0d", test_name, seed);
    run_test(test_name);

    // figures
    for (int side = 0; side < 2; side++)
      if (latency_max[side] >= 0 && latency_min[side] != latency_max[side])
        fail($sformatf("%s latency varies from %0d to %0d cycles", side == 0 ? "front" : "back",
                       latency_min[side], latency_max[side]));
    if (sustained_period > 0)
      $display("FIGURE line_cycles %0d", sustained_period);
    if (latency_max[0] >= 0 || latency_max[1] >= 0)
      $display("FIGURE latency_cycles %0d", latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1]);
    if (update_count > 0)
      $display("FIGURE update_cycles %0d", update_max);
    $display("%0d lines, %0d pixels checked, %0d mismatches", accepted_lines, pixels_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
