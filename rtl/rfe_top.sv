// Thunderbird-RFE top level

module rfe_top #(
  parameter int LAGS = 5
) (
  // clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // front pixel stream, west edge
  input  logic        in_front_valid,
  input  logic        in_front_start,
  input  logic [11:0] in_front_data,

  // back pixel stream, west edge
  input  logic        in_back_valid,
  input  logic        in_back_start,
  input  logic [11:0] in_back_data,

  // stitched front stream, east edge
  output logic        out_front_valid,
  output logic        out_front_start,
  output logic [11:0] out_front_data,

  // stitched back stream, east edge
  output logic        out_back_valid,
  output logic        out_back_start,
  output logic [11:0] out_back_data,

  // AXI4-Lite slave, north edge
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

  // scan, south edge
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic clock_gate_test;
  logic core_reset_sampled_n;
  logic reset_n;
  logic axi_reset_n;
  logic core_reset_axi_n;

  // Test controls
  assign clock_gate_test = scan_en | test_mode;
  assign scan_out        = 8'd0;

  // Reset synchronizers
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_sampled_n)
  );

  // Hold the core in reset for two AXI cycles at least
  // A core reset of one clk cycle clears the event toggles, and the cleared toggles then walk through
  // the three aclk stages of the register file. The AXI domain's view of the core reset masks them only
  // if it asserts with the reset and is released after the last stage has settled, which a pulse
  // shorter than an aclk cycle cannot give. Stretched to four clk cycles, every core reset is seen.
  reset_stretcher #(
    .CYCLES (4)
  ) u_core_reset_stretch (
    .clk         (clk),
    .reset_in_n  (core_reset_sampled_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  reset_synchronizer u_axi_reset (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Assert the AXI domain's view of the core reset with it, and release it on aclk edges
  reset_view_synchronizer u_core_reset_to_axi (
    .clk         (aclk),
    .reset_in_n  (reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_axi_n)
  );

  // Line events
  logic core_ready;
  logic line_start;
  logic estimate_start;
  logic commit;
  logic idle;
  logic start_early_toggle;
  logic front_input_valid;
  logic front_input_start;
  logic [11:0] front_input_data;
  logic back_input_valid;
  logic back_input_start;
  logic [11:0] back_input_data;

  // The estimate schedule of the line timer and the peak servo holds for these three
  if (LAGS != 5 && LAGS != 7 && LAGS != 9) begin : g_lags_check
    $error("LAGS is %0d; it must be 5, 7 or 9", LAGS);
  end

  line_timer #(
    .LAGS (LAGS)
  ) u_line_timer (
    .clk            (clk),
    .reset_n        (reset_n),
    .front_start    (front_input_start),
    .core_ready     (core_ready),
    .line_start     (line_start),
    .estimate_start (estimate_start),
    .commit         (commit),
    .idle           (idle),
    .start_early_toggle (start_early_toggle)
  );

  // Input registers
  pixel_input u_front_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .core_ready (core_ready),
    .in_valid   (in_front_valid),
    .in_start   (in_front_start),
    .in_data    (in_front_data),
    .valid      (front_input_valid),
    .start      (front_input_start),
    .data       (front_input_data)
  );

  pixel_input u_back_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .core_ready (core_ready),
    .in_valid   (in_back_valid),
    .in_start   (in_back_start),
    .in_data    (in_back_data),
    .valid      (back_input_valid),
    .start      (back_input_start),
    .data       (back_input_data)
  );

  // Memory ports from the AXI domain
  logic        front_mem_request;
  logic        back_mem_request;
  logic        tap_mem_request;
  logic        mem_write;
  logic [8:0]  mem_address;
  logic [63:0] mem_write_data;
  logic [63:0] front_mem_write_mask;
  logic [63:0] back_mem_write_mask;
  logic [63:0] tap_mem_write_mask;
  logic        front_mem_ack;
  logic        back_mem_ack;
  logic        tap_mem_ack;
  logic [63:0] front_mem_read_data;
  logic [63:0] back_mem_read_data;
  logic [63:0] tap_mem_read_data;

  // Flat-field correction
  logic front_corrected_valid;
  logic front_corrected_start;
  logic [11:0] front_corrected_data;
  logic back_corrected_valid;
  logic back_corrected_start;
  logic [11:0] back_corrected_data;

  flat_correction u_front_correction (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .clock_gate_test (clock_gate_test),
    .idle            (idle),
    .valid           (front_input_valid),
    .start           (front_input_start),
    .data            (front_input_data),
    .valid_out       (front_corrected_valid),
    .start_out       (front_corrected_start),
    .data_out        (front_corrected_data),
    .mem_request     (front_mem_request),
    .mem_write       (mem_write),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_write_mask  (front_mem_write_mask),
    .mem_ack         (front_mem_ack),
    .mem_read_data   (front_mem_read_data)
  );

  flat_correction u_back_correction (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .clock_gate_test (clock_gate_test),
    .idle            (idle),
    .valid           (back_input_valid),
    .start           (back_input_start),
    .data            (back_input_data),
    .valid_out       (back_corrected_valid),
    .start_out       (back_corrected_start),
    .data_out        (back_corrected_data),
    .mem_request     (back_mem_request),
    .mem_write       (mem_write),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_write_mask  (back_mem_write_mask),
    .mem_ack         (back_mem_ack),
    .mem_read_data   (back_mem_read_data)
  );

  // Live delays
  logic [11:0] front_integrator;
  logic [11:0] back_integrator;
  logic [11:0] line_integrator;
  logic [7:0]  live_front_delay;
  logic [7:0]  live_back_delay;
  logic [7:0]  live_line_delay;

  assign live_front_delay = front_integrator[11:4];
  assign live_back_delay  = back_integrator[11:4];
  assign live_line_delay  = line_integrator[11:4];

  // Strip-B resamplers
  logic [39:0] front_taps;
  logic [39:0] back_taps;
  logic front_resampled_valid;
  logic front_resampled_start;
  logic [11:0] front_resampled_data;
  logic back_resampled_valid;
  logic back_resampled_start;
  logic [11:0] back_resampled_data;

  resampler u_front_resampler (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .delay           (live_front_delay),
    .taps            (front_taps),
    .valid           (front_corrected_valid),
    .start           (front_corrected_start),
    .data            (front_corrected_data),
    .valid_out       (front_resampled_valid),
    .start_out       (front_resampled_start),
    .data_out        (front_resampled_data)
  );

  resampler u_back_resampler (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .delay           (live_back_delay),
    .taps            (back_taps),
    .valid           (back_corrected_valid),
    .start           (back_corrected_start),
    .data            (back_corrected_data),
    .valid_out       (back_resampled_valid),
    .start_out       (back_resampled_start),
    .data_out        (back_resampled_data)
  );

  // Back line delay
  logic delayed_back_valid;
  logic delayed_back_start;
  logic [11:0] delayed_back_data;

  line_delay u_line_delay (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .clock_gate_test (clock_gate_test),
    .idle            (idle),
    .line_delay      (live_line_delay),
    .front_delay     (live_front_delay),
    .back_delay      (live_back_delay),
    .front_valid     (front_resampled_valid),
    .front_start     (front_resampled_start),
    .back_valid      (back_resampled_valid),
    .back_start      (back_resampled_start),
    .back_data       (back_resampled_data),
    .valid_out       (delayed_back_valid),
    .start_out       (delayed_back_start),
    .data_out        (delayed_back_data),
    .front_taps      (front_taps),
    .back_taps       (back_taps),
    .mem_request     (tap_mem_request),
    .mem_write       (mem_write),
    .mem_address     (mem_address[4:0]),
    .mem_write_data  (mem_write_data),
    .mem_write_mask  (tap_mem_write_mask),
    .mem_ack         (tap_mem_ack),
    .mem_read_data   (tap_mem_read_data)
  );

  // Stitchers and output registers
  stitcher u_front_stitcher (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .valid           (front_resampled_valid),
    .start           (front_resampled_start),
    .data            (front_resampled_data),
    .out_valid       (out_front_valid),
    .out_start       (out_front_start),
    .out_data        (out_front_data)
  );

  stitcher u_back_stitcher (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .valid           (delayed_back_valid),
    .start           (delayed_back_start),
    .data            (delayed_back_data),
    .out_valid       (out_back_valid),
    .out_start       (out_back_start),
    .out_data        (out_back_data)
  );

  // Overlap correlators
  logic accumulate;
  logic [2*LAGS-1:0] front_clear;
  logic [2*LAGS-1:0] back_clear;
  logic [9:0] silhouette_clear;
  logic [LAGS*30-1:0] front_sums;
  logic [LAGS*30-1:0] back_sums;

  overlap_correlator #(
    .LAGS (LAGS)
  ) u_front_overlap (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .valid           (front_resampled_valid),
    .start           (front_resampled_start),
    .data            (front_resampled_data),
    .accumulate      (accumulate),
    .clear           (front_clear),
    .sums            (front_sums)
  );

  overlap_correlator #(
    .LAGS (LAGS)
  ) u_back_overlap (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .valid           (back_resampled_valid),
    .start           (back_resampled_start),
    .data            (back_resampled_data),
    .accumulate      (accumulate),
    .clear           (back_clear),
    .sums            (back_sums)
  );

  // Silhouette profiles of the stitched lines
  logic [11:0]  threshold;
  logic [111:0] front_counts;
  logic [111:0] back_counts;
  logic         front_counts_valid;
  logic [149:0] silhouette_sums;

  silhouette_profile u_front_profile (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .threshold       (threshold),
    .valid           (out_front_valid),
    .start           (out_front_start),
    .data            (out_front_data),
    .counts          (front_counts),
    .counts_valid    (front_counts_valid)
  );

  // The back profile ends on the same cycle as the front one, so its own pulse is not used.
  silhouette_profile u_back_profile (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .threshold       (threshold),
    .valid           (out_back_valid),
    .start           (out_back_start),
    .data            (out_back_data),
    .counts          (back_counts),
    .counts_valid    ()
  );

  silhouette_correlator u_silhouette (
    .clk             (clk),
    .reset_n         (reset_n),
    .clock_gate_test (clock_gate_test),
    .front_counts    (front_counts),
    .back_counts     (back_counts),
    .counts_valid    (front_counts_valid),
    .accumulate      (accumulate),
    .clear           (silhouette_clear),
    .sums            (silhouette_sums)
  );

  // Peak search and servo
  logic [8:0]  window_lines;
  logic [2:0]  front_gain;
  logic [2:0]  back_gain;
  logic [2:0]  line_gain;
  logic [2:0]  servo_enable;
  logic [29:0] overlap_min_peak;
  logic [29:0] silhouette_min_peak;
  logic [7:0]  init_front;
  logic [7:0]  init_back;
  logic [7:0]  init_line;
  logic        load_request;
  logic        load_ack;
  logic [31:0] front_estimate;
  logic [31:0] back_estimate;
  logic [31:0] line_estimate;
  logic [14:0] status_toggle;
  logic [14:0] event_toggle;

  peak_servo #(
    .LAGS (LAGS)
  ) u_peak_servo (
    .clk                 (clk),
    .reset_n             (reset_n),
    .clock_gate_test     (clock_gate_test),
    .line_start          (line_start),
    .estimate_start      (estimate_start),
    .commit              (commit),
    .front_sums          (front_sums),
    .back_sums           (back_sums),
    .silhouette_sums     (silhouette_sums),
    .window_lines        (window_lines),
    .front_gain          (front_gain),
    .back_gain           (back_gain),
    .line_gain           (line_gain),
    .servo_enable        (servo_enable),
    .overlap_min_peak    (overlap_min_peak),
    .silhouette_min_peak (silhouette_min_peak),
    .init_front          (init_front),
    .init_back           (init_back),
    .init_line           (init_line),
    .load_request        (load_request),
    .load_ack            (load_ack),
    .accumulate          (accumulate),
    .front_clear         (front_clear),
    .back_clear          (back_clear),
    .silhouette_clear    (silhouette_clear),
    .front_integrator    (front_integrator),
    .back_integrator     (back_integrator),
    .line_integrator     (line_integrator),
    .front_estimate      (front_estimate),
    .back_estimate       (back_estimate),
    .line_estimate       (line_estimate),
    .status_toggle       (status_toggle)
  );

  // Join the early-start event to the servo's events
  assign event_toggle = {status_toggle[14:4], start_early_toggle, status_toggle[2:0]};

  // AXI registers
  axi_registers u_axi_registers (
    .aclk                 (aclk),
    .reset_n              (axi_reset_n),
    .core_reset_n         (core_reset_axi_n),
    .clock_gate_test      (clock_gate_test),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .irq                  (irq),
    .servo_enable         (servo_enable),
    .window_lines         (window_lines),
    .front_gain           (front_gain),
    .back_gain            (back_gain),
    .line_gain            (line_gain),
    .overlap_min_peak     (overlap_min_peak),
    .silhouette_min_peak  (silhouette_min_peak),
    .threshold            (threshold),
    .init_front           (init_front),
    .init_back            (init_back),
    .init_line            (init_line),
    .load_request         (load_request),
    .load_ack             (load_ack),
    .front_integrator     (front_integrator),
    .back_integrator      (back_integrator),
    .line_integrator      (line_integrator),
    .front_estimate       (front_estimate),
    .back_estimate        (back_estimate),
    .line_estimate        (line_estimate),
    .status_toggle        (event_toggle),
    .front_mem_request    (front_mem_request),
    .back_mem_request     (back_mem_request),
    .tap_mem_request      (tap_mem_request),
    .mem_write            (mem_write),
    .mem_address          (mem_address),
    .mem_write_data       (mem_write_data),
    .front_mem_write_mask (front_mem_write_mask),
    .back_mem_write_mask  (back_mem_write_mask),
    .tap_mem_write_mask   (tap_mem_write_mask),
    .front_mem_ack        (front_mem_ack),
    .back_mem_ack         (back_mem_ack),
    .tap_mem_ack          (tap_mem_ack),
    .front_mem_read_data  (front_mem_read_data),
    .back_mem_read_data   (back_mem_read_data),
    .tap_mem_read_data    (tap_mem_read_data)
  );

endmodule
