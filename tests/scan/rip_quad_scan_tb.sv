// Quad scan shift bench
module rip_quad_scan_tb;
  import rip_pkg::*;

  logic                   clk;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Shift clock at 100 MHz on both clock pins
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Watchdog
  initial begin
    #100ms;
    $fatal(1, "scan shift: watchdog");
  end

  // Hold every functional input at 0 and both resets low, with scan_en high
  rip_quad dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .ring_clk           (clk),
    .ring_rst_n         (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .west0_valid        (1'b0),
    .west0_flit         ('0),
    .west0_credit_valid (),
    .west0_credit_vc    (),
    .east0_valid        (),
    .east0_flit         (),
    .east0_port         (),
    .east0_ready        (1'b0),
    .west1_valid        (1'b0),
    .west1_flit         ('0),
    .west1_credit_valid (),
    .west1_credit_vc    (),
    .east1_valid        (),
    .east1_flit         (),
    .east1_port         (),
    .east1_ready        (1'b0),
    .west2_valid        (1'b0),
    .west2_flit         ('0),
    .west2_credit_valid (),
    .west2_credit_vc    (),
    .east2_valid        (),
    .east2_flit         (),
    .east2_port         (),
    .east2_ready        (1'b0),
    .west3_valid        (1'b0),
    .west3_flit         ('0),
    .west3_credit_valid (),
    .west3_credit_vc    (),
    .east3_valid        (),
    .east3_flit         (),
    .east3_port         (),
    .east3_ready        (1'b0),
    .east_credit_valid  ('0),
    .east_credit_vc     ('0),
    .ring_in_valid      (1'b0),
    .ring_in_data       ('0),
    .ring_node_id       ('0),
    .ring_out_valid     (),
    .ring_out_data      ()
  );

  scan_shift_driver #(.CHAINS(SCAN_CHAINS)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
