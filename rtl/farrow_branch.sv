// Lagrange cubic branch filters, scaled by 6, for one output lane.
module farrow_branch (
  input  logic signed [7:0]  tap_early,   // x(-1)
  input  logic signed [7:0]  tap_0,       // x0
  input  logic signed [7:0]  tap_1,       // x1
  input  logic signed [7:0]  tap_2,       // x2
  output logic signed [11:0] c1,
  output logic signed [11:0] c2,
  output logic signed [11:0] c3
);

  // SHARED DIFFERENCES
  logic signed [11:0] early_step;     // x(-1) - x0
  logic signed [11:0] late_step;      // x0 - x1
  logic signed [11:0] far_step;       // x0 - x2
  logic signed [11:0] curvature;      // x(-1) - 2 x0 + x1

  assign early_step = 12'(tap_early) - 12'(tap_0);
  assign late_step  = 12'(tap_0) - 12'(tap_1);
  assign far_step   = 12'(tap_0) - 12'(tap_2);
  assign curvature  = early_step - late_step;

  // BRANCHES
  assign c1 = far_step - (early_step <<< 1) - (late_step <<< 2) - (late_step <<< 1);
  assign c2 = curvature + (curvature <<< 1);
  assign c3 = late_step + (late_step <<< 1) - early_step - far_step;

endmodule
