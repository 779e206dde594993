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

  // Grant one of the merge's five sources (the four packet queues, then the
  // bypass queue) from their registered flags: ready, and whether the
  // source's head tag equals the reorder head, the tag after it and the one
  // after that as they stood a cycle before. issued says that the reorder
  // head has moved on by one since.
  // The head wins, then the tag after it, else the lowest ready source. The
  // reorder buffer registers the grant, so a head granted in one cycle
  // issues in the next while it is still the head. Tags in flight are
  // unique, so when no source holds the head it is in the reorder buffer or
  // still in a slice, and the tag after it is the next one needed. Every
  // source and the merge make this grant themselves, from the same flags,
  // so that no pop crosses the east band twice in a cycle.
  function automatic logic [4:0] merge_grant(input logic [4:0] ready, input logic [4:0] at_head, input logic [4:0] at_next, input logic [4:0] at_after, input logic issued);
    logic [4:0] match;
    logic [4:0] follow;
    logic [4:0] grant;
    match = ready & (issued ? at_next : at_head);
    follow = ready & (issued ? at_after : at_next);
    grant = '0;
    if (|match) begin
      grant = match;
    end else if (|follow) begin
      grant = follow;
    end else begin
      for (int k = 4; k >= 0; k--) begin
        if (ready[k]) begin
          grant = 5'(1) << k;
        end
      end
    end
    return grant;
  endfunction

  // Timing of the ingress gap timer and the slice reset
  localparam int GAP_LIMIT = 256;
  localparam int SLICE_RESET_CYCLES = 16;

endpackage
