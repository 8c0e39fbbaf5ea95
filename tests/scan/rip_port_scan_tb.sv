// Partition scan shift bench
module rip_port_scan_tb;
  import rip_pkg::*;

  logic                   clk;
  logic [PORT_CHAINS-1:0] scan_in;
  logic [PORT_CHAINS-1:0] scan_out;

  // Shift clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Watchdog
  initial begin
    #100ms;
    $fatal(1, "scan shift: watchdog");
  end

  // Hold every functional input at 0 and the reset low, with scan_en high
  rip_port dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .west_valid        (1'b0),
    .west_flit         ('0),
    .west_credit_valid (),
    .west_credit_vc    (),
    .east_valid        (),
    .east_flit         (),
    .east_port         (),
    .east_ready        (1'b0),
    .lookup_valid      (),
    .lookup_dest       (),
    .lookup_turn       (1'b0),
    .route_entry       ('0),
    .req_valid         (),
    .req_vc            (),
    .req_head          (),
    .req_tail          (),
    .req_seq           (),
    .req_port          (),
    .req_escape        (),
    .grant_valid       (1'b0),
    .grant_vc          ('0),
    .tail_valid        (),
    .tail_port         (),
    .tail_vc           (),
    .credit_level      ('0),
    .vc_avail_n        ('1),
    .cfg_stall_limit   ('0),
    .cfg_nonmin_bias   ('0)
  );

  scan_shift_driver #(.CHAINS(PORT_CHAINS)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
