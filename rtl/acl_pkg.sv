// Kantele-ACL shared definitions
package acl_pkg;

  // Prefix table size of each slice
  localparam int PREFIX_ENTRIES = 20;

  // Element buffer of each slice, four lane banks
  localparam int ELEMENT_ENTRIES = 128;

  // Slice count and reorder tags
  localparam int SLICES = 4;
  localparam int TAG_BITS = 6;

  // Scan chains of the top and of each slice
  localparam int TOP_CHAINS = 4;
  localparam int SLICE_CHAINS = 8;
  localparam int SCAN_PORTS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Link commands
  localparam logic [1:0] LINK_ELEMENT = 2'd0;
  localparam logic [1:0] LINK_WRITE = 2'd1;
  localparam logic [1:0] LINK_READ = 2'd2;
  localparam logic [1:0] LINK_CLOSE = 2'd3;

  // Table codes
  localparam logic [2:0] TABLE_PREFIX = 3'd0;
  localparam logic [2:0] TABLE_FIELD_A = 3'd1;
  localparam logic [2:0] TABLE_FIELD_B = 3'd2;
  localparam logic [2:0] TABLE_COMBINE = 3'd3;
  localparam logic [2:0] TABLE_COMBINATION = 3'd4;
  localparam logic [2:0] TABLE_ACTION = 3'd5;

  // Register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_POWER = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_DATA0 = 16'h0008;
  localparam logic [15:0] ADDR_TABLE = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h4B41434C;

  // Power states
  localparam logic [2:0] POWER_OFF = 3'd0;
  localparam logic [2:0] POWER_WAIT_LOW = 3'd1;
  localparam logic [2:0] POWER_WAIT_HIGH = 3'd2;
  localparam logic [2:0] POWER_RESET = 3'd3;
  localparam logic [2:0] POWER_ON = 3'd4;
  localparam logic [2:0] POWER_DRAIN = 3'd5;

  // Verdict status bits
  localparam int STATUS_BYPASS = 24;
  localparam int STATUS_TRUNCATED = 25;
  localparam int STATUS_SL_RANGE = 26;
  localparam int STATUS_FORMAT = 27;
  localparam int STATUS_RAIL_FAIL = 28;

  // Packet error flags, as carried beside a packet
  typedef struct packed {
    logic rail_fail;
    logic format;
    logic sl_range;
    logic truncated;
  } packet_flags_t;

  // Timing of the ingress gap timer and the slice reset
  localparam int GAP_LIMIT = 256;
  localparam int SLICE_RESET_CYCLES = 16;

endpackage
