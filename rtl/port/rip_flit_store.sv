// Flit store
module rip_flit_store
  import rip_pkg::*;
#(
  localparam int ADDRESS_W = 7,
  localparam int ESCAPE_ADDRESS_W = 6,
  localparam int SLOT_W = 6,
  localparam int FLAGS_W = DIMS + 2
) (
  input  logic                              clk,
  input  logic                              scan_en,

  // write from the ingress
  input  logic                              adaptive_write,
  input  logic                              escape_write,
  input  logic [ADDRESS_W-1:0]              write_address,
  input  logic [DATA_W-1:0]                 write_data,
  input  logic [NUM_VCS-1:0]                write_vc,
  input  logic [SLOT_W-1:0]                 write_slot,
  input  logic [FLAGS_W-1:0]                write_flags,

  // adaptive bank read
  input  logic                              adaptive_read,
  input  logic [ADDRESS_W-1:0]              adaptive_read_address,
  input  logic [ESCAPE_VC-1:0]              adaptive_read_vc,
  input  logic [SLOT_W-1:0]                 adaptive_read_slot,
  output logic [DATA_W-1:0]                 adaptive_data,
  output logic [FLAGS_W-1:0]                adaptive_flags,

  // escape bank read
  input  logic                              escape_read,
  input  logic [ESCAPE_ADDRESS_W-1:0]       escape_read_address,
  output logic [DATA_W-1:0]                 escape_data,
  output logic [FLAGS_W-1:0]                escape_flags,

  // flags of the next flit to request
  input  logic [NUM_VCS-1:0][SLOT_W-1:0]    request_slot,
  output logic [NUM_VCS-1:0][FLAGS_W-1:0]   request_flags
);

  localparam int SLICE_COUNT = DATA_W / SLICE_W;

  logic [NUM_VCS-1:0][FLAGS_W-1:0] read_flags;
  logic [FLAGS_W-1:0]              adaptive_flags_next;

  // one macro of each bank per 64-bit slice
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice
    rip_sram_128x64 u_adaptive (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (adaptive_write),
      .write_address (write_address),
      .write_data    (write_data[s*SLICE_W +: SLICE_W]),
      .read_enable   (adaptive_read),
      .read_address  (adaptive_read_address),
      .read_data     (adaptive_data[s*SLICE_W +: SLICE_W])
    );

    rip_sram_64x64 u_escape (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (escape_write),
      .write_address (write_address[ESCAPE_ADDRESS_W-1:0]),
      .write_data    (write_data[s*SLICE_W +: SLICE_W]),
      .read_enable   (escape_read),
      .read_address  (escape_read_address),
      .read_data     (escape_data[s*SLICE_W +: SLICE_W])
    );
  end

  // head, tail and mask of every slot
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam int DEPTH = (v == ESCAPE_VC) ? ESCAPE_DEPTH : ADAPTIVE_DEPTH;

    logic [(1 << SLOT_W)-1:0][FLAGS_W-1:0] flags;

    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic [FLAGS_W-1:0] value;

      always_ff @(posedge clk) begin
        if (write_vc[v] && (write_slot == SLOT_W'(i))) begin
          value <= write_flags;
        end
      end

      assign flags[i] = value;
    end

    // entries past the depth read as zero
    for (genvar i = DEPTH; i < (1 << SLOT_W); i++) begin : g_unused
      assign flags[i] = '0;
    end

    assign request_flags[v] = flags[request_slot[v]];

    if (v == ESCAPE_VC) begin : g_escape_read
      assign read_flags[v] = flags[escape_read_address];
    end else begin : g_adaptive_read
      assign read_flags[v] = flags[adaptive_read_slot];
    end
  end

  // flags beside the read data
  always_comb begin
    adaptive_flags_next = '0;
    for (int v = 0; v < ESCAPE_VC; v++) begin
      if (adaptive_read_vc[v]) begin
        adaptive_flags_next = read_flags[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    adaptive_flags <= adaptive_flags_next;
    escape_flags <= read_flags[ESCAPE_VC];
  end

endmodule
