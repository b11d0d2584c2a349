diff --git a/rtl/config_link.sv b/rtl/config_link.sv
index 83df3e9..ddcbf57 100644
--- a/rtl/config_link.sv
+++ b/rtl/config_link.sv
@@ -4,6 +4,7 @@ module config_link #(
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        early_rst_n,        // one edge ahead of rst_n, for ready
 
   // LINK PINS
   input  logic        cfg_req_valid,
@@ -448,9 +449,17 @@ module config_link #(
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_outstanding <= 1'b0;
-      ready <= 1'b0;
     end else begin
       read_outstanding <= pin_read_header || (read_outstanding && !response_taken);
+    end
+  end
+
+  // Ready also clears from the reset stage before rst_n, so that it is already 0 at the edge at which rst_n
+  // clears the link and no word completes its handshake there. It rises after the end of a reset as before.
+  always_ff @(posedge clk) begin
+    if (!rst_n || !early_rst_n) begin
+      ready <= 1'b0;
+    end else begin
       ready <= !(pin_read_header || (read_outstanding && !response_taken)) && !write_blocked;
     end
   end
diff --git a/rtl/deskew.sv b/rtl/deskew.sv
index d4bb3b0..b013a4b 100644
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -1,6 +1,6 @@
 // Top level of Psammite-Deskew: port registers, four tributary partitions and the background estimator.
 module deskew #(
