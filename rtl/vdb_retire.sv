// In-order retirement.
// Each cycle the oldest edge gets its two dense IDs: a HIT takes the returned ID, a MISS the next
// counter value, a REPEAT the mirror entry of its pending index, and a matched endpoint the ID of
// the endpoint it refers to. A MISS also writes the mirror, a write-back and a vertex record.
// The edge retires only when every queue it writes has room.
module vdb_retire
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
  logic [ID_BITS-1:0] mirror_base [MIRROR_ENTRIES];
  logic [MIRROR_ENTRIES-1:0] mirror_offset;
  logic [ID_BITS-1:0] source_mirror;
  logic [ID_BITS-1:0] destination_mirror;
  logic [ID_BITS-1:0] last_source_id;
  logic [ID_BITS-1:0] last_destination_id;
  logic [ID_BITS-1:0] source_id;
  logic [ID_BITS-1:0] destination_id;
  logic [ID_BITS-1:0] destination_new_id;

  assign destination_new_id = next_id + ID_BITS'(source_new);
  assign source_mirror = mirror_base[source_entry] + ID_BITS'(mirror_offset[source_entry]);
  assign destination_mirror = mirror_base[destination_entry] + ID_BITS'(mirror_offset[destination_entry]);

  always_comb begin
    case (retire_source_ref)
      REF_PREV_SRC: source_id = last_source_id;
      REF_PREV_DST: source_id = last_destination_id;
      default: begin
        case (source_kind)
          KIND_MISS: source_id = next_id;
          KIND_REPEAT: source_id = source_mirror;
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
              destination_id = destination_mirror;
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

  // The counter and the last two IDs load through clock gates rather than hold multiplexers.
  logic counter_clk;
  logic last_clk;

  vdb_clock_gate u_counter_gate (
    .clk(clk),
    .enable(reset || load_base || retire),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  vdb_clock_gate u_last_gate (
    .clk(clk),
    .enable(retire),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge counter_clk) begin
    next_id <= (reset || load_base) ? base_id : counter_sum[ID_BITS-1:0];
  end

  always_ff @(posedge last_clk) begin
    last_source_id <= source_id;
    last_destination_id <= destination_id;
  end

  // pending-ID mirror
  // Only a MISS writes an entry, and its ID comes from the counter rather than the read ports.
  // An entry takes next_id with an offset of one for a destination written beside a new source.
  // The offset is added after the read ports, which takes the multiplexer off all 2,048 data pins.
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
    logic offset;

    always_ff @(posedge gated_clk) begin
      value <= next_id;
      offset <= take_destination && source_new;
    end

    assign mirror_base[m] = value;
    assign mirror_offset[m] = offset;
  end

  // egress records
  assign dense_push = retire;
  assign dense_data = {destination_id, source_id};
  assign vertex_push_first = retire && (source_new || destination_new);
  assign vertex_first = source_new ? {source_id, retire_source_key} : {destination_id, retire_destination_key};
  assign vertex_push_second = retire && source_new && destination_new;
  assign vertex_second = {destination_id, retire_destination_key};

  // write-back queues
  // An entry holds {offset, next_id, index} and the offset is added at the head, as in the mirror.
  logic [WRITEBACK_BITS:0] source_writeback;
  logic [WRITEBACK_BITS:0] destination_writeback;

  assign source_writeback = {1'b0, next_id, retire_source_word[PENDING_INDEX_BITS-1:0]};
  assign destination_writeback = {source_new, next_id, retire_destination_word[PENDING_INDEX_BITS-1:0]};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_writeback
    logic take_source;
    logic take_destination;
    logic pop;
    logic [CREDIT_BITS-1:0] credits;
    logic [WRITEBACK_BITS:0] head;

    assign take_source = retire && source_new && source_partition == 2'(p);
    assign take_destination = retire && destination_new && destination_partition == 2'(p);
    assign pop = writeback_count[p] != '0 && credits != '0;

    vdb_queue #(
      .WIDTH(WRITEBACK_BITS + 1),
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
      .head_data(head),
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
    assign writeback_data[p] = {head[WRITEBACK_BITS-1:PENDING_INDEX_BITS] + ID_BITS'(head[WRITEBACK_BITS]),
                                head[PENDING_INDEX_BITS-1:0]};
  end

endmodule
