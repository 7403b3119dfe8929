// vdb_response_buffer as released in 1.0, the reference of the lockstep test
// Response buffer of one partition, split by endpoint so that each regfile write port sees its oldest response
module vdb_response_buffer_r10
  import vdb_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int ENTRY_BITS = SLOT_BITS + 2 + ID_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic response_valid,
  input  logic [TAG_BITS-1:0] response_tag,
  input  logic [1:0] response_kind,
  input  logic [ID_BITS-1:0] response_data,
  output logic response_credit,
  input  logic request_credit,

  output logic [1:0] ready,
  output logic [ENTRY_BITS-1:0] head [2],
  input  logic [1:0] pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [ENTRY_BITS-1:0] entry;
  logic [COUNT_BITS-1:0] count [2];

  assign entry = {response_tag[TAG_BITS-1:1], response_kind, response_data};

  // one queue per endpoint
  for (genvar e = 0; e < 2; e++) begin : g_endpoint
    vdb_queue_r10 #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push_first(response_valid && response_tag[0] == 1'(e)),
      .first_data(entry),
      .push_second(1'b0),
      .second_data(entry),
      .pop(pop[e]),
      .head_data(head[e]),
      .count(count[e])
    );

    assign ready[e] = count[e] != '0;
  end

  // Credits owed start at the full depth and are announced one a cycle. They wait for the
  // partition's first request credit, which shows that its own reset has ended.
  logic partition_running;
  logic [COUNT_BITS-1:0] owed;

  assign response_credit = partition_running && owed != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      partition_running <= 1'b0;
      owed <= COUNT_BITS'(DEPTH);
    end else begin
      partition_running <= partition_running || request_credit;
      owed <= owed + COUNT_BITS'(pop[0]) + COUNT_BITS'(pop[1]) - COUNT_BITS'(response_credit);
    end
  end

endmodule
