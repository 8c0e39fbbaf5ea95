// Selection rules at the route queue's pins

  // count the head requests in flight, as the queue does
  reg [1:0] in_flight = 2'd0;

  always @(posedge clk) begin
    if (!reset_n || rewind) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + issue - release_front;
    end
  end

  // issue only a present route, release only a route in flight, and never rewind with either
  always @* begin
    assume (!issue || g_route_present);
    assume (!release_front || (in_flight != 2'd0));
    assume (!(rewind && (issue || release_front)));
  end
