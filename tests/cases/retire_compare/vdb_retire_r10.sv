// Release 1.0 form of vdb_retire, the reference of the comparison test
// In-order retirement.
// Each cycle the oldest edge gets its two dense IDs: a HIT takes the returned ID, a MISS the next
// counter value, a REPEAT the mirror entry of its pending index, and a matched endpoint the ID of
// the endpoint it refers to. A MISS also writes the mirror, a write-back and a vertex record.
// The edge retires only when every queue it writes has room.
module vdb_retire_r10
  import vdb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [ID_BITS-1:0] base_id,

  input  logic retire_valid,
  input  logic [KEY_BITS-1:0] retire_source_key,
  input  logic [KEY_BITS-1:0] retire_destination_key,
  input  logic [RESPONSE_WORD_BITS-1:0] retire_source_word,
  input  logic [RESPONSE_WORD_BITS-1:0] retire_destination_word,
  input  logic [1:0] retire_source_ref,
  input  logic [1:0] retire_destination_ref,
  output logic retire,

  // egress
  input  logic [DENSE_FIFO_DEPTH-1:0] dense_occupied,
  output logic dense_push,
  output logic [2*ID_BITS-1:0] dense_data,
  input  logic [VERTEX_FIFO_DEPTH-1:0] vertex_occupied,
  output logic vertex_push_first,
  output logic [KEY_BITS+ID_BITS-1:0] vertex_first,
  output logic vertex_push_second,
  output logic [KEY_BITS+ID_BITS-1:0] vertex_second,

  // write-backs
  output logic [PARTITIONS-1:0] writeback_valid,
  output logic [PENDING_INDEX_BITS+ID_BITS-1:0] writeback_data [PARTITIONS],
  input  logic [PARTITIONS-1:0] writeback_credit,

  output logic [ID_BITS-1:0] next_id,
  output logic id_wrapped
);

  localparam int MIRROR_ENTRIES = PARTITIONS * PENDING_ENTRIES;
  localparam int MIRROR_BITS = $clog2(MIRROR_ENTRIES);
  localparam int WRITEBACK_BITS = PENDING_INDEX_BITS + ID_BITS;
  localparam int QUEUE_COUNT_BITS = $clog2(WRITEBACK_QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(WRITEBACK_CREDITS + 1);

  // response fields
  logic source_lookup;
  logic destination_lookup;
  logic [1:0] source_kind;
  logic [1:0] destination_kind;
  logic [1:0] source_partition;
  logic [1:0] destination_partition;
  logic [MIRROR_BITS-1:0] source_entry;
  logic [MIRROR_BITS-1:0] destination_entry;
  logic source_new;
  logic destination_new;

  assign source_lookup = retire_source_ref == REF_NONE;
  assign destination_lookup = retire_destination_ref == REF_NONE;
  assign source_partition = retire_source_word[ID_BITS+3:ID_BITS+2];
  assign destination_partition = retire_destination_word[ID_BITS+3:ID_BITS+2];
  assign source_kind = retire_source_word[ID_BITS+1:ID_BITS];
  assign destination_kind = retire_destination_word[ID_BITS+1:ID_BITS];
  assign source_entry = {source_partition, retire_source_word[PENDING_INDEX_BITS-1:0]};
  assign destination_entry = {destination_partition, retire_destination_word[PENDING_INDEX_BITS-1:0]};
  assign source_new = source_lookup && source_kind == KIND_MISS;
  assign destination_new = destination_lookup && destination_kind == KIND_MISS;

  // room check
  logic [QUEUE_COUNT_BITS-1:0] writeback_count [PARTITIONS];
  logic [PARTITIONS-1:0] writeback_room;
  logic dense_room;
  logic vertex_room;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [1:0] needed;
      needed = 2'(source_new && source_partition == 2'(p));
      needed = needed + 2'(destination_new && destination_partition == 2'(p));
      writeback_room[p] = 4'(writeback_count[p]) + 4'(needed) <= 4'(WRITEBACK_QUEUE_DEPTH);
    end
  end

  assign dense_room = !dense_occupied[DENSE_FIFO_DEPTH-1];
  assign vertex_room = (source_new && destination_new) ? !vertex_occupied[VERTEX_FIFO_DEPTH-2]
                                                       : !vertex_occupied[VERTEX_FIFO_DEPTH-1];
  assign retire = retire_valid && dense_room && vertex_room && (&writeback_room);

  // dense IDs
  logic [ID_BITS-1:0] mirror [MIRROR_ENTRIES];
  logic [ID_BITS-1:0] last_source_id;
  logic [ID_BITS-1:0] last_destination_id;
  logic [ID_BITS-1:0] source_id;
  logic [ID_BITS-1:0] destination_id;
  logic [ID_BITS-1:0] destination_new_id;

  assign destination_new_id = next_id + ID_BITS'(source_new);

  always_comb begin
    case (retire_source_ref)
      REF_PREV_SRC: source_id = last_source_id;
      REF_PREV_DST: source_id = last_destination_id;
      default: begin
        case (source_kind)
          KIND_MISS: source_id = next_id;
          KIND_REPEAT: source_id = mirror[source_entry];
          default: source_id = retire_source_word[ID_BITS-1:0];
        endcase
      end
    endcase
  end

  // A destination that repeats the entry its own source takes in this retirement gets the new
  // ID directly, because the mirror is written only at the end of the cycle.
  always_comb begin
    case (retire_destination_ref)
      REF_OWN_SRC: destination_id = source_id;
      REF_PREV_SRC: destination_id = last_source_id;
      REF_PREV_DST: destination_id = last_destination_id;
      default: begin
        case (destination_kind)
          KIND_MISS: destination_id = destination_new_id;
          KIND_REPEAT: begin
            if (source_new && destination_entry == source_entry) begin
              destination_id = next_id;
            end else begin
              destination_id = mirror[destination_entry];
            end
          end
          default: destination_id = retire_destination_word[ID_BITS-1:0];
        endcase
      end
    endcase
  end

  // dense ID counter
  logic load_base;
  logic [ID_BITS:0] counter_sum;

  assign counter_sum = {1'b0, next_id} + (ID_BITS + 1)'(source_new) + (ID_BITS + 1)'(destination_new);
  assign id_wrapped = retire && counter_sum[ID_BITS];

  always_ff @(posedge clk) begin
    load_base <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset || load_base) begin
      next_id <= base_id;
    end else if (retire) begin
      next_id <= counter_sum[ID_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      last_source_id <= source_id;
      last_destination_id <= destination_id;
    end
  end

  // pending-ID mirror
  for (genvar m = 0; m < MIRROR_ENTRIES; m++) begin : g_mirror
    logic take_source;
    logic take_destination;
    logic gated_clk;

    assign take_source = retire && source_new && source_entry == MIRROR_BITS'(m);
    assign take_destination = retire && destination_new && destination_entry == MIRROR_BITS'(m);

    vdb_clock_gate u_gate (
      .clk(clk),
      .enable(take_source || take_destination || reset),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [ID_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= take_destination ? destination_id : source_id;
    end

    assign mirror[m] = value;
  end

  // egress records
  assign dense_push = retire;
  assign dense_data = {destination_id, source_id};
  assign vertex_push_first = retire && (source_new || destination_new);
  assign vertex_first = source_new ? {source_id, retire_source_key} : {destination_id, retire_destination_key};
  assign vertex_push_second = retire && source_new && destination_new;
  assign vertex_second = {destination_id, retire_destination_key};

  // write-back queues
  logic [WRITEBACK_BITS-1:0] source_writeback;
  logic [WRITEBACK_BITS-1:0] destination_writeback;

  assign source_writeback = {source_id, retire_source_word[PENDING_INDEX_BITS-1:0]};
  assign destination_writeback = {destination_id, retire_destination_word[PENDING_INDEX_BITS-1:0]};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_writeback
    logic take_source;
    logic take_destination;
    logic pop;
    logic [CREDIT_BITS-1:0] credits;

    assign take_source = retire && source_new && source_partition == 2'(p);
    assign take_destination = retire && destination_new && destination_partition == 2'(p);
    assign pop = writeback_count[p] != '0 && credits != '0;

    vdb_queue #(
      .WIDTH(WRITEBACK_BITS),
      .DEPTH(WRITEBACK_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .push_first(take_source || take_destination),
      .first_data(take_source ? source_writeback : destination_writeback),
      .push_second(take_source && take_destination),
      .second_data(destination_writeback),
      .pop(pop),
      .head_data(writeback_data[p]),
      .count(writeback_count[p])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= '0;
      end else begin
        credits <= credits + CREDIT_BITS'(writeback_credit[p]) - CREDIT_BITS'(pop);
      end
    end

    assign writeback_valid[p] = pop;
  end

endmodule