-  // Must equal the default in tributary: the partitions are hardened blocks and take no override.
+  // The partitions' own databases must be built at the same value.
   parameter int ESTIMATOR_TAPS = 2
 ) (
   input  logic        clk,
@@ -37,12 +37,14 @@ module deskew #(
   // RESET
   logic [3:0] partition_rst_n;
   logic       control_rst_n;
+  logic       early_rst_n;
 
   reset_pipeline u_reset (
     .clk(clk),
     .rst_n(rst_n),
     .partition_rst_n(partition_rst_n),
-    .control_rst_n(control_rst_n)
+    .control_rst_n(control_rst_n),
+    .early_rst_n(early_rst_n)
   );
 
   // INPUT REGISTERS
@@ -74,7 +76,7 @@ module deskew #(
   logic         sweep_start;
   logic [3:0]   sweep_done;
 
-  tributary u_xi (
+  tributary #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_xi (
     .clk(clk),
     .rst_n(partition_rst_n[0]),
     .samples_in(input_samples[95:0]),
@@ -96,7 +98,7 @@ module deskew #(
     .scan_out(scan_out[7:0])
   );
 
-  tributary u_xq (
+  tributary #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_xq (
     .clk(clk),
     .rst_n(partition_rst_n[1]),
     .samples_in(input_samples[191:96]),
@@ -118,7 +120,7 @@ module deskew #(
     .scan_out(scan_out[15:8])
   );
 
-  tributary u_yi (
+  tributary #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_yi (
     .clk(clk),
     .rst_n(partition_rst_n[2]),
     .samples_in(input_samples[287:192]),
@@ -140,7 +142,7 @@ module deskew #(
     .scan_out(scan_out[23:16])
   );
 
-  tributary u_yq (
+  tributary #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_yq (
     .clk(clk),
     .rst_n(partition_rst_n[3]),
     .samples_in(input_samples[383:288]),
@@ -211,6 +213,7 @@ module deskew #(
   config_link #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_link (
     .clk(clk),
     .rst_n(control_rst_n),
+    .early_rst_n(early_rst_n),
     .cfg_req_valid(cfg_req_valid),
     .cfg_req_ready(cfg_req_ready),
     .cfg_req_data(cfg_req_data),
@@ -247,12 +250,14 @@ module deskew #(
   logic        enable;
   logic        auto_delay;
   logic        auto_k;
+  logic        tone_phase;
   logic [2:0]  loop_shift;
   logic [2:0]  avg_shift;
   logic [3:0]  settle;
   logic        enable_rise;
   logic        enable_fall;
   logic [4:0]  spectrum_shift;
+  logic [23:0] tone_center;
   logic [23:0] tone_step;
   logic [31:0] est_status;
   logic [31:0] update_count;
@@ -282,12 +287,14 @@ module deskew #(
     .enable(enable),
     .auto_delay(auto_delay),
     .auto_k(auto_k),
+    .tone_phase(tone_phase),
     .loop_shift(loop_shift),
     .avg_shift(avg_shift),
     .settle(settle),
     .enable_rise(enable_rise),
     .enable_fall(enable_fall),
     .spectrum_shift(spectrum_shift),
+    .tone_center(tone_center),
     .tone_step(tone_step)
   );
 
@@ -392,6 +399,8 @@ module deskew #(
     .avg_shift(avg_shift),
     .loop_shift(loop_shift),
     .tone_step(tone_step),
+    .tone_phase(tone_phase),
+    .tone_center(tone_center),
     .delay_settings(delay_settings),
     .processing(processing),
     .done(processing_done),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index e664149..5d5ce73 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -27,18 +27,20 @@ module register_file #(
   output logic        enable,
   output logic        auto_delay,
   output logic        auto_k,
+  output logic        tone_phase,
   output logic [2:0]  loop_shift,
   output logic [2:0]  avg_shift,
   output logic [3:0]  settle,
   output logic        enable_rise,
   output logic        enable_fall,
   output logic [4:0]  spectrum_shift,
+  output logic [23:0] tone_center,
   output logic [23:0] tone_step
 );
 
   localparam logic [31:0] BLOCK_ID = 32'hD35C_0001;
   localparam logic [31:0] BUILD = {16'd0, 12'(48 * ESTIMATOR_TAPS), 4'(ESTIMATOR_TAPS)};
-  localparam logic [15:0] CONTROL_FIELDS = 16'hF777;
+  localparam logic [15:0] CONTROL_FIELDS = 16'hF77F;
 
   // CLOCK GATES
   // Reset is ORed into every enable, so the registers clear whether or not they are written.
@@ -64,7 +66,6 @@ module register_file #(
   // REGISTERS
   logic [15:0] est_control;
   logic [10:0] dwell;
-  logic [23:0] tone_center;
   logic [4:0]  moment_log2;
 
   always_ff @(posedge gated_clk[0]) begin
@@ -118,6 +119,7 @@ module register_file #(
   assign enable = est_control[0];
   assign auto_delay = est_control[1];
   assign auto_k = est_control[2];
+  assign tone_phase = est_control[3];
   assign loop_shift = est_control[6:4];
   assign avg_shift = est_control[10:8];
   assign settle = est_control[15:12];
diff --git a/rtl/reset_pipeline.sv b/rtl/reset_pipeline.sv
index 8077ec3..97cbb78 100644
--- a/rtl/reset_pipeline.sv
+++ b/rtl/reset_pipeline.sv
@@ -3,7 +3,8 @@ module reset_pipeline (
   input  logic       clk,
   input  logic       rst_n,
   output logic [3:0] partition_rst_n,   // second stage, registered again inside each partition
-  output logic       control_rst_n      // third stage for the top's own control registers
+  output logic       control_rst_n,     // third stage for the top's own control registers
+  output logic       early_rst_n        // second stage of the top, for the link's ready
 );
 
   logic       pin_rst_n;
@@ -34,5 +35,6 @@ module reset_pipeline (
 
   assign partition_rst_n = partition_stage;
   assign control_rst_n = control_stage;
+  assign early_rst_n = top_stage;
 
 endmodule
diff --git a/rtl/spectral_estimator.sv b/rtl/spectral_estimator.sv
index b10fd8c..a19e2b6 100644
--- a/rtl/spectral_estimator.sv
+++ b/rtl/spectral_estimator.sv
@@ -1,4 +1,4 @@
-// Per-bin processing of a recorded sweep: spectra, averages, differential phases, slopes and moments.
+// Per-bin processing of a recorded sweep: spectra, averages, differential and tone phases, slopes and moments.
 module spectral_estimator (
   input  logic         clk,
   input  logic         rst_n,
@@ -12,6 +12,8 @@ module spectral_estimator (
   input  logic [2:0]   avg_shift,
   input  logic [2:0]   loop_shift,
   input  logic [23:0]  tone_step,
+  input  logic         tone_phase,
+  input  logic [23:0]  tone_center,
   input  logic [20:0]  delay_settings,     // XQ, YI, YQ
   output logic         processing,
   output logic         done,
@@ -110,10 +112,12 @@ module spectral_estimator (
   assign processing = active;
 
   logic replace_active;
+  logic tone_phase_active;
 
   always_ff @(posedge clk) begin
     if (start) begin
       replace_active <= replace;
+      tone_phase_active <= tone_phase;
     end
   end
 
@@ -235,6 +239,25 @@ module spectral_estimator (
     end
   end
 
+  // Tone passes
+  // With TONE_PHASE the passes of bin 63 take each pair's tone sum in place of its new averages, since the slope
+  // sums are then not used. Each pair's last cross average is added to its sums before its pass reads them. The
+  // sum is read at norm_valid[1], normalized over the next two cycles and loaded into u at norm_valid[4], with v.
+  logic       tone_pass;
+  logic [4:2] tone_valid;
+
+  assign tone_pass = tone_phase_active && period == 7'(LAST_BIN_PERIOD - 1) && norm_valid[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tone_valid <= 3'd0;
+    end else if (!active) begin
+      tone_valid <= 3'd0;
+    end else begin
+      tone_valid <= {tone_valid[3:2], tone_pass};
+    end
+  end
+
   function automatic logic [4:0] sign_bits(input logic [31:0] value);
     logic [30:0] difference;
     difference = value[30:0] ^ {31{value[31]}};
@@ -260,13 +283,18 @@ module spectral_estimator (
   logic [4:0]  norm_shift;
   logic [31:0] u_normal;       // {im, re}
   logic [31:0] v_normal;
+  logic [63:0] tone_vector;    // a tone sum, shifted by whole 16 bits
+  logic [63:0] tone_reference;
 
   always_ff @(posedge clk) begin
-    if (norm_valid[3]) begin
+    if (norm_valid[3] && !tone_valid[3]) begin
       u_average <= cross_capture;
     end
+    if (tone_valid[4]) begin
+      u_average <= tone_vector;
+    end
     if (norm_valid[4]) begin
-      v_average <= cross_capture;
+      v_average <= tone_valid[4] ? tone_reference : cross_capture;
     end
     if (norm_valid[5]) begin
       norm_shift <= smaller(smaller(sign_bits(u_average[31:0]), sign_bits(u_average[63:32])),
@@ -494,6 +522,146 @@ module spectral_estimator (
     end
   end
 
+  // TONE SUMS
+  // The sums form a ring that turns at every SRAM write of a cross average, which is added from the write data
+  // register. The writes come in pair order, four a period, so the head always holds the pair being written and
+  // the adders need no read port. A pass reads its pair at position 3, where the pair's last write leaves it, but
+  // pair 2 at position 2, since the write of pair 3 comes before its pass.
+  // Each sum is kept in two halves of 19 bits and the carry between them: its value is {high, low} + carry 2^19.
+  // A write adds the low halves and the high halves side by side, the high half with the carry left by the pair's
+  // previous write, and the read register adds the last carry, so no adder spans more than 19 bits.
+  localparam int TONE_HALF = 19;
+
+  function automatic logic [TONE_HALF:0] tone_low_sum(input logic [TONE_HALF-1:0] sum, input logic [31:0] value);
+    tone_low_sum = {1'b0, sum} + {1'b0, value[TONE_HALF-1:0]};
+  endfunction
+
+  function automatic logic [TONE_HALF-1:0] tone_high_sum(input logic [TONE_HALF-1:0] sum, input logic carry,
+                                                         input logic [31:0] value);
+    tone_high_sum = sum + TONE_HALF'($signed(value[31:TONE_HALF])) + TONE_HALF'(carry);
+  endfunction
+
+  logic [TONE_HALF-1:0] tone_low_re [4];
+  logic [TONE_HALF-1:0] tone_high_re [4];
+  logic [3:0]           tone_carry_re;
+  logic [TONE_HALF-1:0] tone_low_im [4];
+  logic [TONE_HALF-1:0] tone_high_im [4];
+  logic [3:0]           tone_carry_im;
+  logic [TONE_HALF:0]   tone_low_next_re;
+  logic [TONE_HALF:0]   tone_low_next_im;
+  logic                 tone_write;
+  logic                 tone_second;
+  logic signed [37:0]   tone_read_re;
+  logic signed [37:0]   tone_read_im;
+
+  assign tone_low_next_re = tone_low_sum(tone_low_re[0], cross_write_data[31:0]);
+  assign tone_low_next_im = tone_low_sum(tone_low_im[0], cross_write_data[63:32]);
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      for (int p = 0; p < 4; p++) begin
+        tone_low_re[p] <= '0;
+        tone_high_re[p] <= '0;
+        tone_low_im[p] <= '0;
+        tone_high_im[p] <= '0;
+      end
+      tone_carry_re <= 4'd0;
+      tone_carry_im <= 4'd0;
+    end else if (tone_write) begin
+      for (int p = 0; p < 3; p++) begin
+        tone_low_re[p] <= tone_low_re[p + 1];
+        tone_high_re[p] <= tone_high_re[p + 1];
+        tone_low_im[p] <= tone_low_im[p + 1];
+        tone_high_im[p] <= tone_high_im[p + 1];
+      end
+      tone_low_re[3] <= tone_low_next_re[TONE_HALF-1:0];
+      tone_high_re[3] <= tone_high_sum(tone_high_re[0], tone_carry_re[0], cross_write_data[31:0]);
+      tone_carry_re <= {tone_low_next_re[TONE_HALF], tone_carry_re[3:1]};
+      tone_low_im[3] <= tone_low_next_im[TONE_HALF-1:0];
+      tone_high_im[3] <= tone_high_sum(tone_high_im[0], tone_carry_im[0], cross_write_data[63:32]);
+      tone_carry_im <= {tone_low_next_im[TONE_HALF], tone_carry_im[3:1]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    tone_second <= (norm_valid[1] ? norm_pair[1] : norm_start_pair) == 2'd2;
+  end
+
+  // The pass's sum, registered with its last carry added
+  always_ff @(posedge clk) begin
+    if (tone_pass) begin
+      tone_read_re <= tone_second ? {tone_high_re[2] + TONE_HALF'(tone_carry_re[2]), tone_low_re[2]}
+                                  : {tone_high_re[3] + TONE_HALF'(tone_carry_re[3]), tone_low_re[3]};
+      tone_read_im <= tone_second ? {tone_high_im[2] + TONE_HALF'(tone_carry_im[2]), tone_low_im[2]}
+                                  : {tone_high_im[3] + TONE_HALF'(tone_carry_im[3]), tone_low_im[3]};
+    end
+  end
+
+  // Normalization of a tone sum
+  // Its whole 16 bits n[5:4] are registered a cycle ahead of the load of u, and n[3:0] with it. The sum enters as u shifted by 16 n[5:4], and v as (2^(24 - s), 0)
+  // with s = n[3:0]. The normalizer then shifts both by s, because u has s redundant sign bits and v has 6 + s
+  // (or u is 0, and so is D). So v16 is (256, 0), the six bits dropped below u stay below u16, u16 is the sum's
+  // t16 and D >>> 8 is exactly t16.
+  // n = min(rsb(re), rsb(im)) counts the zeros of sign_change from bit 36 down to its first bit set, 37 if none.
+  function automatic logic [36:0] tone_sign_change(input logic [37:0] re, input logic [37:0] im);
+    tone_sign_change = (re[36:0] ^ {37{re[37]}}) | (im[36:0] ^ {37{im[37]}});
+  endfunction
+
+  // n[5:4]: 0 with a bit set in [36:21], 1 with one in [20:5], else 2.
+  function automatic logic [1:0] tone_sixteens(input logic [36:0] sign_change);
+    if (sign_change[36:21] != 16'd0) begin
+      tone_sixteens = 2'd0;
+    end else if (sign_change[20:5] != 16'd0) begin
+      tone_sixteens = 2'd1;
+    end else begin
+      tone_sixteens = 2'd2;
+    end
+  endfunction
+
+  // n[3:0]: the leading zeros of the 16 bits that n[5:4] selects. The window of n[5:4] = 2 holds bits [4:0] and
+  // a bit set below them, so that no bit set gives 37.
+  function automatic logic [3:0] tone_units(input logic [36:0] sign_change, input logic [1:0] sixteens);
+    logic [15:0] window;
+    case (sixteens)
+      2'd0: window = sign_change[36:21];
+      2'd1: window = sign_change[20:5];
+      default: window = {sign_change[4:0], 11'b100_0000_0000};
+    endcase
+    tone_units = 4'd0;
+    for (int i = 0; i < 16; i++) begin
+      if (window[i]) begin
+        tone_units = 4'(15 - i);
+      end
+    end
+  endfunction
+
+  function automatic logic [31:0] tone_normal(input logic [37:0] value, input logic [1:0] step);
+    case (step)
+      2'd0: tone_normal = value[37:6];
+      2'd1: tone_normal = {value[21:0], 10'd0};
+      default: tone_normal = {value[5:0], 26'd0};
+    endcase
+  endfunction
+
+  logic [5:0]         tone_shift;
+  logic [3:0]         tone_zero;     // the pair's sums are both 0
+
+  always_ff @(posedge clk) begin
+    if (tone_valid[2]) begin
+      tone_shift[5:4] <= tone_sixteens(tone_sign_change(tone_read_re, tone_read_im));
+      tone_zero[norm_pair[2]] <= tone_read_re == 38'sd0 && tone_read_im == 38'sd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (tone_valid[3]) begin
+      tone_vector <= {tone_normal(tone_read_im, tone_shift[5:4]), tone_normal(tone_read_re, tone_shift[5:4])};
+      tone_shift[3:0] <= tone_units(tone_sign_change(tone_read_re, tone_read_im), tone_shift[5:4]);
+    end
+  end
+
+  assign tone_reference = {32'd0, 32'h0100_0000 >> tone_shift[3:0]};
+
   // DIFFERENTIAL PHASES
   logic [24:0] difference_re;
   logic        load_a;
@@ -587,6 +755,18 @@ module spectral_estimator (
     end
   end
 
+  // Tone phases, the results of bin 63
+  logic signed [19:0] tone_angle [4];
+
+  always_ff @(posedge clk) begin
+    if (result_a && period == 7'(LAST_BIN_PERIOD)) begin
+      tone_angle[{tag_a[12], 1'b0}] <= phase_a;
+    end
+    if (result_b && period == 7'(LAST_BIN_PERIOD)) begin
+      tone_angle[{tag_b[12], 1'b1}] <= phase_b;
+    end
+  end
+
   // AVERAGE MEMORY PORTS
   // The estimator's accesses come from the fixed schedule; a firmware read takes a cycle they leave free.
   logic auto_next;
@@ -669,6 +849,9 @@ module spectral_estimator (
     cross_address <= cross_next ? cross_next_address : firmware_read_address;
     auto_write_data <= {32'd0, average};
     cross_write_data <= {average, real_hold};
+    // The tone ring's own copy of cross_write, from the same next value but without its reset, so that synthesis
+    // keeps it apart. During a reset the ring's value does not matter: the next processing clears it at its start.
+    tone_write <= cross_next_write;
     firmware_cross_present <= firmware_read_cross;
     firmware_cross_captured <= firmware_cross_present;
   end
@@ -782,7 +965,7 @@ module spectral_estimator (
     case (job_next)
       3'd0, 3'd2: numerator = moment;
       3'd1, 3'd3: numerator = own_difference;
-      default: numerator = 41'(slope_sum[job_next[1:0]]);
+      default: numerator = tone_phase_active ? 41'(tone_angle[job_next[1:0]]) : 41'(slope_sum[job_next[1:0]]);
     endcase
   end
 
@@ -811,7 +994,7 @@ module spectral_estimator (
   assign numerator_magnitude = divider_numerator[40] ? 41'(-divider_numerator) : divider_numerator;
   assign negative_next = numerator[40];
 
-  // The divider returns floor(2 |n| / d) for n = 1024 cross, 32768 (own_I - own_Q) and 512 Q_p, as
+  // The divider returns floor(2 |n| / d) for n = 1024 cross, 32768 (own_I - own_Q) and 512 Q_p (or 512 phi_p), as
   // the dividends |cross| 2^11, |difference| 2^16 and |Q_p| 2^10 split above their lowest 11, 17 and 9 bits.
   always_comb begin
     dividend_low = 17'd0;
@@ -834,8 +1017,8 @@ module spectral_estimator (
 
   always_comb begin
     if (job_next[2]) begin
-      divisor = {2'd0, tone_span};
-      zero_divisor_next = tone_step == 24'd0;
+      divisor = tone_phase_active ? {18'd0, tone_center} : {2'd0, tone_span};
+      zero_divisor_next = tone_phase_active ? tone_center == 24'd0 || tone_zero[job_next[1:0]] : tone_step == 24'd0;
     end else begin
       divisor = {1'b0, own_sum};
       zero_divisor_next = own_sum <= 41'sd0;
diff --git a/rtl/sweep_sequencer.sv b/rtl/sweep_sequencer.sv
index 6a9c471..7a41ee6 100644
--- a/rtl/sweep_sequencer.sv
+++ b/rtl/sweep_sequencer.sv
@@ -35,12 +35,31 @@ module sweep_sequencer (
 );
 
   // SWEEP DONE
+  // A sweep during which ENABLE fell goes on to bin 63 in the partitions, and its final beat can still be taken
+  // at the edge at which the next sweep_start restarts them. Its sweep_done then reaches the boundary registers
+  // at most 5 edges after the top's sweep_start rises, so the registers take none from the edge of that rise to
+  // 5 edges after it. No sweep of the top's own ends there. The window opens one edge ahead of the rise, from
+  // the countdown, so that it is registered.
   logic [3:0] done_register;
   logic       done;
+  logic [4:0] countdown;
+  logic [2:0] start_window;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start_window <= 3'd0;
+    end else if (countdown == 5'd2 && enable) begin
+      start_window <= 3'd6;
+    end else if (start_window != 3'd0) begin
+      start_window <= start_window - 3'd1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_register <= 4'd0;
+    end else if (start_window != 3'd0) begin
+      done_register <= 4'd0;
     end else begin
       done_register <= sweep_done;
     end
@@ -51,7 +70,6 @@ module sweep_sequencer (
   // START COUNTDOWN
   // Loaded with 17 by reset so that the first sweep_start rises at edge 19, with 15 after
   // ENABLE rises or a sweep completes so that it rises 16 edges later.
-  logic [4:0] countdown;
   logic       start_now;
 
   assign start_now = countdown == 5'd1 && enable;
@@ -125,9 +143,16 @@ module sweep_sequencer (
   end
 
   // AVERAGING AND UPDATES
+  // A delay write taken after the processed sweep's done leaves that sweep from the old setting, so its processing
+  // ends without counting, without clearing replace and without an update. The processing always ends before the
+  // next done, so one flag, cleared by done, covers it.
   logic [3:0] count_next;
   logic       update_ready;
   logic       k_pending;
+  logic       write_since_done;
+  logic       processing_counted;
+
+  assign processing_counted = processing_done && !write_since_done;
 
   assign count_next = run_count == 4'd15 ? 4'd15 : run_count + 4'd1;
   assign update_ready = count_next >= settle && auto_delay;
@@ -138,6 +163,7 @@ module sweep_sequencer (
     if (!rst_n) begin
       replace <= 1'b1;
       written <= 1'b0;
+      write_since_done <= 1'b0;
       update_pending <= 1'b0;
       k_pending <= 1'b0;
       run_count <= 4'd0;
@@ -147,15 +173,21 @@ module sweep_sequencer (
         written <= 1'b1;
       end
 
+      if (delay_write_taken) begin
+        write_since_done <= 1'b1;
+      end else if (done) begin
+        write_since_done <= 1'b0;
+      end
+
       if (delay_write_taken || enable_rise) begin
         replace <= 1'b1;
-      end else if (processing_done) begin
+      end else if (processing_counted) begin
         replace <= update_ready;
       end
 
       if (delay_write_taken || enable_fall || automatic_delay) begin
         update_pending <= 1'b0;
-      end else if (processing_done && update_ready) begin
+      end else if (processing_counted && update_ready) begin
         update_pending <= 1'b1;
       end
 
@@ -167,7 +199,7 @@ module sweep_sequencer (
 
       if (delay_write_taken) begin
         run_count <= 4'd0;
-      end else if (processing_done) begin
+      end else if (processing_counted) begin
         run_count <= update_ready ? 4'd0 : count_next;
       end
 
