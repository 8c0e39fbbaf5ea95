// Route queue rules that the selection keeps

  // count the head requests in flight of each VC, as its route queue does
  reg [7:0] in_flight = 8'd0;

  genvar v;
  for (v = 0; v < 4; v = v + 1) begin : g_rules
    wire issue = g_u_lookup__route_issue[v];
    wire release_front = g_u_lookup__route_release[v];
    wire rewind = g_u_lookup__route_rewind[v];

    always @(posedge clk) begin
      if (!g_u_lookup__reset_n || rewind) begin
        in_flight[2*v +: 2] <= 2'd0;
      end else begin
        in_flight[2*v +: 2] <= in_flight[2*v +: 2] + issue - release_front;
      end
    end

    always @* begin
      assert (!issue || u_lookup__route_present[v]);
      assert (!release_front || (in_flight[2*v +: 2] != 2'd0));
      assert (!(rewind && (issue || release_front)));
    end
  end
