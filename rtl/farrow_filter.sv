// Cubic Farrow fractional delay for the 12 lanes of a beat, stages 4 to 7.
module farrow_filter (
  input  logic         clk,
  input  logic [119:0] span,
  input  logic [5:0]   mu_code,
  output logic [95:0]  corrected
);

  // MU CODE COPIES, ONE PER STAGE
  logic [5:0] mu_code_4;
  logic [5:0] mu_code_5;
  logic [5:0] mu_code_6;

  always_ff @(posedge clk) begin
    mu_code_4 <= mu_code;
    mu_code_5 <= mu_code_4;
    mu_code_6 <= mu_code_5;
  end

  function automatic logic [7:0] saturate_8(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'h7f;
    end
    if (value < -14'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    logic signed [11:0] c1_next;
    logic signed [11:0] c2_next;
    logic signed [11:0] c3_next;
    logic signed [11:0] c1_4;
    logic signed [11:0] c2_4;
    logic signed [11:0] c3_4;
    logic signed [7:0]  x0_4;
    logic signed [13:0] h2_next;
    logic signed [13:0] h2_5;
    logic signed [11:0] c1_5;
    logic signed [7:0]  x0_5;
    logic signed [13:0] h1_next;
    logic signed [13:0] h1_6;
    logic signed [7:0]  x0_6;
    logic signed [11:0] c0_6;
    logic signed [14:0] h0;
    logic signed [13:0] scaled;

    // STAGE 4: BRANCH FILTERS
    farrow_branch u_branch (
      .tap_early (span[lane*8      +: 8]),
      .tap_0     (span[lane*8 + 8  +: 8]),
      .tap_1     (span[lane*8 + 16 +: 8]),
      .tap_2     (span[lane*8 + 24 +: 8]),
      .c1        (c1_next),
      .c2        (c2_next),
      .c3        (c3_next)
    );

    always_ff @(posedge clk) begin
      c1_4 <= c1_next;
      c2_4 <= c2_next;
      c3_4 <= c3_next;
      x0_4 <= span[lane*8 + 8 +: 8];
    end

    // STAGE 5: H2
    horner_step #(
      .COEFFICIENT_WIDTH (12),
      .VALUE_WIDTH       (12),
      .RESULT_WIDTH      (14)
    ) u_h2 (
      .coefficient (c2_4),
      .value       (c3_4),
      .mu_code     (mu_code_4),
      .result      (h2_next)
    );

    always_ff @(posedge clk) begin
      h2_5 <= h2_next;
      c1_5 <= c1_4;
      x0_5 <= x0_4;
    end

    // STAGE 6: H1
    horner_step #(
      .COEFFICIENT_WIDTH (12),
      .VALUE_WIDTH       (14),
      .RESULT_WIDTH      (14)
    ) u_h1 (
      .coefficient (c1_5),
      .value       (h2_5),
      .mu_code     (mu_code_5),
      .result      (h1_next)
    );

    always_ff @(posedge clk) begin
      h1_6 <= h1_next;
      x0_6 <= x0_5;
    end

    // STAGE 7: H0, SCALE BY 683/4096, ROUND, SATURATE
    // C0 = 6 x0 is rebuilt here rather than carried, which saves four bits per stage.
    assign c0_6 = 12'(x0_6) * 12'sd6;

    horner_step #(
      .COEFFICIENT_WIDTH (12),
      .VALUE_WIDTH       (14),
      .RESULT_WIDTH      (15)
    ) u_h0 (
      .coefficient (c0_6),
      .value       (h1_6),
      .mu_code     (mu_code_6),
      .result      (h0)
    );

    assign scaled = 14'((26'(h0) * 26'sd683 + 26'sd2048) >>> 12);

    always_ff @(posedge clk) begin
      corrected[lane*8 +: 8] <= saturate_8(scaled);
    end
  end

endmodule
