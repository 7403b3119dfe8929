// AXI4-Lite register slave on axil_clk.
// KICK_LIMIT and BASE_ID live here and nowhere else. Core values are read straight from their
// clk flops, which is a timed path because axil_clk is clk divided by two with aligned edges.
// One write and one read can be in progress together, and AW and W can come in either order.
module vdb_axil_slave
  import vdb_pkg::*;
(
  input  logic axil_clk,
  input  logic reset,
  input  logic reset_handshake,

  // Address bits [1:0] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  output logic [7:0] kick_limit,
  output logic [31:0] base_id,

  input  logic [31:0] status,
  input  logic [31:0] edges_in_count,
  input  logic [31:0] edges_out_count,
  input  logic [31:0] new_vertices_count,
  input  logic [31:0] next_id,
  input  logic [31:0] kicks_count [PARTITIONS],
  input  logic [4:0] stash_level [PARTITIONS],
  input  logic [31:0] overflows_count [PARTITIONS]
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // write channel
  logic address_held;
  logic data_held;
  logic [5:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_now;
  logic kick_limit_write;
  logic kick_limit_refused;

  assign s_axil_awready = !address_held && !s_axil_bvalid && !reset_handshake;
  assign s_axil_wready = !data_held && !s_axil_bvalid && !reset_handshake;
  assign write_now = address_held && data_held;
  assign kick_limit_write = write_now && write_word == 6'd1 && write_strobe[0];
  assign kick_limit_refused = kick_limit_write && write_data[7:0] == 8'd0;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held && !write_now) || (s_axil_awvalid && s_axil_awready);
      data_held <= (data_held && !write_now) || (s_axil_wvalid && s_axil_wready);
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_word <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // write response
  always_ff @(posedge axil_clk) begin
    if (reset_handshake) begin
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= write_now || (s_axil_bvalid && !s_axil_bready);
    end
  end

  logic write_refused;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      write_refused <= 1'b0;
    end else if (write_now) begin
      write_refused <= kick_limit_refused;
    end
  end

  assign s_axil_bresp = write_refused ? RESP_SLVERR : RESP_OKAY;

  // settings
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      kick_limit <= KICK_LIMIT_RESET;
      base_id <= '0;
    end else begin
      if (kick_limit_write && !kick_limit_refused) begin
        kick_limit <= write_data[7:0];
      end
      if (write_now && write_word == 6'd2) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            base_id[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // read channel
  logic read_held;
  logic [5:0] read_word;
  logic [31:0] read_value;

  assign s_axil_arready = !read_held && !s_axil_rvalid && !reset_handshake;
  assign s_axil_rresp = RESP_OKAY;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      read_held <= 1'b0;
    end else begin
      read_held <= s_axil_arvalid && s_axil_arready;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_word <= s_axil_araddr[7:2];
    end
  end

  always_comb begin
    read_value = '0;
    case (read_word)
      6'd0: read_value = VERSION_VALUE;
      6'd1: read_value = {24'd0, kick_limit};
      6'd2: read_value = base_id;
      6'd3: read_value = status;
      6'd4: read_value = edges_in_count;
      6'd5: read_value = edges_out_count;
      6'd6: read_value = new_vertices_count;
      6'd7: read_value = next_id;
      6'd8, 6'd9, 6'd10, 6'd11: read_value = kicks_count[read_word[1:0]];
      6'd12, 6'd13, 6'd14, 6'd15: read_value = {27'd0, stash_level[read_word[1:0]]};
      6'd16, 6'd17, 6'd18, 6'd19: read_value = overflows_count[read_word[1:0]];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (reset_handshake) begin
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_rvalid <= read_held || (s_axil_rvalid && !s_axil_rready);
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
