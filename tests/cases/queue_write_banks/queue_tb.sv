// Runs vdb_queue beside its release 1.0 form on random pushes, pops and resets, and compares the
// count in every cycle and the head whenever the queue holds an entry.
module queue_tb;

  logic clk = 1'b0;
  int errors = 0;
  int compared = 0;

  always #1 clk = !clk;

  queue_pair #(.WIDTH(104), .DEPTH(8), .SEED(1)) u_dispatch (.clk(clk));
  queue_pair #(.WIDTH(36), .DEPTH(4), .SEED(2)) u_writeback (.clk(clk));
  queue_pair #(.WIDTH(41), .DEPTH(8), .SEED(3)) u_response (.clk(clk));
  queue_pair #(.WIDTH(41), .DEPTH(10), .SEED(4)) u_response_far (.clk(clk));
  queue_pair #(.WIDTH(64), .DEPTH(3), .SEED(5)) u_egress (.clk(clk));

  initial begin
    repeat (200000) @(posedge clk);
    errors = u_dispatch.errors + u_writeback.errors + u_response.errors + u_response_far.errors + u_egress.errors;
    compared = u_dispatch.compared + u_writeback.compared + u_response.compared + u_response_far.compared
               + u_egress.compared;
    $display("queue_tb: %0d heads compared, %0d errors", compared, errors);
    if (errors != 0 || compared == 0) begin
      $display("QUEUE TEST FAIL");
    end else begin
      $display("QUEUE TEST PASS");
    end
    $finish;
  end

endmodule

module queue_pair #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SEED = 1
) (
  input logic clk
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic reset = 1'b1;
  logic push_first = 1'b0;
  logic push_second = 1'b0;
  logic pop = 1'b0;
  logic [WIDTH-1:0] first_data = '0;
  logic [WIDTH-1:0] second_data = '0;
  logic [WIDTH-1:0] head_now;
  logic [WIDTH-1:0] head_reference;
  logic [COUNT_BITS-1:0] count_now;
  logic [COUNT_BITS-1:0] count_reference;
  int errors = 0;
  int compared = 0;
  int seed = SEED;

  vdb_queue #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_now (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .push_first(push_first), .first_data(first_data),
    .push_second(push_second), .second_data(second_data),
    .pop(pop), .head_data(head_now), .count(count_now)
  );

  vdb_queue_r10 #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_reference (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .push_first(push_first), .first_data(first_data),
    .push_second(push_second), .second_data(second_data),
    .pop(pop), .head_data(head_reference), .count(count_reference)
  );

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word = {word, 32'($random(seed))};
    end
    return word;
  endfunction

  // compare before the edge
  always @(negedge clk) begin
    if (count_now !== count_reference) begin
      errors++;
      if (errors <= 5) $display("%m: count %0d, reference %0d at %0t", count_now, count_reference, $time);
    end
    if (!reset && count_reference != '0) begin
      compared++;
      if (head_now !== head_reference) begin
        errors++;
        if (errors <= 5) $display("%m: head %h, reference %h at %0t", head_now, head_reference, $time);
      end
    end
  end

  // legal random traffic: pops only with an entry, pushes only into free entries, a second push
  // only with a first
  always @(negedge clk) begin
    int room;
    int roll;
    roll = $urandom(seed) % 1000;
    seed = seed + 1;
    reset <= roll < 3;
    pop <= count_reference != '0 && ($random(seed) & 1);
    room = DEPTH - int'(count_reference);
    push_first <= 1'b0;
    push_second <= 1'b0;
    if (room >= 1 && ($random(seed) % 4 != 0)) begin
      push_first <= 1'b1;
      push_second <= room >= 2 && ($random(seed) & 1);
    end
    first_data <= random_word();
    second_data <= random_word();
  end

endmodule
