// Escape grant rule at the allocator pins

  // remember which port presented an escape head, or an adaptive one for the bad input
  reg [3:0] escape_head_asked = 4'd0;

  always @(posedge clk) begin
`ifdef ADAPTIVE_HEADS
    escape_head_asked <= req_valid & req_head & ~req_escape;
`else
    escape_head_asked <= req_valid & req_head & req_escape;
`endif
  end

  // a granted escape head gets the escape VC
  genvar p;
  for (p = 0; p < 4; p = p + 1) begin : g_port
    always @* begin
      if (g_grant_valid[p] && escape_head_asked[p]) begin
        assert (g_grant_vc[3*p +: 3] == 3'd3);
      end
    end
  end
