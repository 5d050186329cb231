// Clock gate and memory activity check

`timescale 1ns/1ps

// Counts shared by the probes and the testbench
package activity_pkg;

  string       gate_names[$];
  bit          gate_axi[$];
  int unsigned gate_edges[$];
  int unsigned gate_misaligned[$];
  int unsigned gate_unknown[$];
  string       macro_names[$];
  int unsigned macro_enables[$];
  int unsigned macro_writes[$];
  int unsigned macro_unknown[$];
  realtime     clk_rise = -1.0;
  realtime     aclk_rise = -1.0;
  bit          checking = 0;

  // Take the instance path below dut, without the cell and the probe
  // RTL paths, escaped flat names and generate scopes all print as dotted names.
  function automatic string unit_path(string path);
    int first;
    int last;
    int dots;

    first = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    last = path.len();
    dots = 0;
    for (int i = path.len() - 1; i >= first; i--)
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) begin
          last = i;
          break;
        end
      end
    return path.substr(first, last - 1);
  endfunction

  function automatic int add_gate(string path);
    string name;

    name = unit_path(path);
    gate_names.push_back(name);
    gate_axi.push_back(name.len() >= 15 && name.substr(0, 14) == "u_axi_registers");
    gate_edges.push_back(0);
    gate_misaligned.push_back(0);
    gate_unknown.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic int add_macro(string path);
    macro_names.push_back(unit_path(path));
    macro_enables.push_back(0);
    macro_writes.push_back(0);
    macro_unknown.push_back(0);
    return macro_names.size() - 1;
  endfunction

endpackage

// Count the rising edges of one gated clock
// Each edge must fall on a rising edge of the gate's domain clock, which the testbench records. The
// comparison waits 1 ps so that the testbench has recorded an edge of the same time step.
module activity_gate_probe (
  input logic gated_clock
);

  int index = -1;

  initial
    index = activity_pkg::add_gate($sformatf("%m"));

  always @(posedge gated_clock) begin
    realtime edge_time;

    edge_time = $realtime;
    if (index >= 0 && gated_clock !== 1'b1) begin
      if (activity_pkg::checking)
        activity_pkg::gate_unknown[index]++;
    end else if (index >= 0) begin
      activity_pkg::gate_edges[index]++;
      #0.001;
      if (edge_time != (activity_pkg::gate_axi[index] ? activity_pkg::aclk_rise : activity_pkg::clk_rise))
        activity_pkg::gate_misaligned[index]++;
    end
  end

endmodule

// Count the enabled and the write cycles of one SRAM macro
// The enable is sampled at the falling edge, half a cycle before the rising edge that acts on it.
module activity_macro_probe (
  input logic clock,
  input logic enable,
  input logic write
);

  int index = -1;

  initial
    index = activity_pkg::add_macro($sformatf("%m"));

  always @(negedge clock)
    if (index >= 0) begin
      if (enable === 1'b1) begin
        activity_pkg::macro_enables[index]++;
        if (write === 1'b1)
          activity_pkg::macro_writes[index]++;
        else if (write !== 1'b0 && activity_pkg::checking)
          activity_pkg::macro_unknown[index]++;
      end else if (enable !== 1'b0 && activity_pkg::checking) begin
        activity_pkg::macro_unknown[index]++;
      end
    end

endmodule

// Probe every clock gate cell and every SRAM macro, in the RTL and in flat netlists alike
bind sg13g2_slgcp_1 activity_gate_probe u_activity_probe (.gated_clock(GCLK));
bind RM_IHPSG13_1P_512x64_c2_bm_bist activity_macro_probe u_activity_probe (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN)
);

module activity_tb;

  localparam int LINE_CYCLES = 2400;
  localparam int PIXELS = 2048;
  localparam int GATES = 95;
  localparam int MACROS = 6;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        in_front_valid = 1'b0;
  logic        in_front_start = 1'b0;
  logic [11:0] in_front_data = '0;
  logic        in_back_valid = 1'b0;
  logic        in_back_start = 1'b0;
  logic [11:0] in_back_data = '0;
  logic        out_front_valid;
  logic        out_front_start;
  logic [11:0] out_front_data;
  logic        out_back_valid;
  logic        out_back_start;
  logic [11:0] out_back_data;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        irq;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  rfe_top dut (.*);

  longint cycle = 0;
  longint aclk_cycle = 0;
  int     errors = 0;

  // clk and aclk, aclk rising with every other clk rising edge
  initial
    forever begin
      #4.1665;
      clk = 1'b1;
      aclk = ~aclk;
      cycle++;
      if (aclk)
        aclk_cycle++;
      #4.1665;
      clk = 1'b0;
    end

  always @(posedge clk)
    activity_pkg::clk_rise = $realtime;

  always @(posedge aclk)
    activity_pkg::aclk_rise = $realtime;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ACTIVITY MISMATCH: %s", message);
  endfunction

  // ------------------------------------------------------------------
  // Count snapshots

  typedef int unsigned counts_t[];

  function automatic counts_t gate_snapshot();
    counts_t counts;

    counts = new[activity_pkg::gate_edges.size()];
    foreach (counts[i])
      counts[i] = activity_pkg::gate_edges[i];
    return counts;
  endfunction

  function automatic counts_t macro_snapshot(bit writes);
    counts_t counts;

    counts = new[activity_pkg::macro_enables.size()];
    foreach (counts[i])
      counts[i] = writes ? activity_pkg::macro_writes[i] : activity_pkg::macro_enables[i];
    return counts;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master, inputs changed at falling clk edges

  int offered_cycles = 0;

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

  task automatic axi_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    to_early();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      to_late();
      offered_cycles++;
    end while (!(s_axi_awready && s_axi_wready));
    to_early();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do
      to_late();
    while (!s_axi_bvalid);
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write 0x%04h answered %0d", address, s_axi_bresp));
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    to_early();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      to_late();
      offered_cycles++;
    end while (!s_axi_arready);
    to_early();
    s_axi_arvalid = 1'b0;
    do
      to_late();
    while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (response !== 2'b00)
      fail($sformatf("read 0x%04h answered %0d", address, response));
  endtask

  // ------------------------------------------------------------------
  // Line driver: both sides, one line every 2,400 cycles

  bit          lines_on = 0;
  int          lines_sent = 0;
  int unsigned pixel_state = 32'h1234567;

  function automatic logic [11:0] next_pixel();
    pixel_state ^= pixel_state << 13;
    pixel_state ^= pixel_state >> 17;
    pixel_state ^= pixel_state << 5;
    return pixel_state[11:0];
  endfunction

  initial begin
    @(negedge clk);
    forever begin
      while (!lines_on)
        @(negedge clk);
      for (int c = 0; c < LINE_CYCLES; c++) begin
        in_front_valid = c < PIXELS;
        in_back_valid = c < PIXELS;
        in_front_start = c == 0;
        in_back_start = c == 0;
        in_front_data = c < PIXELS ? next_pixel() : '0;
        in_back_data = c < PIXELS ? next_pixel() : '0;
        if (c == 0)
          lines_sent++;
        @(negedge clk);
      end
    end
  end

  // ------------------------------------------------------------------
  // Qualifier model
  // The pixel input accepts a start with valid and holds valid for the 2,048 pixels after the last
  // accepted start. The correction unit and the resampler delay valid and start by 4 and 10 cycles, and
  // each delay line is clocked exactly in the cycles in which one of its stages changes.

  int unsigned qualifier_changes [2] = '{0, 0};
  int          port_count = 0;
  logic [9:0]  model_valid = '0;
  logic [9:0]  model_start = '0;

  always @(negedge clk) begin
    logic core_valid;
    logic core_start;

    #0.5;
    core_start = in_front_valid && in_front_start;
    core_valid = core_start || port_count != 0;
    port_count = core_start ? 1 : (port_count != 0 ? (port_count + 1) % PIXELS : 0);
    if ({model_valid[3:0], model_start[3:0]} != {model_valid[2:0], core_valid, model_start[2:0], core_start})
      qualifier_changes[0]++;
    if ({model_valid, model_start} != {model_valid[8:0], core_valid, model_start[8:0], core_start})
      qualifier_changes[1]++;
    model_valid = {model_valid[8:0], core_valid};
    model_start = {model_start[8:0], core_start};
  end

  // ------------------------------------------------------------------
  // Names of every gate and macro

  string gate_list[$];
  string macro_list[$];

  function automatic void add_gates(string unit, string names[$]);
    foreach (names[i])
      gate_list.push_back({unit, ".", names[i]});
  endfunction

  function automatic void make_lists();
    string sides [2] = '{"front", "back"};

    foreach (sides[s]) begin
      add_gates({"u_", sides[s], "_correction"},
                '{"u_write_gate", "u_capture_gate", "u_read_gate", "u_word_gate", "u_qualifier_gate"});
      add_gates({"u_", sides[s], "_resampler"},
                '{"u_settings_gate", "u_qualifier_gate", "u_window_gate", "u_operand_gate", "u_tap_gate",
                  "u_multiply_gate", "u_product_gate", "u_output_gate"});
      add_gates({"u_", sides[s], "_stitcher"}, '{"u_store_gate", "u_input_gate", "u_overlap_gate", "u_output_gate"});
      for (int block = 0; block < 9; block++)
        add_gates({"u_", sides[s], "_stitcher"}, '{$sformatf("g_block[%0d].u_block_gate", block)});
      add_gates({"u_", sides[s], "_overlap"}, '{"u_store_gate", "u_sum_gate"});
      add_gates({"u_", sides[s], "_profile"}, '{"u_threshold_gate", "u_counts_gate"});
      macro_list.push_back({"u_", sides[s], "_correction.u_sram"});
    end
    add_gates("u_line_delay", '{"u_ring_gate", "u_write_data_gate", "u_hold_gate", "u_difference_gate", "u_sum_gate",
                                "u_data_out_gate", "u_front_tap_gate", "u_back_tap_gate", "u_read_data_gate"});
    for (int lane = 0; lane < 5; lane++)
      add_gates("u_line_delay", '{$sformatf("g_pack_lane[%0d].u_pack_gate", lane)});
    for (int bank = 0; bank < 4; bank++) begin
      add_gates("u_line_delay", '{$sformatf("g_capture_gate[%0d].u_capture_gate", bank),
                                  $sformatf("g_bank_pixel[%0d].u_bank_pixel_gate", bank)});
      macro_list.push_back($sformatf("u_line_delay.u_bank%0d", bank));
    end
    add_gates("u_silhouette", '{"u_history_gate", "u_pipe_gate", "u_sum_gate"});
    add_gates("u_peak_servo",
              '{"u_config_gate", "u_event_gate", "u_sequencer_gate", "u_adder_gate", "u_estimate_gate",
                "u_servo_gate"});
    add_gates("u_axi_registers", '{"u_access_gate", "u_read_data_gate", "u_decode_gate", "u_config_gate"});
  endfunction

  // Spare clock gates that a change opened for good, each with the clock whose every edge it passes
  // The list comes as +open_gates=GATE:CLOCK,GATE:CLOCK with the gates' cell names and clk or aclk as
  // CLOCK. open_probes holds the same gates by their probes' names.
  string open_gates [string];
  string open_probes [string];

  function automatic void read_open_gates();
    string list;
    int first;

    if (!$value$plusargs("open_gates=%s", list))
      return;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        string entry;
        string clock;
        int colon;

        entry = list.substr(first, i - 1);
        first = i + 1;
        colon = -1;
        for (int c = 0; c < entry.len(); c++)
          if (entry[c] == ":")
            colon = c;
        clock = colon > 0 ? entry.substr(colon + 1, entry.len() - 1) : "";
        if (clock != "clk" && clock != "aclk")
          fail($sformatf("opened gate %s has no clock clk or aclk", entry));
        else
          open_gates[entry.substr(0, colon - 1)] = clock;
      end
  endfunction

  // Every expected gate and macro has exactly one probe, and no probe is left over
  // A routed netlist also holds the spare clock gates, which no rule names, so every span expects them
  // to stay closed, but for those that a change opened.
  function automatic void check_probes();
    int found [string];
    int spares;

    spares = 0;
    foreach (activity_pkg::gate_names[i])
      if (activity_pkg::gate_names[i].len() > 6 && activity_pkg::gate_names[i].substr(0, 5) == "spare_")
        spares++;
      else
        found[activity_pkg::gate_names[i]]++;
    foreach (open_gates[gate]) begin
      int probes;

      probes = 0;
      foreach (activity_pkg::gate_names[i]) begin
        string name;

        name = activity_pkg::gate_names[i];
        if (name == gate || name.len() > gate.len() && name.substr(0, gate.len()) == {gate, "."}) begin
          open_probes[name] = open_gates[gate];
          probes++;
        end
      end
      if (gate.len() <= 6 || gate.substr(0, 5) != "spare_" || probes != 1)
        fail($sformatf("%0d spare clock gate cells named %s, which the change opened", probes, gate));
    end
    foreach (gate_list[i])
      if (!found.exists(gate_list[i]))
        fail($sformatf("no clock gate cell %s", gate_list[i]));
      else if (found[gate_list[i]] != 1)
        fail($sformatf("%0d clock gate cells named %s", found[gate_list[i]], gate_list[i]));
    if (activity_pkg::gate_names.size() - spares != GATES || gate_list.size() != GATES)
      fail($sformatf("%0d clock gate cells besides %0d spare ones, %0d expected", activity_pkg::gate_names.size() - spares,
                     spares, gate_list.size()));
    if (open_gates.num() == 0)
      $display("activity: %0d spare clock gates, each expected to stay closed", spares);
    else
      $display("activity: %0d spare clock gates, %0d opened by a change to pass every edge of their clock, %0d closed",
               spares, open_gates.num(), spares - open_gates.num());
    found.delete();
    foreach (activity_pkg::macro_names[i])
      found[activity_pkg::macro_names[i]]++;
    foreach (macro_list[i])
      if (!found.exists(macro_list[i]))
        fail($sformatf("no SRAM macro %s", macro_list[i]));
    if (activity_pkg::macro_names.size() != MACROS)
      fail($sformatf("%0d SRAM macros, %0d expected", activity_pkg::macro_names.size(), MACROS));
  endfunction

  // ------------------------------------------------------------------
  // Span checks

  typedef struct {
    int low;
    int high;
  } range_t;

  typedef range_t rules_t[string];

  counts_t span_gates;
  counts_t span_enables;
  counts_t span_writes;
  longint  span_first;
  longint  span_first_aclk;
  int unsigned span_changes [2];

  // Take the counts 1 ns after a falling clk edge, when the probes of that edge have counted
  task automatic open_span();
    @(negedge clk);
    #1;
    open_span_now();
  endtask

  function automatic void open_span_now();
    span_gates = gate_snapshot();
    span_enables = macro_snapshot(0);
    span_writes = macro_snapshot(1);
    span_first = cycle;
    span_first_aclk = aclk_cycle;
    span_changes = qualifier_changes;
    offered_cycles = 0;
  endfunction

  function automatic void expect_count(ref rules_t rules, input string name, input int low, input int high = -1);
    rules[name] = '{low, high < 0 ? low : high};
  endfunction

  // Wait for the end of a span of the given length
  task automatic end_span(int length, string label);
    if (cycle > span_first + length)
      fail($sformatf("%s: span of %0d cycles overrun at %0d", label, length, cycle - span_first));
    while (cycle < span_first + length)
      @(negedge clk);
    #1;
  endtask

  // Compare every gate and macro with its rule
  // A gate without a rule must stay closed, unless the rule "*" leaves the others unchecked. A gate that a
  // change opened must pass every edge of its clock. Macro rules are named NAME.enables and NAME.writes.
  function automatic void compare_span(string label, rules_t rules);
    counts_t gates;
    counts_t enables;
    counts_t writes;

    gates = gate_snapshot();
    enables = macro_snapshot(0);
    writes = macro_snapshot(1);
    foreach (open_probes[name]) begin
      int edges;

      edges = open_probes[name] == "aclk" ? aclk_cycle - span_first_aclk : cycle - span_first;
      rules[name] = '{edges, edges};
    end
    foreach (activity_pkg::gate_names[i]) begin
      int count;
      range_t rule;

      count = gates[i] - span_gates[i];
      if (rules.exists(activity_pkg::gate_names[i]))
        rule = rules[activity_pkg::gate_names[i]];
      else if (rules.exists("*"))
        continue;
      else
        rule = '{0, 0};
      if (count < rule.low || count > rule.high)
        fail($sformatf("%s: %s opened %0d times, expected %0d to %0d", label, activity_pkg::gate_names[i], count,
                       rule.low, rule.high));
    end

    // check the groups named "sum PREFIX" over every gate whose name begins with PREFIX
    foreach (rules[key])
      if (key.len() > 4 && key.substr(0, 3) == "sum ") begin
        string prefix;
        int count;

        prefix = key.substr(4, key.len() - 1);
        count = 0;
        foreach (activity_pkg::gate_names[i])
          if (activity_pkg::gate_names[i].len() >= prefix.len()
              && activity_pkg::gate_names[i].substr(0, prefix.len() - 1) == prefix)
            count += gates[i] - span_gates[i];
        if (count < rules[key].low || count > rules[key].high)
          fail($sformatf("%s: %s* opened %0d times together, expected %0d to %0d", label, prefix, count,
                         rules[key].low, rules[key].high));
      end
    foreach (activity_pkg::macro_names[i]) begin
      int count [2];
      string kind [2] = '{"enables", "writes"};

      count[0] = enables[i] - span_enables[i];
      count[1] = writes[i] - span_writes[i];
      for (int k = 0; k < 2; k++) begin
        string key;
        range_t rule;

        key = {activity_pkg::macro_names[i], ".", kind[k]};
        if (rules.exists(key))
          rule = rules[key];
        else if (rules.exists("*"))
          continue;
        else
          rule = '{0, 0};
        if (count[k] < rule.low || count[k] > rule.high)
          fail($sformatf("%s: %s %0d %s, expected %0d to %0d", label, activity_pkg::macro_names[i], count[k],
                         kind[k], rule.low, rule.high));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Rules of the specification

  localparam int WINDOW_LINES = 64;
  localparam int FIRST_WINDOW = 9;
  localparam int WINDOW_PERIOD = WINDOW_LINES + 8;
  localparam int IDLE_SPAN = 128;

  // Estimation windows with the reset WINDOW of 64 lines: lines 9 to 72, then from 81
  function automatic bit window_line(int t);
    return t >= FIRST_WINDOW && (t - FIRST_WINDOW) % WINDOW_PERIOD < WINDOW_LINES;
  endfunction

  function automatic bit window_last(int t);
    return t >= FIRST_WINDOW && (t - FIRST_WINDOW) % WINDOW_PERIOD == WINDOW_LINES - 1;
  endfunction

  // One steady line period t, from its start to the next, with one register read
  // Lines are numbered from 1 at the first accepted line. The line delay is the reset value, 2.0 lines,
  // so line t reads the stored lines t-2 and t-3, and its back output is sent from line 4 on.
  function automatic rules_t line_rules(int t);
    rules_t rules;
    string sides [2] = '{"front", "back"};
    bit window;
    bit last;

    window = window_line(t);
    last = window_last(t);
    foreach (sides[s]) begin
      string unit;
      bit sent;

      // correction: a read every fourth pixel and every fourth idle cycle
      unit = {"u_", sides[s], "_correction"};
      expect_count(rules, {unit, ".u_sram.enables"}, 549, 550);
      expect_count(rules, {unit, ".u_capture_gate"}, 549, 550);
      expect_count(rules, {unit, ".u_word_gate"}, 549, 550);
      expect_count(rules, {unit, ".u_qualifier_gate"}, qualifier_changes[0] - span_changes[0]);

      // resampler
      unit = {"u_", sides[s], "_resampler"};
      expect_count(rules, {unit, ".u_settings_gate"}, 1);
      expect_count(rules, {unit, ".u_tap_gate"}, 2);
      expect_count(rules, {unit, ".u_qualifier_gate"}, qualifier_changes[1] - span_changes[1]);
      expect_count(rules, {unit, ".u_window_gate"}, PIXELS + 7);
      expect_count(rules, {unit, ".u_operand_gate"}, PIXELS + 2);
      expect_count(rules, {unit, ".u_multiply_gate"}, PIXELS + 2);
      expect_count(rules, {unit, ".u_product_gate"}, PIXELS + 2);
      expect_count(rules, {unit, ".u_output_gate"}, PIXELS + 2);

      // stitcher and profile, while the side sends its line
      sent = s == 0 || t >= 4;
      unit = {"u_", sides[s], "_stitcher"};
      expect_count(rules, {unit, ".u_store_gate"}, sent ? 1088 : 0);
      expect_count(rules, {unit, ".u_input_gate"}, sent ? 1088 : 0);
      expect_count(rules, {unit, ".u_overlap_gate"}, sent ? 65 : 0);
      expect_count(rules, {unit, ".u_output_gate"}, sent ? 1985 : 0);
      expect_count(rules, {"sum ", unit, ".g_block["}, sent ? 1088 : 0);
      for (int block = 0; block < 9; block++)
        expect_count(rules, $sformatf("%s.g_block[%0d].u_block_gate", unit, block), sent ? 119 : 0, sent ? 126 : 0);
      unit = {"u_", sides[s], "_profile"};
      expect_count(rules, {unit, ".u_threshold_gate"}, sent ? 1 : 0);
      expect_count(rules, {unit, ".u_counts_gate"}, sent ? 16 : 0);

      // overlap correlator
      // The sum gate opens once more than there are products, because the split sum adds the carry of its
      // lower half one cycle after the last product.
      unit = {"u_", sides[s], "_overlap"};
      expect_count(rules, {unit, ".u_store_gate"}, 130);
      expect_count(rules, {unit, ".u_sum_gate"}, (window ? 64 : 0) + last);
    end

    // line delay
    expect_count(rules, "u_line_delay.u_ring_gate", 2056);
    expect_count(rules, "u_line_delay.u_write_data_gate", 410);
    expect_count(rules, "u_line_delay.u_hold_gate", 410);
    expect_count(rules, "u_line_delay.u_difference_gate", PIXELS);
    expect_count(rules, "u_line_delay.u_sum_gate", PIXELS);
    expect_count(rules, "u_line_delay.u_data_out_gate", PIXELS);
    expect_count(rules, "u_line_delay.u_front_tap_gate", 37, 38);
    expect_count(rules, "u_line_delay.u_back_tap_gate", 37, 38);
    expect_count(rules, "u_line_delay.g_pack_lane[0].u_pack_gate", 411);
    expect_count(rules, "u_line_delay.g_pack_lane[1].u_pack_gate", 760);
    for (int lane = 2; lane < 5; lane++)
      expect_count(rules, $sformatf("u_line_delay.g_pack_lane[%0d].u_pack_gate", lane), 410);
    // line t is written to bank t mod 4 and reads banks (t - 2) mod 4 and (t - 3) mod 4 from line 4 on
    for (int bank = 0; bank < 4; bank++) begin
      bit written;
      bit source;
      int reads;
      int refresh [2];

      written = t % 4 == bank;
      source = (t + 2) % 4 == bank || (t + 1) % 4 == bank;
      reads = source && t >= 4 ? 410 : 0;
      refresh = bank == 0 ? '{75, 76} : '{0, 0};
      expect_count(rules, $sformatf("u_line_delay.u_bank%0d.enables", bank),
                   (written ? 410 : 0) + reads + refresh[0], (written ? 410 : 0) + reads + refresh[1]);
      expect_count(rules, $sformatf("u_line_delay.u_bank%0d.writes", bank), written ? 410 : 0);
      expect_count(rules, $sformatf("u_line_delay.g_capture_gate[%0d].u_capture_gate", bank),
                   reads + refresh[0], reads + refresh[1]);
      expect_count(rules, $sformatf("u_line_delay.g_bank_pixel[%0d].u_bank_pixel_gate", bank), source ? PIXELS : 0);
    end

    // estimators
    expect_count(rules, "u_silhouette.u_history_gate", 16);
    expect_count(rules, "u_silhouette.u_pipe_gate", 16);
    // one edge after the last product for the carry of the split sum
    expect_count(rules, "u_silhouette.u_sum_gate", (window ? 17 : 0) + last);
    expect_count(rules, "u_peak_servo.u_config_gate", 1);
    expect_count(rules, "u_peak_servo.u_event_gate", 2 + last);
    expect_count(rules, "u_peak_servo.u_sequencer_gate", last ? 1 : 0, last ? 120 : 0);
    // both cycles of every step that decides on the adder's sum, which takes two cycles at 144 MHz
    expect_count(rules, "u_peak_servo.u_adder_gate", last ? 1 : 0, last ? 100 : 0);
    expect_count(rules, "u_peak_servo.u_estimate_gate", last);
    expect_count(rules, "u_peak_servo.u_servo_gate", last);

    // one register read
    expect_count(rules, "u_axi_registers.u_access_gate", offered_cycles);
    expect_count(rules, "u_axi_registers.u_read_data_gate", 1);
    expect_count(rules, "u_axi_registers.u_decode_gate", 1);
    return rules;
  endfunction

  // Idle core, no line since the reset: the correction memories read word 0 every fourth cycle, bank 0
  // reads a phase's taps every other cycle, and packing lane 0 loads in every cycle
  function automatic rules_t idle_rules(int cycles);
    rules_t rules;

    expect_count(rules, "u_front_correction.u_sram.enables", cycles / 4);
    expect_count(rules, "u_back_correction.u_sram.enables", cycles / 4);
    expect_count(rules, "u_front_correction.u_capture_gate", cycles / 4);
    expect_count(rules, "u_back_correction.u_capture_gate", cycles / 4);
    expect_count(rules, "u_front_correction.u_word_gate", cycles / 4);
    expect_count(rules, "u_back_correction.u_word_gate", cycles / 4);
    expect_count(rules, "u_line_delay.u_bank0.enables", cycles / 2);
    expect_count(rules, "u_line_delay.g_capture_gate[0].u_capture_gate", cycles / 2);
    expect_count(rules, "u_line_delay.u_front_tap_gate", cycles / 4);
    expect_count(rules, "u_line_delay.u_back_tap_gate", cycles / 4);
    expect_count(rules, "u_line_delay.g_pack_lane[0].u_pack_gate", cycles);
    return rules;
  endfunction

  // Add a count to a rule, or set it
  function automatic void add_count(ref rules_t rules, input string name, input int low, input int high = -1);
    if (high < 0)
      high = low;
    if (rules.exists(name))
      rules[name] = '{rules[name].low + low, rules[name].high + high};
    else
      rules[name] = '{low, high};
  endfunction

  // The activity of one AXI access, n times over
  // kind: register read, configuration write, other register write, correction read or write, tap read or
  // write. A memory read holds the read data register open from the decode cycle until the acknowledge,
  // and a memory write holds the write word open while its request is pending.
  function automatic void access_rules(ref rules_t rules, input string kind, input int n = 1, input int side = 0);
    string memory;

    memory = side == 0 ? "u_front_correction" : "u_back_correction";
    add_count(rules, "u_axi_registers.u_decode_gate", n);
    case (kind)
      "read": begin
        add_count(rules, "u_axi_registers.u_read_data_gate", n);
      end
      "config": begin
        add_count(rules, "u_axi_registers.u_decode_gate", n);
        add_count(rules, "u_axi_registers.u_config_gate", n);
      end
      "write": ;
      "correction read": begin
        add_count(rules, "u_axi_registers.u_read_data_gate", 4 * n, 6 * n);
        add_count(rules, {memory, ".u_sram.enables"}, n);
        add_count(rules, {memory, ".u_capture_gate"}, n);
        add_count(rules, {memory, ".u_read_gate"}, n);
      end
      "correction write": begin
        add_count(rules, {memory, ".u_sram.enables"}, n);
        add_count(rules, {memory, ".u_sram.writes"}, n);
        add_count(rules, {memory, ".u_capture_gate"}, n);
        add_count(rules, {memory, ".u_write_gate"}, 5 * n, 8 * n);
      end
      "tap read": begin
        add_count(rules, "u_axi_registers.u_read_data_gate", 4 * n, 6 * n);
        add_count(rules, "u_line_delay.u_bank0.enables", n);
        add_count(rules, "u_line_delay.g_capture_gate[0].u_capture_gate", n);
        add_count(rules, "u_line_delay.u_read_data_gate", n);
      end
      "tap write": begin
        add_count(rules, "u_line_delay.u_bank0.enables", n);
        add_count(rules, "u_line_delay.u_bank0.writes", n);
        add_count(rules, "u_line_delay.u_write_data_gate", 4 * n, 8 * n);
        add_count(rules, "u_line_delay.u_read_data_gate", n);
      end
      default: fail($sformatf("no rule for an access of kind %s", kind));
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Test

  task automatic access(string kind, int side = 0);
    logic [31:0] data;
    logic [1:0]  response;
    logic [13:0] memory;

    memory = side == 0 ? 14'h1000 : 14'h2000;
    case (kind)
      "read": axi_read(14'h048, data, response);
      "config": axi_write(14'h020, 32'd2048);
      "write": axi_write(14'h008, 32'd0);
      "correction read": axi_read(memory + 14'h18, data, response);
      "correction write": axi_write(memory + 14'h1C, {6'd3, 10'd515, 6'd4, 10'd505});
      "tap read": axi_read(14'h120, data, response);
      "tap write": axi_write(14'h124, 32'd0);
      default: ;
    endcase
  endtask

  string kinds [8] = '{"none", "read", "config", "write", "correction read", "correction write", "tap read",
                       "tap write"};

  initial begin
    rules_t rules;
    int     length;
    int     writes;

    make_lists();
    read_open_gates();

    // run the clocks with both resets high first
    // A flip-flop's asynchronous reset acts in simulation only on an edge, so each synchronized reset must
    // fall once to reach the registers behind closed clock gates.
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) @(negedge clk);
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    activity_pkg::checking = 1;
    $display("activity: %0d clock gate cells and %0d SRAM macros probed", activity_pkg::gate_names.size(),
             activity_pkg::macro_names.size());
    check_probes();

    // tables, written while the core is idle
    open_span();
    writes = 0;
    for (int phase = 0; phase < 32; phase++) begin
      axi_write(14'h100 + 8 * phase, {6'd0, 10'd256, 16'd0});
      axi_write(14'h104 + 8 * phase, 32'd0);
      writes += 2;
    end
    for (int side = 0; side < 2; side++)
      for (int word = 0; word < 512; word++) begin
        axi_write((side == 0 ? 14'h1000 : 14'h2000) + 8 * word, {6'(word), 10'd512, 6'(word + 1), 10'd500});
        axi_write((side == 0 ? 14'h1004 : 14'h2004) + 8 * word, {6'(word + 2), 10'd520, 6'(word + 3), 10'd490});
      end
    length = int'(cycle - span_first + 8) / 4 * 4;
    end_span(length, "tables");
    rules = idle_rules(length);
    add_count(rules, "u_axi_registers.u_access_gate", offered_cycles);
    access_rules(rules, "tap write", writes);
    access_rules(rules, "correction write", 1024, 0);
    access_rules(rules, "correction write", 1024, 1);
    compare_span("tables", rules);
    $display("[%0d] tables written: %0d tap and 2048 correction writes in %0d cycles", cycle, writes, length);

    // one access of each kind in an idle span
    foreach (kinds[k])
      for (int side = 0; side < (kinds[k].substr(0, 9) == "correction" ? 2 : 1); side++) begin
        string label;

        label = {"idle span, ", kinds[k], " access"};
        if (kinds[k].substr(0, 9) == "correction")
          label = {label, side == 0 ? string'(" (front)") : string'(" (back)")};
        repeat (3) to_early();
        open_span();
        access(kinds[k], side);
        end_span(IDLE_SPAN, label);
        rules = idle_rules(IDLE_SPAN);
        if (kinds[k] != "none") begin
          add_count(rules, "u_axi_registers.u_access_gate", offered_cycles);
          access_rules(rules, kinds[k], 1, side);
        end
        compare_span(label, rules);
      end
    $display("[%0d] idle spans with single accesses checked", cycle);

    // steady lines with one register read each
    lines_on = 1;
    for (int t = 1; t <= 84; t++) begin
      logic [31:0] data;
      logic [1:0]  response;

      while (lines_sent < t) begin
        @(negedge clk);
        #1;
      end
      if (t == 84)
        lines_on = 0;
      if (t > 2) begin
        rules = line_rules(t - 1);
        compare_span($sformatf("line %0d", t - 1), rules);
      end
      open_span_now();
      if (t % 8 == 0)
        $display("[%0d] line %0d, %0d mismatches so far", cycle, t, errors);
      repeat (600) @(negedge clk);
      axi_read(14'h008, data, response);
    end
    end_span(LINE_CYCLES, "line 84");

    // starts on 40 cycles in a row, then the rest of the last line
    repeat (LINE_CYCLES) @(negedge clk);
    open_span();
    for (int c = 0; c < 40 + PIXELS - 1; c++) begin
      in_front_valid = 1'b1;
      in_back_valid = 1'b1;
      in_front_start = c < 40;
      in_back_start = c < 40;
      in_front_data = next_pixel();
      in_back_data = next_pixel();
      @(negedge clk);
    end
    in_front_valid = 1'b0;
    in_back_valid = 1'b0;
    in_front_start = 1'b0;
    in_back_start = 1'b0;
    end_span(2 * LINE_CYCLES, "repeated starts");
    rules.delete();
    rules["*"] = '{0, 0};
    expect_count(rules, "u_front_correction.u_qualifier_gate", qualifier_changes[0] - span_changes[0]);
    expect_count(rules, "u_back_correction.u_qualifier_gate", qualifier_changes[0] - span_changes[0]);
    expect_count(rules, "u_front_resampler.u_qualifier_gate", qualifier_changes[1] - span_changes[1]);
    expect_count(rules, "u_back_resampler.u_qualifier_gate", qualifier_changes[1] - span_changes[1]);
    compare_span("40 starts in a row", rules);
    $display("[%0d] qualifier delay lines checked over 40 starts in a row: %0d and %0d changes", cycle,
             qualifier_changes[0] - span_changes[0], qualifier_changes[1] - span_changes[1]);

    // every gated clock edge on an edge of its domain clock, and nothing unknown after reset
    foreach (activity_pkg::gate_names[i]) begin
      string domain;

      domain = activity_pkg::gate_axi[i] ? "aclk" : "clk";
      if (activity_pkg::gate_misaligned[i] != 0)
        fail($sformatf("%s: %0d of %0d edges not on a rising edge of %s", activity_pkg::gate_names[i],
                       activity_pkg::gate_misaligned[i], activity_pkg::gate_edges[i], domain));
      if (activity_pkg::gate_unknown[i] != 0)
        fail($sformatf("%s: %0d unknown edges", activity_pkg::gate_names[i], activity_pkg::gate_unknown[i]));
    end
    foreach (activity_pkg::macro_names[i])
      if (activity_pkg::macro_unknown[i] != 0)
        fail($sformatf("%s: %0d cycles with an unknown enable or write", activity_pkg::macro_names[i],
                       activity_pkg::macro_unknown[i]));

    $display("activity: %0d cycles, %0d mismatches", cycle, errors);
    if (errors == 0)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL");
    $finish;
  end

`ifdef ACTIVITY_FAULT
  // Plant a fault for the fault target: the front correction memory enabled in every cycle
  initial begin
    wait (activity_pkg::checking);
    force dut.u_front_correction.u_sram.enable = 1'b1;
  end
`endif

  // Watchdog
  initial begin
    #5ms;
    $display("activity: watchdog at %0d cycles", cycle);
    $display("ACTIVITY FAIL");
    $finish;
  end

endmodule
