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

  // retries of overflow entries in a row that may place nothing
  localparam int RETRY_LIMIT = 64;
  localparam int RETRY_COUNT_BITS = 7;

  // reorder
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int TAG_BITS = 8;
  localparam int DISPATCH_DEPTH = 8;

  // scan chains
  localparam int PARTITION_SCAN_CHAINS = 17;
  localparam int TOP_SCAN_CHAINS = 30;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * PARTITION_SCAN_CHAINS;

  // top queues and buffers
  localparam int WRITEBACK_QUEUE_DEPTH = 4;
  localparam int DENSE_FIFO_DEPTH = 4;
  localparam int VERTEX_FIFO_DEPTH = 4;
  localparam int REQUEST_CREDITS = INTAKE_DEPTH;
  localparam int WRITEBACK_CREDITS = WB_DEPTH;

  // Response buffers and spine depth follow each partition's distance from the hub.
  // u_partition1 sits above the notch and gets two register stages each way.
  localparam int RESPONSE_DEPTH [PARTITIONS] = '{8, 10, 8, 8};
  localparam int SPINE_STAGES [PARTITIONS] = '{1, 2, 1, 1};

  // request payload {tag, bucket, key}
  localparam int REQUEST_BITS = TAG_BITS + WAYS * BUCKET_BITS + KEY_BITS;

  // response word in the returned-ID regfiles {partition, kind, data}
  localparam int RESPONSE_WORD_BITS = 2 + 2 + ID_BITS;

  // register map
  localparam logic [31:0] VERSION_VALUE = 32'h56440100;
  localparam logic [7:0] KICK_LIMIT_RESET = 8'd8;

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
