// Testbench constants and helpers
package rip_tb_pkg;
  import rip_pkg::*;

  // interface figures from the specification
  localparam int ALLOTMENT = 16;
  localparam int RETURN_DELAY = 4;
  localparam int RELEASE_SKEW = 8;
  localparam int PORT_RELEASE_EDGES = 4;
  localparam int FIRST_CREDIT_EDGES = 20;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int HEAD_LATENCY_LIMIT = 13;
  localparam int LOW_PORT_RELEASE_EDGES = 5;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real CORE_PERIOD_NS = 1.111;

  // configuration registers
  localparam int CFG_STALL_LIMIT = 0;
  localparam int CFG_NONMIN_BIAS = 1;
  localparam int CFG_QUAD_ID = 2;
  localparam int STALL_LIMIT_RESET = 64;
  localparam int NONMIN_BIAS_RESET = 1;

  // ring opcodes
  localparam int OP_TABLE_WRITE = 1;
  localparam int OP_TABLE_READ = 2;
  localparam int OP_CONFIG_WRITE = 3;
  localparam int OP_CONFIG_READ = 4;
  localparam int OP_RESPONSE = 5;

  // flit data fields written by the testbench
  localparam int ID_LSB = 16;
  localparam int INDEX_LSB = 48;

  // buffer depth of each input VC
  function automatic int vc_depth(int vc);
    return (vc == ESCAPE_VC) ? ESCAPE_DEPTH : ADAPTIVE_DEPTH;
  endfunction

  // route entry fields
  function automatic int candidate_output(logic [ROUTE_W-1:0] entry, int c);
    return int'(entry[CAND_W*c +: PORT_W]);
  endfunction

  function automatic bit candidate_nonminimal(logic [ROUTE_W-1:0] entry, int c);
    return entry[CAND_W*c + 5];
  endfunction

  function automatic int candidate_dimension(logic [ROUTE_W-1:0] entry, int c);
    return int'(entry[CAND_W*c + 6 +: 2]);
  endfunction

  function automatic bit candidate_valid(logic [ROUTE_W-1:0] entry, int c);
    return entry[CAND_W*c + 8];
  endfunction

  function automatic int escape_output(logic [ROUTE_W-1:0] entry);
    return int'(entry[36 +: PORT_W]);
  endfunction

  function automatic bit local_entry(logic [ROUTE_W-1:0] entry);
    return entry[41];
  endfunction

  function automatic logic [CAND_W-1:0] candidate_field(int out, bit nonminimal, int dimension);
    return {1'b1, 2'(dimension), nonminimal, 5'(out)};
  endfunction

  // candidate allowed by the misroute mask
  function automatic bit candidate_allowed(logic [ROUTE_W-1:0] entry, int c, logic [DIMS-1:0] mask);
    if (!candidate_valid(entry, c)) begin
      return 1'b0;
    end
    if (candidate_nonminimal(entry, c) && candidate_dimension(entry, c) < DIMS) begin
      return !mask[candidate_dimension(entry, c)];
    end
    return 1'b1;
  endfunction

  // ring slot layout
  function automatic logic [RING_W-1:0] ring_slot(int target, int opcode, int address, int copy, logic [63:0] data);
    logic [RING_W-1:0] slot;
    slot = '0;
    slot[79:76] = 4'(target);
    slot[75:73] = 3'(opcode);
    slot[72:66] = 7'(address);
    slot[65] = 1'(copy);
    slot[63:0] = data;
    return slot;
  endfunction

  // flit payload, reproducible from packet id and flit index
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x * 32'h9E3779B1;
  endfunction

  function automatic logic [DATA_W-1:0] flit_payload(logic [31:0] id, int index, int dest, int terminal);
    logic [DATA_W-1:0] data;
    logic [31:0] word;
    word = mix(id ^ (32'(index) << 20) ^ 32'h5A17C3E1);
    for (int w = 0; w < DATA_W / 32; w++) begin
      word = mix(word + 32'(w));
      data[32*w +: 32] = word;
    end
    data[ID_LSB +: 32] = id;
    data[INDEX_LSB +: 16] = 16'(index);
    if (index == 0) begin
      data[DEST_W-1:0] = DEST_W'(dest);
      data[TERMINAL_LSB +: PORT_W] = PORT_W'(terminal);
    end
    return data;
  endfunction

endpackage
