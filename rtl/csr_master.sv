// Drives the four partitions' register ports: firmware writes and reads, automatic updates, estimator reads.
module csr_master (
  input  logic        clk,
  input  logic        rst_n,

  // FIRMWARE WRITES
  input  logic        firmware_write,
  input  logic [3:0]  firmware_mask,
  input  logic [7:0]  firmware_address,
  input  logic [31:0] firmware_data,
  output logic        write_blocked,

  // AUTOMATIC WRITES
  input  logic        auto_delay_write,    // written at the next edge, E_d + 1
  input  logic [20:0] auto_delays,         // XQ in bits 6:0, YI in 13:7, YQ in 20:14
  input  logic        auto_k_write,        // written at the next edge, E_d + 2
  input  logic [9:0]  auto_k_x,
  input  logic [9:0]  auto_k_y,
  output logic [20:0] delay_settings,      // XQ, YI, YQ as the partitions hold them

  // FIRMWARE READS
  input  logic        firmware_read,
  input  logic [1:0]  firmware_read_target,
  input  logic [7:0]  firmware_read_address,
  output logic        firmware_read_accept,
  output logic        firmware_read_return,
  output logic [63:0] firmware_read_data,

  // ESTIMATOR READS
  input  logic        estimator_read,
  input  logic [1:0]  estimator_read_target,
  input  logic [7:0]  estimator_read_address,

  // PARTITION PORTS
  output logic [3:0]  csr_write,
  output logic [7:0]  csr_waddr,
  output logic [127:0] csr_wdata,
  output logic [3:0]  csr_read,
  output logic [31:0] csr_raddr,
  input  logic [255:0] csr_rdata
);

  // WRITE ARBITRATION
  // A firmware write that meets an automatic write waits in one register until a free cycle.
  logic        waiting;
  logic [3:0]  waiting_mask;
  logic [7:0]  waiting_address;
  logic [31:0] waiting_data;
  logic        candidate;
  logic [3:0]  candidate_mask;
  logic [7:0]  candidate_address;
  logic [31:0] candidate_data;
  logic        automatic_now;
  logic        firmware_forward;

  assign candidate = waiting || firmware_write;
  assign candidate_mask = waiting ? waiting_mask : firmware_mask;
  assign candidate_address = waiting ? waiting_address : firmware_address;
  assign candidate_data = waiting ? waiting_data : firmware_data;
  assign automatic_now = auto_delay_write || auto_k_write;
  assign firmware_forward = candidate && !automatic_now;
  assign write_blocked = candidate && automatic_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= write_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (firmware_write && !waiting) begin
      waiting_mask <= firmware_mask;
      waiting_address <= firmware_address;
      waiting_data <= firmware_data;
    end
  end

  // WRITE PORT REGISTERS
  logic [3:0]   write_next;
  logic [7:0]   address_next;
  logic [127:0] data_next;

  always_comb begin
    if (auto_delay_write) begin
      write_next = 4'b1110;
      address_next = 8'h00;
      data_next = {25'd0, auto_delays[20:14], 25'd0, auto_delays[13:7], 25'd0, auto_delays[6:0], 32'd0};
    end else if (auto_k_write) begin
      write_next = 4'b1111;
      address_next = 8'h01;
      data_next = {{22{auto_k_y[9]}}, auto_k_y, {22{auto_k_y[9]}}, auto_k_y,
                   {22{auto_k_x[9]}}, auto_k_x, {22{auto_k_x[9]}}, auto_k_x};
    end else begin
      write_next = firmware_forward ? candidate_mask : 4'd0;
      address_next = candidate_address;
      data_next = {4{candidate_data}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_write <= 4'd0;
    end else begin
      csr_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    csr_waddr <= address_next;
    csr_wdata <= data_next;
  end

  // DELAY SETTINGS OF XQ, YI, YQ
  logic [20:0] settings;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings <= {3{7'd64}};
    end else begin
      for (int t = 1; t < 4; t++) begin
        if (write_next[t] && address_next == 8'h00) begin
          settings[7 * (t - 1) +: 7] <= data_next[32 * t +: 7];
        end
      end
    end
  end

  assign delay_settings = settings;

  // READ ARBITRATION
  // Reads wait two cycles after any write, so a read never overtakes a write to the same partition.
  logic [1:0] recent_write;
  logic       read_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_write <= 2'd0;
    end else begin
      recent_write <= {recent_write[0], write_next != 4'd0};
    end
  end

  assign read_clear = !waiting && !write_blocked && recent_write == 2'd0 && !firmware_write;
  assign firmware_read_accept = firmware_read && read_clear
      && !(estimator_read && estimator_read_target == firmware_read_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_read <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        csr_read[t] <= (estimator_read && estimator_read_target == 2'(t))
            || (firmware_read_accept && firmware_read_target == 2'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (estimator_read && estimator_read_target == 2'(t)) begin
        csr_raddr[8 * t +: 8] <= estimator_read_address;
      end else begin
        csr_raddr[8 * t +: 8] <= firmware_read_address;
      end
    end
  end

  // READ RETURN
  // Data of a read present in cycle c is on csr_rdata in cycle c + 3.
  logic [3:0] track_valid;
  logic [7:0] track_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 4'd0;
      firmware_read_return <= 1'b0;
    end else begin
      track_valid <= {track_valid[2:0], firmware_read_accept};
      firmware_read_return <= track_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    track_target <= {track_target[5:0], firmware_read_target};
  end

  always_ff @(posedge clk) begin
    if (track_valid[3]) begin
      firmware_read_data <= csr_rdata[64 * track_target[7:6] +: 64];
    end
  end

endmodule
