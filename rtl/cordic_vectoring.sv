// Vectoring CORDIC of 20 iterations, one per cycle, returning the angle in units of 2^-20 turn.
module cordic_vectoring #(
  parameter int TAG_WIDTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [27:0] x_in,
  input  logic [27:0] y_in,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic        result_valid,
  output logic [19:0] phase,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int ITERATIONS = 20;

  logic signed [27:0] x;
  logic signed [27:0] y;
  logic [19:0]        z;
  logic [4:0]         iteration;
  logic               active;
  logic [TAG_WIDTH-1:0] tag;

  // ANGLE TABLE
  // round(2^20 atan(2^-i) / (2 pi))
  logic [19:0] angle;

  always_comb begin
    case (iteration)
      5'd0: angle = 20'd131072;
      5'd1: angle = 20'd77376;
      5'd2: angle = 20'd40884;
      5'd3: angle = 20'd20753;
      5'd4: angle = 20'd10417;
      5'd5: angle = 20'd5213;
      5'd6: angle = 20'd2607;
      5'd7: angle = 20'd1304;
      5'd8: angle = 20'd652;
      5'd9: angle = 20'd326;
      5'd10: angle = 20'd163;
      5'd11: angle = 20'd81;
      5'd12: angle = 20'd41;
      5'd13: angle = 20'd20;
      5'd14: angle = 20'd10;
      5'd15: angle = 20'd5;
      5'd16: angle = 20'd3;
      5'd17: angle = 20'd1;
      5'd18: angle = 20'd1;
      default: angle = 20'd0;
    endcase
  end

  // ITERATION
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic signed [27:0] x_step;
  logic signed [27:0] y_step;
  logic [19:0]        z_step;
  logic               last;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign last = active && iteration == 5'(ITERATIONS - 1);

  always_comb begin
    if (!y[27]) begin
      x_step = x + y_shifted;
      y_step = y - x_shifted;
      z_step = z + angle;
    end else begin
      x_step = x - y_shifted;
      y_step = y + x_shifted;
      z_step = z - angle;
    end
  end

  // LOAD
  // A vector in the left half-plane is turned by half a turn first; +2^19 and -2^19 are one 20-bit code.
  logic signed [27:0] x_start;
  logic signed [27:0] y_start;
  logic [19:0]        z_start;

  always_comb begin
    if (x_in[27]) begin
      x_start = -x_in;
      y_start = -y_in;
      z_start = 20'h80000;
    end else begin
      x_start = x_in;
      y_start = y_in;
      z_start = 20'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
      tag <= tag_in;
    end else if (active) begin
      x <= x_step;
      y <= y_step;
      z <= z_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      iteration <= 5'd0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= last;
      if (load) begin
        active <= 1'b1;
        iteration <= 5'd0;
      end else if (last) begin
        active <= 1'b0;
        iteration <= 5'd0;
      end else if (active) begin
        iteration <= iteration + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      phase <= z_step;
      tag_out <= tag;
    end
  end

endmodule
