`timescale 1ns/1ps

// Write-backs against overflow retries, and the stop after 64 failed retries, at the partition's ports
module retry_directed_tb;
  import vdb_pkg::*;

  localparam int KEYS = 40;
  localparam int PLACING_KEY = KEYS;
  localparam int RESPONSE_DEPTH = 8;
  localparam int STASH_ENTRIES = 16;
  localparam int FILL_KEYS = WAYS + STASH_ENTRIES;
  localparam int IDLE_CYCLES = 3000;
  localparam int RESET_CYCLES = 20;
  localparam int WAIT_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic req_valid = 1'b0;
  logic [KEY_BITS-1:0] req_key = '0;
  logic [WAYS*BUCKET_BITS-1:0] req_bucket = '0;
  logic [TAG_BITS-1:0] req_tag = '0;
  logic req_credit;
  logic rsp_valid;
  logic [TAG_BITS-1:0] rsp_tag;
  logic [1:0] rsp_kind;
  logic [ID_BITS-1:0] rsp_data;
  logic rsp_credit = 1'b0;
  logic wb_valid = 1'b0;
  logic [PENDING_INDEX_BITS-1:0] wb_index = '0;
  logic [ID_BITS-1:0] wb_id = '0;
  logic wb_credit;
  logic [7:0] cfg_kick_limit = 8'd8;
  logic stat_kick;
  logic stat_overflow;
  logic [4:0] stat_stash_level;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

  vdb_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_key(req_key),
    .req_bucket(req_bucket),
    .req_tag(req_tag),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_kind(rsp_kind),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_id(wb_id),
    .wb_credit(wb_credit),
    .cfg_kick_limit(cfg_kick_limit),
    .stat_kick(stat_kick),
    .stat_overflow(stat_overflow),
    .stat_stash_level(stat_stash_level)
  );

  always #0.5 clk = !clk;

  // keys with one set of buckets and the placing key, {bucket, key} a line
  logic [WAYS*BUCKET_BITS+KEY_BITS-1:0] key_word [KEYS + 1];

  // checks
  int checks_run [string];
  int checks_failed [string];

  function automatic void check(input string name, input bit ok, input string message);
    if (!checks_run.exists(name)) begin
      checks_run[name] = 0;
      checks_failed[name] = 0;
    end
    checks_run[name]++;
    if (!ok) begin
      checks_failed[name]++;
      $display("FAIL %s: %s", name, message);
    end
  endfunction

  task automatic finish_run();
    int total;
    int failed;
    total = 0;
    failed = 0;
    foreach (checks_run[name]) begin
      $display("%s: %0d checks, %0d failing", name, checks_run[name], checks_failed[name]);
      total += checks_run[name];
      failed += checks_failed[name];
    end
    if (failed == 0) begin
      $display("RETRY DIRECTED PASS, %0d checks", total);
    end else begin
      $display("RETRY DIRECTED FAIL, %0d of %0d checks", failed, total);
    end
    $finish;
  endtask

  task automatic timeout(input string name, input string what);
    check(name, 1'b0, $sformatf("no %s within %0d cycles", what, WAIT_LIMIT));
    finish_run();
  endtask

  // port monitor, sampled at the edge that ends each cycle
  longint cycle = 0;
  int request_credits = 0;
  int writeback_credits = 0;
  int response_credits_owed = 0;
  bit response_credits_started = 1'b0;
  longint kicks = 0;
  longint chains = 0;
  longint overflows = 0;
  longint last_kick = -10;
  longint writeback_credit_count = 0;
  longint last_writeback_credit = -10;
  longint retry_starts = 0;
  longint last_retry_start = -10;
  longint last_take = -10;
  longint last_response = -10;
  longint request_credit_at [$];
  longint writeback_credit_at [$];
  int stash_level = 0;
  logic [TAG_BITS-1:0] response_tag [$];
  logic [1:0] response_kind [$];
  logic [ID_BITS-1:0] response_data [$];

  always @(posedge clk) begin
    if (req_credit) begin
      request_credits++;
      request_credit_at.push_back(cycle);
      if (!response_credits_started) begin
        response_credits_started = 1'b1;
        response_credits_owed += RESPONSE_DEPTH;
      end
    end
    if (wb_credit) begin
      writeback_credits++;
      writeback_credit_count++;
      last_writeback_credit = cycle;
      writeback_credit_at.push_back(cycle);
    end
    if (rsp_valid) begin
      last_response = cycle;
      response_tag.push_back(rsp_tag);
      response_kind.push_back(rsp_kind);
      response_data.push_back(rsp_data);
      response_credits_owed++;
    end

    // Consecutive kicks of one chain come 2 cycles apart and chains at least 7 apart, so
    // each burst of pulses is one chain.
    if (stat_kick) begin
      kicks++;
      if (cycle - last_kick != 2) chains++;
      last_kick = cycle;
    end
    if (stat_overflow) overflows++;
    stash_level = int'(stat_stash_level);

    // engine probe, used only to time write-backs against retries
    if (dut.u_insert.retry_start && !dut.u_insert.reset) begin
      retry_starts++;
      last_retry_start = cycle;
    end
    if (dut.u_insert.writeback_pop) last_take = cycle;
    cycle++;
  end

  always @(negedge clk) begin
    rsp_credit = 1'b0;
    if (rst_n && response_credits_owed > 0) begin
      rsp_credit = 1'b1;
      response_credits_owed--;
    end
  end

  // sender side
  logic [TAG_BITS-1:0] next_tag = '0;
  logic [TAG_BITS-1:0] sent_tag [$];
  int unsigned next_id = 32'h100;
  longint take_latency = -1;
  longint lookup_latency = -1;
  longint last_lookup_sent = -10;

  // core reset, with the credits seen from its start
  longint reset_asserted;
  longint reset_released;

  task automatic assert_reset();
    rst_n = 1'b0;
    req_valid = 1'b0;
    wb_valid = 1'b0;
    reset_asserted = cycle;
    request_credit_at.delete();
    writeback_credit_at.delete();
  endtask

  task automatic release_reset();
    while (cycle < reset_asserted + RESET_CYCLES) @(negedge clk);
    request_credits = 0;
    writeback_credits = 0;
    response_credits_owed = 0;
    response_credits_started = 1'b0;
    response_tag.delete();
    response_kind.delete();
    response_data.delete();
    sent_tag.delete();
    rst_n = 1'b1;
    reset_released = cycle;
    for (longint start = cycle; request_credits < INTAKE_DEPTH || writeback_credits < WB_DEPTH; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("setup", "credits after a reset");
      @(negedge clk);
    end
  endtask

  task automatic core_reset();
    assert_reset();
    release_reset();
  endtask

  // credits in a queue from a cycle on: how many, and the first and last cycle
  function automatic void credit_span(input longint at [$], input longint from, output int count,
                                      output longint first, output longint last);
    count = 0;
    first = -1;
    last = -1;
    foreach (at[i]) begin
      if (at[i] >= from) begin
        if (count == 0) first = at[i];
        last = at[i];
        count++;
      end
    end
  endfunction

  task automatic send_lookup(input int index);
    for (longint start = cycle; request_credits == 0; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("setup", "request credit");
      @(negedge clk);
    end
    req_valid = 1'b1;
    {req_bucket, req_key} = key_word[index];
    req_tag = next_tag;
    sent_tag.push_back(next_tag);
    next_tag++;
    request_credits--;
    last_lookup_sent = cycle;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic expect_miss(input int index, input int entry, input string name = "setup");
    logic [TAG_BITS-1:0] tag;
    logic [1:0] kind;
    logic [ID_BITS-1:0] data;
    for (longint start = cycle; response_kind.size() == 0; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("setup", $sformatf("response to key %0d", index));
      @(negedge clk);
    end
    tag = response_tag.pop_front();
    kind = response_kind.pop_front();
    data = response_data.pop_front();
    check(name, tag == sent_tag.pop_front() && kind == KIND_MISS && data == ID_BITS'(entry),
          $sformatf("key %0d answered kind %0d data %0d, expected a miss in entry %0d", index, kind, data, entry));
  endtask

  task automatic write_back(input int entry, output longint driven, output longint credits_before);
    for (longint start = cycle; writeback_credits == 0; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("setup", "write-back credit");
      @(negedge clk);
    end
    wb_valid = 1'b1;
    wb_index = PENDING_INDEX_BITS'(entry);
    wb_id = next_id;
    next_id++;
    writeback_credits--;
    driven = cycle;
    credits_before = writeback_credit_count;
    @(negedge clk);
    wb_valid = 1'b0;
  endtask

  // The write-back FIFO returns its credit when the engine takes the entry.
  task automatic wait_taken(input string name, input longint credits_before, output longint credit);
    for (longint start = cycle; writeback_credit_count == credits_before; ) begin
      if (cycle - start > WAIT_LIMIT) timeout(name, "write-back credit");
      @(negedge clk);
    end
    credit = last_writeback_credit;
  endtask

  task automatic wait_engine_idle();
    for (longint start = cycle; !(dut.u_insert.state == 3'd0 && !dut.u_writeback.head_valid); ) begin
      if (cycle - start > WAIT_LIMIT) timeout("setup", "idle engine");
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  // counts since a mark
  longint kicks_mark;
  longint chains_mark;
  longint overflows_mark;

  function automatic void mark();
    kicks_mark = kicks;
    chains_mark = chains;
    overflows_mark = overflows;
  endfunction

  function automatic longint retries_since();
    return (chains - chains_mark) - (overflows - overflows_mark);
  endfunction

  // The engine has stopped once no kick came for several retry periods from the call on.
  task automatic wait_stop(input string name, input int limit);
    for (longint start = cycle; cycle - (last_kick > start ? last_kick : start) <= 4 * (2 * limit + 5) + 20; ) begin
      if (cycle - start > WAIT_LIMIT) timeout(name, "end of the retries");
      @(negedge clk);
    end
  endtask

  task automatic hold_idle(input string name, input string when);
    longint kicks_held;
    kicks_held = kicks;
    repeat (IDLE_CYCLES) @(negedge clk);
    check(name, kicks == kicks_held, $sformatf("%0d kicks in %0d cycles %s", kicks - kicks_held, IDLE_CYCLES, when));
  endtask

  // Rows and stash hold keys 0 to 19, and key 20 is held as overflow in entry 0. Every insert
  // reaches an idle engine, which gives the latency of a write-back that is taken at once.
  task automatic fill_after_reset(input int limit, input string name);
    longint driven;
    longint credits_before;
    longint credit;
    longint kicks_before;
    longint overflows_before;
    int expected_kicks;
    int expected_level;

    overflows_before = overflows;
    cfg_kick_limit = 8'(limit);
    for (int index = 0; index <= FILL_KEYS; index++) begin
      send_lookup(index);
      expect_miss(index, 0, name);
      if (lookup_latency < 0) begin
        lookup_latency = last_response - last_lookup_sent;
        $display("miss in an idle partition: response %0d cycles after the port", lookup_latency);
      end
      kicks_before = kicks;
      write_back(0, driven, credits_before);
      wait_taken(name, credits_before, credit);
      if (take_latency < 0) begin
        take_latency = credit - driven;
        $display("write-back to an idle engine: credit %0d cycles after the port", take_latency);
      end
      check(name, credit - driven == take_latency,
            $sformatf("write-back to an idle engine returned its credit after %0d cycles, earlier %0d",
                      credit - driven, take_latency));
      wait_engine_idle();
      expected_kicks = index < WAYS ? 0 : limit;
      expected_level = index < WAYS ? 0 : index < FILL_KEYS ? index - WAYS + 1 : STASH_ENTRIES;
      check(name, kicks - kicks_before == expected_kicks && stash_level == expected_level
                  && overflows - overflows_before == (index < FILL_KEYS ? 0 : 1),
            $sformatf("key %0d made %0d kicks, stash level %0d, %0d overflows since the reset, expected %0d, %0d and %0d",
                      index, kicks - kicks_before, stash_level, overflows - overflows_before,
                      expected_kicks, expected_level, index < FILL_KEYS ? 0 : 1));
    end
  endtask

  task automatic fill(input int limit);
    core_reset();
    fill_after_reset(limit, "setup");
  endtask

  // Entries 1 to 15 take keys 21 to 35, and the lookup of key 36 then waits for an entry.
  // The placing key, if asked for, takes the place of one of them.
  task automatic block(input int placing_entry = 0, input string name = "setup");
    for (int entry = 1; entry < PENDING_ENTRIES; entry++) begin
      send_lookup(entry == placing_entry ? PLACING_KEY : FILL_KEYS + entry);
      expect_miss(entry == placing_entry ? PLACING_KEY : FILL_KEYS + entry, entry, name);
    end
    send_lookup(FILL_KEYS + PENDING_ENTRIES);
  endtask

  task automatic end_round();
    check("setup", response_kind.size() == 0, "the waiting lookup was answered");
  endtask

  // Retries run back to back from the one seen, 2L + 5 cycles each, and one starts only in an
  // idle cycle with the write-back FIFO empty and no write-back being written into it. The
  // write-back is written in the cycle before it reaches the head, so only a retry that
  // started before that cycle delays it, and it is then taken in the first idle cycle.
  function automatic longint expected_wait(input longint first, input int period, input longint at_head);
    longint start;
    longint taken;
    start = first;
    taken = at_head;
    forever begin
      if (start < at_head - 1 && taken < start + period) taken = start + period;
      start += period;
      if (taken <= start) break;
    end
    return taken - at_head;
  endfunction

  task automatic writeback_during_retry(input int limit, input int entry, input int offset);
    int period;
    int bound;
    longint seen;
    longint first;
    longint driven;
    longint credits_before;
    longint credit;
    longint waited;
    longint expected;

    period = 2 * limit + 5;
    bound = 2 * limit + 3;
    seen = retry_starts;
    for (longint start = cycle; retry_starts == seen; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("taken_next_idle", "retry");
      @(negedge clk);
    end
    first = last_retry_start;

    // The write-back is driven offset cycles from the first cycle of the next retry. It is
    // registered at the port and written into the FIFO, so it reaches the head 2 cycles later.
    while (cycle < first + period + offset) @(negedge clk);
    write_back(entry, driven, credits_before);
    check("setup", driven == first + period + offset,
          $sformatf("write-back driven in cycle %0d, planned %0d", driven, first + period + offset));
    wait_taken("taken_next_idle", credits_before, credit);
    waited = credit - driven - take_latency;
    expected = expected_wait(first, period, driven + 2);
    $display("limit %0d, offset %0d, FIFO write in cycle %0d of a retry: %0d cycles in the FIFO, expected %0d, bound %0d",
             limit, offset, (driven + 1 - first) % period, waited, expected, bound);
    check("taken_next_idle", waited == expected,
          $sformatf("limit %0d offset %0d: taken after %0d cycles in the FIFO, next idle cycle after %0d",
                    limit, offset, waited, expected));
    check("fifo_wait_bound", waited <= bound,
          $sformatf("limit %0d offset %0d: %0d cycles in the FIFO, bound 2L + 3 = %0d",
                    limit, offset, waited, bound));

    // the chain started by the take is the write-back's own, ending as overflow
    mark();
    for (longint start = cycle; overflows == overflows_mark; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("writeback_chain", "overflow of the write-back's chain");
      @(negedge clk);
    end
    check("writeback_chain", kicks - kicks_mark == limit && chains - chains_mark == 1,
          $sformatf("limit %0d offset %0d: %0d chains and %0d kicks from the take to the overflow",
                    limit, offset, chains - chains_mark, kicks - kicks_mark));
  endtask

  // Offsets run from 3 cycles before the first cycle of a retry to 1 cycle after that of the
  // next, one pending entry each, with a new fill when the entries run out.
  task automatic case_writeback_during_retry(input int limit);
    int offset;
    offset = -3;
    while (offset <= 2 * limit + 6) begin
      fill(limit);
      block();
      for (int entry = 1; entry < PENDING_ENTRIES && offset <= 2 * limit + 6; entry++) begin
        writeback_during_retry(limit, entry, offset);
        offset++;
      end
      end_round();
    end
  endtask

  // The write-back is driven in the cycle before a retry is due, so it enters the FIFO in that
  // idle cycle. It must be taken in the next cycle, and the first kicks after it must be its
  // own chain's.
  task automatic writeback_at_retry_start(input int limit, input int entry, input int retries_ahead);
    int period;
    longint seen;
    longint due;
    longint driven;
    longint credits_before;
    longint credit;
    longint waited;

    period = 2 * limit + 5;
    seen = retry_starts;
    for (longint start = cycle; retry_starts == seen; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("held_by_arriving_writeback", "retry");
      @(negedge clk);
    end
    due = last_retry_start + retries_ahead * period;

    while (cycle < due - 1) @(negedge clk);
    mark();
    write_back(entry, driven, credits_before);
    check("setup", driven == due - 1, $sformatf("write-back driven in cycle %0d, planned %0d", driven, due - 1));
    wait_taken("held_by_arriving_writeback", credits_before, credit);
    waited = credit - driven - take_latency;
    for (longint start = cycle; overflows == overflows_mark; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("held_by_arriving_writeback", "overflow of the write-back's chain");
      @(negedge clk);
    end
    $display("limit %0d, FIFO write in the idle cycle of retry %0d after the one seen: %0d cycles in the FIFO, %0d chains and %0d kicks up to its overflow",
             limit, retries_ahead, waited, chains - chains_mark, kicks - kicks_mark);
    check("held_by_arriving_writeback", waited == 0 && chains - chains_mark == 1 && kicks - kicks_mark == limit,
          $sformatf("limit %0d retry %0d: taken after %0d cycles in the FIFO, %0d chains and %0d kicks up to its overflow, expected 0, 1 and %0d",
                    limit, retries_ahead, waited, chains - chains_mark, kicks - kicks_mark, limit));
  endtask

  task automatic case_held_by_arriving_writeback(input int limit);
    fill(limit);
    block();
    writeback_at_retry_start(limit, 1, 1);
    writeback_at_retry_start(limit, 2, 2);
    end_round();
  endtask

  task automatic wait_retry(input string name, output longint first);
    longint seen;
    seen = retry_starts;
    for (longint start = cycle; retry_starts == seen; ) begin
      if (cycle - start > WAIT_LIMIT) timeout(name, "retry");
      @(negedge clk);
    end
    first = last_retry_start;
  endtask

  task automatic wait_overflows(input string name, input int count);
    for (longint start = cycle; overflows - overflows_mark < count; ) begin
      if (cycle - start > WAIT_LIMIT) timeout(name, "overflow of a write-back's chain");
      @(negedge clk);
    end
  endtask

  // The partition's reset arrives around a held cycle. With shift -1 the handshake reset clears
  // the write-back in the port register and the logic reset starts in the held cycle. With 0 the
  // held cycle already has the handshake reset and the write-back is taken in the first cycle of
  // the logic reset, and with 1 the handshake reset starts in the cycle of the take.
  task automatic case_reset_in_held_cycle(input int limit, input int shift);
    string name;
    string when;
    longint first;
    longint due;
    longint driven;
    longint credits_before;
    longint kicks_held;
    longint overflows_held;
    longint reference [2];
    int count [2];
    int during [2];
    longint first_credit [2];
    longint last_credit [2];

    name = "reset_in_held_cycle";
    if (shift < 0) when = $sformatf("limit %0d, logic reset in the held cycle", limit);
    else if (shift == 0) when = $sformatf("limit %0d, handshake reset in the held cycle", limit);
    else when = $sformatf("limit %0d, handshake reset in the cycle after it", limit);
    fill(limit);
    credit_span(request_credit_at, reset_released, count[0], first_credit[0], last_credit[0]);
    credit_span(writeback_credit_at, reset_released, count[1], first_credit[1], last_credit[1]);
    reference[0] = first_credit[0] - reset_released;
    reference[1] = first_credit[1] - reset_released;
    block();
    wait_retry(name, first);
    due = first + 2 * limit + 5;

    // reset and write-back
    while (cycle < due - 1 + (shift < 0 ? shift : 0)) @(negedge clk);
    if (shift < 0) begin
      assert_reset();
      @(negedge clk);
    end
    kicks_held = kicks;
    overflows_held = overflows;
    if (shift == 0) assert_reset();
    write_back(1, driven, credits_before);
    if (shift > 0) assert_reset();
    check("setup", driven == due - 1 && reset_asserted == due - 1 + shift,
          $sformatf("write-back driven in cycle %0d and reset in %0d, planned %0d and %0d",
                    driven, reset_asserted, due - 1, due - 1 + shift));
    release_reset();
    repeat (INTAKE_DEPTH) @(negedge clk);

    // held cycle and take, from the engine probes
    check("setup", last_retry_start < due && (shift < 0 ? last_take < driven : last_take == due + 1),
          $sformatf("%s: last retry start in cycle %0d, last take in %0d, held cycle %0d",
                    when, last_retry_start, last_take, due));

    // credits, the queues holding those from the first cycle of rst_n low
    credit_span(request_credit_at, reset_released, count[0], first_credit[0], last_credit[0]);
    credit_span(writeback_credit_at, reset_released, count[1], first_credit[1], last_credit[1]);
    during[0] = request_credit_at.size() - count[0];
    during[1] = writeback_credit_at.size() - count[1];
    $display("%s: %0d and %0d credits during the reset, %0d request credits from %0d to %0d cycles and %0d write-back credits from %0d to %0d cycles after the release",
             when, during[0], during[1], count[0], first_credit[0] - reset_released,
             last_credit[0] - reset_released, count[1], first_credit[1] - reset_released,
             last_credit[1] - reset_released);
    check(name, during[0] == 0 && during[1] == 0
                && count[0] == INTAKE_DEPTH && last_credit[0] - first_credit[0] == INTAKE_DEPTH - 1
                && count[1] == WB_DEPTH && last_credit[1] - first_credit[1] == WB_DEPTH - 1
                && first_credit[0] - reset_released == reference[0]
                && first_credit[1] - reset_released == reference[1],
          $sformatf("%s: %0d and %0d credits during the reset, %0d request credits over %0d cycles from %0d and %0d write-back credits over %0d cycles from %0d after the release, expected 0 and 0, %0d over %0d from %0d and %0d over %0d from %0d",
                    when, during[0], during[1],
                    count[0], last_credit[0] - first_credit[0] + 1, first_credit[0] - reset_released,
                    count[1], last_credit[1] - first_credit[1] + 1, first_credit[1] - reset_released,
                    INTAKE_DEPTH, INTAKE_DEPTH, reference[0], WB_DEPTH, WB_DEPTH, reference[1]));
    check(name, kicks == kicks_held && overflows == overflows_held && stash_level == 0 && response_kind.size() == 0,
          $sformatf("%s: %0d kicks, %0d overflows and %0d responses from the held cycle to %0d cycles after the release, stash level %0d, expected none and 0",
                    when, kicks - kicks_held, overflows - overflows_held, response_kind.size(),
                    cycle - reset_released, stash_level));

    // fresh fill, then 64 retries and the stop
    fill_after_reset(limit, name);
    mark();
    block(0, name);
    wait_stop(name, limit);
    check(name, retries_since() == RETRY_LIMIT && kicks - kicks_mark == RETRY_LIMIT * limit
                && overflows == overflows_mark,
          $sformatf("%s: %0d retries, %0d kicks and %0d overflows before the stop, expected %0d, %0d and 0",
                    when, retries_since(), kicks - kicks_mark, overflows - overflows_mark, RETRY_LIMIT,
                    RETRY_LIMIT * limit));
    $display("%s: fill as after a plain reset, %0d retries and %0d kicks before the stop", when,
             retries_since(), kicks - kicks_mark);
    end_round();
  endtask

  // Two write-backs written into the FIFO in cycles 1 and 2 of a retry, both overflowing. The
  // second also waits for the first one's insert.
  task automatic two_writebacks(input int limit, input int entry);
    int period;
    longint first;
    longint driven [2];
    longint credits_before [2];
    longint credit [2];
    longint waited [2];

    period = 2 * limit + 5;
    wait_retry("queued_writeback_wait", first);
    while (cycle < first + period) @(negedge clk);
    mark();
    write_back(entry, driven[0], credits_before[0]);
    write_back(entry + 1, driven[1], credits_before[1]);
    check("setup", driven[0] == first + period && driven[1] == driven[0] + 1,
          $sformatf("write-backs driven in cycles %0d and %0d, planned %0d and %0d",
                    driven[0], driven[1], first + period, first + period + 1));
    wait_taken("queued_writeback_wait", credits_before[0], credit[0]);
    wait_taken("queued_writeback_wait", credits_before[0] + 1, credit[1]);
    wait_overflows("queued_writeback_wait", 2);
    for (int i = 0; i < 2; i++) waited[i] = credit[i] - driven[i] - take_latency;
    $display("limit %0d, FIFO writes in cycles 1 and 2 of a retry: %0d and %0d cycles in the FIFO, %0d chains and %0d kicks up to the second overflow",
             limit, waited[0], waited[1], chains - chains_mark, kicks - kicks_mark);
    check("queued_writeback_wait", waited[0] <= 2 * limit + 3 && waited[1] <= 4 * limit + 7
                                   && chains - chains_mark == 3 && kicks - kicks_mark == 3 * limit,
          $sformatf("limit %0d entries %0d and %0d: %0d and %0d cycles in the FIFO against 2L + 3 = %0d and 4L + 7 = %0d, %0d chains and %0d kicks, expected 3 and %0d",
                    limit, entry, entry + 1, waited[0], waited[1], 2 * limit + 3, 4 * limit + 7,
                    chains - chains_mark, kicks - kicks_mark, 3 * limit));
  endtask

  task automatic case_two_writebacks(input int limit);
    fill(limit);
    block();
    two_writebacks(limit, 1);
    two_writebacks(limit, 3);
    end_round();
  endtask

  // A newer write-back written in the idle cycle in which the engine takes an older one. The
  // older one either waited behind a retry (written in its cycle 1) or held the next retry back
  // (written in its cycle 0). The newer one must be taken as the older one's chain ends, after
  // 2L + 4 cycles in the FIFO, with no retry between.
  task automatic writeback_at_take(input int limit, input int entry, input bit older_held);
    int period;
    longint first;
    longint take;
    longint driven [2];
    longint credits_before [2];
    longint credit [2];
    longint waited [2];
    int older_wait;
    int retries_between;
    string older;

    period = 2 * limit + 5;
    older = older_held ? "older held a retry back" : "older behind a retry";
    older_wait = older_held ? 0 : 2 * limit + 3;
    retries_between = older_held ? 0 : 1;
    wait_retry("written_at_take", first);
    take = older_held ? first + period + 1 : first + 2 * period;
    while (cycle < (older_held ? first + period - 1 : first + period)) @(negedge clk);
    mark();
    write_back(entry, driven[0], credits_before[0]);
    while (cycle < take - 1) @(negedge clk);
    write_back(entry + 1, driven[1], credits_before[1]);
    check("setup", driven[1] == take - 1, $sformatf("write-back driven in cycle %0d, planned %0d", driven[1], take - 1));
    wait_taken("written_at_take", credits_before[0], credit[0]);
    wait_taken("written_at_take", credits_before[0] + 1, credit[1]);
    wait_overflows("written_at_take", 2);
    for (int i = 0; i < 2; i++) waited[i] = credit[i] - driven[i] - take_latency;
    $display("limit %0d, %s: %0d and %0d cycles in the FIFO, %0d chains and %0d kicks up to the second overflow",
             limit, older, waited[0], waited[1], chains - chains_mark, kicks - kicks_mark);
    check("written_at_take", waited[0] == older_wait && waited[1] == 2 * limit + 4
                             && chains - chains_mark == 2 + retries_between
                             && kicks - kicks_mark == (2 + retries_between) * limit,
          $sformatf("limit %0d, %s: %0d and %0d cycles in the FIFO, %0d chains and %0d kicks, expected %0d and %0d, %0d and %0d",
                    limit, older, waited[0], waited[1],
                    chains - chains_mark, kicks - kicks_mark, older_wait, 2 * limit + 4,
                    2 + retries_between, (2 + retries_between) * limit));
  endtask

  task automatic case_writeback_at_take(input int limit);
    fill(limit);
    block();
    writeback_at_take(limit, 1, 1'b0);
    writeback_at_take(limit, 3, 1'b1);
    end_round();
  endtask

  // A placing write-back written in the idle cycle of a due retry. Its entry is freed in its
  // write cycle and the waiting lookup is admitted in the next, with no kick at all.
  task automatic case_placed_admits_lookup(input int limit, input int retries_ahead);
    int entry;
    longint first;
    longint due;
    longint driven;
    longint credits_before;
    longint credit;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] kind;
    logic [ID_BITS-1:0] data;

    entry = 5;
    fill(limit);
    block(entry);
    wait_retry("placed_admits_lookup", first);
    due = first + retries_ahead * (2 * limit + 5);
    while (cycle < due - 1) @(negedge clk);
    mark();
    write_back(entry, driven, credits_before);
    check("setup", driven == due - 1, $sformatf("write-back driven in cycle %0d, planned %0d", driven, due - 1));
    wait_taken("placed_admits_lookup", credits_before, credit);
    for (longint start = cycle; response_kind.size() == 0; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("placed_admits_lookup", "response to the waiting lookup");
      @(negedge clk);
    end
    tag = response_tag.pop_front();
    kind = response_kind.pop_front();
    data = response_data.pop_front();
    check("setup", tag == sent_tag.pop_front() && kind == KIND_MISS && data == ID_BITS'(entry),
          $sformatf("waiting lookup answered kind %0d data %0d, expected a miss in entry %0d", kind, data, entry));

    // A lookup admitted 3 cycles after a write-back taken at once answers 3 cycles later than
    // one sent with the write-back.
    $display("limit %0d, placing write-back in the idle cycle of retry %0d after the one seen: %0d cycles in the FIFO, response %0d cycles after the write-back, %0d kicks",
             limit, retries_ahead, credit - driven - take_latency, last_response - driven, kicks - kicks_mark);
    check("placed_admits_lookup", credit - driven == take_latency && last_response - driven == lookup_latency + 3
                                  && kicks == kicks_mark,
          $sformatf("limit %0d retry %0d: %0d cycles in the FIFO, response after %0d cycles, %0d kicks, expected 0, %0d and 0",
                    limit, retries_ahead, credit - driven - take_latency, last_response - driven,
                    kicks - kicks_mark, lookup_latency + 3));
  endtask

  // After 63 failed retries a write-back is written in the idle cycle of the 64th. The held
  // retry is no retry, so the write-back's own chain comes first and 64 retries follow it.
  task automatic case_held_retry_count(input int limit);
    longint seen;
    longint due;
    longint driven;
    longint credits_before;
    longint credit;

    fill(limit);
    seen = retry_starts;
    mark();
    block();
    for (longint start = cycle; retry_starts - seen < RETRY_LIMIT - 1; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("held_retry_count", "63 retries");
      @(negedge clk);
    end
    due = last_retry_start + 2 * limit + 5;
    while (cycle < due - 1) @(negedge clk);
    check("held_retry_count", retries_since() == RETRY_LIMIT - 1 && kicks - kicks_mark == (RETRY_LIMIT - 1) * limit,
          $sformatf("limit %0d: %0d retries and %0d kicks before the write-back, expected %0d and %0d",
                    limit, retries_since(), kicks - kicks_mark, RETRY_LIMIT - 1, (RETRY_LIMIT - 1) * limit));
    mark();
    write_back(1, driven, credits_before);
    wait_taken("held_retry_count", credits_before, credit);
    wait_overflows("held_retry_count", 1);
    check("held_retry_count", credit - driven == take_latency && chains - chains_mark == 1 && kicks - kicks_mark == limit,
          $sformatf("limit %0d: taken after %0d cycles in the FIFO, %0d chains and %0d kicks up to its overflow, expected 0, 1 and %0d",
                    limit, credit - driven - take_latency, chains - chains_mark, kicks - kicks_mark, limit));
    expect_restart("held_retry_count", $sformatf("limit %0d, write-back in the idle cycle of the 64th retry", limit),
                   limit, limit);
    hold_idle("held_retry_count", "after the stop");
    end_round();
  endtask

  // cfg_kick_limit changes at the port in the held cycle. The write-back's chain samples the
  // limit two cycles later, so it and the 64 retries after it run at the new limit.
  task automatic case_limit_in_held_cycle(input int limit, input int new_limit);
    longint first;
    longint due;
    longint driven;
    longint credits_before;
    longint credit;

    fill(limit);
    block();
    wait_retry("limit_in_held_cycle", first);
    due = first + 2 * limit + 5;
    while (cycle < due - 1) @(negedge clk);
    mark();
    write_back(1, driven, credits_before);
    check("setup", cycle == due, $sformatf("limit changed in cycle %0d, planned %0d", cycle, due));
    cfg_kick_limit = 8'(new_limit);
    wait_taken("limit_in_held_cycle", credits_before, credit);
    wait_overflows("limit_in_held_cycle", 1);
    check("limit_in_held_cycle", credit - driven == take_latency && chains - chains_mark == 1 && kicks - kicks_mark == new_limit,
          $sformatf("limit %0d to %0d: taken after %0d cycles in the FIFO, %0d chains and %0d kicks up to its overflow, expected 0, 1 and %0d",
                    limit, new_limit, credit - driven - take_latency, chains - chains_mark, kicks - kicks_mark, new_limit));
    expect_restart("limit_in_held_cycle", $sformatf("limit %0d to %0d in the held cycle", limit, new_limit),
                   new_limit, new_limit);
    end_round();
  endtask

  // Each of the 15 pending entries gets a write-back in the idle cycle that ends the chain of the
  // one before, 2L + 6 cycles apart, so each holds a retry back. Retries then start again
  // 15 (2L + 6) cycles after the first held one, the longest that write-backs can hold them.
  task automatic case_held_stretch(input int limit);
    int spacing;
    longint first;
    longint due;
    longint driven;
    longint credits_before;
    longint credit;
    int waited_most;
    longint held;

    spacing = 2 * limit + 6;
    fill(limit);
    block();
    wait_retry("held_stretch", first);
    due = first + 2 * limit + 5;
    while (cycle < due - 1) @(negedge clk);
    mark();
    waited_most = 0;
    for (int entry = 1; entry < PENDING_ENTRIES; entry++) begin
      while (cycle < due + (entry - 1) * spacing - 1) @(negedge clk);
      write_back(entry, driven, credits_before);
      wait_taken("held_stretch", credits_before, credit);
      if (credit - driven - take_latency > waited_most) waited_most = credit - driven - take_latency;
    end
    for (longint start = cycle; chains - chains_mark <= PENDING_ENTRIES - 1; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("held_stretch", "retry after the write-backs");
      @(negedge clk);
    end

    // stat_kick shows the first kick of a retry 5 cycles after its first cycle
    held = last_kick - 5 - due;
    $display("limit %0d, write-backs %0d cycles apart: retries held back for %0d cycles, bound 15 (2L + 6) = %0d, longest wait in the FIFO %0d",
             limit, spacing, held, (PENDING_ENTRIES - 1) * spacing, waited_most);
    check("held_stretch", held == (PENDING_ENTRIES - 1) * spacing && waited_most == 0
                          && overflows - overflows_mark == PENDING_ENTRIES - 1
                          && kicks - kicks_mark == (PENDING_ENTRIES - 1) * limit + 1,
          $sformatf("limit %0d: retries held back for %0d cycles, longest wait in the FIFO %0d, %0d overflows and %0d kicks, expected %0d, 0, %0d and %0d",
                    limit, held, waited_most, overflows - overflows_mark, kicks - kicks_mark,
                    (PENDING_ENTRIES - 1) * spacing, PENDING_ENTRIES - 1, (PENDING_ENTRIES - 1) * limit + 1));
    check("setup", last_retry_start - due == held,
          $sformatf("retry after the write-backs started %0d cycles after the first held one, %0d from its kicks",
                    last_retry_start - due, held));
    end_round();
  endtask

  task automatic expect_restart(input string name, input string when, input int chain_limit, input int limit);
    wait_stop(name, limit);
    check(name, overflows - overflows_mark == 1 && retries_since() == RETRY_LIMIT
                && kicks - kicks_mark == (RETRY_LIMIT + 1) * chain_limit,
          $sformatf("%s: %0d overflows, %0d retries and %0d kicks from the take, expected 1, %0d and %0d",
                    when, overflows - overflows_mark, retries_since(), kicks - kicks_mark, RETRY_LIMIT,
                    (RETRY_LIMIT + 1) * chain_limit));
    $display("%s: %0d retries and %0d kicks after the write-back's chain", when, retries_since(),
             kicks - kicks_mark - chain_limit);
  endtask

  // 64 failed retries, then none until a write-back is taken, which allows 64 more, both after
  // a stop and in mid-count
  task automatic case_count_restart(input int limit);
    longint driven;
    longint credits_before;
    longint credit;
    longint retries_earlier;

    fill(limit);
    mark();
    block();
    wait_stop("stop_after_64", limit);
    check("stop_after_64", retries_since() == RETRY_LIMIT && kicks - kicks_mark == RETRY_LIMIT * limit
                        && overflows == overflows_mark,
          $sformatf("limit %0d: %0d retries, %0d kicks and %0d overflows before the stop, expected %0d, %0d and 0",
                    limit, retries_since(), kicks - kicks_mark, overflows - overflows_mark, RETRY_LIMIT,
                    RETRY_LIMIT * limit));
    $display("limit %0d: %0d retries and %0d kicks before the first stop", limit, retries_since(),
             kicks - kicks_mark);
    hold_idle("stop_after_64", "after the stop");

    write_back(1, driven, credits_before);
    wait_taken("restart_by_writeback", credits_before, credit);
    mark();
    expect_restart("restart_by_writeback", $sformatf("limit %0d, write-back after the stop", limit), limit, limit);
    hold_idle("stop_after_64", "after the second stop");

    // A write-back taken after 30 retries starts the count from zero, not from 30.
    write_back(2, driven, credits_before);
    wait_taken("restart_by_writeback", credits_before, credit);
    mark();
    for (longint start = cycle; overflows == overflows_mark || retries_since() < 30; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("restart_by_writeback", "30 retries");
      @(negedge clk);
    end
    write_back(3, driven, credits_before);
    wait_taken("restart_by_writeback", credits_before, credit);
    retries_earlier = retries_since();
    mark();
    expect_restart("restart_by_writeback", $sformatf("limit %0d, write-back after %0d retries", limit, retries_earlier),
                   limit, limit);
    hold_idle("stop_after_64", "after the third stop");
  endtask

  // A new kick limit starts no retry, after a stop or in mid-count. The write-backs show that
  // the partition took each new limit.
  task automatic case_kick_limit(input int limit);
    int new_limit [3] = '{3, 255, 1};
    longint driven;
    longint credits_before;
    longint credit;

    foreach (new_limit[i]) begin
      cfg_kick_limit = 8'(new_limit[i]);
      hold_idle("no_restart_by_limit", $sformatf("after the limit went to %0d at a stop", new_limit[i]));
    end

    write_back(4, driven, credits_before);
    wait_taken("no_restart_by_limit", credits_before, credit);
    mark();
    expect_restart("no_restart_by_limit", $sformatf("limit %0d then 3, 255 and 1, write-back after the stop", limit),
                   1, 1);
    hold_idle("no_restart_by_limit", "after the stop at limit 1");

    write_back(5, driven, credits_before);
    wait_taken("no_restart_by_limit", credits_before, credit);
    mark();
    for (longint start = cycle; overflows == overflows_mark || retries_since() < 20; ) begin
      if (cycle - start > WAIT_LIMIT) timeout("no_restart_by_limit", "20 retries");
      @(negedge clk);
    end
    cfg_kick_limit = 8'd4;
    wait_stop("no_restart_by_limit", 4);
    check("no_restart_by_limit", retries_since() == RETRY_LIMIT && kicks - kicks_mark > RETRY_LIMIT + 1,
          $sformatf("limit 1 then 4 after 20 retries: %0d retries and %0d kicks from the take, expected %0d retries and some at 4 kicks",
                    retries_since(), kicks - kicks_mark, RETRY_LIMIT));
    $display("limit 1 then 4 after 20 retries: %0d retries and %0d kicks from the take", retries_since(),
             kicks - kicks_mark);
    hold_idle("no_restart_by_limit", "after the stop at limit 4");
    end_round();
  endtask

  initial begin
    string key_file;
    int limits [3] = '{1, 3, 8};
    key_file = "tests/cases/retry_directed/colliding_keys.hex";
    void'($value$plusargs("keys=%s", key_file));
    $readmemh(key_file, key_word);
    for (int i = 0; i <= KEYS; i++) begin
      if ($isunknown(key_word[i])) begin
        $display("FAIL setup: key %0d missing from %s", i, key_file);
        $finish;
      end
    end

    @(negedge clk);
    case_writeback_during_retry(1);
    case_writeback_during_retry(3);
    case_writeback_during_retry(8);
    case_held_by_arriving_writeback(1);
    case_held_by_arriving_writeback(3);
    case_held_by_arriving_writeback(8);
    foreach (limits[i]) begin
      for (int shift = -1; shift <= 1; shift++) case_reset_in_held_cycle(limits[i], shift);
    end
    foreach (limits[i]) begin
      case_two_writebacks(limits[i]);
      case_writeback_at_take(limits[i]);
      case_placed_admits_lookup(limits[i], 1);
      case_placed_admits_lookup(limits[i], 2);
      case_held_retry_count(limits[i]);
      case_held_stretch(limits[i]);
    end
    case_limit_in_held_cycle(8, 3);
    case_limit_in_held_cycle(3, 1);
    case_limit_in_held_cycle(1, 8);
    case_count_restart(8);
    case_kick_limit(8);
    case_count_restart(2);
    case_kick_limit(2);
    finish_run();
  end

endmodule
