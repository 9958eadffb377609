// Sizes, codes and message fields of the snoop-filter slice.
package sf_pkg;

  // DIRECTORY GEOMETRY
  localparam int SETS = 1024;
  localparam int WAYS = 4;
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int CLUSTERS = 16;
  localparam int LINE_BITS = 46;                // address [51:6]
  localparam int SET_BITS = 10;                 // address [15:6]
  localparam int TAG_BITS = 36;                 // address [51:16]
  localparam int ROW_BITS = 8;

  // ENTRY NUMBERING
  localparam int EVICT_ENTRIES = 8;
  localparam int EVICT_BASE = 32;               // eviction entries answer as 32 to 39
  localparam int ENTRY_ID_BITS = 6;

  // REQUEST OPCODES, reqN_data[55:52]
  localparam logic [3:0] OP_RD_SHARED = 4'd0;
  localparam logic [3:0] OP_RD_UNIQUE = 4'd1;
  localparam logic [3:0] OP_CLEAN_EVICT = 4'd2;
  localparam logic [3:0] OP_DIRTY_EVICT = 4'd3;

  // DIRECTORY STATE CODES
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_POISON = 2'd3;

  // ORDERED NETWORK MESSAGE TYPES, ord_data[71:70]
  localparam logic [1:0] ORD_SNP_SHARED = 2'd0;
  localparam logic [1:0] ORD_SNP_INV = 2'd1;
  localparam logic [1:0] ORD_BACK_INV = 2'd2;

  // HOME REQUEST TYPES, home_data[53:52]
  localparam logic [1:0] HOME_READ_SHARED = 2'd0;
  localparam logic [1:0] HOME_READ_UNIQUE = 2'd1;
  localparam logic [1:0] HOME_WRITE_BACK = 2'd2;

  // RESPONSE TYPES, rspN_data[23:22]
  localparam logic [1:0] RSP_ACK = 2'd0;
  localparam logic [1:0] RSP_ACK_NO_DATA = 2'd1;
  localparam logic [1:0] RSP_HOME_DONE = 2'd2;
  localparam logic [1:0] RSP_ACK_DIRTY = 2'd3;

  // ORDERED NETWORK CREDITS
  localparam int ORD_CREDITS = 4;

  // WAY FIELDS, 57 data bits below 7 check bits
  localparam int WAY_DATA_BITS = 57;
  localparam int WAY_CHECK_BITS = 7;

  typedef struct packed {
    logic [1:0] reserved;                       // written zero
    logic [15:0] sharers;
    logic nru;
    logic [1:0] state;
    logic [35:0] tag;
  } way_t;

  // PIPELINE SIZES
  localparam int TRACKER_MAX = 32;              // tracker entries answer as 0 to TRACKER_ENTRIES - 1
  localparam int MATCH_BITS = TRACKER_MAX + EVICT_ENTRIES;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_PTR_BITS = 4;             // slot index and one wrap bit

  // PARK CAUSES OF A BLOCKED PORT
  localparam logic [2:0] PARK_NONE = 3'd0;
  localparam logic [2:0] PARK_ENTRY = 3'd1;
  localparam logic [2:0] PARK_TRACKER = 3'd2;
  localparam logic [2:0] PARK_EVICT = 3'd3;
  localparam logic [2:0] PARK_ORD = 3'd4;
  localparam logic [2:0] PARK_HOME = 3'd5;

  // REQUEST AS CARRIED DOWN THE PIPELINE, reqN_data[63:6]
  typedef struct packed {
    logic [3:0] rtag;
    logic [3:0] cluster;
    logic [3:0] opcode;
    logic [45:0] line;
  } request_t;

endpackage
