// Register block of the partition: settings, estimator configuration and the csr read path.
module partition_csr (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        csr_write,
  input  logic [7:0]  csr_waddr,
  // Bits 31:24 carry no field, so they are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        csr_read,
  input  logic [7:0]  csr_raddr,
  output logic [63:0] csr_rdata,
  output logic [6:0]  delay,
  output logic [9:0]  k,
  output logic [10:0] dwell,
  output logic [23:0] tone_center,
  output logic [23:0] tone_step,
  output logic [4:0]  moment_log2,
  input  logic        recording,
  input  logic        current_bank,
  input  logic        previous_valid,
  input  logic [5:0]  bin,
  input  logic [39:0] moment_own,
  input  logic [39:0] moment_cross,
  output logic [1:0]  bin_read_enable,   // one per bank
  output logic [5:0]  bin_read_address,
  input  logic [63:0] bin_read_data_0,
  input  logic [63:0] bin_read_data_1
);

  localparam int DELAY_ADDRESS       = 0;
  localparam int K_ADDRESS           = 1;
  localparam int DWELL_ADDRESS       = 2;
  localparam int TONE_CENTER_ADDRESS = 3;
  localparam int TONE_STEP_ADDRESS   = 4;
  localparam int MOMENT_LOG2_ADDRESS = 5;

  // BOUNDARY REGISTERS
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [23:0] write_data_q;
  logic        read_q;
  logic [7:0]  read_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= csr_write;
      read_q  <= csr_read;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= csr_waddr;
    write_data_q    <= csr_wdata[23:0];
    read_address_q  <= csr_raddr;
  end

  // WRITABLE REGISTERS
  // Each register has its own clock gate, opened by a write to it or by reset.
  logic [5:0] register_clk;
  logic [5:0] register_write;

  for (genvar r = 0; r < 6; r++) begin : g_register_gate
    assign register_write[r] = write_q & (write_address_q == 8'(r));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (register_write[r] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[DELAY_ADDRESS]) begin
    if (!reset_n) begin
      delay <= 7'd64;
    end else begin
      delay <= write_data_q[6:0];
    end
  end

  always_ff @(posedge register_clk[K_ADDRESS]) begin
    if (!reset_n) begin
      k <= 10'd0;
    end else begin
      k <= write_data_q[9:0];
    end
  end

  always_ff @(posedge register_clk[DWELL_ADDRESS]) begin
    if (!reset_n) begin
      dwell <= 11'd512;
    end else begin
      dwell <= write_data_q[10:0];
    end
  end

  always_ff @(posedge register_clk[TONE_CENTER_ADDRESS]) begin
    if (!reset_n) begin
      tone_center <= 24'h714000;
    end else begin
      tone_center <= write_data_q[23:0];
    end
  end

  always_ff @(posedge register_clk[TONE_STEP_ADDRESS]) begin
    if (!reset_n) begin
      tone_step <= 24'h004000;
    end else begin
      tone_step <= write_data_q[23:0];
    end
  end

  always_ff @(posedge register_clk[MOMENT_LOG2_ADDRESS]) begin
    if (!reset_n) begin
      moment_log2 <= 5'd12;
    end else begin
      moment_log2 <= write_data_q[4:0];
    end
  end

  // READ, FIRST EDGE: REGISTER MUX AND BIN MEMORY ACCESS
  logic        bin_address;
  logic        read_1;
  logic        bin_read_1;
  logic        bin_valid_1;
  logic        bank_1;
  logic [63:0] register_data;
  logic [63:0] register_data_1;

  assign bin_address      = read_address_q[7:6] == 2'b01;
  assign bin_read_address = read_address_q[5:0];
  assign bin_read_enable  = {2{read_q & bin_address & previous_valid}} & {~current_bank, current_bank};

  always_comb begin
    case (read_address_q)
      8'h00:   register_data = {57'd0, delay};
      8'h01:   register_data = {{54{k[9]}}, k};
      8'h02:   register_data = {53'd0, dwell};
      8'h03:   register_data = {40'd0, tone_center};
      8'h04:   register_data = {40'd0, tone_step};
      8'h05:   register_data = {59'd0, moment_log2};
      8'h06:   register_data = {50'd0, bin, 5'd0, previous_valid, current_bank, recording};
      8'h08:   register_data = {{24{moment_own[39]}}, moment_own};
      8'h09:   register_data = {{24{moment_cross[39]}}, moment_cross};
      default: register_data = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_1 <= 1'b0;
    end else begin
      read_1 <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      bin_read_1      <= bin_address;
      bin_valid_1     <= previous_valid;
      bank_1          <= ~current_bank;
      register_data_1 <= register_data;
    end
  end

  // READ, SECOND EDGE: CSR_RDATA REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      csr_rdata <= 64'd0;
    end else if (read_1) begin
      if (!bin_read_1) begin
        csr_rdata <= register_data_1;
      end else if (!bin_valid_1) begin
        csr_rdata <= 64'd0;
      end else if (bank_1) begin
        csr_rdata <= bin_read_data_1;
      end else begin
        csr_rdata <= bin_read_data_0;
      end
    end
  end

endmodule
