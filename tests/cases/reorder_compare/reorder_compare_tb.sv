// Cycle-by-cycle comparison of vdb_reorder with its release 1.0 form on random inputs
`timescale 1ns / 1ps

module reorder_compare_tb;
  import vdb_pkg::*;

  localparam int ENTRY_BITS = SLOT_BITS + 2 + ID_BITS;
  localparam int OUTPUT_BITS = SLOT_BITS + 1 + 2 * PARTITIONS + 1 + 2 * KEY_BITS + 2 * RESPONSE_WORD_BITS + 4;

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
  logic dispatch = 1'b0;
  logic [KEY_BITS-1:0] dispatch_source_key = '0;
  logic [KEY_BITS-1:0] dispatch_destination_key = '0;
  logic [1:0] dispatch_source_ref = '0;
  logic [1:0] dispatch_destination_ref = '0;
  logic [1:0] response_ready [PARTITIONS];
  logic [ENTRY_BITS-1:0] response_head [PARTITIONS][2];
  logic retire = 1'b0;

  // both forms of the unit on the same inputs
  logic [SLOT_BITS-1:0] new_tail_slot, old_tail_slot;
  logic new_slot_free, old_slot_free;
  logic [1:0] new_response_pop [PARTITIONS];
  logic [1:0] old_response_pop [PARTITIONS];
  logic new_retire_valid, old_retire_valid;
  logic [KEY_BITS-1:0] new_source_key, old_source_key, new_destination_key, old_destination_key;
  logic [RESPONSE_WORD_BITS-1:0] new_source_word, old_source_word, new_destination_word, old_destination_word;
  logic [1:0] new_source_ref, old_source_ref, new_destination_ref, old_destination_ref;

  vdb_reorder u_new (
    .clk, .reset, .scan_en, .dispatch, .dispatch_source_key, .dispatch_destination_key,
    .dispatch_source_ref, .dispatch_destination_ref,
    .tail_slot(new_tail_slot),
    .slot_free(new_slot_free),
    .response_ready, .response_head,
    .response_pop(new_response_pop),
    .retire_valid(new_retire_valid),
    .retire_source_key(new_source_key),
    .retire_destination_key(new_destination_key),
    .retire_source_word(new_source_word),
    .retire_destination_word(new_destination_word),
    .retire_source_ref(new_source_ref),
    .retire_destination_ref(new_destination_ref),
    .retire
  );

  vdb_reorder_r10 u_old (
    .clk, .reset, .scan_en, .dispatch, .dispatch_source_key, .dispatch_destination_key,
    .dispatch_source_ref, .dispatch_destination_ref,
    .tail_slot(old_tail_slot),
    .slot_free(old_slot_free),
    .response_ready, .response_head,
    .response_pop(old_response_pop),
    .retire_valid(old_retire_valid),
    .retire_source_key(old_source_key),
    .retire_destination_key(old_destination_key),
    .retire_source_word(old_source_word),
    .retire_destination_word(old_destination_word),
    .retire_source_ref(old_source_ref),
    .retire_destination_ref(old_destination_ref),
    .retire
  );

  logic [OUTPUT_BITS-1:0] new_outputs, old_outputs;

  always_comb begin
    new_outputs = {new_tail_slot, new_slot_free, new_response_pop[0], new_response_pop[1], new_response_pop[2],
                   new_response_pop[3], new_retire_valid, new_source_key, new_destination_key, new_source_word,
                   new_destination_word, new_source_ref, new_destination_ref};
    old_outputs = {old_tail_slot, old_slot_free, old_response_pop[0], old_response_pop[1], old_response_pop[2],
                   old_response_pop[3], old_retire_valid, old_source_key, old_destination_key, old_source_word,
                   old_destination_word, old_source_ref, old_destination_ref};
  end

  always #1 clk = !clk;

  // Responses name a random slot near the retirement head, so most of them land on slots in
  // flight and retirement keeps moving.
  int unsigned dispatched = 0;
  int unsigned retired = 0;

  function automatic logic [ENTRY_BITS-1:0] random_response();
    logic [ENTRY_BITS-1:0] entry;
    entry = ENTRY_BITS'(random64());
    entry[ENTRY_BITS-1 -: SLOT_BITS] = SLOT_BITS'(retired + int'(random64() % (dispatched - retired + 2)));
    return entry;
  endfunction

  int unsigned mismatches = 0;
  int unsigned retirements = 0;
  int unsigned resets = 0;
  int unsigned reset_left = 4;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("seed=%d", state)) begin
      state = state * 64'h2545_f491_4f6c_dd1d + 1;
    end

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // compare what the last edge and the current inputs give
      if (new_outputs !== old_outputs) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: new %h old %h", cycle, new_outputs, old_outputs);
        end
      end
      retirements += int'(retire);
      if (retire) retired++;
      if (dispatch) dispatched++;

      // next inputs
      if (reset_left > 0) begin
        reset_left--;
      end else if (random64() % 50000 == 0) begin
        reset_left = 1 + int'(random64() % 4);
        resets++;
      end
      reset = reset_left > 0;
      if (reset) begin
        dispatched = 0;
        retired = 0;
      end
      scan_en = 1'b0;
      dispatch = !reset && new_slot_free && chance(70);
      dispatch_source_key = random64();
      dispatch_destination_key = random64();
      dispatch_source_ref = chance(50) ? REF_NONE : 2'(random64());
      dispatch_destination_ref = chance(50) ? REF_NONE : 2'(random64());
      for (int p = 0; p < PARTITIONS; p++) begin
        response_ready[p] = 2'(random64() & random64());
        for (int e = 0; e < 2; e++) begin
          response_head[p][e] = random_response();
        end
      end
      retire = !reset && new_retire_valid && chance(60);
    end

    if (mismatches == 0) begin
      $display("COMPARE PASS vdb_reorder, %0d cycles, %0d retirements, %0d resets", cycles, retirements, resets);
    end else begin
      $display("COMPARE FAIL vdb_reorder, %0d of %0d cycles differ", mismatches, cycles);
      $error("vdb_reorder differs from its release 1.0 form");
    end
    $finish;
  end

endmodule
