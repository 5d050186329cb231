diff --git a/rtl/axi_registers.sv b/rtl/axi_registers.sv
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -109,8 +109,8 @@
   localparam int BACK_PORT  = 1;
   localparam int TAP_PORT   = 2;
 
-  localparam logic [31:0] ID_VALUE    = 32'h52464501;
-  localparam logic [14:0] STATUS_BITS = 15'h7777;
+  localparam logic [31:0] ID_VALUE    = 32'h52464502;
+  localparam logic [14:0] STATUS_BITS = 15'h777F;
   localparam logic [8:0]  WINDOW_MIN  = 9'd64;
   localparam logic [8:0]  WINDOW_MAX  = 9'd256;
   localparam logic [2:0]  GAIN_MAX    = 3'd4;
diff --git a/rtl/line_timer.sv b/rtl/line_timer.sv
--- a/rtl/line_timer.sv
+++ b/rtl/line_timer.sv
@@ -8,7 +8,8 @@
   output logic line_start,
   output logic estimate_start,
   output logic commit,
-  output logic idle
+  output logic idle,
+  output logic start_early_toggle
 );
 
   localparam logic [2:0]  READY_CYCLE    = 3'd5;
@@ -66,5 +67,25 @@
       end
     end
   end
+
+  // Flag a start that comes before the commit point of the line before
+  // The toggle flips only on the rising edge of the early term, so flips are at least two cycles apart
+  // and the AXI clock sees each one at either phase. A start held high is one event.
+  logic start_early;
+  logic start_early_last;
+
+  assign start_early = line_start && !idle;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      start_early_last   <= 1'b0;
+      start_early_toggle <= 1'b0;
+    end else begin
+      start_early_last <= start_early;
+      if (start_early && !start_early_last) begin
+        start_early_toggle <= !start_early_toggle;
+      end
+    end
+  end
 
 endmodule
diff --git a/rtl/rfe_top.sv b/rtl/rfe_top.sv
--- a/rtl/rfe_top.sv
+++ b/rtl/rfe_top.sv
@@ -93,6 +93,7 @@
   logic estimate_start;
   logic commit;
   logic idle;
+  logic start_early_toggle;
   logic front_input_valid;
   logic front_input_start;
   logic [11:0] front_input_data;
@@ -108,7 +109,8 @@
     .line_start     (line_start),
     .estimate_start (estimate_start),
     .commit         (commit),
-    .idle           (idle)
+    .idle           (idle),
+    .start_early_toggle (start_early_toggle)
   );
 
   // Input registers
@@ -408,6 +410,7 @@
   logic [31:0] back_estimate;
   logic [31:0] line_estimate;
   logic [14:0] status_toggle;
+  logic [14:0] event_toggle;
 
   peak_servo #(
     .LAGS (LAGS)
@@ -446,6 +449,9 @@
     .status_toggle       (status_toggle)
   );
 
