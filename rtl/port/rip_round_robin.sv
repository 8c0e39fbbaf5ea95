// Round-robin arbiter
module rip_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] after_grant;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;

  // lowest request after the last grant, else lowest request
  assign masked = request & after_last;
  assign first_masked = masked & (~masked + WIDTH'(1));
  assign first_any = request & (~request + WIDTH'(1));
  assign grant = (|masked) ? first_masked : first_any;

  // positions after this grant
  assign after_grant[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_after
    assign after_grant[i] = |grant[i-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_last <= '0;
    end else if (advance && (|request)) begin
      after_last <= after_grant;
    end
  end

endmodule
