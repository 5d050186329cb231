// Scan shift check of the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  int          length [CHAINS];
  int          shift_cycles;
  int          longest = 0;
  int          errors = 0;
  logic        pattern [CHAINS][MAX_LENGTH * 2];

  rfe_top dut (
    .clk             (clk),
    .aclk            (aclk),
    .rst_n           (1'b1),
    .aresetn         (1'b1),
    .in_front_valid  (1'b0),
    .in_front_start  (1'b0),
    .in_front_data   (12'd0),
    .in_back_valid   (1'b0),
    .in_back_start   (1'b0),
    .in_back_data    (12'd0),
    .out_front_valid (),
    .out_front_start (),
    .out_front_data  (),
    .out_back_valid  (),
    .out_back_start  (),
    .out_back_data   (),
    .s_axi_awaddr    (14'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_bresp     (),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (14'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b1),
    .irq             (),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Both clock ports at the 40 ns shift period
  always #20 clk = ~clk;
  always #20 aclk = ~aclk;

  // Shift a random pattern through every chain and compare each output with its delayed input
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shift_cycles = 2 * longest + 8;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < shift_cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(0, 1);
    $display("scan shift: %0d cycles through %0d chains", shift_cycles, CHAINS);

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
          errors++;
          if (errors <= 8)
            $error("chain %0d: bit %0d out as %b, shifted in as %b", chain, cycle - length[chain],
                   scan_out[chain], pattern[chain][cycle - length[chain]]);
        end
      end
      @(posedge clk);
      #1;
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
