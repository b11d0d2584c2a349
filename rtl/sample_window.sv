// Integer delay: selects the 15 window samples that feed the Farrow taps of all lanes.
module sample_window (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [95:0]  beat,
  input  logic         beat_valid,
  input  logic [1:0]   integer_delay,
  output logic [119:0] span          // window samples 9-D to 23-D
);

  logic [47:0]  last_beat;           // lanes 6 to 11 of the previous valid beat
  logic [143:0] window;              // window samples 6 to 23

  // PREVIOUS VALID BEAT
  // Cleared by reset, so that the first beat after a reset sees zeros instead of the power-up state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_beat <= 48'd0;
    end else if (beat_valid) begin
      last_beat <= beat[95:48];
    end
  end

  assign window = {beat, last_beat};

  // INTEGER DELAY SELECT
  always_comb begin
    case (integer_delay)
      2'd0:    span = window[3*8 +: 120];
      2'd1:    span = window[2*8 +: 120];
      2'd2:    span = window[1*8 +: 120];
      default: span = window[0*8 +: 120];
    endcase
  end

endmodule
