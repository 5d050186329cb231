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
    if ((core !== 1'bx && dut.reset_n !== core) || (axi !== 1'bx && dut.axi_reset_n !== axi)
        || (core_to_axi !== 1'bx && dut.core_reset_axi_n !== core_to_axi)) begin
      sync_errors++;
      $error("%s: synchronized resets %b %b %b, expected %b %b %b", label, dut.reset_n, dut.axi_reset_n,
             dut.core_reset_axi_n, core, axi, core_to_axi);
    end
  endtask

  // Read one level of a row: 0, 1, or - for not compared
  function automatic logic row_level(string row, int index);
    case (row[index])
      "0": return 1'b0;
      "1": return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  // Drive both reset ports and follow the three outputs, one clk edge at a time
  // Character i of each row holds the level just after clk edge i, where edge 0 is an aclk edge. The
  // ports take their level 1 ns after the edge and the outputs are compared 1 ns later. Rows of unequal
  // length fail, because a character beyond the end would be read as not compared.
  task automatic reset_step(string label, string rst_row, string aresetn_row, string core_row,
                            string axi_row, string core_to_axi_row);
    if (aresetn_row.len() != rst_row.len() || core_row.len() != rst_row.len() || axi_row.len() != rst_row.len()
        || core_to_axi_row.len() != rst_row.len()) begin
      sync_errors++;
      $error("%s: rows of unequal length", label);
      return;
    end
    @(posedge aclk);
    for (int index = 0; index < rst_row.len(); index++) begin
      if (index > 0)
        @(posedge clk);
      #1;
      rst_n = row_level(rst_row, index);
      aresetn = row_level(aresetn_row, index);
      #1;
      expect_resets(row_level(core_row, index), row_level(axi_row, index), row_level(core_to_axi_row, index),
                    $sformatf("%s, clk edge %0d", label, index));
    end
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

    // reset synchronizers in functional mode
    // The core reset asserts on the second clk edge and is released on the fifth, and the AXI reset
    // moves on the second aclk edge. The view of the core reset asserts with it, before any aclk edge,
    // and is released on the second aclk edge after it.
    checking = 1'b0;
    $display("reset check: both resets asserted");
    //                         edge 0123456
    reset_step("both asserted",    "0000000",      // rst_n
                                   "0000000",      // aresetn
                                   "1100000",      // reset_n
                                   "1111000",      // axi_reset_n
                                   "1100000");     // core_reset_axi_n
    $display("reset check: both resets released");
    //                         edge 01234567890
    reset_step("both released",    "11111111111",  // rst_n
                                   "11111111111",  // aresetn
                                   "00000111111",  // reset_n
                                   "00001111111",  // axi_reset_n
                                   "00000000111"); // core_reset_axi_n

    // rst_n pulse of one clk cycle, on each aclk phase
    // The core reset must last exactly four clk cycles. With the pulse on the aclk-low phase the view
    // asserts between aclk edges. On the other phase the core reset is released on an aclk edge, and the
    // bench raises aclk a delta after clk, so the view is not compared on the two cycles in which either
    // level can be seen.
    $display("reset check: rst_n pulse of one clk cycle, aclk low");
    //                         edge 0123456789012
    reset_step("pulse, aclk low",  "1011111111111",  // rst_n
                                   "1111111111111",  // aresetn
                                   "1110000111111",  // reset_n
                                   "1111111111111",  // axi_reset_n
                                   "1110000000111"); // core_reset_axi_n
    $display("reset check: rst_n pulse of one clk cycle, aclk high");
    //                         edge 0123456789012
    reset_step("pulse, aclk high", "0111111111111",  // rst_n
                                   "1111111111111",  // aresetn
                                   "1100001111111",  // reset_n
                                   "1111111111111",  // axi_reset_n
                                   "11000000--111"); // core_reset_axi_n

    // all three follow the ports in test_mode
    $display("reset check: bypassed in test_mode");
    test_mode = 1'b1;
    reset_step("test_mode asserted", "00", "00", "00", "00", "00");
    reset_step("test_mode released", "11", "11", "11", "11", "11");
    test_mode = 1'b0;
    $display("reset check: %0d mismatches", sync_errors);
    if (errors == 0 && sync_errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
