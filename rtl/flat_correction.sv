// Dark and flat correction

module flat_correction (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        clock_gate_test,
  input  logic        idle,
  input  logic        valid,
  input  logic        start,
  input  logic [11:0] data,
  output logic        valid_out,
  output logic        start_out,
  output logic [11:0] data_out,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [8:0]  mem_address,
  input  logic [63:0] mem_write_data,
  input  logic [63:0] mem_write_mask,
  output logic        mem_ack,
  output logic [63:0] mem_read_data
);

  // Pixel position in the line
  logic [10:0] pixel_count;
  logic [10:0] position;

  assign position = start ? 11'd0 : pixel_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_count <= '0;
    end else if (valid) begin
      pixel_count <= position + 11'd1;
    end
  end

  // Idle read phase
  logic [1:0] idle_phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_phase <= '0;
    end else begin
      idle_phase <= idle_phase + 2'd1;
    end
  end

  // Memory slot decisions
  // The first pixel of each group of four reads the word of the next group. The last group wraps to
  // word 0, which is the word that the next line starts with. While idle, word 0 is read every fourth
  // cycle so that it is in the word register whenever a line starts.
  logic       line_read;
  logic       idle_read;
  logic       pixel_read;
  logic       memory_access;
  logic [8:0] line_address;

  assign line_read     = valid && position[1:0] == 2'd0;
  assign idle_read     = idle && idle_phase == 2'd0 && !line_read;
  assign pixel_read    = line_read || idle_read;
  assign line_address  = position[10:2] + 9'd1;

  logic axi_pending;
  logic axi_access;

  assign axi_access    = mem_request && !mem_ack && !axi_pending && !pixel_read;
  assign memory_access = pixel_read || axi_access;

  // Memory input registers
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= memory_access;
      memory_write  <= axi_access && mem_write;
    end
  end

  always_ff @(posedge clk) begin
    if (line_read) begin
      memory_address <= line_address;
    end else if (idle_read) begin
      memory_address <= '0;
    end else begin
      memory_address <= mem_address;
    end
  end

  // Load the write word while a write is requested
  // The memory reads its data and mask pins only in a write cycle, so between writes the two
  // registers hold. The request and the write flag are flip-flops of the register file, which
  // keeps the enable short.
  logic write_clock;

  clock_gate u_write_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (mem_request && mem_write),
    .test_enable(clock_gate_test),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    memory_write_data <= mem_write_data;
    memory_write_mask <= mem_write_mask;
  end

  // Correction memory
  logic [63:0] memory_read_data;

  sram_512x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .write_mask(memory_write_mask),
    .read_data (memory_read_data)
  );

  // Access returns
  // A read decided in cycle n is in the capture register in cycle n + 3.
  logic [1:0] pixel_return;
  logic [2:0] axi_return;
  logic       axi_read_return;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_return    <= '0;
      axi_return      <= '0;
      axi_read_return <= 1'b0;
    end else begin
      pixel_return    <= {pixel_return[0], pixel_read};
      axi_return      <= {axi_return[1:0], axi_access};
      axi_read_return <= axi_return[1] && !mem_write;
    end
  end

  // Capture at the memory pins
  // The gate opens in the cycle in which an access returns at the pins. The captured word is read
  // only in the cycle after a read return, by the word register or the port read data, so it may
  // hold at other times.
  logic        capture_clock;
  logic [63:0] capture;

  clock_gate u_capture_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (pixel_return[1] || axi_return[1]),
    .test_enable(clock_gate_test),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= memory_read_data;
  end

  // Memory port handshake
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      axi_pending <= 1'b0;
    end else if (axi_access) begin
      axi_pending <= 1'b1;
    end else if (axi_return[2]) begin
      axi_pending <= 1'b0;
    end
  end

  // Acknowledge a taken write through a core reset
  // A core reset that comes after the memory has taken a write would otherwise clear the return and
  // leave the port to answer SLVERR for a write that took effect. The two flip-flops have no reset,
  // because the port's own request clears them once it has seen the acknowledge.
  logic write_taken;

  always_ff @(posedge clk) begin
    if (memory_write) begin
      write_taken <= 1'b1;
    end else if (!mem_request) begin
      write_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_return[2] || (write_taken && !reset_n)) begin
      mem_ack <= 1'b1;
    end else if (!mem_request) begin
      mem_ack <= 1'b0;
    end
  end

  // Read data for the memory port
  logic read_clock;

  // Keep the port read data closed in reset
  // A read acknowledged at the clk edge on which the core reset asserts is taken by the register file
  // up to one clk cycle later, so the word must not be reloaded by a gate opened by the reset.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_read_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (axi_read_return),
    .test_enable(clock_gate_test),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    mem_read_data <= capture;
  end

  // Word load enable
  logic word_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= pixel_return[1];
    end
  end

  // Coefficient word of the current group
  // The word also loads while the reset is low, when the gate is open. That is harmless, because
  // word 0 is read again before a line is taken after the reset.
  logic        word_clock;
  logic [63:0] word;

  clock_gate u_word_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (word_load),
    .test_enable(clock_gate_test),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= capture;
  end

  // Lane of the current pixel
  // The lane follows the count alone, and the count is 0 at every start that follows a complete line or
  // a reset. The first group of a line that starts in mid-line has no prefetched word 0 anyway. The
  // lane is held one-hot a cycle ahead, to keep the decode of the count off the subtraction path, and
  // the offset has a copy of its own.
  logic [1:0]  next_lane;
  logic [3:0]  offset_select;
  logic [3:0]  gain_select;
  logic [5:0]  offset;
  logic [9:0]  coefficient_gain;

  assign next_lane = valid ? position[1:0] + 2'd1 : pixel_count[1:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      offset_select <= 4'b0001;
      gain_select   <= 4'b0001;
    end else begin
      offset_select <= 4'b0001 << next_lane;
      gain_select   <= 4'b0001 << next_lane;
    end
  end

  always_comb begin
    offset           = '0;
    coefficient_gain = '0;
    for (int lane = 0; lane < 4; lane++) begin
      offset           = offset | (word[16*lane+10 +: 6] & {6{offset_select[lane]}});
      coefficient_gain = coefficient_gain | (word[16*lane +: 10] & {10{gain_select[lane]}});
    end
  end

  // Qualifier delay line
  // The line shifts only while its contents or inputs differ, because a shift of equal bits
  // changes nothing. The busy flag marks a line that is not uniform in the next cycle.
  logic [3:0] valid_line;
  logic [3:0] start_line;
  logic       qualifier_busy;
  logic       qualifier_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      qualifier_busy <= 1'b0;
    end else begin
      qualifier_busy <= |({valid_line[2:0], start_line[2:0]}
                          ^ {valid_line[1:0], valid, start_line[1:0], start});
    end
  end

  clock_gate u_qualifier_gate (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (qualifier_busy || (valid ^ valid_line[0]) || (start ^ start_line[0])),
    .test_enable(clock_gate_test),
    .gated_clk  (qualifier_clock)
  );

  always_ff @(posedge qualifier_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_line <= '0;
      start_line <= '0;
    end else begin
      valid_line <= {valid_line[2:0], valid};
      start_line <= {start_line[2:0], start};
    end
  end

  assign valid_out = valid_line[3];
  assign start_out = start_line[3];

  // Offset subtraction
  logic [12:0] difference;
  logic [11:0] level;
  logic [9:0]  gain;
  logic [9:0]  gain_copy;

  assign difference = {1'b0, data} - {7'd0, offset};

  always_ff @(posedge clk) begin
    level     <= difference[12] ? 12'd0 : difference[11:0];
    gain      <= coefficient_gain;
    gain_copy <= coefficient_gain;
  end

  // First multiply stage
  // The gain is split at bit 5 into partial products, and the low one again at level bit 6. The two
  // low halves are added in the next stage. Bits 4 to 0 of the lower half cannot carry into the
  // rounded result, so they are dropped. The upper half of the level multiplies with a copy of the
  // gain, because one gain register would drive the partial products of all twelve level bits.
  logic [10:0] low_upper;
  logic [10:0] low_lower;
  logic [11:0] high_rows [5];
  logic [16:0] product_low;
  logic [16:0] product_high;

  assign low_upper = level[11:6] * gain_copy[4:0];
  assign low_lower = level[5:0] * gain[4:0];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      high_rows[j] = {level[11:6] & {6{gain_copy[5+j]}}, level[5:0] & {6{gain[5+j]}}};
    end
  end

  always_ff @(posedge clk) begin
    product_low  <= {low_upper, low_lower[10:5]};
    product_high <= 17'(high_rows[0]) + (17'(high_rows[1]) << 1) + (17'(high_rows[2]) << 2)
                    + (17'(high_rows[3]) << 3) + (17'(high_rows[4]) << 4);
  end

  // Second multiply stage
  // The parts below result bit 0 are only passed on, and the last stage adds them.
  logic [11:0] upper_part;
  logic [5:0]  lower_part;
  logic [13:0] partial;
  logic [3:0]  round_high;
  logic [2:0]  round_upper;
  logic [3:0]  round_lower;

  assign upper_part = {product_low[16:6], 1'b0};
  assign lower_part = product_low[5:0];

  always_ff @(posedge clk) begin
    partial       <= {1'b0, product_high[16:4]} + {6'd0, upper_part[11:4]} + {12'd0, lower_part[5:4]};
    round_high    <= product_high[3:0];
    round_upper   <= upper_part[3:1];
    round_lower   <= lower_part[3:0];
  end

  // Round and saturate
  // The parts below result bit 0, with the rounding constant, only give a carry of 0 to 3.
  logic [5:0]  round_sum;
  logic [1:0]  round_carry;
  logic [13:0] rounded;

  assign round_sum   = {2'd0, round_high} + {2'd0, round_upper, 1'b0} + {2'd0, round_lower} + 6'd8;
  assign round_carry = round_sum[5:4];
  assign rounded     = partial + {12'd0, round_carry};

  always_ff @(posedge clk) begin
    data_out <= |rounded[13:12] ? 12'd4095 : rounded[11:0];
  end

endmodule