+  // Join the early-start event to the servo's events
+  assign event_toggle = {status_toggle[14:4], start_early_toggle, status_toggle[2:0]};
+
   // AXI registers
   axi_registers u_axi_registers (
     .aclk                 (aclk),
@@ -489,7 +495,7 @@
     .front_estimate       (front_estimate),
     .back_estimate        (back_estimate),
     .line_estimate        (line_estimate),
-    .status_toggle        (status_toggle),
+    .status_toggle        (event_toggle),
     .front_mem_request    (front_mem_request),
     .back_mem_request     (back_mem_request),
     .tap_mem_request      (tap_mem_request),
diff --git a/tb/rfe_model.sv b/tb/rfe_model.sv
--- a/tb/rfe_model.sv
+++ b/tb/rfe_model.sv
@@ -37,16 +37,17 @@ package rfe_model_pkg;
   localparam int ADDR_FRONT_CORRECTION = 'h1000;
   localparam int ADDR_BACK_CORRECTION = 'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5246_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5246_4502;
 
   // status bits
   localparam int ST_UPDATE = 0;
   localparam int ST_LOAD_DONE = 1;
   localparam int ST_LOAD_CLAMPED = 2;
+  localparam int ST_START_EARLY = 3;
   localparam int ST_END_LAG = 4;
   localparam int ST_REJECT = 5;
   localparam int ST_CLAMP = 6;
-  localparam logic [14:0] STATUS_MASK = 15'h7777;
+  localparam logic [14:0] STATUS_MASK = 15'h777F;
 
   // responses
   localparam logic [1:0] RESP_OKAY = 2'd0;
@@ -463,6 +464,11 @@ package rfe_model_pkg;
       early_start = 1;
     endfunction
 
+    // Report a front start that came before the commit point of the line before
+    function void flag_early_start();
+      status[ST_START_EARLY] = 1;
+    endfunction
+
     // Take the configuration at an accepted line start
     function void line_begin();
       line_number++;
diff --git a/tb/rfe_tb.sv b/tb/rfe_tb.sv
--- a/tb/rfe_tb.sv
+++ b/tb/rfe_tb.sv
@@ -339,22 +339,45 @@ module rfe_tb;
   longint window_close_cycle = -1;
   int commits = 0;
 
-  // Pixel at which the next line starts early, 0 for none
-  int cut_pixel = 0;
+  // Cycles from the next line's start to the start after it, 0 for the line period
+  // A gap shorter than a line cuts the line short at that pixel.
+  int start_gap = 0;
+
+  // Cycles for which the next line's start is held high, each of them a start of its own
+  int start_hold = 1;
+
+  // Accepted start before the current one since the core reset, and whether it was early
+  longint previous_start = -1;
+  bit previous_early = 0;
 
   // Whether the core takes a start in the cycle
   function automatic bit start_accepted(longint start);
     return rst_n === 1'b1 && start >= release_cycle + ACCEPT_CYCLES;
   endfunction
 
+  // Flag an accepted start that comes before the commit point of the start before
+  // An early start in the cycle after another early start is part of the same event.
+  function automatic void take_start(longint start);
+    bit early;
+
+    early = previous_start >= 0 && start - previous_start < COMMIT_CYCLE;
+    if (early && !(previous_early && start == previous_start + 1))
+      model.flag_early_start();
+    previous_start = start;
+    previous_early = early;
+  endfunction
+
   initial begin : driver
     line_t front_raw;
     line_t back_raw;
     longint start;
+    longint final_start;
     int resets_at_start;
     bit accepted;
+    bit final_accepted;
     burst_t burst;
-    int cut;
+    int gap;
+    int hold;
 
     forever begin
       if (!traffic || cycle < next_start) begin
@@ -362,6 +385,12 @@ module rfe_tb;
         continue;
       end
 
+      // take the shape of this line's starts
+      gap = start_gap > 0 ? start_gap : LINE_CYCLES;
+      hold = start_hold;
+      start_gap = 0;
+      start_hold = 1;
+
       // draw the line and let the model take it
       start = cycle;
       scene.render(0, real'(world_line), front_raw);
@@ -373,6 +402,7 @@ module rfe_tb;
         if (start - last_accepted == LINE_CYCLES)
           sustained_period = LINE_CYCLES;
         last_accepted = start;
+        take_start(start);
         model.line_begin();
         model.line_process(front_raw, back_raw);
         burst.start = start + OUTPUT_OFFSET;
@@ -387,18 +417,30 @@ module rfe_tb;
         accepted_lines++;
       end
 
+      // skip the outputs around a held start or a start sooner than a line period without a cut
+      // Both lines and the back lines that read them from the store are not defined.
+      if (hold > 1 || (gap >= LINE_PIXELS && gap < LINE_CYCLES))
+        dont_care_until = start + gap + 4 * LINE_CYCLES;
+
       // send the pixels, up to a cut if one is asked for
-      cut = 0;
-      for (int x = 0; x < LINE_PIXELS; x++) begin
-        if (cut_pixel > 0 && x == cut_pixel) begin
-          cut = x;
-          cut_pixel = 0;
-          break;
+      // Each further cycle of a held start begins a line and cuts the one before after a pixel.
+      final_start = start;
+      final_accepted = accepted;
+      for (int x = 0; x < LINE_PIXELS && x < gap; x++) begin
+        if (x > 0 && x < hold && start_accepted(cycle)) begin
+          if (final_accepted)
+            model.line_cut();
+          last_accepted = cycle;
+          take_start(cycle);
+          model.line_begin();
+          accepted_lines++;
+          final_start = cycle;
+          final_accepted = 1;
         end
         in_front_valid = 1;
         in_back_valid = 1;
-        in_front_start = x == 0;
-        in_back_start = x == 0;
+        in_front_start = x < hold;
+        in_back_start = x < hold;
         in_front_data = 12'(front_raw[x]);
         in_back_data = 12'(back_raw[x]);
         @(negedge clk);
@@ -407,27 +449,31 @@ module rfe_tb;
       // start the next line in this cycle
       // Neither the cut line nor the early one counts as written, so the back lines that read either
       // are not sent. The outputs of both lines are not defined.
-      if (cut > 0) begin
-        if (accepted)
+      if (gap < LINE_PIXELS) begin
+        if (final_accepted)
           model.line_cut();
-        dont_care_until = start + cut + OUTPUT_OFFSET + OUT_PIXELS;
-        next_start = start + cut;
+        dont_care_until = start + gap + OUTPUT_OFFSET + OUT_PIXELS;
+        next_start = start + gap;
         continue;
       end
       in_front_valid = 0;
       in_back_valid = 0;
       in_front_data = 0;
       in_back_data = 0;
-      next_start = start + LINE_CYCLES;
+      next_start = start + gap;
 
-      // commit point
-      if (accepted) begin
-        while (cycle < start + COMMIT_CYCLE)
+      // commit point, unless a core reset or the next start comes first
+      if (final_accepted) begin
+        while (cycle < final_start + COMMIT_CYCLE && cycle < next_start && reset_count == resets_at_start)
           @(negedge clk);
-        if (reset_count == resets_at_start && rst_n === 1'b1) begin
+        if (cycle == final_start + COMMIT_CYCLE && reset_count == resets_at_start && rst_n === 1'b1) begin
           model.commit_point();
           commits++;
         end
+
+        // a line that the next start cuts short counts as not written
+        if (next_start - final_start < LINE_CYCLES)
+          model.line_cut();
       end
     end
   end
@@ -608,6 +654,7 @@ module rfe_tb;
   task automatic core_reset_release();
     rst_n = 1;
     release_cycle = cycle;
+    previous_start = -1;
     model.core_reset_release();
   endtask
 
@@ -639,9 +686,7 @@ module rfe_tb;
     reg_write(ADDR_INIT_BACK_DELAY, 32'(back_delay));
     reg_write(ADDR_INIT_LINE_DELAY, 32'(line_delay));
     reg_write(ADDR_IRQ_ENABLE, 32'h1);
-    rst_n = 1;
-    release_cycle = cycle;
-    model.core_reset_release();
+    core_reset_release();
     wait_cycles(8);
 
     // tables
@@ -688,6 +733,13 @@ module rfe_tb;
       reg_write(ADDR_STATUS, 32'(model.status));
   endtask
 
+  // Compare STATUS under a mask and irq with the model
+  task automatic check_status(string label, logic [31:0] mask);
+    reg_check(ADDR_STATUS, mask, label);
+    if (irq !== model.irq())
+      fail($sformatf("%s: irq %b, expected %b", label, irq, model.irq()));
+  endtask
+
   // Run windows with a check in the line after each commit
   task automatic run_windows(int count, string label);
     int closed;
@@ -848,6 +900,12 @@ module rfe_tb;
       void'(model.axi_write(ADDR_TAPS + 8 * 31 + 4, word[63:32] ^ 32'h8000_0000, 4'hF));
     else if (resp !== RESP_SLVERR)
       fail($sformatf("write after core reset: response %0d", resp));
+
+    // STATUS keeps its events over the core reset, which sets none
+    axi_read_raw(ADDR_STATUS, data, resp);
+    void'(model.axi_read(ADDR_STATUS, expected));
+    if (resp !== RESP_OKAY || data[14:0] !== expected[14:0])
+      fail($sformatf("STATUS after core reset: 0x%08h, response %0d, expected 0x%08h", data, resp, expected));
     axi_unlock();
   endtask
 
@@ -902,6 +960,25 @@ module rfe_tb;
       check_state($sformatf("after reset, offset %0d", offset));
     end
 
+    // a start held for two cycles as the first after release, its first cycle ignored or taken
+    for (int offset = ACCEPT_CYCLES - 1; offset <= ACCEPT_CYCLES; offset++) begin
+      string label;
+
+      wait_line_cycle(1234);
+      core_reset_assert();
+      while (cycle - last_accepted < 2100)
+        @(negedge clk);
+      core_reset_release();
+      next_start = release_cycle + offset;
+      start_hold = 2;
+      wait_lines(1);
+      label = $sformatf("STATUS after a two-cycle start %0d cycles after release", offset);
+      $display("[%0d] core reset, start held for two cycles from %0d cycles after release", cycle, offset);
+      wait_cycles(16);
+      check_status(label, '1);
+      reg_write(ADDR_STATUS, 32'h8);
+    end
+
     // the first line uses the reloaded delay's taps and the current correction word 0
     $display("[%0d] core reset with the live delays away from the initial delays", cycle);
     wait_line_cycle(300);
@@ -1082,6 +1159,33 @@ module rfe_tb;
     wait_line_cycle(300);
     check_state("after AXI reset");
     check_tables("after AXI reset");
+
+    // AXI reset in the line after an early start, which sets STATUS[3] and irq
+    $display("[%0d] AXI reset with START_EARLY set", cycle);
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    wait_line_cycle(300);
+    start_gap = 1000;
+    wait_lines(2);
+    wait_cycles(16);
+    check_status("STATUS[3] after an early start", 32'h8);
+    if (irq !== 1'b1)
+      fail("irq low with START_EARLY set and enabled");
+    wait_line_cycle(600);
+    aresetn = 0;
+    model.axi_reset();
+    wait_cycles(20);
+    aresetn = 1;
+    last_kind_write = 1;
+
+    // access in the first cycle after the reset ends
+    reg_check(ADDR_STATUS, '1, "STATUS after AXI reset");
+    reg_check(ADDR_ID, '1, "ID after AXI reset");
+    reg_check(ADDR_IRQ_ENABLE, '1, "IRQ_ENABLE after AXI reset");
+    if (irq !== 1'b0)
+      fail("irq high after AXI reset");
+    wait_lines(1);
+    wait_cycles(16);
+    check_status("STATUS[3] after the next start", 32'h8);
     stop_traffic();
   endtask
 
@@ -1333,9 +1437,61 @@ module rfe_tb;
       fail("irq high with only a cleared bit enabled");
     reg_write(ADDR_STATUS, 32'h4);
     check_state("ordering end");
+
+    // ID, the first word of each memory and an unmapped address
+    reg_check(ADDR_ID, '1, "ID");
+    reg_check(ADDR_TAPS, '1, "TAPS word 0");
+    reg_check(ADDR_FRONT_CORRECTION, '1, "FRONT_CORRECTION word 0");
+    reg_check(ADDR_BACK_CORRECTION, '1, "BACK_CORRECTION word 0");
+    reg_check(14'h3000, '1, "unmapped");
+    early_starts();
     stop_traffic();
   endtask
 
+  // Starts before the commit point of the line before and at it
+  // Windows do not close in this run, which leaves all STATUS bits predictable.
+  task automatic early_starts();
+    int gaps[] = '{1000, 2000, COMMIT_CYCLE - 1, COMMIT_CYCLE};
+
+    wait_line_cycle(300);
+    reg_write(ADDR_STATUS, 32'h7FFF);
+    reg_write(ADDR_IRQ_ENABLE, 32'h7FF7);
+    foreach (gaps[i]) begin
+      string label;
+
+      // start the line after next gaps[i] cycles after the next line
+      wait_line_cycle(300);
+      check_status("STATUS a line after the last start", '1);
+      start_gap = gaps[i];
+      wait_lines(2);
+      label = $sformatf("STATUS after a start %0d cycles after the one before", gaps[i]);
+      $display("[%0d] start %0d cycles after the one before", cycle, gaps[i]);
+      wait_cycles(16);
+      check_status(label, '1);
+
+      // check that only a 1 in bit 3 clears it, and irq with and without IRQ_ENABLE[3]
+      if (i == 0) begin
+        reg_write(ADDR_STATUS, 32'h7FF7);
+        reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
+        reg_write(ADDR_STATUS, 32'h8, 4'b1110);
+        check_status("STATUS after writes that leave bit 3", '1);
+        reg_write(ADDR_IRQ_ENABLE, 32'h8);
+        reg_check(ADDR_IRQ_ENABLE, '1, "IRQ_ENABLE");
+        check_status("STATUS with IRQ_ENABLE[3] set", '1);
+        if (irq !== 1'b1)
+          fail("irq low with START_EARLY set and enabled");
+      end
+
+      // clear the bit, which stays clear up to the next start
+      reg_write(ADDR_STATUS, 32'h8);
+      check_status("STATUS[3] cleared", '1);
+      wait_line_cycle(2300);
+      check_status("STATUS before the next start", '1);
+    end
+    wait_line_cycle(300);
+    check_status("STATUS a line after the last start", '1);
+  endtask
+
   // Scene whose front strip-B delay and line delay lie above their ranges
   localparam real HIGH_FRONT_DELTA = 4.5;
   localparam real HIGH_LINE_LAG = 3.4;
@@ -1415,11 +1571,12 @@ module rfe_tb;
     check_state("upper clamps");
 
     // the last line of the next window gives way to an early start, and nothing is committed
-    while (!(model.window_open && model.line_number == model.window_start + model.window_length - 1))
+    while (!(model.window_open && model.line_number == model.window_start + model.window_length - 2))
       @(negedge clk);
-    cut_line = model.line_number;
+    cut_line = model.line_number + 1;
+    start_gap = 1500;
+    wait_lines(1);
     $display("[%0d] last line of a %0d-line window cut short at pixel 1500", cycle, model.window_length);
-    cut_pixel = 1500;
     wait_lines(1);
     wait_commit();
     wait_line_cycle(300);
@@ -1455,9 +1612,69 @@ module rfe_tb;
                        back_sent[line], back_matched[line], pixels));
     end
     $display("[%0d] back lines %0d to %0d not sent, line %0d sent", cycle, first, last, last + 1);
+    held_starts();
     stop_traffic();
   endtask
 
+  // Start pulses of two and three cycles at both aclk phases, then a start tied to valid for a line
+  // The model does not follow the windows after the cut-short line, and only STATUS[3] is compared.
+  task automatic held_starts();
+    longint tied_start;
+
+    reg_write(ADDR_CONTROL, 0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    reg_write(ADDR_STATUS, 32'h7FFF);
+    for (int hold = 2; hold <= 3; hold++)
+      for (int phase = 0; phase < 2; phase++) begin
+        string label;
+        string edge_name;
+
+        // move the start of the line after next by one cycle when it falls on the other aclk phase
+        // A start set up at an even cycle is sampled on the clk edge that raises aclk.
+        wait_line_cycle(300);
+        check_status("STATUS[3] a line after the last start", 32'h8);
+        if ((last_accepted % 2 == 0) != (phase == 0))
+          start_gap = LINE_CYCLES + 1;
+        wait_lines(1);
+        start_hold = hold;
+        wait_lines(1);
+        edge_name = phase == 0 ? "rising" : "falling";
+        label = $sformatf("start held for %0d cycles from a clk edge with aclk %s", hold, edge_name);
+        $display("[%0d] %s", cycle, label);
+        if ((input_starts[$] % 2 == 0) != (phase == 0))
+          fail($sformatf("%s: start in cycle %0d", label, input_starts[$]));
+        wait_cycles(16);
+        check_status($sformatf("STATUS[3] after a %s", label), 32'h8);
+        reg_write(ADDR_STATUS, 32'h8);
+        check_status("STATUS[3] cleared", 32'h8);
+        wait_cycles(2000);
+        check_status("STATUS[3] before the next start", 32'h8);
+      end
+
+    // tie the start to valid for a line, and start the next line a line period after its last start
+    wait_line_cycle(300);
+    check_status("STATUS[3] a line after the last start", 32'h8);
+    start_hold = LINE_PIXELS;
+    start_gap = LINE_PIXELS - 1 + LINE_CYCLES;
+    wait_lines(1);
+    tied_start = input_starts[$];
+    $display("[%0d] start tied to valid for %0d cycles", cycle, LINE_PIXELS);
+    wait_cycles(16);
+    check_status("STATUS[3] after a start tied to valid", 32'h8);
+    reg_write(ADDR_STATUS, 32'h8);
+    for (int check = 0; check < 4; check++) begin
+      check_status("STATUS[3] while the start is held", 32'h8);
+      wait_cycles(400);
+    end
+    while (cycle < tied_start + LINE_PIXELS - 1 + LINE_CYCLES + 300)
+      @(negedge clk);
+    check_status("STATUS[3] after the line that follows", 32'h8);
+
+    // compare the outputs of the lines after them
+    wait_lines(6);
+    $display("[%0d] outputs compared again", cycle);
+  endtask
+
   // Correct line delay with products entering the view during the window
   task automatic test_silhouette();
 
