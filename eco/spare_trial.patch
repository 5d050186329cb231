diff --git a/rtl/peak_servo.sv b/rtl/peak_servo.sv
--- a/rtl/peak_servo.sv
+++ b/rtl/peak_servo.sv
@@ -209,6 +209,20 @@ module peak_servo #(
     end
   end
 
+  // Flag a load command until the next discard of the window
+  // The discard that a load itself causes comes with its acknowledge, so the set wins.
+  logic load_flag;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      load_flag <= 1'b0;
+    end else if (load_ack) begin
+      load_flag <= 1'b1;
+    end else if (front_clear[4]) begin
+      load_flag <= 1'b0;
+    end
+  end
+
   // Sequencer state
   phase_t phase;
   logic [1:0] source;
diff --git a/tb/load_flag_tb.sv b/tb/load_flag_tb.sv
new file mode 100644
--- /dev/null
+++ b/tb/load_flag_tb.sv
@@ -0,0 +1,202 @@
+// Load flag check
+
+`timescale 1ns/1ps
+
+module load_flag_tb;
+
+  localparam int LINE_CYCLES = 2400;
+  localparam int PIXELS = 2048;
+  localparam int CHECK_CYCLE = 1000;
+  localparam int LINE_LIMIT = 90;
+  localparam logic [13:0] STATUS = 14'h008;
+  localparam logic [13:0] LOAD = 14'h030;
+
+  logic        clk = 1'b0;
+  logic        aclk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        aresetn = 1'b0;
+  logic        in_front_valid = 1'b0;
+  logic        in_front_start = 1'b0;
+  logic [11:0] in_front_data = '0;
+  logic        in_back_valid = 1'b0;
+  logic        in_back_start = 1'b0;
+  logic [11:0] in_back_data = '0;
+  logic        out_front_valid;
+  logic        out_front_start;
+  logic [11:0] out_front_data;
+  logic        out_back_valid;
+  logic        out_back_start;
+  logic [11:0] out_back_data;
+  logic [13:0] s_axi_awaddr = '0;
+  logic        s_axi_awvalid = 1'b0;
+  logic        s_axi_awready;
+  logic [31:0] s_axi_wdata = '0;
+  logic [3:0]  s_axi_wstrb = '0;
+  logic        s_axi_wvalid = 1'b0;
+  logic        s_axi_wready;
+  logic [1:0]  s_axi_bresp;
+  logic        s_axi_bvalid;
+  logic        s_axi_bready = 1'b1;
+  logic [13:0] s_axi_araddr = '0;
+  logic        s_axi_arvalid = 1'b0;
+  logic        s_axi_arready;
+  logic [31:0] s_axi_rdata;
+  logic [1:0]  s_axi_rresp;
+  logic        s_axi_rvalid;
+  logic        s_axi_rready = 1'b1;
+  logic        irq;
+  logic [7:0]  scan_in = '0;
+  logic [7:0]  scan_out;
+  logic        scan_en = 1'b0;
+  logic        test_mode = 1'b0;
+
+  rfe_top dut (.*);
+
+  // Flag register in the RTL or in its spare flip-flop in the netlist
+  logic flag;
+`ifdef NETLIST
+  assign flag = dut.spare_open39_sdfrbp_0.Q;
+`else
+  assign flag = dut.u_peak_servo.load_flag;
+`endif
+
+  // Clocks: aclk rises with every other clk edge
+  always #3.472 clk = ~clk;
+  always @(posedge clk) aclk <= ~aclk;
+
+  int errors = 0;
+
+  task automatic fail(string message);
+    errors++;
+    $display("LOAD FLAG MISMATCH: %s", message);
+  endtask
+
+  // AXI4-Lite master, inputs changed at falling clk edges
+  task automatic to_early();
+    do
+      @(negedge clk);
+    while (aclk !== 1'b1);
+  endtask
+
+  task automatic to_late();
+    do
+      @(negedge clk);
+    while (aclk !== 1'b0);
+  endtask
+
+  task automatic axi_write(logic [13:0] address, logic [31:0] data);
+    to_early();
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    do
+      to_late();
+    while (!(s_axi_awready && s_axi_wready));
+    to_early();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    do
+      to_late();
+    while (!s_axi_bvalid);
+    if (s_axi_bresp !== 2'b00)
+      fail($sformatf("write 0x%03h answered %0d", address, s_axi_bresp));
+  endtask
+
+  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
+    to_early();
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    do
+      to_late();
+    while (!s_axi_arready);
+    to_early();
+    s_axi_arvalid = 1'b0;
+    do
+      to_late();
+    while (!s_axi_rvalid);
+    data = s_axi_rdata;
+    if (s_axi_rresp !== 2'b00)
+      fail($sformatf("read 0x%03h answered %0d", address, s_axi_rresp));
+  endtask
+
+  // Line driver: both sides, one line every 2,400 cycles, a check event in the middle of each
+  bit   lines_on = 1'b0;
+  int   lines_sent = 0;
+  event check_point;
+
+  initial begin
+    @(negedge clk);
+    forever begin
+      while (!lines_on)
+        @(negedge clk);
+      for (int c = 0; c < LINE_CYCLES; c++) begin
+        in_front_valid = c < PIXELS;
+        in_back_valid = c < PIXELS;
+        in_front_start = c == 0;
+        in_back_start = c == 0;
+        if (c == 0)
+          lines_sent++;
+        if (c == CHECK_CYCLE)
+          -> check_point;
+        @(negedge clk);
+      end
+    end
+  end
+
+  // Load once, then follow the flag line by line until the first window update
+  // The flag must rise with LOAD_DONE and fall with the next UPDATE, as STATUS shows them in the middle of
+  // a line, far from the commit point.
+  initial begin
+    logic [31:0] status;
+    bit loaded;
+    bit updated;
+    int flag_lines;
+    int after_update;
+
+    loaded = 1'b0;
+    updated = 1'b0;
+    flag_lines = 0;
+    after_update = 0;
+    repeat (8) @(posedge aclk);
+    rst_n = 1'b1;
+    aresetn = 1'b1;
+    repeat (16) @(posedge aclk);
+    lines_on = 1'b1;
+    $display("load flag: resets released, lines running");
+    while (after_update < 2 && lines_sent < LINE_LIMIT) begin
+      @(check_point);
+      axi_read(STATUS, status);
+      if (status[1] === 1'b1)
+        loaded = 1'b1;
+      if (loaded && status[0] === 1'b1)
+        updated = 1'b1;
+      if (flag !== (loaded && !updated))
+        fail($sformatf("line %0d: flag %b with LOAD_DONE %b and UPDATE %b", lines_sent, flag, status[1], status[0]));
+      if (flag === 1'b1)
+        flag_lines++;
+      if (updated)
+        after_update++;
+      if (lines_sent == 2) begin
+        axi_write(LOAD, 32'd1);
+        $display("load flag: load command written in line %0d", lines_sent);
+      end
+      if (lines_sent % 10 == 0 || status[1:0] !== 2'b00)
+        $display("load flag: line %0d, STATUS[1:0] %b, flag %b", lines_sent, status[1:0], flag);
+      if (status[1:0] !== 2'b00)
+        axi_write(STATUS, {30'd0, status[1:0]});
+    end
+    if (!updated)
+      fail($sformatf("no UPDATE in %0d lines", lines_sent));
+    if (flag_lines == 0)
+      fail("the flag never rose");
+    $display("load flag: %0d lines, flag high in %0d, %0d mismatches", lines_sent, flag_lines, errors);
+    if (errors == 0)
+      $display("LOAD FLAG PASS");
+    else
+      $display("LOAD FLAG FAIL");
+    $finish;
+  end
+
+endmodule
