// Back line delay

module line_delay (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        clock_gate_test,
  input  logic        idle,

  // live delays
  input  logic [7:0]  line_delay,
  input  logic [7:0]  front_delay,
  input  logic [7:0]  back_delay,

  // front timing reference and back line
  input  logic        front_valid,
  input  logic        front_start,
  input  logic        back_valid,
  input  logic        back_start,
  input  logic [11:0] back_data,

  // delayed back line
  output logic        valid_out,
  output logic        start_out,
  output logic [11:0] data_out,

  // resampler taps
  output logic [39:0] front_taps,
  output logic [39:0] back_taps,

  // tap memory port
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [4:0]  mem_address,
  input  logic [63:0] mem_write_data,
  input  logic [63:0] mem_write_mask,
  output logic        mem_ack,
  output logic [63:0] mem_read_data
);

  localparam int LAST_WORD = 409;
  localparam int WIDTH = 18;

  // Line starts
  logic front_line_start;
  logic back_line_start;

  assign front_line_start = front_valid & front_start;
  assign back_line_start = back_valid & back_start;

  // Detect the line start from the idle fall
  // The fall comes in line cycle 2, which leaves time to read the first words ahead of the front
  // stream. A start inside a line gives no fall, so that line is caught at its front start below.
  // One copy each for the interpolation settings, the read control, the two halves of the lane
  // rings and the source banks keeps every copy under 24 loads.
  logic       idle_previous;
  logic [4:0] line_begin;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      idle_previous <= 1'b0;
      line_begin <= 5'b00000;
    end else begin
      idle_previous <= idle;
      line_begin <= {5{idle_previous & ~idle}};
    end

  // Count front lines and track written banks
  logic [1:0] line_index;
  logic [1:0] write_bank;
  logic [3:0] bank_written;
  logic       writing;
  logic       write_intact;
  logic [8:0] write_word;
  logic       write_now;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      line_index <= 2'd0;
    else if (front_line_start)
      line_index <= line_index + 2'd1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      bank_written <= 4'b0000;
    else
      for (int bank = 0; bank < 4; bank++)
        if (front_line_start && 2'(bank) == line_index + 2'd1)
          bank_written[bank] <= 1'b0;
        else if (write_now && write_word == 9'(LAST_WORD) && 2'(bank) == write_bank && write_intact)
          bank_written[bank] <= 1'b1;

  // Split the line delay into whole lines and weight
  logic       whole_lines;
  logic [6:0] weight_next;

  assign whole_lines = line_delay[7];
  assign weight_next = line_delay[7] ? line_delay[6:0] : {1'b0, line_delay[5:0]};

  // Latch the delay and source banks at the line start
  logic [6:0] weight;
  logic [1:0] near_bank;
  logic [1:0] far_bank;
  logic [3:0] source_bank;
  logic [1:0] near_bank_control;
  logic [1:0] far_bank_control;
  logic       line_valid;
  logic       expected_start;
  logic       abort;
  logic [1:0] near_next;

  assign abort = front_line_start & ~expected_start;
  assign near_next = line_index - 2'(whole_lines);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      weight <= 7'd0;
      near_bank <= 2'd0;
      far_bank <= 2'd0;
    end else if (line_begin[0]) begin
      weight <= weight_next;
      near_bank <= line_index - 2'(whole_lines);
      far_bank <= line_index - 2'(whole_lines) - 2'd1;
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      source_bank <= 4'b0000;
    else if (line_begin[4])
      for (int bank = 0; bank < 4; bank++)
        source_bank[bank] <= 2'(bank) == near_next || 2'(bank) == near_next - 2'd1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      near_bank_control <= 2'd0;
      far_bank_control <= 2'd0;
    end else if (line_begin[1]) begin
      near_bank_control <= line_index - 2'(whole_lines);
      far_bank_control <= line_index - 2'(whole_lines) - 2'd1;
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      line_valid <= 1'b0;
    else if (line_begin[1])
      line_valid <= bank_written[line_index - 2'(whole_lines)] & bank_written[line_index - 2'(whole_lines) - 2'd1];
    else if (abort)
      line_valid <= 1'b0;

  // Step the lane ring
  // Lane 0 of a word enters the lane register in line cycle 11 + 5n, so the ring starts at lane 3 in
  // cycle 4. The read of a word is issued at lane 2, three cycles ahead. Each bank has its own copy.
  // The ring is read only while the line is read or held, so its clock stops in the blanking and the
  // next line start sets it again.
  logic [4:0] lane_control;
  logic [4:0] lane_bank [4];
  logic       ring_clock;
  logic       reading;
  logic       hold_valid;

  clock_gate u_ring_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (line_begin[2] | reading | hold_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock or negedge reset_n)
    if (!reset_n) begin
      lane_control <= 5'b00001;
      for (int bank = 0; bank < 4; bank++)
        lane_bank[bank] <= 5'b00001;
    end else begin
      lane_control <= line_begin[2] ? 5'b01000 : {lane_control[3:0], lane_control[4]};
      for (int bank = 0; bank < 4; bank++)
        lane_bank[bank] <= line_begin[2 + bank / 2] ? 5'b01000 : {lane_bank[bank][3:0], lane_bank[bank][4]};
    end

  // Issue one read slot every five cycles
  logic [8:0] read_word;
  logic       read_slot;

  assign read_slot = reading & lane_control[2];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reading <= 1'b0;
      read_word <= 9'd0;
    end else if (line_begin[1]) begin
      reading <= 1'b1;
      read_word <= 9'd0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (read_slot) begin
      read_word <= read_word + 9'd1;
      if (read_word == 9'(LAST_WORD))
        reading <= 1'b0;
    end

  // Follow each slot to the hold registers
  logic [3:1] slot_delay;
  logic [2:1] first_delay;
  logic [2:1] last_delay;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      slot_delay <= 3'b000;
      first_delay <= 2'b00;
      last_delay <= 2'b00;
    end else begin
      slot_delay <= {slot_delay[2:1], read_slot};
      first_delay <= {first_delay[1], read_slot & (read_word == 9'd0)};
      last_delay <= {last_delay[1], read_slot & (read_word == 9'(LAST_WORD))};
    end

  // Pack five back pixels a word
  // Each lane register takes the pixel of its own cycle of the write ring, and lane 0 also takes the
  // first pixel of a line. Lanes 3 and 4 of the last word take the two cycles after pixel 2047, as a
  // shift register running every cycle would. The ring stops between lines, so one lane keeps loading
  // there, which no write reads.
  logic [4:0][11:0] pack;
  logic [59:0] pack_word;
  logic [4:0]  pack_clock;
  logic [4:0]  pack_enable;
  logic [4:0]  write_lane;
  logic [5:0]  write_select;
  logic        write_pending;

  assign pack_enable = write_lane | {4'b0000, back_line_start};

  for (genvar lane = 0; lane < 5; lane++) begin : g_pack_lane
    clock_gate u_pack_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .enable      (pack_enable[lane]),
      .test_enable (clock_gate_test),
      .gated_clk   (pack_clock[lane])
    );

    always_ff @(posedge pack_clock[lane])
      pack[lane] <= back_data;

    assign pack_word[12*lane +: 12] = pack[lane];
  end

  // Mark a line that starts before the one before it is complete
  // Its first group of pixels was corrected with a word fetched for the interrupted line, so the
  // line is stored but never read as a source.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      write_intact <= 1'b1;
    else if (back_line_start)
      write_intact <= ~writing;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      writing <= 1'b0;
      write_lane <= 5'b00001;
      write_word <= 9'd0;
      write_bank <= 2'd0;
    end else if (back_line_start) begin
      writing <= 1'b1;
      write_lane <= 5'b00010;
      write_word <= 9'd0;
      write_bank <= line_index + 2'd1;
    end else if (writing) begin
      write_lane <= {write_lane[3:0], write_lane[4]};
      if (write_now) begin
        write_word <= write_word + 9'd1;
        if (write_word == 9'(LAST_WORD))
          writing <= 1'b0;
      end
    end

  // Write the word the cycle after its fifth pixel
  // The slot after lane 4 keeps writes off the read slots. The select has one copy for every ten
  // data and mask bits.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pending <= 1'b0;
      write_select <= 6'd0;
    end else begin
      write_pending <= writing & write_lane[4] & ~back_line_start;
      write_select <= {6{writing & write_lane[4] & ~back_line_start}};
    end

  assign write_now = write_pending;

  // Alternate tap refresh reads while idle
  logic refresh_turn;
  logic refresh_back;
  logic refresh_now;
  logic [3:1] front_tap_delay;
  logic [3:1] back_tap_delay;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      refresh_turn <= 1'b0;
      refresh_back <= 1'b0;
    end else begin
      refresh_turn <= ~refresh_turn;
      if (refresh_now)
        refresh_back <= ~refresh_back;
    end

  // Arbitrate the shared memory inputs
  // Pixel writes win over reads, reads over refresh and refresh over the memory port. A read and a
  // write never meet in normal lines, because reads fall on line cycles 3 mod 5 and writes on 0.
  logic read_now;
  logic axi_now;
  logic [3:1] axi_delay;

  assign read_now = read_slot & line_valid & ~write_now;
  assign refresh_now = idle & refresh_turn & ~write_now & ~read_slot;
  assign axi_now = mem_request & ~mem_ack & ~(|axi_delay) & ~write_now & ~read_now & ~refresh_now;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      front_tap_delay <= 3'b000;
      back_tap_delay <= 3'b000;
      axi_delay <= 3'b000;
    end else begin
      front_tap_delay <= {front_tap_delay[2:1], refresh_now & ~refresh_back};
      back_tap_delay <= {back_tap_delay[2:1], refresh_now & refresh_back};
      axi_delay <= {axi_delay[2:1], axi_now};
    end

  // Register the memory inputs
  logic [3:0]  bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;
  logic [4:0]  refresh_phase;

  assign refresh_phase = refresh_back ? back_delay[4:0] : front_delay[4:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bank_enable <= 4'b0000;
      bank_write <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++)
        bank_enable[bank] <= (write_now && 2'(bank) == write_bank)
                             || (read_now && (2'(bank) == near_bank_control || 2'(bank) == far_bank_control))
                             || (bank == 0 && (refresh_now || axi_now));
      bank_write <= write_now | (axi_now & mem_write);
    end

  always_ff @(posedge clk)
    if (write_now)
      bank_address <= write_word;
    else if (read_now)
      bank_address <= read_word;
    else if (refresh_now)
      bank_address <= {4'b1111, refresh_phase};
    else
      bank_address <= {4'b1111, mem_address};

  // Load the write word only for a write
  // The memory reads its data and mask inputs only in a write cycle, and every write follows a cycle
  // with a pixel write or a pending port write, so the clock runs only in those cycles.
  logic write_data_clock;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (write_select[0] | (mem_request & mem_write & ~mem_ack)),
    .test_enable (clock_gate_test),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    for (int slice = 0; slice < 6; slice++) begin
      bank_write_data[10*slice +: 10] <= write_select[slice] ? pack_word[10*slice +: 10] : mem_write_data[10*slice +: 10];
      bank_write_mask[10*slice +: 10] <= mem_write_mask[10*slice +: 10] | {10{write_select[slice]}};
    end
    bank_write_data[63:60] <= mem_write_data[63:60];
    bank_write_mask[63:60] <= mem_write_mask[63:60];
  end

  // Line banks
  logic [63:0] read_data [4];

  sram_512x64 u_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_data  (read_data[0])
  );

  sram_512x64 u_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_data  (read_data[1])
  );

  sram_512x64 u_bank2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_data  (read_data[2])
  );

  sram_512x64 u_bank3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_data  (read_data[3])
  );

  // Capture every bank at its pins
  // A bank output changes only after a read of that bank and holds through writes and idle cycles,
  // so each capture register is clocked only in the cycle after a read of its bank.
  logic [3:0]  bank_read;
  logic [3:0]  capture_clock;
  logic [3:0]  capture_top;
  logic [3:0][59:0] capture;
  logic [63:0] tap_capture;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      bank_read <= 4'b0000;
    else
      bank_read <= bank_enable & {4{~bank_write}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture_gate
    clock_gate u_capture_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .enable      (bank_read[bank]),
      .test_enable (clock_gate_test),
      .gated_clk   (capture_clock[bank])
    );
  end

  always_ff @(posedge capture_clock[0]) begin
    capture_top <= read_data[0][63:60];
    capture[0] <= read_data[0][59:0];
  end

  always_ff @(posedge capture_clock[1])
    capture[1] <= read_data[1][59:0];

  always_ff @(posedge capture_clock[2])
    capture[2] <= read_data[2][59:0];

  always_ff @(posedge capture_clock[3])
    capture[3] <= read_data[3][59:0];

  assign tap_capture = {capture_top, capture[0]};

  // Hold lanes 1 to 4 of bank 0
  // The memory port may read bank 0 in the free slots and change its capture register, while
  // banks 1 to 3 keep their words until the next pixel read.
  logic        hold_clock;
  logic [47:0] hold;

  clock_gate u_hold_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (slot_delay[3]),
    .test_enable (clock_gate_test),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock)
    hold <= capture[0][59:12];

  // Track the pixels of the lane stage
  logic hold_first;
  logic hold_last;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
    end else if (line_begin[1] || abort) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      hold_first <= slot_delay[2] & first_delay[2];
      if (slot_delay[2]) begin
        hold_valid <= 1'b1;
        hold_last <= last_delay[2];
      end else if (hold_last && lane_control[2]) begin
        hold_valid <= 1'b0;
        hold_last <= 1'b0;
      end
    end

  // Select the lane of every bank
  logic [11:0] lane_pixel [4];

  always_comb begin
    lane_pixel[0] = lane_bank[0][0] ? capture[0][11:0] : 12'd0;
    for (int lane = 1; lane < 5; lane++)
      if (lane_bank[0][lane])
        lane_pixel[0] = lane_pixel[0] | hold[12*(lane-1) +: 12];
    for (int bank = 1; bank < 4; bank++) begin
      lane_pixel[bank] = '0;
      for (int lane = 0; lane < 5; lane++)
        if (lane_bank[bank][lane])
          lane_pixel[bank] = lane_pixel[bank] | capture[bank][12*lane +: 12];
    end
  end

  // Register the lane of every bank
  // The captures of the four banks lie far apart, so each selected lane is registered before the
  // banks are chosen. Only the near and far banks of the line are registered, and only for held
  // pixels. The other two keep stale values that the bank selection never passes on.
  logic [3:0][11:0] bank_pixel;
  logic [3:0]  bank_pixel_clock;
  logic        lane_valid;
  logic        lane_first;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_pixel
    clock_gate u_bank_pixel_gate (
      .clk         (clk),
      .reset_n     (reset_n),
      .enable      (hold_valid & source_bank[bank]),
      .test_enable (clock_gate_test),
      .gated_clk   (bank_pixel_clock[bank])
    );

    always_ff @(posedge bank_pixel_clock[bank])
      bank_pixel[bank] <= lane_pixel[bank];
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane_valid <= hold_valid;
      lane_first <= hold_first;
    end

  // Select the source banks and subtract
  // The rows carry the difference with its sign bit inverted instead of a sign extension, and
  // the offset takes back weight times 4096 to make up for it.
  logic [11:0]      near_pixel;
  logic [11:0]      far_pixel;
  logic [12:0]      difference;
  logic [WIDTH-1:0] offset;
  logic             stage_valid;
  logic             stage_start;
  logic             difference_clock;

  assign near_pixel = bank_pixel[near_bank];
  assign far_pixel = bank_pixel[far_bank];

  // Clock the interpolation stages only for valid pixels
  // The delayed line is read by the stitcher only while it is valid, so the stages keep their last
  // pixel through the blanking.
  clock_gate u_difference_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (lane_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference <= {1'b0, far_pixel} - {1'b0, near_pixel};
    offset <= {near_pixel, 6'b100000} - {weight[5:0], 12'd0};
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
    end else begin
      stage_valid <= lane_valid;
      stage_start <= lane_first;
    end

  // Form the weighted rows and compress them
  logic [WIDTH-1:0] rows [8];
  logic [WIDTH-1:0] level1 [4];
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
    for (int row = 0; row < 7; row++)
      rows[row] = weight[row] ? WIDTH'({~difference[12], difference[11:0]}) << row : '0;
    rows[7] = offset;
    {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], rows[6], rows[7]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level2[3]);
  end

  logic sum_clock;

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (stage_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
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

  // Add and drive the delayed line
  // The weights are 0 to 64 and sum to 64, so the result never leaves 0 to 4095.
  logic [WIDTH-1:0] total;

  logic data_out_clock;

  assign total = sum + carry;

  clock_gate u_data_out_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (sum_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (data_out_clock)
  );

  always_ff @(posedge data_out_clock)
    data_out <= total[17:6];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      valid_out <= 1'b0;
      start_out <= 1'b0;
      expected_start <= 1'b0;
    end else begin
      valid_out <= sum_valid & line_valid & ~abort;
      start_out <= sum_start & line_valid & ~abort;
      expected_start <= sum_start;
    end

  // Load the taps of both phases
  logic front_tap_clock;
  logic back_tap_clock;
  logic read_data_clock;

  clock_gate u_front_tap_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (front_tap_delay[3]),
    .test_enable (clock_gate_test),
    .gated_clk   (front_tap_clock)
  );

  clock_gate u_back_tap_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (back_tap_delay[3]),
    .test_enable (clock_gate_test),
    .gated_clk   (back_tap_clock)
  );

  always_ff @(posedge front_tap_clock)
    for (int tap = 0; tap < 4; tap++)
      front_taps[10*tap +: 10] <= tap_capture[16*tap +: 10];

  always_ff @(posedge back_tap_clock)
    for (int tap = 0; tap < 4; tap++)
      back_taps[10*tap +: 10] <= tap_capture[16*tap +: 10];

  // Answer the memory port
  // Keep the port read data closed in reset
  // A read acknowledged at the clk edge on which the core reset asserts is taken by the register file
  // up to one clk cycle later, so the word must not be reloaded by a gate opened by the reset.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_read_data_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (axi_delay[3]),
    .test_enable (clock_gate_test),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock)
    mem_read_data <= tap_capture;

  // Acknowledge a taken write through a core reset
  // A core reset that comes after the memory has taken a write would otherwise clear the return and
  // leave the port to answer SLVERR for a write that took effect. The two flip-flops have no reset,
  // because the port's own request clears them once it has seen the acknowledge.
  logic write_taken;

  always_ff @(posedge clk)
    if (axi_delay[1] && bank_write)
      write_taken <= 1'b1;
    else if (!mem_request)
      write_taken <= 1'b0;

  always_ff @(posedge clk)
    if (axi_delay[3] || (write_taken && !reset_n))
      mem_ack <= 1'b1;
    else if (!mem_request)
      mem_ack <= 1'b0;

endmodule
