// Zero-lag moments of the estimator taps over the first beats of a sweep.
module moment_accumulator #(
  parameter int TAPS = 2
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                beat_valid,      // stage 8 valid
  input  logic                recording,
  input  logic                sweep_start,     // boundary register
  input  logic [4:0]          moment_log2,
  input  logic [TAPS*8-1:0]   own_taps,        // stage 8
  input  logic [TAPS*8-1:0]   partner_taps,    // stage 8
  input  logic [TAPS*15-1:0]  own_square,      // squares registered at E1
  output logic [39:0]         own_result,
  output logic [39:0]         cross_result
);

  // MOMENT WINDOW
  logic        window_open;
  logic [16:0] beats_left;
  logic        beat_in_window;

  assign beat_in_window = recording & beat_valid & window_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_open <= 1'b0;
      beats_left  <= 17'd0;
    end else if (sweep_start) begin
      window_open <= 1'b1;
      beats_left  <= (17'd1 << moment_log2) - 17'd1;
    end else if (beat_in_window) begin
      if (beats_left == 17'd0) begin
        window_open <= 1'b0;
      end
      beats_left <= beats_left - 17'd1;
    end
  end

  // STAGE E1: CROSS PRODUCTS
  logic               moment_valid_1;
  logic               start_1;
  logic               start_2;
  logic               start_3;
  logic signed [15:0] cross_1 [TAPS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      moment_valid_1 <= 1'b0;
      start_1        <= 1'b0;
      start_2        <= 1'b0;
      start_3        <= 1'b0;
    end else begin
      moment_valid_1 <= beat_in_window;
      start_1        <= sweep_start;
      start_2        <= start_1;
      start_3        <= start_2;
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    always_ff @(posedge clk) begin
      cross_1[t] <= $signed(own_taps[t*8 +: 8]) * $signed(partner_taps[t*8 +: 8]);
    end
  end

  // STAGE E2: SUMS OVER THE TAPS
  logic        moment_valid_2;
  logic [16:0] own_tap_sum;
  logic [17:0] cross_tap_sum;
  logic [16:0] own_2;
  logic [17:0] cross_2;

  always_comb begin
    own_tap_sum   = 17'd0;
    cross_tap_sum = 18'd0;
    for (int t = 0; t < TAPS; t++) begin
      own_tap_sum   = own_tap_sum + 17'(own_square[t*15 +: 15]);
      cross_tap_sum = cross_tap_sum + 18'(cross_1[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      moment_valid_2 <= 1'b0;
    end else begin
      moment_valid_2 <= moment_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    own_2   <= moment_valid_1 ? own_tap_sum : 17'd0;
    cross_2 <= moment_valid_1 ? cross_tap_sum : 18'd0;
  end

  // STAGE E3: ACCUMULATE
  // The copy waits three edges after the sweep start, so the beats of the old sweep still in
  // flight at the start are counted in the old sweep's result.
  logic        accumulator_clk;
  logic        result_clk;
  logic [39:0] own_accumulator;
  logic [39:0] cross_accumulator;

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (moment_valid_2 | start_3 | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!reset_n) begin
      own_accumulator   <= 40'd0;
      cross_accumulator <= 40'd0;
    end else if (start_3) begin
      own_accumulator   <= 40'(own_2);
      cross_accumulator <= 40'($signed(cross_2));
    end else begin
      own_accumulator   <= own_accumulator + 40'(own_2);
      cross_accumulator <= cross_accumulator + 40'($signed(cross_2));
    end
  end

  // RESULTS OF THE PREVIOUS SWEEP
  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (start_3 | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      own_result   <= 40'd0;
      cross_result <= 40'd0;
    end else begin
      own_result   <= own_accumulator;
      cross_result <= cross_accumulator;
    end
  end

endmodule
