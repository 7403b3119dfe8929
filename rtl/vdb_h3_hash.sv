// H3 hash of one 64-bit key: partition in [1:0], bucket of way w in [8w+9:8w+2]
module vdb_h3_hash
  import vdb_h3_pkg::*;
(
  input  logic [63:0] key,
  output logic [H3_ROWS-1:0] hash
);

  always_comb begin
    for (int i = 0; i < H3_ROWS; i++) begin
      hash[i] = ^(key & H3_ROW[i]);
    end
  end

endmodule
