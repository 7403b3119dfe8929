// Release 1.0 copy of vdb_part_fifo, the reference of the partition_area test
// Receive FIFO of a credit channel, returning one credit for every free entry. The head is
// kept in its own register, so readers start from a flop and not from the entry multiplexer.
module vdb_part_fifo_r10 #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_handshake,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] credits_owed;
  logic credit_return;
  logic [POINTER_BITS-1:0] following_pointer;
  logic [WIDTH-1:0] following_data;
  logic head_load;
  logic [WIDTH-1:0] entries [DEPTH];

  // entry banks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    assign entry_load = (push && write_pointer == POINTER_BITS'(i)) || reset;

    vdb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_valid = count != '0;

  // head register
  assign following_pointer = read_pointer + 1'b1;
  assign following_data = count > COUNT_BITS'(1) ? entries[following_pointer] : push_data;
  assign head_load = pop || count == '0;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= following_data;
    end
  end

  // Every entry is owed as a credit when the reset ends, so the sender starts from zero.
  assign credit_return = !reset_handshake && credits_owed != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= COUNT_BITS'(DEPTH);
    end else begin
      credits_owed <= credits_owed + COUNT_BITS'(pop) - COUNT_BITS'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_handshake) begin
      credit <= 1'b0;
    end else begin
      credit <= credits_owed != '0;
    end
  end

endmodule
