`timescale 1ns/1ps

// Top-level testbench of vdb_top, checked against a first-arrival dictionary
module vdb_tb;

  import vdb_pkg::*;
  import vdb_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_VERSION = 8'h00;
  localparam logic [7:0] REG_KICK_LIMIT = 8'h04;
  localparam logic [7:0] REG_BASE_ID = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_EDGES_IN = 8'h10;
  localparam logic [7:0] REG_EDGES_OUT = 8'h14;
  localparam logic [7:0] REG_NEW_VERTICES = 8'h18;
  localparam logic [7:0] REG_NEXT_ID = 8'h1C;
  localparam logic [7:0] REG_KICKS = 8'h20;
  localparam logic [7:0] REG_STASH_LEVEL = 8'h30;
  localparam logic [7:0] REG_OVERFLOWS = 8'h40;

  localparam logic [31:0] VERSION_VALUE = 32'h5644_0100;
  localparam logic [31:0] KICK_LIMIT_RESET = 32'd8;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  real period_ns = 0.941;

  // edge ingress
  logic [127:0] s_edge_tdata = '0;
  logic s_edge_tvalid = 1'b0;
  wire s_edge_tready;

  // egress
  wire [63:0] m_dense_tdata;
  wire m_dense_tvalid;
  logic m_dense_tready = 1'b0;
  wire [95:0] m_vertex_tdata;
  wire m_vertex_tvalid;
  logic m_vertex_tready = 1'b0;

  // register port
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // scan held off
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Between clock edges the ingress inputs can be flipped to show that s_edge_tready
  // does not follow them. The flips are undone before the next rising edge.
  logic flip_active = 1'b0;
  logic [127:0] flip_data = '0;
  wire dut_s_edge_tvalid = s_edge_tvalid ^ flip_active;
  wire [127:0] dut_s_edge_tdata = s_edge_tdata ^ flip_data;

  vdb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_edge_tdata(dut_s_edge_tdata),
    .s_edge_tvalid(dut_s_edge_tvalid),
    .s_edge_tready(s_edge_tready),
    .m_dense_tdata(m_dense_tdata),
    .m_dense_tvalid(m_dense_tvalid),
    .m_dense_tready(m_dense_tready),
    .m_vertex_tdata(m_vertex_tdata),
    .m_vertex_tvalid(m_vertex_tvalid),
    .m_vertex_tready(m_vertex_tready),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "sustained";
  int unsigned seed = 1;
  int errors = 0;
  bit flip_enable = 1'b0;
  bit run_done = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: %0d errors", errors + 1);
    $finish;
  endtask

  // Clocks. Both edges come from one process, so axil_clk rises in the same
  // evaluation as clk and neither domain sees the other's update early.
  real high_ns = 0.470;
  real low_ns = 0.471;

  // The simulator lets a process woken by a clock edge change inputs before the
  // flops of that edge have sampled them, so tasks drive a little after the edge.
  real drive_skew = 0.05;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    #(1_000_000.0);
    fatal("watchdog: run exceeded 1 ms of simulated time");
  end

  // Reference dictionary

  int unsigned dictionary [logic [63:0]];
  logic [31:0] next_id = '0;
  bit expect_wrapped = 1'b0;
  logic [63:0] expect_dense [$];
  logic [95:0] expect_vertex [$];
  int expect_dense_edge [$];
  int retired_edge = -1;
  longint retired_latency;
  longint expect_dense_cycle [$];

  // shadows of the two settings
  logic [31:0] kick_limit_reg = KICK_LIMIT_RESET;
  logic [31:0] base_id_reg = '0;
  logic [31:0] epoch_base = '0;
  logic [3:0] expect_overflow_mask = '0;

  // counts since the last core reset
  int unsigned bench_in = 0;
  int unsigned bench_out = 0;
  int unsigned bench_vertices = 0;
  int unsigned core_epoch = 0;
  int unsigned in_history [64];
  int unsigned out_history [64];
  int unsigned vertex_history [64];

  // run totals and the current measurement
  int unsigned edges_total = 0;
  int unsigned edges_discarded = 0;
  int unsigned phase_count = 0;
  longint phase_first = -1;
  longint phase_last = -1;

  logic [63:0] watch_key = '1;
  longint watch_cycle = -1;

  function automatic logic [31:0] id_of(input logic [63:0] key);
    logic [31:0] id;
    if (dictionary.exists(key)) begin
      return dictionary[key];
    end
    id = next_id;
    dictionary[key] = id;
    expect_vertex.push_back({id, key});
    next_id = next_id + 1;
    if (next_id == 32'd0) begin
      expect_wrapped = 1'b1;
    end
    return id;
  endfunction

  function automatic void clear_dictionary();
    dictionary.delete();
    expect_dense.delete();
    expect_dense_edge.delete();
    expect_dense_cycle.delete();
    expect_vertex.delete();
    expect_wrapped = 1'b0;
    expect_overflow_mask = '0;
    bench_in = 0;
    bench_out = 0;
    bench_vertices = 0;
  endfunction

  // Core side: ingress driver, egress readies and every per-cycle check

  logic [127:0] offer_queue [$];
  int offer_gap_pct = 0;
  longint offer_cycle = 0;
  int dense_ready_pct = 100;
  int vertex_ready_pct = 100;
  longint cycle = 0;
  int core_low_edges = 0;
  bit core_started = 1'b0;
  int tready_wait = -1;
  bit dense_stalled = 1'b0;
  bit vertex_stalled = 1'b0;
  logic [63:0] dense_held = '0;
  logic [95:0] vertex_held = '0;
  bit expect_all_new = 1'b0;

  always @(posedge clk) begin
    bit handshake;
    cycle++;
    handshake = s_edge_tvalid && s_edge_tready;

    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 3) begin
        if (s_edge_tready) fail($sformatf("s_edge_tready high %0d cycles into a core reset", core_low_edges));
        if (m_dense_tvalid) fail($sformatf("m_dense_tvalid high %0d cycles into a core reset", core_low_edges));
        if (m_vertex_tvalid) fail($sformatf("m_vertex_tvalid high %0d cycles into a core reset", core_low_edges));
      end
      if (core_low_edges == 1) begin
        core_epoch++;
      end
      if (core_low_edges == 3) begin
        clear_dictionary();
      end
      if (handshake) begin
        edges_discarded++;
      end
      tready_wait = -1;
    end else begin
      // first edge after a reset
      if (core_low_edges > 0) begin
        if (core_low_edges >= 3) begin
          if (s_edge_tready) fail("s_edge_tready high at the end of a core reset");
          if (m_dense_tvalid) fail("m_dense_tvalid high at the end of a core reset");
          if (m_vertex_tvalid) fail("m_vertex_tvalid high at the end of a core reset");
        end
        next_id = base_id_reg;
        epoch_base = base_id_reg;
        tready_wait = 0;
      end
      core_low_edges = 0;
      core_started = 1'b1;

      if (tready_wait >= 0) begin
        if (s_edge_tready) begin
          tready_wait = -1;
        end else if (++tready_wait > 33) begin
          fail("s_edge_tready still low 32 cycles after a core reset");
          tready_wait = -1;
        end
      end

      // ingress
      if (handshake) begin
        logic [31:0] source_id;
        logic [31:0] destination_id;
        if (expect_all_new) check_new_edge(s_edge_tdata);
        source_id = id_of(s_edge_tdata[63:0]);
        destination_id = id_of(s_edge_tdata[127:64]);
        expect_dense.push_back({destination_id, source_id});
        expect_dense_edge.push_back(int'(edges_total));
        expect_dense_cycle.push_back(cycle);
        bench_in++;
        edges_total++;
        phase_count++;
        if (phase_first < 0) begin
          phase_first = cycle;
        end
        phase_last = cycle;
      end
    end

    // A beat that was valid when the reset was sampled can still leave at the next edge,
    // and it must be correct. From the edge after that both streams must be idle. Outputs
    // of the first reset are not judged before it has acted.
    if (rst_n || (core_started && core_low_edges <= 2)) begin
      if (!rst_n && core_low_edges == 2) begin
        dense_stalled = 1'b0;
        vertex_stalled = 1'b0;
      end

      // dense stream
      if (dense_stalled) begin
        if (!m_dense_tvalid) begin
          fail("m_dense_tvalid fell before tready");
        end else if (m_dense_tdata !== dense_held) begin
          fail($sformatf("m_dense_tdata changed while stalled: %h to %h", dense_held, m_dense_tdata));
        end
      end
      if (m_dense_tvalid && m_dense_tready) begin
        if (expect_dense.size() == 0) begin
          fail($sformatf("unexpected m_dense beat %h", m_dense_tdata));
        end else begin
          logic [63:0] expected;
          int edge_number;
          expected = expect_dense.pop_front();
          edge_number = expect_dense_edge.pop_front();
          retired_edge = edge_number;
          retired_latency = cycle - expect_dense_cycle.pop_front();
          if (m_dense_tdata !== expected) begin
            fail($sformatf("edge %0d: m_dense %h, expected %h (source id %h, destination id %h)",
                           edge_number, m_dense_tdata, expected, expected[31:0], expected[63:32]));
          end
        end
        bench_out++;
      end
      dense_stalled = m_dense_tvalid && !m_dense_tready;
      dense_held = m_dense_tdata;

      // vertex stream
      if (vertex_stalled) begin
        if (!m_vertex_tvalid) begin
          fail("m_vertex_tvalid fell before tready");
        end else if (m_vertex_tdata !== vertex_held) begin
          fail($sformatf("m_vertex_tdata changed while stalled: %h to %h", vertex_held, m_vertex_tdata));
        end
      end
      if (m_vertex_tvalid && m_vertex_tready) begin
        if (expect_vertex.size() == 0) begin
          fail($sformatf("unexpected m_vertex beat %h", m_vertex_tdata));
        end else begin
          logic [95:0] expected;
          expected = expect_vertex.pop_front();
          if (m_vertex_tdata !== expected) begin
            fail($sformatf("m_vertex key %h id %h, expected key %h id %h",
                           m_vertex_tdata[63:0], m_vertex_tdata[95:64], expected[63:0], expected[95:64]));
          end
        end
        if (m_vertex_tdata[63:0] == watch_key && watch_cycle < 0) begin
          watch_cycle = cycle;
        end
        bench_vertices++;
      end
      vertex_stalled = m_vertex_tvalid && !m_vertex_tready;
      vertex_held = m_vertex_tdata;
    end else begin
      dense_stalled = 1'b0;
      vertex_stalled = 1'b0;
    end

    in_history[cycle % 64] = bench_in;
    out_history[cycle % 64] = bench_out;
    vertex_history[cycle % 64] = bench_vertices;

    // next ingress beat; a beat once offered stays until it is taken
    if (!s_edge_tvalid || handshake) begin
      if (offer_queue.size() > 0 && (offer_gap_pct == 0 || random_below(100) >= offer_gap_pct)) begin
        s_edge_tdata <= offer_queue.pop_front();
        offer_cycle = cycle;
        s_edge_tvalid <= 1'b1;
      end else begin
        s_edge_tvalid <= 1'b0;
      end
    end

    m_dense_tready <= dense_ready_pct >= 100 ? 1'b1 : random_below(100) < dense_ready_pct;
    m_vertex_tready <= vertex_ready_pct >= 100 ? 1'b1 : random_below(100) < vertex_ready_pct;
  end

  // s_edge_tready comes from registers only
  initial begin
    forever begin
      @(posedge clk);
      #(high_ns / 2.0);
      if (flip_enable && rst_n) begin
        logic ready_before;
        ready_before = s_edge_tready;
        flip_data = {random64(), random64()};
        flip_active = 1'b1;
        #(high_ns / 4.0);
        if (s_edge_tready !== ready_before) begin
          fail("s_edge_tready changed with s_edge_tvalid or s_edge_tdata inside a cycle");
        end
        flip_active = 1'b0;
        flip_data = '0;
      end
    end
  end

  // Register port checks, once per axil_clk cycle

  int axil_low_edges = 0;
  int unsigned address_writes = 0;
  int unsigned data_writes = 0;
  int unsigned write_responses = 0;
  int unsigned read_addresses = 0;
  int unsigned read_responses = 0;
  bit response_stalled = 1'b0;
  bit read_stalled = 1'b0;
  logic [1:0] response_held = '0;
  logic [33:0] read_held = '0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_low_edges++;
      if (axil_low_edges == 1) begin
        kick_limit_reg = KICK_LIMIT_RESET;
        base_id_reg = '0;
      end
      if (axil_low_edges >= 3) begin
        if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
          fail($sformatf("register port ready or valid high %0d cycles into its reset (aw %b w %b b %b ar %b r %b)",
                         axil_low_edges, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                         s_axil_rvalid));
        end
      end
      address_writes = 0;
      data_writes = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      response_stalled = 1'b0;
      read_stalled = 1'b0;
    end else begin
      if (axil_low_edges >= 3) begin
        if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
          fail("register port ready or valid high at the end of its reset");
        end
      end
      axil_low_edges = 0;

      if (response_stalled && !(s_axil_bvalid && s_axil_bresp == response_held)) begin
        fail("s_axil_bvalid or bresp changed before bready");
      end
      if (read_stalled && !(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == read_held)) begin
        fail("s_axil_rvalid, rresp or rdata changed before rready");
      end
      if (s_axil_bvalid && write_responses >= address_writes) begin
        fail("s_axil_bvalid without an accepted write address");
      end
      if (s_axil_bvalid && write_responses >= data_writes) begin
        fail("s_axil_bvalid without accepted write data");
      end
      if (s_axil_rvalid && read_responses >= read_addresses) begin
        fail("s_axil_rvalid without an accepted read address");
      end

      if (s_axil_awvalid && s_axil_awready) address_writes++;
      if (s_axil_wvalid && s_axil_wready) data_writes++;
      if (s_axil_bvalid && s_axil_bready) write_responses++;
      if (s_axil_arvalid && s_axil_arready) read_addresses++;
      if (s_axil_rvalid && s_axil_rready) read_responses++;

      response_stalled = s_axil_bvalid && !s_axil_bready;
      response_held = s_axil_bresp;
      read_stalled = s_axil_rvalid && !s_axil_rready;
      read_held = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Register port master

  int last_address_wait = 0;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output logic [1:0] response, output bit completed);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    int waited = 0;
    completed = 1'b0;
    response = 2'b11;
    #(drive_skew);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = order != ORDER_DATA_FIRST;
    s_axil_wvalid = order != ORDER_ADDRESS_FIRST;
    s_axil_bready = 1'b0;
    forever begin
      @(posedge axil_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      if (address_taken) last_address_wait = waited;
      if (axil_rst_n && s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        completed = 1'b1;
      end
      #(drive_skew);
      if (!axil_rst_n || completed || waited >= 200) begin
        if (axil_rst_n && !completed) fail($sformatf("register write to %h not answered", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      waited++;
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (order == ORDER_ADDRESS_FIRST && address_done && !data_done) s_axil_wvalid = 1'b1;
      if (order == ORDER_DATA_FIRST && data_done && !address_done) s_axil_awvalid = 1'b1;
      s_axil_bready = address_done && data_done && random_below(4) != 0;
    end
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed);
    bit address_done = 1'b0;
    bit address_taken;
    int waited = 0;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    #(drive_skew);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    forever begin
      @(posedge axil_clk);
      address_taken = s_axil_arvalid && s_axil_arready;
      if (address_taken) last_address_wait = waited;
      if (axil_rst_n && s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        completed = 1'b1;
      end
      #(drive_skew);
      if (!axil_rst_n || completed || waited >= 200) begin
        if (axil_rst_n && !completed) fail($sformatf("register read of %h not answered", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      waited++;
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      s_axil_rready = address_done && random_below(4) != 0;
    end
  endtask

  // write with the expected response, keeping the shadows
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = ORDER_TOGETHER);
    logic [1:0] response;
    logic [1:0] expected;
    bit completed;
    logic [7:0] offset = {address[7:2], 2'b00};
    expected = (offset == REG_KICK_LIMIT && strobe[0] && data[7:0] == 8'd0) ? RESP_SLVERR : RESP_OKAY;
    axil_write(address, data, strobe, order, response, completed);
    if (!completed) begin
      fail($sformatf("register write to %h dropped", address));
      return;
    end
    if (response !== expected) begin
      fail($sformatf("register write of %h to %h answered %0d, expected %0d", data, address, response, expected));
    end
    if (offset == REG_KICK_LIMIT && strobe[0] && data[7:0] != 8'd0) begin
      kick_limit_reg = {24'd0, data[7:0]};
    end
    if (offset == REG_BASE_ID) begin
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) base_id_reg[8*i +: 8] = data[8*i +: 8];
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axil_read(address, data, response, completed);
    if (!completed) begin
      fail($sformatf("register read of %h dropped", address));
    end else if (response !== RESP_OKAY) begin
      fail($sformatf("register read of %h answered %0d", address, response));
    end
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  // counters that are still moving may read any value between the two handshakes
  task automatic check_counter_live(input logic [7:0] address, input string name);
    int unsigned low;
    int unsigned high;
    int unsigned start_epoch = core_epoch;
    logic [31:0] value;
    case (address)
      REG_EDGES_IN: low = in_history[(cycle - 8) % 64];
      REG_EDGES_OUT: low = out_history[(cycle - 8) % 64];
      default: low = vertex_history[(cycle - 8) % 64];
    endcase
    reg_read(address, value);
    case (address)
      REG_EDGES_IN: high = bench_in + 1;
      REG_EDGES_OUT: high = bench_out + 1;
      default: high = bench_vertices + 1;
    endcase
    if (core_epoch != start_epoch || !rst_n || cycle < 70) begin
      return;
    end
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d while the bench counted %0d to %0d", name, value, low, high));
    end
  endtask

  task automatic poll_reg(input logic [7:0] address, input logic [31:0] expected, input string name,
                          input int limit = 4000);
    logic [31:0] value;
    longint start = cycle;
    forever begin
      reg_read(address, value);
      if (value === expected) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s (%h) reads %0d, expected %0d", name, address, value, expected));
        return;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  // sequencing tasks

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    #(drive_skew);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(drive_skew);
    rst_n = 1'b1;
  endtask

  task automatic axil_reset(input int length);
    #(drive_skew);
    axil_rst_n = 1'b0;
    repeat (length) @(posedge axil_clk);
    #(drive_skew);
    axil_rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!(rst_n && s_edge_tready)) begin
      @(posedge clk);
      if (++waited > limit) fatal("s_edge_tready never rose");
    end
  endtask

  task automatic wait_offered(input int limit);
    int waited = 0;
    while (offer_queue.size() != 0 || s_edge_tvalid) begin
      @(posedge clk);
      if (++waited > limit) begin
        fatal($sformatf("ingress stopped with %0d edges still to offer (%0d accepted)",
                        offer_queue.size() + s_edge_tvalid, edges_total));
      end
    end
  endtask

  task automatic wait_drain(input int limit);
    int waited = 0;
    wait_offered(limit);
    while (expect_dense.size() != 0 || expect_vertex.size() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fatal($sformatf("%0d dense and %0d vertex beats never came out", expect_dense.size(),
                        expect_vertex.size()));
      end
    end
    repeat (16) @(posedge clk);
  endtask

  // One register read serves every check, because each inlined read adds suspension points to
  // the test process and those set the bench's build time. Each value is taken at its read.
  task automatic check_counters();
    logic [31:0] status;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      logic [7:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      string name;
      case (i)
        0: begin address = REG_EDGES_IN; name = "EDGES_IN"; end
        1: begin address = REG_EDGES_OUT; name = "EDGES_OUT"; end
        2: begin address = REG_NEW_VERTICES; name = "NEW_VERTICES"; end
        3: begin address = REG_NEXT_ID; name = "NEXT_ID"; end
        default: begin address = REG_STATUS; name = "STATUS"; end
      endcase
      case (i)
        0: expected = bench_in;
        1: expected = bench_out;
        2: expected = bench_vertices;
        default: expected = next_id;
      endcase
      reg_read(address, value);
      if (i == 4) begin
        status = value;
      end else if (value !== expected) begin
        fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
      end
    end
    if (status[4] !== expect_wrapped) fail($sformatf("STATUS id_wrapped is %b, expected %b", status[4], expect_wrapped));
    if (status[3:0] !== expect_overflow_mask) begin
      fail($sformatf("STATUS overflow bits are %b, expected %b", status[3:0], expect_overflow_mask));
    end
    if (status[8] !== 1'b0) fail("STATUS says the core is in reset");
  endtask

  function automatic void phase_begin();
    phase_count = 0;
    phase_first = -1;
    phase_last = -1;
  endfunction

  function automatic real phase_rate();
    if (phase_first < 0) return 0.0;
    return 100.0 * real'(phase_count) / real'(phase_last - phase_first + 1);
  endfunction

  // Stimulus

  logic [63:0] known_keys [$];
  logic [127:0] last_offered = '0;

  // state of the overflow fill
  int fill_part;
  logic [63:0] fill_base;
  logic [63:0] fill_pool [$];
  int unsigned fill_kicks;
  int unsigned fill_stash;
  int unsigned fill_overflows;
  int fill_next;

  function automatic void offer(input logic [63:0] source, input logic [63:0] destination);
    offer_queue.push_back({destination, source});
    last_offered = {destination, source};
  endfunction

  // a key never offered before, in the given partition (any when negative)
  function automatic logic [63:0] fresh_key(input int part);
    logic [63:0] key;
    do begin
      key = random64();
    end while (part >= 0 && partition_of(key) != part);
    known_keys.push_back(key);
    return key;
  endfunction

  function automatic logic [63:0] known_key();
    return known_keys[random_below(known_keys.size())];
  endfunction

  function automatic logic [63:0] recent_key(input int window);
    int size = known_keys.size();
    int span = size < window ? size : window;
    return known_keys[size - 1 - random_below(span)];
  endfunction

  // Adjacency-ordered edges: a source is kept for several edges, its destinations are
  // mostly vertices seen before, with some self-loops and some new vertices.
  function automatic void graph_edges(input int count, input int new_source_pct, input int new_destination_pct,
                                      input int self_pct, input int max_new);
    int made = 0;
    int new_count = 0;
    logic [63:0] source;
    logic [63:0] destination;
    while (made < count) begin
      int degree = 1 + random_below(16);
      if (known_keys.size() == 0 || (new_count < max_new && random_below(100) < new_source_pct)) begin
        source = fresh_key(new_count % 4);
        new_count++;
      end else begin
        source = known_key();
      end
      for (int i = 0; i < degree && made < count; i++) begin
        int pick = random_below(100);
        if (pick < self_pct) begin
          destination = source;
        end else if (pick < self_pct + new_destination_pct && new_count < max_new) begin
          destination = fresh_key(new_count % 4);
          new_count++;
        end else if (pick < 50) begin
          destination = recent_key(64);
        end else begin
          destination = known_key();
        end
        offer(source, destination);
        made++;
      end
    end
  endfunction

  // random mix with in-flight repeats and key patterns that toggle many bits
  function automatic void random_edges(input int count);
    for (int i = 0; i < count; i++) begin
      logic [63:0] endpoint [2];
      for (int e = 0; e < 2; e++) begin
        int pick = random_below(100);
        if (known_keys.size() == 0 || pick < 25) endpoint[e] = fresh_key(-1);
        else if (pick < 55) endpoint[e] = recent_key(8);
        else if (pick < 90) endpoint[e] = known_key();
        else if (pick < 95) endpoint[e] = e == 1 ? endpoint[0] : recent_key(2);
        else endpoint[e] = random_below(2) != 0 ? 64'd0 : '1;
      end
      offer(endpoint[0], endpoint[1]);
    end
  endfunction

  // A base for colliding keys whose rows no key offered so far can hold, so the
  // colliding keys alone decide the chain lengths.
  function automatic logic [63:0] isolated_key(input int part);
    logic [63:0] key;
    logic [HASH_BITS-1:0] hash;
    logic [HASH_BITS-1:0] other;
    bit clash;
    do begin
      key = random64();
      hash = h3(key);
      clash = hash[1:0] != part[1:0];
      foreach (known_keys[i]) begin
        other = h3(known_keys[i]);
        if (!clash && other[1:0] == hash[1:0]) begin
          for (int w = 0; w < 4; w++) begin
            if (other[2 + 8 * w +: 8] == hash[2 + 8 * w +: 8]) clash = 1'b1;
          end
        end
      end
    end while (clash);
    known_keys.push_back(key);
    return key;
  endfunction

  // keys with equal hash fill all four ways of one bucket set, so a fifth one chains
  function automatic logic [63:0] colliding_key(input logic [63:0] base, input int index);
    return base ^ null_combination(index);
  endfunction

  task automatic initial_reset();
    fork
      begin
        repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
        #(drive_skew);
        axil_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(drive_skew);
        rst_n = 1'b1;
      end
    join
    wait_ready(40);
  endtask

  // Runs

  task automatic test_sustained();
    real fill_rate;
    real rate;
    longint cycles;
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;

    // fill to 1,500 of 4,096 rows, balanced over the partitions
    phase_begin();
    for (int i = 0; i < 750; i++) begin
      offer(fresh_key((2 * i) % 4), fresh_key((2 * i + 1) % 4));
    end
    wait_drain(20000);
    fill_rate = phase_rate();
    $display("sustained: fill of %0d edges accepted at %0.3f%% of cycles", phase_count, fill_rate);
    $display("FIGURE fill_edge_rate_pct %0.3f", fill_rate);

    // measured part, at most 400 more vertices
    phase_begin();
    $display("FIGURE sustained_start_ns %0.3f", $realtime);
    graph_edges(10000, 5, 3, 3, 400);
    wait_drain(40000);
    $display("FIGURE sustained_end_ns %0.3f", $realtime);
    rate = phase_rate();
    cycles = phase_last - phase_first + 1;
    $display("sustained: %0d edges in %0d cycles with %0d vertices in the tables", phase_count, cycles,
             bench_vertices);
    $display("FIGURE edge_rate_pct %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    check_counters();
  endtask

  // Power virus. The fill leaves 102 rows of each partition empty and lays out one ladder of
  // rows for each chain, so that every new key of the window kicks through its own ladder and
  // its last victim lands in the ladder's empty row. Chain j of a partition starts at way j % 4,
  // because the chain pointer steps once a chain and the fill makes no chain. A key in way 3
  // never has an empty row in another way, so a chain whose last victim would sit in way 3 gets
  // one kick more.
  localparam int VIRUS_KICKS = 7;
  localparam int VIRUS_CHAINS = 102;
  localparam int VIRUS_SPARE_KEYS = 80;
  localparam int VIRUS_OPEN_CYCLES = 200;
  localparam int VIRUS_WINDOW_CYCLES = 1500;
  localparam int VIRUS_SETTLE_CYCLES = 512;
  localparam logic [63:0] VIRUS_PATTERN [2] = '{64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA};

  bit virus_free [4][4][256];
  logic [63:0] virus_row [4][4][256];
  logic [63:0] virus_keys [4][$];
  bit virus_made [logic [63:0]];
  int unsigned virus_carried_bits = 0;
  int unsigned virus_carried_steps = 0;

  bit virus_window = 1'b0;
  int unsigned virus_ingress_idle = 0;
  int unsigned virus_egress_held = 0;
  int unsigned virus_register_idle = 0;
  int unsigned virus_writes = 0;
  int unsigned virus_reads = 0;

  function automatic int virus_chain_kicks(input int chain);
    return (chain + VIRUS_KICKS) % 4 == 0 ? VIRUS_KICKS + 1 : VIRUS_KICKS;
  endfunction

  // Edge i sends its source to partition i % 4 with pattern i % 2 and its destination to
  // partition (i + 2) % 4 with the other pattern, so key j of a partition is on edge
  // part % 2 + 2 j.
  function automatic bit virus_pattern(input int part, input int index);
    int edge_number = part % 2 + 2 * index;
    return edge_number % 4 == part ? 1'(edge_number % 2) : 1'((edge_number + 1) % 2);
  endfunction

  function automatic logic [7:0] virus_full_row(input int part, input int way);
    logic [7:0] bucket;
    do begin
      bucket = 8'(random_below(256));
    end while (virus_free[part][way][bucket]);
    return bucket;
  endfunction

  // A new key of the partition with the buckets marked fixed, and the others on rows that stay
  // full. With spread set, those are chosen way by way so that key and buckets differ from the
  // previous key in as many bits as they can. Returns {buckets, key}.
  function automatic logic [95:0] virus_key(input int part, input logic [3:0] fixed, input logic [3:0][7:0] given,
                                            input bit pattern, input logic [95:0] previous, input bit spread);
    logic [3:0][7:0] bucket;
    logic [63:0] key;
    int attempts = 0;
    do begin
      /* verilator unroll_disable */
      for (int w = 0; w < 4; w++) bucket[w] = fixed[w] ? given[w] : virus_full_row(part, w);
      key = key_with_hash({bucket, 2'(part)}, VIRUS_PATTERN[pattern]);
      if (spread && attempts == 0) begin
        /* verilator unroll_disable */
        for (int w = 0; w < 4; w++) begin
          int best = -1;
          logic [7:0] best_bucket = bucket[w];
          if (fixed[w]) continue;
          /* verilator unroll_disable */
          for (int value = 0; value < 256; value++) begin
            logic [3:0][7:0] trial = bucket;
            int distance;
            if (virus_free[part][w][value]) continue;
            trial[w] = 8'(value);
            distance = $countones({trial, key ^ bucket_flip[w][bucket[w] ^ 8'(value)]} ^ previous);
            if (distance > best) begin
              best = distance;
              best_bucket = 8'(value);
            end
          end
          key ^= bucket_flip[w][bucket[w] ^ best_bucket];
          bucket[w] = best_bucket;
        end
      end
      attempts++;
    end while (virus_made.exists(key));
    virus_made[key] = 1'b1;
    return {bucket, key};
  endfunction

  // Rows and keys of every partition: the ladders first, then their keys in the order the
  // engine carries them, then spare keys that are offered but never placed, then the rows
  // that are neither ladder nor empty.
  function automatic int virus_plan();
    int other_rows = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      logic [7:0] pool [4][$];
      logic [7:0] ladder [VIRUS_CHAINS][VIRUS_KICKS + 1];
      int free_way [VIRUS_CHAINS];
      logic [7:0] free_bucket [VIRUS_CHAINS];
      logic [95:0] previous;

      // rows of each way in random order
      /* verilator unroll_disable */
      for (int w = 0; w < 4; w++) begin
        logic [7:0] order [256];
        /* verilator unroll_disable */
        for (int b = 0; b < 256; b++) begin
          virus_free[p][w][b] = 1'b0;
          virus_row[p][w][b] = '0;
          order[b] = 8'(b);
        end
        /* verilator unroll_disable */
        for (int b = 255; b > 0; b--) begin
          int k = random_below(b + 1);
          logic [7:0] swap = order[b];
          order[b] = order[k];
          order[k] = swap;
        end
        /* verilator unroll_disable */
        for (int b = 0; b < 256; b++) pool[w].push_back(order[b]);
      end

      // ladder rows, and the empty row above the last victim's way with the most rows left
      /* verilator unroll_disable */
      for (int j = 0; j < VIRUS_CHAINS; j++) begin
        int kicks = virus_chain_kicks(j);
        int last_way = (j + kicks - 1) % 4;
        /* verilator unroll_disable */
        for (int i = 0; i < kicks; i++) ladder[j][i] = pool[(j + i) % 4].pop_front();
        free_way[j] = 3;
        /* verilator unroll_disable */
        for (int w = last_way + 1; w < 3; w++) begin
          if (pool[w].size() > pool[free_way[j]].size()) free_way[j] = w;
        end
        free_bucket[j] = pool[free_way[j]].pop_front();
        virus_free[p][free_way[j]][free_bucket[j]] = 1'b1;
      end

      // starting key on the ladder's first row, then each victim pointing to the next row
      previous = {32'd0, VIRUS_PATTERN[0]};
      /* verilator unroll_disable */
      for (int j = 0; j < VIRUS_CHAINS; j++) begin
        int kicks = virus_chain_kicks(j);
        bit pattern = virus_pattern(p, j);
        logic [3:0] fixed = '0;
        logic [3:0][7:0] given = '0;
        logic [95:0] made;
        virus_carried_steps += kicks + 1;
        fixed[j % 4] = 1'b1;
        given[j % 4] = ladder[j][0];
        made = virus_key(p, fixed, given, pattern, previous, 1'b1);
        virus_carried_bits += $countones(made[63:0] ^ previous[63:0]);
        previous = made;
        virus_keys[p].push_back(made[63:0]);
        /* verilator unroll_disable */
        for (int i = 0; i < kicks; i++) begin
          int way = (j + i) % 4;
          pattern = !pattern;
          fixed = '0;
          fixed[way] = 1'b1;
          given[way] = ladder[j][i];
          if (i < kicks - 1) begin
            fixed[(way + 1) % 4] = 1'b1;
            given[(way + 1) % 4] = ladder[j][i + 1];
          end else begin
            fixed[free_way[j]] = 1'b1;
            given[free_way[j]] = free_bucket[j];
          end
          made = virus_key(p, fixed, given, pattern, previous, 1'b1);
          virus_carried_bits += $countones(made[63:0] ^ previous[63:0]);
          previous = made;
          virus_row[p][way][ladder[j][i]] = made[63:0];
        end
      end

      /* verilator unroll_disable */
      for (int j = VIRUS_CHAINS; j < VIRUS_CHAINS + VIRUS_SPARE_KEYS; j++) begin
        logic [95:0] made = virus_key(p, 4'b0000, '0, virus_pattern(p, j), '0, 1'b0);
        virus_keys[p].push_back(made[63:0]);
      end

      /* verilator unroll_disable */
      for (int w = 0; w < 4; w++) begin
        other_rows += pool[w].size();
        /* verilator unroll_disable */
        while (pool[w].size() > 0) begin
          logic [3:0] fixed = '0;
          logic [3:0][7:0] given = '0;
          logic [95:0] made;
          fixed[w] = 1'b1;
          given[w] = pool[w].pop_front();
          made = virus_key(p, fixed, given, 1'(w % 2), '0, 1'b0);
          virus_row[p][w][given[w]] = made[63:0];
        end
      end
    end
    return other_rows / 4;
  endfunction

  // Every endpoint of the virus must send a lookup that misses. An endpoint already in the
  // dictionary would hit, and a destination equal to its source is answered by the hash stage.
  task automatic check_new_edge(input logic [127:0] beat);
    if (dictionary.exists(beat[63:0]) || dictionary.exists(beat[127:64]) || beat[63:0] == beat[127:64]) begin
      fail($sformatf("virus edge %h %h repeats a known key", beat[63:0], beat[127:64]));
    end
  endtask

  always @(posedge clk) begin
    if (virus_window) begin
      if (!s_edge_tvalid) virus_ingress_idle++;
      if (!m_dense_tready || !m_vertex_tready) virus_egress_held++;
    end
  end

  always @(posedge axil_clk) begin
    if (virus_window) begin
      if (!(s_axil_awvalid && s_axil_wvalid && s_axil_bready && s_axil_arvalid && s_axil_rready)) virus_register_idle++;
      if (s_axil_bvalid && s_axil_bready) virus_writes++;
      if (s_axil_rvalid && s_axil_rready) virus_reads++;
    end
  end

  // Register traffic of the virus. A write and a read are offered at all times and every
  // response is taken at once. The writes alternate BASE_ID between the two patterns, which
  // takes effect only at the next core reset, and the reads go round the counters.
  bit register_stream = 1'b0;
  int unsigned kick_reads [4];
  int unsigned kick_idle [4];
  logic [31:0] kick_first [4];
  logic [31:0] kick_last [4];

  function automatic logic [7:0] stream_address(input int unsigned count);
    case (count % 8)
      0, 2, 4, 6: return REG_KICKS + 8'(2 * (count % 8));
      1: return REG_EDGES_IN;
      3: return REG_EDGES_OUT;
      5: return REG_NEW_VERTICES;
      default: return REG_NEXT_ID;
    endcase
  endfunction

  // KICKS of each partition is read every 48 cycles, and each read in the window must show a kick
  task automatic stream_read_done(input logic [7:0] address, input logic [31:0] value);
    int part;
    if (!virus_window || address < REG_KICKS || address >= REG_KICKS + 8'd16) return;
    part = (int'(address) - int'(REG_KICKS)) / 4;
    if (kick_reads[part] > 0 && value == kick_last[part]) kick_idle[part]++;
    if (kick_reads[part] == 0) kick_first[part] = value;
    kick_last[part] = value;
    kick_reads[part]++;
  endtask

  task automatic stream_reads();
    int unsigned count = 0;
    logic [7:0] asked = '0;
    bit open = 1'b1;
    bit owed = 1'b0;
    #(drive_skew);
    s_axil_araddr = stream_address(count++);
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (open || owed) begin
      @(posedge axil_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp !== RESP_OKAY) fail($sformatf("virus: read of %h answered %0d", asked, s_axil_rresp));
        stream_read_done(asked, s_axil_rdata);
        owed = 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        asked = s_axil_araddr;
        open = 1'b0;
        owed = 1'b1;
      end
      #(drive_skew);
      if (!open) begin
        open = register_stream;
        s_axil_arvalid = register_stream;
        if (open) s_axil_araddr = stream_address(count++);
      end
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic stream_writes();
    logic [31:0] data = 32'hAAAA_AAAA;
    logic [31:0] taken = '0;
    bit address_open = 1'b1;
    bit data_open = 1'b1;
    bit presenting = 1'b1;
    int unsigned accepted = 0;
    int unsigned answered = 0;
    #(drive_skew);
    s_axil_awaddr = REG_BASE_ID;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (presenting || answered < accepted) begin
      @(posedge axil_clk);
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== RESP_OKAY) fail($sformatf("virus: BASE_ID write answered %0d", s_axil_bresp));
        base_id_reg = taken;
        answered++;
      end
      if (s_axil_awvalid && s_axil_awready) address_open = 1'b0;
      if (s_axil_wvalid && s_axil_wready) begin
        data_open = 1'b0;
        taken = s_axil_wdata;
      end
      #(drive_skew);
      if (!address_open) s_axil_awvalid = 1'b0;
      if (!data_open) s_axil_wvalid = 1'b0;
      if (presenting && !address_open && !data_open) begin
        accepted++;
        presenting = register_stream;
        if (presenting) begin
          data = ~data;
          s_axil_wdata = data;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
          address_open = 1'b1;
          data_open = 1'b1;
        end
      end
    end
    s_axil_bready = 1'b0;
  endtask

  // Sign-off takes the power of the window between the two FIGURE lines.
  task automatic test_virus();
    logic [63:0] fill [4][$];
    logic [31:0] value;
    int unsigned kicks_before [4];
    int unsigned fill_rows;
    int unsigned other_rows;
    int unsigned edges_before;
    int unsigned window_edges;
    int unsigned retired;
    bit clean = 1'b1;
    real start_ns;
    real end_ns;
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;

    // one above the longest chain, so that a chain longer than planned ends in the stash
    reg_write(REG_KICK_LIMIT, 32'(VIRUS_KICKS + 2));
    other_rows = virus_plan();

    // Fill way by way. The ways below a key's own are full by then, so no fill key chains.
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 4; p++) begin
        fill[p].delete();
        /* verilator unroll_disable */
        for (int b = 0; b < 256; b++) begin
          if (!virus_free[p][w][b]) fill[p].push_back(virus_row[p][w][b]);
        end
      end
      if (fill[0].size() != fill[1].size() || fill[0].size() != fill[2].size() || fill[0].size() != fill[3].size()) begin
        fatal($sformatf("virus: way %0d fills %0d %0d %0d %0d rows", w, fill[0].size(), fill[1].size(),
                        fill[2].size(), fill[3].size()));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < fill[0].size(); i++) begin
        offer(fill[0][i], fill[1][i]);
        offer(fill[2][i], fill[3][i]);
      end
    end
    wait_drain(40000);
    fill_rows = bench_vertices / 4;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_KICKS + 8'(4 * p), value);
      kicks_before[p] = value;
      if (value != 0) clean = 1'b0;
      reg_read(REG_STASH_LEVEL + 8'(4 * p), value);
      if (value != 0) clean = 1'b0;
    end
    $display("virus: %0d of 1024 rows a partition filled (%0.1f%%), %0d outside the ladders, kicks during the fill %0d %0d %0d %0d",
             fill_rows, 100.0 * real'(fill_rows) / 1024.0, other_rows, kicks_before[0], kicks_before[1],
             kicks_before[2], kicks_before[3]);
    $display("virus: consecutive carried keys differ in %0.1f of 64 bits", real'(virus_carried_bits) / real'(virus_carried_steps));
    if (!clean) fail("virus: the fill chained or used the stash");

    // every edge offered at once, so the ingress never waits for the bench
    expect_all_new = 1'b1;
    /* verilator unroll_disable */
    for (int i = 0; i < 2 * (VIRUS_CHAINS + VIRUS_SPARE_KEYS); i++) begin
      offer(virus_keys[i % 4][i / 2], virus_keys[(i + 2) % 4][i / 2]);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      kick_reads[p] = 0;
      kick_idle[p] = 0;
    end
    register_stream = 1'b1;
    fork
      stream_writes();
      stream_reads();
      begin
        wait_clk(VIRUS_OPEN_CYCLES);
        start_ns = $realtime;
        edges_before = edges_total;
        virus_window = 1'b1;
        $display("FIGURE virus_start_ns %0.3f", start_ns);
        wait_clk(VIRUS_WINDOW_CYCLES);
        end_ns = $realtime;
        window_edges = edges_total - edges_before;
        virus_window = 1'b0;
        $display("FIGURE virus_end_ns %0.3f", end_ns);
        register_stream = 1'b0;
      end
    join

    $display("virus: window of %0d cycles, %0d edges (%0.3f a cycle), kicks %0d %0d %0d %0d",
             longint'((end_ns - start_ns) / period_ns), window_edges, real'(window_edges) / real'(VIRUS_WINDOW_CYCLES),
             kick_last[0] - kick_first[0], kick_last[1] - kick_first[1], kick_last[2] - kick_first[2],
             kick_last[3] - kick_first[3]);
    $display("virus: %0d register writes and %0d reads in the window, cycles without ingress %0d, without egress ready %0d, register port cycles not busy %0d",
             virus_writes, virus_reads, virus_ingress_idle, virus_egress_held, virus_register_idle);
    if ((end_ns - start_ns) / period_ns >= 50000.0) fail("virus window is 50,000 cycles or longer");
    if (virus_ingress_idle != 0) fail($sformatf("virus: ingress not offered in %0d cycles of the window", virus_ingress_idle));
    if (virus_egress_held != 0) fail($sformatf("virus: egress not ready in %0d cycles of the window", virus_egress_held));
    if (virus_register_idle != 0) begin
      fail($sformatf("virus: register port not busy in %0d axil_clk cycles of the window", virus_register_idle));
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      if (kick_reads[p] < VIRUS_WINDOW_CYCLES / 64) begin
        fail($sformatf("virus: KICKS[%0d] read only %0d times in the window", p, kick_reads[p]));
      end
      if (kick_last[p] == kick_first[p]) fail($sformatf("partition %0d made no eviction in the window", p));
      if (kick_idle[p] != 0) begin
        fail($sformatf("virus: partition %0d made no kick between %0d of %0d pairs of KICKS[%0d] reads", p, kick_idle[p],
                       kick_reads[p] - 1, p));
      end
    end

    // Egress held stops retirement. Once the engines have placed what was written back, each
    // partition's kicks must be the sum of its chains so far.
    dense_ready_pct = 0;
    vertex_ready_pct = 0;
    wait_clk(VIRUS_SETTLE_CYCLES);
    reg_read(REG_NEXT_ID, value);
    retired = (value - epoch_base - 4 * fill_rows) / 2;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      int placed = (retired + 1 - p % 2) / 2;
      int unsigned expected = kicks_before[p];
      /* verilator unroll_disable */
      for (int j = 0; j < placed; j++) expected += virus_chain_kicks(j);
      reg_read(REG_KICKS + 8'(4 * p), value);
      $display("virus: partition %0d placed %0d keys of the window with %0d kicks, expected %0d", p, placed,
               value - kicks_before[p], expected - kicks_before[p]);
      if (placed > VIRUS_CHAINS) fail($sformatf("virus: partition %0d placed %0d keys, more than its %0d ladders", p,
                                                placed, VIRUS_CHAINS));
      if (value != expected) fail($sformatf("virus: KICKS[%0d] reads %0d, expected %0d", p, value, expected));
      reg_read(REG_STASH_LEVEL + 8'(4 * p), value);
      if (value != 0) fail($sformatf("virus: STASH_LEVEL[%0d] reads %0d", p, value));
      reg_read(REG_OVERFLOWS + 8'(4 * p), value);
      if (value != 0) fail($sformatf("partition %0d overflowed in the virus", p));
    end

    // A core reset drops the edges still in flight, whose keys have no ladder. It also loads
    // the last BASE_ID written, which check_counters reads back as NEXT_ID.
    expect_all_new = 1'b0;
    offer_queue.delete();
    core_reset(CORE_RESET_CYCLES);
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    wait_ready(40);
    wait_drain(4000);
    check_counters();
  endtask

  task automatic test_axil();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    logic [7:0] offset;

    // reset values and unmapped offsets
    check_reg(REG_VERSION, VERSION_VALUE, "VERSION");
    check_reg(REG_KICK_LIMIT, KICK_LIMIT_RESET, "KICK_LIMIT");
    check_reg(REG_BASE_ID, 32'd0, "BASE_ID");
    check_reg(REG_STATUS, 32'd0, "STATUS");
    for (offset = REG_EDGES_IN; offset < 8'h50; offset += 8'd4) begin
      check_reg(offset, 32'd0, "counter after reset");
    end
    for (int i = 0; i < 12; i++) begin
      offset = 8'h50 + 8'(random_below(176));
      check_reg(offset, 32'd0, "unmapped offset");
    end
    check_reg(8'hFC, 32'd0, "unmapped offset");
    check_reg(8'h03, VERSION_VALUE, "VERSION with low address bits set");
    check_reg(8'h06, KICK_LIMIT_RESET, "KICK_LIMIT with low address bits set");

    // byte strobes
    reg_write(REG_BASE_ID, 32'h1122_3344);
    check_reg(REG_BASE_ID, base_id_reg, "BASE_ID");
    reg_write(REG_BASE_ID, 32'hAABB_CCDD, 4'b0101);
    check_reg(REG_BASE_ID, 32'h11BB_33DD, "BASE_ID after a partial write");
    reg_write(REG_BASE_ID, 32'hEEFF_0099, 4'b1010, ORDER_ADDRESS_FIRST);
    check_reg(REG_BASE_ID, 32'hEEBB_00DD, "BASE_ID after a partial write");
    reg_write(REG_BASE_ID, 32'd0, 4'b0000, ORDER_DATA_FIRST);
    check_reg(REG_BASE_ID, 32'hEEBB_00DD, "BASE_ID after a write without strobes");
    reg_write(REG_KICK_LIMIT, 32'hFFFF_FF05);
    check_reg(REG_KICK_LIMIT, 32'd5, "KICK_LIMIT");
    axil_write(REG_KICK_LIMIT, 32'h0000_0077, 4'b1110, ORDER_TOGETHER, response, completed);
    check_reg(REG_KICK_LIMIT, 32'd5, "KICK_LIMIT after a write without byte 0");
    reg_write(REG_KICK_LIMIT, 32'd255, 4'b0001, ORDER_DATA_FIRST);
    check_reg(REG_KICK_LIMIT, 32'd255, "KICK_LIMIT");

    // zero is refused
    reg_write(REG_KICK_LIMIT, 32'd0);
    check_reg(REG_KICK_LIMIT, 32'd255, "KICK_LIMIT after writing zero");
    reg_write(REG_KICK_LIMIT, 32'h0000_0100, 4'b0011, ORDER_ADDRESS_FIRST);
    check_reg(REG_KICK_LIMIT, 32'd255, "KICK_LIMIT after writing zero");
    reg_write(REG_KICK_LIMIT, 32'd1, 4'hF, ORDER_DATA_FIRST);
    check_reg(REG_KICK_LIMIT, 32'd1, "KICK_LIMIT");

    // read-only and unmapped writes change nothing
    reg_write(REG_VERSION, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_EDGES_IN, 32'h1234);
    reg_write(REG_NEXT_ID, 32'h1234);
    reg_write(8'h80, 32'hFFFF_FFFF);
    check_reg(REG_VERSION, VERSION_VALUE, "VERSION after a write");
    check_reg(REG_STATUS, 32'd0, "STATUS after a write");
    check_reg(REG_EDGES_IN, 32'd0, "EDGES_IN after a write");
    check_reg(REG_NEXT_ID, 32'd0, "NEXT_ID after a write");
    check_reg(8'h80, 32'd0, "unmapped offset after a write");

    // every write order, with reads in progress at the same time
    for (int i = 0; i < 24; i++) begin
      logic [31:0] data = random64();
      logic [31:0] old_value = base_id_reg;
      logic [31:0] read_value;
      logic [1:0] read_response;
      bit read_completed;
      int order = i % 3;
      if (i < 12) begin
        reg_write(REG_BASE_ID, data, 4'hF, order);
        check_reg(REG_BASE_ID, data, "BASE_ID");
      end else begin
        fork
          reg_write(REG_BASE_ID, data, 4'hF, order);
          begin
            repeat (i % 4) @(posedge axil_clk);
            axil_read(i % 2 == 0 ? REG_BASE_ID : REG_VERSION, read_value, read_response, read_completed);
          end
        join
        if (!read_completed || read_response != RESP_OKAY) begin
          fail("read beside a write not answered OKAY");
        end else if (i % 2 == 0 && read_value !== old_value && read_value !== data) begin
          fail($sformatf("BASE_ID read beside a write gave %h, neither %h nor %h", read_value, old_value, data));
        end else if (i % 2 == 1 && read_value !== VERSION_VALUE) begin
          fail($sformatf("VERSION read beside a write gave %h", read_value));
        end
      end
    end

    // a base written while the core runs waits for the next core reset
    reg_write(REG_BASE_ID, 32'h0000_0000);
    reg_write(REG_KICK_LIMIT, 32'd8);
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    offer_gap_pct = 10;
    dense_ready_pct = 80;
    vertex_ready_pct = 80;
    graph_edges(600, 20, 30, 5, 1000);
    reg_write(REG_BASE_ID, 32'h0001_0000);
    for (int i = 0; i < 40; i++) begin
      case (i % 3)
        0: check_counter_live(REG_EDGES_IN, "EDGES_IN");
        1: check_counter_live(REG_EDGES_OUT, "EDGES_OUT");
        default: check_counter_live(REG_NEW_VERTICES, "NEW_VERTICES");
      endcase
    end
    wait_drain(20000);
    check_counters();

    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    check_reg(REG_NEXT_ID, 32'h0001_0000, "NEXT_ID after a core reset");
    check_reg(REG_EDGES_IN, 32'd0, "EDGES_IN after a core reset");
    graph_edges(300, 20, 30, 5, 1000);
    wait_drain(20000);
    check_counters();
  endtask

  // Lookups pile up behind held egress, then a minimum core reset; the beat that waits at the
  // port is offered in the first cycle after it.
  task automatic test_reset_core();
    logic [31:0] value;
    reg_write(REG_BASE_ID, 32'hFFFF_FFF8);
    offer_gap_pct = 0;
    for (int i = 0; i < 600; i++) begin
      offer(fresh_key(-1), random_below(100) < 70 ? fresh_key(-1) : known_key());
    end
    wait_clk(40);
    dense_ready_pct = 0;
    vertex_ready_pct = 0;
    wait_clk(400);
    if (offer_queue.size() == 0) fail("ingress never stopped behind held egress");
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    $display("reset_core: core reset with %0d edges accepted and %0d dense beats held", edges_total,
             expect_dense.size());
    core_reset(CORE_RESET_CYCLES);
    wait_drain(20000);
    check_counters();
    if (!expect_wrapped) fail("dense ID counter did not pass zero");

    // reset of mid length with random stalls, reading STATUS inside it
    reg_write(REG_BASE_ID, 32'h0000_0100);
    offer_gap_pct = 20;
    dense_ready_pct = 60;
    vertex_ready_pct = 60;
    random_edges(800);
    wait_clk(300);
    fork
      core_reset(40);
      begin
        wait_clk(8);
        reg_read(REG_STATUS, value);
        if (value[8] !== 1'b1) fail($sformatf("STATUS %h during a core reset, core-in-reset bit clear", value));
        reg_read(REG_KICK_LIMIT, value);
        if (value !== KICK_LIMIT_RESET) fail("KICK_LIMIT changed during a core reset");
      end
    join
    wait_clk(200);
    core_reset(CORE_RESET_CYCLES);
    wait_drain(20000);
    check_counters();
  endtask

  task automatic test_reset_axil();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    logic [63:0] base;
    logic [63:0] pool [$];

    offer_gap_pct = 15;
    dense_ready_pct = 70;
    vertex_ready_pct = 70;
    random_edges(2500);

    for (int d = 0; d < 16; d++) begin
      reg_write(REG_KICK_LIMIT, 32'd20 + d);
      reg_write(REG_BASE_ID, 32'h5000 + d);
      fork
        begin
          if (d < 8) begin
            axil_write(d % 2 == 0 ? REG_BASE_ID : REG_KICK_LIMIT, 32'h7000 + d, 4'hF, d % 3, response, completed);
          end else begin
            axil_read(REG_VERSION, value, response, completed);
            if (completed && value !== VERSION_VALUE) fail($sformatf("VERSION read %h", value));
          end
        end
        begin
          repeat (d % 8) @(posedge axil_clk);
          axil_reset(AXIL_RESET_CYCLES);
        end
      join
      axil_read(d % 2 == 0 ? REG_KICK_LIMIT : REG_BASE_ID, value, response, completed);
      if (!completed) begin
        fail("first access after a register port reset dropped");
      end else begin
        if (last_address_wait > 4) begin
          fail($sformatf("first access after a register port reset accepted after %0d cycles", last_address_wait));
        end
        if (value !== (d % 2 == 0 ? KICK_LIMIT_RESET : 32'd0)) begin
          fail($sformatf("%s reads %h after a register port reset", d % 2 == 0 ? "KICK_LIMIT" : "BASE_ID", value));
        end
      end
      check_reg(d % 2 == 0 ? REG_BASE_ID : REG_KICK_LIMIT, d % 2 == 0 ? 32'd0 : KICK_LIMIT_RESET,
                "setting after a register port reset");
      check_counter_live(REG_EDGES_IN, "EDGES_IN");
      wait_clk(20 + random_below(40));
    end
    wait_drain(40000);
    check_counters();

    // a chain after the reset uses the reset kick limit
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    known_keys.delete();
    reg_write(REG_KICK_LIMIT, 32'd3);
    axil_reset(AXIL_RESET_CYCLES);
    base = isolated_key(3);
    for (int i = 0; i < 4; i++) pool.push_back(fresh_key(0));
    for (int i = 0; i < 5; i++) begin
      offer(colliding_key(base, i), pool[i % 4]);
      wait_drain(4000);
    end
    poll_reg(REG_KICKS + 8'd12, 32'd8, "KICKS[3]");
    check_counters();
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    for (int round = 0; round < 6; round++) begin
      int variant = round % 3 == 0 ? random_below(4) : round % 4;
      offer_gap_pct = random_below(30);
      dense_ready_pct = 40 + random_below(61);
      vertex_ready_pct = 40 + random_below(61);
      random_edges(400 + random_below(400));
      reg_write(REG_KICK_LIMIT, 32'd1 + random_below(255));
      reg_write(REG_BASE_ID, variant == 3 ? 32'd0 : random64());
      wait_clk(50 + random_below(400));
      @(posedge axil_clk);
      $display("reset_both: round %0d, variant %0d, %0d edges accepted", round, variant, edges_total);
      case (variant)
        0: fork
            core_reset(CORE_RESET_CYCLES);
            axil_reset(AXIL_RESET_CYCLES);
          join
        1: fork
            core_reset(CORE_RESET_CYCLES);
            begin
              repeat (random_below(3)) @(posedge axil_clk);
              axil_reset(AXIL_RESET_CYCLES);
            end
          join
        2: fork
            axil_reset(AXIL_RESET_CYCLES);
            begin
              wait_clk(1 + random_below(6));
              core_reset(CORE_RESET_CYCLES);
            end
          join
        default: fork
            core_reset(CORE_RESET_CYCLES);
            begin
              repeat (6) @(posedge axil_clk);
              axil_reset(AXIL_RESET_CYCLES);
            end
          join
      endcase
      wait_ready(40);
      check_reg(REG_KICK_LIMIT, KICK_LIMIT_RESET, "KICK_LIMIT after both resets");
      check_reg(REG_BASE_ID, 32'd0, "BASE_ID after both resets");
      wait_drain(20000);
      check_counters();
      if (epoch_base !== 32'd0) fail("dictionary did not restart from zero");
    end
  endtask

  // pending tables fill while egress is held
  task automatic test_pending();
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    random_edges(20);
    wait_clk(10);
    dense_ready_pct = 0;
    vertex_ready_pct = 0;
    for (int i = 0; i < 500; i++) begin
      int pick = random_below(100);
      if (pick < 70) offer(fresh_key(-1), fresh_key(-1));
      else if (pick < 85) offer(recent_key(6), fresh_key(-1));
      else if (pick < 95) offer(fresh_key(-1), recent_key(12));
      else begin
        logic [63:0] key = fresh_key(-1);
        offer(key, key);
      end
    end
    wait_clk(800);
    $display("pending: %0d edges accepted while egress was held", edges_total);
    if (offer_queue.size() == 0) fail("ingress never stopped behind held egress");
    dense_ready_pct = 100;
    wait_clk(100);
    vertex_ready_pct = 100;
    wait_drain(20000);
    offer_gap_pct = 10;
    dense_ready_pct = 50;
    vertex_ready_pct = 50;
    random_edges(600);
    wait_drain(20000);
    check_counters();
    hit_after_writeback();
  endtask

  // chains of 8 and 16 kicks in partition 2 while the others carry traffic
  task automatic test_chains();
    localparam int PART = 2;
    logic [63:0] base;
    logic [63:0] pool [$];
    logic [63:0] local_pool [$];
    longint chain_cycle;
    int unsigned accepted_before;
    int unsigned during;
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;

    for (int i = 0; i < 48; i++) pool.push_back(fresh_key(i % 4 == PART ? 3 : i % 4));
    for (int i = 0; i < 8; i++) local_pool.push_back(fresh_key(PART));
    for (int i = 0; i < 24; i++) offer(pool[2 * i], pool[2 * i + 1]);
    for (int i = 0; i < 4; i++) offer(local_pool[2 * i], local_pool[2 * i + 1]);
    base = isolated_key(PART);
    for (int i = 0; i < 4; i++) offer(colliding_key(base, i), pool[i]);
    wait_drain(4000);
    check_reg(REG_KICKS + 8'(4 * PART), 32'd0, "KICKS before the chains");

    // eight kicks, other partitions keep flowing
    watch_key = colliding_key(base, 4);
    watch_cycle = -1;
    offer(watch_key, pool[4]);
    for (int i = 0; i < 400; i++) begin
      offer(pool[random_below(24) * 2], pool[random_below(24) * 2 + 1]);
    end
    while (watch_cycle < 0) @(posedge clk);
    accepted_before = edges_total;
    wait_clk(48);
    during = edges_total - accepted_before;
    $display("chains: %0d of 48 edges accepted while partition %0d chained", during, PART);
    if (during < 44) fail($sformatf("only %0d edges in 48 cycles during an 8-kick chain in another partition", during));
    wait_drain(8000);
    poll_reg(REG_KICKS + 8'(4 * PART), 32'd8, "KICKS after an 8-kick chain");
    check_reg(REG_STASH_LEVEL + 8'(4 * PART), 32'd1, "STASH_LEVEL after an 8-kick chain");

    // sixteen kicks, with edges that need the chaining partition
    reg_write(REG_KICK_LIMIT, 32'd16);
    offer(colliding_key(base, 5), pool[5]);
    for (int i = 0; i < 300; i++) begin
      if (i % 5 == 0) offer(local_pool[random_below(8)], pool[random_below(48)]);
      else offer(pool[random_below(48)], pool[random_below(48)]);
    end
    wait_drain(8000);
    poll_reg(REG_KICKS + 8'(4 * PART), 32'd24, "KICKS after a 16-kick chain");
    check_reg(REG_STASH_LEVEL + 8'(4 * PART), 32'd2, "STASH_LEVEL after a 16-kick chain");
    for (int p = 0; p < 4; p++) begin
      if (p != PART) check_reg(REG_KICKS + 8'(4 * p), 32'd0, "KICKS of a partition without chains");
    end

    // every key keeps its ID
    for (int i = 0; i < 6; i++) begin
      offer(colliding_key(base, i), colliding_key(base, (i + 3) % 6));
    end
    for (int i = 0; i < 8; i++) offer(local_pool[i], pool[i]);
    wait_drain(8000);
    check_counters();

    test_placement();
  endtask

  // a key of the given partition with the given bucket in each way
  function automatic logic [63:0] key_at(input int part, input logic [7:0] b0, input logic [7:0] b1,
                                         input logic [7:0] b2, input logic [7:0] b3);
    logic [HASH_BITS-1:0] target;
    target = {b3, b2, b1, b0, 2'(part)};
    return key_with_hash(target, random64());
  endfunction

  // Rows picked by hash after a core reset. In partition 1 the first chain kicks way 0 and the
  // second way 1, and each victim moves on to an empty row of way 3, so the buckets stored in
  // its row decide where it lands. A row of way 3 at bucket 234 is set before those moves and
  // looked up after them. Partition 0 then fills nine stash entries.
  task automatic test_placement();
    localparam int PART = 1;
    logic [63:0] placed [$];
    logic [63:0] base;

    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    wait_drain(4000);
    reg_write(REG_KICK_LIMIT, 32'd8);

    // first chain: the way 0 victim goes to way 3 row 0x30, after row 234 of way 3 was set
    placed.push_back(key_at(PART, 8'h21, 8'h42, 8'h63, 8'h30));
    placed.push_back(key_at(PART, 8'h21, 8'h42, 8'h70, 8'h71));
    placed.push_back(key_at(PART, 8'h21, 8'h42, 8'h63, 8'h72));
    placed.push_back(key_at(PART, 8'h21, 8'h42, 8'h63, 8'd234));
    placed.push_back(key_at(PART, 8'h21, 8'h42, 8'h63, 8'd234));

    // second chain: the way 1 victim has bucket 0x15 in way 3, with bit 6 clear
    placed.push_back(key_at(PART, 8'h05, 8'h50, 8'h51, 8'h52));
    placed.push_back(key_at(PART, 8'h05, 8'h06, 8'h07, 8'h15));
    placed.push_back(key_at(PART, 8'h05, 8'h06, 8'h07, 8'h53));
    placed.push_back(key_at(PART, 8'h05, 8'h06, 8'h07, 8'h08));
    placed.push_back(key_at(PART, 8'h05, 8'h06, 8'h07, 8'h08));

    foreach (placed[i]) begin
      offer(placed[i], placed[i]);
      wait_drain(4000);
    end
    poll_reg(REG_KICKS + 8'(4 * PART), 32'd2, "KICKS after two one-kick chains");
    check_reg(REG_STASH_LEVEL + 8'(4 * PART), 32'd0, "STASH_LEVEL after two one-kick chains");
    foreach (placed[i]) offer(placed[i], placed[(i + 3) % placed.size()]);
    foreach (placed[i]) offer(placed[(i + 7) % placed.size()], placed[i]);
    wait_drain(4000);
    check_counters();

    // nine chains of eight kicks in partition 0, each ending in the stash
    base = isolated_key(0);
    for (int i = 0; i < 13; i++) begin
      offer(colliding_key(base, i), colliding_key(base, i));
      wait_drain(4000);
    end
    poll_reg(REG_KICKS, 32'd72, "KICKS[0] after nine chains");
    check_reg(REG_STASH_LEVEL, 32'd9, "STASH_LEVEL[0] after nine chains");
    for (int i = 0; i < 13; i++) offer(colliding_key(base, i), placed[i % placed.size()]);
    for (int i = 0; i < 13; i++) offer(placed[i % placed.size()], colliding_key(base, 12 - i));
    wait_drain(4000);
    check_counters();
  endtask

  // Base ID written during a core reset, kick limit kept through a core reset, limit lowered
  // in mid-chain, then stash overflow at the smallest limit.
  task automatic test_overflow();
    localparam int PART = 1;
    logic [63:0] base;
    logic [63:0] pool [$];
    logic [31:0] value;
    int unsigned blocked_edge;
    logic [63:0] pair [6];
    logic [63:0] new_source;
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;

    reg_write(REG_KICK_LIMIT, 32'd3);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_clk(2);
        reg_write(REG_BASE_ID, 32'h0000_4000);
      end
    join
    wait_ready(40);
    check_reg(REG_KICK_LIMIT, 32'd3, "KICK_LIMIT after a core reset");
    check_reg(REG_NEXT_ID, 32'h0000_4000, "NEXT_ID after a base written in reset");

    for (int i = 0; i < 16; i++) pool.push_back(fresh_key(i % 4 == PART ? 0 : i % 4));
    for (int i = 0; i < 8; i++) offer(pool[2 * i], pool[2 * i + 1]);
    base = isolated_key(PART);
    for (int i = 0; i < 5; i++) offer(colliding_key(base, i), pool[i]);
    wait_drain(4000);
    poll_reg(REG_KICKS + 8'(4 * PART), 32'd3, "KICKS with the limit kept through a core reset");
    check_reg(REG_STASH_LEVEL + 8'(4 * PART), 32'd1, "STASH_LEVEL");

    // lower the limit while a long chain runs; it applies from the next chain
    reg_write(REG_KICK_LIMIT, 32'd120);
    offer(colliding_key(base, 5), pool[5]);
    do begin
      reg_read(REG_KICKS + 8'(4 * PART), value);
    end while (value < 3 + 4);
    reg_write(REG_KICK_LIMIT, 32'd2);
    reg_read(REG_KICKS + 8'(4 * PART), value);
    if (value >= 3 + 120) $display("overflow: the chain ended before the limit was lowered");
    wait_drain(4000);
    poll_reg(REG_KICKS + 8'(4 * PART), 32'd123, "KICKS after lowering the limit in mid-chain");
    offer(colliding_key(base, 6), pool[6]);
    wait_drain(4000);
    poll_reg(REG_KICKS + 8'(4 * PART), 32'd125, "KICKS of the chain after the lowered limit");
    check_reg(REG_STASH_LEVEL + 8'(4 * PART), 32'd3, "STASH_LEVEL");

    // smallest limit: the stash fills first, then carried entries stay as overflow
    reg_write(REG_KICK_LIMIT, 32'd1);
    fill_part = PART;
    fill_base = base;
    fill_pool = pool;
    fill_kicks = 125;
    fill_stash = 3;
    fill_overflows = 0;
    fill_next = 7;
    fill_overflow(3);
    lookup_every_key();

    // With entries 0 to 11 held, two new keys of one edge are admitted back to back and
    // must take two different entries.
    fill_overflow(12);
    for (int i = 0; i < 3; i++) begin
      pair[2 * i] = fresh_key(PART);
      pair[2 * i + 1] = fresh_key(PART);
      offer(pair[2 * i], pair[2 * i + 1]);
    end
    wait_drain(8000);
    for (int i = 0; i < 6; i++) offer(pair[5 - i], pool[i]);
    wait_drain(8000);
    check_counters();

    fill_overflow(14);
    lookup_every_key();

    // With 15 entries held the one left goes to the new source, and the known destination
    // of the same edge then waits for an entry that is never freed. Every held key has the
    // same four buckets as the rows and the stash, so no retry of an overflow entry can
    // place one.
    fill_overflow(15);
    blocked_edge = edges_total;
    new_source = fresh_key(PART);
    offer(new_source, colliding_key(base, 0));
    for (int i = 0; i < 300; i++) offer(pool[i % 16], pool[(i + 5) % 16]);
    wait_clk(3000);
    if (offer_queue.size() == 0) fail("ingress kept taking edges behind an edge that cannot be admitted");
    if (expect_dense.size() == 0 || expect_dense_edge[0] != blocked_edge) begin
      fail("edges before the one that cannot be admitted did not all come out");
    end
    if (expect_vertex.size() != 1 || expect_vertex[0][63:0] !== new_source) begin
      fail($sformatf("%0d vertex records still owed, expected only that of the blocked source", expect_vertex.size()));
    end
    $display("overflow: ingress stopped after %0d edges behind a partition with one free entry",
             edges_total - blocked_edge);
    check_reg(REG_OVERFLOWS + 8'(4 * PART), 32'd15, "OVERFLOWS with 15 pending entries held");

    // a core reset is the way out
    core_reset(CORE_RESET_CYCLES);
    wait_drain(20000);
    check_counters();

    // the same fill in partition 3 until every pending entry holds an overflow
    pool.delete();
    for (int i = 0; i < 16; i++) pool.push_back(fresh_key(i % 4 == 3 ? 0 : i % 4));
    for (int i = 0; i < 8; i++) offer(pool[2 * i], pool[2 * i + 1]);
    base = isolated_key(3);
    for (int i = 0; i < 4; i++) begin
      offer(colliding_key(base, i), pool[i]);
      wait_drain(4000);
    end
    fill_part = 3;
    fill_base = base;
    fill_pool = pool;
    fill_kicks = 0;
    fill_stash = 0;
    fill_overflows = 0;
    fill_next = 4;
    fill_overflow(11);
    lookup_every_key();
    fill_overflow(PENDING_ENTRIES);

    // With every pending entry held by an overflow that no retry can place, the partition
    // admits no lookup, so the ingress stops at the first edge that needs it and nothing
    // after that edge comes out.
    blocked_edge = edges_total;
    offer(colliding_key(base, 0), pool[0]);
    for (int i = 0; i < 300; i++) offer(pool[i % 16], pool[(i + 5) % 16]);
    wait_clk(3000);
    if (offer_queue.size() == 0) fail("ingress kept taking edges behind a partition that refuses lookups");
    if (expect_dense.size() == 0 || expect_dense_edge[0] != blocked_edge) begin
      fail("edges before the one that needs the refusing partition did not all come out");
    end
    $display("overflow: ingress stopped after %0d edges behind the refusing partition", edges_total - blocked_edge);
    check_reg(REG_OVERFLOWS + 8'd12, PENDING_ENTRIES, "OVERFLOWS with every pending entry held");

    core_reset(CORE_RESET_CYCLES);
    wait_drain(20000);
    check_counters();

    // a lookup that no retry can place
    test_unplaceable(8);
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    test_unplaceable(255);
  endtask

  // Overflow fill at kick limit 1. Each colliding key of fill_base makes one kick, and the
  // victim goes to the stash until it is full and then stays in the pending table.
  task automatic fill_overflow(input int unsigned target);
    logic [31:0] value;

    // A lookup that waited for a pending entry since the last fill has had overflow entries
    // retried, one kick each, so the count restarts from the register.
    reg_read(REG_KICKS + 8'(4 * fill_part), value);
    if (value < fill_kicks) fail($sformatf("KICKS reads %0d before a fill, expected at least %0d", value, fill_kicks));
    if (value > fill_kicks) $display("overflow: retries made %0d kicks since the last fill", value - fill_kicks);
    fill_kicks = value;

    while (fill_overflows < target && fill_next < 4 + 16 + PENDING_ENTRIES + 4) begin
      offer(colliding_key(fill_base, fill_next), fill_pool[fill_next % 16]);
      fill_next++;
      wait_drain(4000);
      fill_kicks++;
      poll_reg(REG_KICKS + 8'(4 * fill_part), fill_kicks, "KICKS at limit 1");
      reg_read(REG_STASH_LEVEL + 8'(4 * fill_part), value);
      if (value == fill_stash + 1) begin
        fill_stash++;
        check_reg(REG_OVERFLOWS + 8'(4 * fill_part), fill_overflows, "OVERFLOWS while the stash fills");
      end else if (value == fill_stash) begin
        fill_overflows++;
        expect_overflow_mask[fill_part] = 1'b1;
        check_reg(REG_OVERFLOWS + 8'(4 * fill_part), fill_overflows, "OVERFLOWS with the stash full");
      end else begin
        fail($sformatf("STASH_LEVEL reads %0d after %0d entries", value, fill_stash));
        fill_stash = value;
      end
    end
    $display("overflow: partition %0d, stash of %0d entries, %0d overflows after %0d colliding keys", fill_part,
             fill_stash, fill_overflows, fill_next);
    if (fill_overflows < target) fatal($sformatf("only %0d carried entries overflowed", fill_overflows));
    reg_read(REG_STATUS, value);
    if (value[3:0] !== expect_overflow_mask) begin
      fail($sformatf("STATUS %h, expected overflow bits %b", value, expect_overflow_mask));
    end
  endtask

  // every key keeps its ID, and the partition still takes new keys
  task automatic lookup_every_key();
    for (int i = 0; i < fill_next; i++) offer(colliding_key(fill_base, i), fill_pool[(i + 7) % 16]);
    for (int i = 0; i < fill_next; i++) offer(fill_pool[i % 16], colliding_key(fill_base, fill_next - 1 - i));
    for (int i = 0; i < 6; i++) offer(fresh_key(fill_part), fill_pool[i]);
    wait_drain(8000);
    check_counters();
  endtask

  task automatic test_random();
    bit traffic_done = 1'b0;
    logic [63:0] group [2];
    logic [31:0] value;
    group[0] = fresh_key(random_below(4));
    group[1] = fresh_key(random_below(4));
    fork
      // traffic in bursts, with a few colliding keys to start chains
      begin
        for (int burst = 0; burst < 20; burst++) begin
          random_edges(200 + random_below(200));
          if (burst < 6) offer(colliding_key(group[burst % 2], burst / 2), colliding_key(group[1 - burst % 2], 5 - burst / 2));
          while (offer_queue.size() > 50) @(posedge clk);
        end
        wait_offered(20000);
        traffic_done = 1'b1;
      end
      // egress stalls
      begin
        while (!traffic_done) begin
          int pick = random_below(10);
          dense_ready_pct = pick < 3 ? 100 : pick < 5 ? 0 : 20 + random_below(80);
          vertex_ready_pct = pick < 2 ? 0 : pick < 6 ? 100 : 20 + random_below(80);
          offer_gap_pct = random_below(2) != 0 ? 0 : random_below(60);
          wait_clk(50 + random_below(300));
        end
        dense_ready_pct = 100;
        vertex_ready_pct = 100;
      end
      // register traffic
      begin
        while (!traffic_done) begin
          int pick = random_below(10);
          case (pick)
            0: check_counter_live(REG_EDGES_IN, "EDGES_IN");
            1: check_counter_live(REG_EDGES_OUT, "EDGES_OUT");
            2: check_counter_live(REG_NEW_VERTICES, "NEW_VERTICES");
            3: check_reg(REG_VERSION, VERSION_VALUE, "VERSION");
            4: check_reg(REG_KICK_LIMIT, kick_limit_reg, "KICK_LIMIT");
            5: check_reg(REG_BASE_ID, base_id_reg, "BASE_ID");
            6: reg_write(REG_KICK_LIMIT, random_below(8) == 0 ? 32'd0 : 32'd4 + random_below(60), 4'hF, random_below(3));
            7: reg_write(REG_BASE_ID, random64(), 4'(random_below(16)), random_below(3));
            8: reg_read(REG_STASH_LEVEL + 8'(4 * random_below(4)), value);
            default: begin
              reg_read(8'(random_below(256)), value);
            end
          endcase
          repeat (random_below(20)) @(posedge axil_clk);
        end
      end
    join
    wait_drain(20000);
    check_counters();
  endtask

  // Retirement bound. While it is set, no edge may wait longer than this at the ingress, or
  // between its acceptance and its dense beat.
  int retire_bound = 0;
  string retire_context = "";
  longint retire_largest = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_skew);
      if (retire_bound > 0 && rst_n && core_low_edges == 0) begin
        if (expect_dense_cycle.size() != 0 && cycle - expect_dense_cycle[0] > retire_largest) begin
          retire_largest = cycle - expect_dense_cycle[0];
        end
        if (expect_dense_cycle.size() != 0 && cycle - expect_dense_cycle[0] > retire_bound) begin
          fatal($sformatf("cycle %0d: edge %0d, accepted in cycle %0d, has not retired after %0d cycles (%s)", cycle,
                          expect_dense_edge[0], expect_dense_cycle[0], retire_bound, retire_context));
        end
        if (s_edge_tvalid && cycle - offer_cycle > retire_bound) begin
          fatal($sformatf("cycle %0d: edge %0d, offered in cycle %0d, not accepted after %0d cycles (%s)", cycle,
                          edges_total, offer_cycle, retire_bound, retire_context));
        end
      end
    end
  end

  task automatic read_partition(input int part, output int unsigned kicks, output int unsigned stash,
                                output int unsigned overflows);
    logic [31:0] value [3];
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      logic [7:0] base = i == 0 ? REG_KICKS : i == 1 ? REG_STASH_LEVEL : REG_OVERFLOWS;
      reg_read(base + 8'(4 * part), value[i]);
    end
    kicks = value[0];
    stash = value[1];
    overflows = value[2];
  endtask

  // state of the retry run
  int retry_part = 2;
  localparam int STASH_SIZE = 16;
  logic [63:0] retry_stored [$];
  logic [63:0] retry_other [$];
  bit retry_seen [logic [63:0]];
  int retry_bad_way [$];
  logic [63:0] retry_base;
  int unsigned retry_new_rows = 0;
  int unsigned retry_overflows = 0;

  function automatic void retry_offer(input logic [63:0] source, input logic [63:0] destination);
    offer(source, destination);
    retry_seen[source] = 1'b1;
    retry_seen[destination] = 1'b1;
  endfunction

  function automatic logic [63:0] other_key();
    return retry_other[random_below(retry_other.size())];
  endfunction

  function automatic logic [63:0] stored_key();
    return retry_stored[random_below(retry_stored.size())];
  endfunction

  // A new key of the partition under test gets a way 0 row of its own, so it never chains.
  function automatic logic [63:0] retry_new_key();
    logic [63:0] key;
    if (retry_new_rows >= 128) begin
      $display("BENCH FAIL at %0.3f ns: no way 0 row left for a new key", $realtime);
      $finish;
    end
    key = key_at(retry_part, 8'(128 + retry_new_rows), 8'(128 + random_below(128)), 8'(128 + random_below(128)),
                 8'(128 + random_below(128)));
    retry_new_rows++;
    retry_stored.push_back(key);
    return key;
  endfunction

  // Kicks of the first retry after a reset, which takes entry 0 or the lowest overflow entry.
  // Its first kick goes to the way after the way that the cluster's own chain kicked. There it
  // meets Ai, which has an empty row of its own unless the way is 3, so one kick places it.
  // After a kick into way 3 the next retry takes another entry, and its count depends on the
  // other clusters, so the steps are built to avoid that case.
  function automatic int retry_kicks(input int bad_way);
    if ((bad_way + 1) % 4 == 3) begin
      $display("BENCH FAIL at %0.3f ns: first retry would kick way 3, the step was built wrongly", $realtime);
      errors++;
    end
    return 1;
  endfunction

  task automatic expect_partition(input int unsigned kicks, input int unsigned stash, input int unsigned overflows,
                                  input string when);
    int unsigned kicks_read;
    int unsigned stash_read;
    int unsigned overflows_read;
    poll_reg(REG_KICKS + 8'(4 * retry_part), kicks, $sformatf("KICKS[%0d] %s", retry_part, when));
    read_partition(retry_part, kicks_read, stash_read, overflows_read);
    if (stash_read != stash) begin
      fail($sformatf("STASH_LEVEL[%0d] reads %0d %s, expected %0d", retry_part, stash_read, when, stash));
    end
    if (overflows_read != overflows) begin
      fail($sformatf("OVERFLOWS[%0d] reads %0d %s, expected %0d", retry_part, overflows_read, when, overflows));
    end
  endtask

  // Egress is held and its FIFOs are filled by edges of known keys, so no edge offered after
  // these retires and every new key of those edges keeps its pending entry.
  task automatic hold_egress();
    dense_ready_pct = 0;
    vertex_ready_pct = 0;
    for (int i = 0; i < 8; i++) retry_offer(other_key(), other_key());
  endtask

  task automatic release_egress();
    wait_offered(4000);
    wait_clk(64);
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
  endtask

  // Overflow fill at kick limit 1, built so that retries can place the entries. Twenty keys of
  // one bucket set take the rows at bucket 0 and the whole stash. Cluster j then fills the four
  // rows at bucket c = j + 1 with keys A0 to A3, and a key K with every bucket at c chains.
  // Key Ai has bucket c in ways 0 to i and empty rows of its own above. The Ai in the way that
  // K kicks first (the chain pointer, known from KICKS) has every bucket at c instead, so K's
  // chain ends in overflow. A retry that kicks A0, A1 or A2 later places it in its own row.
  // With held set, K is admitted while that many new keys wait behind held egress, so K's entry
  // and the overflow it keeps sit just above theirs.
  task automatic build_overflows(input int clusters, input int held = 0);
    int unsigned kicks;
    int unsigned stash;
    int unsigned overflows;
    retry_bad_way.delete();
    retry_overflows = 0;
    retry_base = key_at(retry_part, 8'd0, 8'd0, 8'd0, 8'd0);
    for (int i = 0; i < 4 + STASH_SIZE; i++) begin
      retry_offer(colliding_key(retry_base, i), other_key());
      retry_stored.push_back(colliding_key(retry_base, i));
      wait_drain(4000);
    end
    expect_partition(STASH_SIZE, STASH_SIZE, 0, "with the stash full");

    for (int j = 0; j < clusters; j++) begin
      logic [7:0] c = 8'(1 + j);
      int bad;
      read_partition(retry_part, kicks, stash, overflows);
      bad = kicks % 4;
      retry_bad_way.push_back(bad);
      for (int w = 0; w < 5; w++) begin
        logic [7:0] bucket [4];
        logic [63:0] key;
        for (int x = 0; x < 4; x++) begin
          bucket[x] = (x <= w || w == bad) ? c : 8'(64 + 4 * j + w);
        end
        key = key_at(retry_part, bucket[0], bucket[1], bucket[2], bucket[3]);
        if (w == 4 && held > 0) begin
          hold_egress();
          for (int i = 0; i < held / 2; i++) retry_offer(retry_new_key(), retry_new_key());
        end
        retry_offer(key, other_key());
        retry_stored.push_back(key);
        if (w == 4 && held > 0) release_egress();
        wait_drain(4000);
      end
      retry_overflows++;
      expect_overflow_mask[retry_part] = 1'b1;
      expect_partition(kicks + 1, STASH_SIZE, retry_overflows, $sformatf("after cluster %0d", j));
    end
    read_partition(retry_part, kicks, stash, overflows);
    $display("overflow_retry: partition %0d holds %0d overflow entries and %0d stash entries, %0d kicks, %0d rows used",
             retry_part, overflows, stash, kicks, 4 + 4 * clusters);
  endtask

  // known and new keys of the partition under test and of the others, back to back
  task automatic retry_traffic(input int count, input int new_limit);
    int made_new = 0;
    for (int i = 0; i < count; i++) begin
      logic [63:0] endpoint [2];
      for (int e = 0; e < 2; e++) begin
        int pick = random_below(100);
        if (pick < 35) begin
          endpoint[e] = stored_key();
        end else if (pick < 45 && made_new < new_limit) begin
          endpoint[e] = retry_new_key();
          made_new++;
        end else if (pick < 85) begin
          endpoint[e] = other_key();
        end else begin
          endpoint[e] = fresh_key((retry_part + 1 + random_below(3)) % 4);
          retry_other.push_back(endpoint[e]);
        end
      end
      retry_offer(endpoint[0], endpoint[1]);
    end
  endtask

  // every key offered since the last core reset, twice
  task automatic lookup_offered();
    logic [63:0] keys [$];
    foreach (retry_seen[key]) keys.push_back(key);
    for (int i = 0; i < keys.size(); i++) retry_offer(keys[i], keys[keys.size() - 1 - i]);
    wait_drain(100000);
  endtask

  // One edge alone, admitted once the first retry places the lowest overflow entry.
  task automatic retry_edge(input logic [63:0] source, input logic [63:0] destination, input string what);
    int unsigned kicks;
    int unsigned stash;
    int unsigned overflows;
    int expected;
    longint start;
    read_partition(retry_part, kicks, stash, overflows);
    expected = retry_kicks(retry_bad_way[0]);
    retire_context = $sformatf("%s, %0d overflow entries in partition %0d", what, overflows, retry_part);
    start = cycle;
    retry_offer(source, destination);
    wait_offered(100000);
    while (expect_dense.size() != 0) @(posedge clk);
    $display("overflow_retry: %s retired %0d cycles after it was offered", what, cycle - start);
    wait_clk(16);
    expect_partition(kicks + expected, STASH_SIZE, retry_overflows, $sformatf("after %0d retry kick", expected));
  endtask

  // Retries add kicks but never count as overflows.
  task automatic check_after_traffic();
    int unsigned kicks;
    int unsigned stash;
    int unsigned overflows;
    int unsigned fill_chains = STASH_SIZE + retry_overflows;
    read_partition(retry_part, kicks, stash, overflows);
    $display("overflow_retry: after traffic, partition %0d has %0d kicks (%0d of them by retries), %0d overflows",
             retry_part, kicks, kicks - fill_chains, overflows);
    if (kicks <= fill_chains) fail($sformatf("KICKS[%0d] reads %0d, no retry was made", retry_part, kicks));
    if (stash != STASH_SIZE) fail($sformatf("STASH_LEVEL[%0d] reads %0d after traffic", retry_part, stash));
    if (overflows != retry_overflows) begin
      fail($sformatf("OVERFLOWS[%0d] reads %0d after traffic, expected %0d from write-back chains", retry_part,
                     overflows, retry_overflows));
    end
    check_counters();
  endtask

  // The only overflow is in entry 10 of partition 1, and entries 0 to 9 and 11 to 15 hold new keys
  // that wait behind held egress. A known key then waits, so the retry must take entry 10. Taking a
  // waiting entry instead would put its key in the table with a stale ID and free the entry
  // before its write-back. Partition 1 is the instance that the mutant check of the partition
  // changes, so the step must stay there.
  task automatic test_retry_above_waiting();
    int unsigned kicks;
    int unsigned stash;
    int unsigned overflows;
    int expected;
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    retry_part = 1;
    retry_seen.delete();
    retry_stored.delete();
    retry_other.delete();
    retry_new_rows = 0;
    for (int i = 0; i < 24; i++) retry_other.push_back(fresh_key((retry_part + 1 + i % 3) % 4));
    for (int i = 0; i < 12; i++) retry_offer(retry_other[2 * i], retry_other[2 * i + 1]);
    wait_drain(4000);
    retire_context = "building an overflow in entry 10";
    build_overflows(1, 10);

    retire_context = "retry with entries 0 to 9 waiting";
    read_partition(retry_part, kicks, stash, overflows);
    expected = retry_kicks(retry_bad_way[0]);
    hold_egress();
    for (int i = 0; i < 7; i++) retry_offer(retry_new_key(), retry_new_key());
    retry_offer(retry_new_key(), other_key());
    retry_offer(colliding_key(retry_base, 0), other_key());
    release_egress();
    wait_drain(4000);
    expect_partition(kicks + expected, STASH_SIZE, retry_overflows, "after the retry of entry 10");
    lookup_offered();
    check_counters();
  endtask

  // Entry 10 of partition 1 holds a key of the bucket-0 set, which no kick can place, while new
  // keys wait in every other entry and a known key waits behind them. The first retry takes
  // entry 10 and every later one has to wrap back to it, so the engine makes 64 retries of L
  // kicks each and stops. A wrap to entry 9 would take a waiting key with a stale ID, place it
  // and free the entry, and the known key would then be admitted after a single retry.
  task automatic test_retry_wrap();
    localparam int RETRY_STOP = 64;
    localparam int LIMIT = 1;
    int unsigned kicks;
    int unsigned stash;
    int unsigned overflows;
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    retry_part = 1;
    forget_retry_keys();
    set_kick_limit(LIMIT);
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) retry_other.push_back(fresh_key((retry_part + 1 + i % 3) % 4));
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) retry_offer(retry_other[2 * i], retry_other[2 * i + 1]);
    wait_drain(4000);

    // four rows and the stash of the bucket-0 set
    retire_context = "bucket-0 set for the wrap";
    retry_base = key_at(retry_part, 8'd0, 8'd0, 8'd0, 8'd0);
    /* verilator unroll_disable */
    for (int i = 0; i < 4 + STASH_SIZE; i++) offer_alone(colliding_key(retry_base, i));
    expect_partition(STASH_SIZE, STASH_SIZE, 0, "with the stash full");

    // one more key of the set, admitted behind ten new keys, overflows in entry 10
    hold_egress();
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) retry_offer(retry_new_key(), retry_new_key());
    retry_offer(colliding_key(retry_base, 4 + STASH_SIZE), other_key());
    release_egress();
    wait_drain(4000);
    expect_overflow_mask[retry_part] = 1'b1;
    expect_partition(STASH_SIZE + 1, STASH_SIZE, 1, "with entry 10 in overflow");

    // entries 0 to 9 and 11 to 15 waiting, then a known key
    retire_context = "retries wrapping to entry 10";
    read_partition(retry_part, kicks, stash, overflows);
    hold_egress();
    /* verilator unroll_disable */
    for (int i = 0; i < 7; i++) retry_offer(retry_new_key(), retry_new_key());
    retry_offer(retry_new_key(), other_key());
    retry_offer(colliding_key(retry_base, 0), other_key());
    wait_offered(4000);
    wait_clk(RETRY_STOP * (2 * LIMIT + 5) + 200);
    expect_partition(kicks + RETRY_STOP * LIMIT, STASH_SIZE, 1,
                     $sformatf("after %0d retries of entry 10 with egress held", RETRY_STOP));
    release_egress();
    wait_drain(4000);
    lookup_offered();
    check_counters();
  endtask

  task automatic test_overflow_retry();
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    retire_bound = 20000;
    reg_write(REG_KICK_LIMIT, 32'd1);

    // keys of the other partitions
    for (int i = 0; i < 24; i++) retry_other.push_back(fresh_key((retry_part + 1 + i % 3) % 4));
    for (int i = 0; i < 12; i++) retry_offer(retry_other[2 * i], retry_other[2 * i + 1]);
    wait_drain(4000);

    // 15 entries held: the new source takes the last one and the known destination waits
    retire_context = "building 15 overflow entries";
    build_overflows(15);
    retry_edge(retry_new_key(), colliding_key(retry_base, 0), "edge of a new and a known key with one entry free");

    retire_context = "traffic after the first retry";
    retry_traffic(1500, 40);
    wait_drain(100000);
    retire_context = "lookup of every key after the first retry";
    lookup_offered();
    check_after_traffic();

    // every entry held: a known key alone waits, then traffic as before
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    retry_seen.delete();
    retry_stored.delete();
    retry_new_rows = 0;
    retire_context = "building 16 overflow entries";
    for (int i = 0; i < 12; i++) retry_offer(retry_other[2 * i], retry_other[2 * i + 1]);
    wait_drain(4000);
    build_overflows(PENDING_ENTRIES);
    retry_edge(colliding_key(retry_base, 3), other_key(), "edge of a known key with no entry free");
    retire_context = "traffic with every entry held at the start";
    retry_traffic(1500, 40);
    wait_drain(100000);
    retire_context = "lookup of every key with every entry held at the start";
    lookup_offered();
    check_after_traffic();
    test_retry_above_waiting();
    test_retry_wrap();
    $display("overflow_retry: longest wait from acceptance to retirement %0d cycles, bound %0d", retire_largest,
             retire_bound);

    // overflow rotation
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    test_rotation(8);
    core_reset(CORE_RESET_CYCLES);
    wait_ready(40);
    test_rotation(255);
    retire_context = "end of run";
  endtask

  // The loops of the tests below are kept rolled. Verilator unrolls constant loops into the one
  // process that runs the test, and unrolled they doubled the bench's build time.

  // Lookups of new keys every second edge while their write-backs are taken, so that some
  // compare falls in the two cycles between the pop and the row write.
  task automatic hit_after_writeback();
    logic [63:0] filler [$];
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) filler.push_back(fresh_key(i % 4));
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) offer(filler[2 * i], filler[2 * i + 1]);
    wait_drain(4000);
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      logic [63:0] key = fresh_key(k % 4);
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++) begin
        offer(key, filler[random_below(16)]);
        offer(filler[random_below(8)], filler[8 + random_below(8)]);
      end
    end
    wait_drain(8000);
    check_counters();
  endtask

  // Overflow rotation and the stop after failed retries

  int kick_limit_run = 8;
  longint progress_bound;

  // The probes judge their retry bound only while this is set, because only the rotation
  // steps build the table that the bound assumes.
  bit progress_judged = 1'b0;

  function automatic void forget_retry_keys();
    retry_seen.delete();
    retry_stored.delete();
    retry_other.delete();
    retry_new_rows = 0;
  endfunction

  task automatic set_kick_limit(input int limit);
    if (kick_limit_reg != 32'(limit)) reg_write(REG_KICK_LIMIT, 32'(limit));
  endtask

  task automatic offer_alone(input logic [63:0] key);
    retry_offer(key, other_key());
    wait_drain(4000);
  endtask

  // Entry 1 holds A, a key of the bucket-0 set that fills four rows and the stash, so no kick
  // places it. Entry 2 holds B, the way 3 key G of a ladder whose keys X0 to X2 in ways 0 to 2
  // have empty rows above their own. A key in way 3 never has an empty row elsewhere, so the
  // chain that overflows B gets the limit that makes G its last victim, and B's first retry
  // kicks X0 in way 0. Thirteen more keys of the bucket-0 set hold entries 0 and 3 to 14, and
  // the new source of the waiting edge takes entry 15. Retries then go to entry 0, A and B.
  task automatic test_rotation(input int limit);
    localparam int PART = 2;
    localparam int HELD = 13;
    localparam logic [7:0] D = 8'd40;
    logic [63:0] ladder [3];
    logic [63:0] family_base;
    int chains = 0;
    int build_limit;
    int unsigned kicks;
    int waiting_edge;
    longint reference;
    longint port_bound;
    longint start;

    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    kick_limit_run = limit;
    progress_bound = 15 * (2 * kick_limit_run + 5) + 7;
    retire_context = $sformatf("rotation at limit %0d", limit);
    progress_judged = 1'b1;
    retry_part = PART;
    forget_retry_keys();
    set_kick_limit(1);
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) retry_other.push_back(fresh_key((PART + 1 + i % 3) % 4));
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) retry_offer(retry_other[2 * i], retry_other[2 * i + 1]);
    wait_drain(4000);

    // four rows and the stash of the bucket-0 set
    retry_base = key_at(PART, 8'd0, 8'd0, 8'd0, 8'd0);
    /* verilator unroll_disable */
    for (int i = 0; i < 4 + STASH_SIZE; i++) offer_alone(colliding_key(retry_base, i));
    chains += STASH_SIZE;
    expect_partition(STASH_SIZE, STASH_SIZE, 0, "with the stash full");

    // A in entry 1, behind a new key in entry 0
    retry_offer(retry_new_key(), colliding_key(retry_base, 4 + STASH_SIZE));
    wait_drain(4000);
    chains++;
    expect_overflow_mask[PART] = 1'b1;
    expect_partition(STASH_SIZE + 1, STASH_SIZE, 1, "with A held");

    // ladder at buckets 41 to 43, then G in way 3 and F0 to F2 at bucket d
    ladder[0] = key_at(PART, 8'd41, 8'd90, 8'd90, 8'd90);
    ladder[1] = key_at(PART, 8'd41, 8'd42, 8'd91, 8'd91);
    ladder[2] = key_at(PART, 8'd41, 8'd42, 8'd43, 8'd92);
    /* verilator unroll_disable */
    foreach (ladder[i]) offer_alone(ladder[i]);
    offer_alone(key_at(PART, 8'd41, 8'd42, 8'd43, D));
    family_base = key_at(PART, D, D, D, D);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) offer_alone(colliding_key(family_base, i));
    expect_partition(STASH_SIZE + 1, STASH_SIZE, 1, "after the ladder");

    // B in entry 2, from a chain that ends at way 3
    build_limit = 4 - chains % 4;
    set_kick_limit(build_limit);
    retry_offer(retry_new_key(), colliding_key(family_base, 3));
    wait_drain(4000);
    chains++;
    kicks = STASH_SIZE + 1 + build_limit;
    expect_partition(kicks, STASH_SIZE, 2, "with B held");

    // reference edge of the same shape with entries free
    set_kick_limit(kick_limit_run);
    waiting_edge = edges_total;
    retry_offer(retry_new_key(), colliding_key(family_base, 0));
    wait_drain(4000);
    reference = retired_edge == waiting_edge ? retired_latency : 0;
    if (reference == 0) fail("rotation: reference edge did not retire");

    // entries 0 and 3 to 14
    set_kick_limit(1);
    /* verilator unroll_disable */
    for (int i = 0; i < HELD; i++) offer_alone(colliding_key(retry_base, 5 + STASH_SIZE + i));
    chains += HELD;
    kicks += HELD;
    expect_partition(kicks, STASH_SIZE, 2 + HELD, "with 15 entries held");
    set_kick_limit(kick_limit_run);
    $display("rotation: partition %0d holds 15 overflow entries, B in entry 2, after %0d chains, %0d kicks, limit %0d",
             PART, chains, kicks, kick_limit_run);

    // The reference's destination is admitted in the cycle after its source. Here the first
    // retry waits one cycle more, for the source's compare in P2, and the destination is
    // admitted within the bound of that retry. From admission on both edges take one path.
    port_bound = reference + 1 + progress_bound;
    waiting_edge = edges_total;
    start = cycle;
    retry_offer(retry_new_key(), colliding_key(family_base, 0));
    while (retired_edge != waiting_edge && cycle - start <= port_bound + 200) @(posedge clk);
    if (retired_edge != waiting_edge) begin
      fail($sformatf("rotation: waiting edge not retired %0d cycles after it was offered, bound %0d from acceptance at limit %0d",
                     cycle - start, port_bound, kick_limit_run));

      // A core reset frees the waiting edge, so the steps after this one still run.
      progress_judged = 1'b0;
      core_reset(CORE_RESET_CYCLES);
      wait_drain(20000);
      return;
    end else begin
      $display("rotation: waiting edge retired %0d cycles after acceptance, reference %0d, bound %0d at limit %0d",
               retired_latency, reference, port_bound, kick_limit_run);
      if (retired_latency > port_bound) begin
        fail($sformatf("rotation: waiting edge retired %0d cycles after acceptance, bound %0d (reference %0d + 1 + %0d) at limit %0d",
                       retired_latency, port_bound, reference, progress_bound, kick_limit_run));
      end
    end

    // entry 0 and A fail with L kicks each, and B is placed by its first
    wait_drain(100000);
    kicks += 2 * kick_limit_run + 1;
    wait_clk(16);
    expect_partition(kicks, STASH_SIZE, 2 + HELD, "after the retries of entry 0, A and B");

    wait_drain(20000);
    lookup_offered();
    check_counters();
    progress_judged = 1'b0;
  endtask

  // Every pending entry holds a key of the bucket-0 set. A lookup then waits for good, and
  // after 64 retries of exactly L kicks each the engine stays idle.
  task automatic test_unplaceable(input int limit);
    localparam int PART = 0;
    localparam int RETRY_STOP = 64;
    int unsigned kicks_before;
    int unsigned kicks_first;
    int unsigned kicks_second;
    int unsigned expected;
    int unsigned blocked_edge;
    int unsigned stash;
    int unsigned overflows;
    logic [31:0] value;
    bit ready_seen = 1'b0;

    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;
    kick_limit_run = limit;
    retry_part = PART;
    forget_retry_keys();
    set_kick_limit(1);
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) retry_other.push_back(fresh_key((PART + 1 + i % 3) % 4));
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) retry_offer(retry_other[2 * i], retry_other[2 * i + 1]);
    wait_drain(4000);

    retry_base = key_at(PART, 8'd0, 8'd0, 8'd0, 8'd0);
    /* verilator unroll_disable */
    for (int i = 0; i < 4 + STASH_SIZE + PENDING_ENTRIES; i++) offer_alone(colliding_key(retry_base, i));
    expect_overflow_mask[PART] = 1'b1;
    expect_partition(STASH_SIZE + PENDING_ENTRIES, STASH_SIZE, PENDING_ENTRIES, "with every entry held");
    kicks_before = STASH_SIZE + PENDING_ENTRIES;

    set_kick_limit(kick_limit_run);
    blocked_edge = edges_total;
    retry_offer(colliding_key(retry_base, 4 + STASH_SIZE), other_key());
    /* verilator unroll_disable */
    for (int i = 0; i < 300; i++) offer(other_key(), other_key());
    wait_clk(RETRY_STOP * (2 * kick_limit_run + 5) + 600);

    expected = kicks_before + RETRY_STOP * kick_limit_run;
    reg_read(REG_KICKS + 8'(4 * PART), value);
    kicks_first = value;
    /* verilator unroll_disable */
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (s_edge_tready) ready_seen = 1'b1;
    end
    reg_read(REG_KICKS + 8'(4 * PART), value);
    kicks_second = value;
    $display("unplaceable: KICKS[%0d] reads %0d, then %0d 2000 cycles later, at limit %0d", PART, kicks_first,
             kicks_second, kick_limit_run);
    if (kicks_first != kicks_second) begin
      fail($sformatf("unplaceable: KICKS[%0d] still moving, %0d then %0d, retries go on after %0d failed ones",
                     PART, kicks_first, kicks_second, RETRY_STOP));
    end
    if (kicks_second != expected) begin
      fail($sformatf("unplaceable: KICKS[%0d] reads %0d, expected %0d (%0d retries of %0d kicks)", PART, kicks_second,
                     expected, RETRY_STOP, kick_limit_run));
    end
    if (ready_seen) fail("unplaceable: s_edge_tready rose behind a partition that refuses lookups");
    if (offer_queue.size() == 0) fail("unplaceable: ingress kept taking edges behind the waiting lookup");
    if (expect_dense.size() == 0 || expect_dense_edge[0] != blocked_edge) begin
      fail("unplaceable: edges ahead of the waiting lookup did not all come out");
    end
    reg_read(REG_STATUS, value);
    if (!value[PART]) fail($sformatf("unplaceable: STATUS %h without the overflow bit of partition %0d", value, PART));
    read_partition(PART, kicks_second, stash, overflows);
    if (stash != STASH_SIZE) fail($sformatf("unplaceable: STASH_LEVEL[%0d] reads %0d", PART, stash));
    if (overflows != PENDING_ENTRIES) begin
      fail($sformatf("unplaceable: OVERFLOWS[%0d] reads %0d, expected %0d", PART, overflows, PENDING_ENTRIES));
    end

    core_reset(CORE_RESET_CYCLES);
    wait_drain(20000);
    check_counters();
    random_edges(300);
    wait_drain(20000);
    check_counters();
  endtask

  // Random order without repeats: each endpoint differs from the other and from both endpoints
  // of the previous edge, so every edge sends two lookups. One endpoint in 100 is new.
  task automatic test_sustained_random();
    real fill_rate;
    real rate;
    longint cycles;
    int new_count = 0;
    int unsigned vertices_before;
    offer_gap_pct = 0;
    dense_ready_pct = 100;
    vertex_ready_pct = 100;

    // fill as the sustained run does
    phase_begin();
    for (int i = 0; i < 750; i++) begin
      offer(fresh_key((2 * i) % 4), fresh_key((2 * i + 1) % 4));
    end
    wait_drain(20000);
    fill_rate = phase_rate();
    $display("sustained_random: fill of %0d edges accepted at %0.3f%% of cycles", phase_count, fill_rate);

    for (int i = 0; i < 10000; i++) begin
      logic [63:0] endpoint [2];
      for (int e = 0; e < 2; e++) begin
        if (i % 50 == 25 && e == (i / 50) % 2) begin
          endpoint[e] = fresh_key(new_count % 4);
          new_count++;
        end else begin
          do begin
            endpoint[e] = known_key();
          end while (endpoint[e] == last_offered[63:0] || endpoint[e] == last_offered[127:64]
                     || (e == 1 && endpoint[e] == endpoint[0]));
        end
      end
      offer(endpoint[0], endpoint[1]);
    end

    // measured part
    vertices_before = bench_vertices;
    phase_begin();
    wait_drain(40000);
    rate = phase_rate();
    cycles = phase_last - phase_first + 1;
    $display("sustained_random: %0d edges in %0d cycles, %0d new vertices, %0d vertices in the tables", phase_count,
             cycles, bench_vertices - vertices_before, bench_vertices);
    $display("FIGURE random_edge_rate_pct %0.3f", rate);
    if (phase_count != 10000) fail($sformatf("%0d edges measured, expected 10000", phase_count));
    if (rate < 99.9) fail($sformatf("random edge rate %0.3f%% is under the 99.9%% goal", rate));
    check_counters();
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    init_hash_algebra();
    if (hash_rank != HASH_BITS) fatal($sformatf("hash matrix has rank %0d", hash_rank));
    flip_enable = test_name != "sustained" && test_name != "virus" && test_name != "sustained_random";
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    initial_reset();
    case (test_name)
      "sustained": test_sustained();
      "virus": test_virus();
      "axil": test_axil();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "pending": test_pending();
      "chains": test_chains();
      "overflow": test_overflow();
      "random": test_random();
      "overflow_retry": test_overflow_retry();
      "sustained_random": test_sustained_random();
      default: fatal($sformatf("unknown run %s", test_name));
    endcase

    wait_drain(20000);
    wait_clk(50);
    $display("%0d edges accepted, %0d taken during a reset, %0d cycles", edges_total, edges_discarded, cycle);
    run_done = 1'b1;
    wait_clk(2);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
