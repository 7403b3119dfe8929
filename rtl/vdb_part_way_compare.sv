// Key compare of one way's row in the cycle its read data arrives
module vdb_part_way_compare
  import vdb_pkg::*;
(
  input  logic [KEY_BITS+ID_BITS-1:0] row,
  input  logic                         row_valid,
  input  logic [KEY_BITS-1:0]          key,
  output logic                         hit,
  output logic [ID_BITS-1:0]           id
);

  assign hit = row_valid && row[KEY_BITS-1:0] == key;
  assign id = row[KEY_BITS +: ID_BITS];

endmodule
