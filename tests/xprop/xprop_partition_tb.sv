// Four-state reset check of vdb_partition: no control output is unknown once the reset has ended
`timescale 1ps / 1ps

module xprop_partition_tb;
  import vdb_pkg::*;

  localparam int HALF_PERIOD = 470;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 100;
  localparam int REQUESTS = 400;
  localparam int KEY_POOL = 32;
  localparam int RESPONSE_CREDITS = 8;
  localparam int DRAIN_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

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

  vdb_partition dut (.*);

  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  bit running = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    running = 1'b1;
  end

  // checks
  int errors = 0;
  int cycle = 0;
  bit reported [string];

  task automatic check(string name, logic [4:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("XPROP FAIL %s is %b at %0t ps, cycle %0d after the reset", name, value, $time, cycle);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      check("rsp_valid", 5'(rsp_valid));
      check("req_credit", 5'(req_credit));
      check("wb_credit", 5'(wb_credit));
      check("stat_kick", 5'(stat_kick));
      check("stat_overflow", 5'(stat_overflow));
      check("stat_stash_level", stat_stash_level);
    end
  end

  // The testbench plays the top: it keeps the credit counts, returns response credits once the
  // first request credit has arrived, and writes back one new ID for every MISS.
  int request_credits = 0;
  int writeback_credits = 0;
  int response_credits_owed = 0;
  bit partition_running = 1'b0;
  int responses = 0;
  int misses = 0;
  int kicks = 0;
  int writebacks_waiting [$];
  logic [ID_BITS-1:0] next_id = 32'h100;

  always @(negedge clk) begin
    if (running) begin
      if (req_credit === 1'b1) begin
        request_credits++;
        if (!partition_running) begin
          response_credits_owed += RESPONSE_CREDITS;
        end
        partition_running = 1'b1;
      end
      if (wb_credit === 1'b1) begin
        writeback_credits++;
      end
      if (rsp_valid === 1'b1) begin
        responses++;
        response_credits_owed++;
        if (rsp_kind == KIND_MISS) begin
          misses++;
          writebacks_waiting.push_back(int'(rsp_data[PENDING_INDEX_BITS-1:0]));
        end
      end
      kicks += (stat_kick === 1'b1);

      rsp_credit = response_credits_owed > 0;
      response_credits_owed -= int'(rsp_credit);

      wb_valid = 1'b0;
      if (writeback_credits > 0 && writebacks_waiting.size() > 0 && ($urandom % 3) != 0) begin
        wb_valid = 1'b1;
        wb_index = PENDING_INDEX_BITS'(writebacks_waiting.pop_front());
        wb_id = next_id;
        next_id++;
        writeback_credits--;
      end
    end
  end

  // Buckets come from a few values only, so the ways fill and evictions and the stash are used.
  logic [KEY_BITS-1:0] keys [KEY_POOL];
  logic [WAYS*BUCKET_BITS-1:0] buckets [KEY_POOL];

  initial begin
    foreach (keys[index]) begin
      keys[index] = {$urandom, $urandom};
      for (int way = 0; way < WAYS; way++) begin
        buckets[index][way*BUCKET_BITS +: BUCKET_BITS] = BUCKET_BITS'($urandom % 6);
      end
    end
    wait (running);
    repeat (IDLE_CYCLES) @(negedge clk);

    for (int request = 0; request < REQUESTS; request++) begin
      int pick;
      while (request_credits == 0) @(negedge clk);
      pick = $urandom % KEY_POOL;
      req_valid = 1'b1;
      req_key = keys[pick];
      req_bucket = buckets[pick];
      req_tag = TAG_BITS'(request);
      request_credits--;
      @(negedge clk);
      req_valid = 1'b0;
    end

    repeat (DRAIN_CYCLES) @(negedge clk);
    if (errors == 0) begin
      $display("XPROP PASS vdb_partition, %0d cycles after the reset, %0d responses, %0d misses, %0d kicks",
               cycle, responses, misses, kicks);
    end else begin
      $display("XPROP FAIL %0d control outputs unknown after the reset", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * HALF_PERIOD * (RESET_CYCLES + IDLE_CYCLES + 8 * REQUESTS + DRAIN_CYCLES));
    $display("XPROP FAIL timeout after %0d cycles", cycle);
    $fatal(1, "four-state reset check timed out");
  end

endmodule
