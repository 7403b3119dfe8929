// Row valid bits of the four ways, kept in flops because the rows' own bits survive a reset.
// Lookups and the insert engine have separate read ports. The engine sets the row at its
// own read address.
module vdb_part_valid_store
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

  localparam int GROUP_ROWS = 16;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ROWS_PER_WAY-1:0] row_valid;

    // Each bit's next state is one OAI22 of its own flop output, the reset and the two select
    // lines below. The lines are kept nets, because synthesis otherwise pulls the reset back
    // out of them and builds every bit as an AO32 with an inverter on the flop.
    (* keep *) logic [GROUP_ROWS-1:0] upper_select_n;
    (* keep *) logic [GROUP_ROWS-1:0] lower_select_n;

    // row select, the set and the reset folded into the upper field
    always_comb begin
      for (int i = 0; i < GROUP_ROWS; i++) begin
        upper_select_n[i] = !(insert_set[w] && !reset && insert_bucket[w][7:4] == 4'(i));
        lower_select_n[i] = insert_bucket[w][3:0] != 4'(i);
      end
    end

    for (genvar r = 0; r < ROWS_PER_WAY; r++) begin : g_row
      always_ff @(posedge clk) begin
        row_valid[r] <= (!reset && row_valid[r])
                        || !(upper_select_n[r / GROUP_ROWS] || lower_select_n[r % GROUP_ROWS]);
      end
    end

    assign lookup_valid[w] = row_valid[lookup_bucket[w]];
    assign insert_valid[w] = row_valid[insert_bucket[w]];
  end

endmodule
