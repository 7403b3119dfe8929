// Lookup pipeline. A request is admitted from the intake head when the table port is free,
// a pending entry can be reserved and a response credit is held, and all four ways are read
// at its buckets. When the rows arrive, the keys are compared and the match decides whether
// the reserved entry is taken. The response is formed one cycle later.
module vdb_part_lookup
  import vdb_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic                                        head_valid,
  input  logic [KEY_BITS-1:0]                         head_key,
  input  logic [WAYS-1:0][BUCKET_BITS-1:0]            head_bucket,
  input  logic [TAG_BITS-1:0]                         head_tag,
  input  logic                                        memory_free,
  input  logic                                        pending_available,
  input  logic [PENDING_INDEX_BITS-1:0]               pending_reserve_index,
  input  logic                                        response_credit,
  output logic                                        admit,
  input  logic [WAYS-1:0]                             row_valid,

  input  logic [WAYS-1:0][KEY_BITS+ID_BITS-1:0]       read_data,
  input  logic                                        stash_hit,
  input  logic [ID_BITS-1:0]                          stash_id,
  input  logic                                        pending_hit_known,
  input  logic                                        pending_hit_waiting,
  input  logic [PENDING_INDEX_BITS-1:0]               pending_hit_index,
  input  logic [ID_BITS-1:0]                          pending_hit_id,
  output logic                                        resolve,
  output logic [PENDING_INDEX_BITS-1:0]               resolve_index,
  output logic [KEY_BITS-1:0]                         resolve_key,
  output logic [WAYS-1:0][BUCKET_BITS-1:0]            resolve_bucket,
  output logic                                        resolve_miss,

  output logic                                        response_valid,
  output logic [TAG_BITS-1:0]                         response_tag,
  output logic [1:0]                                  response_kind,
  output logic [ID_BITS-1:0]                          response_data
);

  logic [4:0] response_credits;
  logic stage2_valid;
  logic [KEY_BITS-1:0] stage2_key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] stage2_bucket_n;
  logic [TAG_BITS-1:0] stage2_tag_n;
  logic [PENDING_INDEX_BITS-1:0] stage2_reserved;
  logic [WAYS-1:0] stage2_row_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0][ID_BITS-1:0] way_id;
  logic [1:0] other_kind;
  logic [ID_BITS-1:0] other_data;
  logic stage3_valid;
  logic [TAG_BITS-1:0] stage3_tag;
  logic [WAYS-1:0] stage3_way_hit;
  logic [WAYS-1:0][ID_BITS-1:0] stage3_way_id;
  logic [1:0] stage3_kind;
  logic [ID_BITS-1:0] stage3_data;
  logic [ID_BITS-1:0] stage3_hit_id;

  // admission
  assign admit = head_valid && memory_free && pending_available && response_credits != '0;

  // A credit is taken at admission, so the pipeline behind it never stalls.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_credits <= '0;
    end else begin
      response_credits <= response_credits + 5'(response_credit) - 5'(admit);
    end
  end

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= admit;
    end
  end

  // The buckets and the tag are held as complements, so each copy along the way (intake
  // head, stage 2, stage 3) is wired from the inverted output of the flop before it.
  always_ff @(posedge clk) begin
    stage2_key <= head_key;
    stage2_bucket_n <= ~head_bucket;
    stage2_tag_n <= ~head_tag;
    stage2_reserved <= pending_reserve_index;
    stage2_row_valid <= row_valid;
  end

  // way compare
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    vdb_part_way_compare u_compare (
      .row(read_data[w]),
      .row_valid(stage2_row_valid[w]),
      .key(stage2_key),
      .hit(way_hit[w]),
      .id(way_id[w])
    );
  end

  // pending entry taken on a miss
  assign resolve = stage2_valid;
  assign resolve_index = stage2_reserved;
  assign resolve_key = stage2_key;
  assign resolve_bucket = ~stage2_bucket_n;
  assign resolve_miss = !(|way_hit || stash_hit || pending_hit_known || pending_hit_waiting);

  // answers that do not wait for the way compare
  always_comb begin
    if (stash_hit) begin
      other_kind = KIND_HIT;
      other_data = stash_id;
    end else if (pending_hit_known) begin
      other_kind = KIND_HIT;
      other_data = pending_hit_id;
    end else if (pending_hit_waiting) begin
      other_kind = KIND_REPEAT;
      other_data = ID_BITS'(pending_hit_index);
    end else begin
      other_kind = KIND_MISS;
      other_data = ID_BITS'(stage2_reserved);
    end
  end

  // stage 3 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_tag <= ~stage2_tag_n;
    stage3_way_hit <= way_hit;
    stage3_way_id <= way_id;
    stage3_kind <= other_kind;
    stage3_data <= other_data;
  end

  // response
  always_comb begin
    stage3_hit_id = '0;
    for (int w = 0; w < WAYS; w++) begin
      stage3_hit_id = stage3_hit_id | ({ID_BITS{stage3_way_hit[w]}} & stage3_way_id[w]);
    end
  end

  assign response_valid = stage3_valid;
  assign response_tag = stage3_tag;
  assign response_kind = |stage3_way_hit ? KIND_HIT : stage3_kind;
  assign response_data = |stage3_way_hit ? stage3_hit_id : stage3_data;

endmodule
