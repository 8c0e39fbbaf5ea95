// Ingress
module rip_ingress
  import rip_pkg::*;
#(
  localparam int ADDRESS_W = 7,
  localparam int SLOT_W = 6,
  localparam int COUNT_W = 7,
  localparam int FLAGS_W = DIMS + 2
) (
  input  logic                             clk,
  input  logic                             reset_n,

  // west link
  input  logic                             west_valid,
  input  logic [FLIT_W-1:0]                west_flit,
  output logic                             west_credit_valid,
  output logic [VC_W-1:0]                  west_credit_vc,

  // slot release
  input  logic [NUM_VCS-1:0]               free,

  // flit store write
  output logic                             adaptive_write,
  output logic                             escape_write,
  output logic [ADDRESS_W-1:0]             write_address,
  output logic [DATA_W-1:0]                write_data,
  output logic [NUM_VCS-1:0]               write_vc,
  output logic [SLOT_W-1:0]                write_slot,
  output logic [FLAGS_W-1:0]               write_flags,
  output logic [NUM_VCS-1:0][COUNT_W-1:0]  occupancy,

  // new head for lookup
  output logic [NUM_VCS-1:0]               push,
  output logic [DEST_W-1:0]                push_dest,
  output logic [PORT_W-1:0]                push_terminal
);

  logic                            input_valid;
  logic [FLIT_W-1:0]               input_flit;
  logic [VC_W-1:0]                 input_vc;
  logic [NUM_VCS-1:0]              full;
  logic [NUM_VCS-1:0]              accept;
  logic [NUM_VCS-1:0][SLOT_W-1:0]  write_pointer;
  logic [NUM_VCS-1:0][ADDRESS_W-1:0] vc_address;

  // input register, sampled every cycle
  always_ff @(posedge clk) begin
    input_valid <= west_valid & reset_n;
    input_flit <= west_flit;
  end

  assign input_vc = input_flit[VC_LSB +: VC_W];

  // accept unless the VC is out of range or full
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    localparam int DEPTH = (v == ESCAPE_VC) ? ESCAPE_DEPTH : ADAPTIVE_DEPTH;
    localparam int BASE = (v == ESCAPE_VC) ? 0 : v * ADAPTIVE_DEPTH;

    assign full[v] = (occupancy[v] == COUNT_W'(DEPTH));
    assign accept[v] = input_valid & (input_vc == VC_W'(v)) & ~full[v] & reset_n;
    assign vc_address[v] = ADDRESS_W'(BASE) + ADDRESS_W'(write_pointer[v]);

    // write pointer
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[v] <= '0;
      end else if (accept[v]) begin
        if (write_pointer[v] == SLOT_W'(DEPTH - 1)) begin
          write_pointer[v] <= '0;
        end else begin
          write_pointer[v] <= write_pointer[v] + SLOT_W'(1);
        end
      end
    end

    // occupancy from write to grant
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        occupancy[v] <= '0;
      end else if (accept[v] != free[v]) begin
        if (accept[v]) begin
          occupancy[v] <= occupancy[v] + COUNT_W'(1);
        end else begin
          occupancy[v] <= occupancy[v] - COUNT_W'(1);
        end
      end
    end
  end

  // flit store write
  assign write_vc = accept;
  assign adaptive_write = |accept[ESCAPE_VC-1:0];
  assign escape_write = accept[ESCAPE_VC];
  assign write_data = input_flit[DATA_W-1:0];
  assign write_flags = {input_flit[MASK_LSB +: DIMS], input_flit[TAIL_BIT], input_flit[HEAD_BIT]};

  always_comb begin
    write_address = '0;
    write_slot = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (input_vc == VC_W'(v)) begin
        write_address = vc_address[v];
        write_slot = write_pointer[v];
      end
    end
  end

  // head for lookup
  assign push = input_flit[HEAD_BIT] ? accept : '0;
  assign push_dest = input_flit[DEST_W-1:0];
  assign push_terminal = input_flit[TERMINAL_LSB +: PORT_W];

  // credit return
  rip_credit_return u_credit_return (
    .clk          (clk),
    .reset_n      (reset_n),
    .free         (free),
    .credit_valid (west_credit_valid),
    .credit_vc    (west_credit_vc)
  );

endmodule
