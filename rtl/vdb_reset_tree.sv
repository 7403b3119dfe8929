// Synchronous reset retiming. The port handshake flops take reset_handshake, which asserts one
// cycle ahead of reset and releases one cycle after it, so no port accepts a transfer while
// logic behind it is still in reset.
module vdb_reset_tree (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_handshake
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset = stage2;

  always_ff @(posedge clk) begin
    reset_handshake <= !rst_n || stage1 || stage2 || stage3;
  end

endmodule
