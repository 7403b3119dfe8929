// vdb_ingress as released in 1.0, the reference of the lockstep test
// Edge ingress and hash stage.
// An accepted edge waits in the ingress register (or the skid register behind it), then both
// endpoints are hashed and compared with each other and with the previous edge. The hash register
// holds until dispatch takes it, and tready is a register that only promises the skid entry.
module vdb_ingress_r10
  import vdb_pkg::*;
  import vdb_h3_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_handshake,
  input  logic scan_en,

  input  logic [127:0] s_edge_tdata,
  input  logic s_edge_tvalid,
  output logic s_edge_tready,

  output logic hash_valid,
  output logic [KEY_BITS-1:0] hash_source_key,
  output logic [KEY_BITS-1:0] hash_destination_key,
  output logic [H3_ROWS-1:0] hash_source,
  output logic [H3_ROWS-1:0] hash_destination,
  output logic [1:0] hash_source_ref,
  output logic [1:0] hash_destination_ref,
  input  logic hash_take,
  output logic edge_accepted
);

  logic accept;
  logic skid_valid;
  logic [127:0] skid_edge;
  logic ingress_valid;
  logic [127:0] ingress_edge;
  logic ingress_free;
  logic ingress_load;
  logic skid_load;
  logic skid_valid_next;
  logic hash_load;
  logic ingress_move;
  logic previous_valid;

  assign accept = s_edge_tvalid && s_edge_tready;
  assign edge_accepted = accept;

  // handshake
  assign hash_load = !hash_valid || hash_take;
  assign ingress_move = ingress_valid && hash_load;
  assign ingress_free = !ingress_valid || ingress_move;
  assign ingress_load = ingress_free && (skid_valid || accept);
  assign skid_load = accept && !ingress_free;
  assign skid_valid_next = skid_valid ? !ingress_free : skid_load;

  always_ff @(posedge clk) begin
    if (reset_handshake) begin
      s_edge_tready <= 1'b0;
    end else begin
      s_edge_tready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      ingress_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ingress_valid <= ingress_load || (ingress_valid && !ingress_move);
    end
  end

  // skid and ingress registers
  logic skid_clk;
  logic ingress_clk;

  vdb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load || reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  vdb_clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_load || reset),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_edge <= s_edge_tdata;
  end

  always_ff @(posedge ingress_clk) begin
    ingress_edge <= skid_valid ? skid_edge : s_edge_tdata;
  end

  // hash and endpoint match
  logic [KEY_BITS-1:0] source_key;
  logic [KEY_BITS-1:0] destination_key;
  logic [H3_ROWS-1:0] source_hash;
  logic [H3_ROWS-1:0] destination_hash;
  logic [1:0] source_ref;
  logic [1:0] destination_ref;

  assign source_key = ingress_edge[63:0];
  assign destination_key = ingress_edge[127:64];

  vdb_h3_hash u_source_hash (
    .key(source_key),
    .hash(source_hash)
  );

  vdb_h3_hash u_destination_hash (
    .key(destination_key),
    .hash(destination_hash)
  );

  // The hash register keeps the last edge after dispatch, so it also serves as the previous edge.
  always_comb begin
    source_ref = REF_NONE;
    if (previous_valid && source_key == hash_source_key) begin
      source_ref = REF_PREV_SRC;
    end else if (previous_valid && source_key == hash_destination_key) begin
      source_ref = REF_PREV_DST;
    end
  end

  always_comb begin
    destination_ref = REF_NONE;
    if (destination_key == source_key) begin
      destination_ref = REF_OWN_SRC;
    end else if (previous_valid && destination_key == hash_source_key) begin
      destination_ref = REF_PREV_SRC;
    end else if (previous_valid && destination_key == hash_destination_key) begin
      destination_ref = REF_PREV_DST;
    end
  end

  // hash register
  logic hash_clk;

  vdb_clock_gate u_hash_gate (
    .clk(clk),
    .enable(ingress_move || reset),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_source_key <= source_key;
    hash_destination_key <= destination_key;
    hash_source <= source_hash;
    hash_destination <= destination_hash;
    hash_source_ref <= source_ref;
    hash_destination_ref <= destination_ref;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      hash_valid <= ingress_move || (hash_valid && !hash_take);
      previous_valid <= previous_valid || ingress_move;
    end
  end

endmodule
