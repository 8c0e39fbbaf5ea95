--- a/rtl/port/rip_head_stage.sv
+++ b/rtl/port/rip_head_stage.sv
@@ -44,6 +44,7 @@
   output logic [NUM_VCS-1:0]                flit_ready,
   output logic [NUM_VCS-1:0]                stalled,
   input  logic [NUM_VCS-1:0][1:0]           route_count,
+  input  logic [NUM_VCS-1:0]                no_credit,
   input  logic [STALL_W-1:0]                cfg_stall_limit,
 
   // head registers
@@ -208,8 +209,10 @@
       end
     end
 
-    // stall timer of the head at the front
-    assign timer_count = boundary[v] & (occupancy[v] != '0) & (route_count[v] != 2'd0) & (timer != '1);
+    // Count only while the head has no request in flight, because the
+    // selection's route and flags then belong to the flit after the head.
+    assign timer_count = boundary[v] & (occupancy[v] != '0) & (route_count[v] != 2'd0) & (timer != '1) &
+                         (issued[v] == 2'd0) & no_credit[v];
     assign timer_clear = outcome_grant[v] & outcome_head;
     always_ff @(posedge clk) begin
       if (!reset_n || timer_clear) begin
@@ -220,6 +223,13 @@
     end
 
     assign stalled[v] = (timer >= cfg_stall_limit);
+
+    // the timer rises only while its head lacks a credit with no request in flight
+    assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+      (timer > $past(timer)) |-> ($past(no_credit[v]) && ($past(issued[v]) == 2'd0)));
+
+    // a granted head leaves the timer at 0
+    assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $past(timer_clear) |-> (timer == '0));
   end
 
   // adaptive bank: a fill goes first, so that no VC waits behind another's stream
--- a/rtl/port/rip_port.sv
+++ b/rtl/port/rip_port.sv
@@ -100,6 +100,7 @@
   logic [NUM_VCS-1:0][1:0]          issued;
   logic [NUM_VCS-1:0]               flit_ready;
   logic [NUM_VCS-1:0]               stalled;
+  logic [NUM_VCS-1:0]               no_credit;
   logic [NUM_VCS-1:0]               outcome_grant;
   logic [NUM_VCS-1:0]               outcome_deny;
   logic                             outcome_live;
@@ -227,6 +228,7 @@
     .flit_ready            (flit_ready),
     .stalled               (stalled),
     .route_count           (route_count),
+    .no_credit             (no_credit),
     .cfg_stall_limit       (stall_limit),
     .head_flit             (head_flit)
   );
@@ -257,6 +259,7 @@
     .tail_left       (tail_left),
     .packet_vc       (packet_vc),
     .packet_port     (packet_port),
+    .no_credit       (no_credit),
     .issue           (issue),
     .issue_ahead     (issue_ahead),
     .route_issue     (route_issue),
--- a/rtl/port/rip_selection.sv
+++ b/rtl/port/rip_selection.sv
@@ -39,6 +39,7 @@
   input  logic [NUM_VCS-1:0]                tail_left,
   input  logic [NUM_VCS-1:0][VC_W-1:0]      packet_vc,
   input  logic [NUM_VCS-1:0][PORT_W-1:0]    packet_port,
+  output logic [NUM_VCS-1:0]                no_credit,
 
   // request issued in this cycle
   output logic [NUM_VCS-1:0]                issue,
@@ -62,6 +63,7 @@
   // registered view of the downstream state
   logic [OUTPUTS-1:0][LEVEL_W-1:0]  best_level;
   logic [OUTPUTS-1:0]               escape_ready;
+  logic [OUTPUTS-1:0]               no_adaptive_credit;
   logic [NUM_VCS-1:0][LEVEL_W-1:0]  packet_level;
   logic [NUM_VCS-1:0]               body_ready;
   logic [NUM_VCS-1:0][2:0]          tails_held;
@@ -103,13 +105,18 @@
   logic [DIMS-1:0]                  pick_mask;
   logic [OUTPUTS-1:0][LEVEL_W-1:0]  best_next;
   logic [OUTPUTS-1:0]               escape_next;
+  logic [OUTPUTS-1:0]               no_credit_next;
   logic [NUM_VCS-1:0][LEVEL_W-1:0]  packet_level_next;
 
-  // best adaptive level and escape readiness of every output
+  // best adaptive level, adaptive credit and escape readiness of every output
   always_comb begin
     for (int o = 0; o < OUTPUTS; o++) begin
       best_next[o] = '0;
+      no_credit_next[o] = 1'b1;
       for (int w = 0; w < ESCAPE_VC; w++) begin
+        if (credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W] != '0) begin
+          no_credit_next[o] = 1'b0;
+        end
         if (vc_avail[o * NUM_VCS + w] && (credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W] > best_next[o])) begin
           best_next[o] = credit_level[(o * NUM_VCS + w) * LEVEL_W +: LEVEL_W];
         end
@@ -135,6 +142,7 @@
   always_ff @(posedge clk) begin
     best_level <= best_next;
     escape_ready <= escape_next;
+    no_adaptive_credit <= no_credit_next;
     packet_level <= packet_level_next;
   end
 
@@ -158,6 +166,7 @@
     logic [DIMS-1:0]                 flit_mask;
     logic [CANDIDATES-1:0]           allowed;
     logic [CANDIDATES-1:0]           ready;
+    logic [CANDIDATES-1:0]           without_credit;
     logic [CANDIDATES-1:0][PORT_W-1:0] output_port;
     logic [CANDIDATES-1:0]           minimal;
     logic [CANDIDATES-1:0][1:0]      dimension;
@@ -219,10 +228,14 @@
       assign allowed[c] = valid & ~(nonminimal & masked_out);
       assign level = ((output_port[c] == packet_port[v]) && (own_level > best_level[output_port[c]])) ? own_level : best_level[output_port[c]];
       assign ready[c] = allowed[c] & (level != '0);
+      assign without_credit[c] = ~allowed[c] | no_adaptive_credit[output_port[c]];
       assign score[c] = SCORE_W'(level) + (minimal[c] ? SCORE_W'(cfg_nonmin_bias) : '0);
       assign candidate_mask[c] = (nonminimal && (dimension[c] < 2'(DIMS))) ? DIMS'(1) << dimension[c] : '0;
     end
 
+    // every allowed candidate without an adaptive credit, whatever the availability
+    assign no_credit[v] = &without_credit;
+
     // highest score, the lowest candidate on a tie
     always_comb begin
       win_score = '0;
