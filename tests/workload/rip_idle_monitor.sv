// Idle cycle monitor of a port
module rip_idle_monitor
  import rip_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      east_valid,
  input  logic                      east_ready,
  input  logic [NUM_VCS-1:0]        issue,
  input  logic [NUM_VCS-1:0]        outcome_deny,
  input  logic                      room,
  input  logic [NUM_VCS-1:0]        outcome_grant,
  input  logic                      outcome_head,
  input  logic                      outcome_tail,
  input  logic [PORT_W-1:0]         outcome_port,
  input  logic [VC_W-1:0]           grant_vc,
  input  logic [NUM_VCS-1:0][6:0]   occupancy,
  input  logic [NUM_VCS-1:0]        write_vc,
  input  logic [4:0]                write_flags,
  input  logic [NUM_VCS-1:0][1:0]   issued,
  input  logic [NUM_VCS-1:0]        head_front,
  input  logic [NUM_VCS-1:0]        flit_ready,
  input  logic [NUM_VCS-1:0]        route_present,
  input  logic [NUM_VCS-1:0]        head_ready,
  input  logic [NUM_VCS-1:0]        escape_class,
  input  logic [NUM_VCS-1:0]        eligible
);

  longint cycle;

  // count core cycles from the partition's reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // print one line a cycle: east transfer, issue, grant queue room, then each VC's state
  always_ff @(posedge clk) begin
    if (reset_n) begin
      automatic string line;
      line = $sformatf("IDLEMON %m %0d %0d %0d %0d %0d %0d%0d%0d", $root.rip_quad_tb.cycle, cycle, east_valid & east_ready, |issue, room,
                       |write_vc, write_flags[0], write_flags[1]);
      for (int v = 0; v < NUM_VCS; v++) begin
        line = {line, $sformatf(" %0d:%0d:%0d:%0d%0d%0d%0d%0d%0d%0d%0d", v, write_vc[v], occupancy[v] + 7'(write_vc[v]), head_front[v],
                                flit_ready[v], route_present[v], head_ready[v], escape_class[v], eligible[v],
                                issued[v], outcome_deny[v])};
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (outcome_grant[v]) begin
          line = {line, $sformatf(" g:%0d:%0d:%0d:%0d%0d", v, outcome_port, grant_vc, outcome_head, outcome_tail)};
        end
      end
      $display("%s", line);
    end
  end

endmodule

// Each port's monitor reads the selection and head stage where they stand
bind rip_port rip_idle_monitor u_idle_monitor (
  .clk           (clk),
  .reset_n       (reset_n),
  .east_valid    (east_valid),
  .east_ready    (east_ready),
  .issue         (issue),
  .outcome_deny  (outcome_deny),
  .room          (u_selection.room),
  .outcome_grant (outcome_grant),
  .outcome_head  (outcome_head),
  .outcome_tail  (outcome_tail),
  .outcome_port  (outcome_port),
  .grant_vc      (grant_vc),
  .occupancy     (occupancy),
  .write_vc      (write_vc),
  .write_flags   (write_flags),
  .issued        (issued),
  .head_front    ({request_flags[3][0], request_flags[2][0], request_flags[1][0], request_flags[0][0]}),
  .flit_ready    (flit_ready),
  .route_present (route_present),
  .head_ready    (u_selection.head_ready),
  .escape_class  (u_selection.head_escape),
  .eligible      (u_selection.eligible)
);
