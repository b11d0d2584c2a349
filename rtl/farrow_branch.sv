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

  logic signed [11:0] a;
  logic signed [11:0] b;
  logic signed [11:0] c;
  logic signed [11:0] d;

  assign a = 12'(tap_early);
  assign b = 12'(tap_0);
  assign c = 12'(tap_1);
  assign d = 12'(tap_2);

  assign c1 = -(a <<< 1) - (b <<< 1) - b + (c <<< 2) + (c <<< 1) - d;
  assign c2 = a + (a <<< 1) - (b <<< 2) - (b <<< 1) + c + (c <<< 1);
  assign c3 = -a + b + (b <<< 1) - c - (c <<< 1) + d;

endmodule
