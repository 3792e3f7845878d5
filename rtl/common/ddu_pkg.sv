package ddu_pkg;

  // sizes
  localparam int SLOTS = 8;
  localparam int SUB_BUCKETS = 16;
  localparam int LANES = 8;
  localparam int STACKS = 4;
  localparam int PORTS_PER_SHARD = 4;

  // field widths
  localparam int KEY_W = 32;
  localparam int POS_W = 8;
  localparam int TABLE_W = 6;
  localparam int BATCH_W = 8;
  localparam int PORT_BATCH_W = 2;
  localparam int PORT_REC_W = KEY_W + POS_W + TABLE_W + PORT_BATCH_W;
  localparam int SLOT_W = KEY_W + POS_W + TABLE_W;
  localparam int UK_W = 256;
  localparam int IM_W = 120;

  // batches open in the top at most, and the bits of a batch number that tell them apart
  localparam int OPEN_BATCHES = 8;
  localparam int OPEN_W = $clog2(OPEN_BATCHES);

  // partition input queue, also the top's initial credits per partition
  localparam int QUEUE_DEPTH = 40;

  // scan chains
  localparam int PART_SCAN_CHAINS = 14;
  localparam int TOP_OWN_SCAN_CHAINS = 25;
  localparam int TOP_SCAN_CHAINS = STACKS * PART_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // hash constant
  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

  // register ring
  localparam logic [4:0] RING_NODE = 5'd2;
  localparam logic [1:0] RING_OP_EMPTY = 2'b00;
  localparam logic [1:0] RING_OP_READ = 2'b01;
  localparam logic [1:0] RING_OP_WRITE = 2'b10;
  localparam logic [1:0] RING_OP_RESPONSE = 2'b11;

  // register map
  localparam logic [7:0] ADDR_SALT_LAST = 8'h3F;
  localparam logic [7:0] ADDR_BEATS = 8'h40;
  localparam logic [7:0] ADDR_BATCHES = 8'h41;
  localparam logic [7:0] ADDR_STALLS = 8'h42;
  localparam logic [7:0] ADDR_ERRORS = 8'h43;
  localparam logic [7:0] ADDR_PART_BASE = 8'h48;
  localparam int PART_COUNTERS = 5;

  // partition counters
  localparam logic [2:0] STAT_RECORDS_IN = 3'd0;
  localparam logic [2:0] STAT_UNIQUE_OUT = 3'd1;
  localparam logic [2:0] STAT_PASS_THROUGH = 3'd2;
  localparam logic [2:0] STAT_BATCHES_DRAINED = 3'd3;
  localparam logic [2:0] STAT_RETRY_CYCLES = 3'd4;

  // register-ring counters saturate in the metal revision
`ifdef DDU_SATURATING_COUNTERS
  localparam bit SATURATING_COUNTERS = 1'b1;
`else
  localparam bit SATURATING_COUNTERS = 1'b0;
`endif

endpackage
