// Cycle-by-cycle comparison of vdb_retire with its release 1.0 form on random inputs
`timescale 1ns / 1ps

module retire_compare_tb;
  import vdb_pkg::*;

  localparam int MIRROR_ENTRIES = PARTITIONS * PENDING_ENTRIES;
  localparam int WRITEBACK_BITS = PENDING_INDEX_BITS + ID_BITS;
  localparam int VERTEX_BITS = KEY_BITS + ID_BITS;
  localparam int OUTPUT_BITS = 1 + 1 + 2 * ID_BITS + 1 + VERTEX_BITS + 1 + VERTEX_BITS + PARTITIONS + ID_BITS + 1;

  int unsigned cycles = 400000;
  longint unsigned state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random64() % 100) < percent;
  endfunction

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic [ID_BITS-1:0] base_id = '0;
  logic retire_valid = 1'b0;
  logic [KEY_BITS-1:0] retire_source_key = '0;
  logic [KEY_BITS-1:0] retire_destination_key = '0;
  logic [RESPONSE_WORD_BITS-1:0] retire_source_word = '0;
  logic [RESPONSE_WORD_BITS-1:0] retire_destination_word = '0;
  logic [1:0] retire_source_ref = '0;
  logic [1:0] retire_destination_ref = '0;
  logic [DENSE_FIFO_DEPTH-1:0] dense_occupied = '0;
  logic [VERTEX_FIFO_DEPTH-1:0] vertex_occupied = '0;
  logic [PARTITIONS-1:0] writeback_credit = '0;

  // both forms of the unit on the same inputs
  logic new_retire, old_retire;
  logic new_dense_push, old_dense_push;
  logic [2*ID_BITS-1:0] new_dense_data, old_dense_data;
  logic new_vertex_push_first, old_vertex_push_first;
  logic [VERTEX_BITS-1:0] new_vertex_first, old_vertex_first;
  logic new_vertex_push_second, old_vertex_push_second;
  logic [VERTEX_BITS-1:0] new_vertex_second, old_vertex_second;
  logic [PARTITIONS-1:0] new_writeback_valid, old_writeback_valid;
  logic [WRITEBACK_BITS-1:0] new_writeback_data [PARTITIONS];
  logic [WRITEBACK_BITS-1:0] old_writeback_data [PARTITIONS];
  logic [ID_BITS-1:0] new_next_id, old_next_id;
  logic new_id_wrapped, old_id_wrapped;

  vdb_retire u_new (
    .clk, .reset, .scan_en, .base_id, .retire_valid, .retire_source_key, .retire_destination_key,
    .retire_source_word, .retire_destination_word, .retire_source_ref, .retire_destination_ref,
    .retire(new_retire),
    .dense_occupied,
    .dense_push(new_dense_push),
    .dense_data(new_dense_data),
    .vertex_occupied,
    .vertex_push_first(new_vertex_push_first),
    .vertex_first(new_vertex_first),
    .vertex_push_second(new_vertex_push_second),
    .vertex_second(new_vertex_second),
    .writeback_valid(new_writeback_valid),
    .writeback_data(new_writeback_data),
    .writeback_credit,
    .next_id(new_next_id),
    .id_wrapped(new_id_wrapped)
  );

  vdb_retire_r10 u_old (
    .clk, .reset, .scan_en, .base_id, .retire_valid, .retire_source_key, .retire_destination_key,
    .retire_source_word, .retire_destination_word, .retire_source_ref, .retire_destination_ref,
    .retire(old_retire),
    .dense_occupied,
    .dense_push(old_dense_push),
    .dense_data(old_dense_data),
    .vertex_occupied,
    .vertex_push_first(old_vertex_push_first),
    .vertex_first(old_vertex_first),
    .vertex_push_second(old_vertex_push_second),
    .vertex_second(old_vertex_second),
    .writeback_valid(old_writeback_valid),
    .writeback_data(old_writeback_data),
    .writeback_credit,
    .next_id(old_next_id),
    .id_wrapped(old_id_wrapped)
  );

  logic [OUTPUT_BITS-1:0] new_outputs, old_outputs;

  assign new_outputs = {new_retire, new_dense_push, new_dense_data, new_vertex_push_first, new_vertex_first,
                        new_vertex_push_second, new_vertex_second, new_writeback_valid, new_next_id, new_id_wrapped};
  assign old_outputs = {old_retire, old_dense_push, old_dense_data, old_vertex_push_first, old_vertex_first,
                        old_vertex_push_second, old_vertex_second, old_writeback_valid, old_next_id, old_id_wrapped};

  always #1 clk = !clk;

  // Mirror entries written by a MISS since the last reset. Entries not written since then hold
  // what they loaded during the reset, which differs between the two forms, so a REPEAT only
  // names a written entry or the entry that its own source takes in the same retirement.
  bit written [MIRROR_ENTRIES];

  function automatic logic [1:0] random_ref();
    return chance(60) ? REF_NONE : 2'(random64());
  endfunction

  function automatic logic [RESPONSE_WORD_BITS-1:0] random_word(input bit allow_repeat);
    logic [RESPONSE_WORD_BITS-1:0] word;
    int entry;
    word = RESPONSE_WORD_BITS'(random64());
    if (word[ID_BITS+1:ID_BITS] == KIND_REPEAT && !allow_repeat) begin
      word[ID_BITS+1:ID_BITS] = KIND_MISS;
    end
    if (word[ID_BITS+1:ID_BITS] == KIND_REPEAT) begin
      entry = int'(random64() % MIRROR_ENTRIES);
      for (int step = 0; step < MIRROR_ENTRIES && !written[entry]; step++) begin
        entry = (entry + 1) % MIRROR_ENTRIES;
      end
      word[ID_BITS+3:ID_BITS+2] = 2'(entry / PENDING_ENTRIES);
      word[PENDING_INDEX_BITS-1:0] = PENDING_INDEX_BITS'(entry);
    end
    return word;
  endfunction

  function automatic int entry_of(input logic [RESPONSE_WORD_BITS-1:0] word);
    return int'(word[ID_BITS+3:ID_BITS+2]) * PENDING_ENTRIES + int'(word[PENDING_INDEX_BITS-1:0]);
  endfunction

  int unsigned mismatches = 0;
  int unsigned retirements = 0;
  int unsigned repeats = 0;
  int unsigned forwards = 0;
  int unsigned writebacks = 0;
  int unsigned resets = 0;
  int unsigned reset_left = 4;

  initial begin
    bit any_written;
    bit source_miss;
    bit forward;

    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("seed=%d", state)) begin
      state = state * 64'h2545_f491_4f6c_dd1d + 1;
    end
    base_id = ID_BITS'(random64());

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // inputs
      if (reset_left > 0) begin
        reset_left--;
      end else if (random64() % 50000 == 0) begin
        reset_left = 1 + int'(random64() % 4);
        resets++;
      end
      reset = reset_left > 0;
      if (reset) begin
        written = '{default: 1'b0};
        if (chance(50)) base_id = ID_BITS'(random64());
      end
      any_written = 1'b0;
      foreach (written[entry]) any_written |= written[entry];

      retire_valid = !reset && chance(80);
      retire_source_key = random64();
      retire_destination_key = random64();
      retire_source_ref = random_ref();
      retire_destination_ref = random_ref();
      retire_source_word = random_word(any_written);
      retire_destination_word = random_word(any_written);
      source_miss = retire_source_ref == REF_NONE && retire_source_word[ID_BITS+1:ID_BITS] == KIND_MISS;
      forward = source_miss && retire_destination_ref == REF_NONE && chance(10);
      if (forward) begin
        retire_destination_word[ID_BITS+3:ID_BITS] = {retire_source_word[ID_BITS+3:ID_BITS+2], KIND_REPEAT};
        retire_destination_word[PENDING_INDEX_BITS-1:0] = retire_source_word[PENDING_INDEX_BITS-1:0];
      end
      dense_occupied = DENSE_FIFO_DEPTH'(random64() & random64());
      vertex_occupied = VERTEX_FIFO_DEPTH'(random64() & random64());
      writeback_credit = PARTITIONS'(random64() & random64());
      scan_en = 1'b0;

      // compare once the inputs have settled
      #0.1;
      if (new_outputs !== old_outputs) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: new %h old %h", cycle, new_outputs, old_outputs);
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (new_writeback_valid[p] && new_writeback_data[p] !== old_writeback_data[p]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH cycle %0d: write-back %0d new %h old %h", cycle, p, new_writeback_data[p],
                     old_writeback_data[p]);
          end
        end
        writebacks += int'(new_writeback_valid[p]);
      end

      // entries the coming edge writes
      if (new_retire) begin
        retirements++;
        forwards += int'(forward);
        repeats += int'(retire_source_ref == REF_NONE && retire_source_word[ID_BITS+1:ID_BITS] == KIND_REPEAT);
        repeats += int'(retire_destination_ref == REF_NONE
                        && retire_destination_word[ID_BITS+1:ID_BITS] == KIND_REPEAT);
        if (source_miss) begin
          written[entry_of(retire_source_word)] = 1'b1;
        end
        if (retire_destination_ref == REF_NONE && retire_destination_word[ID_BITS+1:ID_BITS] == KIND_MISS) begin
          written[entry_of(retire_destination_word)] = 1'b1;
        end
      end
    end

    if (mismatches == 0) begin
      $display("COMPARE PASS vdb_retire, %0d cycles, %0d retirements, %0d REPEATs, %0d forwarded, %0d write-backs, %0d resets",
               cycles, retirements, repeats, forwards, writebacks, resets);
    end else begin
      $display("COMPARE FAIL vdb_retire, %0d mismatches in %0d cycles", mismatches, cycles);
      $error("vdb_retire differs from its release 1.0 form");
    end
    $finish;
  end

endmodule
