// Quad four-state control bench
module rip_quad_xprop_tb;
  import rip_pkg::*;

  localparam realtime CLK_PERIOD = 1.111ns;
  localparam realtime RING_PERIOD = 4.0ns;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int CREDIT_START = 16;
  localparam int ALLOTMENT = 16;
  localparam logic [NODE_W-1:0] NODE = 4'd6;
  localparam logic [NODE_W-1:0] MASTER = 4'd9;

  logic                          clk;
  logic                          rst_n;
  logic                          ring_clk;
  logic                          ring_rst_n;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic [PORTS-1:0]              west_valid;
  logic [FLIT_W-1:0]             west_flit [PORTS];
  logic                          west_credit_valid [PORTS];
  logic [VC_W-1:0]               west_credit_vc [PORTS];
  logic                          east_valid [PORTS];
  logic [FLIT_W-1:0]             east_flit [PORTS];
  logic [PORT_W-1:0]             east_port [PORTS];
  logic [PORTS-1:0]              east_ready;
  logic [OUTPUTS-1:0]            east_credit_valid;
  logic [OUTPUTS*VC_W-1:0]       east_credit_vc;
  logic                          ring_in_valid;
  logic [RING_W-1:0]             ring_in_data;
  logic                          ring_out_valid;
  logic [RING_W-1:0]             ring_out_data;

  // Sample state
  bit                            core_checking;
  bit                            ring_checking;
  int                            core_cycle;
  int                            ring_cycle;
  int                            unknown_count [string];
  int                            unknown_first [string];
  int                            unknown_last [string];
  int                            run_start [string];
  int                            samples;
  int                            credits [PORTS][NUM_VCS];
  int                            sent [PORTS];
  int                            received [PORTS];
  int                            responses;
  string                         phase;

  // Core clock; half periods of 556 and 555 ps keep 1.111 ns at a 1 ps resolution
  initial begin
    clk = 1'b0;
    forever begin
      #0.556ns clk = 1'b1;
      #0.555ns clk = 1'b0;
    end
  end

  // Ring clock, started at an offset because the two clocks are asynchronous
  initial begin
    ring_clk = 1'b0;
    #0.37ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    #20us;
    $fatal(1, "xprop: watchdog");
  end

  rip_quad dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .west0_valid        (west_valid[0]),
    .west0_flit         (west_flit[0]),
    .west0_credit_valid (west_credit_valid[0]),
    .west0_credit_vc    (west_credit_vc[0]),
    .east0_valid        (east_valid[0]),
    .east0_flit         (east_flit[0]),
    .east0_port         (east_port[0]),
    .east0_ready        (east_ready[0]),
    .west1_valid        (west_valid[1]),
    .west1_flit         (west_flit[1]),
    .west1_credit_valid (west_credit_valid[1]),
    .west1_credit_vc    (west_credit_vc[1]),
    .east1_valid        (east_valid[1]),
    .east1_flit         (east_flit[1]),
    .east1_port         (east_port[1]),
    .east1_ready        (east_ready[1]),
    .west2_valid        (west_valid[2]),
    .west2_flit         (west_flit[2]),
    .west2_credit_valid (west_credit_valid[2]),
    .west2_credit_vc    (west_credit_vc[2]),
    .east2_valid        (east_valid[2]),
    .east2_flit         (east_flit[2]),
    .east2_port         (east_port[2]),
    .east2_ready        (east_ready[2]),
    .west3_valid        (west_valid[3]),
    .west3_flit         (west_flit[3]),
    .west3_credit_valid (west_credit_valid[3]),
    .west3_credit_vc    (west_credit_vc[3]),
    .east3_valid        (east_valid[3]),
    .east3_flit         (east_flit[3]),
    .east3_port         (east_port[3]),
    .east3_ready        (east_ready[3]),
    .east_credit_valid  (east_credit_valid),
    .east_credit_vc     (east_credit_vc),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_node_id       (NODE),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  // Record one sample of a signal, and report each run of unknown cycles with its first value
  function automatic void look(string name, bit unknown, string value, string domain, int cycle);
    samples++;
    if (!unknown) begin
      if (run_start.exists(name)) begin
        $display("xprop: %s known again in %s cycle %0d, unknown in cycles %0d to %0d", name, domain, cycle,
                 run_start[name], cycle - 1);
        run_start.delete(name);
      end
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
    if (!run_start.exists(name)) begin
      run_start[name] = cycle;
      $display("xprop: X on %s = %s in %s cycle %0d after reset (%s)", name, value, domain, cycle, phase);
    end
  endfunction

  // Check every core control output and partition control pin once a cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycle++;
      for (int p = 0; p < PORTS; p++) begin
        look($sformatf("west%0d_credit_valid", p), $isunknown(west_credit_valid[p]),
             $sformatf("%b", west_credit_valid[p]), "clk", core_cycle);
        look($sformatf("west%0d_credit_vc", p), $isunknown(west_credit_vc[p]),
             $sformatf("%b", west_credit_vc[p]), "clk", core_cycle);
        look($sformatf("east%0d_valid", p), $isunknown(east_valid[p]),
             $sformatf("%b", east_valid[p]), "clk", core_cycle);
        look($sformatf("east%0d_port", p), $isunknown(east_port[p]),
             $sformatf("%b", east_port[p]), "clk", core_cycle);
      end
      look("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), "clk", core_cycle);
      look("dut.lookup_valid", $isunknown(dut.lookup_valid), $sformatf("%b", dut.lookup_valid), "clk", core_cycle);
      look("dut.lookup_turn", $isunknown(dut.lookup_turn), $sformatf("%b", dut.lookup_turn), "clk", core_cycle);
      look("dut.req_valid", $isunknown(dut.req_valid), $sformatf("%b", dut.req_valid), "clk", core_cycle);
      look("dut.grant_valid", $isunknown(dut.grant_valid), $sformatf("%b", dut.grant_valid), "clk", core_cycle);
      look("dut.tail_valid", $isunknown(dut.tail_valid), $sformatf("%b", dut.tail_valid), "clk", core_cycle);
    end
  end

  // Check the ring control output once a ring cycle
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycle++;
      look("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid), "ring_clk", ring_cycle);
      if (ring_out_valid === 1'b1) begin
        responses++;
      end
    end
  end

  // Count returned upstream credits and delivered flits
  always @(posedge clk) begin
    if (core_checking) begin
      for (int p = 0; p < PORTS; p++) begin
        if (west_credit_valid[p] === 1'b1 && !$isunknown(west_credit_vc[p]) && west_credit_vc[p] <= ESCAPE_VC) begin
          credits[p][west_credit_vc[p]]++;
        end
        if (east_valid[p] === 1'b1 && east_ready[p] === 1'b1) begin
          received[p]++;
        end
      end
    end
  end

  // Return each output's allotment of every VC, one credit a cycle from the 16th cycle after a core reset
  task automatic return_allotment();
    repeat (CREDIT_START) @(negedge clk);
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      repeat (ALLOTMENT) begin
        east_credit_valid <= '1;
        east_credit_vc <= {OUTPUTS{VC_W'(vc)}};
        @(negedge clk);
      end
    end
    east_credit_valid <= '0;
    east_credit_vc <= '0;
  endtask

  // Route entry: two minimal candidates, one non-minimal, and the escape output
  function automatic logic [ROUTE_W-1:0] route(int dest, bit local_route);
    logic [ROUTE_W-1:0] entry;
    entry = '0;
    entry[0 +: CAND_W] = {1'b1, 2'd0, 1'b0, PORT_W'((3 * dest) % OUTPUTS)};
    entry[CAND_W +: CAND_W] = {1'b1, 2'd1, 1'b0, PORT_W'((3 * dest + 1) % OUTPUTS)};
    entry[2 * CAND_W +: CAND_W] = {1'b1, 2'd2, 1'b1, PORT_W'((3 * dest + 2) % OUTPUTS)};
    entry[40:36] = PORT_W'((3 * dest + 2) % OUTPUTS);
    entry[41] = local_route;
    return entry;
  endfunction

  // Send one ring slot
  task automatic ring_send(logic [2:0] opcode, logic [6:0] address, bit copy, logic [63:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {NODE, opcode, address, copy, 1'b0, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // Send one packet on one port, each flit when a credit of its VC is held
  task automatic send_packet(int p, int vc, int flits, int dest, int terminal);
    for (int f = 0; f < flits; f++) begin
      logic [FLIT_W-1:0] flit;
      while (credits[p][vc] == 0) begin
        @(negedge clk);
        west_valid[p] <= 1'b0;
      end
      credits[p][vc]--;
      flit = '0;
      flit[DATA_W-1:0] = {8{32'(p * 1000 + dest * 10 + f)}};
      flit[DEST_W-1:0] = DEST_W'(dest);
      flit[TERMINAL_LSB +: PORT_W] = PORT_W'(terminal);
      flit[VC_LSB +: VC_W] = VC_W'(vc);
      flit[HEAD_BIT] = f == 0;
      flit[TAIL_BIT] = f == flits - 1;
      west_valid[p] <= 1'b1;
      west_flit[p] <= flit;
      sent[p]++;
      @(negedge clk);
    end
    west_valid[p] <= 1'b0;
    west_flit[p] <= '0;
  endtask

  // Core reset alone at its minimum length; the link partners reset their credit state with it
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        credits[p][vc] = 0;
      end
    end
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    fork
      return_allotment();
    join_none
  endtask

  // Ring reset alone at its minimum length
  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
  endtask

  // Write the route entries of the destinations used, then read one back and read a register
  task automatic ring_requests();
    for (int dest = 1; dest <= 5; dest++) begin
      ring_send(3'd1, 7'(dest), 1'b0, route(dest, dest == 5));
    end
    ring_send(3'd2, 7'd1, 1'b0, 64'(MASTER));
    ring_send(3'd4, 7'd2, 1'b0, 64'(MASTER));
    repeat (12) @(negedge ring_clk);
  endtask

  // A few packets on every port, with back-pressure on port 1
  task automatic traffic();
    @(negedge clk);
    fork
      begin
        for (int t = 0; t < 200; t++) begin
          @(negedge clk);
          east_ready[1] <= (t % 3) != 0;
        end
        east_ready[1] <= 1'b1;
      end
      begin
        for (int q = 0; q < PORTS; q++) begin
          fork
            automatic int p = q;
            begin
              send_packet(p, 0, 3, 1 + p, 0);
              send_packet(p, ESCAPE_VC, 2, 1 + (p + 1) % PORTS, 0);
              send_packet(p, 1, 1, 5, 7 + p);
              send_packet(p, 2, 4, 1 + (p + 2) % PORTS, 0);
            end
          join_none
        end
        wait fork;
      end
    join
  endtask

  // Print the upstream credits each port has returned
  task automatic show_credits();
    for (int p = 0; p < PORTS; p++) begin
      string counts;
      counts = "";
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        counts = {counts, $sformatf(" %0d", credits[p][vc])};
      end
      $display("xprop: port %0d holds returned credits by VC:%s", p, counts);
    end
  endtask

  // Stimulus
  initial begin
    // Assertions wait for the reset: before it acts, their disable conditions are unknown
    $assertoff(0, dut);
    phase = "reset";
    core_checking = 1'b0;
    ring_checking = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    samples = 0;
    responses = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    west_valid = '0;
    east_ready = '1;
    east_credit_valid = '0;
    east_credit_vc = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      west_flit[p] = '0;
      sent[p] = 0;
      received[p] = 0;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        credits[p][vc] = 0;
      end
    end

    // Release both resets after their minimum lengths, away from the clock edges
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
        $display("xprop: ring_rst_n released at %0t after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $asserton(0, dut);
        $display("xprop: rst_n released at %0t after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
        fork
          return_allotment();
        join_none
      end
    join

    // Idle: no flits and no ring requests
    phase = "idle";
    $display("xprop: %0d idle cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);
    show_credits();

    phase = "ring";
    $display("xprop: ring writes of route entries, a table read and a register read");
    ring_requests();

    phase = "traffic";
    $display("xprop: packets on every port");
    traffic();
    phase = "drain";
    repeat (DRAIN_CYCLES) @(negedge clk);

    // Ring reset alone, then traffic on the kept route tables
    phase = "ring reset";
    $display("xprop: ring reset alone at cycle %0d", core_cycle);
    ring_reset();
    repeat (20) @(negedge ring_clk);
    phase = "traffic after ring reset";
    ring_requests();
    traffic();
    phase = "drain";
    repeat (DRAIN_CYCLES) @(negedge clk);

    // Core reset alone, then traffic once the credits are back
    phase = "core reset";
    $display("xprop: core reset alone at cycle %0d", core_cycle);
    core_reset();
    phase = "idle after core reset";
    repeat (IDLE_CYCLES) @(negedge clk);
    show_credits();
    phase = "traffic after core reset";
    traffic();
    phase = "drain";
    repeat (DRAIN_CYCLES) @(negedge clk);

    // Report
    for (int p = 0; p < PORTS; p++) begin
      $display("xprop: port %0d sent %0d flits, %0d left on the east link", p, sent[p], received[p]);
      if (received[p] != sent[p]) begin
        $display("xprop: note: port %0d delivered %0d of %0d flits", p, received[p], sent[p]);
      end
    end
    $display("xprop: %0d ring responses", responses);
    $display("xprop: %0d samples in %0d clk and %0d ring_clk cycles", samples, core_cycle, ring_cycle);
    if (unknown_count.size() != 0) begin
      foreach (unknown_count[name]) begin
        $display("xprop: %s unknown in %0d cycles, cycles %0d to %0d", name, unknown_count[name],
                 unknown_first[name], unknown_last[name]);
      end
      $error("xprop: FAIL, %0d signals unknown after reset", unknown_count.size());
    end else begin
      $display("xprop: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
