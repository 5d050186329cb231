// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n;
  logic        aresetn;
  logic        in_front_valid;
  logic        in_front_start;
  logic [11:0] in_front_data;
  logic        in_back_valid;
  logic        in_back_start;
  logic [11:0] in_back_data;
  logic        out_front_valid;
  logic        out_front_start;
  logic [11:0] out_front_data;
  logic        out_back_valid;
  logic        out_back_start;
  logic [11:0] out_back_data;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;
  int          errors = 0;
  int          checked = 0;
  bit          checking = 1'b0;
  int          sync_errors = 0;

  rfe_top dut (.*);

  // Clocks: aclk rises with every other clk edge
  always #4.1665 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // Inputs held at known values; pixel data and AXI inputs unknown where they are not qualified
  // The plusarg no_reset leaves both resets inactive from the start, to see the check fail.
  initial begin
    rst_n          = $test$plusargs("no_reset");
    aresetn        = $test$plusargs("no_reset");
    in_front_valid = 1'b0;
    in_front_start = 1'b0;
    in_front_data  = 'x;
    in_back_valid  = 1'b0;
    in_back_start  = 1'b0;
    in_back_data   = 'x;
    s_axi_awaddr   = 'x;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = 'x;
    s_axi_wstrb    = 'x;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b1;
    s_axi_araddr   = 'x;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b1;
    scan_in        = 'x;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
  end

  // Check every control output after reset
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({out_front_valid, out_front_start, out_back_valid, out_back_start,
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                      irq, scan_out})) begin
        errors++;
        if (errors <= 5)
          $error("unknown control output at %0t ns", $time);
      end
    end
  end

  // Compare the three synchronizer outputs with their expected levels, x where either level is right
  task automatic expect_resets(logic core, logic axi, logic core_to_axi, string label);
    if (dut.reset_n !== core || dut.axi_reset_n !== axi
        || (core_to_axi !== 1'bx && dut.core_reset_axi_n !== core_to_axi)) begin
      sync_errors++;
      $error("%s: synchronized resets %b %b %b, expected %b %b %b", label, dut.reset_n, dut.axi_reset_n,
             dut.core_reset_axi_n, core, axi, core_to_axi);
    end
  endtask

  // Change both resets just after an aclk edge, then follow them edge by edge
  // In functional mode each output moves on the second edge of its own clock; in test_mode all three
  // follow the ports before any edge. The core reset reaches the AXI domain on an edge that both clocks
  // share, and this bench raises aclk a delta after clk, so that copy is not compared on its second edge.
  task automatic reset_step(logic level, bit bypass);
    logic old;

    old = ~level;
    @(posedge aclk);
    #1;
    rst_n = level;
    aresetn = level;
    #1;
    if (bypass) begin
      expect_resets(level, level, level, "test_mode, before any edge");
      @(posedge clk);
      #1;
      expect_resets(level, level, level, "test_mode, after one clk edge");
      return;
    end
    expect_resets(old, old, old, "before any edge");
    @(posedge clk);
    #1;
    expect_resets(old, old, old, "after one clk edge");
    @(posedge clk);
    #1;
    expect_resets(level, old, old, "after two clk edges and one aclk edge");
    @(posedge clk);
    @(posedge clk);
    #1;
    expect_resets(level, level, 1'bx, "after two aclk edges");
    repeat (4) @(posedge clk);
    #1;
    expect_resets(level, level, level, "after four aclk edges");
  endtask

  // Reset, release, then run two idle lines and one line of unknown pixels
  initial begin
    $display("four-state check: resets asserted");
    repeat (8) @(posedge aclk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (3) @(posedge aclk);
    checking = 1'b1;
    $display("four-state check: resets released, checking control outputs");
    repeat (4800) @(posedge clk);
    @(posedge clk);
    in_front_valid <= 1'b1;
    in_front_start <= 1'b1;
    in_back_valid  <= 1'b1;
    in_back_start  <= 1'b1;
    @(posedge clk);
    in_front_start <= 1'b0;
    in_back_start  <= 1'b0;
    repeat (2047) @(posedge clk);
    in_front_valid <= 1'b0;
    in_back_valid  <= 1'b0;
    repeat (2400) @(posedge clk);
    $display("four-state check: %0d cycles checked, %0d with an unknown control output", checked, errors);

    // reset synchronizers in functional mode and bypassed in test_mode
    checking = 1'b0;
    $display("reset check: synchronized in functional mode");
    reset_step(1'b0, 1'b0);
    reset_step(1'b1, 1'b0);
    $display("reset check: bypassed in test_mode");
    test_mode = 1'b1;
    reset_step(1'b0, 1'b1);
    reset_step(1'b1, 1'b1);
    test_mode = 1'b0;
    $display("reset check: %0d mismatches", sync_errors);
    if (errors == 0 && sync_errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
