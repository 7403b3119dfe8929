// Lockstep test of the top's datapath units against their release 1.0 copies.
// Each pair of units takes the same random inputs, and every output is compared in every cycle,
// with the inputs of the cycle applied. Resets come at random and last 2 to 20 cycles.
`timescale 1ns / 1ps

module lockstep_tb;
  import vdb_pkg::*;
  import vdb_h3_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;
  logic reset_handshake;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  vdb_reset_tree u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .reset_handshake(reset_handshake)
  );

  // comparison
  int errors = 0;
  int compared = 0;

  task automatic check(string name, logic [255:0] released, logic [255:0] changed);
    compared++;
    if (released !== changed) begin
      errors++;
      if (errors <= 20) begin
        $display("LOCKSTEP FAIL %s at %0t: release %h, changed %h", name, $time, released, changed);
      end
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // spine stages
  localparam int SPINE_DATA_BITS = 24;

  logic [2:0] spine_valid_in;
  logic [SPINE_DATA_BITS-1:0] spine_data_in;

  for (genvar c = 0; c < 5; c++) begin : g_spine
    localparam int STAGES = c < 2 ? 1 : (c < 4 ? 2 : 3);
    localparam bit LAST_COMPLEMENT = c % 2 == 1;

    logic [2:0] valid_released;
    logic [2:0] valid_changed;
    logic [SPINE_DATA_BITS-1:0] data_released;
    logic [SPINE_DATA_BITS-1:0] data_changed;

    vdb_spine_stage_r10 #(
      .STAGES(STAGES),
      .VALID_BITS(3),
      .DATA_BITS(SPINE_DATA_BITS)
    ) u_released (
      .clk(clk),
      .reset(reset),
      .valid_in(spine_valid_in),
      .data_in(spine_data_in),
      .valid_out(valid_released),
      .data_out(data_released)
    );

    vdb_spine_stage #(
      .STAGES(STAGES),
      .VALID_BITS(3),
      .DATA_BITS(SPINE_DATA_BITS),
      .LAST_COMPLEMENT(LAST_COMPLEMENT)
    ) u_changed (
      .clk(clk),
      .reset(reset),
      .valid_in(spine_valid_in),
      .data_in(spine_data_in),
      .valid_out(valid_changed),
      .data_out(data_changed)
    );
  end

  // queues of every depth in use
  localparam int QUEUE_WIDTH = 20;
  localparam int QUEUE_DEPTHS [4] = '{8, 10, 3, 4};

  logic queue_push_first [4];
  logic queue_push_second [4];
  logic queue_pop [4];
  logic [QUEUE_WIDTH-1:0] queue_first_data [4];
  logic [QUEUE_WIDTH-1:0] queue_second_data [4];

  for (genvar q = 0; q < 4; q++) begin : g_queue
    localparam int COUNT_BITS = $clog2(QUEUE_DEPTHS[q] + 1);

    logic [QUEUE_WIDTH-1:0] head_released;
    logic [QUEUE_WIDTH-1:0] head_changed;
    logic [COUNT_BITS-1:0] count_released;
    logic [COUNT_BITS-1:0] count_changed;

    vdb_queue_r10 #(
      .WIDTH(QUEUE_WIDTH),
      .DEPTH(QUEUE_DEPTHS[q])
    ) u_released (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push_first(queue_push_first[q]),
      .first_data(queue_first_data[q]),
      .push_second(queue_push_second[q]),
      .second_data(queue_second_data[q]),
      .pop(queue_pop[q]),
      .head_data(head_released),
      .count(count_released)
    );

    vdb_queue #(
      .WIDTH(QUEUE_WIDTH),
      .DEPTH(QUEUE_DEPTHS[q])
    ) u_changed (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push_first(queue_push_first[q]),
      .first_data(queue_first_data[q]),
      .push_second(queue_push_second[q]),
      .second_data(queue_second_data[q]),
      .pop(queue_pop[q]),
      .head_data(head_changed),
      .count(count_changed)
    );
  end

  // response buffers, as in lanes 0 and 1
  localparam int ENTRY_BITS = SLOT_BITS + 2 + ID_BITS;

  logic response_valid [2];
  logic [TAG_BITS-1:0] response_tag [2];
  logic [1:0] response_kind [2];
  logic [ID_BITS-1:0] response_data [2];
  logic request_credit [2];
  logic [1:0] response_pop [2];

  for (genvar b = 0; b < 2; b++) begin : g_response
    logic credit_released;
    logic credit_changed;
    logic [1:0] ready_released;
    logic [1:0] ready_changed;
    logic [ENTRY_BITS-1:0] head_released [2];
    logic [ENTRY_BITS-1:0] head_changed [2];

    vdb_response_buffer_r10 #(
      .DEPTH(RESPONSE_DEPTH[b])
    ) u_released (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .response_valid(response_valid[b]),
      .response_tag(response_tag[b]),
      .response_kind(response_kind[b]),
      .response_data(response_data[b]),
      .response_credit(credit_released),
      .request_credit(request_credit[b]),
      .ready(ready_released),
      .head(head_released),
      .pop(response_pop[b])
    );

    vdb_response_buffer #(
      .DEPTH(RESPONSE_DEPTH[b]),
      .COMPLEMENT_ENTRIES(SPINE_STAGES[b] % 2 == 1)
    ) u_changed (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .response_valid(response_valid[b]),
      .response_tag(response_tag[b]),
      .response_kind(response_kind[b]),
      .response_data(response_data[b]),
      .response_credit(credit_changed),
      .request_credit(request_credit[b]),
      .ready(ready_changed),
      .head(head_changed),
      .pop(response_pop[b])
    );
  end

  // egress FIFOs of both streams
  localparam int EGRESS_WIDTHS [2] = '{2 * ID_BITS, KEY_BITS + ID_BITS};

  logic egress_push_first [2];
  logic egress_push_second [2];
  logic [127:0] egress_first_data [2];
  logic [127:0] egress_second_data [2];
  logic egress_tready [2];

  for (genvar f = 0; f < 2; f++) begin : g_egress
    localparam int WIDTH = EGRESS_WIDTHS[f];

    logic [3:0] occupied_released;
    logic [3:0] occupied_changed;
    logic [WIDTH-1:0] tdata_released;
    logic [WIDTH-1:0] tdata_changed;
    logic tvalid_released;
    logic tvalid_changed;

    vdb_egress_fifo_r10 #(
      .WIDTH(WIDTH),
      .DEPTH(4)
    ) u_released (
      .clk(clk),
      .reset_handshake(reset_handshake),
      .scan_en(scan_en),
      .push_first(egress_push_first[f]),
      .first_data(egress_first_data[f][WIDTH-1:0]),
      .push_second(egress_push_second[f]),
      .second_data(egress_second_data[f][WIDTH-1:0]),
      .occupied(occupied_released),
      .tdata(tdata_released),
      .tvalid(tvalid_released),
      .tready(egress_tready[f])
    );

    vdb_egress_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(4)
    ) u_changed (
      .clk(clk),
      .reset_handshake(reset_handshake),
      .scan_en(scan_en),
      .push_first(egress_push_first[f]),
      .first_data(egress_first_data[f][WIDTH-1:0]),
      .push_second(egress_push_second[f]),
      .second_data(egress_second_data[f][WIDTH-1:0]),
      .occupied(occupied_changed),
      .tdata(tdata_changed),
      .tvalid(tvalid_changed),
      .tready(egress_tready[f])
    );
  end

  // ingress
  logic [127:0] s_edge_tdata;
  logic s_edge_tvalid;
  logic ingress_take;

  typedef struct packed {
    logic tready;
    logic hash_valid;
    logic [KEY_BITS-1:0] source_key;
    logic [KEY_BITS-1:0] destination_key;
    logic [H3_ROWS-1:0] source;
    logic [H3_ROWS-1:0] destination;
    logic [1:0] source_ref;
    logic [1:0] destination_ref;
    logic accepted;
  } ingress_outputs_t;

  ingress_outputs_t ingress_released;
  ingress_outputs_t ingress_changed;

  vdb_ingress_r10 u_ingress_released (
    .clk(clk),
    .reset(reset),
    .reset_handshake(reset_handshake),
    .scan_en(scan_en),
    .s_edge_tdata(s_edge_tdata),
    .s_edge_tvalid(s_edge_tvalid),
    .s_edge_tready(ingress_released.tready),
    .hash_valid(ingress_released.hash_valid),
    .hash_source_key(ingress_released.source_key),
    .hash_destination_key(ingress_released.destination_key),
    .hash_source(ingress_released.source),
    .hash_destination(ingress_released.destination),
    .hash_source_ref(ingress_released.source_ref),
    .hash_destination_ref(ingress_released.destination_ref),
    .hash_take(ingress_take),
    .edge_accepted(ingress_released.accepted)
  );

  vdb_ingress u_ingress_changed (
    .clk(clk),
    .reset(reset),
    .reset_handshake(reset_handshake),
    .scan_en(scan_en),
    .s_edge_tdata(s_edge_tdata),
    .s_edge_tvalid(s_edge_tvalid),
    .s_edge_tready(ingress_changed.tready),
    .hash_valid(ingress_changed.hash_valid),
    .hash_source_key(ingress_changed.source_key),
    .hash_destination_key(ingress_changed.destination_key),
    .hash_source(ingress_changed.source),
    .hash_destination(ingress_changed.destination),
    .hash_source_ref(ingress_changed.source_ref),
    .hash_destination_ref(ingress_changed.destination_ref),
    .hash_take(ingress_take),
    .edge_accepted(ingress_changed.accepted)
  );

  // dispatch
  logic dispatch_hash_valid;
  logic [KEY_BITS-1:0] dispatch_source_key;
  logic [KEY_BITS-1:0] dispatch_destination_key;
  logic [H3_ROWS-1:0] dispatch_source;
  logic [H3_ROWS-1:0] dispatch_destination;
  logic [1:0] dispatch_source_ref;
  logic [1:0] dispatch_destination_ref;
  logic [SLOT_BITS-1:0] dispatch_tail_slot;
  logic dispatch_slot_free;
  logic [PARTITIONS-1:0] dispatch_request_credit;

  logic take_released, take_changed;
  logic [PARTITIONS-1:0] request_valid_released, request_valid_changed;
  logic [REQUEST_BITS-1:0] request_data_released [PARTITIONS];
  logic [REQUEST_BITS-1:0] request_data_changed [PARTITIONS];

  vdb_dispatch_r10 u_dispatch_released (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hash_valid(dispatch_hash_valid),
    .hash_source_key(dispatch_source_key),
    .hash_destination_key(dispatch_destination_key),
    .hash_source(dispatch_source),
    .hash_destination(dispatch_destination),
    .hash_source_ref(dispatch_source_ref),
    .hash_destination_ref(dispatch_destination_ref),
    .tail_slot(dispatch_tail_slot),
    .slot_free(dispatch_slot_free),
    .hash_take(take_released),
    .request_valid(request_valid_released),
    .request_data(request_data_released),
    .request_credit(dispatch_request_credit)
  );

  vdb_dispatch u_dispatch_changed (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hash_valid(dispatch_hash_valid),
    .hash_source_key(dispatch_source_key),
    .hash_destination_key(dispatch_destination_key),
    .hash_source(dispatch_source),
    .hash_destination(dispatch_destination),
    .hash_source_ref(dispatch_source_ref),
    .hash_destination_ref(dispatch_destination_ref),
    .tail_slot(dispatch_tail_slot),
    .slot_free(dispatch_slot_free),
    .hash_take(take_changed),
    .request_valid(request_valid_changed),
    .request_data(request_data_changed),
    .request_credit(dispatch_request_credit)
  );

  // stimulus
  logic [KEY_BITS-1:0] key_pool [8];

  function automatic logic [KEY_BITS-1:0] random_key();
    logic [127:0] word;
    word = random_word();
    return $urandom_range(1) == 1 ? key_pool[$urandom_range(7)] : word[KEY_BITS-1:0];
  endfunction

  // The release queue loads its entries during reset with a choice per entry, the changed one
  // with a choice per bank, and the two agree only while nothing pushes two words. Every user
  // derives push_second from registers that the same reset clears, so the test holds it low
  // during reset, and hash_valid of the dispatch with it.
  task automatic drive_inputs();
    spine_valid_in = 3'($urandom);
    spine_data_in = SPINE_DATA_BITS'($urandom);

    for (int q = 0; q < 4; q++) begin
      queue_push_first[q] = $urandom_range(1) == 1;
      queue_push_second[q] = !reset && $urandom_range(2) == 0;
      queue_pop[q] = $urandom_range(2) != 0;
      queue_first_data[q] = QUEUE_WIDTH'($urandom);
      queue_second_data[q] = QUEUE_WIDTH'($urandom);
    end

    for (int b = 0; b < 2; b++) begin
      response_valid[b] = $urandom_range(1) == 1;
      response_tag[b] = TAG_BITS'($urandom);
      response_kind[b] = 2'($urandom);
      response_data[b] = $urandom;
      request_credit[b] = $urandom_range(7) == 0;
      response_pop[b] = 2'($urandom);
    end

    for (int f = 0; f < 2; f++) begin
      egress_push_first[f] = $urandom_range(1) == 1;
      egress_push_second[f] = $urandom_range(3) == 0;
      egress_first_data[f] = random_word();
      egress_second_data[f] = random_word();
      egress_tready[f] = $urandom_range(2) != 0;
    end

    s_edge_tdata = {random_key(), random_key()};
    s_edge_tvalid = $urandom_range(3) != 0;
    ingress_take = $urandom_range(2) != 0;

    dispatch_hash_valid = !reset && $urandom_range(3) != 0;
    dispatch_source_key = random_key();
    dispatch_destination_key = random_key();
    dispatch_source = H3_ROWS'({$urandom, $urandom});
    dispatch_destination = H3_ROWS'({$urandom, $urandom});
    dispatch_source_ref = 2'($urandom);
    dispatch_destination_ref = 2'($urandom);
    dispatch_tail_slot = SLOT_BITS'($urandom);
    dispatch_slot_free = $urandom_range(3) != 0;
    dispatch_request_credit = PARTITIONS'($urandom);
  endtask

  task automatic compare_outputs();
    check("spine[0] valid", 256'(g_spine[0].valid_released), 256'(g_spine[0].valid_changed));
    check("spine[0] data", 256'(g_spine[0].data_released), 256'(g_spine[0].data_changed));
    check("spine[1] valid", 256'(g_spine[1].valid_released), 256'(g_spine[1].valid_changed));
    check("spine[1] data", 256'(g_spine[1].data_released), 256'(g_spine[1].data_changed));
    check("spine[2] valid", 256'(g_spine[2].valid_released), 256'(g_spine[2].valid_changed));
    check("spine[2] data", 256'(g_spine[2].data_released), 256'(g_spine[2].data_changed));
    check("spine[3] valid", 256'(g_spine[3].valid_released), 256'(g_spine[3].valid_changed));
    check("spine[3] data", 256'(g_spine[3].data_released), 256'(g_spine[3].data_changed));
    check("spine[4] valid", 256'(g_spine[4].valid_released), 256'(g_spine[4].valid_changed));
    check("spine[4] data", 256'(g_spine[4].data_released), 256'(g_spine[4].data_changed));

    check("queue[0] head", 256'(g_queue[0].head_released), 256'(g_queue[0].head_changed));
    check("queue[0] count", 256'(g_queue[0].count_released), 256'(g_queue[0].count_changed));
    check("queue[1] head", 256'(g_queue[1].head_released), 256'(g_queue[1].head_changed));
    check("queue[1] count", 256'(g_queue[1].count_released), 256'(g_queue[1].count_changed));
    check("queue[2] head", 256'(g_queue[2].head_released), 256'(g_queue[2].head_changed));
    check("queue[2] count", 256'(g_queue[2].count_released), 256'(g_queue[2].count_changed));
    check("queue[3] head", 256'(g_queue[3].head_released), 256'(g_queue[3].head_changed));
    check("queue[3] count", 256'(g_queue[3].count_released), 256'(g_queue[3].count_changed));

    for (int e = 0; e < 2; e++) begin
      check("response[0] head", 256'(g_response[0].head_released[e]), 256'(g_response[0].head_changed[e]));
      check("response[1] head", 256'(g_response[1].head_released[e]), 256'(g_response[1].head_changed[e]));
    end
    check("response[0] ready and credit", 256'({g_response[0].ready_released, g_response[0].credit_released}),
          256'({g_response[0].ready_changed, g_response[0].credit_changed}));
    check("response[1] ready and credit", 256'({g_response[1].ready_released, g_response[1].credit_released}),
          256'({g_response[1].ready_changed, g_response[1].credit_changed}));

    check("egress[0] tdata", 256'(g_egress[0].tdata_released), 256'(g_egress[0].tdata_changed));
    check("egress[0] tvalid and occupied", 256'({g_egress[0].tvalid_released, g_egress[0].occupied_released}),
          256'({g_egress[0].tvalid_changed, g_egress[0].occupied_changed}));
    check("egress[1] tdata", 256'(g_egress[1].tdata_released), 256'(g_egress[1].tdata_changed));
    check("egress[1] tvalid and occupied", 256'({g_egress[1].tvalid_released, g_egress[1].occupied_released}),
          256'({g_egress[1].tvalid_changed, g_egress[1].occupied_changed}));

    check("ingress", 256'(ingress_released), 256'(ingress_changed));

    check("dispatch take and valid", 256'({take_released, request_valid_released}),
          256'({take_changed, request_valid_changed}));
    for (int p = 0; p < PARTITIONS; p++) begin
      check("dispatch request", 256'(request_data_released[p]), 256'(request_data_changed[p]));
    end
  endtask

  int cycles = 200000;
  int seed = 1;
  int reset_cycles = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 8; k++) begin
      key_pool[k] = {$urandom, $urandom};
    end

    // The units hold no state that both copies agree on until a reset, so checks start after the first.
    reset_cycles = 20;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (reset_cycles > 0) begin
        rst_n = 1'b0;
        reset_cycles--;
      end else begin
        rst_n = 1'b1;
        if ($urandom_range(499) == 0) begin
          reset_cycles = $urandom_range(20, 2);
        end
      end
      drive_inputs();
      #0.2;
      if (cycle >= 24) begin
        compare_outputs();
      end
    end

    $display("LOCKSTEP %0d cycles, seed %0d, %0d comparisons, %0d failed", cycles, seed, compared, errors);
    if (errors == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
    $finish;
  end

endmodule
