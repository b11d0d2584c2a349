// One Horner step of the Farrow polynomial: coefficient + floor(value * mu_code / 32).
module horner_step #(
  parameter int COEFFICIENT_WIDTH = 12,
  parameter int VALUE_WIDTH       = 12,
  parameter int RESULT_WIDTH      = 14
) (
  input  logic signed [COEFFICIENT_WIDTH-1:0] coefficient,
  input  logic signed [VALUE_WIDTH-1:0]       value,
  input  logic        [5:0]                   mu_code,
  output logic signed [RESULT_WIDTH-1:0]      result
);

  logic signed [VALUE_WIDTH+6:0] product;

  assign product = value * $signed({1'b0, mu_code});
  assign result  = RESULT_WIDTH'(coefficient + (product >>> 5));

endmodule
