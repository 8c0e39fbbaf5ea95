// Scan shift driver and checker
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORT_LIMIT = 8;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int longest;
  int segment;
  int total;
  int cycle;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed;
  bit started;

  // Return the next input bit of one chain: alternating, walking and pseudo-random segments
  function automatic bit pattern(int chain, int t);
    int part;
    int offset;
    part = t / segment;
    offset = t % segment;
    case (part)
      0: return bit'((offset + chain) % 2);
      1: begin
        if (offset < segment / 2) begin
          return offset == chain + 1;
        end
        return offset != segment / 2 + chain + 1;
      end
      2: begin
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
        return lfsr[chain][0];
      end
      default: return 1'b0;
    endcase
  endfunction

  // Read the chain lengths and inversions that the tracer measured
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $fatal(1, "scan shift: no +chain_length_%0d", k);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", k), inverted[k])) begin
        $fatal(1, "scan shift: no +chain_inverted_%0d", k);
      end
      if (length[k] < 1) begin
        $fatal(1, "scan shift: chain %0d has length %0d", k, length[k]);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      lfsr[k] = 16'hACE1 ^ 16'(k * 16'h1357 + 1);
      checked[k] = 0;
      mismatches[k] = 0;
    end
    segment = longest + 1;
    total = 3 * segment + longest;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total);
  end

  // Drive the first bit before the first rising edge
  initial begin
    cycle = 0;
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      stream[k].push_back(pattern(k, 0));
      scan_in[k] = stream[k][0];
    end
    started = 1'b1;
  end

  // Check each output against the bit shifted in exactly its chain length earlier, then drive the next bit
  always @(negedge clk iff started) begin
    cycle++;
    for (int k = 0; k < CHAINS; k++) begin
      if (cycle >= length[k]) begin
        logic expected;
        expected = stream[k][cycle - length[k]] ^ inverted[k];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (mismatches[k] <= REPORT_LIMIT) begin
            $display("scan shift: chain %0d cycle %0d: scan_out = %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
      end
    end
    if (cycle % segment == 0 && cycle <= 3 * segment) begin
      $display("scan shift: cycle %0d of %0d, %0d mismatches so far", cycle, total, mismatches.sum());
    end
    if (cycle == total) begin
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("scan shift: chain %0d: %0d flops, inverted %0d, %0d bits checked, %0d mismatches",
                 k, length[k], inverted[k], checked[k], mismatches[k]);
        if (mismatches[k] != 0 || checked[k] < 3 * segment) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("scan shift: PASS, %0d chains", CHAINS);
      end
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      stream[k].push_back(pattern(k, cycle));
      scan_in[k] <= stream[k][cycle];
    end
  end

endmodule
