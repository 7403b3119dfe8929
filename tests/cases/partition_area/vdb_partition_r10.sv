// Release 1.0 copy of vdb_partition, the reference of the partition_area test
// Hardened partition: one four-way cuckoo table with its stash and pending table. Requests
// and write-backs arrive through credit FIFOs, lookups run a three-stage pipeline over the
// four way memories, and a single engine performs inserts and eviction chains, which take
// the memories ahead of lookups. Every functional port is registered here.
module vdb_partition_r10
  import vdb_pkg::*;
#(
  parameter int STASH_ENTRIES = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out,

  input  logic                             req_valid,
  input  logic [KEY_BITS-1:0]              req_key,
  input  logic [WAYS*BUCKET_BITS-1:0]      req_bucket,
  input  logic [TAG_BITS-1:0]              req_tag,
  output logic                             req_credit,

  output logic                             rsp_valid,
  output logic [TAG_BITS-1:0]              rsp_tag,
  output logic [1:0]                       rsp_kind,
  output logic [ID_BITS-1:0]               rsp_data,
  input  logic                             rsp_credit,

  input  logic                             wb_valid,
  input  logic [PENDING_INDEX_BITS-1:0]    wb_index,
  input  logic [ID_BITS-1:0]               wb_id,
  output logic                             wb_credit,

  input  logic [7:0]                       cfg_kick_limit,
  output logic                             stat_kick,
  output logic                             stat_overflow,
  output logic [4:0]                       stat_stash_level
);

  localparam int WRITEBACK_BITS = ID_BITS + PENDING_INDEX_BITS;

  logic reset;
  logic reset_handshake;

  logic req_valid_q;
  logic [KEY_BITS-1:0] req_key_q;
  logic [WAYS*BUCKET_BITS-1:0] req_bucket_q;
  logic [TAG_BITS-1:0] req_tag_q;
  logic rsp_credit_q;
  logic wb_valid_q;
  logic [PENDING_INDEX_BITS-1:0] wb_index_q;
  logic [ID_BITS-1:0] wb_id_q;
  logic [7:0] cfg_kick_limit_q;

  logic head_valid;
  logic [REQUEST_BITS-1:0] head_data;
  logic [KEY_BITS-1:0] head_key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] head_bucket;
  logic [TAG_BITS-1:0] head_tag;
  logic admit;

  logic writeback_valid;
  logic [WRITEBACK_BITS-1:0] writeback_data;
  logic writeback_pop;

  logic pending_available;
  logic [PENDING_INDEX_BITS-1:0] pending_reserve_index;
  logic pending_hit_known;
  logic pending_hit_waiting;
  logic [PENDING_INDEX_BITS-1:0] pending_hit_index;
  logic [ID_BITS-1:0] pending_hit_id;
  logic resolve;
  logic [PENDING_INDEX_BITS-1:0] resolve_index;
  logic [KEY_BITS-1:0] resolve_key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] resolve_bucket;
  logic resolve_miss;
  logic pending_overflow_valid;
  logic [PENDING_INDEX_BITS-1:0] pending_overflow_index;
  logic [PENDING_INDEX_BITS-1:0] retry_from;
  logic [1:0] pending_read_way;
  logic [1:0] overflow_way;
  logic [PENDING_INDEX_BITS-1:0] pending_read_index;
  logic [KEY_BITS-1:0] pending_read_key;
  logic [ID_BITS-1:0] pending_read_id;
  logic [WAYS-1:0][BUCKET_BITS-1:0] pending_read_bucket;

  logic stash_hit;
  logic [ID_BITS-1:0] stash_id;
  logic stash_full;
  logic stash_insert;
  logic [4:0] stash_level;

  logic memory_free;
  logic finish;
  logic finish_overflow;
  logic [PENDING_INDEX_BITS-1:0] finish_index;
  logic [KEY_BITS-1:0] carried_key;
  logic [ID_BITS-1:0] carried_id;
  logic [WAYS-1:0][BUCKET_BITS-1:0] carried_bucket;
  logic chain_placing;
  logic [WAYS-1:0] valid_set;
  logic [WAYS-1:0] lookup_row_valid;
  logic [WAYS-1:0] insert_row_valid;
  logic engine_kick;
  logic engine_overflow;

  logic [WAYS-1:0] engine_enable;
  logic [WAYS-1:0] engine_write_enable;
  logic [WAYS-1:0][127:0] memory_write_data;
  logic [WAYS-1:0][BUCKET_BITS-1:0] memory_address;
  logic [WAYS-1:0][127:0] memory_read_data;
  logic [WAYS-1:0][120:0] engine_read_data;
  logic [WAYS-1:0][KEY_BITS+ID_BITS-1:0] lookup_read_data;

  logic response_valid;
  logic [TAG_BITS-1:0] response_tag;
  logic [1:0] response_kind;
  logic [ID_BITS-1:0] response_data;

  // Scan chains are stitched after synthesis, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTITION_SCAN_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // reset
  vdb_reset_tree u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .reset_handshake(reset_handshake)
  );

  // input registers
  always_ff @(posedge clk) begin
    if (reset_handshake) begin
      req_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      wb_valid_q <= wb_valid;
      rsp_credit_q <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_key_q <= req_key;
    req_bucket_q <= req_bucket;
    req_tag_q <= req_tag;
    wb_index_q <= wb_index;
    wb_id_q <= wb_id;
    cfg_kick_limit_q <= cfg_kick_limit;
  end

  // request intake
  vdb_part_fifo_r10 #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(INTAKE_DEPTH)
  ) u_intake (
    .clk(clk),
    .reset(reset),
    .reset_handshake(reset_handshake),
    .test_enable(scan_en),
    .push(req_valid_q),
    .push_data({req_tag_q, req_bucket_q, req_key_q}),
    .pop(admit),
    .head_valid(head_valid),
    .head_data(head_data),
    .credit(req_credit)
  );

  assign head_key = head_data[KEY_BITS-1:0];
  assign head_bucket = head_data[KEY_BITS +: WAYS * BUCKET_BITS];
  assign head_tag = head_data[KEY_BITS + WAYS * BUCKET_BITS +: TAG_BITS];

  // write-back intake
  vdb_part_fifo_r10 #(
    .WIDTH(WRITEBACK_BITS),
    .DEPTH(WB_DEPTH)
  ) u_writeback (
    .clk(clk),
    .reset(reset),
    .reset_handshake(reset_handshake),
    .test_enable(scan_en),
    .push(wb_valid_q),
    .push_data({wb_id_q, wb_index_q}),
    .pop(writeback_pop),
    .head_valid(writeback_valid),
    .head_data(writeback_data),
    .credit(wb_credit)
  );

  // way memories
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign memory_address[w] = memory_free ? head_bucket[w] : carried_bucket[w];

    vdb_sram_256x128 u_memory (
      .clk(clk),
      .enable(admit || engine_enable[w]),
      .write_enable(engine_write_enable[w]),
      .address(memory_address[w]),
      .write_data(memory_write_data[w]),
      .read_data(memory_read_data[w])
    );

    assign engine_read_data[w] = memory_read_data[w][120:0];
    assign lookup_read_data[w] = memory_read_data[w][KEY_BITS+ID_BITS-1:0];
  end

  // row valid bits
  vdb_part_valid_store_r10 u_valid_store (
    .clk(clk),
    .reset(reset),
    .lookup_bucket(head_bucket),
    .lookup_valid(lookup_row_valid),
    .insert_bucket(carried_bucket),
    .insert_valid(insert_row_valid),
    .insert_set(valid_set)
  );

  // lookup pipeline
  vdb_part_lookup_r10 u_lookup (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_bucket(head_bucket),
    .head_tag(head_tag),
    .memory_free(memory_free),
    .pending_available(pending_available),
    .pending_reserve_index(pending_reserve_index),
    .response_credit(rsp_credit_q),
    .admit(admit),
    .row_valid(lookup_row_valid),
    .read_data(lookup_read_data),
    .stash_hit(stash_hit),
    .stash_id(stash_id),
    .pending_hit_known(pending_hit_known),
    .pending_hit_waiting(pending_hit_waiting),
    .pending_hit_index(pending_hit_index),
    .pending_hit_id(pending_hit_id),
    .resolve(resolve),
    .resolve_index(resolve_index),
    .resolve_key(resolve_key),
    .resolve_bucket(resolve_bucket),
    .resolve_miss(resolve_miss),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_kind(response_kind),
    .response_data(response_data)
  );

  // pending table
  vdb_part_pending_r10 u_pending (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .reserve(admit),
    .available(pending_available),
    .reserve_index(pending_reserve_index),
    .compare_key(head_key),
    .hit_known(pending_hit_known),
    .hit_waiting(pending_hit_waiting),
    .hit_index(pending_hit_index),
    .hit_id(pending_hit_id),
    .resolve(resolve),
    .resolve_index(resolve_index),
    .resolve_key(resolve_key),
    .resolve_bucket(resolve_bucket),
    .resolve_miss(resolve_miss),
    .writeback(writeback_pop),
    .writeback_index(writeback_data[PENDING_INDEX_BITS-1:0]),
    .writeback_id(writeback_data[PENDING_INDEX_BITS +: ID_BITS]),
    .overflow_valid(pending_overflow_valid),
    .overflow_index(pending_overflow_index),
    .retry_from(retry_from),
    .read_index(pending_read_index),
    .read_key(pending_read_key),
    .read_id(pending_read_id),
    .read_bucket(pending_read_bucket),
    .read_way(pending_read_way),
    .chain_placing(chain_placing),
    .finish(finish),
    .finish_overflow(finish_overflow),
    .finish_index(finish_index),
    .overflow_key(carried_key),
    .overflow_id(carried_id),
    .overflow_bucket(carried_bucket),
    .overflow_way(overflow_way)
  );

  // stash
  vdb_part_stash_r10 #(
    .ENTRIES(STASH_ENTRIES)
  ) u_stash (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .compare_key(head_key),
    .hit(stash_hit),
    .hit_id(stash_id),
    .insert(stash_insert),
    .insert_key(carried_key),
    .insert_id(carried_id),
    .full(stash_full),
    .level(stash_level)
  );

  // insert and eviction
  vdb_part_insert_r10 u_insert (
    .clk(clk),
    .reset(reset),
    .kick_limit(cfg_kick_limit_q),
    .writeback_valid(writeback_valid),
    .writeback_index(writeback_data[PENDING_INDEX_BITS-1:0]),
    .writeback_id(writeback_data[PENDING_INDEX_BITS +: ID_BITS]),
    .writeback_pop(writeback_pop),
    .head_valid(head_valid),
    .pending_available(pending_available),
    .resolving(resolve),
    .overflow_valid(pending_overflow_valid),
    .overflow_index(pending_overflow_index),
    .retry_from(retry_from),
    .read_index(pending_read_index),
    .pending_key(pending_read_key),
    .pending_id(pending_read_id),
    .pending_bucket(pending_read_bucket),
    .pending_way(pending_read_way),
    .memory_free(memory_free),
    .chain_placing(chain_placing),
    .finish(finish),
    .finish_overflow(finish_overflow),
    .finish_index(finish_index),
    .carried_key(carried_key),
    .carried_id(carried_id),
    .carried_bucket(carried_bucket),
    .overflow_way(overflow_way),
    .row_valid(insert_row_valid),
    .valid_set(valid_set),
    .memory_enable(engine_enable),
    .memory_write_enable(engine_write_enable),
    .memory_write_data(memory_write_data),
    .memory_read_data(engine_read_data),
    .stash_full(stash_full),
    .stash_insert(stash_insert),
    .kick(engine_kick),
    .overflow(engine_overflow)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (reset_handshake) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= response_tag;
    rsp_kind <= response_kind;
    rsp_data <= response_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_kick <= 1'b0;
      stat_overflow <= 1'b0;
      stat_stash_level <= '0;
    end else begin
      stat_kick <= engine_kick;
      stat_overflow <= engine_overflow;
      stat_stash_level <= stash_level;
    end
  end

endmodule
