package vdb_pkg;

  // table sizes
  localparam int WAYS = 4;
  localparam int BUCKET_BITS = 8;
  localparam int ROWS_PER_WAY = 256;
  localparam int KEY_BITS = 64;
  localparam int ID_BITS = 32;
  localparam int PARTITIONS = 4;

  // partition buffers
  localparam int PENDING_ENTRIES = 16;
  localparam int PENDING_INDEX_BITS = 4;
  localparam int INTAKE_DEPTH = 16;
  localparam int WB_DEPTH = 4;

  // reorder
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int TAG_BITS = 8;
  localparam int DISPATCH_DEPTH = 8;

  // scan chains
  localparam int PARTITION_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * PARTITION_SCAN_CHAINS;

  // response kinds
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_REPEAT = 2'd2;

  // endpoint references
  localparam logic [1:0] REF_NONE = 2'd0;
  localparam logic [1:0] REF_OWN_SRC = 2'd1;
  localparam logic [1:0] REF_PREV_SRC = 2'd2;
  localparam logic [1:0] REF_PREV_DST = 2'd3;

endpackage
