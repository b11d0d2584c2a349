// Sweep start timing, stale sweeps, averaging flags and the automatic updates of the estimator loop.
module sweep_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // SETTINGS
  input  logic        enable,
  input  logic        enable_rise,
  input  logic        enable_fall,
  input  logic        auto_delay,
  input  logic        auto_k,
  input  logic [3:0]  settle,

  // EVENTS
  input  logic        delay_write_taken,
  input  logic [3:0]  sweep_done,         // from the partitions' boundary registers
  input  logic        processing_done,
  output logic        sweep_start,
  output logic        processing_start,

  // AVERAGING
  output logic        replace,
  output logic        written,

  // AUTOMATIC WRITES
  output logic        auto_delay_write,
  output logic        auto_k_write,

  // STATUS
  output logic        running,
  output logic        update_pending,
  output logic [3:0]  run_count,
  output logic [15:0] sweep_count,
  output logic [31:0] update_count
);

  // SWEEP DONE
  logic [3:0] done_register;
  logic       done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_register <= 4'd0;
    end else begin
      done_register <= sweep_done;
    end
  end

  assign done = &done_register && running;

  // START COUNTDOWN
  // Loaded with 17 by reset so that the first sweep_start rises at edge 19, with 15 after
  // ENABLE rises or a sweep completes so that it rises 16 edges later.
  logic [4:0] countdown;
  logic       start_now;

  assign start_now = countdown == 5'd1 && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= 5'd17;
    end else if (enable_fall) begin
      countdown <= 5'd0;
    end else if (enable_rise || done) begin
      countdown <= 5'd15;
    end else if (countdown != 5'd0) begin
      countdown <= countdown - 5'd1;
    end
  end

  // SWEEP STATE
  logic stale;              // the sweep being recorded
  logic stale_next;         // the next sweep to start
  logic completed;          // the last sweep completed and sits in the bank swapped at the next start
  logic completed_stale;
  logic automatic_delay;
  logic done_delayed;

  assign automatic_delay = done && update_pending && !delay_write_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      processing_start <= 1'b0;
      running <= 1'b0;
      stale <= 1'b0;
      stale_next <= 1'b0;
      completed <= 1'b0;
      completed_stale <= 1'b0;
      done_delayed <= 1'b0;
      sweep_count <= 16'd0;
    end else begin
      sweep_start <= start_now && !enable_fall;
      processing_start <= start_now && !enable_fall && completed && !completed_stale;
      done_delayed <= done && !enable_fall;

      if (enable_fall) begin
        running <= 1'b0;
        completed <= 1'b0;
      end else if (start_now) begin
        running <= 1'b1;
        completed <= 1'b0;
      end else if (done) begin
        running <= 1'b0;
        completed <= 1'b1;
      end

      if (start_now) begin
        stale <= stale_next || (delay_write_taken && !running);
      end else if (delay_write_taken && running) begin
        stale <= 1'b1;
      end

      if (start_now) begin
        stale_next <= 1'b0;
      end else if (delay_write_taken && !running) begin
        stale_next <= 1'b1;
      end

      if (done) begin
        completed_stale <= stale || delay_write_taken || automatic_delay;
        sweep_count <= sweep_count + 16'd1;
      end
    end
  end

  // AVERAGING AND UPDATES
  logic [3:0] count_next;
  logic       update_ready;
  logic       k_pending;

  assign count_next = run_count == 4'd15 ? 4'd15 : run_count + 4'd1;
  assign update_ready = count_next >= settle && auto_delay;
  assign auto_delay_write = automatic_delay;
  assign auto_k_write = done_delayed && k_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace <= 1'b1;
      written <= 1'b0;
      update_pending <= 1'b0;
      k_pending <= 1'b0;
      run_count <= 4'd0;
      update_count <= 32'd0;
    end else begin
      if (processing_done) begin
        written <= 1'b1;
      end

      if (delay_write_taken || enable_rise) begin
        replace <= 1'b1;
      end else if (processing_done) begin
        replace <= update_ready;
      end

      if (delay_write_taken || enable_fall || automatic_delay) begin
        update_pending <= 1'b0;
      end else if (processing_done && update_ready) begin
        update_pending <= 1'b1;
      end

      if (enable_fall || auto_k_write) begin
        k_pending <= 1'b0;
      end else if (processing_done) begin
        k_pending <= auto_k;
      end

      if (delay_write_taken) begin
        run_count <= 4'd0;
      end else if (processing_done) begin
        run_count <= update_ready ? 4'd0 : count_next;
      end

      if (automatic_delay) begin
        update_count <= update_count + 32'd1;
      end
    end
  end

endmodule
