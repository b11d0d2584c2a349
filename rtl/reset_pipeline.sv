// Three-stage distribution of the synchronous reset to the partitions and the top.
module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] partition_rst_n,   // second stage, registered again inside each partition
  output logic       control_rst_n      // third stage for the top's own control registers
);

  logic       pin_rst_n;
  logic [3:0] partition_stage;
  logic       top_stage;
  logic       control_stage;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // The second-stage copies hold one value; keep them apart so each can be placed beside its partition.
  for (genvar t = 0; t < 4; t++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      partition_stage[t] <= pin_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_stage <= pin_rst_n;
  end

  always_ff @(posedge clk) begin
    control_stage <= top_stage;
  end

  assign partition_rst_n = partition_stage;
  assign control_rst_n = control_stage;

endmodule
