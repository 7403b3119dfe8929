// Event counters and sticky status in the core clock domain
module vdb_stat_counters
  import vdb_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic edge_in,
  input  logic edge_out,
  input  logic vertex_out,
  input  logic [PARTITIONS-1:0] kick,
  input  logic [PARTITIONS-1:0] overflow,
  input  logic [4:0] stash_level [PARTITIONS],
  input  logic id_wrapped,

  output logic [31:0] edges_in_count,
  output logic [31:0] edges_out_count,
  output logic [31:0] new_vertices_count,
  output logic [31:0] kicks_count [PARTITIONS],
  output logic [31:0] overflows_count [PARTITIONS],
  output logic [4:0] stash_level_value [PARTITIONS],
  output logic [PARTITIONS-1:0] overflow_seen,
  output logic id_wrapped_seen
);

  // Port handshakes arrive late in the cycle, so they are counted one cycle after they happen.
  logic edge_in_seen;
  logic edge_out_seen;
  logic vertex_out_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_in_seen <= 1'b0;
      edge_out_seen <= 1'b0;
      vertex_out_seen <= 1'b0;
    end else begin
      edge_in_seen <= edge_in;
      edge_out_seen <= edge_out;
      vertex_out_seen <= vertex_out;
    end
  end

  // stream counters
  always_ff @(posedge clk) begin
    if (reset) begin
      edges_in_count <= '0;
      edges_out_count <= '0;
      new_vertices_count <= '0;
      id_wrapped_seen <= 1'b0;
    end else begin
      edges_in_count <= edges_in_count + 32'(edge_in_seen);
      edges_out_count <= edges_out_count + 32'(edge_out_seen);
      new_vertices_count <= new_vertices_count + 32'(vertex_out_seen);
      id_wrapped_seen <= id_wrapped_seen || id_wrapped;
    end
  end

  // partition counters
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        kicks_count[p] <= '0;
        overflows_count[p] <= '0;
        stash_level_value[p] <= '0;
        overflow_seen[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        kicks_count[p] <= kicks_count[p] + 32'(kick[p]);
        overflows_count[p] <= overflows_count[p] + 32'(overflow[p]);
        stash_level_value[p] <= stash_level[p];
        overflow_seen[p] <= overflow_seen[p] || overflow[p];
      end
    end
  end

endmodule
