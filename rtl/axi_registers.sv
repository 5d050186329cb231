// AXI4-Lite registers

module axi_registers (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        clock_gate_test,

  // AXI4-Lite slave
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // configuration
  output logic [2:0]  servo_enable,
  output logic [8:0]  window_lines,
  output logic [2:0]  front_gain,
  output logic [2:0]  back_gain,
  output logic [2:0]  line_gain,
  output logic [29:0] overlap_min_peak,
  output logic [29:0] silhouette_min_peak,
  output logic [11:0] threshold,
  output logic [7:0]  init_front,
  output logic [7:0]  init_back,
  output logic [7:0]  init_line,

  // load command
  output logic        load_request,
  input  logic        load_ack,

  // core state
  input  logic [11:0] front_integrator,
  input  logic [11:0] back_integrator,
  input  logic [11:0] line_integrator,
  input  logic [31:0] front_estimate,
  input  logic [31:0] back_estimate,
  input  logic [31:0] line_estimate,
  input  logic [14:0] status_toggle,

  // memory ports
  output logic        front_mem_request,
  output logic        back_mem_request,
  output logic        tap_mem_request,
  output logic        mem_write,
  output logic [8:0]  mem_address,
  output logic [63:0] mem_write_data,
  output logic [63:0] front_mem_write_mask,
  output logic [63:0] back_mem_write_mask,
  output logic [63:0] tap_mem_write_mask,
  input  logic        front_mem_ack,
  input  logic        back_mem_ack,
  input  logic        tap_mem_ack,
  input  logic [63:0] front_mem_read_data,
  input  logic [63:0] back_mem_read_data,
  input  logic [63:0] tap_mem_read_data
);

  // Register word indexes
  localparam logic [4:0] ID_INDEX                  = 5'd0;
  localparam logic [4:0] CONTROL_INDEX             = 5'd1;
  localparam logic [4:0] STATUS_INDEX              = 5'd2;
  localparam logic [4:0] IRQ_ENABLE_INDEX          = 5'd3;
  localparam logic [4:0] WINDOW_INDEX              = 5'd4;
  localparam logic [4:0] GAIN_INDEX                = 5'd5;
  localparam logic [4:0] OVERLAP_MIN_PEAK_INDEX    = 5'd6;
  localparam logic [4:0] SILHOUETTE_MIN_PEAK_INDEX = 5'd7;
  localparam logic [4:0] THRESHOLD_INDEX           = 5'd8;
  localparam logic [4:0] INIT_FRONT_INDEX          = 5'd9;
  localparam logic [4:0] INIT_BACK_INDEX           = 5'd10;
  localparam logic [4:0] INIT_LINE_INDEX           = 5'd11;
  localparam logic [4:0] LOAD_INDEX                = 5'd12;
  localparam logic [4:0] LIVE_FRONT_INDEX          = 5'd16;
  localparam logic [4:0] LIVE_BACK_INDEX           = 5'd17;
  localparam logic [4:0] LIVE_LINE_INDEX           = 5'd18;
  localparam logic [4:0] FRONT_ESTIMATE_INDEX      = 5'd20;
  localparam logic [4:0] BACK_ESTIMATE_INDEX       = 5'd21;
  localparam logic [4:0] LINE_ESTIMATE_INDEX       = 5'd22;

  // Configuration register selects
  localparam int CONTROL_SELECT             = 0;
  localparam int IRQ_ENABLE_SELECT          = 1;
  localparam int WINDOW_SELECT              = 2;
  localparam int GAIN_SELECT                = 3;
  localparam int OVERLAP_MIN_PEAK_SELECT    = 4;
  localparam int SILHOUETTE_MIN_PEAK_SELECT = 5;
  localparam int THRESHOLD_SELECT           = 6;
  localparam int INIT_FRONT_SELECT          = 7;
  localparam int INIT_BACK_SELECT           = 8;
  localparam int INIT_LINE_SELECT           = 9;
  localparam int CONFIG_COUNT               = 10;

  // Memory port selects
  localparam int FRONT_PORT = 0;
  localparam int BACK_PORT  = 1;
  localparam int TAP_PORT   = 2;

  localparam logic [31:0] ID_VALUE    = 32'h52464503;
  localparam logic [14:0] STATUS_BITS = 15'h777F;
  localparam logic [8:0]  WINDOW_MIN  = 9'd64;
  localparam logic [8:0]  WINDOW_MAX  = 9'd256;
  localparam logic [2:0]  GAIN_MAX    = 3'd4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY_START,
    MEMORY_WAIT,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  function automatic logic [63:0] expand_mask(input logic [7:0] byte_mask);
    for (int b = 0; b < 8; b++) begin
      expand_mask[8*b +: 8] = {8{byte_mask[b]}};
    end
  endfunction

  function automatic logic [2:0] clamp_gain(input logic [2:0] value);
    clamp_gain = (value > GAIN_MAX) ? GAIN_MAX : value;
  endfunction

  state_t state;
  logic   awake;
  logic   prefer_read;
  logic   write_ready;

  logic        access_write;
  logic [13:2] access_address;
  logic [4:0]  register_index;
  logic [4:0]  core_index;
  logic [4:0]  write_index;
  logic        mask_word_select;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic [3:0]  config_strobe [3];

  logic [CONFIG_COUNT-1:0] config_select;
  logic                    config_write;
  logic                    config_clk;
  logic [14:0]             irq_enable;

  logic        core_reset_held_n;
  logic [14:0] status;
  logic [14:0] toggle_stage1;
  logic [14:0] toggle_stage2;
  logic [14:0] toggle_stage3;
  logic [14:0] status_event;
  logic [14:0] status_clear;
  logic        load_pending;
  logic        load_write;

  logic [2:0] memory_select;
  logic [2:0] memory_request;
  logic [7:0] front_byte_mask;
  logic [7:0] back_byte_mask;
  logic [7:0] tap_byte_mask;

  logic write_waiting;
  logic take_read;
  logic take_write;

  // Address decode of the accepted access
  logic        register_space;
  logic        local_known;
  logic [31:0] local_value;
  logic        core_register;
  logic [31:0] core_value;
  logic        register_known;
  logic [31:0] register_value;
  logic [2:0]  memory_hit;
  logic        decode_error;
  logic        core_resource;

  always_comb begin
    register_space = access_address[13:7] == 7'd0;
    memory_hit[FRONT_PORT] = access_address[13:12] == 2'd1;
    memory_hit[BACK_PORT]  = access_address[13:12] == 2'd2;
    memory_hit[TAP_PORT]   = access_address[13:8] == 6'd1;

    // Registers of the AXI domain
    local_known = 1'b1;
    local_value = 32'd0;
    case (register_index)
      ID_INDEX:                  local_value = ID_VALUE;
      CONTROL_INDEX:             local_value[2:0] = servo_enable;
      STATUS_INDEX: begin
        local_value[14:0] = status;
        local_value[31]   = !core_reset_n;
      end
      IRQ_ENABLE_INDEX:          local_value[14:0] = irq_enable;
      WINDOW_INDEX:              local_value[8:0] = window_lines;
      GAIN_INDEX: begin
        local_value[2:0]  = front_gain;
        local_value[6:4]  = back_gain;
        local_value[10:8] = line_gain;
      end
      OVERLAP_MIN_PEAK_INDEX:    local_value[29:0] = overlap_min_peak;
      SILHOUETTE_MIN_PEAK_INDEX: local_value[29:0] = silhouette_min_peak;
      THRESHOLD_INDEX:           local_value[11:0] = threshold;
      INIT_FRONT_INDEX:          local_value[7:0] = init_front;
      INIT_BACK_INDEX:           local_value[7:0] = init_back;
      INIT_LINE_INDEX:           local_value[7:0] = init_line;
      LOAD_INDEX:                local_value[0] = load_pending;
      default:                   local_known = 1'b0;
    endcase

    // Registers of the core
    core_register = 1'b1;
    core_value    = 32'd0;
    case (core_index)
      LIVE_FRONT_INDEX:     core_value[11:0] = front_integrator;
      LIVE_BACK_INDEX:      core_value[11:0] = back_integrator;
      LIVE_LINE_INDEX:      core_value[11:0] = line_integrator;
      FRONT_ESTIMATE_INDEX: core_value = front_estimate;
      BACK_ESTIMATE_INDEX:  core_value = back_estimate;
      LINE_ESTIMATE_INDEX:  core_value = line_estimate;
      default:              core_register = 1'b0;
    endcase

    register_known = local_known || core_register;
    register_value = local_value | core_value;
    decode_error  = !(register_space && register_known) && memory_hit == 3'd0;
    core_resource = (register_space && core_register) || memory_hit != 3'd0;
  end

  // Response of the current state
  logic        selected_ack;
  logic [63:0] selected_data;
  logic        finish;
  logic [1:0]  finish_response;
  logic [31:0] finish_data;

  always_comb begin
    selected_ack = (memory_select[FRONT_PORT] && front_mem_ack)
                || (memory_select[BACK_PORT] && back_mem_ack)
                || (memory_select[TAP_PORT] && tap_mem_ack);
    selected_data = ({64{memory_select[FRONT_PORT]}} & front_mem_read_data)
                  | ({64{memory_select[BACK_PORT]}} & back_mem_read_data)
                  | ({64{memory_select[TAP_PORT]}} & tap_mem_read_data);
    finish          = 1'b0;
    finish_response = OKAY;
    finish_data     = 32'd0;
    case (state)
      DECODE: begin
        if (decode_error) begin
          finish          = 1'b1;
          finish_response = DECERR;
        end else if (core_resource && !core_reset_n) begin
          finish          = 1'b1;
          finish_response = SLVERR;
        end else if (memory_hit == 3'd0) begin
          finish      = 1'b1;
          finish_data = register_value;
        end
      end
      MEMORY_START: begin
        if (!core_reset_n) begin
          finish          = 1'b1;
          finish_response = SLVERR;
        end
      end
      MEMORY_WAIT: begin
        if (selected_ack) begin
          finish      = 1'b1;
          finish_data = access_address[2] ? selected_data[63:32] : selected_data[31:0];
        end else if (!core_reset_n && !core_reset_held_n) begin
          finish          = 1'b1;
          finish_response = SLVERR;
        end
      end
      default: ;
    endcase
  end

  // Delay the core reset view for a waiting access
  // The view asserts with the core reset, while the acknowledge of a write that the memory took just
  // before the reset is registered one clk cycle after it. A waiting access answers SLVERR only once the
  // view was also asserted at the aclk edge before, so that such an acknowledge is taken first.
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      core_reset_held_n <= 1'b0;
    end else begin
      core_reset_held_n <= core_reset_n;
    end
  end

  // Arbitrate reads and writes
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign take_read     = state == IDLE && awake && s_axi_arvalid && (prefer_read || !write_waiting);
  assign take_write    = state == IDLE && awake && write_waiting && !take_read;

  // Accepted access
  // The read and write decodes, the byte masks and the register merges take their own copies of the
  // index, the word select and the strobes, to keep every register within the fanout limit.
  // The clock runs only while a read or a complete write is offered. The enable comes from the
  // ports, which have more than half the AXI period left after their input budget.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (aclk),
    .reset_n     (reset_n),
    .enable      (s_axi_arvalid | write_waiting),
    .test_enable (clock_gate_test),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (take_read) begin
      access_address   <= s_axi_araddr[13:2];
      register_index   <= s_axi_araddr[6:2];
      core_index       <= s_axi_araddr[6:2];
      write_index      <= s_axi_araddr[6:2];
      mask_word_select <= s_axi_araddr[2];
    end else if (take_write) begin
      access_address   <= s_axi_awaddr[13:2];
      register_index   <= s_axi_awaddr[6:2];
      core_index       <= s_axi_awaddr[6:2];
      write_index      <= s_axi_awaddr[6:2];
      mask_word_select <= s_axi_awaddr[2];
      access_data      <= s_axi_wdata;
      access_strobe    <= s_axi_wstrb;
      config_strobe[0] <= s_axi_wstrb;
      config_strobe[1] <= s_axi_wstrb;
      config_strobe[2] <= s_axi_wstrb;
    end
  end

  // Transaction sequence
  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      awake          <= 1'b0;
      prefer_read    <= 1'b1;
      access_write   <= 1'b0;
      s_axi_arready  <= 1'b0;
      write_ready    <= 1'b0;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= OKAY;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= OKAY;
      memory_select  <= 3'd0;
      memory_request <= 3'd0;
    end else begin
      awake <= 1'b1;

      case (state)
        IDLE: begin
          if (take_read) begin
            s_axi_arready <= 1'b1;
            access_write  <= 1'b0;
            prefer_read   <= 1'b0;
            state         <= DECODE;
          end else if (take_write) begin
            write_ready  <= 1'b1;
            access_write <= 1'b1;
            prefer_read  <= 1'b1;
            state        <= DECODE;
          end
        end
        DECODE: begin
          s_axi_arready <= 1'b0;
          write_ready   <= 1'b0;
          memory_select <= memory_hit;
          if (!finish) begin
            state <= MEMORY_START;
          end
        end
        MEMORY_START: begin
          if (!finish && !selected_ack) begin
            memory_request <= memory_select;
            state          <= MEMORY_WAIT;
          end
        end
        MEMORY_WAIT: begin
          if (finish) begin
            memory_request <= 3'd0;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      if (finish && access_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= finish_response;
        state        <= WRITE_RESPONSE;
      end else if (finish) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= finish_response;
        state        <= READ_RESPONSE;
      end
    end
  end

  // Load the read data only while a read is decoded or waits
  // A read finishes only in the decode and memory states.
  logic reading;
  logic read_data_clk;

  assign reading = (state == DECODE || state == MEMORY_START || state == MEMORY_WAIT) && !access_write;

  clock_gate u_read_data_gate (
    .clk         (aclk),
    .reset_n     (reset_n),
    .enable      (reading),
    .test_enable (clock_gate_test),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      s_axi_rdata <= 32'd0;
    end else if (finish && !access_write) begin
      s_axi_rdata <= finish_data;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // Clock the decode results only in the decode cycle and the cycle after a write decision
  // The write selects return to zero in the cycle after they are set, and they are set only together
  // with config_write, so the clock stops only while every select is already zero.
  logic decode_clk;

  clock_gate u_decode_gate (
    .clk         (aclk),
    .reset_n     (reset_n),
    .enable      (state == DECODE || config_write),
    .test_enable (clock_gate_test),
    .gated_clk   (decode_clk)
  );

  // Memory port words
  // Each port takes its own copy of the byte mask, so that no mask flip-flop drives more than the
  // fanout limit across the three memory units.
  always_ff @(posedge decode_clk) begin
    if (state == DECODE) begin
      front_byte_mask <= mask_word_select ? {access_strobe, 4'd0} : {4'd0, access_strobe};
      back_byte_mask  <= mask_word_select ? {access_strobe, 4'd0} : {4'd0, access_strobe};
      tap_byte_mask   <= mask_word_select ? {access_strobe, 4'd0} : {4'd0, access_strobe};
    end
  end

  assign front_mem_request    = memory_request[FRONT_PORT];
  assign back_mem_request     = memory_request[BACK_PORT];
  assign tap_mem_request      = memory_request[TAP_PORT];
  assign mem_write            = access_write;
  assign mem_address          = access_address[11:3];
  assign mem_write_data       = {access_data, access_data};
  assign front_mem_write_mask = expand_mask(front_byte_mask);
  assign back_mem_write_mask  = expand_mask(back_byte_mask);
  assign tap_mem_write_mask   = expand_mask(tap_byte_mask);

  // Register writes decided in the decode cycle
  logic register_write;

  assign register_write = state == DECODE && access_write && finish && !decode_error && !core_resource;

  always_ff @(posedge decode_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_select <= '0;
      config_write  <= 1'b0;
    end else begin
      config_select <= '0;
      config_write  <= 1'b0;
      if (register_write) begin
        config_write <= write_index inside {CONTROL_INDEX, IRQ_ENABLE_INDEX, WINDOW_INDEX, GAIN_INDEX,
                                               OVERLAP_MIN_PEAK_INDEX, SILHOUETTE_MIN_PEAK_INDEX,
                                               THRESHOLD_INDEX, INIT_FRONT_INDEX, INIT_BACK_INDEX,
                                               INIT_LINE_INDEX};
        config_select[CONTROL_SELECT]             <= write_index == CONTROL_INDEX;
        config_select[IRQ_ENABLE_SELECT]          <= write_index == IRQ_ENABLE_INDEX;
        config_select[WINDOW_SELECT]              <= write_index == WINDOW_INDEX;
        config_select[GAIN_SELECT]                <= write_index == GAIN_INDEX;
        config_select[OVERLAP_MIN_PEAK_SELECT]    <= write_index == OVERLAP_MIN_PEAK_INDEX;
        config_select[SILHOUETTE_MIN_PEAK_SELECT] <= write_index == SILHOUETTE_MIN_PEAK_INDEX;
        config_select[THRESHOLD_SELECT]           <= write_index == THRESHOLD_INDEX;
        config_select[INIT_FRONT_SELECT]          <= write_index == INIT_FRONT_INDEX;
        config_select[INIT_BACK_SELECT]           <= write_index == INIT_BACK_INDEX;
        config_select[INIT_LINE_SELECT]           <= write_index == INIT_LINE_INDEX;
      end
    end
  end

  // Merge the written bytes
  logic [31:0] control_merged;
  logic [31:0] irq_enable_merged;
  logic [31:0] window_merged;
  logic [31:0] gain_merged;
  logic [31:0] overlap_merged;
  logic [31:0] silhouette_merged;
  logic [31:0] threshold_merged;
  logic [31:0] init_front_merged;
  logic [31:0] init_back_merged;
  logic [31:0] init_line_merged;
  logic [8:0]  window_clamped;

  assign control_merged    = merge_bytes({29'd0, servo_enable}, access_data, config_strobe[0]);
  assign window_merged     = merge_bytes({23'd0, window_lines}, access_data, config_strobe[0]);
  assign irq_enable_merged = merge_bytes({17'd0, irq_enable}, access_data, config_strobe[1]);
  assign gain_merged       = merge_bytes({21'd0, line_gain, 1'b0, back_gain, 1'b0, front_gain}, access_data,
                                         config_strobe[1]);
  assign overlap_merged    = merge_bytes({2'd0, overlap_min_peak}, access_data, config_strobe[1]);
  assign silhouette_merged = merge_bytes({2'd0, silhouette_min_peak}, access_data, config_strobe[1]);
  assign threshold_merged  = merge_bytes({20'd0, threshold}, access_data, config_strobe[2]);
  assign init_front_merged = merge_bytes({24'd0, init_front}, access_data, config_strobe[2]);
  assign init_back_merged  = merge_bytes({24'd0, init_back}, access_data, config_strobe[2]);
  assign init_line_merged  = merge_bytes({24'd0, init_line}, access_data, config_strobe[2]);

  // Clamp the window length
  always_comb begin
    if (window_merged[8:0] < WINDOW_MIN) begin
      window_clamped = WINDOW_MIN;
    end else if (window_merged[8:0] > WINDOW_MAX) begin
      window_clamped = WINDOW_MAX;
    end else begin
      window_clamped = window_merged[8:0];
    end
  end

  // Configuration registers, clocked only in write cycles
  clock_gate u_config_gate (
    .clk         (aclk),
    .reset_n     (reset_n),
    .enable      (config_write),
    .test_enable (clock_gate_test),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      servo_enable        <= 3'd0;
      irq_enable          <= 15'd0;
      window_lines        <= 9'd64;
      front_gain          <= 3'd2;
      back_gain           <= 3'd2;
      line_gain           <= 3'd2;
      overlap_min_peak    <= 30'd1;
      silhouette_min_peak <= 30'd1;
      threshold           <= 12'd2048;
      init_front          <= 8'd0;
      init_back           <= 8'd0;
      init_line           <= 8'd128;
    end else begin
      if (config_select[CONTROL_SELECT]) begin
        servo_enable <= control_merged[2:0];
      end
      if (config_select[IRQ_ENABLE_SELECT]) begin
        irq_enable <= irq_enable_merged[14:0];
      end
      if (config_select[WINDOW_SELECT]) begin
        window_lines <= window_clamped;
      end
      if (config_select[GAIN_SELECT]) begin
        front_gain <= clamp_gain(gain_merged[2:0]);
        back_gain  <= clamp_gain(gain_merged[6:4]);
        line_gain  <= clamp_gain(gain_merged[10:8]);
      end
      if (config_select[OVERLAP_MIN_PEAK_SELECT]) begin
        overlap_min_peak <= overlap_merged[29:0];
      end
      if (config_select[SILHOUETTE_MIN_PEAK_SELECT]) begin
        silhouette_min_peak <= silhouette_merged[29:0];
      end
      if (config_select[THRESHOLD_SELECT]) begin
        threshold <= threshold_merged[11:0];
      end
      if (config_select[INIT_FRONT_SELECT]) begin
        init_front <= init_front_merged[7:0];
      end
      if (config_select[INIT_BACK_SELECT]) begin
        init_back <= init_back_merged[7:0];
      end
      if (config_select[INIT_LINE_SELECT]) begin
        init_line <= init_line_merged[7:0];
      end
    end
  end

  // Delay the event toggles as far as the core reset view
  // The toggles are cleared by the core reset. Delaying them by the two stages of the reset view lets
  // that view mask the clearing, so it sets no status bit. The stages run through the AXI reset and need
  // no reset of their own.
  always_ff @(posedge aclk) begin
    toggle_stage1 <= status_toggle;
    toggle_stage2 <= toggle_stage1;
    toggle_stage3 <= toggle_stage2;
  end

  // Set and clear the status bits
  assign status_event = (toggle_stage2 ^ toggle_stage3) & STATUS_BITS & {15{core_reset_n}};
  assign status_clear = (register_write && write_index == STATUS_INDEX)
                      ? access_data[14:0] & {{7{access_strobe[1]}}, {8{access_strobe[0]}}}
                      : 15'd0;

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      status <= 15'd0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_event;
      irq    <= (status & irq_enable) != 15'd0;
    end
  end

  // Load command handshake
  assign load_write = register_write && write_index == LOAD_INDEX && access_strobe[0] && access_data[0];

  always_ff @(posedge aclk or negedge reset_n) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (load_write) begin
        load_pending <= 1'b1;
      end else if (load_request && load_ack) begin
        load_pending <= 1'b0;
      end
      if (load_request) begin
        load_request <= !load_ack;
      end else begin
        load_request <= load_pending && !load_ack;
      end
    end
  end

endmodule
