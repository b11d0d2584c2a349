// Top-level configuration registers behind clock gates, and the read multiplexer of the top's words.
module register_file #(
  parameter int ESTIMATOR_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITE AND READ
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [23:0] write_data,
  input  logic [4:0]  read_index,
  output logic [31:0] read_data,

  // STATUS
  input  logic [3:0]  error_flags,
  input  logic [31:0] est_status,
  input  logic [31:0] update_count,
  input  logic [9:0]  k_estimate_x,
  input  logic [9:0]  k_estimate_y,
  input  logic [15:0] imbalance_x,
  input  logic [15:0] imbalance_y,
  input  logic [31:0] residuals,       // four signed 8-bit residuals, pair 0 in bits 7:0

  // SETTINGS
  output logic        enable,
  output logic        auto_delay,
  output logic        auto_k,
  output logic [2:0]  loop_shift,
  output logic [2:0]  avg_shift,
  output logic [3:0]  settle,
  output logic        enable_rise,
  output logic        enable_fall,
  output logic [4:0]  spectrum_shift,
  output logic [23:0] tone_step
);

  localparam logic [31:0] BLOCK_ID = 32'hD35C_0001;
  localparam logic [31:0] BUILD = {16'd0, 12'(48 * ESTIMATOR_TAPS), 4'(ESTIMATOR_TAPS)};
  localparam logic [15:0] CONTROL_FIELDS = 16'hF777;

  // CLOCK GATES
  // Reset is ORed into every enable, so the registers clear whether or not they are written.
  logic [5:0] load;
  logic [5:0] gated_clk;

  assign load[0] = (write && write_index == 5'h03) || !rst_n;
  assign load[1] = (write && write_index == 5'h06) || !rst_n;
  assign load[2] = (write && write_index == 5'h08) || !rst_n;
  assign load[3] = (write && write_index == 5'h09) || !rst_n;
  assign load[4] = (write && write_index == 5'h0A) || !rst_n;
  assign load[5] = (write && write_index == 5'h0B) || !rst_n;

  for (genvar g = 0; g < 6; g++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(load[g]),
      .scan_en(scan_en),
      .gated_clk(gated_clk[g])
    );
  end

  // REGISTERS
  logic [15:0] est_control;
  logic [10:0] dwell;
  logic [23:0] tone_center;
  logic [4:0]  moment_log2;

  always_ff @(posedge gated_clk[0]) begin
    if (!rst_n) begin
      est_control <= 16'h4217;
    end else begin
      est_control <= write_data[15:0] & CONTROL_FIELDS;
    end
  end

  always_ff @(posedge gated_clk[1]) begin
    if (!rst_n) begin
      spectrum_shift <= 5'd10;
    end else begin
      spectrum_shift <= write_data[4:0];
    end
  end

  always_ff @(posedge gated_clk[2]) begin
    if (!rst_n) begin
      dwell <= 11'd512;
    end else begin
      dwell <= write_data[10:0];
    end
  end

  always_ff @(posedge gated_clk[3]) begin
    if (!rst_n) begin
      tone_center <= 24'h714000;
    end else begin
      tone_center <= write_data[23:0];
    end
  end

  always_ff @(posedge gated_clk[4]) begin
    if (!rst_n) begin
      tone_step <= 24'h004000;
    end else begin
      tone_step <= write_data[23:0];
    end
  end

  always_ff @(posedge gated_clk[5]) begin
    if (!rst_n) begin
      moment_log2 <= 5'd12;
    end else begin
      moment_log2 <= write_data[4:0];
    end
  end

  assign enable = est_control[0];
  assign auto_delay = est_control[1];
  assign auto_k = est_control[2];
  assign loop_shift = est_control[6:4];
  assign avg_shift = est_control[10:8];
  assign settle = est_control[15:12];

  assign enable_rise = write && write_index == 5'h03 && write_data[0] && !enable;
  assign enable_fall = write && write_index == 5'h03 && !write_data[0] && enable;

  // READ MULTIPLEXER
  always_comb begin
    case (read_index)
      5'h00: read_data = BLOCK_ID;
      5'h01: read_data = BUILD;
      5'h02: read_data = {28'd0, error_flags};
      5'h03: read_data = {16'd0, est_control};
      5'h04: read_data = est_status;
      5'h05: read_data = update_count;
      5'h06: read_data = {27'd0, spectrum_shift};
      5'h08: read_data = {21'd0, dwell};
      5'h09: read_data = {8'd0, tone_center};
      5'h0A: read_data = {8'd0, tone_step};
      5'h0B: read_data = {27'd0, moment_log2};
      5'h16: read_data = {{22{k_estimate_x[9]}}, k_estimate_x};
      5'h17: read_data = {{22{k_estimate_y[9]}}, k_estimate_y};
      5'h18: read_data = {{16{imbalance_x[15]}}, imbalance_x};
      5'h19: read_data = {{16{imbalance_y[15]}}, imbalance_y};
      5'h1C: read_data = {{24{residuals[7]}}, residuals[7:0]};
      5'h1D: read_data = {{24{residuals[15]}}, residuals[15:8]};
      5'h1E: read_data = {{24{residuals[23]}}, residuals[23:16]};
      5'h1F: read_data = {{24{residuals[31]}}, residuals[31:24]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
