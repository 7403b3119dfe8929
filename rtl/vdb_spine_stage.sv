// Spine register stages between the hub and one partition.
// The flops have only an inverted output, so neighbouring stages store opposite polarities and
// each stage loads the one before it without an inverter. LAST_COMPLEMENT makes the last stage
// store the complement, for a last stage whose QN drives macro pins.
module vdb_spine_stage #(
  parameter int STAGES = 1,
  parameter int VALID_BITS = 1,
  parameter int DATA_BITS = 1,
  parameter bit LAST_COMPLEMENT = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic [VALID_BITS-1:0] valid_in,
  input  logic [DATA_BITS-1:0] data_in,
  output logic [VALID_BITS-1:0] valid_out,
  output logic [DATA_BITS-1:0] data_out
);

  localparam bit FIRST_COMPLEMENT = LAST_COMPLEMENT ^ bit'((STAGES - 1) % 2);

  logic [VALID_BITS-1:0] valid_stage [STAGES];
  logic [DATA_BITS-1:0] data_stage [STAGES];

  // Only the strobes take reset, to the value that shows 0 at the stage's output. The data
  // follows them and needs none.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_stage[s] <= {VALID_BITS{FIRST_COMPLEMENT ^ bit'(s % 2)}};
      end
    end else begin
      valid_stage[0] <= FIRST_COMPLEMENT ? ~valid_in : valid_in;
      for (int s = 1; s < STAGES; s++) begin
        valid_stage[s] <= ~valid_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_stage[0] <= FIRST_COMPLEMENT ? ~data_in : data_in;
    for (int s = 1; s < STAGES; s++) begin
      data_stage[s] <= ~data_stage[s-1];
    end
  end

  assign valid_out = LAST_COMPLEMENT ? ~valid_stage[STAGES-1] : valid_stage[STAGES-1];
  assign data_out = LAST_COMPLEMENT ? ~data_stage[STAGES-1] : data_stage[STAGES-1];

endmodule
