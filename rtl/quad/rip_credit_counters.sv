// Downstream credit counters
module rip_credit_counters
  import rip_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // credit returns from the switch
  input  logic [OUTPUTS-1:0]          east_credit_valid,
  input  logic [OUTPUTS*VC_W-1:0]     east_credit_vc,

  // allocator
  input  logic [OUT_VCS-1:0]          credit_take,
  output logic [OUT_VCS-1:0]          credit_nonzero,

  // levels, one registered copy per pair of ports
  output logic [1:0][LEVELS_W-1:0]    credit_level
);

  logic [OUTPUTS-1:0]                 return_valid;
  logic [OUTPUTS-1:0][VC_W-1:0]       return_vc;
  logic [OUT_VCS-1:0][CREDIT_W-1:0]   counter;

  // level of a count: 0 is exactly zero
  function automatic logic [LEVEL_W-1:0] level_of(input logic [CREDIT_W-1:0] count);
    level_of[1] = |count[CREDIT_W-1:2];
    level_of[0] = (|count[CREDIT_W-1:4]) | (~(|count[3:2]) & (|count[1:0]));
  endfunction

  // credit return register, enable on D for the VC
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= '0;
      return_vc <= '0;
    end else begin
      return_valid <= east_credit_valid;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (east_credit_valid[o]) begin
          return_vc[o] <= east_credit_vc[o*VC_W+:VC_W];
        end
      end
    end
  end

  // counters; the next count and level are picked from values prepared
  // from registered state, so the late grant drives only the select
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic [CREDIT_W-1:0] returned_count;
    logic [CREDIT_W-1:0] count_up;
    logic [LEVEL_W-1:0]  level_up;

    // one return per output and cycle, so one incrementer per output
    always_comb begin
      returned_count = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (return_vc[o] == VC_W'(v)) begin
          returned_count = counter[o*NUM_VCS+v];
        end
      end
    end

    assign count_up = returned_count + CREDIT_W'(1);
    assign level_up = level_of(count_up);

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      localparam int INDEX = o * NUM_VCS + v;
      logic                increment;
      logic [CREDIT_W-1:0] count_down;
      logic [CREDIT_W-1:0] counter_next;
      logic [LEVEL_W-1:0]  level_next;

      assign increment = return_valid[o] & (return_vc[o] == VC_W'(v));
      assign count_down = counter[INDEX] - CREDIT_W'(1);

      always_comb begin
        counter_next = counter[INDEX];
        level_next = credit_level[0][INDEX*LEVEL_W+:LEVEL_W];
        if (credit_take[INDEX] & ~increment) begin
          counter_next = count_down;
          level_next = level_of(count_down);
        end else if (~credit_take[INDEX] & increment) begin
          counter_next = count_up;
          level_next = level_up;
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          counter[INDEX] <= '0;
          credit_level[0][INDEX*LEVEL_W+:LEVEL_W] <= '0;
          credit_level[1][INDEX*LEVEL_W+:LEVEL_W] <= '0;
        end else begin
          counter[INDEX] <= counter_next;
          credit_level[0][INDEX*LEVEL_W+:LEVEL_W] <= level_next;
          credit_level[1][INDEX*LEVEL_W+:LEVEL_W] <= level_next;
        end
      end

      // a level of 0 means exactly zero credits
      assign credit_nonzero[INDEX] = |credit_level[0][INDEX*LEVEL_W+:LEVEL_W];
    end
  end

endmodule
