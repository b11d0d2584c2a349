// Restoring divider for short quotients of wide operands, one quotient bit every two cycles.
module sequential_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [41:0] dividend_high,     // the dividend without its quotient_bits lowest bits, below 2^41
  input  logic [16:0] dividend_low,      // those lowest bits, first one in bit 16
  input  logic [41:0] divisor,           // below 2^41
  input  logic [4:0]  quotient_bits,     // 1 to 17
  output logic        done,
  output logic [16:0] quotient,
  output logic        saturated          // the quotient does not fit in quotient_bits
);

  // Every compare is split at bit 21 into two registered halves, to keep each cycle to one short subtraction.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK_LOW = 3'd1;
  localparam logic [2:0] CHECK_HIGH = 3'd2;
  localparam logic [2:0] STEP_LOW = 3'd3;
  localparam logic [2:0] STEP_HIGH = 3'd4;

  logic [2:0]  state;
  logic [41:0] remainder;
  logic [41:0] denominator;
  logic [16:0] feed;
  logic [4:0]  count;
  logic [41:0] trial;
  logic [20:0] low_difference;
  logic        low_borrow;

  // HALF SUBTRACTIONS
  logic [41:0] trial_next;
  logic [21:0] low_result;
  logic [21:0] high_result;
  logic        greater_equal;

  assign trial_next = state == CHECK_LOW ? remainder : {remainder[40:0], feed[16]};
  assign low_result = {1'b0, trial_next[20:0]} - {1'b0, denominator[20:0]};
  assign high_result = {1'b0, trial[41:21]} - {1'b0, denominator[41:21]} - {21'd0, low_borrow};
  assign greater_equal = !high_result[21];

  always_ff @(posedge clk) begin
    if (state == CHECK_LOW || state == STEP_LOW) begin
      trial <= trial_next;
      low_difference <= low_result[20:0];
      low_borrow <= low_result[21];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK_LOW;
          end
        end
        CHECK_LOW: begin
          state <= CHECK_HIGH;
        end
        CHECK_HIGH: begin
          if (greater_equal) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= STEP_LOW;
          end
        end
        STEP_LOW: begin
          state <= STEP_HIGH;
        end
        default: begin
          if (count == 5'd1) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= STEP_LOW;
          end
        end
      endcase
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      remainder <= dividend_high;
      denominator <= divisor;
      feed <= dividend_low;
      count <= quotient_bits;
      quotient <= 17'd0;
      saturated <= 1'b0;
    end else if (state == CHECK_HIGH) begin
      saturated <= greater_equal;
    end else if (state == STEP_LOW) begin
      feed <= {feed[15:0], 1'b0};
    end else if (state == STEP_HIGH) begin
      remainder <= greater_equal ? {high_result[20:0], low_difference} : trial;
      quotient <= {quotient[15:0], greater_equal};
      count <= count - 5'd1;
    end
  end

endmodule
