// White-box checks bound into every partition of the RTL bench
`timescale 1ns/1ps

module vdb_partition_probes
  import vdb_pkg::*;
(
  input logic                                     clk,
  input logic                                     rst_n,
  input logic                                     req_credit,
  input logic                                     wb_credit,
  input logic                                     rsp_valid,
  input logic                                     admit,
  input logic [WAYS-1:0]                          enable,
  input logic [WAYS-1:0]                          write_enable,
  input logic [2:0]                               engine_state,
  input logic [7:0]                               kick_limit,
  input logic                                     writeback_pop,
  input logic [PENDING_INDEX_BITS+ID_BITS-1:0]    writeback_data,
  input logic [KEY_BITS-1:0]                      writeback_key,
  input logic                                     compare,
  input logic [KEY_BITS-1:0]                      compare_key,
  input logic                                     response,
  input logic [1:0]                               response_kind,
  input logic [ID_BITS-1:0]                       response_data
);

  localparam logic [2:0] ENGINE_IDLE = 3'd0;

  string name;
  longint cycle = 0;
  int errors = 0;

  // A broken enable fails every cycle, so reports stop after 20 and only the count goes on.
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, name, message);
    if (errors == 20) $display("BENCH FAIL at %0.3f ns: %s: further failures only counted", $realtime, name);
  endtask

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      KIND_HIT: return "HIT";
      KIND_MISS: return "MISS";
      KIND_REPEAT: return "REPEAT";
      default: return "kind 3";
    endcase
  endfunction

  // reset timing at the ports
  bit reset_sampled = 1'b1;
  int reset_low_edges = 0;
  int release_edges = 0;
  bit release_checked = 1'b0;
  int request_credit_run;
  int writeback_credit_run;
  int request_credit_pops;
  int writeback_credit_pops;
  bit request_burst_done;
  bit writeback_burst_done;
  bit previous_admit = 1'b0;
  bit previous_writeback_pop = 1'b0;
  int unsigned releases_checked = 0;
  int unsigned releases_with_pops = 0;

  // Values read at the falling edge belong to the cycle that the last rising edge started,
  // so the rst_n read one sample earlier is what that rising edge took.
  task automatic check_reset();
    bit sampled = reset_sampled;
    reset_sampled = rst_n;

    if (!sampled) begin
      reset_low_edges++;
      release_edges = 0;
      if (reset_low_edges >= 2 && (req_credit || wb_credit || rsp_valid)) begin
        fail($sformatf("req_credit %b wb_credit %b rsp_valid %b at edge %0d after rst_n was sampled low",
                       req_credit, wb_credit, rsp_valid, reset_low_edges));
      end
      return;
    end

    // Only releases after at least 4 low edges are judged, to skip the power-up glitch of the
    // retimed reset before the first real reset.
    if (reset_low_edges > 0) begin
      release_checked = reset_low_edges >= 4;
      release_edges = 0;
      request_credit_run = 0;
      writeback_credit_run = 0;
      request_credit_pops = 0;
      writeback_credit_pops = 0;
      request_burst_done = 1'b0;
      writeback_burst_done = 1'b0;
    end
    reset_low_edges = 0;
    if (!release_checked) return;
    release_edges++;

    if (release_edges <= 4) begin
      if (req_credit || wb_credit || rsp_valid) begin
        fail($sformatf("req_credit %b wb_credit %b rsp_valid %b at edge %0d after the release",
                       req_credit, wb_credit, rsp_valid, release_edges));
      end
    end else if (release_edges == 5) begin
      if (!req_credit || !wb_credit || rsp_valid) begin
        fail($sformatf("req_credit %b wb_credit %b rsp_valid %b at edge 5 after the release, expected 1 1 0",
                       req_credit, wb_credit, rsp_valid));
      end
    end
    if (release_edges < 5) return;

    // Every entry taken while credits are still owed adds one cycle to the burst.
    if (!request_burst_done) begin
      if (req_credit) begin
        request_credit_run++;
        if (release_edges > 5 && previous_admit) request_credit_pops++;
      end else begin
        request_burst_done = 1'b1;
        if (request_credit_run != INTAKE_DEPTH + request_credit_pops) begin
          fail($sformatf("req_credit high for %0d cycles from edge 5 after the release, expected %0d (%0d requests taken)",
                         request_credit_run, INTAKE_DEPTH + request_credit_pops, request_credit_pops));
        end
      end
    end
    if (!writeback_burst_done) begin
      if (wb_credit) begin
        writeback_credit_run++;
        if (release_edges > 5 && previous_writeback_pop) writeback_credit_pops++;
      end else begin
        writeback_burst_done = 1'b1;
        if (writeback_credit_run != WB_DEPTH + writeback_credit_pops) begin
          fail($sformatf("wb_credit high for %0d cycles from edge 5 after the release, expected %0d (%0d write-backs taken)",
                         writeback_credit_run, WB_DEPTH + writeback_credit_pops, writeback_credit_pops));
        end
      end
    end
    if (request_burst_done && writeback_burst_done) begin
      releases_checked++;
      if (request_credit_pops + writeback_credit_pops != 0) releases_with_pops++;
      release_checked = 1'b0;
    end
  endtask

  // SRAM enables
  task automatic check_memory_enables();
    if (admit) begin
      if (enable != '1 || write_enable != '0) begin
        fail($sformatf("lookup admitted with SRAM enable %b write_enable %b, expected 1111 0000", enable, write_enable));
      end
    end else if ($countones(enable) > 1) begin
      fail($sformatf("%0d ways enabled (%b) in a cycle without a lookup admitted", $countones(enable), enable));
    end else if (engine_state == ENGINE_IDLE && enable != '0) begin
      fail($sformatf("SRAM enable %b with no lookup admitted and the insert engine idle", enable));
    end
  endtask

  // HIT after the write-back is taken
  int unsigned epoch = 0;
  logic [ID_BITS-1:0] taken_id [logic [KEY_BITS+31:0]];
  bit hit_expected = 1'b0;
  logic [KEY_BITS-1:0] hit_key;
  logic [ID_BITS-1:0] hit_id;
  int unsigned hits_checked = 0;

  // A pop counts for compares from the next cycle on.
  task automatic check_hit_after_writeback();
    if (hit_expected) begin
      hit_expected = 1'b0;
      if (!response || response_kind != KIND_HIT || response_data != hit_id) begin
        fail($sformatf("key %h compared after its write-back was taken answered %s %h, expected HIT %h",
                       hit_key, response ? kind_name(response_kind) : "nothing", response_data, hit_id));
      end
    end
    if (reset_low_edges == 1) epoch++;
    if (reset_low_edges != 0) return;
    if (compare && taken_id.exists({epoch, compare_key})) begin
      hit_expected = 1'b1;
      hit_key = compare_key;
      hit_id = taken_id[{epoch, compare_key}];
      hits_checked++;
    end
    if (writeback_pop) taken_id[{epoch, writeback_key}] = writeback_data[PENDING_INDEX_BITS +: ID_BITS];
  endtask

  // Retry progress. A wait opens when the engine leaves idle without a write-back pop, which
  // only a retry does, and closes at the next admission. The bound is judged only while the
  // bench sets progress_judged around its rotation steps.
  bit engine_was_idle = 1'b0;
  int unsigned retry_starts = 0;
  bit waiting = 1'b0;
  bit overdue;
  longint first_retry;
  int wait_limit;
  int unsigned waits_checked = 0;
  longint longest_wait = 0;

  task automatic check_progress();
    if (engine_was_idle && engine_state != ENGINE_IDLE) begin
      retry_starts++;
      if (!waiting) begin
        waiting = 1'b1;
        first_retry = cycle - 1;
        overdue = 1'b0;
        wait_limit = 15 * (2 * int'(kick_limit) + 5) + 7;
      end
    end
    engine_was_idle = engine_state == ENGINE_IDLE && !writeback_pop && reset_low_edges == 0;
    if (reset_low_edges != 0) waiting = 1'b0;

    if (waiting && vdb_tb.progress_judged && !overdue && cycle - first_retry > wait_limit) begin
      overdue = 1'b1;
      fail($sformatf("no lookup admitted %0d cycles after the first retry of a wait, bound %0d at limit %0d",
                     cycle - first_retry, wait_limit, kick_limit));
    end
    if (waiting && admit) begin
      waiting = 1'b0;
      if (cycle - first_retry > longest_wait) longest_wait = cycle - first_retry;
      if (vdb_tb.progress_judged) begin
        waits_checked++;
        if (cycle - first_retry > wait_limit && !overdue) begin
          fail($sformatf("lookup admitted %0d cycles after the first retry of its wait, bound %0d at limit %0d",
                         cycle - first_retry, wait_limit, kick_limit));
        end
      end
    end
  endtask

  initial begin
    name = $sformatf("%m");
    forever begin
      @(negedge clk);
      cycle++;
      check_reset();
      check_memory_enables();
      check_hit_after_writeback();
      check_progress();
      previous_admit = admit;
      previous_writeback_pop = writeback_pop;
    end
  end

  initial begin
    wait (vdb_tb.run_done);
    $display("probes: %s, %0d releases checked (%0d with entries taken in the credit burst), %0d lookups checked after a write-back was taken, %0d retries, %0d waits judged, longest %0d cycles, %0d errors",
             name, releases_checked, releases_with_pops, hits_checked, retry_starts, waits_checked, longest_wait, errors);
  end

endmodule

bind vdb_partition vdb_partition_probes u_probes (
  .clk(clk),
  .rst_n(rst_n),
  .req_credit(req_credit),
  .wb_credit(wb_credit),
  .rsp_valid(rsp_valid),
  .admit(admit),
  .enable({g_way[3].u_memory.enable, g_way[2].u_memory.enable, g_way[1].u_memory.enable, g_way[0].u_memory.enable}),
  .write_enable({g_way[3].u_memory.write_enable, g_way[2].u_memory.write_enable, g_way[1].u_memory.write_enable,
                 g_way[0].u_memory.write_enable}),
  .engine_state(u_insert.state),
  .kick_limit(cfg_kick_limit_q),
  .writeback_pop(writeback_pop),
  .writeback_data(writeback_data),
  .writeback_key(pending_read_key),
  .compare(resolve),
  .compare_key(resolve_key),
  .response(response_valid),
  .response_kind(response_kind),
  .response_data(response_data)
);
