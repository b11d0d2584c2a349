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

  localparam int SUM_WIDTH = RESULT_WIDTH + 5;

  // The coefficient enters the partial-product sum shifted by 5, which leaves the floor exact and
  // saves the carry-propagate adder of a separate addition.
  logic signed [SUM_WIDTH-1:0] sum;

  always_comb begin
    sum = SUM_WIDTH'(coefficient) <<< 5;
    for (int b = 0; b < 6; b++) begin
      sum = sum + ((SUM_WIDTH'(value) <<< b) & {SUM_WIDTH{mu_code[b]}});
    end
  end

  assign result = RESULT_WIDTH'(sum >>> 5);

endmodule
