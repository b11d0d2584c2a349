// Top level of Psammite-Deskew: port registers, four tributary partitions and the background estimator.
module deskew #(
  // Must equal the default in tributary: the partitions are hardened blocks and take no override.
  parameter int ESTIMATOR_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLES
  input  logic [95:0] sample_in_xi,
  input  logic [95:0] sample_in_xq,
  input  logic [95:0] sample_in_yi,
  input  logic [95:0] sample_in_yq,
  input  logic        sample_in_valid,
  output logic [95:0] sample_out_xi,
  output logic [95:0] sample_out_xq,
  output logic [95:0] sample_out_yi,
  output logic [95:0] sample_out_yq,
  output logic        sample_out_valid,

  // CONFIGURATION LINK
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,         // bits 39:32 feed the top's chains, stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  // RESET
  logic [3:0] partition_rst_n;
  logic       control_rst_n;

  reset_pipeline u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .partition_rst_n(partition_rst_n),
    .control_rst_n(control_rst_n)
  );

  // INPUT REGISTERS
  logic [383:0] input_samples;
  logic         input_valid;

  port_register #(.WIDTH(384)) u_input_registers (
    .clk(clk),
    .rst_n(control_rst_n),
    .data_in({sample_in_yq, sample_in_yi, sample_in_xq, sample_in_xi}),
    .valid_in(sample_in_valid),
    .data_out(input_samples),
    .valid_out(input_valid)
  );

  // PARTITIONS
  // Partitions t = 0 to 3 are XI, XQ, YI and YQ, and the partner buses join XI with XQ and YI with YQ.
  logic [383:0] partition_samples;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   partition_valid;       // identical in all four; XI's is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [383:0] partner;
  logic [3:0]   csr_write;
  logic [7:0]   csr_waddr;
  logic [127:0] csr_wdata;
  logic [3:0]   csr_read;
  logic [31:0]  csr_raddr;
  logic [255:0] csr_rdata;
  logic         sweep_start;
  logic [3:0]   sweep_done;

  tributary u_xi (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .samples_in(input_samples[95:0]),
    .samples_in_valid(input_valid),
    .samples_out(partition_samples[95:0]),
    .samples_out_valid(partition_valid[0]),
    .partner_out(partner[95:0]),
    .partner_in(partner[191:96]),
    .csr_write(csr_write[0]),
    .csr_waddr(csr_waddr),
    .csr_wdata(csr_wdata[31:0]),
    .csr_read(csr_read[0]),
    .csr_raddr(csr_raddr[7:0]),
    .csr_rdata(csr_rdata[63:0]),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  tributary u_xq (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .samples_in(input_samples[191:96]),
    .samples_in_valid(input_valid),
    .samples_out(partition_samples[191:96]),
    .samples_out_valid(partition_valid[1]),
    .partner_out(partner[191:96]),
    .partner_in(partner[95:0]),
    .csr_write(csr_write[1]),
    .csr_waddr(csr_waddr),
    .csr_wdata(csr_wdata[63:32]),
    .csr_read(csr_read[1]),
    .csr_raddr(csr_raddr[15:8]),
    .csr_rdata(csr_rdata[127:64]),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  tributary u_yi (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .samples_in(input_samples[287:192]),
    .samples_in_valid(input_valid),
    .samples_out(partition_samples[287:192]),
    .samples_out_valid(partition_valid[2]),
    .partner_out(partner[287:192]),
    .partner_in(partner[383:288]),
    .csr_write(csr_write[2]),
    .csr_waddr(csr_waddr),
    .csr_wdata(csr_wdata[95:64]),
    .csr_read(csr_read[2]),
    .csr_raddr(csr_raddr[23:16]),
    .csr_rdata(csr_rdata[191:128]),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  tributary u_yq (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .samples_in(input_samples[383:288]),
    .samples_in_valid(input_valid),
    .samples_out(partition_samples[383:288]),
    .samples_out_valid(partition_valid[3]),
    .partner_out(partner[383:288]),
    .partner_in(partner[287:192]),
    .csr_write(csr_write[3]),
    .csr_waddr(csr_waddr),
    .csr_wdata(csr_wdata[127:96]),
    .csr_read(csr_read[3]),
    .csr_raddr(csr_raddr[31:24]),
    .csr_rdata(csr_rdata[255:192]),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[39:32] = 8'd0;

  // OUTPUT REGISTERS
  logic [383:0] output_samples;

  port_register #(.WIDTH(384)) u_output_registers (
    .clk(clk),
    .rst_n(control_rst_n),
    .data_in(partition_samples),
    .valid_in(partition_valid[0]),
    .data_out(output_samples),
    .valid_out(sample_out_valid)
  );

  assign sample_out_xi = output_samples[95:0];
  assign sample_out_xq = output_samples[191:96];
  assign sample_out_yi = output_samples[287:192];
  assign sample_out_yq = output_samples[383:288];

  // CONFIGURATION LINK
  logic        register_write;
  logic [4:0]  register_index;
  logic [23:0] register_data;
  logic        partition_write;
  logic [3:0]  partition_mask;
  logic [7:0]  partition_address;
  logic [31:0] partition_data;
  logic        delay_write_taken;
  logic        write_blocked;
  logic [4:0]  register_read_index;
  logic [31:0] register_read_data;
  logic        partition_read;
  logic [1:0]  partition_read_target;
  logic [7:0]  partition_read_address;
  logic        partition_read_accept;
  logic        partition_read_return;
  logic [63:0] partition_read_data;
  logic        sram_read;
  logic        sram_read_cross;
  logic [7:0]  sram_read_address;
  logic        sram_read_accept;
  logic        sram_read_return;
  logic [63:0] sram_read_data;
  logic [3:0]  error_flags;

  config_link #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_link (
    .clk(clk),
    .rst_n(control_rst_n),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_ready(cfg_req_ready),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_ready(cfg_rsp_ready),
    .cfg_rsp_data(cfg_rsp_data),
    .register_write(register_write),
    .register_index(register_index),
    .register_data(register_data),
    .partition_write(partition_write),
    .partition_mask(partition_mask),
    .partition_address(partition_address),
    .partition_data(partition_data),
    .delay_write_taken(delay_write_taken),
    .write_blocked(write_blocked),
    .register_read_index(register_read_index),
    .register_read_data(register_read_data),
    .partition_read(partition_read),
    .partition_read_target(partition_read_target),
    .partition_read_address(partition_read_address),
    .partition_read_accept(partition_read_accept),
    .partition_read_return(partition_read_return),
    .partition_read_data(partition_read_data),
    .sram_read(sram_read),
    .sram_read_cross(sram_read_cross),
    .sram_read_address(sram_read_address),
    .sram_read_accept(sram_read_accept),
    .sram_read_return(sram_read_return),
    .sram_read_data(sram_read_data),
    .error_flags(error_flags)
  );

  // REGISTER FILE
  logic        enable;
  logic        auto_delay;
  logic        auto_k;
  logic [2:0]  loop_shift;
  logic [2:0]  avg_shift;
  logic [3:0]  settle;
  logic        enable_rise;
  logic        enable_fall;
  logic [4:0]  spectrum_shift;
  logic [23:0] tone_step;
  logic [31:0] est_status;
  logic [31:0] update_count;
  logic [9:0]  k_estimate_x;
  logic [9:0]  k_estimate_y;
  logic [15:0] imbalance_x;
  logic [15:0] imbalance_y;
  logic [31:0] residuals;

  register_file #(.ESTIMATOR_TAPS(ESTIMATOR_TAPS)) u_registers (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .write(register_write),
    .write_index(register_index),
    .write_data(register_data),
    .read_index(register_read_index),
    .read_data(register_read_data),
    .error_flags(error_flags),
    .est_status(est_status),
    .update_count(update_count),
    .k_estimate_x(k_estimate_x),
    .k_estimate_y(k_estimate_y),
    .imbalance_x(imbalance_x),
    .imbalance_y(imbalance_y),
    .residuals(residuals),
    .enable(enable),
    .auto_delay(auto_delay),
    .auto_k(auto_k),
    .loop_shift(loop_shift),
    .avg_shift(avg_shift),
    .settle(settle),
    .enable_rise(enable_rise),
    .enable_fall(enable_fall),
    .spectrum_shift(spectrum_shift),
    .tone_step(tone_step)
  );

  // SWEEP SEQUENCER
  logic        processing_start;
  logic        processing_done;
  logic        processing;
  logic        replace;
  logic        written;
  logic        auto_delay_write;
  logic        auto_k_write;
  logic        running;
  logic        update_pending;
  logic [3:0]  run_count;
  logic [15:0] sweep_count;

  sweep_sequencer u_sequencer (
    .clk(clk),
    .rst_n(control_rst_n),
    .enable(enable),
    .enable_rise(enable_rise),
    .enable_fall(enable_fall),
    .auto_delay(auto_delay),
    .auto_k(auto_k),
    .settle(settle),
    .delay_write_taken(delay_write_taken),
    .sweep_done(sweep_done),
    .processing_done(processing_done),
    .sweep_start(sweep_start),
    .processing_start(processing_start),
    .replace(replace),
    .written(written),
    .auto_delay_write(auto_delay_write),
    .auto_k_write(auto_k_write),
    .running(running),
    .update_pending(update_pending),
    .run_count(run_count),
    .sweep_count(sweep_count),
    .update_count(update_count)
  );

  assign est_status = {sweep_count, 8'd0, run_count, written, update_pending, processing, running};

  // PARTITION REGISTER PORTS
  logic [20:0] delay_settings;
  logic [20:0] update_delays;
  logic        estimator_read;
  logic [1:0]  estimator_read_target;
  logic [7:0]  estimator_read_address;

  csr_master u_csr (
    .clk(clk),
    .rst_n(control_rst_n),
    .firmware_write(partition_write),
    .firmware_mask(partition_mask),
    .firmware_address(partition_address),
    .firmware_data(partition_data),
    .write_blocked(write_blocked),
    .auto_delay_write(auto_delay_write),
    .auto_delays(update_delays),
    .auto_k_write(auto_k_write),
    .auto_k_x(k_estimate_x),
    .auto_k_y(k_estimate_y),
    .delay_settings(delay_settings),
    .firmware_read(partition_read),
    .firmware_read_target(partition_read_target),
    .firmware_read_address(partition_read_address),
    .firmware_read_accept(partition_read_accept),
    .firmware_read_return(partition_read_return),
    .firmware_read_data(partition_read_data),
    .estimator_read(estimator_read),
    .estimator_read_target(estimator_read_target),
    .estimator_read_address(estimator_read_address),
    .csr_write(csr_write),
    .csr_waddr(csr_waddr),
    .csr_wdata(csr_wdata),
    .csr_read(csr_read),
    .csr_raddr(csr_raddr),
    .csr_rdata(csr_rdata)
  );

  // ESTIMATOR
  logic        auto_enable;
  logic        auto_write;
  logic [7:0]  auto_address;
  logic [63:0] auto_write_data;
  logic [63:0] auto_read_data;
  logic        cross_enable;
  logic        cross_write;
  logic [7:0]  cross_address;
  logic [63:0] cross_write_data;
  logic [63:0] cross_read_data;

  spectral_estimator u_estimator (
    .clk(clk),
    .rst_n(control_rst_n),
    .start(processing_start),
    .enable(enable),
    .replace(replace),
    .written(written),
    .spectrum_shift(spectrum_shift),
    .avg_shift(avg_shift),
    .loop_shift(loop_shift),
    .tone_step(tone_step),
    .delay_settings(delay_settings),
    .processing(processing),
    .done(processing_done),
    .read_request(estimator_read),
    .read_target(estimator_read_target),
    .read_address(estimator_read_address),
    .csr_rdata(csr_rdata),
    .auto_enable(auto_enable),
    .auto_write(auto_write),
    .auto_address(auto_address),
    .auto_write_data(auto_write_data),
    .auto_read_data(auto_read_data),
    .cross_enable(cross_enable),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_write_data(cross_write_data),
    .cross_read_data(cross_read_data),
    .firmware_read(sram_read),
    .firmware_read_cross(sram_read_cross),
    .firmware_read_address(sram_read_address),
    .firmware_read_accept(sram_read_accept),
    .firmware_read_return(sram_read_return),
    .firmware_read_data(sram_read_data),
    .residuals(residuals),
    .k_estimate_x(k_estimate_x),
    .k_estimate_y(k_estimate_y),
    .imbalance_x(imbalance_x),
    .imbalance_y(imbalance_y),
    .update_delays(update_delays)
  );

  sram_sp_256x64 u_auto_memory (
    .clk(clk),
    .enable(auto_enable),
    .write(auto_write),
    .address(auto_address),
    .write_data(auto_write_data),
    .read_data(auto_read_data)
  );

  sram_sp_256x64 u_cross_memory (
    .clk(clk),
    .enable(cross_enable),
    .write(cross_write),
    .address(cross_address),
    .write_data(cross_write_data),
    .read_data(cross_read_data)
  );

endmodule
