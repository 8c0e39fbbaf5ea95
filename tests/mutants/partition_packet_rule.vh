// Packet rule inside the partition
`include "ingress_environment.vh"

  // a granted body of the escape input VC follows its head's escape grant
  always @* begin
    if (grant_valid && g_outcome_live && g_outcome_vc[3] && !g_outcome_head) begin
      assert (g_packet_vc[9]);
    end
  end
