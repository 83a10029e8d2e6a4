Bounded waits at the lane's glean port and the CAM's picks (release 1.2): RTL

diff -ruN a/rtl/lane/hte_lane_glean_queue.sv b/rtl/lane/hte_lane_glean_queue.sv
--- a/rtl/lane/hte_lane_glean_queue.sv
+++ b/rtl/lane/hte_lane_glean_queue.sv
@@ -65,6 +65,10 @@
   logic [11:0]        last_location;
   logic [11:0]        new_location;
   logic               report_accept;
+  logic               report_pending;
+  logic               report_pending_next;
+  logic               report_last;
+  logic               report_last_next;
 
   // queue entries
   for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
@@ -172,19 +176,39 @@
   // hold one ECC report and skip a repeat of the last one
   assign new_location = {report_way, report_bucket, report_word};
   assign report_accept = report_valid
-                         && !report_held
+                         && !report_pending
                          && !(last_valid && (last_location == new_location));
 
+  // A pending report may take the next load unless a report went last and the port has not been taken or
+  // emptied since while a glean is queued, so reports take at most every second load while gleans wait.
+  // report_held is that permission, and the port loads from it. It is found from registers, which keeps the
+  // queue's pick and the purge compare out of its timing. A glean queued in the cycle before a load can
+  // find the report loaded first.
+  always_comb begin
+    report_pending_next = report_pending;
+    if (report_accept) begin
+      report_pending_next = 1'b1;
+    end else if (port_free && !response_valid && report_held) begin
+      report_pending_next = 1'b0;
+    end
+    report_last_next = report_last;
+    if (port_free && !response_valid && report_held) begin
+      report_last_next = 1'b1;
+    end else if (taken_glean || !gl_valid) begin
+      report_last_next = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      report_pending <= 1'b0;
+      report_last <= 1'b0;
       report_held <= 1'b0;
       last_valid <= 1'b0;
     end else begin
-      if (report_accept) begin
-        report_held <= 1'b1;
-      end else if (port_free && !response_valid) begin
-        report_held <= 1'b0;
-      end
+      report_pending <= report_pending_next;
+      report_last <= report_last_next;
+      report_held <= report_pending_next && !(report_last_next && (queued != '0));
       if (report_accept) begin
         last_valid <= 1'b1;
       end else if (table_write) begin
diff -ruN a/rtl/top/hte_install.sv b/rtl/top/hte_install.sv
--- a/rtl/top/hte_install.sv
+++ b/rtl/top/hte_install.sv
@@ -61,14 +61,25 @@
   phase_t phase;
   logic   move;
 
-  // take the lowest entry waiting to install
+  // take the entries waiting to install in turn
+  // The first one above the entry taken last goes first, else the lowest one.
+  logic [INDEX_W-1:0]   turn;
+  logic [ENTRIES-1:0]   above;
+  logic [ENTRIES-1:0]   upper;
   logic [ENTRIES-1:0]   pick;
   logic                 issue_valid;
   logic [INDEX_W-1:0]   issue_entry;
   logic [HASH_IN_W-1:0] pick_key;
   logic [NH_W-1:0]      pick_nh;
 
-  assign pick = install_ready & (~install_ready + 1'b1);
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      above[e] = INDEX_W'(e) > turn;
+    end
+  end
+
+  assign upper = install_ready & above;
+  assign pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (install_ready & (~install_ready + 1'b1));
   assign issue_valid = install_ready != '0 && (phase == PH_IDLE || move);
   assign issue = issue_valid ? pick : '0;
 
@@ -83,6 +94,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn <= '0;
+    end else if (issue_valid) begin
+      turn <= issue_entry;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase <= PH_IDLE;
diff -ruN a/rtl/top/hte_release_pick.sv b/rtl/top/hte_release_pick.sv
--- a/rtl/top/hte_release_pick.sv
+++ b/rtl/top/hte_release_pick.sv
@@ -49,9 +49,38 @@
   assign forward = !fr_valid && release_ready != '0;
   assign retry_drop = !forward && drop_reserve && !drop_port_busy && drop_ready != '0;
   assign forward_pick = release_ready & (~release_ready + 1'b1);
-  assign drop_pick = drop_ready & (~drop_ready + 1'b1);
   assign leave = forward ? forward_pick : (retry_drop ? drop_pick : '0);
 
+  // take the retry drops in turn
+  // A drop waits for room in the drop queue, so the first entry above the one taken last goes first, else
+  // the lowest one. Forward releases go first in the broadcast pipeline and need no credits, so they keep
+  // the lowest-first pick.
+  localparam int INDEX_W = $clog2(ENTRIES);
+
+  logic [INDEX_W-1:0] drop_turn;
+  logic [INDEX_W-1:0] drop_entry;
+  logic [ENTRIES-1:0] drop_above;
+  logic [ENTRIES-1:0] drop_upper;
+
+  always_comb begin
+    drop_entry = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      drop_above[e] = INDEX_W'(e) > drop_turn;
+      drop_entry = drop_entry | (drop_pick[e] ? INDEX_W'(e) : '0);
+    end
+  end
+
+  assign drop_upper = drop_ready & drop_above;
+  assign drop_pick = (drop_upper != '0) ? (drop_upper & (~drop_upper + 1'b1)) : (drop_ready & (~drop_ready + 1'b1));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_turn <= '0;
+    end else if (retry_drop) begin
+      drop_turn <= drop_entry;
+    end
+  end
+
   always_comb begin
     pick_key = '0;
     pick_nh = '0;
diff -ruN a/rtl/top/hte_solicit.sv b/rtl/top/hte_solicit.sv
--- a/rtl/top/hte_solicit.sv
+++ b/rtl/top/hte_solicit.sv
@@ -27,8 +27,13 @@
 
   logic [INDEX_W-1:0] sol_entry;
 
-  // pick the lowest entry not yet offered
+  // pick the entries not yet offered in turn
+  // The first candidate above the entry loaded last goes first, else the lowest one, so every entry in
+  // REQUEST is loaded before any other entry is loaded twice. The turn is read from sol_entry, which keeps
+  // sol_ready out of it. A load with no candidate sets it to entry 0, when no entry waits.
   logic [ENTRIES-1:0] candidates;
+  logic [ENTRIES-1:0] above;
+  logic [ENTRIES-1:0] upper;
   logic [ENTRIES-1:0] pick;
   logic               pick_valid;
   logic [INDEX_W-1:0] pick_entry;
@@ -39,9 +44,13 @@
     if (sol_valid) begin
       candidates[sol_entry] = 1'b0;
     end
+    for (int e = 0; e < ENTRIES; e++) begin
+      above[e] = INDEX_W'(e) > sol_entry;
+    end
   end
 
-  assign pick = candidates & (~candidates + 1'b1);
+  assign upper = candidates & above;
+  assign pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (candidates & (~candidates + 1'b1));
   assign pick_valid = |candidates;
 
   always_comb begin
