// Release 1.0 copy of vdb_part_valid_store, the reference of the partition_area test
// Row valid bits of the four ways, kept in flops because the rows' own bits survive a reset.
// Lookups and the insert engine have separate read ports. The engine sets the row at its
// own read address.
module vdb_part_valid_store_r10
  import vdb_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]    lookup_bucket,
  output logic [WAYS-1:0]                     lookup_valid,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]    insert_bucket,
  output logic [WAYS-1:0]                     insert_valid,
  input  logic [WAYS-1:0]                     insert_set
);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ROWS_PER_WAY-1:0] row_valid;
    logic [ROWS_PER_WAY-1:0] row_selected;

    // The row decode depends only on the carried entry's bucket, so it runs beside the
    // placement decision and not behind it.
    assign row_selected = ROWS_PER_WAY'(1) << insert_bucket[w];

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid <= '0;
      end else if (insert_set[w]) begin
        row_valid <= row_valid | row_selected;
      end
    end

    assign lookup_valid[w] = row_valid[lookup_bucket[w]];
    assign insert_valid[w] = row_valid[insert_bucket[w]];
  end

endmodule
