`timescale 1ns/1ps

// Partition and valid store against their release 1.0 copies, cycle by cycle on random inputs
module partition_area_tb;
  import vdb_pkg::*;

  localparam int MAX_KEYS = 128;
  localparam int ROW_SPAN = 6;
  localparam int RESPONSE_DEPTH = 8;

  int unsigned seed = 1;
  int unsigned cycles = 200000;
  int unsigned keys = 48;
  int unsigned writeback_odds = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_in = '0;

  logic req_valid = 1'b0;
  logic [KEY_BITS-1:0] req_key = '0;
  logic [WAYS*BUCKET_BITS-1:0] req_bucket = '0;
  logic [TAG_BITS-1:0] req_tag = '0;
  logic rsp_credit = 1'b0;
  logic wb_valid = 1'b0;
  logic [PENDING_INDEX_BITS-1:0] wb_index = '0;
  logic [ID_BITS-1:0] wb_id = '0;
  logic [7:0] cfg_kick_limit = 8'd8;

  // outputs of the new partition and of the copy
  typedef struct packed {
    logic [PARTITION_SCAN_CHAINS-1:0] scan_out;
    logic req_credit;
    logic rsp_valid;
    logic [TAG_BITS-1:0] rsp_tag;
    logic [1:0] rsp_kind;
    logic [ID_BITS-1:0] rsp_data;
    logic wb_credit;
    logic stat_kick;
    logic stat_overflow;
    logic [4:0] stat_stash_level;
  } ports_t;

  ports_t new_ports;
  ports_t old_ports;

  vdb_partition u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(new_ports.scan_out),
    .req_valid(req_valid),
    .req_key(req_key),
    .req_bucket(req_bucket),
    .req_tag(req_tag),
    .req_credit(new_ports.req_credit),
    .rsp_valid(new_ports.rsp_valid),
    .rsp_tag(new_ports.rsp_tag),
    .rsp_kind(new_ports.rsp_kind),
    .rsp_data(new_ports.rsp_data),
    .rsp_credit(rsp_credit),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_id(wb_id),
    .wb_credit(new_ports.wb_credit),
    .cfg_kick_limit(cfg_kick_limit),
    .stat_kick(new_ports.stat_kick),
    .stat_overflow(new_ports.stat_overflow),
    .stat_stash_level(new_ports.stat_stash_level)
  );

  vdb_partition_r10 u_old (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(old_ports.scan_out),
    .req_valid(req_valid),
    .req_key(req_key),
    .req_bucket(req_bucket),
    .req_tag(req_tag),
    .req_credit(old_ports.req_credit),
    .rsp_valid(old_ports.rsp_valid),
    .rsp_tag(old_ports.rsp_tag),
    .rsp_kind(old_ports.rsp_kind),
    .rsp_data(old_ports.rsp_data),
    .rsp_credit(rsp_credit),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_id(wb_id),
    .wb_credit(old_ports.wb_credit),
    .cfg_kick_limit(cfg_kick_limit),
    .stat_kick(old_ports.stat_kick),
    .stat_overflow(old_ports.stat_overflow),
    .stat_stash_level(old_ports.stat_stash_level)
  );

  // valid store pair on its own random inputs
  logic store_reset = 1'b1;
  logic [WAYS-1:0][BUCKET_BITS-1:0] store_lookup_bucket = '0;
  logic [WAYS-1:0][BUCKET_BITS-1:0] store_insert_bucket = '0;
  logic [WAYS-1:0] store_set = '0;
  logic [WAYS-1:0] new_lookup_valid;
  logic [WAYS-1:0] new_insert_valid;
  logic [WAYS-1:0] old_lookup_valid;
  logic [WAYS-1:0] old_insert_valid;

  vdb_part_valid_store u_new_store (
    .clk(clk),
    .reset(store_reset),
    .lookup_bucket(store_lookup_bucket),
    .lookup_valid(new_lookup_valid),
    .insert_bucket(store_insert_bucket),
    .insert_valid(new_insert_valid),
    .insert_set(store_set)
  );

  vdb_part_valid_store_r10 u_old_store (
    .clk(clk),
    .reset(store_reset),
    .lookup_bucket(store_lookup_bucket),
    .lookup_valid(old_lookup_valid),
    .insert_bucket(store_insert_bucket),
    .insert_valid(old_insert_valid),
    .insert_set(store_set)
  );

  always #0.5 clk = !clk;

  // unit ports that must agree, in a fixed order
  function automatic logic [2047:0] unit_ports_new();
    return {
      u_new.u_valid_store.lookup_valid, u_new.u_valid_store.insert_valid,
      u_new.u_intake.head_valid, u_new.u_intake.head_data, u_new.u_intake.credit,
      u_new.u_writeback.head_valid, u_new.u_writeback.head_data, u_new.u_writeback.credit,
      u_new.u_lookup.admit, u_new.u_lookup.resolve, u_new.u_lookup.resolve_index,
      u_new.u_lookup.resolve_key, u_new.u_lookup.resolve_bucket, u_new.u_lookup.resolve_miss,
      u_new.u_lookup.response_valid, u_new.u_lookup.response_tag, u_new.u_lookup.response_kind,
      u_new.u_lookup.response_data,
      u_new.u_pending.available, u_new.u_pending.reserve_index, u_new.u_pending.hit_known,
      u_new.u_pending.hit_waiting, u_new.u_pending.hit_index, u_new.u_pending.hit_id,
      u_new.u_pending.overflow_valid, u_new.u_pending.overflow_index, u_new.u_pending.read_key,
      u_new.u_pending.read_id, u_new.u_pending.read_bucket,
      u_new.u_stash.hit, u_new.u_stash.hit_id, u_new.u_stash.full, u_new.u_stash.level,
      u_new.u_insert.state
    };
  endfunction

  function automatic logic [2047:0] unit_ports_old();
    return {
      u_old.u_valid_store.lookup_valid, u_old.u_valid_store.insert_valid,
      u_old.u_intake.head_valid, u_old.u_intake.head_data, u_old.u_intake.credit,
      u_old.u_writeback.head_valid, u_old.u_writeback.head_data, u_old.u_writeback.credit,
      u_old.u_lookup.admit, u_old.u_lookup.resolve, u_old.u_lookup.resolve_index,
      u_old.u_lookup.resolve_key, u_old.u_lookup.resolve_bucket, u_old.u_lookup.resolve_miss,
      u_old.u_lookup.response_valid, u_old.u_lookup.response_tag, u_old.u_lookup.response_kind,
      u_old.u_lookup.response_data,
      u_old.u_pending.available, u_old.u_pending.reserve_index, u_old.u_pending.hit_known,
      u_old.u_pending.hit_waiting, u_old.u_pending.hit_index, u_old.u_pending.hit_id,
      u_old.u_pending.overflow_valid, u_old.u_pending.overflow_index, u_old.u_pending.read_key,
      u_old.u_pending.read_id, u_old.u_pending.read_bucket,
      u_old.u_stash.hit, u_old.u_stash.hit_id, u_old.u_stash.full, u_old.u_stash.level,
      u_old.u_insert.state
    };
  endfunction

  // key pool with buckets in a few rows, so ways fill, chains run and the stash fills
  logic [KEY_BITS-1:0] pool_key [MAX_KEYS];
  logic [WAYS*BUCKET_BITS-1:0] pool_bucket [MAX_KEYS];

  // traffic state of the sender side
  int request_credits;
  int writeback_credits;
  int response_credits_owed;
  int unsigned next_id;
  logic [PENDING_INDEX_BITS-1:0] writeback_queue [$];
  int credit_delay [$];

  // what the run reached
  int unsigned responses;
  int unsigned counts [4];
  int unsigned kicks;
  int unsigned overflows;
  int unsigned resets;
  int unsigned store_sets;
  int max_stash_level;
  int unsigned mismatches;
  int unsigned compared;
  int unsigned retries_held;
  int unsigned retries_compared;

  task automatic clear_sender();
    request_credits = 0;
    writeback_credits = 0;
    response_credits_owed = RESPONSE_DEPTH;
    writeback_queue.delete();
    credit_delay.delete();
    req_valid = 1'b0;
    wb_valid = 1'b0;
    rsp_credit = 1'b0;
  endtask

  // Release 1.2 holds a retry back in a cycle in which a write-back enters the FIFO, where
  // release 1.0 starts it. Comparison of the seed stops there. A later reset does not bring
  // the copies back together, because rows, stash entries and FIFO entries have no reset
  // value and some of them show in unit ports and in outputs that are not valid.
  function automatic bit retry_held();
    return u_old.u_insert.retry_start && !u_new.u_insert.retry_start && u_new.u_insert.writeback_arriving;
  endfunction

  task automatic check(int unsigned cycle);
    logic [2047:0] new_units;
    logic [2047:0] old_units;
    logic way_differs;

    new_units = unit_ports_new();
    old_units = unit_ports_old();

    // The pending table's way of the last kick comes from the insert engine's kick_way, which
    // has no reset, so it is compared only while the entry read is an overflow entry.
    way_differs = u_old.u_pending.state[u_old.u_pending.read_index] == 3'd4
                  && u_new.u_pending.read_way !== u_old.u_pending.read_way;

    if (new_ports !== old_ports || new_units !== old_units || way_differs
        || new_lookup_valid !== old_lookup_valid || new_insert_valid !== old_insert_valid) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH cycle %0d ports %0d units %0d way %0d store %0d", cycle,
                 new_ports !== old_ports, new_units !== old_units, way_differs,
                 {new_lookup_valid, new_insert_valid} !== {old_lookup_valid, old_insert_valid});
        $display("  new ports %h", new_ports);
        $display("  old ports %h", old_ports);
        $display("  unit bits that differ %h", new_units ^ old_units);
      end
    end
  endtask

  initial begin
    int unsigned reset_left;
    bit comparing;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("keys=%d", keys));
    void'($value$plusargs("writeback_odds=%d", writeback_odds));
    if (keys < 1 || keys > MAX_KEYS) begin
      $display("PARTITION AREA FAIL seed %0d, %0d keys asked for, at most %0d", seed, keys, MAX_KEYS);
      $finish;
    end
    void'($urandom(seed));

    for (int k = 0; k < keys; k++) begin
      pool_key[k] = {$urandom(), $urandom()};
      for (int w = 0; w < WAYS; w++) begin
        pool_bucket[k][w*BUCKET_BITS +: BUCKET_BITS] = BUCKET_BITS'($urandom_range(ROW_SPAN - 1));
      end
    end

    responses = 0;
    counts = '{default: 0};
    kicks = 0;
    overflows = 0;
    resets = 0;
    store_sets = 0;
    max_stash_level = 0;
    mismatches = 0;
    compared = 0;
    retries_held = 0;
    retries_compared = 0;
    next_id = 1;
    clear_sender();
    reset_left = 12;
    comparing = 1'b0;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Comparison starts once the first reset has passed through both copies.
      if (cycle == 20) begin
        comparing = 1'b1;
      end
      if (comparing) begin
        check(cycle);
        compared++;
        if (u_new.u_insert.retry_start) retries_compared++;
        if (retry_held()) begin
          retries_held++;
          comparing = 1'b0;
          $display("INTENDED retry held at cycle %0d, comparison of seed %0d stopped", cycle, seed);
        end
      end

      // what the partition showed at the last edge
      if (rst_n) begin
        if (new_ports.req_credit) request_credits++;
        if (new_ports.wb_credit) writeback_credits++;
        if (new_ports.stat_kick) kicks++;
        if (new_ports.stat_overflow) overflows++;
        if (int'(new_ports.stat_stash_level) > max_stash_level) begin
          max_stash_level = int'(new_ports.stat_stash_level);
        end
        if (new_ports.rsp_valid) begin
          responses++;
          counts[new_ports.rsp_kind]++;
          if (new_ports.rsp_kind == KIND_MISS) begin
            writeback_queue.push_back(new_ports.rsp_data[PENDING_INDEX_BITS-1:0]);
          end
          credit_delay.push_back($urandom_range(6));
        end
      end

      // resets, some of them in mid-traffic
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 1'b0;
        clear_sender();
        if (reset_left == 0) begin
          cfg_kick_limit = 8'($urandom_range(1, 10));
        end
      end else if ($urandom_range(4999) == 0) begin
        reset_left = $urandom_range(1, 6);
        resets++;
        rst_n = 1'b0;
        clear_sender();
      end else begin
        rst_n = 1'b1;
      end

      // requests
      req_valid = 1'b0;
      if (rst_n && request_credits > 0 && $urandom_range(3) != 0) begin
        int k;
        k = $urandom_range(keys - 1);
        req_valid = 1'b1;
        req_key = pool_key[k];
        req_bucket = pool_bucket[k];
        req_tag = TAG_BITS'($urandom());
        request_credits--;
      end else begin
        req_key = {$urandom(), $urandom()};
        req_bucket = $urandom();
        req_tag = TAG_BITS'($urandom());
      end

      // write-backs of the misses
      wb_valid = 1'b0;
      wb_index = PENDING_INDEX_BITS'($urandom());
      wb_id = $urandom();
      if (rst_n && writeback_credits > 0 && writeback_queue.size() > 0
          && $urandom_range(writeback_odds) == 0) begin
        wb_valid = 1'b1;
        wb_index = writeback_queue.pop_front();
        wb_id = next_id;
        next_id++;
        writeback_credits--;
      end

      // response credits, the initial ones and one back for every response
      rsp_credit = 1'b0;
      if (rst_n) begin
        if (response_credits_owed > 0) begin
          rsp_credit = 1'b1;
          response_credits_owed--;
        end else if (credit_delay.size() > 0) begin
          if (credit_delay[0] == 0) begin
            void'(credit_delay.pop_front());
            rsp_credit = 1'b1;
          end else begin
            credit_delay[0]--;
          end
        end
      end

      // valid store pair
      store_reset = $urandom_range(399) == 0;
      for (int w = 0; w < WAYS; w++) begin
        store_lookup_bucket[w] = BUCKET_BITS'($urandom());
        store_insert_bucket[w] = BUCKET_BITS'($urandom());
      end
      store_set = WAYS'($urandom()) & WAYS'($urandom());
      store_sets += $countones(store_set);
    end

    $display("responses %0d (hit %0d, miss %0d, repeat %0d), kicks %0d, overflows %0d, stash level up to %0d",
             responses, counts[KIND_HIT], counts[KIND_MISS], counts[KIND_REPEAT], kicks, overflows,
             max_stash_level);
    $display("resets in traffic %0d, valid store sets %0d", resets, store_sets);
    $display("keys %0d, write-back odds 1 in %0d", keys, writeback_odds + 1);
    $display("compared %0d of %0d cycles with %0d retries started, retries held %0d", compared, cycles,
             retries_compared, retries_held);
    if (mismatches == 0 && compared > 0 && (retries_compared > 0 || !$test$plusargs("need_retries"))) begin
      $display("PARTITION AREA PASS seed %0d, %0d cycles", seed, cycles);
    end else if (mismatches == 0 && compared > 0) begin
      $display("PARTITION AREA FAIL seed %0d, no retry started in the compared cycles", seed);
    end else if (mismatches == 0) begin
      $display("PARTITION AREA FAIL seed %0d, no cycle compared", seed);
    end else begin
      $display("PARTITION AREA FAIL seed %0d, %0d cycles with a mismatch", seed, mismatches);
    end
    $finish;
  end

endmodule
