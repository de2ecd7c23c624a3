// Sizes and codes shared by the MBD units
package mbd_pkg;

  // Top-contributor table, sized from the synthesized cell count
  parameter int TOP_ENTRIES = 32;
  parameter int TABLE_INDEX_WIDTH = 6;

  // Row path
  parameter int LANES = 16;
  parameter int QUEUES = 128;
  parameter int PROFILES = 8;
  parameter int ROW_BITS = 256;

  // Ring: 128 slots of 8 rows, four groups of four 256x64 macros
  parameter int SLOTS = 128;
  parameter int RING_GROUPS = 4;
  parameter int RING_SLICES = 4;

  // Flow log in two 256x64 macros
  parameter int LOG_ENTRIES = 512;

  // Export credit and read latency
  parameter int EXPORT_CREDITS = 8;
  parameter int EXPORT_LATENCY = 6;

  // Arm state codes, as read in STATUS
  typedef enum logic [2:0] {
    STATE_IDLE         = 3'd0,
    STATE_CLEARING     = 3'd1,
    STATE_ARMED        = 3'd2,
    STATE_POST_TRIGGER = 3'd3,
    STATE_FROZEN       = 3'd4,
    STATE_DONE         = 3'd5
  } state_t;

endpackage
