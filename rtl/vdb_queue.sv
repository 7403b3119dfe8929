// Circular queue taking up to two entries a cycle and giving one, with gated entry banks.
// push_second comes with push_first and writes the entry after it. With SECOND_ALONE set it may
// also come alone and then writes the entry at the write pointer. Reset then fills the entries
// with second_data, so they hold the same idle values as when the caller picks the word itself.
module vdb_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit SECOND_ALONE = 1'b0,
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
      if (push_second && (push_first || !SECOND_ALONE)) begin
        write_pointer <= write_pointer_after;
      end else if (push_first || push_second) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  // where the second word goes
  logic [POINTER_BITS-1:0] second_pointer;
  logic second_even;
  logic reset_second;

  assign second_pointer = SECOND_ALONE && !push_first ? write_pointer : write_pointer_next;
  assign second_even = SECOND_ALONE && !push_first ? !write_pointer[0] : write_pointer[0];
  assign reset_second = SECOND_ALONE && reset;

  // Two pushes in one cycle land in neighbouring entries. With an even depth those have opposite
  // parity, so every even entry can take one word and every odd entry the other, and no entry
  // needs a choice of its own. Reset loads the same word into all entries, as a choice per entry
  // would while nothing pushes.
  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;

  if (DEPTH % 2 == 0) begin : g_parity
    assign even_data = reset_second || (second_even && !reset) ? second_data : first_data;
    assign odd_data = reset_second || (!second_even && !reset) ? second_data : first_data;
  end else begin : g_single
    assign even_data = first_data;
    assign odd_data = first_data;
  end

  // entry banks
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic take_first;
    logic take_second;
    logic gated_clk;

    assign take_first = push_first && write_pointer == POINTER_BITS'(e);
    assign take_second = push_second && second_pointer == POINTER_BITS'(e);

    vdb_clock_gate u_gate (
      .clk(clk),
      .enable(take_first || take_second || reset),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge gated_clk) begin
      if (DEPTH % 2 == 1) begin
        value <= take_second || reset_second ? second_data : first_data;
      end else if (e % 2 == 0) begin
        value <= even_data;
      end else begin
        value <= odd_data;
      end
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
