// Four-state reset check of vdb_top: no control output is unknown once its reset has ended
`timescale 1ps / 1ps

module xprop_top_tb;
  import vdb_pkg::*;

  localparam int HALF_PERIOD = 470;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int EDGES = 300;
  localparam int KEY_POOL = 48;
  localparam int DRAIN_CYCLES = 300;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [127:0] s_edge_tdata = '0;
  logic s_edge_tvalid = 1'b0;
  logic s_edge_tready;
  logic [63:0] m_dense_tdata;
  logic m_dense_tvalid;
  logic m_dense_tready = 1'b1;
  logic [95:0] m_vertex_tdata;
  logic m_vertex_tvalid;
  logic m_vertex_tready = 1'b1;

  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vdb_top dut (.*);

  // axil_clk toggles at every rising edge of clk, so the rising edges are aligned.
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    axil_clk = !axil_clk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // resets at their minimum lengths, both from time zero
  bit core_running = 1'b0;
  bit axil_running = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_running = 1'b1;
  end

  initial begin
    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    @(posedge axil_clk);
    axil_running = 1'b1;
  end

  // checks
  int errors = 0;
  int edges_in = 0;
  int dense_out = 0;
  int vertices_out = 0;
  int cycle = 0;
  bit reported [string];

  task automatic check(string name, logic [1:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("XPROP FAIL %s is %b at %0t ps, core cycle %0d after the reset", name, value, $time, cycle);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (core_running) begin
      cycle++;
      check("s_edge_tready", s_edge_tready);
      check("m_dense_tvalid", m_dense_tvalid);
      check("m_vertex_tvalid", m_vertex_tvalid);
    end
    if (axil_running) begin
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_bresp", s_axil_bresp);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("s_axil_rresp", s_axil_rresp);
    end
  end

  // transfers, counted where the testbench inputs are stable
  always @(posedge clk) begin
    edges_in += (s_edge_tvalid && s_edge_tready) === 1'b1;
    dense_out += (m_dense_tvalid && m_dense_tready) === 1'b1;
    vertices_out += (m_vertex_tvalid && m_vertex_tready) === 1'b1;
  end

  // The register port is driven at the falling clk edge ahead of each rising axil_clk edge.
  task automatic axil_step();
    do @(negedge clk); while (axil_clk);
  endtask

  task automatic axil_write(logic [7:0] address, logic [31:0] data);
    bit address_sent = 1'b0;
    bit data_sent = 1'b0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    while (!(address_sent && data_sent)) begin
      address_sent |= s_axil_awvalid && s_axil_awready;
      data_sent |= s_axil_wvalid && s_axil_wready;
      axil_step();
      s_axil_awvalid = s_axil_awvalid && !address_sent;
      s_axil_wvalid = s_axil_wvalid && !data_sent;
    end
    while (s_axil_bvalid !== 1'b1) axil_step();
    axil_step();
  endtask

  task automatic axil_read(logic [7:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) axil_step();
    axil_step();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) axil_step();
    axil_step();
  endtask

  // egress readiness changes at random from the traffic phase on
  bit traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      m_dense_tready = ($urandom % 4) != 0;
      m_vertex_tready = ($urandom % 4) != 0;
    end
  end

  // stimulus: idle, register accesses, then edges from a small key pool so that keys repeat
  logic [63:0] keys [KEY_POOL];

  initial begin
    foreach (keys[index]) begin
      keys[index] = {$urandom, $urandom};
    end
    wait (core_running && axil_running);
    repeat (IDLE_CYCLES) @(negedge clk);

    axil_write(8'h04, 32'd3);
    axil_write(8'h08, 32'h0000_1000);
    axil_write(8'h04, 32'd0);
    axil_read(8'h00);
    axil_read(8'h0c);

    traffic = 1'b1;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      s_edge_tdata = {keys[$urandom % KEY_POOL], keys[$urandom % KEY_POOL]};
      s_edge_tvalid = 1'b1;
      while (s_edge_tready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    s_edge_tvalid = 1'b0;
    s_edge_tdata = '0;
    axil_read(8'h10);
    axil_read(8'h14);

    repeat (DRAIN_CYCLES) @(negedge clk);
    if (errors == 0) begin
      $display("XPROP PASS vdb_top, %0d core cycles after the reset, %0d edges in, %0d dense edges out, %0d vertices out",
               cycle, edges_in, dense_out, vertices_out);
    end else begin
      $display("XPROP FAIL %0d control outputs unknown after the reset (%0d edges in, %0d dense edges out)", errors,
               edges_in, dense_out);
      $error("four-state reset check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * HALF_PERIOD * (CORE_RESET_CYCLES + IDLE_CYCLES + 8 * EDGES + DRAIN_CYCLES));
    $display("XPROP FAIL timeout after %0d cycles", cycle);
    $fatal(1, "four-state reset check timed out");
  end

endmodule
