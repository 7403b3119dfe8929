// Pending table: one entry per key that missed and is not yet in a way or the stash.
// An admitted lookup reserves the lowest free entry, compares its key with every entry
// while the ways are read, and one cycle later either takes the entry (MISS) or frees it.
// The write-back makes the entry KNOWN, and the insert frees it, unless a chain ends in
// overflow, which leaves the carried entry here until a retry of the entry places it.
module vdb_part_pending
  import vdb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,

  input  logic                                  reserve,
  output logic                                  available,
  output logic [PENDING_INDEX_BITS-1:0]         reserve_index,

  input  logic [KEY_BITS-1:0]                   compare_key,
  output logic                                  hit_known,
  output logic                                  hit_waiting,
  output logic [PENDING_INDEX_BITS-1:0]         hit_index,
  output logic [ID_BITS-1:0]                    hit_id,

  input  logic                                  resolve,
  input  logic [PENDING_INDEX_BITS-1:0]         resolve_index,
  input  logic [KEY_BITS-1:0]                   resolve_key,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]      resolve_bucket,
  input  logic                                  resolve_miss,

  input  logic                                  writeback,
  input  logic [PENDING_INDEX_BITS-1:0]         writeback_index,
  input  logic [ID_BITS-1:0]                    writeback_id,

  output logic                                  overflow_valid,
  output logic [PENDING_INDEX_BITS-1:0]         overflow_index,
  input  logic [PENDING_INDEX_BITS-1:0]         retry_from,
  input  logic [PENDING_INDEX_BITS-1:0]         read_index,
  output logic [KEY_BITS-1:0]                   read_key,
  output logic [ID_BITS-1:0]                    read_id,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]      read_bucket,
  output logic [1:0]                            read_way,

  input  logic                                  chain_placing,
  input  logic                                  finish,
  input  logic                                  finish_overflow,
  input  logic [PENDING_INDEX_BITS-1:0]         finish_index,
  input  logic [KEY_BITS-1:0]                   overflow_key,
  input  logic [ID_BITS-1:0]                    overflow_id,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]      overflow_bucket,
  input  logic [1:0]                            overflow_way
);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_RESERVED = 3'd1;
  localparam logic [2:0] STATE_WAITING = 3'd2;
  localparam logic [2:0] STATE_KNOWN = 3'd3;
  localparam logic [2:0] STATE_OVERFLOW = 3'd4;

  logic [2:0] state [PENDING_ENTRIES];
  logic [KEY_BITS-1:0] entry_key [PENDING_ENTRIES];
  logic [WAYS-1:0][BUCKET_BITS-1:0] entry_bucket [PENDING_ENTRIES];
  logic [ID_BITS-1:0] entry_id [PENDING_ENTRIES];
  logic [1:0] entry_way [PENDING_ENTRIES];
  logic [PENDING_ENTRIES-1:0] entry_free;
  logic [PENDING_ENTRIES-1:0] overflow_next;
  logic [PENDING_ENTRIES-1:0] overflow_above;
  logic [PENDING_INDEX_BITS-1:0] overflow_lowest;
  logic [PENDING_INDEX_BITS-1:0] overflow_lowest_above;
  logic [PENDING_ENTRIES-1:0] key_equal;
  logic [PENDING_ENTRIES-1:0] key_equal_q;
  logic [PENDING_ENTRIES-1:0] match_known;
  logic [PENDING_ENTRIES-1:0] match_waiting;
  logic [PENDING_ENTRIES-1:0] match;
  logic resolve_key_equal;

  // reservation
  always_comb begin
    reserve_index = '0;
    for (int i = PENDING_ENTRIES - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        reserve_index = PENDING_INDEX_BITS'(i);
      end
    end
  end

  assign available = |entry_free;

  // The entry resolved this cycle takes resolve_key at the clock edge, so a compare
  // against it uses resolve_key directly.
  assign resolve_key_equal = resolve_key == compare_key;

  for (genvar i = 0; i < PENDING_ENTRIES; i++) begin : g_entry
    logic is_reserved;
    logic is_resolved;
    logic is_written_back;
    logic is_finished;
    logic key_load;
    logic key_clk;
    logic id_load;
    logic id_clk;
    logic [KEY_BITS-1:0] key_n;
    logic [WAYS-1:0][BUCKET_BITS-1:0] bucket_n;
    logic [1:0] way;
    logic [ID_BITS-1:0] id_n;

    // Kept, so the compare is one XOR a bit on the flops' outputs and an OR tree. Left to
    // itself, synthesis folds the XOR into complex gates that need an inverter on every bit.
    (* keep *) logic [KEY_BITS-1:0] key_differ;

    assign is_reserved = reserve && reserve_index == PENDING_INDEX_BITS'(i);
    assign is_resolved = resolve && resolve_index == PENDING_INDEX_BITS'(i);
    assign is_written_back = writeback && writeback_index == PENDING_INDEX_BITS'(i);
    assign is_finished = finish && finish_index == PENDING_INDEX_BITS'(i);

    // state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[i] <= STATE_FREE;
      end else if (is_resolved) begin
        state[i] <= resolve_miss ? STATE_WAITING : STATE_FREE;
      end else if (is_reserved) begin
        state[i] <= STATE_RESERVED;
      end else if (is_written_back) begin
        state[i] <= STATE_KNOWN;
      end else if (is_finished) begin
        state[i] <= finish_overflow ? STATE_OVERFLOW : STATE_FREE;
      end
    end

    assign entry_free[i] = state[i] == STATE_FREE;
    assign overflow_next[i] = !is_resolved && !is_reserved && !is_written_back
                              && (is_finished ? finish_overflow : state[i] == STATE_OVERFLOW);
    assign match_known[i] = key_equal_q[i] && (state[i] == STATE_KNOWN || state[i] == STATE_OVERFLOW);
    assign match_waiting[i] = key_equal_q[i] && state[i] == STATE_WAITING;

    // key and buckets
    assign key_load = is_resolved || (is_finished && finish_overflow) || reset;

    vdb_clock_gate u_key_gate (
      .clk(clk),
      .enable(key_load),
      .test_enable(test_enable),
      .gated_clk(key_clk)
    );

    // A lookup resolves and a write-back lands only while no chain is placing its carried
    // entry, so the chain state alone selects the overflow data. Key, buckets and ID are held
    // as complements, which needs fewer inverters around the write and read multiplexers.
    always_ff @(posedge key_clk) begin
      if (!chain_placing) begin
        key_n <= ~resolve_key;
        bucket_n <= ~resolve_bucket;
      end else begin
        key_n <= ~overflow_key;
        bucket_n <= ~overflow_bucket;
      end
    end

    // way where a retry of this entry starts, read only while the entry is OVERFLOW
    always_ff @(posedge key_clk) begin
      way <= overflow_way;
    end

    assign entry_key[i] = ~key_n;
    assign entry_bucket[i] = ~bucket_n;
    assign entry_way[i] = way;

    // dense ID
    assign id_load = is_written_back || (is_finished && finish_overflow) || reset;

    vdb_clock_gate u_id_gate (
      .clk(clk),
      .enable(id_load),
      .test_enable(test_enable),
      .gated_clk(id_clk)
    );

    always_ff @(posedge id_clk) begin
      if (!chain_placing) begin
        id_n <= ~writeback_id;
      end else begin
        id_n <= ~overflow_id;
      end
    end

    assign entry_id[i] = ~id_n;

    assign key_differ = entry_key[i] ^ compare_key;
    assign key_equal[i] = is_resolved ? resolve_key_equal : !(|key_differ);
  end

  // hit one cycle after the compare
  always_ff @(posedge clk) begin
    key_equal_q <= key_equal;
  end

  assign match = match_known | match_waiting;
  assign hit_known = |match_known;
  assign hit_waiting = |match_waiting;

  always_comb begin
    hit_index = '0;
    hit_id = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      hit_index = hit_index | ({PENDING_INDEX_BITS{match[i]}} & PENDING_INDEX_BITS'(i));
      hit_id = hit_id | ({ID_BITS{match_known[i]}} & entry_id[i]);
    end
  end

  // Retries take the overflow entries in turn, from retry_from upwards and then from entry 0.
  // The choice is registered from the next state, which keeps the priority encoders off the
  // insert read port, and the index is never a cycle stale.
  always_comb begin
    overflow_above = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      overflow_above[i] = overflow_next[i] && PENDING_INDEX_BITS'(i) >= retry_from;
    end
  end

  always_comb begin
    overflow_lowest = '0;
    overflow_lowest_above = '0;
    for (int i = PENDING_ENTRIES - 1; i >= 0; i--) begin
      if (overflow_next[i]) begin
        overflow_lowest = PENDING_INDEX_BITS'(i);
      end
      if (overflow_above[i]) begin
        overflow_lowest_above = PENDING_INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_valid <= 1'b0;
    end else begin
      overflow_valid <= |overflow_next;
    end
  end

  always_ff @(posedge clk) begin
    overflow_index <= |overflow_above ? overflow_lowest_above : overflow_lowest;
  end

  // insert read port
  assign read_key = entry_key[read_index];
  assign read_id = entry_id[read_index];
  assign read_bucket = entry_bucket[read_index];
  assign read_way = entry_way[read_index];

endmodule
