// Gumweed-PRU package

package pru_pkg;

  // lane count
  localparam int LANES = 6;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_BUS_CHAINS = 2;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CORE_CHAINS + TOP_BUS_CHAINS + TOP_RING_CHAINS;

  // fill kinds
  localparam logic [1:0] KIND_INDEX = 2'd0;
  localparam logic [1:0] KIND_PATCH = 2'd1;
  localparam logic [1:0] KIND_GEOMETRY = 2'd2;
  localparam logic [1:0] KIND_ATTRIBUTE = 2'd3;

  // beats per stripe row and per patch table
  localparam int GEOMETRY_BEATS = 16;
  localparam int ATTRIBUTE_BEATS = 32;
  localparam int PATCH_BEATS = 64;

  // lane beat buffers, in beats
  localparam int GEOMETRY_BUFFERS = 2;
  localparam int ATTRIBUTE_BUFFERS = 4;

  // merger input FIFO depth, equal to the credits of each lane
  localparam int MERGE_DEPTH = 4;

  // outstanding read limit
  localparam int MAX_OUTSTANDING = 256;

  // passing bus width
  localparam int PASS_WIDTH = 600;

  // ring word
  localparam int RING_WIDTH = 34;

endpackage
