// West link rules at the ingress register

  // every flit in the input register outside reset is accepted, and packets begin with a head
  wire [2:0] input_vc = g_u_ingress_input_flit[258:256];
  reg  [3:0] in_packet = 4'd0;

  genvar v;
  for (v = 0; v < 4; v = v + 1) begin : g_link
    wire arrived = g_u_ingress_input_valid && (input_vc == v);
    wire [6:0] depth = (v == 3) ? 7'd64 : 7'd42;

    always @(posedge clk) begin
      if (!g_reset_n) begin
        in_packet[v] <= 1'b0;
      end else if (arrived) begin
        in_packet[v] <= !g_u_ingress_input_flit[260];
      end
    end

    // a flit in the register as a reset begins is dropped, so it is left free
    always @* begin
      if (arrived && g_reset_n) begin
        assume (g_occupancy[7*v +: 7] != depth);
`ifndef UNFRAMED
        assume (g_u_ingress_input_flit[259] == !in_packet[v]);
`endif
      end
    end
  end

`ifndef FREE_GRANT_VC
  // a granted escape head gets the escape VC
  reg escape_head_asked = 1'b0;

  always @(posedge clk) begin
    escape_head_asked <= g_req_valid && g_req_head && g_req_escape;
  end

  always @* begin
    if (grant_valid && escape_head_asked) begin
      assume (grant_vc == 3'd3);
    end
  end
`endif
