// vdb_dispatch as released in 1.0, the reference of the lockstep test
// Request crossbar and per-partition dispatch queues.
// The hashed edge leaves the hash register only when its reorder slot is free and every queue
// it writes has room for its own requests, so the queues never overflow. Each queue sends its
// head toward the spine whenever it holds a request credit of that partition.
module vdb_dispatch_r10
  import vdb_pkg::*;
  import vdb_h3_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic hash_valid,
  input  logic [KEY_BITS-1:0] hash_source_key,
  input  logic [KEY_BITS-1:0] hash_destination_key,
  input  logic [H3_ROWS-1:0] hash_source,
  input  logic [H3_ROWS-1:0] hash_destination,
  input  logic [1:0] hash_source_ref,
  input  logic [1:0] hash_destination_ref,
  input  logic [SLOT_BITS-1:0] tail_slot,
  input  logic slot_free,
  output logic hash_take,

  output logic [PARTITIONS-1:0] request_valid,
  output logic [REQUEST_BITS-1:0] request_data [PARTITIONS],
  input  logic [PARTITIONS-1:0] request_credit
);

  localparam int COUNT_BITS = $clog2(DISPATCH_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);

  logic source_lookup;
  logic destination_lookup;
  logic [1:0] source_partition;
  logic [1:0] destination_partition;
  logic [REQUEST_BITS-1:0] source_request;
  logic [REQUEST_BITS-1:0] destination_request;
  logic [PARTITIONS-1:0] room;
  logic [COUNT_BITS-1:0] queue_count [PARTITIONS];

  assign source_lookup = hash_source_ref == REF_NONE;
  assign destination_lookup = hash_destination_ref == REF_NONE;
  assign source_partition = hash_source[1:0];
  assign destination_partition = hash_destination[1:0];
  assign source_request = {tail_slot, 1'b0, hash_source[H3_ROWS-1:2], hash_source_key};
  assign destination_request = {tail_slot, 1'b1, hash_destination[H3_ROWS-1:2], hash_destination_key};

  // room check
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [1:0] needed;
      needed = 2'(source_lookup && source_partition == 2'(p));
      needed = needed + 2'(destination_lookup && destination_partition == 2'(p));
      room[p] = 5'(queue_count[p]) + 5'(needed) <= 5'(DISPATCH_DEPTH);
    end
  end

  assign hash_take = hash_valid && slot_free && (&room);

  // queues and request credits
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    logic take_source;
    logic take_destination;
    logic pop;
    logic [CREDIT_BITS-1:0] credits;

    assign take_source = hash_take && source_lookup && source_partition == 2'(p);
    assign take_destination = hash_take && destination_lookup && destination_partition == 2'(p);
    assign pop = queue_count[p] != '0 && credits != '0;

    vdb_queue_r10 #(
      .WIDTH(REQUEST_BITS),
      .DEPTH(DISPATCH_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push_first(take_source || take_destination),
      .first_data(take_source ? source_request : destination_request),
      .push_second(take_source && take_destination),
      .second_data(destination_request),
      .pop(pop),
      .head_data(request_data[p]),
      .count(queue_count[p])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= '0;
      end else begin
        credits <= credits + CREDIT_BITS'(request_credit[p]) - CREDIT_BITS'(pop);
      end
    end

    assign request_valid[p] = pop;
  end

endmodule
