// Deskew partition of one tributary: Farrow delay, orthogonalization and the tone estimator.
module tributary #(
  parameter int ESTIMATOR_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] samples_in,
  input  logic        samples_in_valid,
  output logic [95:0] samples_out,
  output logic        samples_out_valid,
  output logic [95:0] partner_out,
  input  logic [95:0] partner_in,
  input  logic        csr_write,
  input  logic [7:0]  csr_waddr,
  input  logic [31:0] csr_wdata,
  input  logic        csr_read,
  input  logic [7:0]  csr_raddr,
  output logic [63:0] csr_rdata,
  input  logic        sweep_start,
  output logic        sweep_done,
  input  logic        scan_en,
  // Scan chains are stitched by the flow, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int TAPS = ESTIMATOR_TAPS;

  if (TAPS < 1 || TAPS > 4) begin : g_taps_check
    $error("ESTIMATOR_TAPS must be 1 to 4");
  end

  assign scan_out = 8'd0;

  // RESET, THIRD STAGE
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SWEEP START BOUNDARY REGISTER
  logic sweep_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_start_q <= 1'b0;
    end else begin
      sweep_start_q <= sweep_start;
    end
  end

  // REGISTERS
  logic [6:0]  delay;
  logic [9:0]  k;
  logic [10:0] dwell;
  logic [23:0] tone_center;
  logic [23:0] tone_step;
  logic [4:0]  moment_log2;
  logic        recording;
  logic        current_bank;
  logic        previous_valid;
  logic [5:0]  bin;
  logic [39:0] moment_own;
  logic [39:0] moment_cross;
  logic [1:0]  bin_read_enable;
  logic [5:0]  bin_read_address;
  logic [63:0] bin_read_data [2];
  logic [1:0]  bin_write_enable;
  logic [5:0]  bin_write_address;
  logic [63:0] bin_write_data;

  partition_csr u_csr (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .csr_write        (csr_write),
    .csr_waddr        (csr_waddr),
    .csr_wdata        (csr_wdata),
    .csr_read         (csr_read),
    .csr_raddr        (csr_raddr),
    .csr_rdata        (csr_rdata),
    .delay            (delay),
    .k                (k),
    .dwell            (dwell),
    .tone_center      (tone_center),
    .tone_step        (tone_step),
    .moment_log2      (moment_log2),
    .recording        (recording),
    .current_bank     (current_bank),
    .previous_valid   (previous_valid),
    .bin              (bin),
    .moment_own       (moment_own),
    .moment_cross     (moment_cross),
    .bin_read_enable  (bin_read_enable),
    .bin_read_address (bin_read_address),
    .bin_read_data_0  (bin_read_data[0]),
    .bin_read_data_1  (bin_read_data[1])
  );

  // STAGE 2: INPUT REGISTER AND SETTINGS COPY
  logic [95:0] beat_2;
  logic [6:0]  delay_2;
  logic [9:0]  k_pipe [2:7];        // k copy of each stage
  logic [10:2] valid_pipe;          // valid of each stage

  always_ff @(posedge clk) begin
    beat_2    <= samples_in;
    delay_2   <= delay;
    k_pipe[2] <= k;
  end

  for (genvar stage = 3; stage <= 7; stage++) begin : g_k_pipe
    always_ff @(posedge clk) begin
      k_pipe[stage] <= k_pipe[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:2], samples_in_valid};
    end
  end

  assign samples_out_valid = valid_pipe[10];

  // STAGES 3 TO 7: WINDOW AND FARROW FILTER
  // The window select shares stage 3 with the branch filters, so that stage 7 holds only the
  // scaling and each Horner step has a stage of its own.
  logic [119:0] span_2;

  sample_window u_window (
    .clk           (clk),
    .reset_n       (reset_n),
    .beat          (beat_2),
    .beat_valid    (valid_pipe[2]),
    .integer_delay (delay_2[6:5]),
    .span          (span_2)
  );

  farrow_filter u_farrow (
    .clk       (clk),
    .span      (span_2),
    .fraction  (delay_2[4:0]),
    .corrected (partner_out)
  );

  // STAGES 8 TO 10: ORTHOGONALIZATION
  // Only the tap lanes of the stage 8 samples leave for the estimator.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] own_8;
  logic [95:0] partner_8;
  /* verilator lint_on UNUSEDSIGNAL */

  orthogonalizer u_orthogonalizer (
    .clk       (clk),
    .own       (partner_out),
    .partner   (partner_in),
    .k         (k_pipe[7]),
    .own_8     (own_8),
    .partner_8 (partner_8),
    .result    (samples_out)
  );

  // ESTIMATOR TAPS AT LANES t * 12 / TAPS
  logic [TAPS*8-1:0]  own_taps;
  logic [TAPS*8-1:0]  partner_taps;
  logic [TAPS*15-1:0] tap_square;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    localparam int LANE = t * 12 / TAPS;
    assign own_taps[t*8 +: 8]     = own_8[LANE*8 +: 8];
    assign partner_taps[t*8 +: 8] = partner_8[LANE*8 +: 8];
  end

  // TONE ESTIMATOR
  tone_estimator #(
    .TAPS (TAPS)
  ) u_estimator (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (valid_pipe[8]),
    .taps           (own_taps),
    .sweep_start    (sweep_start_q),
    .dwell          (dwell),
    .tone_center    (tone_center),
    .tone_step      (tone_step),
    .tap_square     (tap_square),
    .recording      (recording),
    .bin            (bin),
    .current_bank   (current_bank),
    .previous_valid (previous_valid),
    .sweep_done     (sweep_done),
    .write_enable   (bin_write_enable),
    .write_address  (bin_write_address),
    .write_data     (bin_write_data)
  );

  // BIN MEMORIES, ONE PER BANK
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_2p_64x64 u_bins (
      .clk           (clk),
      .write_enable  (bin_write_enable[bank]),
      .write_address (bin_write_address),
      .write_data    (bin_write_data),
      .read_enable   (bin_read_enable[bank]),
      .read_address  (bin_read_address),
      .read_data     (bin_read_data[bank])
    );
  end

  // ZERO-LAG MOMENTS
  moment_accumulator #(
    .TAPS (TAPS)
  ) u_moments (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (valid_pipe[8]),
    .recording    (recording),
    .sweep_start  (sweep_start_q),
    .moment_log2  (moment_log2),
    .own_taps     (own_taps),
    .partner_taps (partner_taps),
    .own_square   (tap_square),
    .own_result   (moment_own),
    .cross_result (moment_cross)
  );

endmodule
