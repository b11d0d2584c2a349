// Clock-tone bin estimator: NCO, sine table, mixer, bin accumulators and bank control.
module tone_estimator #(
  parameter int TAPS = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,       // stage 8 valid
  input  logic [TAPS*8-1:0]    taps,             // stage 8 corrected samples
  input  logic                 sweep_start,      // boundary register
  input  logic [10:0]          dwell,
  input  logic [23:0]          tone_center,
  input  logic [23:0]          tone_step,
  output logic [TAPS*15-1:0]   tap_square,       // registered squares, shared with the moments
  output logic                 recording,
  output logic [5:0]           bin,
  output logic                 current_bank,
  output logic                 previous_valid,
  output logic                 sweep_done,
  output logic [1:0]           write_enable,     // one per bank
  output logic [5:0]           write_address,
  output logic [63:0]          write_data
);

  // QUARTER-WAVE SINE TABLE
  // round(127 sin(2 pi i / 256)) for i = 0 to 64. The rest of the table follows by symmetry with no
  // rounding difference, because no value of the full table lies at a half.
  function automatic logic [6:0] quarter_sine(input logic [6:0] offset);
    case (offset)
      7'd0:    return 7'd0;
      7'd1:    return 7'd3;
      7'd2:    return 7'd6;
      7'd3:    return 7'd9;
      7'd4:    return 7'd12;
      7'd5:    return 7'd16;
      7'd6:    return 7'd19;
      7'd7:    return 7'd22;
      7'd8:    return 7'd25;
      7'd9:    return 7'd28;
      7'd10:   return 7'd31;
      7'd11:   return 7'd34;
      7'd12:   return 7'd37;
      7'd13:   return 7'd40;
      7'd14:   return 7'd43;
      7'd15:   return 7'd46;
      7'd16:   return 7'd49;
      7'd17:   return 7'd51;
      7'd18:   return 7'd54;
      7'd19:   return 7'd57;
      7'd20:   return 7'd60;
      7'd21:   return 7'd63;
      7'd22:   return 7'd65;
      7'd23:   return 7'd68;
      7'd24:   return 7'd71;
      7'd25:   return 7'd73;
      7'd26:   return 7'd76;
      7'd27:   return 7'd78;
      7'd28:   return 7'd81;
      7'd29:   return 7'd83;
      7'd30:   return 7'd85;
      7'd31:   return 7'd88;
      7'd32:   return 7'd90;
      7'd33:   return 7'd92;
      7'd34:   return 7'd94;
      7'd35:   return 7'd96;
      7'd36:   return 7'd98;
      7'd37:   return 7'd100;
      7'd38:   return 7'd102;
      7'd39:   return 7'd104;
      7'd40:   return 7'd106;
      7'd41:   return 7'd107;
      7'd42:   return 7'd109;
      7'd43:   return 7'd111;
      7'd44:   return 7'd112;
      7'd45:   return 7'd113;
      7'd46:   return 7'd115;
      7'd47:   return 7'd116;
      7'd48:   return 7'd117;
      7'd49:   return 7'd118;
      7'd50:   return 7'd120;
      7'd51:   return 7'd121;
      7'd52:   return 7'd122;
      7'd53:   return 7'd122;
      7'd54:   return 7'd123;
      7'd55:   return 7'd124;
      7'd56:   return 7'd125;
      7'd57:   return 7'd125;
      7'd58:   return 7'd126;
      7'd59:   return 7'd126;
      7'd60:   return 7'd126;
      default: return 7'd127;
    endcase
  endfunction

  // Sine as sign and magnitude, so that the mixer multiplies unsigned values and the sign is
  // applied in the accumulator.
  function automatic logic [7:0] sine(input logic [7:0] index);
    logic [6:0] magnitude;
    if (index[6]) begin
      magnitude = quarter_sine(7'd64 - {1'b0, index[5:0]});
    end else begin
      magnitude = quarter_sine({1'b0, index[5:0]});
    end
    return {index[7], magnitude};
  endfunction

  // SWEEP CONTROL
  logic        sweep_complete;
  logic [10:0] tap_count;
  logic [10:0] dwell_last;
  logic [23:0] step;
  logic [23:0] frequency;
  logic [23:0] phase;
  logic        beat_in_sweep;
  logic        bin_last;
  logic        sweep_last;

  assign beat_in_sweep = recording & beat_valid;
  assign bin_last      = tap_count == dwell_last;
  assign sweep_last    = bin_last & (bin == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recording      <= 1'b0;
      sweep_complete <= 1'b0;
      current_bank   <= 1'b0;
      previous_valid <= 1'b0;
      bin            <= 6'd0;
      tap_count      <= 11'd0;
      dwell_last     <= 11'd0;
      step           <= 24'd0;
      frequency      <= 24'd0;
      phase          <= 24'd0;
    end else if (sweep_start) begin
      recording      <= 1'b1;
      sweep_complete <= 1'b0;
      current_bank   <= ~current_bank;
      previous_valid <= sweep_complete | (beat_in_sweep & sweep_last);
      bin            <= 6'd0;
      tap_count      <= 11'd0;
      dwell_last     <= dwell - 11'(TAPS);
      step           <= tone_step;
      frequency      <= tone_center - (tone_step << 5);
      phase          <= 24'd0;
    end else if (beat_in_sweep) begin
      if (bin_last) begin
        bin       <= bin + 6'd1;
        tap_count <= 11'd0;
        frequency <= frequency + step;
        phase     <= 24'd0;
        if (bin == 6'd63) begin
          recording      <= 1'b0;
          sweep_complete <= 1'b1;
        end
      end else begin
        tap_count <= tap_count + 11'(TAPS);
        phase     <= phase + (frequency << 3) + (frequency << 2);
      end
    end
  end

  // STAGE E1: TAG, TAP PHASE, SQUARE
  logic              mix_valid_1;
  logic              bin_first_1;
  logic              bin_last_1;
  logic              sweep_last_1;
  logic [5:0]        bin_1;
  logic              bank_1;
  logic [7:0]        index_1 [TAPS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mix_valid_1  <= 1'b0;
      sweep_last_1 <= 1'b0;
    end else begin
      mix_valid_1  <= beat_in_sweep;
      sweep_last_1 <= beat_in_sweep & sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_first_1 <= tap_count == 11'd0;
    bin_last_1  <= bin_last;
    bin_1       <= bin;
    bank_1      <= current_bank;
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_1
    localparam int LANE = t * 12 / TAPS;
    logic [23:0]       lane_phase;
    logic [7:0]        index;
    logic signed [7:0] sample;

    // Lane offset LANE * f as a sum of shifted copies of f
    always_comb begin
      lane_phase = phase;
      for (int b = 0; b < 4; b++) begin
        if (LANE[b]) begin
          lane_phase = lane_phase + (frequency << b);
        end
      end
    end

    assign index  = lane_phase[23:16];
    assign sample = taps[t*8 +: 8];

    always_ff @(posedge clk) begin
      index_1[t]             <= index;
      tap_square[t*15 +: 15] <= 15'(sample * sample);
    end
  end

  // STAGE E2: COSINE AND NEGATED SINE
  logic        mix_valid_2;
  logic        bin_first_2;
  logic        bin_last_2;
  logic        sweep_last_2;
  logic [5:0]  bin_2;
  logic        bank_2;
  logic [14:0] square_2 [TAPS];
  logic [7:0]  cosine_2 [TAPS];          // sign and magnitude
  logic [7:0]  sine_negated_2 [TAPS];    // sign and magnitude

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mix_valid_2  <= 1'b0;
      sweep_last_2 <= 1'b0;
    end else begin
      mix_valid_2  <= mix_valid_1;
      sweep_last_2 <= sweep_last_1;
    end
  end

  always_ff @(posedge clk) begin
    bin_first_2 <= bin_first_1;
    bin_last_2  <= bin_last_1;
    bin_2       <= bin_1;
    bank_2      <= bank_1;
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_2
    always_ff @(posedge clk) begin
      square_2[t]       <= tap_square[t*15 +: 15];
      cosine_2[t]       <= sine(index_1[t] + 8'd64);
      sine_negated_2[t] <= sine(index_1[t] + 8'd128);
    end
  end

  // SWEEP DONE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_last_2;
    end
  end

  // STAGE E3: MIXER PRODUCTS
  logic        mix_valid_3;
  logic        bin_first_3;
  logic        bin_last_3;
  logic [5:0]  bin_3;
  logic        bank_3;
  logic [21:0] real_3 [TAPS];            // magnitude
  logic [21:0] imaginary_3 [TAPS];       // magnitude
  logic        real_negative_3 [TAPS];
  logic        imaginary_negative_3 [TAPS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mix_valid_3 <= 1'b0;
    end else begin
      mix_valid_3 <= mix_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    bin_first_3 <= bin_first_2;
    bin_last_3  <= bin_last_2;
    bin_3       <= bin_2;
    bank_3      <= bank_2;
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap_3
    logic [21:0] real_product;
    logic [21:0] imaginary_product;

    // Unsigned 15 x 7 products as sums of partial products
    always_comb begin
      real_product      = 22'd0;
      imaginary_product = 22'd0;
      for (int b = 0; b < 7; b++) begin
        real_product      = real_product + ((22'(square_2[t]) << b) & {22{cosine_2[t][b]}});
        imaginary_product = imaginary_product + ((22'(square_2[t]) << b) & {22{sine_negated_2[t][b]}});
      end
    end

    always_ff @(posedge clk) begin
      real_3[t]               <= real_product;
      imaginary_3[t]          <= imaginary_product;
      real_negative_3[t]      <= cosine_2[t][7];
      imaginary_negative_3[t] <= sine_negated_2[t][7];
    end
  end

  // STAGE E4: SUMS OVER THE TAPS
  // A negative product enters as its ones' complement plus one, the one added beside it.
  logic               mix_valid_4;
  logic               bin_first_4;
  logic               bin_last_4;
  logic [5:0]         bin_4;
  logic               bank_4;
  logic [24:0]        real_tap_sum;
  logic [24:0]        imaginary_tap_sum;
  logic signed [24:0] real_4;
  logic signed [24:0] imaginary_4;

  always_comb begin
    real_tap_sum      = 25'd0;
    imaginary_tap_sum = 25'd0;
    for (int t = 0; t < TAPS; t++) begin
      real_tap_sum      = real_tap_sum + (25'(real_3[t]) ^ {25{real_negative_3[t]}})
                          + 25'(real_negative_3[t]);
      imaginary_tap_sum = imaginary_tap_sum + (25'(imaginary_3[t]) ^ {25{imaginary_negative_3[t]}})
                          + 25'(imaginary_negative_3[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mix_valid_4 <= 1'b0;
    end else begin
      mix_valid_4 <= mix_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    real_4      <= real_tap_sum;
    imaginary_4 <= imaginary_tap_sum;
    bin_first_4 <= bin_first_3;
    bin_last_4  <= bin_last_3;
    bin_4       <= bin_3;
    bank_4      <= bank_3;
  end

  // STAGE E5: BIN ACCUMULATORS
  logic        accumulator_clk;
  logic [31:0] real_accumulator;
  logic [31:0] imaginary_accumulator;
  logic        write_5;
  logic        bank_5;

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (mix_valid_4 | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!reset_n) begin
      real_accumulator      <= 32'd0;
      imaginary_accumulator <= 32'd0;
    end else if (bin_first_4) begin
      real_accumulator      <= 32'(real_4);
      imaginary_accumulator <= 32'(imaginary_4);
    end else begin
      real_accumulator      <= real_accumulator + 32'(real_4);
      imaginary_accumulator <= imaginary_accumulator + 32'(imaginary_4);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_5 <= 1'b0;
    end else begin
      write_5 <= mix_valid_4 & bin_last_4;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= bin_4;
    bank_5        <= bank_4;
  end

  // BIN WRITE, EDGE E + 6
  assign write_enable = {write_5 & bank_5, write_5 & ~bank_5};
  assign write_data   = {imaginary_accumulator, real_accumulator};

endmodule
