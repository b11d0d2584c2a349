// Per-bin processing of a recorded sweep: spectra, averages, differential phases, slopes and moments.
module spectral_estimator (
  input  logic         clk,
  input  logic         rst_n,

  // CONTROL
  input  logic         start,
  input  logic         enable,
  input  logic         replace,
  input  logic         written,
  input  logic [4:0]   spectrum_shift,
  input  logic [2:0]   avg_shift,
  input  logic [2:0]   loop_shift,
  input  logic [23:0]  tone_step,
  input  logic [20:0]  delay_settings,     // XQ, YI, YQ
  output logic         processing,
  output logic         done,

  // PARTITION READS
  output logic         read_request,
  output logic [1:0]   read_target,
  output logic [7:0]   read_address,
  input  logic [255:0] csr_rdata,

  // AVERAGE MEMORIES
  output logic         auto_enable,
  output logic         auto_write,
  output logic [7:0]   auto_address,
  output logic [63:0]  auto_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  auto_read_data,     // the high word of an auto-spectrum is always 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cross_enable,
  output logic         cross_write,
  output logic [7:0]   cross_address,
  output logic [63:0]  cross_write_data,
  input  logic [63:0]  cross_read_data,

  // FIRMWARE READS OF THE AVERAGES
  input  logic         firmware_read,
  input  logic         firmware_read_cross,
  input  logic [7:0]   firmware_read_address,
  output logic         firmware_read_accept,
  output logic         firmware_read_return,
  output logic [63:0]  firmware_read_data,

  // RESULTS
  output logic [31:0]  residuals,          // pair 0 in bits 7:0
  output logic [9:0]   k_estimate_x,
  output logic [9:0]   k_estimate_y,
  output logic [15:0]  imbalance_x,
  output logic [15:0]  imbalance_y,
  output logic [20:0]  update_delays       // XQ, YI, YQ
);

  localparam logic [2:0] KIND_POWER = 3'd0;
  localparam logic [2:0] KIND_CROSS_RE = 3'd1;
  localparam logic [2:0] KIND_CROSS_IM = 3'd2;
  localparam logic [2:0] KIND_DIFF_RE = 3'd3;
  localparam logic [2:0] KIND_DIFF_IM = 3'd4;

  localparam int PERIOD = 40;
  localparam int LAST_BIN_PERIOD = 64;
  localparam int JOB_START_SLOT = 30;

  // TIME BASE
  // A bin period is 40 cycles; the work on bin b starts in period b and ends in period b + 1.
  logic       active;
  logic [6:0] period;
  logic [5:0] slot;
  logic       bin_phase;
  logic       lag0;
  logic       lag1;
  logic [5:0] bin0;
  logic [5:0] bin1;
  logic       job_chain_done;

  assign bin_phase = active && period <= 7'(LAST_BIN_PERIOD);
  assign lag0 = bin_phase && period <= 7'd63;
  assign lag1 = bin_phase && period >= 7'd1;
  assign bin0 = period[5:0];
  assign bin1 = 6'(period - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      period <= 7'd0;
      slot <= 6'd0;
    end else if (!enable) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      period <= 7'd0;
      slot <= 6'd0;
    end else if (active) begin
      if (job_chain_done) begin
        active <= 1'b0;
      end
      if (slot == 6'(PERIOD - 1)) begin
        slot <= 6'd0;
        if (period != 7'd127) begin
          period <= period + 7'd1;
        end
      end else begin
        slot <= slot + 6'd1;
      end
    end
  end

  assign processing = active;

  logic replace_active;

  always_ff @(posedge clk) begin
    if (start) begin
      replace_active <= replace;
    end
  end

  // PARTITION READS
  // Bins of the four partitions in slots 0 to 3, moments in slots 10 to 12 of periods 0 and 2.
  logic moment_period;

  assign moment_period = active && (period == 7'd0 || period == 7'd2);

  always_comb begin
    read_request = 1'b0;
    read_target = 2'd0;
    read_address = {2'b01, bin0};
    if (lag0 && slot <= 6'd3) begin
      read_request = 1'b1;
      read_target = slot[1:0];
    end else if (moment_period && slot >= 6'd10 && slot <= 6'd12) begin
      read_request = 1'b1;
      read_target = {period[1], slot == 6'd11};
      read_address = slot == 6'd12 ? 8'h09 : 8'h08;
    end
  end

  logic [3:0]  read_track;
  logic [7:0]  read_track_target;
  logic [63:0] partition_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_track <= 4'd0;
    end else begin
      read_track <= {read_track[2:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_track_target <= {read_track_target[5:0], read_target};
  end

  always_ff @(posedge clk) begin
    if (read_track[3]) begin
      partition_capture <= csr_rdata[64 * read_track_target[7:6] +: 64];
    end
  end

  // SCALED SPECTRA
  function automatic logic [15:0] scale(input logic [31:0] value, input logic [4:0] shift);
    logic signed [31:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 32'sd32767) begin
      scale = 16'h7FFF;
    end else if (shifted < -32'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  logic [31:0] spectrum [4];      // {im, re} of each partition, 16 bits each

  always_ff @(posedge clk) begin
    if (lag0 && slot >= 6'd5 && slot <= 6'd8) begin
      spectrum[2'(slot - 6'd5)] <= {scale(partition_capture[63:32], spectrum_shift),
                                   scale(partition_capture[31:0], spectrum_shift)};
    end
  end

  // NORMALIZATION PIPELINE
  // Started per pair at slots 13, 16, 33 and 36, it reads the new average of bin b and the one
  // of bin b - 1, and issues the two differential products seven and eight cycles later, which
  // falls in the next period for pairs 2 and 3.
  logic       norm_start;
  logic [1:0] norm_start_pair;
  logic [8:1] norm_valid;
  logic [1:0] norm_pair [1:8];

  always_comb begin
    norm_start = 1'b0;
    norm_start_pair = 2'd0;
    if (lag0 && period >= 7'd1) begin
      case (slot)
        6'd13: begin
          norm_start = 1'b1;
          norm_start_pair = 2'd0;
        end
        6'd16: begin
          norm_start = 1'b1;
          norm_start_pair = 2'd1;
        end
        6'd33: begin
          norm_start = 1'b1;
          norm_start_pair = 2'd2;
        end
        6'd36: begin
          norm_start = 1'b1;
          norm_start_pair = 2'd3;
        end
        default: begin
          norm_start = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 8'd0;
    end else if (!active) begin
      norm_valid <= 8'd0;
    end else begin
      norm_valid <= {norm_valid[7:1], norm_start};
    end
  end

  always_ff @(posedge clk) begin
    norm_pair[1] <= norm_start_pair;
    for (int s = 2; s < 9; s++) begin
      norm_pair[s] <= norm_pair[s - 1];
    end
  end

  function automatic logic [4:0] sign_bits(input logic [31:0] value);
    logic [30:0] difference;
    difference = value[30:0] ^ {31{value[31]}};
    sign_bits = 5'd31;
    for (int i = 0; i < 31; i++) begin
      if (difference[i]) begin
        sign_bits = 5'(30 - i);
      end
    end
  endfunction

  function automatic logic [4:0] smaller(input logic [4:0] a, input logic [4:0] b);
    smaller = a < b ? a : b;
  endfunction

  function automatic logic [15:0] normalize(input logic [31:0] value, input logic [4:0] shift);
    normalize = 16'((value << shift) >> 16);
  endfunction

  logic [63:0] cross_capture;
  logic [63:0] u_average;
  logic [63:0] v_average;
  logic [4:0]  norm_shift;
  logic [31:0] u_normal;       // {im, re}
  logic [31:0] v_normal;

  always_ff @(posedge clk) begin
    if (norm_valid[3]) begin
      u_average <= cross_capture;
    end
    if (norm_valid[4]) begin
      v_average <= cross_capture;
    end
    if (norm_valid[5]) begin
      norm_shift <= smaller(smaller(sign_bits(u_average[31:0]), sign_bits(u_average[63:32])),
                            smaller(sign_bits(v_average[31:0]), sign_bits(v_average[63:32])));
    end
    if (norm_valid[6]) begin
      u_normal <= {normalize(u_average[63:32], norm_shift), normalize(u_average[31:0], norm_shift)};
      v_normal <= {normalize(v_average[63:32], norm_shift), normalize(v_average[31:0], norm_shift)};
    end
  end

  // PRODUCT ISSUE
  logic       issue;
  logic [2:0] issue_kind;
  logic [1:0] issue_index;
  logic [5:0] issue_bin;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_POWER;
    issue_index = 2'd0;
    issue_bin = bin0;
    if (norm_valid[7]) begin
      issue = 1'b1;
      issue_kind = KIND_DIFF_RE;
      issue_index = norm_pair[7];
      issue_bin = norm_pair[7][1] ? bin1 : bin0;
    end else if (norm_valid[8]) begin
      issue = 1'b1;
      issue_kind = KIND_DIFF_IM;
      issue_index = norm_pair[8];
      issue_bin = norm_pair[8][1] ? bin1 : bin0;
    end else if (lag1 && (slot == 6'd2 || slot == 6'd5)) begin
      issue = 1'b1;
      issue_kind = KIND_POWER;
      issue_index = slot == 6'd2 ? 2'd2 : 2'd3;
      issue_bin = bin1;
    end else if (lag0) begin
      case (slot)
        6'd7, 6'd8: begin
          issue = 1'b1;
          issue_index = 2'd0;
        end
        6'd10, 6'd11: begin
          issue = 1'b1;
          issue_index = 2'd1;
        end
        6'd18, 6'd19: begin
          issue = 1'b1;
          issue_index = 2'd2;
        end
        6'd25, 6'd26: begin
          issue = 1'b1;
          issue_index = 2'd3;
        end
        6'd12, 6'd13: begin
          issue = 1'b1;
          issue_index = slot == 6'd12 ? 2'd0 : 2'd1;
        end
        default: begin
          issue = 1'b0;
        end
      endcase
      case (slot)
        6'd7, 6'd10, 6'd18, 6'd25: issue_kind = KIND_CROSS_RE;
        6'd8, 6'd11, 6'd19, 6'd26: issue_kind = KIND_CROSS_IM;
        default: issue_kind = KIND_POWER;
      endcase
    end
  end

  // Operands: the first and second factor of each kind
  logic [31:0] first;
  logic [31:0] second;
  logic        imaginary;

  always_comb begin
    case (issue_kind)
      KIND_POWER: begin
        first = spectrum[issue_index];
        second = spectrum[issue_index];
      end
      KIND_CROSS_RE, KIND_CROSS_IM: begin
        case (issue_index)
          2'd0: begin
            first = spectrum[0];
            second = spectrum[1];
          end
          2'd1: begin
            first = spectrum[2];
            second = spectrum[3];
          end
          2'd2: begin
            first = spectrum[0];
            second = spectrum[2];
          end
          default: begin
            first = spectrum[1];
            second = spectrum[3];
          end
        endcase
      end
      default: begin
        first = u_normal;
        second = v_normal;
      end
    endcase
  end

  assign imaginary = issue_kind == KIND_CROSS_IM || issue_kind == KIND_DIFF_IM;

  // PRODUCT PIPELINE
  // Real kinds form first_re second_re + first_im second_im, imaginary kinds
  // first_im second_re - first_re second_im.
  logic               stage1_valid;
  logic               stage2_valid;
  logic               stage3_valid;
  logic               stage4_valid;
  logic [2:0]         stage1_kind;
  logic [2:0]         stage2_kind;
  logic [2:0]         stage3_kind;
  logic [2:0]         stage4_kind;
  logic [7:0]         stage1_target;
  logic [7:0]         stage2_target;
  logic [7:0]         stage3_target;
  logic [7:0]         stage4_target;
  logic signed [15:0] factor0_a;
  logic signed [15:0] factor0_b;
  logic signed [15:0] factor1_a;
  logic signed [15:0] factor1_b;
  logic signed [23:0] partial0_high;
  logic signed [24:0] partial0_low;
  logic signed [23:0] partial1_high;
  logic signed [24:0] partial1_low;
  logic signed [32:0] product0;
  logic signed [32:0] product1;
  logic signed [32:0] combined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue && active;
      stage2_valid <= stage1_valid && active;
      stage3_valid <= stage2_valid && active;
      stage4_valid <= stage3_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= issue_kind;
    stage2_kind <= stage1_kind;
    stage3_kind <= stage2_kind;
    stage4_kind <= stage3_kind;
    stage1_target <= {issue_index, issue_bin};
    stage2_target <= stage1_target;
    stage3_target <= stage2_target;
    stage4_target <= stage3_target;
  end

  always_ff @(posedge clk) begin
    factor0_a <= imaginary ? first[31:16] : first[15:0];
    factor0_b <= second[15:0];
    factor1_a <= imaginary ? first[15:0] : first[31:16];
    factor1_b <= second[31:16];
  end

  // Each 16 x 16 product is formed as two 16 x 8 halves, which are summed with the other product
  // in the next stage, so neither stage holds a whole multiplier and its carry chain.
  always_ff @(posedge clk) begin
    partial0_high <= factor0_a * $signed(factor0_b[15:8]);
    partial0_low <= factor0_a * $signed({1'b0, factor0_b[7:0]});
    partial1_high <= factor1_a * $signed(factor1_b[15:8]);
    partial1_low <= factor1_a * $signed({1'b0, factor1_b[7:0]});
  end

  assign product0 = (33'(partial0_high) <<< 8) + 33'(partial0_low);
  assign product1 = (33'(partial1_high) <<< 8) + 33'(partial1_low);

  always_ff @(posedge clk) begin
    if (stage2_kind == KIND_CROSS_IM || stage2_kind == KIND_DIFF_IM) begin
      combined <= product0 - product1;
    end else begin
      combined <= product0 + product1;
    end
  end

  // AVERAGING
  logic [31:0]        auto_capture;
  logic [31:0]        new_value;
  logic [31:0]        old_value;
  logic [31:0]        base;
  logic signed [32:0] difference;
  logic [2:0]         step_shift;
  logic signed [32:0] scaled;
  logic [31:0]        average;
  logic [31:0]        real_hold;

  assign new_value = 32'(combined >>> 1);

  always_comb begin
    case (stage3_kind)
      KIND_POWER: old_value = auto_capture;
      KIND_CROSS_RE: old_value = cross_capture[31:0];
      default: old_value = cross_capture[63:32];
    endcase
  end

  always_ff @(posedge clk) begin
    base <= replace_active ? 32'd0 : old_value;
    difference <= $signed({new_value[31], new_value}) - $signed({replace_active ? 1'b0 : old_value[31],
                                                                 replace_active ? 32'd0 : old_value});
    step_shift <= replace_active ? 3'd0 : avg_shift;
  end

  assign scaled = difference >>> step_shift;
  assign average = 32'(base + scaled);

  always_ff @(posedge clk) begin
    if (stage4_valid && stage4_kind == KIND_CROSS_RE) begin
      real_hold <= average;
    end
  end

  // DIFFERENTIAL PHASES
  logic [24:0] difference_re;
  logic        load_a;
  logic        load_b;
  logic [27:0] cordic_x;
  logic [27:0] cordic_y;

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_kind == KIND_DIFF_RE) begin
      difference_re <= combined[32:8];
    end
  end

  assign cordic_x = {{3{difference_re[24]}}, difference_re};
  assign cordic_y = {{3{combined[32]}}, combined[32:8]};
  assign load_a = stage3_valid && stage3_kind == KIND_DIFF_IM && !stage3_target[6];
  assign load_b = stage3_valid && stage3_kind == KIND_DIFF_IM && stage3_target[6];

  // The step into bin b is weighted by b (64 - b), which travels with the vector as its tag.
  logic [10:0] step_bin;
  logic [10:0] step_weight;
  logic [12:0] cordic_tag;

  assign step_bin = {5'd0, stage3_target[5:0]};
  assign step_weight = step_bin * (11'd64 - step_bin);
  assign cordic_tag = {stage3_target[7:6], step_weight};

  logic        result_a;
  logic        result_b;
  logic [19:0] phase_a;
  logic [19:0] phase_b;
  logic [12:0] tag_a;
  logic [12:0] tag_b;

  cordic_vectoring #(.TAG_WIDTH(13)) u_cordic_a (
    .clk(clk),
    .rst_n(rst_n),
    .load(load_a),
    .x_in(cordic_x),
    .y_in(cordic_y),
    .tag_in(cordic_tag),
    .result_valid(result_a),
    .phase(phase_a),
    .tag_out(tag_a)
  );

  cordic_vectoring #(.TAG_WIDTH(13)) u_cordic_b (
    .clk(clk),
    .rst_n(rst_n),
    .load(load_b),
    .x_in(cordic_x),
    .y_in(cordic_y),
    .tag_in(cordic_tag),
    .result_valid(result_b),
    .phase(phase_b),
    .tag_out(tag_b)
  );

  // Slope sums. Unit A finishes in slots 4 and 24 and unit B in slots 7 and 27, so one
  // weighting multiplier serves both.
  logic               weigh;
  logic [1:0]         weigh_pair;
  logic signed [30:0] weighted;
  logic signed [35:0] slope_sum [4];
  logic signed [19:0] phase;
  logic [12:0]        phase_tag;

  assign phase = result_a ? phase_a : phase_b;
  assign phase_tag = result_a ? tag_a : tag_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weigh <= 1'b0;
    end else begin
      weigh <= (result_a || result_b) && active;
    end
  end

  always_ff @(posedge clk) begin
    weigh_pair <= phase_tag[12:11];
    weighted <= phase * $signed({1'b0, phase_tag[10:0]});
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 4; p++) begin
        slope_sum[p] <= 36'sd0;
      end
    end else if (weigh) begin
      slope_sum[weigh_pair] <= slope_sum[weigh_pair] + 36'(weighted);
    end
  end

  // AVERAGE MEMORY PORTS
  // The estimator's accesses come from the fixed schedule; a firmware read takes a cycle they leave free.
  logic auto_next;
  logic auto_next_write;
  logic [7:0] auto_next_address;
  logic cross_next;
  logic cross_next_write;
  logic [7:0] cross_next_address;
  logic auto_free;
  logic cross_free;

  always_comb begin
    auto_next = 1'b0;
    auto_next_write = 1'b0;
    auto_next_address = stage4_target;
    cross_next = 1'b0;
    cross_next_write = 1'b0;
    cross_next_address = stage4_target;
    if (stage4_valid && stage4_kind == KIND_POWER) begin
      auto_next = 1'b1;
      auto_next_write = 1'b1;
    end else if (issue && active && issue_kind == KIND_POWER) begin
      auto_next = 1'b1;
      auto_next_address = {issue_index, issue_bin};
    end
    if (stage4_valid && stage4_kind == KIND_CROSS_IM) begin
      cross_next = 1'b1;
      cross_next_write = 1'b1;
    end else if (issue && active && issue_kind == KIND_CROSS_RE) begin
      cross_next = 1'b1;
      cross_next_address = {issue_index, issue_bin};
    end else if (norm_start) begin
      cross_next = 1'b1;
      cross_next_address = {norm_start_pair, bin0};
    end else if (norm_valid[1]) begin
      cross_next = 1'b1;
      cross_next_address = {norm_pair[1], 6'(bin0 - 6'd1)};
    end
  end

  // A cross read issued the cycle after a real cross product would overwrite the old average that
  // the imaginary part still needs.
  assign auto_free = !auto_next;
  assign cross_free = !cross_next && !(stage1_valid && stage1_kind == KIND_CROSS_RE);
  assign firmware_read_accept = firmware_read && (firmware_read_cross ? cross_free : auto_free);

  logic auto_read_present;
  logic cross_read_present;
  logic firmware_present;
  logic firmware_captured;
  logic firmware_cross_present;
  logic firmware_cross_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_enable <= 1'b0;
      auto_write <= 1'b0;
      cross_enable <= 1'b0;
      cross_write <= 1'b0;
      auto_read_present <= 1'b0;
      cross_read_present <= 1'b0;
      firmware_present <= 1'b0;
      firmware_captured <= 1'b0;
      firmware_read_return <= 1'b0;
    end else begin
      auto_enable <= auto_next || (firmware_read_accept && !firmware_read_cross);
      auto_write <= auto_next_write;
      cross_enable <= cross_next || (firmware_read_accept && firmware_read_cross);
      cross_write <= cross_next_write;
      auto_read_present <= auto_enable && !auto_write;
      cross_read_present <= cross_enable && !cross_write;
      firmware_present <= firmware_read_accept;
      firmware_captured <= firmware_present;
      firmware_read_return <= firmware_captured;
    end
  end

  always_ff @(posedge clk) begin
    auto_address <= auto_next ? auto_next_address : firmware_read_address;
    cross_address <= cross_next ? cross_next_address : firmware_read_address;
    auto_write_data <= {32'd0, average};
    cross_write_data <= {average, real_hold};
    firmware_cross_present <= firmware_read_cross;
    firmware_cross_captured <= firmware_cross_present;
  end

  always_ff @(posedge clk) begin
    if (auto_read_present) begin
      auto_capture <= auto_read_data[31:0];
    end
    if (cross_read_present) begin
      cross_capture <= cross_read_data;
    end
  end

  always_comb begin
    if (!written) begin
      firmware_read_data = 64'd0;
    end else if (firmware_cross_captured) begin
      firmware_read_data = cross_capture;
    end else begin
      firmware_read_data = {32'd0, auto_capture};
    end
  end

  // MOMENTS
  logic signed [40:0] own_first;
  logic signed [40:0] own_sum;
  logic signed [40:0] own_difference;
  logic signed [40:0] moment;

  assign moment = 41'($signed(partition_capture[39:0]));

  always_ff @(posedge clk) begin
    if (moment_period && slot == 6'd15) begin
      own_first <= moment;
    end
    if (moment_period && slot == 6'd16) begin
      own_sum <= own_first + moment;
      own_difference <= own_first - moment;
    end
  end

  // DIVISION JOBS
  // Jobs 0 to 3 are k and imbalance of X and Y, 4 to 7 the residuals of pairs 0 to 3.
  logic        job_request;
  logic [2:0]  job_request_id;
  logic        job_start;
  logic [2:0]  job_next;
  logic [2:0]  job;
  logic        job_running;
  logic [41:0] dividend_high;
  logic [16:0] dividend_low;
  logic [41:0] divisor;
  logic [4:0]  quotient_bits;
  logic        negative;
  logic        negative_next;
  logic        zero_divisor;
  logic        zero_divisor_next;
  logic        divider_done;
  logic [16:0] quotient;
  logic        saturated;
  logic        rounding;
  logic [16:0] magnitude;
  logic [2:0]  rounding_job;
  logic        rounding_negative;
  logic        rounding_zero;
  logic        last_job_done;
  logic signed [40:0] numerator;
  logic [40:0] numerator_magnitude;
  logic [28:0] tone_21;
  logic [39:0] tone_span;       // 43680 TONE_STEP, two cycles behind the register

  always_ff @(posedge clk) begin
    tone_21 <= {tone_step, 4'd0} + {2'd0, tone_step, 2'd0} + {5'd0, tone_step};
    tone_span <= {tone_21, 11'd0} + {6'd0, tone_21, 5'd0};
  end

  // A job is requested one cycle before the divider starts, so the operand select comes from a register.
  always_comb begin
    job_request = 1'b0;
    job_request_id = 3'd0;
    if (moment_period && slot == 6'd16) begin
      job_request = 1'b1;
      job_request_id = {1'b0, period[1], 1'b0};
    end else if (divider_done && job_running && !job[0] && !job[2]) begin
      job_request = 1'b1;
      job_request_id = job + 3'd1;
    end else if (active && period == 7'(LAST_BIN_PERIOD) && slot == 6'(JOB_START_SLOT)) begin
      job_request = 1'b1;
      job_request_id = 3'd4;
    end else if (divider_done && job_running && job[2] && job != 3'd7) begin
      job_request = 1'b1;
      job_request_id = job + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= job_request && active;
    end
  end

  always_ff @(posedge clk) begin
    if (job_request) begin
      job_next <= job_request_id;
    end
  end

  always_comb begin
    case (job_next)
      3'd0, 3'd2: numerator = moment;
      3'd1, 3'd3: numerator = own_difference;
      default: numerator = 41'(slope_sum[job_next[1:0]]);
    endcase
  end

  // The numerator passes one register before its magnitude is taken, and the divider starts a cycle after the
  // job. Straight from the operand select into the divider's remainder it was 73.8 ps short after the clock tree
  // (u_estimator.slope_sum[1][9]_reg to u_estimator.u_divider.remainder[38]_reg). Every job takes one cycle more.
  logic               divider_start;
  logic signed [40:0] divider_numerator;
  logic [41:0]        divider_divisor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_start <= 1'b0;
    end else begin
      divider_start <= job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      divider_numerator <= numerator;
      divider_divisor <= divisor;
    end
  end

  assign numerator_magnitude = divider_numerator[40] ? 41'(-divider_numerator) : divider_numerator;
  assign negative_next = numerator[40];

  // The divider returns floor(2 |n| / d) for n = 1024 cross, 32768 (own_I - own_Q) and 512 Q_p, as
  // the dividends |cross| 2^11, |difference| 2^16 and |Q_p| 2^10 split above their lowest 11, 17 and 9 bits.
  always_comb begin
    dividend_low = 17'd0;
    case (job)
      3'd0, 3'd2: begin
        dividend_high = {1'b0, numerator_magnitude};
        quotient_bits = 5'd11;
      end
      3'd1, 3'd3: begin
        dividend_high = {2'd0, numerator_magnitude[40:1]};
        dividend_low = {numerator_magnitude[0], 16'd0};
        quotient_bits = 5'd17;
      end
      default: begin
        dividend_high = {numerator_magnitude, 1'b0};
        quotient_bits = 5'd9;
      end
    endcase
  end

  always_comb begin
    if (job_next[2]) begin
      divisor = {2'd0, tone_span};
      zero_divisor_next = tone_step == 24'd0;
    end else begin
      divisor = {1'b0, own_sum};
      zero_divisor_next = own_sum <= 41'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_running <= 1'b0;
    end else if (!active) begin
      job_running <= 1'b0;
    end else if (job_start) begin
      job_running <= 1'b1;
    end else if (divider_done) begin
      job_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job <= job_next;
      negative <= negative_next;
      zero_divisor <= zero_divisor_next;
    end
  end

  sequential_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divider_start),
    .dividend_high(dividend_high),
    .dividend_low(dividend_low),
    .divisor(divider_divisor),
    .quotient_bits(quotient_bits),
    .done(divider_done),
    .quotient(quotient),
    .saturated(saturated)
  );

  // Rounding: rdiv(n, d) = sign(n) ((floor(2 |n| / d) + 1) >> 1), and the divider returns floor(2 |n| / d).
  logic [17:0] quotient_plus;

  assign quotient_plus = {1'b0, quotient} + 18'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounding <= 1'b0;
    end else begin
      rounding <= divider_done && job_running && active;
    end
  end

  always_ff @(posedge clk) begin
    if (divider_done) begin
      magnitude <= saturated ? 17'h1FFFF : 17'(quotient_plus >> 1);
      rounding_job <= job;
      rounding_negative <= negative;
      rounding_zero <= zero_divisor;
    end
  end

  // Clamp and sign
  logic [16:0] limit;
  logic [16:0] limited;
  logic [15:0] signed_result;

  always_comb begin
    case (rounding_job)
      3'd0, 3'd2: limit = rounding_negative ? 17'd512 : 17'd511;
      3'd1, 3'd3: limit = rounding_negative ? 17'd32768 : 17'd32767;
      default: limit = rounding_negative ? 17'd128 : 17'd127;
    endcase
  end

  assign limited = magnitude > limit ? limit : magnitude;

  always_comb begin
    if (rounding_zero) begin
      signed_result = 16'd0;
    end else if (rounding_negative) begin
      signed_result = 16'(-limited);
    end else begin
      signed_result = limited[15:0];
    end
  end

  logic [9:0]  k_x_next;
  logic [9:0]  k_y_next;
  logic [15:0] imbalance_x_next;
  logic [15:0] imbalance_y_next;
  logic [7:0]  residual_next [4];

  always_ff @(posedge clk) begin
    if (rounding) begin
      case (rounding_job)
        3'd0: k_x_next <= signed_result[9:0];
        3'd1: imbalance_x_next <= signed_result;
        3'd2: k_y_next <= signed_result[9:0];
        3'd3: imbalance_y_next <= signed_result;
        default: residual_next[rounding_job[1:0]] <= signed_result[7:0];
      endcase
    end
  end

  assign last_job_done = rounding && rounding_job == 3'd7;

  // DELAY UPDATE
  // r_XQ = r_0, r_YI = r_2, r_YQ = (r_2 + r_1 + r_0 + r_3) >>> 1, then s - trunc(r / 2^LOOP_SHIFT).
  logic [3:0]         final_step;
  logic signed [9:0]  residual_sum;
  logic signed [8:0]  loop_residual [3];
  logic signed [8:0]  loop_step [3];
  logic [6:0]         delay_next [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_step <= 4'd0;
    end else if (!active) begin
      final_step <= 4'd0;
    end else begin
      final_step <= {final_step[2:0], last_job_done};
    end
  end

  assign residual_sum = 10'($signed(residual_next[0])) + 10'($signed(residual_next[1]))
      + 10'($signed(residual_next[2])) + 10'($signed(residual_next[3]));

  function automatic logic signed [8:0] truncate(input logic signed [8:0] value, input logic [2:0] shift);
    logic [8:0] size;
    size = value[8] ? 9'(-value) : value;
    size = size >> shift;
    truncate = value[8] ? -$signed(size) : $signed(size);
  endfunction

  function automatic logic [6:0] bounded(input logic [6:0] setting, input logic signed [8:0] step);
    logic signed [10:0] target;
    target = $signed({4'd0, setting}) - 11'(step);
    if (target < 11'sd0) begin
      bounded = 7'd0;
    end else if (target > 11'sd127) begin
      bounded = 7'd127;
    end else begin
      bounded = target[6:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (final_step[0]) begin
      loop_residual[0] <= 9'($signed(residual_next[0]));
      loop_residual[1] <= 9'($signed(residual_next[2]));
      loop_residual[2] <= 9'(residual_sum >>> 1);
    end
    if (final_step[1]) begin
      for (int t = 0; t < 3; t++) begin
        loop_step[t] <= truncate(loop_residual[t], loop_shift);
      end
    end
    if (final_step[2]) begin
      for (int t = 0; t < 3; t++) begin
        delay_next[t] <= bounded(delay_settings[7 * t +: 7], loop_step[t]);
      end
    end
  end

  // COMMIT
  assign job_chain_done = final_step[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      residuals <= 32'd0;
      k_estimate_x <= 10'd0;
      k_estimate_y <= 10'd0;
      imbalance_x <= 16'd0;
      imbalance_y <= 16'd0;
      update_delays <= {3{7'd64}};
    end else begin
      done <= job_chain_done && active && enable;
      if (job_chain_done && active && enable) begin
        residuals <= {residual_next[3], residual_next[2], residual_next[1], residual_next[0]};
        k_estimate_x <= k_x_next;
        k_estimate_y <= k_y_next;
        imbalance_x <= imbalance_x_next;
        imbalance_y <= imbalance_y_next;
        update_delays <= {delay_next[2], delay_next[1], delay_next[0]};
      end
    end
  end

endmodule
