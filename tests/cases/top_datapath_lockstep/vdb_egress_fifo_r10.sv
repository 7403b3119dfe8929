// vdb_egress_fifo as released in 1.0, the reference of the lockstep test
// Egress stream FIFO: a head register that drives the port and a queue behind it.
// Records are always written into the queue, and a record that goes straight to an empty or
// leaving head is skipped there. tready then steers only the head and the queue's read side.
module vdb_egress_fifo_r10 #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset_handshake,
  input  logic scan_en,

  input  logic push_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic push_second,
  input  logic [WIDTH-1:0] second_data,
  output logic [DEPTH-1:0] occupied,

  output logic [WIDTH-1:0] tdata,
  output logic tvalid,
  input  logic tready
);

  localparam int BODY_DEPTH = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(BODY_DEPTH + 1);

  logic [WIDTH-1:0] body_head;
  logic [COUNT_BITS-1:0] body_count;
  logic body_ready;
  logic head_free;
  logic body_pop;
  logic [WIDTH-1:0] candidate;

  assign body_ready = body_count != '0;
  assign head_free = !tvalid || tready;
  assign body_pop = head_free && (body_ready || push_first);
  assign candidate = body_ready ? body_head : first_data;

  vdb_queue_r10 #(
    .WIDTH(WIDTH),
    .DEPTH(BODY_DEPTH)
  ) u_body (
    .clk(clk),
    .reset(reset_handshake),
    .scan_en(scan_en),
    .push_first(push_first),
    .first_data(first_data),
    .push_second(push_second),
    .second_data(second_data),
    .pop(body_pop),
    .head_data(body_head),
    .count(body_count)
  );

  // head register
  always_ff @(posedge clk) begin
    if (reset_handshake) begin
      tvalid <= 1'b0;
    end else if (head_free) begin
      tvalid <= body_ready || push_first;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      tdata <= candidate;
    end
  end

  // occupancy for the room check
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i] = 32'(body_count) + 32'(tvalid) > i;
    end
  end

endmodule
