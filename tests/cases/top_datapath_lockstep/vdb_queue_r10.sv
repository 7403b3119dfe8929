// vdb_queue as released in 1.0, the reference of the lockstep test
// Circular queue taking up to two entries a cycle and giving one, with gated entry banks
module vdb_queue_r10 #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic push_second,
  input  logic [WIDTH-1:0] second_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_after;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign write_pointer_next = step(write_pointer);
  assign write_pointer_after = step(write_pointer_next);

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= write_pointer_after;
      end else if (push_first) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  // entry banks
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic take_first;
    logic take_second;
    logic gated_clk;

    assign take_first = push_first && write_pointer == POINTER_BITS'(e);
    assign take_second = push_second && write_pointer_next == POINTER_BITS'(e);

    vdb_clock_gate u_gate (
      .clk(clk),
      .enable(take_first || take_second || reset),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= take_second ? second_data : first_data;
    end

    assign entry[e] = value;
  end

  // The read side uses a one-hot pointer, which keeps the head a short AND-OR behind its flops.
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (entry[e] & {WIDTH{read_select[e]}});
    end
  end

endmodule
