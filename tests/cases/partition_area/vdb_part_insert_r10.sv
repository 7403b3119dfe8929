// Release 1.0 copy of vdb_part_insert (unchanged in release 1.1, commit c0cf6a0), the reference of the partition_area test
// Insert and eviction engine. A write-back loads the key's pending entry into the carried
// register. One cycle reads the valid bits at its buckets and the next writes it into the
// lowest empty way. With all four full it kicks a row: the victim is read, the carried entry
// is written in its place, and the victim becomes the carried entry, which tries its other
// three ways next. At the kick limit the carried entry goes to the stash, or stays in the
// pending table as overflow when the stash is full. While a lookup waits for a pending entry
// and no write-back is queued, the overflow entries are taken back in turn in the same way,
// until RETRY_LIMIT retries in a row have placed nothing.
module vdb_part_insert_r10
  import vdb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [7:0]                            kick_limit,

  input  logic                                  writeback_valid,
  input  logic [PENDING_INDEX_BITS-1:0]         writeback_index,
  input  logic [ID_BITS-1:0]                    writeback_id,
  output logic                                  writeback_pop,

  input  logic                                  head_valid,
  input  logic                                  pending_available,
  input  logic                                  resolving,
  input  logic                                  overflow_valid,
  input  logic [PENDING_INDEX_BITS-1:0]         overflow_index,
  output logic [PENDING_INDEX_BITS-1:0]         retry_from,

  output logic [PENDING_INDEX_BITS-1:0]         read_index,
  input  logic [KEY_BITS-1:0]                   pending_key,
  input  logic [ID_BITS-1:0]                    pending_id,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]      pending_bucket,
  input  logic [1:0]                            pending_way,

  output logic                                  memory_free,
  output logic                                  chain_placing,
  output logic                                  finish,
  output logic                                  finish_overflow,
  output logic [PENDING_INDEX_BITS-1:0]         finish_index,
  output logic [KEY_BITS-1:0]                   carried_key,
  output logic [ID_BITS-1:0]                    carried_id,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]      carried_bucket,
  output logic [1:0]                            overflow_way,

  input  logic [WAYS-1:0]                       row_valid,
  output logic [WAYS-1:0]                       valid_set,

  output logic [WAYS-1:0]                       memory_enable,
  output logic [WAYS-1:0]                       memory_write_enable,
  output logic [WAYS-1:0][127:0]                memory_write_data,
  input  logic [WAYS-1:0][120:0]                memory_read_data,

  input  logic                                  stash_full,
  output logic                                  stash_insert,
  output logic                                  kick,
  output logic                                  overflow
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CHECK = 3'd1;
  localparam logic [2:0] STATE_WRITE = 3'd2;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_KICK = 3'd4;

  logic [2:0] state;
  logic first_place;
  logic retrying;
  logic [PENDING_INDEX_BITS-1:0] start_index;
  logic [WAYS-1:0] empty;
  logic [1:0] kick_way;
  logic [1:0] chain_pointer;
  logic [7:0] kicks;
  logic [7:0] chain_limit;
  logic [RETRY_COUNT_BITS-1:0] retries_failed;
  logic [1:0] retry_way;

  logic retry_start;
  logic start;
  logic [WAYS-1:0] candidate;
  logic [1:0] place_way;
  logic [1:0] next_way;
  logic limit_reached;
  logic placing;
  logic chain_start;
  logic kicking;
  logic to_stash;
  logic to_overflow;
  logic [WAYS-1:0][WAYS-1:0][BUCKET_BITS-1:0] victim_bucket_of_way;
  logic [KEY_BITS-1:0] victim_key;
  logic [ID_BITS-1:0] victim_id;
  logic [WAYS-1:0][BUCKET_BITS-1:0] victim_bucket;

  // start of an insert
  assign writeback_pop = state == STATE_IDLE && writeback_valid;
  // A retry waits while a lookup still holds a reservation, since a hit releases it next cycle.
  assign retry_start = state == STATE_IDLE && !writeback_valid && overflow_valid
                       && head_valid && !pending_available && !resolving
                       && retries_failed != RETRY_COUNT_BITS'(RETRY_LIMIT);
  assign start = writeback_pop || retry_start;
  assign read_index = writeback_valid ? writeback_index : overflow_index;

  // Lookups take the memories while the engine is idle and while it checks a fresh entry.
  assign memory_free = state == STATE_IDLE || (state == STATE_CHECK && first_place);

  // empty ways, registered in the check cycle
  assign candidate = first_place ? 4'b1111 : ~(4'b0001 << kick_way);
  assign next_way = kick_way + 2'd1;

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      empty <= candidate & ~row_valid;
    end
  end

  always_comb begin
    place_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty[w]) begin
        place_way = 2'(w);
      end
    end
  end

  // decision in the write cycle
  assign limit_reached = kicks >= chain_limit;
  assign placing = state == STATE_WRITE && |empty;
  assign chain_start = state == STATE_WRITE && !(|empty) && first_place;
  assign kicking = state == STATE_KICK || (state == STATE_WRITE && !(|empty) && !first_place && !limit_reached);
  assign to_stash = state == STATE_WRITE && !(|empty) && !first_place && limit_reached && !stash_full;
  assign to_overflow = state == STATE_WRITE && !(|empty) && !first_place && limit_reached && stash_full;

  assign chain_placing = state == STATE_WRITE && !first_place;
  assign finish = placing || to_stash || to_overflow;
  assign finish_overflow = to_overflow;
  assign finish_index = start_index;
  assign stash_insert = to_stash;
  assign overflow = to_overflow && !retrying;
  assign kick = kicking;

  // The check cycle of a chain reads the next way in case the carried entry finds no empty
  // way, so a kick takes two cycles.
  for (genvar x = 0; x < WAYS; x++) begin : g_way
    logic [3*BUCKET_BITS-1:0] other_buckets;

    always_comb begin
      valid_set[x] = placing && place_way == 2'(x);
      memory_write_enable[x] = valid_set[x] || (kicking && kick_way == 2'(x));
      memory_enable[x] = memory_write_enable[x]
                         || (state == STATE_READ && kick_way == 2'(x))
                         || (state == STATE_CHECK && !first_place && next_way == 2'(x));
    end

    // row layout: key, dense ID, valid, then the other three ways' buckets in way order
    for (genvar y = 0; y < WAYS; y++) begin : g_bucket
      if (y < x) begin : g_below
        assign other_buckets[y*BUCKET_BITS +: BUCKET_BITS] = carried_bucket[y];
        assign victim_bucket_of_way[x][y] = memory_read_data[x][97 + y*BUCKET_BITS +: BUCKET_BITS];
      end else if (y > x) begin : g_above
        assign other_buckets[(y-1)*BUCKET_BITS +: BUCKET_BITS] = carried_bucket[y];
        assign victim_bucket_of_way[x][y] = memory_read_data[x][97 + (y-1)*BUCKET_BITS +: BUCKET_BITS];
      end else begin : g_own
        assign victim_bucket_of_way[x][y] = carried_bucket[x];
      end
    end

    assign memory_write_data[x] = {7'd0, other_buckets, 1'b1, carried_id, carried_key};
  end

  // victim of the kicked way
  assign victim_key = memory_read_data[kick_way][KEY_BITS-1:0];
  assign victim_id = memory_read_data[kick_way][KEY_BITS +: ID_BITS];
  assign victim_bucket = victim_bucket_of_way[kick_way];

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          if (chain_start) begin
            state <= STATE_READ;
          end else if (kicking) begin
            state <= STATE_CHECK;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          state <= STATE_KICK;
        end
        default: begin
          state <= STATE_CHECK;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_pointer <= 2'd0;
    end else if (chain_start) begin
      chain_pointer <= chain_pointer + 2'd1;
    end
  end

  // Retries stop after RETRY_LIMIT in a row that placed nothing, since they then only move keys
  // around rows that stay full. A write-back or a placed retry changes the table and starts
  // the count again.
  always_ff @(posedge clk) begin
    if (reset || writeback_pop || (finish && retrying && !finish_overflow)) begin
      retries_failed <= '0;
    end else if (to_overflow && retrying) begin
      retries_failed <= retries_failed + RETRY_COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_from <= '0;
    end else if (retry_start) begin
      retry_from <= read_index + PENDING_INDEX_BITS'(1);
    end
  end

  // chain registers
  always_ff @(posedge clk) begin
    if (start) begin
      first_place <= 1'b1;
      retrying <= !writeback_valid;
      start_index <= read_index;
    end else if (kicking) begin
      first_place <= 1'b0;
    end
  end

  // A retry kicks first at the way after the last kick of the chain that left the entry in
  // overflow. Kicking that way again would only swap the same two keys back. The check cycle
  // has already stepped kick_way, so at the chain's end it holds that next way.
  assign overflow_way = kick_way;

  always_ff @(posedge clk) begin
    if (start) begin
      retry_way <= pending_way;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_start) begin
      kick_way <= retrying ? retry_way : chain_pointer;
      kicks <= 8'd0;
      chain_limit <= kick_limit;
    end else begin
      if (state == STATE_CHECK && !first_place) begin
        kick_way <= next_way;
      end
      if (kicking) begin
        kicks <= kicks + 8'd1;
      end
    end
  end

  // carried entry
  always_ff @(posedge clk) begin
    if (start) begin
      carried_key <= pending_key;
      carried_id <= writeback_valid ? writeback_id : pending_id;
      carried_bucket <= pending_bucket;
    end else if (kicking) begin
      carried_key <= victim_key;
      carried_id <= victim_id;
      carried_bucket <= victim_bucket;
    end
  end

endmodule
