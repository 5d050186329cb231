// Overlap stitcher

module stitcher (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clock_gate_test,

  // resampled or delayed line
  input  logic        valid,
  input  logic        start,
  input  logic [11:0] data,

  // stitched line at the port
  output logic        out_valid,
  output logic        out_start,
  output logic [11:0] out_data
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 19;

  // Count the input pixels
  // The ranges of the next position are decoded a cycle ahead to keep them off the subtract path.
  logic        line_start;
  logic        in_line;
  logic        pixel_valid;
  logic [10:0] next_position;
  logic [10:0] position;
  logic [10:0] following_position;
  logic        next_in_overlap;
  logic        next_in_store;
  logic        next_in_strip_b;
  logic        next_in_output;
  logic        next_is_first;

  assign line_start = valid & start;
  assign pixel_valid = valid & (start | in_line);
  assign position = line_start ? 11'd0 : next_position;
  assign following_position = position + 11'd1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      in_line <= 1'b0;
      next_position <= 11'd0;
      next_in_overlap <= 1'b0;
      next_in_store <= 1'b1;
      next_in_strip_b <= 1'b0;
      next_in_output <= 1'b0;
      next_is_first <= 1'b0;
    end else if (pixel_valid) begin
      in_line <= position != 11'd2047;
      next_position <= following_position;
      next_in_overlap <= following_position[10] & (following_position[9:6] == 4'd0);
      next_in_store <= ~following_position[10] | (following_position[9:6] == 4'd0);
      next_in_strip_b <= following_position[10] & (following_position[9:6] != 4'd0);
      next_in_output <= following_position[10:6] != 5'd0;
      next_is_first <= following_position == 11'd64;
    end

  // Delay strip A by 64 pixels
  // The 63 stages of the store are nine blocks of seven, and only the block that a shift writes moves,
  // behind its own gate. A block moves for seven shifts in turn, so its last stage gives out the pixels
  // in the order they came in. The pixel that the next shift gives out is copied into a register at
  // each shift, so the subtract reads a register and the block select stays off its path.
  localparam int BLOCKS = 9;
  localparam int STAGES = 7;

  logic              store_clock;
  logic              input_clock;
  logic              shift_enable;
  logic              input_enable;
  logic [11:0]       store_input;
  logic [BLOCKS-1:0] block;
  logic [BLOCKS-1:0] next_block;
  logic [2:0]        stage_count;
  logic              block_last;
  logic [11:0]       oldest_next;
  logic [11:0]       oldest_pixel;
  logic [BLOCKS-1:0][STAGES-1:0][11:0] store;

  // Shift in the cycle after each pixel of strip A and the overlap
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      shift_enable <= 1'b0;
    else
      shift_enable <= pixel_valid & (line_start | next_in_store);

  clock_gate u_store_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (shift_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (store_clock)
  );

  // Load the input register in every cycle that can precede a shift
  assign input_enable = valid & (start | next_in_store);

  clock_gate u_input_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (input_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock)
    store_input <= data;

  // Step the block after its seventh shift
  // The block select is one-hot, so each block gate takes its enable from one AND.
  assign block_last = stage_count == 3'(STAGES - 1);
  assign next_block = {block[BLOCKS-2:0], block[BLOCKS-1]};

  always_ff @(posedge store_clock or negedge reset_n)
    if (!reset_n) begin
      block <= BLOCKS'(1);
      stage_count <= 3'd0;
    end else begin
      block <= block_last ? next_block : block;
      stage_count <= block_last ? 3'd0 : stage_count + 3'd1;
    end

  // Shift the selected block
  for (genvar index = 0; index < BLOCKS; index++) begin : g_block
    logic block_clock;

    clock_gate u_block_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .enable      (shift_enable & block[index]),
      .test_enable (clock_gate_test),
      .gated_clk   (block_clock)
    );

    always_ff @(posedge block_clock) begin
      store[index][0] <= store_input;
      for (int stage = 1; stage < STAGES; stage++)
        store[index][stage] <= store[index][stage-1];
    end
  end

  // Copy the pixel that the next shift gives out
  // Within a block that is the stage before the last, which moves into the last stage now; after
  // the seventh shift it is the last stage of the next block.
  always_comb begin
    oldest_next = '0;
    for (int index = 0; index < BLOCKS; index++)
      if (block_last ? next_block[index] : block[index])
        oldest_next = oldest_next | store[index][block_last ? STAGES - 1 : STAGES - 2];
  end

  always_ff @(posedge store_clock)
    oldest_pixel <= oldest_next;

  // Choose the weight and base of the current pixel
  // Output pixel k = x - 64 takes A below 960 (weight 0), the cross-fade weight 2j + 1 in the
  // overlap, and B' above 1023 as the base with weight 0.
  logic        overlap;
  logic        strip_b;
  logic [6:0]  weight_next;
  logic [11:0] base_pixel;

  assign overlap = ~line_start & next_in_overlap;
  assign strip_b = ~line_start & next_in_strip_b;
  assign weight_next = overlap ? {next_position[5:0], 1'b1} : 7'd0;
  assign base_pixel = strip_b ? data : oldest_pixel;

  // Subtract the strip A pixel
  // The rows carry the difference with its sign bit inverted instead of a sign extension, and a
  // row of minus weight times 4096 makes up for it. That row is formed in the next stage, so offset
  // holds only the base pixel, to keep the line start off the subtract path.
  logic [12:0]      difference;
  logic [11:0]      offset;
  logic [6:0]       weight;
  logic             weight_copy;
  logic             stage_valid;
  logic             stage_start;
  logic             overlap_clock;
  logic             overlap_enable;
  logic             output_clock;
  logic             output_enable;

  // Gate the weight and difference outside the overlap
  // Outside the overlap the weight is zero and the difference is not read. A weight inside it is
  // odd, so its low bit keeps the gate open one cycle more to load the zero.
  assign overlap_enable = next_in_overlap | weight[0];

  clock_gate u_overlap_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (overlap_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (overlap_clock)
  );

  always_ff @(posedge overlap_clock) begin
    difference <= {1'b0, data} - {1'b0, oldest_pixel};
    weight <= weight_next;
    weight_copy <= weight_next[6];
  end

  // Gate the base, sum and carry outside the output pixels
  // Only an output pixel reads the sum and carry, and they read the base of the cycle before.
  assign output_enable = next_in_output | stage_valid;

  clock_gate u_output_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (output_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock)
    offset <= base_pixel;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
    end else begin
      stage_valid <= pixel_valid & ~line_start & next_in_output;
      stage_start <= pixel_valid & ~line_start & next_is_first;
    end

  // Form the weighted rows and compress them
  logic [WIDTH-1:0] rows [9];
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];
  logic [WIDTH-1:0] level4 [2];
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic             sum_valid;
  logic             sum_start;

  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                     input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] partial;
    logic [WIDTH-1:0] majority;
    partial = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], 1'b0, partial};
  endfunction

  always_comb begin
    for (int row = 0; row < 6; row++)
      rows[row] = weight[row] ? WIDTH'({~difference[12], difference[11:0]}) << row : '0;
    // Row 6 takes its upper bits from a copy of its weight bit, which would otherwise drive more
    // than the fanout limit.
    rows[6][18:12] = weight_copy ? {~difference[12], difference[11:6]} : '0;
    rows[6][11:0] = weight[6] ? {difference[5:0], 6'd0} : '0;
    // Negate the weight term as its inverse plus the one at bit 0 of the base row
    rows[7] = {offset, 7'b1000001};
    rows[8] = {~weight, 12'hfff};
    {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = carry_save(rows[6], rows[7], rows[8]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level2[3]);
  end

  always_ff @(posedge output_clock) begin
    sum <= level4[0];
    carry <= level4[1];
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
    end else begin
      sum_valid <= stage_valid;
      sum_start <= stage_start;
    end

  // Add and drive the port
  // The weights sum to 128, so the result never leaves 0 to 4095.
  logic [WIDTH-1:0] total;

  assign total = sum + carry;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= 12'd0;
    end else begin
      out_valid <= sum_valid;
      out_start <= sum_start;
      out_data <= sum_valid ? total[18:7] : 12'd0;
    end

endmodule
