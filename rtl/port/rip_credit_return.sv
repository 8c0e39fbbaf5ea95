// Credit return to the upstream switch
module rip_credit_return
  import rip_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [NUM_VCS-1:0] free,
  output logic               credit_valid,
  output logic [VC_W-1:0]    credit_vc
);

  localparam int OWED_W = 7;
  localparam int START_W = 5;

  logic [START_W-1:0]             startup_count;
  logic                           return_open;
  logic [NUM_VCS-1:0][OWED_W-1:0] owed;
  logic [NUM_VCS-1:0]             owing;
  logic [NUM_VCS-1:0]             pick;
  logic [NUM_VCS-1:0]             returned;
  logic [VC_W-1:0]                pick_vc;

  // startup delay, saturating at 16
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup_count <= '0;
    end else if (!startup_count[START_W-1]) begin
      startup_count <= startup_count + START_W'(1);
    end
  end

  // first credit leaves on the sixteenth edge after reset ends
  assign return_open = (startup_count >= START_W'(15));

  // pick a VC that is owed credits
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_owing
    assign owing[v] = (owed[v] != '0);
  end

  rip_round_robin #(
    .WIDTH (NUM_VCS)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (owing),
    .advance (return_open),
    .grant   (pick)
  );

  assign returned = return_open ? pick : '0;

  always_comb begin
    pick_vc = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (pick[v]) begin
        pick_vc = VC_W'(v);
      end
    end
  end

  // owed credits, the whole buffer after reset
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_owed
    localparam int DEPTH = (v == ESCAPE_VC) ? ESCAPE_DEPTH : ADAPTIVE_DEPTH;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed[v] <= OWED_W'(DEPTH);
      end else if (free[v] != returned[v]) begin
        if (free[v]) begin
          owed[v] <= owed[v] + OWED_W'(1);
        end else begin
          owed[v] <= owed[v] - OWED_W'(1);
        end
      end
    end
  end

  // credit output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
      credit_vc <= '0;
    end else begin
      credit_valid <= return_open & (|owing);
      credit_vc <= pick_vc;
    end
  end

endmodule
