// Route table copies
module rip_route_tables
  import rip_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // port lookups
  input  logic [PORTS-1:0]          lookup_valid,
  input  logic [PORTS-1:0][DEST_W-1:0] lookup_dest,
  output logic [PORTS-1:0]          lookup_turn,
  output logic [1:0][ROUTE_W-1:0]   read_data,

  // ring access
  input  logic [1:0]                ring_read_next,
  input  logic [1:0]                ring_read,
  input  logic [DEST_W-1:0]         ring_read_address,
  input  logic                      ring_write,
  input  logic [DEST_W-1:0]         ring_write_address,
  input  logic [ROUTE_W-1:0]        ring_write_data
);

  logic odd_cycle;

  // cycle parity; the partitions leave reset one cycle after this logic, in an even cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      odd_cycle <= 1'b1;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // copy A serves ports 0 and 1, copy B ports 2 and 3
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                first_turn_next;
    logic                second_turn_next;
    logic                read_enable;
    logic [DEST_W-1:0]   read_address;

    // first port in even cycles, second in odd, unless the ring takes the slot
    assign first_turn_next = odd_cycle & ~ring_read_next[copy];
    assign second_turn_next = ~odd_cycle & ~ring_read_next[copy];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lookup_turn[2*copy] <= 1'b0;
        lookup_turn[2*copy+1] <= 1'b0;
      end else begin
        lookup_turn[2*copy] <= first_turn_next;
        lookup_turn[2*copy+1] <= second_turn_next;
      end
    end

    // read address
    always_comb begin
      read_address = lookup_dest[2*copy];
      if (ring_read[copy]) begin
        read_address = ring_read_address;
      end else if (lookup_turn[2*copy+1]) begin
        read_address = lookup_dest[2*copy+1];
      end
    end

    assign read_enable = ring_read[copy] | (lookup_turn[2*copy] & lookup_valid[2*copy]) | (lookup_turn[2*copy+1] & lookup_valid[2*copy+1]);

    rip_sram_128x64 u_table (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (ring_write),
      .write_address (ring_write_address),
      .write_data    (ring_write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[copy])
    );
  end

endmodule
