// Reset synchronizers
module rip_reset_control
  import rip_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic             core_reset_n,
  output logic [PORTS-1:0] port_reset_n,
  output logic             core_fifo_reset_n,
  output logic             ring_reset_n,
  output logic             ring_fifo_reset_n
);

  logic core_sync_n;
  logic ring_sync_n;
  logic ring_in_core_n;
  logic core_in_ring_n;

  // synchronize each reset in its own domain
  rip_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  rip_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_n)
  );

  // carry each synchronized reset into the other domain
  rip_sync u_ring_to_core (
    .clk (clk),
    .d   (ring_sync_n),
    .q   (ring_in_core_n)
  );

  rip_sync u_core_to_ring (
    .clk (ring_clk),
    .d   (core_sync_n),
    .q   (core_in_ring_n)
  );

  // core domain copies
  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
    port_reset_n <= {PORTS{core_sync_n}};
  end

  // ring domain reset
  assign ring_reset_n = ring_sync_n;

  // FIFO sides stop in the cycle the synchronizers show either reset, so a
  // side stops before the other side's cleared pointer can reach it
  assign core_fifo_reset_n = core_sync_n & ring_in_core_n;
  assign ring_fifo_reset_n = ring_sync_n & core_in_ring_n;

endmodule
