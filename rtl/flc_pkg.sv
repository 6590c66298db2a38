// Widths and constants shared by the flush coalescer units
package flc_pkg;

  // Sizing
  localparam int INFLIGHT_ENTRIES = 48;

  // Events and records
  localparam int KEY_W = 16;
  localparam int PAGE_W = 10;
  localparam int FRAME_W = 22;
  localparam int RECORD_W = 32;
  localparam int SEQ_W = 8;
  localparam int STRIPE_TAG_W = 8;

  // Directory
  localparam int SETS = 128;
  localparam int SET_W = 7;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int WAY_TAG_W = 9;
  localparam int WAY_BITS = 16;
  localparam int DIR_ROW_W = WAYS * WAY_BITS;
  localparam int COUNT_W = 5;
  localparam int STAMP_W = 2;

  // Bucket rows
  localparam int RECORDS = 16;
  localparam int ROW_W = RECORDS * RECORD_W;
  localparam int SLICES = 4;
  localparam int SLICE_RECORDS = RECORDS / SLICES;
  localparam int SLICE_W = SLICE_RECORDS * RECORD_W;
  localparam int ROW_ADDR_W = 8;
  localparam int ROW_ID_W = WAY_W + SET_W;

  // Intake, whose pointer and count widths assume these two values
  localparam int EVENT_WINDOW = 16;
  localparam int QUEUE_DEPTH = 16;

  // Operations in the bucket pipeline
  localparam logic [1:0] OP_DIRTY = 2'd0;
  localparam logic [1:0] OP_INVAL = 2'd1;
  localparam logic [1:0] OP_AGE = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  // Descriptor reasons
  localparam logic [1:0] REASON_FULL = 2'd0;
  localparam logic [1:0] REASON_AGED = 2'd1;
  localparam logic [1:0] REASON_EVICTED = 2'd2;
  localparam logic [1:0] REASON_FLUSH = 2'd3;

  // Way field inside a directory row
  typedef struct packed {
    logic [WAY_TAG_W-1:0] tag;
    logic                 valid;
    logic [3:0]           count;
    logic [STAMP_W-1:0]   stamp;
  } way_t;

endpackage
