// Falkenberg-RIP parameters
package rip_pkg;

  // flit layout
  localparam int FLIT_W = 264;
  localparam int DATA_W = 256;
  localparam int VC_LSB = 256;
  localparam int HEAD_BIT = 259;
  localparam int TAIL_BIT = 260;
  localparam int MASK_LSB = 261;
  localparam int DIMS = 3;

  // virtual channels
  localparam int ADAPTIVE_VCS = 3;
  localparam int NUM_VCS = ADAPTIVE_VCS + 1;
  localparam int ESCAPE_VC = ADAPTIVE_VCS;
  localparam int VC_W = 3;

  // flit store
  localparam int ADAPTIVE_ENTRIES = 128;
  localparam int ADAPTIVE_DEPTH = ADAPTIVE_ENTRIES / ADAPTIVE_VCS;
  localparam int ESCAPE_DEPTH = 64;
  localparam int SLICES = 4;
  localparam int SLICE_W = 64;

  // switch outputs and destinations
  localparam int OUTPUTS = 32;
  localparam int PORT_W = 5;
  localparam int DEST_W = 7;
  localparam int TERMINAL_LSB = 7;

  // route entry
  localparam int ROUTE_W = 64;
  localparam int CANDIDATES = 4;
  localparam int CAND_W = 9;

  // credits
  localparam int CREDIT_W = 7;
  localparam int LEVEL_W = 2;
  localparam int OUT_VCS = OUTPUTS * NUM_VCS;
  localparam int LEVELS_W = OUT_VCS * LEVEL_W;
  localparam int SEQ_W = 2;

  // ports and ring
  localparam int PORTS = 4;
  localparam int RING_W = 80;
  localparam int NODE_W = 4;
  localparam int PORT_CHAINS = 4;
  localparam int SCAN_CHAINS = PORTS * PORT_CHAINS + 3;

  // configuration
  localparam int STALL_W = 8;
  localparam int BIAS_W = 2;

endpackage
