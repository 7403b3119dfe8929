// vdb_spine_stage as released in 1.0, the reference of the lockstep test
// Spine register stages between the hub and one partition
module vdb_spine_stage_r10 #(
  parameter int STAGES = 1,
  parameter int VALID_BITS = 1,
  parameter int DATA_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic [VALID_BITS-1:0] valid_in,
  input  logic [DATA_BITS-1:0] data_in,
  output logic [VALID_BITS-1:0] valid_out,
  output logic [DATA_BITS-1:0] data_out
);

  logic [VALID_BITS-1:0] valid_stage [STAGES];
  logic [DATA_BITS-1:0] data_stage [STAGES];

  // Only the strobes take reset. The data follows them and needs none.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_stage[s] <= '0;
      end
    end else begin
      valid_stage[0] <= valid_in;
      for (int s = 1; s < STAGES; s++) begin
        valid_stage[s] <= valid_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_stage[0] <= data_in;
    for (int s = 1; s < STAGES; s++) begin
      data_stage[s] <= data_stage[s-1];
    end
  end

  assign valid_out = valid_stage[STAGES-1];
  assign data_out = data_stage[STAGES-1];

endmodule
