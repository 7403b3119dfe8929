// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // SCAN_CHAINS, SCAN_LONGEST, SCAN_LENGTH and SCAN_INVERT of the netlist under test
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int PATTERN_BITS = 4 * SCAN_LONGEST;
  localparam int CYCLES = PATTERN_BITS + SCAN_LONGEST;
  localparam int REPORT_LIMIT = 3;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic scan_en = 1'b1;
  // Unknown until the pattern starts, so no known bit enters ahead of it.
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  wire [SCAN_CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) axil_clk = !axil_clk;

  // Functional inputs are held at zero and both resets stay asserted, because shift must
  // not depend on either.
`ifdef SCAN_TOP
  vdb_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .axil_clk(axil_clk),
    .axil_rst_n(1'b0),
    .s_edge_tdata('0),
    .s_edge_tvalid(1'b0),
    .s_edge_tready(),
    .m_dense_tdata(),
    .m_dense_tvalid(),
    .m_dense_tready(1'b0),
    .m_vertex_tdata(),
    .m_vertex_tvalid(),
    .m_vertex_tready(1'b0),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  vdb_partition dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_key('0),
    .req_bucket('0),
    .req_tag('0),
    .req_credit(),
    .rsp_valid(),
    .rsp_tag(),
    .rsp_kind(),
    .rsp_data(),
    .rsp_credit(1'b0),
    .wb_valid(1'b0),
    .wb_index('0),
    .wb_id('0),
    .wb_credit(),
    .cfg_kick_limit('0),
    .stat_kick(),
    .stat_overflow(),
    .stat_stash_level()
  );
`endif

  // pattern: pseudo-random, all zeros, all ones, pseudo-random
  logic pattern [SCAN_CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h5a5a_1234 ^ 31'(chain * 32'h9e37_79b9);
      if (lfsr == '0) begin
        lfsr = 31'd1;
      end
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        case (bit_index / SCAN_LONGEST)
          1: pattern[chain][bit_index] = 1'b0;
          2: pattern[chain][bit_index] = 1'b1;
          default: pattern[chain][bit_index] = lfsr[0];
        endcase
      end
    end
  end

  // Every flop starts unknown, so a chain shows X at scan_out until exactly its own length in
  // cycles has passed. A known bit any earlier means a short chain.
  int errors = 0;
  int chain_errors [SCAN_CHAINS];

  task automatic compare(int chain, int cycle, logic seen);
    logic expected;
    if (cycle < SCAN_LENGTH[chain]) begin
      if (seen !== 1'bx) begin
        if (chain_errors[chain] < REPORT_LIMIT) begin
          $display("SCAN FAIL chain %0d: known bit at cycle %0d, before its length of %0d", chain, cycle,
                   SCAN_LENGTH[chain]);
        end
        chain_errors[chain]++;
      end
    end else if (cycle - SCAN_LENGTH[chain] < PATTERN_BITS) begin
      expected = pattern[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_INVERT[chain];
      if (seen !== expected) begin
        if (chain_errors[chain] < REPORT_LIMIT) begin
          $display("SCAN FAIL chain %0d: cycle %0d, bit %0d: scan_out %b, expected %b", chain, cycle,
                   cycle - SCAN_LENGTH[chain], seen, expected);
        end
        chain_errors[chain]++;
      end
    end
  endtask

  initial begin
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        compare(chain, cycle, scan_out[chain]);
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    foreach (chain_errors[chain]) begin
      errors += chain_errors[chain];
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, longest %0d, %0d cycles", SCAN_CHAINS, SCAN_LONGEST, CYCLES);
    end else begin
      $display("SCAN FAIL %0d wrong bits", errors);
      $error("scan shift failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * (CYCLES + 10));
    $fatal(1, "scan shift timed out");
  end

endmodule
