// Release 1.0 copy of vdb_part_stash, the reference of the partition_area test
// Stash of entries that an eviction chain could not place. The key is compared in the
// cycle the request is admitted and the hit is resolved one cycle later, which keeps the
// compare out of the cycle in which the way rows arrive. Entries stay until reset.
module vdb_part_stash_r10
  import vdb_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic [KEY_BITS-1:0] compare_key,
  output logic                hit,
  output logic [ID_BITS-1:0]  hit_id,
  input  logic                insert,
  input  logic [KEY_BITS-1:0] insert_key,
  input  logic [ID_BITS-1:0]  insert_id,
  output logic                full,
  output logic [4:0]          level
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] entry_valid;
  logic [KEY_BITS-1:0] entry_key [ENTRIES];
  logic [ID_BITS-1:0] entry_id [ENTRIES];
  logic [ENTRIES-1:0] key_equal;
  logic [ENTRIES-1:0] key_equal_q;
  logic [ENTRIES-1:0] entry_hit;
  logic [INDEX_BITS-1:0] insert_index;

  // lowest free entry
  always_comb begin
    insert_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        insert_index = INDEX_BITS'(i);
      end
    end
  end

  assign full = &entry_valid;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [KEY_BITS-1:0] key;
    logic [ID_BITS-1:0] id;

    assign entry_load = (insert && insert_index == INDEX_BITS'(i)) || reset;

    vdb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= insert_key;
      id <= insert_id;
    end

    assign entry_key[i] = key;
    assign entry_id[i] = id;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (insert && insert_index == INDEX_BITS'(i)) begin
        entry_valid[i] <= 1'b1;
      end
    end

    assign key_equal[i] = entry_key[i] == compare_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
    end else if (insert) begin
      level <= level + 1'b1;
    end
  end

  // hit one cycle after the compare
  always_ff @(posedge clk) begin
    key_equal_q <= key_equal;
  end

  assign entry_hit = key_equal_q & entry_valid;
  assign hit = |entry_hit;

  always_comb begin
    hit_id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_id = hit_id | ({ID_BITS{entry_hit[i]}} & entry_id[i]);
    end
  end

endmodule
