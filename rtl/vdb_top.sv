// Conway-VDB vertex ID dictionary builder.
// Edges are hashed at the ingress, their endpoints looked up in the four partitions over the
// spine, and the answers put back in edge order by the reorder unit. Retirement hands out dense
// IDs in first-arrival order and sends the dense edge and every new vertex to the egress streams.
module vdb_top
  import vdb_pkg::*;
  import vdb_h3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axil_clk,
  input  logic axil_rst_n,

  input  logic [127:0] s_edge_tdata,
  input  logic s_edge_tvalid,
  output logic s_edge_tready,

  output logic [63:0] m_dense_tdata,
  output logic m_dense_tvalid,
  input  logic m_dense_tready,

  output logic [95:0] m_vertex_tdata,
  output logic m_vertex_tvalid,
  input  logic m_vertex_tready,

  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  input  logic scan_en,
  // The top's own chains are stitched after synthesis, so their inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRY_BITS = SLOT_BITS + 2 + ID_BITS;
  localparam int WRITEBACK_BITS = PENDING_INDEX_BITS + ID_BITS;
  localparam int OUTBOUND_BITS = 8 + WRITEBACK_BITS + REQUEST_BITS;
  localparam int INBOUND_BITS = 5 + TAG_BITS + 2 + ID_BITS;

  // resets
  logic core_reset;
  logic core_handshake;
  logic axil_reset;
  logic axil_handshake;

  vdb_reset_tree u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(core_reset),
    .reset_handshake(core_handshake)
  );

  vdb_reset_tree u_axil_reset (
    .clk(axil_clk),
    .rst_n(axil_rst_n),
    .reset(axil_reset),
    .reset_handshake(axil_handshake)
  );

  // ingress and hash
  logic hash_valid;
  logic [KEY_BITS-1:0] hash_source_key;
  logic [KEY_BITS-1:0] hash_destination_key;
  logic [H3_ROWS-1:0] hash_source;
  logic [H3_ROWS-1:0] hash_destination;
  logic [1:0] hash_source_ref;
  logic [1:0] hash_destination_ref;
  logic hash_take;
  logic edge_accepted;

  vdb_ingress u_ingress (
    .clk(clk),
    .reset(core_reset),
    .reset_handshake(core_handshake),
    .scan_en(scan_en),
    .s_edge_tdata(s_edge_tdata),
    .s_edge_tvalid(s_edge_tvalid),
    .s_edge_tready(s_edge_tready),
    .hash_valid(hash_valid),
    .hash_source_key(hash_source_key),
    .hash_destination_key(hash_destination_key),
    .hash_source(hash_source),
    .hash_destination(hash_destination),
    .hash_source_ref(hash_source_ref),
    .hash_destination_ref(hash_destination_ref),
    .hash_take(hash_take),
    .edge_accepted(edge_accepted)
  );

  // dispatch
  logic [SLOT_BITS-1:0] tail_slot;
  logic slot_free;
  logic [PARTITIONS-1:0] request_valid;
  logic [REQUEST_BITS-1:0] request_data [PARTITIONS];
  logic [PARTITIONS-1:0] request_credit;

  vdb_dispatch u_dispatch (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .hash_valid(hash_valid),
    .hash_source_key(hash_source_key),
    .hash_destination_key(hash_destination_key),
    .hash_source(hash_source),
    .hash_destination(hash_destination),
    .hash_source_ref(hash_source_ref),
    .hash_destination_ref(hash_destination_ref),
    .tail_slot(tail_slot),
    .slot_free(slot_free),
    .hash_take(hash_take),
    .request_valid(request_valid),
    .request_data(request_data),
    .request_credit(request_credit)
  );

  // settings from the register slave
  logic [7:0] kick_limit;
  logic [ID_BITS-1:0] base_id;

  // spine and response buffers
  logic [PARTITIONS-1:0] writeback_valid;
  logic [WRITEBACK_BITS-1:0] writeback_data [PARTITIONS];
  logic [PARTITIONS-1:0] writeback_credit;
  logic [1:0] response_ready [PARTITIONS];
  logic [ENTRY_BITS-1:0] response_head [PARTITIONS][2];
  logic [1:0] response_pop [PARTITIONS];
  logic [PARTITIONS-1:0] stat_kick;
  logic [PARTITIONS-1:0] stat_overflow;
  logic [4:0] stat_stash_level [PARTITIONS];

  logic [PARTITIONS-1:0] part_reset_n;
  logic [PARTITIONS-1:0] part_req_valid;
  logic [KEY_BITS-1:0] part_req_key [PARTITIONS];
  logic [WAYS*BUCKET_BITS-1:0] part_req_bucket [PARTITIONS];
  logic [TAG_BITS-1:0] part_req_tag [PARTITIONS];
  logic [PARTITIONS-1:0] part_req_credit;
  logic [PARTITIONS-1:0] part_rsp_valid;
  logic [TAG_BITS-1:0] part_rsp_tag [PARTITIONS];
  logic [1:0] part_rsp_kind [PARTITIONS];
  logic [ID_BITS-1:0] part_rsp_data [PARTITIONS];
  logic [PARTITIONS-1:0] part_rsp_credit;
  logic [PARTITIONS-1:0] part_wb_valid;
  logic [PENDING_INDEX_BITS-1:0] part_wb_index [PARTITIONS];
  logic [ID_BITS-1:0] part_wb_id [PARTITIONS];
  logic [PARTITIONS-1:0] part_wb_credit;
  logic [7:0] part_kick_limit [PARTITIONS];
  logic [PARTITIONS-1:0] part_stat_kick;
  logic [PARTITIONS-1:0] part_stat_overflow;
  logic [4:0] part_stat_stash_level [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
    logic response_credit;
    logic inbound_response_valid;
    logic [INBOUND_BITS-1:0] inbound_data;
    logic [OUTBOUND_BITS-1:0] outbound_data;

    // Each partition leaves reset one cycle after the top, so the top counts every credit it returns.
    always_ff @(posedge clk) begin
      part_reset_n[p] <= !core_reset;
    end

    // The last outbound stage stores the complement, so its QN drives the partition's pins.
    // The inbound stages take the pins as they are, and the response buffer's entries store
    // the complement wherever the last inbound stage holds the true value.
    localparam bit INBOUND_LAST_COMPLEMENT = SPINE_STAGES[p] % 2 == 0;

    // toward the partition
    vdb_spine_stage #(
      .STAGES(SPINE_STAGES[p]),
      .VALID_BITS(3),
      .DATA_BITS(OUTBOUND_BITS),
      .LAST_COMPLEMENT(1'b1)
    ) u_outbound (
      .clk(clk),
      .reset(core_reset),
      .valid_in({response_credit, writeback_valid[p], request_valid[p]}),
      .data_in({kick_limit, writeback_data[p], request_data[p]}),
      .valid_out({part_rsp_credit[p], part_wb_valid[p], part_req_valid[p]}),
      .data_out(outbound_data)
    );

    assign {part_kick_limit[p], part_wb_id[p], part_wb_index[p], part_req_tag[p], part_req_bucket[p],
            part_req_key[p]} = outbound_data;

    // from the partition
    vdb_spine_stage #(
      .STAGES(SPINE_STAGES[p]),
      .VALID_BITS(5),
      .DATA_BITS(INBOUND_BITS),
      .LAST_COMPLEMENT(INBOUND_LAST_COMPLEMENT)
    ) u_inbound (
      .clk(clk),
      .reset(core_reset),
      .valid_in({part_stat_overflow[p], part_stat_kick[p], part_wb_credit[p], part_req_credit[p],
                 part_rsp_valid[p]}),
      .data_in({part_stat_stash_level[p], part_rsp_tag[p], part_rsp_kind[p], part_rsp_data[p]}),
      .valid_out({stat_overflow[p], stat_kick[p], writeback_credit[p], request_credit[p],
                  inbound_response_valid}),
      .data_out(inbound_data)
    );

    assign stat_stash_level[p] = inbound_data[INBOUND_BITS-1 -: 5];

    vdb_response_buffer #(
      .DEPTH(RESPONSE_DEPTH[p]),
      .COMPLEMENT_ENTRIES(!INBOUND_LAST_COMPLEMENT)
    ) u_response_buffer (
      .clk(clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .response_valid(inbound_response_valid),
      .response_tag(inbound_data[ID_BITS+2 +: TAG_BITS]),
      .response_kind(inbound_data[ID_BITS +: 2]),
      .response_data(inbound_data[ID_BITS-1:0]),
      .response_credit(response_credit),
      .request_credit(request_credit[p]),
      .ready(response_ready[p]),
      .head(response_head[p]),
      .pop(response_pop[p])
    );
  end

  // partitions
  vdb_partition u_partition0 (
    .clk(clk),
    .rst_n(part_reset_n[0]),
    .req_valid(part_req_valid[0]),
    .req_key(part_req_key[0]),
    .req_bucket(part_req_bucket[0]),
    .req_tag(part_req_tag[0]),
    .req_credit(part_req_credit[0]),
    .rsp_valid(part_rsp_valid[0]),
    .rsp_tag(part_rsp_tag[0]),
    .rsp_kind(part_rsp_kind[0]),
    .rsp_data(part_rsp_data[0]),
    .rsp_credit(part_rsp_credit[0]),
    .wb_valid(part_wb_valid[0]),
    .wb_index(part_wb_index[0]),
    .wb_id(part_wb_id[0]),
    .wb_credit(part_wb_credit[0]),
    .cfg_kick_limit(part_kick_limit[0]),
    .stat_kick(part_stat_kick[0]),
    .stat_overflow(part_stat_overflow[0]),
    .stat_stash_level(part_stat_stash_level[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  vdb_partition u_partition1 (
    .clk(clk),
    .rst_n(part_reset_n[1]),
    .req_valid(part_req_valid[1]),
    .req_key(part_req_key[1]),
    .req_bucket(part_req_bucket[1]),
    .req_tag(part_req_tag[1]),
    .req_credit(part_req_credit[1]),
    .rsp_valid(part_rsp_valid[1]),
    .rsp_tag(part_rsp_tag[1]),
    .rsp_kind(part_rsp_kind[1]),
    .rsp_data(part_rsp_data[1]),
    .rsp_credit(part_rsp_credit[1]),
    .wb_valid(part_wb_valid[1]),
    .wb_index(part_wb_index[1]),
    .wb_id(part_wb_id[1]),
    .wb_credit(part_wb_credit[1]),
    .cfg_kick_limit(part_kick_limit[1]),
    .stat_kick(part_stat_kick[1]),
    .stat_overflow(part_stat_overflow[1]),
    .stat_stash_level(part_stat_stash_level[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  vdb_partition u_partition2 (
    .clk(clk),
    .rst_n(part_reset_n[2]),
    .req_valid(part_req_valid[2]),
    .req_key(part_req_key[2]),
    .req_bucket(part_req_bucket[2]),
    .req_tag(part_req_tag[2]),
    .req_credit(part_req_credit[2]),
    .rsp_valid(part_rsp_valid[2]),
    .rsp_tag(part_rsp_tag[2]),
    .rsp_kind(part_rsp_kind[2]),
    .rsp_data(part_rsp_data[2]),
    .rsp_credit(part_rsp_credit[2]),
    .wb_valid(part_wb_valid[2]),
    .wb_index(part_wb_index[2]),
    .wb_id(part_wb_id[2]),
    .wb_credit(part_wb_credit[2]),
    .cfg_kick_limit(part_kick_limit[2]),
    .stat_kick(part_stat_kick[2]),
    .stat_overflow(part_stat_overflow[2]),
    .stat_stash_level(part_stat_stash_level[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  vdb_partition u_partition3 (
    .clk(clk),
    .rst_n(part_reset_n[3]),
    .req_valid(part_req_valid[3]),
    .req_key(part_req_key[3]),
    .req_bucket(part_req_bucket[3]),
    .req_tag(part_req_tag[3]),
    .req_credit(part_req_credit[3]),
    .rsp_valid(part_rsp_valid[3]),
    .rsp_tag(part_rsp_tag[3]),
    .rsp_kind(part_rsp_kind[3]),
    .rsp_data(part_rsp_data[3]),
    .rsp_credit(part_rsp_credit[3]),
    .wb_valid(part_wb_valid[3]),
    .wb_index(part_wb_index[3]),
    .wb_id(part_wb_id[3]),
    .wb_credit(part_wb_credit[3]),
    .cfg_kick_limit(part_kick_limit[3]),
    .stat_kick(part_stat_kick[3]),
    .stat_overflow(part_stat_overflow[3]),
    .stat_stash_level(part_stat_stash_level[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // reorder
  logic retire_valid;
  logic [KEY_BITS-1:0] retire_source_key;
  logic [KEY_BITS-1:0] retire_destination_key;
  logic [RESPONSE_WORD_BITS-1:0] retire_source_word;
  logic [RESPONSE_WORD_BITS-1:0] retire_destination_word;
  logic [1:0] retire_source_ref;
  logic [1:0] retire_destination_ref;
  logic retire;

  vdb_reorder u_reorder (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .dispatch(hash_take),
    .dispatch_source_key(hash_source_key),
    .dispatch_destination_key(hash_destination_key),
    .dispatch_source_ref(hash_source_ref),
    .dispatch_destination_ref(hash_destination_ref),
    .tail_slot(tail_slot),
    .slot_free(slot_free),
    .response_ready(response_ready),
    .response_head(response_head),
    .response_pop(response_pop),
    .retire_valid(retire_valid),
    .retire_source_key(retire_source_key),
    .retire_destination_key(retire_destination_key),
    .retire_source_word(retire_source_word),
    .retire_destination_word(retire_destination_word),
    .retire_source_ref(retire_source_ref),
    .retire_destination_ref(retire_destination_ref),
    .retire(retire)
  );

  // retirement
  logic [DENSE_FIFO_DEPTH-1:0] dense_occupied;
  logic dense_push;
  logic [2*ID_BITS-1:0] dense_data;
  logic [VERTEX_FIFO_DEPTH-1:0] vertex_occupied;
  logic vertex_push_first;
  logic [KEY_BITS+ID_BITS-1:0] vertex_first;
  logic vertex_push_second;
  logic [KEY_BITS+ID_BITS-1:0] vertex_second;
  logic [ID_BITS-1:0] next_id;
  logic id_wrapped;

  vdb_retire u_retire (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .base_id(base_id),
    .retire_valid(retire_valid),
    .retire_source_key(retire_source_key),
    .retire_destination_key(retire_destination_key),
    .retire_source_word(retire_source_word),
    .retire_destination_word(retire_destination_word),
    .retire_source_ref(retire_source_ref),
    .retire_destination_ref(retire_destination_ref),
    .retire(retire),
    .dense_occupied(dense_occupied),
    .dense_push(dense_push),
    .dense_data(dense_data),
    .vertex_occupied(vertex_occupied),
    .vertex_push_first(vertex_push_first),
    .vertex_first(vertex_first),
    .vertex_push_second(vertex_push_second),
    .vertex_second(vertex_second),
    .writeback_valid(writeback_valid),
    .writeback_data(writeback_data),
    .writeback_credit(writeback_credit),
    .next_id(next_id),
    .id_wrapped(id_wrapped)
  );

  // egress
  vdb_egress_fifo #(
    .WIDTH(2 * ID_BITS),
    .DEPTH(DENSE_FIFO_DEPTH)
  ) u_dense_fifo (
    .clk(clk),
    .reset_handshake(core_handshake),
    .scan_en(scan_en),
    .push_first(dense_push),
    .first_data(dense_data),
    .push_second(1'b0),
    .second_data(dense_data),
    .occupied(dense_occupied),
    .tdata(m_dense_tdata),
    .tvalid(m_dense_tvalid),
    .tready(m_dense_tready)
  );

  vdb_egress_fifo #(
    .WIDTH(KEY_BITS + ID_BITS),
    .DEPTH(VERTEX_FIFO_DEPTH)
  ) u_vertex_fifo (
    .clk(clk),
    .reset_handshake(core_handshake),
    .scan_en(scan_en),
    .push_first(vertex_push_first),
    .first_data(vertex_first),
    .push_second(vertex_push_second),
    .second_data(vertex_second),
    .occupied(vertex_occupied),
    .tdata(m_vertex_tdata),
    .tvalid(m_vertex_tvalid),
    .tready(m_vertex_tready)
  );

  // counters and registers
  logic [31:0] edges_in_count;
  logic [31:0] edges_out_count;
  logic [31:0] new_vertices_count;
  logic [31:0] kicks_count [PARTITIONS];
  logic [31:0] overflows_count [PARTITIONS];
  logic [4:0] stash_level_value [PARTITIONS];
  logic [PARTITIONS-1:0] overflow_seen;
  logic id_wrapped_seen;
  logic [31:0] status;

  vdb_stat_counters u_counters (
    .clk(clk),
    .reset(core_reset),
    .edge_in(edge_accepted),
    .edge_out(m_dense_tvalid && m_dense_tready),
    .vertex_out(m_vertex_tvalid && m_vertex_tready),
    .kick(stat_kick),
    .overflow(stat_overflow),
    .stash_level(stat_stash_level),
    .id_wrapped(id_wrapped),
    .edges_in_count(edges_in_count),
    .edges_out_count(edges_out_count),
    .new_vertices_count(new_vertices_count),
    .kicks_count(kicks_count),
    .overflows_count(overflows_count),
    .stash_level_value(stash_level_value),
    .overflow_seen(overflow_seen),
    .id_wrapped_seen(id_wrapped_seen)
  );

  assign status = {23'd0, core_reset, 3'd0, id_wrapped_seen, overflow_seen};

  vdb_axil_slave u_axil_slave (
    .axil_clk(axil_clk),
    .reset(axil_reset),
    .reset_handshake(axil_handshake),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .kick_limit(kick_limit),
    .base_id(base_id),
    .status(status),
    .edges_in_count(edges_in_count),
    .edges_out_count(edges_out_count),
    .new_vertices_count(new_vertices_count),
    .next_id(next_id),
    .kicks_count(kicks_count),
    .stash_level(stash_level_value),
    .overflows_count(overflows_count)
  );

endmodule
