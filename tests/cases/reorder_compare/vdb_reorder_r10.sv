// Release 1.0 form of vdb_reorder, the reference of the comparison test
// Reorder unit: 128 slots in flight, their keys and returned IDs in four register files.
// Dispatch writes both keys at the slot. Each returned-ID write port takes the oldest response of
// its endpoint from the four response buffers. Reads run one slot ahead of retirement into a
// two-entry stage, so retirement sees a complete edge every cycle.
module vdb_reorder_r10
  import vdb_pkg::*;
#(
  localparam int ENTRY_BITS = SLOT_BITS + 2 + ID_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // dispatch
  input  logic dispatch,
  input  logic [KEY_BITS-1:0] dispatch_source_key,
  input  logic [KEY_BITS-1:0] dispatch_destination_key,
  input  logic [1:0] dispatch_source_ref,
  input  logic [1:0] dispatch_destination_ref,
  output logic [SLOT_BITS-1:0] tail_slot,
  output logic slot_free,

  // response buffers, per partition and endpoint
  input  logic [1:0] response_ready [PARTITIONS],
  input  logic [ENTRY_BITS-1:0] response_head [PARTITIONS][2],
  output logic [1:0] response_pop [PARTITIONS],

  // retirement stage
  output logic retire_valid,
  output logic [KEY_BITS-1:0] retire_source_key,
  output logic [KEY_BITS-1:0] retire_destination_key,
  output logic [RESPONSE_WORD_BITS-1:0] retire_source_word,
  output logic [RESPONSE_WORD_BITS-1:0] retire_destination_word,
  output logic [1:0] retire_source_ref,
  output logic [1:0] retire_destination_ref,
  input  logic retire
);

  localparam int STAGE_BITS = 2 * KEY_BITS + 2 * RESPONSE_WORD_BITS + 4;

  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS:0] occupied;
  logic [SLOT_BITS:0] unread;
  logic read_issue;

  // slot ring
  assign slot_free = !occupied[SLOT_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_slot <= '0;
      read_slot <= '0;
      head_slot <= '0;
      occupied <= '0;
      unread <= '0;
    end else begin
      tail_slot <= tail_slot + SLOT_BITS'(dispatch);
      read_slot <= read_slot + SLOT_BITS'(read_issue);
      head_slot <= head_slot + SLOT_BITS'(retire);
      occupied <= occupied + (SLOT_BITS + 1)'(dispatch) - (SLOT_BITS + 1)'(retire);
      unread <= unread + (SLOT_BITS + 1)'(dispatch) - (SLOT_BITS + 1)'(read_issue);
    end
  end

  // write port selection, oldest response first
  logic [1:0] write_valid;
  logic [SLOT_BITS-1:0] write_slot [2];
  logic [RESPONSE_WORD_BITS-1:0] write_word [2];

  for (genvar e = 0; e < 2; e++) begin : g_write_port
    logic [SLOT_BITS-1:0] age [PARTITIONS];
    logic [PARTITIONS-1:0] chosen;
    logic [SLOT_BITS-1:0] chosen_slot;
    logic [RESPONSE_WORD_BITS-1:0] chosen_word;

    always_comb begin
      for (int p = 0; p < PARTITIONS; p++) begin
        age[p] = response_head[p][e][ENTRY_BITS-1 -: SLOT_BITS] - head_slot;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        chosen[p] = response_ready[p][e];
        for (int q = 0; q < PARTITIONS; q++) begin
          if (q != p && response_ready[q][e] && age[q] < age[p]) begin
            chosen[p] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      chosen_slot = '0;
      chosen_word = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (chosen[p]) begin
          chosen_slot = response_head[p][e][ENTRY_BITS-1 -: SLOT_BITS];
          chosen_word = {2'(p), response_head[p][e][ID_BITS+1:0]};
        end
      end
    end

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_pop
      assign response_pop[p][e] = chosen[p];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid[e] <= 1'b0;
      end else begin
        write_valid[e] <= |chosen;
      end
    end

    always_ff @(posedge clk) begin
      write_slot[e] <= chosen_slot;
      write_word[e] <= chosen_word;
    end
  end

  // per-slot flags
  logic [3:0] slot_ref [SLOTS];
  logic [1:0] resolved [SLOTS];

  always_ff @(posedge clk) begin
    if (dispatch) begin
      slot_ref[tail_slot] <= {dispatch_destination_ref, dispatch_source_ref};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLOTS; s++) begin
        resolved[s] <= 2'b00;
      end
    end else begin
      if (dispatch) begin
        resolved[tail_slot] <= {dispatch_destination_ref != REF_NONE, dispatch_source_ref != REF_NONE};
      end
      for (int e = 0; e < 2; e++) begin
        if (write_valid[e]) begin
          resolved[write_slot[e]][e] <= 1'b1;
        end
      end
    end
  end

  // register files
  logic [63:0] source_key_data;
  logic [63:0] destination_key_data;
  // The response words fill only the low bits of their register files.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] source_word_data;
  logic [63:0] destination_word_data;
  /* verilator lint_on UNUSEDSIGNAL */

  vdb_regfile_128x64 u_source_key (
    .clk(clk),
    .write_enable(dispatch),
    .write_address(tail_slot),
    .write_data(dispatch_source_key),
    .read_enable(read_issue),
    .read_address(read_slot),
    .read_data(source_key_data)
  );

  vdb_regfile_128x64 u_destination_key (
    .clk(clk),
    .write_enable(dispatch),
    .write_address(tail_slot),
    .write_data(dispatch_destination_key),
    .read_enable(read_issue),
    .read_address(read_slot),
    .read_data(destination_key_data)
  );

  vdb_regfile_128x64 u_source_id (
    .clk(clk),
    .write_enable(write_valid[0]),
    .write_address(write_slot[0]),
    .write_data(64'(write_word[0])),
    .read_enable(read_issue),
    .read_address(read_slot),
    .read_data(source_word_data)
  );

  vdb_regfile_128x64 u_destination_id (
    .clk(clk),
    .write_enable(write_valid[1]),
    .write_address(write_slot[1]),
    .write_data(64'(write_word[1])),
    .read_enable(read_issue),
    .read_address(read_slot),
    .read_data(destination_word_data)
  );

  // read issue, one slot ahead of retirement
  logic arriving;
  logic [3:0] arriving_ref;
  logic spare_valid;
  logic stage_free;
  logic [1:0] held;

  assign held = 2'(retire_valid) + 2'(spare_valid) + 2'(arriving) - 2'(retire);
  assign read_issue = unread != '0 && (&resolved[read_slot]) && held <= 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    arriving_ref <= slot_ref[read_slot];
  end

  // retirement stage and its spare entry
  logic [STAGE_BITS-1:0] arriving_data;
  logic [STAGE_BITS-1:0] stage_data;
  logic [STAGE_BITS-1:0] spare_data;
  logic stage_load;
  logic spare_load;
  logic stage_clk;
  logic spare_clk;

  assign arriving_data = {arriving_ref, destination_word_data[RESPONSE_WORD_BITS-1:0],
                          source_word_data[RESPONSE_WORD_BITS-1:0], destination_key_data, source_key_data};
  assign stage_free = !retire_valid || retire;
  assign stage_load = stage_free && (spare_valid || arriving);
  assign spare_load = arriving && (spare_valid || !stage_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      retire_valid <= stage_load || !stage_free;
      spare_valid <= spare_load || (spare_valid && !stage_free);
    end
  end

  vdb_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load || reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  vdb_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load || reset),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= spare_valid ? spare_data : arriving_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= arriving_data;
  end

  assign {retire_destination_ref, retire_source_ref, retire_destination_word, retire_source_word,
          retire_destination_key, retire_source_key} = stage_data;

endmodule
