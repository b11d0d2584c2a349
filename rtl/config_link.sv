// Request parser and response register of the configuration link, with the error flags.
module config_link #(
  parameter int ESTIMATOR_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // LINK PINS
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,

  // WRITES, IN THE CYCLE AFTER THE DATA WORD IS TAKEN
  output logic        register_write,
  output logic [4:0]  register_index,
  output logic [23:0] register_data,
  output logic        partition_write,
  output logic [3:0]  partition_mask,
  output logic [7:0]  partition_address,
  output logic [31:0] partition_data,
  output logic        delay_write_taken,
  input  logic        write_blocked,

  // READS
  output logic [4:0]  register_read_index,
  input  logic [31:0] register_read_data,
  output logic        partition_read,
  output logic [1:0]  partition_read_target,
  output logic [7:0]  partition_read_address,
  input  logic        partition_read_accept,
  input  logic        partition_read_return,
  input  logic [63:0] partition_read_data,
  output logic        sram_read,
  output logic        sram_read_cross,
  output logic [7:0]  sram_read_address,
  input  logic        sram_read_accept,
  input  logic        sram_read_return,
  input  logic [63:0] sram_read_data,

  output logic [3:0]  error_flags
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam int DWELL_MIN = 48 * ESTIMATOR_TAPS;

  localparam logic [2:0] READ_REGISTER = 3'd0;
  localparam logic [2:0] READ_PARTITION = 3'd1;
  localparam logic [2:0] READ_SRAM = 3'd2;
  localparam logic [2:0] READ_HOLDING = 3'd3;
  localparam logic [2:0] READ_UNMAPPED = 3'd4;

  localparam logic [1:0] FAULT_NONE = 2'd0;
  localparam logic [1:0] FAULT_ADDRESS = 2'd1;
  localparam logic [1:0] FAULT_READ_ONLY = 2'd2;

  localparam int ERROR_PACKET = 0;
  localparam int ERROR_ADDRESS = 1;
  localparam int ERROR_READ_ONLY = 2;
  localparam int ERROR_VALUE = 3;

  // REQUEST REGISTER
  logic [31:0] request_word;
  logic        request_present;
  logic        ready;

  always_ff @(posedge clk) begin
    request_word <= cfg_req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_present <= 1'b0;
    end else begin
      request_present <= cfg_req_valid && ready;
    end
  end

  // HEADER DECODE
  logic        expect_data;
  logic [15:0] address;
  logic        header_valid;
  logic        is_header;
  logic        is_write_header;
  logic        is_read_header;
  logic        is_malformed;

  assign address = request_word[15:0];
  assign is_header = request_present && !expect_data;
  assign header_valid = request_word[27:16] == 12'd0
      && (request_word[31:28] == OPCODE_WRITE || request_word[31:28] == OPCODE_READ);
  assign is_write_header = is_header && header_valid && request_word[31:28] == OPCODE_WRITE;
  assign is_read_header = is_header && header_valid && request_word[31:28] == OPCODE_READ;
  assign is_malformed = is_header && !header_valid;

  logic       top_range;
  logic       window_range;
  logic       auto_range;
  logic       cross_range;
  logic [7:0] window_offset;
  logic [1:0] window_target;
  logic       window_mapped;
  logic       window_high;
  logic [7:0] window_csr;

  assign top_range = address[15:5] == 11'd0;
  assign window_range = address[15:11] == 5'd0 && address[10:8] >= 3'd1 && address[10:8] <= 3'd4;
  assign auto_range = address[15:9] == 7'b0001_000;
  assign cross_range = address[15:9] == 7'b0001_001;
  assign window_offset = address[7:0];
  assign window_target = 2'(address[10:8] - 3'd1);
  assign window_mapped = window_offset <= 8'h06
      || (window_offset >= 8'h10 && window_offset <= 8'h13)
      || window_offset[7];
  assign window_high = (window_offset[7] || window_offset[4]) && window_offset[0];

  always_comb begin
    if (window_offset[7]) begin
      window_csr = {2'b01, window_offset[6:1]};
    end else if (window_offset[4]) begin
      window_csr = {7'b0000_100, window_offset[1]};
    end else begin
      window_csr = window_offset;
    end
  end

  // Map of the top's own 32 words
  logic top_mapped;
  logic top_writable;
  logic top_partition;

  always_comb begin
    case (address[4:0])
      5'h00, 5'h01, 5'h04, 5'h05, 5'h16, 5'h17, 5'h18, 5'h19, 5'h1C, 5'h1D, 5'h1E, 5'h1F: begin
        top_mapped = 1'b1;
        top_writable = 1'b0;
      end
      5'h02, 5'h03, 5'h06, 5'h08, 5'h09, 5'h0A, 5'h0B, 5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15: begin
        top_mapped = 1'b1;
        top_writable = 1'b1;
      end
      default: begin
        top_mapped = 1'b0;
        top_writable = 1'b0;
      end
    endcase
  end

  assign top_partition = address[4:0] >= 5'h10 && address[4:0] <= 5'h15;

  // Read target
  logic [2:0] read_kind;
  logic [1:0] read_target;
  logic [7:0] read_csr;
  logic       read_capture;

  always_comb begin
    read_kind = READ_UNMAPPED;
    read_target = 2'd0;
    read_csr = 8'd0;
    read_capture = 1'b0;
    if (top_range && top_mapped && top_partition) begin
      read_kind = READ_PARTITION;
      if (address[2]) begin
        read_target = {address[0], 1'b0};
        read_csr = 8'h01;
      end else begin
        read_target = address[1:0];
        read_csr = 8'h00;
      end
    end else if (top_range && top_mapped) begin
      read_kind = READ_REGISTER;
    end else if (window_range && window_mapped && window_high) begin
      read_kind = READ_HOLDING;
    end else if (window_range && window_mapped) begin
      read_kind = READ_PARTITION;
      read_target = window_target;
      read_csr = window_csr;
      read_capture = window_offset[7] || window_offset[4];
    end else if ((auto_range || cross_range) && address[0]) begin
      read_kind = READ_HOLDING;
    end else if (auto_range || cross_range) begin
      read_kind = READ_SRAM;
      read_capture = 1'b1;
    end
  end

  // Write target
  logic [1:0] write_fault;
  logic       write_register;
  logic [3:0] write_mask;
  logic [7:0] write_csr;

  always_comb begin
    write_fault = FAULT_NONE;
    write_register = 1'b0;
    write_mask = 4'd0;
    write_csr = 8'd0;
    if (top_range && top_writable) begin
      if (address[4]) begin
        if (address[2]) begin
          write_mask = address[0] ? 4'b1100 : 4'b0011;
          write_csr = 8'h01;
        end else begin
          write_mask = 4'(1 << address[1:0]);
          write_csr = 8'h00;
        end
      end else begin
        write_register = 1'b1;
        if (address[3]) begin
          write_mask = 4'b1111;
          write_csr = {6'd0, address[1:0]} + 8'h02;
        end
      end
    end else if ((top_range && top_mapped) || (window_range && window_mapped) || auto_range || cross_range) begin
      write_fault = FAULT_READ_ONLY;
    end else begin
      write_fault = FAULT_ADDRESS;
    end
  end

  // PACKET STATE
  logic [1:0] pending_fault;
  logic       pending_register;
  logic [3:0] pending_mask;
  logic [7:0] pending_csr;
  logic [4:0] pending_index;
  logic       expect_data_next;

  assign expect_data_next = expect_data ? !request_present : is_write_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= expect_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (is_write_header) begin
      pending_fault <= write_fault;
      pending_register <= write_register;
      pending_mask <= write_mask;
      pending_csr <= write_csr;
      pending_index <= address[4:0];
    end
  end

  // DATA WORD
  logic        data_word;
  logic [31:0] data;
  logic        value_fault;
  logic        dwell_ok;
  logic [10:0] dwell;

  assign data_word = request_present && expect_data;
  assign data = request_word;
  assign dwell = data[10:0];
  assign dwell_ok = dwell >= 11'(DWELL_MIN) && dwell <= 11'd1024 && (dwell % 11'(ESTIMATOR_TAPS)) == 11'd0;

  always_comb begin
    value_fault = 1'b0;
    if (pending_register) begin
      case (pending_index)
        5'h03: value_fault = data[15:12] == 4'd0;
        5'h08: value_fault = !dwell_ok;
        5'h0A: value_fault = data[23:0] == 24'd0;
        5'h0B: value_fault = data[4:0] < 5'd4 || data[4:0] > 5'd16;
        default: value_fault = 1'b0;
      endcase
    end
  end

  logic write_accepted;

  assign write_accepted = data_word && pending_fault == FAULT_NONE && !value_fault;
  assign register_write = write_accepted && pending_register && pending_index != 5'h02;
  assign register_index = pending_index;
  assign register_data = data[23:0];
  assign partition_write = write_accepted && pending_mask != 4'd0;
  assign partition_mask = pending_mask;
  assign partition_address = pending_csr;
  assign partition_data = data;
  assign delay_write_taken = partition_write && pending_csr == 8'h00;

  // ERROR FLAGS
  logic [3:0] error;
  logic [3:0] error_set;
  logic [3:0] error_clear;

  always_comb begin
    error_set = 4'd0;
    error_set[ERROR_PACKET] = is_malformed;
    error_set[ERROR_ADDRESS] = (is_read_header && read_kind == READ_UNMAPPED)
        || (data_word && pending_fault == FAULT_ADDRESS);
    error_set[ERROR_READ_ONLY] = data_word && pending_fault == FAULT_READ_ONLY;
    error_set[ERROR_VALUE] = data_word && pending_fault == FAULT_NONE && value_fault;
  end

  assign error_clear = (write_accepted && pending_register && pending_index == 5'h02) ? data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  assign error_flags = error;

  // READ IN PROGRESS
  logic       read_busy;       // header decoded, response not yet loaded
  logic       read_issued;     // request accepted by the partition or SRAM side
  logic [2:0] busy_kind;
  logic [1:0] busy_target;
  logic [7:0] busy_csr;
  logic       busy_capture;
  logic [8:0] busy_sram;
  logic [4:0] busy_index;

  always_ff @(posedge clk) begin
    if (is_read_header) begin
      busy_index <= address[4:0];
      busy_kind <= read_kind;
      busy_target <= read_target;
      busy_csr <= read_csr;
      busy_capture <= read_capture;
      busy_sram <= address[9:1];
    end
  end

  assign register_read_index = busy_index;
  assign partition_read = read_busy && !read_issued && busy_kind == READ_PARTITION;
  assign partition_read_target = busy_target;
  assign partition_read_address = busy_csr;
  assign sram_read = read_busy && !read_issued && busy_kind == READ_SRAM;
  assign sram_read_cross = busy_sram[8];
  assign sram_read_address = busy_sram[7:0];

  // Response word and holding register
  logic        response_load;
  logic [31:0] response_word;
  logic        holding_load;
  logic [63:0] return_data;
  logic [31:0] holding;
  logic        response_valid;
  logic [31:0] response_data;

  always_comb begin
    response_load = 1'b0;
    holding_load = 1'b0;
    return_data = busy_kind == READ_SRAM ? sram_read_data : partition_read_data;
    response_word = 32'd0;
    if (read_busy) begin
      case (busy_kind)
        READ_REGISTER: begin
          response_load = 1'b1;
          response_word = register_read_data;
        end
        READ_HOLDING: begin
          response_load = 1'b1;
          response_word = holding;
        end
        READ_PARTITION: begin
          response_load = partition_read_return;
          response_word = return_data[31:0];
          holding_load = partition_read_return && busy_capture;
        end
        READ_SRAM: begin
          response_load = sram_read_return;
          response_word = return_data[31:0];
          holding_load = sram_read_return;
        end
        default: begin
          response_load = 1'b1;
          response_word = 32'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (is_read_header) begin
        read_busy <= 1'b1;
      end else if (response_load) begin
        read_busy <= 1'b0;
      end
      if (response_load) begin
        read_issued <= 1'b0;
      end else if (partition_read && partition_read_accept) begin
        read_issued <= 1'b1;
      end else if (sram_read && sram_read_accept) begin
        read_issued <= 1'b1;
      end
    end
  end

  // The holding register is reset so that a HI read before any LO read returns a known 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 32'd0;
    end else if (holding_load) begin
      holding <= return_data[63:32];
    end
  end

  // RESPONSE PINS
  logic response_taken;

  assign response_taken = response_valid && cfg_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_valid) begin
      response_valid <= !cfg_rsp_ready;
    end else begin
      response_valid <= response_load;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_data <= response_word;
    end
  end

  assign cfg_rsp_valid = response_valid;
  assign cfg_rsp_data = response_data;

  // READY
  // Ready falls at the edge that takes a read header, so that header is decoded from the pins.
  logic read_outstanding;
  logic pin_read_header;

  assign pin_read_header = cfg_req_valid && ready && !expect_data_next
      && cfg_req_data[31:28] == OPCODE_READ && cfg_req_data[27:16] == 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
      ready <= 1'b0;
    end else begin
      read_outstanding <= pin_read_header || (read_outstanding && !response_taken);
      ready <= !(pin_read_header || (read_outstanding && !response_taken)) && !write_blocked;
    end
  end

  assign cfg_req_ready = ready;

endmodule
