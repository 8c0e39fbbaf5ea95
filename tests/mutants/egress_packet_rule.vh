// Packet rule at the egress pins

  // a granted body of the escape input VC follows its head's escape grant
  always @* begin
    if (grant_valid && u_selection__outcome_live && u_selection__outcome_vc[3] && !u_selection__outcome_head) begin
      assume (g_u_selection__packet_vc[9]);
    end
  end
