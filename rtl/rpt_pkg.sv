// Sizes, encodings and link widths shared by the Enza-RPT top and lanes.
package rpt_pkg;

  // STREAM
  localparam int KEY_W = 32;
  localparam int KEYS_PER_BEAT = 8;
  localparam int BEAT_W = KEY_W * KEYS_PER_BEAT;
  localparam int BLOCK_W = 11;
  localparam int BEAT_INDEX_W = 9;              // beats 0 to 511 of a block
  localparam int BEAT_COUNT_W = 10;             // 1 to 512 beats
  localparam int ROW_W = BLOCK_W + 12;          // block ID times 4096 plus row

  // CONFIGURATION OPCODES (in_block[10:9] of a configuration beat)
  localparam logic [1:0] OP_ZONE_WRITE = 2'd0;
  localparam logic [1:0] OP_SPLIT_WRITE = 2'd1;
  localparam logic [1:0] OP_JOB_SELECT = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  // RANGES AND JOBS
  localparam int NUM_RANGES = 23;                // set from trial synthesis, 16 to 32 accepted
  localparam int RANGE_W = 5;
  localparam int NUM_SPLITTERS = NUM_RANGES - 1;
  localparam int SPLITTER_SLOTS = 32;           // splitter SRAM words per job
  localparam int NUM_JOBS = 8;
  localparam int JOB_W = 3;

  // LANES
  localparam int NUM_LANES = 4;
  localparam int KEYS_PER_LANE = 2;
  localparam int LINE_ENTRIES = 8;
  localparam int ENTRY_W = 64;
  localparam int LINE_W = LINE_ENTRIES * ENTRY_W;
  localparam int SLOTS_PER_RANGE = 4;
  localparam int SLOT_W = 2;
  localparam int BANK_DEPTH = 128;
  localparam int BANK_ADDR_W = 7;

  // SLICE LINK COMMANDS (sl_op)
  localparam logic [1:0] SL_KEYS = 2'd0;
  localparam logic [1:0] SL_FLUSH_RANGE = 2'd1;
  localparam logic [1:0] SL_FLUSH_ALL = 2'd2;
  localparam logic [1:0] SL_SPLITTER = 2'd3;

  // LINK CREDITS
  localparam int SLICE_CREDITS = 8;             // slice FIFO entries in each lane
  localparam int LINE_CREDITS = 2;              // merge entries for each lane

  // ZONE MAP
  localparam int ZONE_WORDS = 256;
  localparam int ZONE_ADDR_W = 8;
  localparam int ZONE_W = 256;

  // DESCRIPTOR FIELDS
  localparam int DESC_W = 64;

  // SCAN
  localparam int LANE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_LANES * LANE_SCAN_CHAINS;

  // TOP
  localparam int BEAT_QUEUE_DEPTH = 4;          // beats held in the slicer while a block is decided
  localparam int DESC_QUEUE_DEPTH = 4;          // descriptors waiting for their tokens in the merge unit
  localparam int DESC_FIELDS_W = JOB_W + RANGE_W + BLOCK_W + BEAT_COUNT_W;

endpackage
