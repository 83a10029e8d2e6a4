Retry timer tick scale (release 1.1): RTL

diff --git a/rtl/top/hte.sv b/rtl/top/hte.sv
index e544721..45a865a 100644
--- a/rtl/top/hte.sv
+++ b/rtl/top/hte.sv
@@ -243,6 +243,7 @@ module hte
   logic [1:0]       cu_mask;
   logic [1:0]       cu_bits;
   logic [15:0]      retry_timeout;
+  logic [3:0]       retry_scale;
   logic [3:0]       retry_limit;
   logic             cnt_install;
   logic             cnt_table_full;
@@ -393,6 +394,7 @@ module hte
     .apb_rdata     (apb_rdata),
     .irq           (core_irq),
     .retry_timeout (retry_timeout),
+    .retry_scale   (retry_scale),
     .retry_limit   (retry_limit),
     .entries_in_use(entries_in_use),
     .cnt_install   (cnt_install),
@@ -476,6 +478,7 @@ module hte
     .cu_mask       (cu_mask),
     .cu_bits       (cu_bits),
     .retry_timeout (retry_timeout),
+    .retry_scale   (retry_scale),
     .retry_limit   (retry_limit),
     .cnt_install   (cnt_install),
     .cnt_table_full(cnt_table_full),
diff --git a/rtl/top/hte_cam.sv b/rtl/top/hte_cam.sv
index c9e85b4..c4315bd 100644
--- a/rtl/top/hte_cam.sv
+++ b/rtl/top/hte_cam.sv
@@ -19,6 +19,7 @@ module hte_cam
 
   // retry settings
   input  logic [15:0]                         retry_timeout,
+  input  logic [3:0]                          retry_scale,
   input  logic [3:0]                          retry_limit,
 
   // solicitation
@@ -64,6 +65,7 @@ module hte_cam
   logic [ENTRIES-1:0]         asked;
   logic [ENTRIES-1:0][3:0]    sent;
   logic [ENTRIES-1:0][15:0]   timer;
+  logic [ENTRIES-1:0][3:0]    scale;
 
   logic [ENTRIES-1:0] occupied;
   logic [ENTRIES-1:0] free;
@@ -180,14 +182,47 @@ module hte_cam
   assign reply_drop = match_reply_valid && reply_install == '0;
 
   // effective retry settings
+  // A scaled timer starts one count higher, because its first tick comes up to one tick late
+  // and the expiry below is not qualified by the tick.
   logic [15:0] timeout_start;
+  logic [3:0]  timeout_scale;
   logic [3:0]  limit;
 
   always_ff @(posedge clk) begin
-    timeout_start <= (retry_timeout == 16'd0) ? 16'd0 : retry_timeout - 16'd1;
+    if (retry_timeout == 16'd0) begin
+      timeout_start <= 16'd0;
+    end else if (retry_scale == 4'd0) begin
+      timeout_start <= retry_timeout - 16'd1;
+    end else begin
+      timeout_start <= retry_timeout;
+    end
+    timeout_scale <= retry_scale;
     limit <= (retry_limit == 4'd0) ? 4'd1 : retry_limit;
   end
 
+  // count the shared tick prescaler
+  logic [14:0] prescaler;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      prescaler <= '0;
+    end else begin
+      prescaler <= prescaler + 15'd1;
+    end
+  end
+
+  // decode each entry's tick
+  // An entry ticks when the low SCALE bits of the prescaler are all ones, once every 2^SCALE cycles.
+  logic [ENTRIES-1:0][14:0] tick_mask;
+  logic [ENTRIES-1:0]       tick;
+
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      tick_mask[e] = 15'((16'd1 << scale[e]) - 16'd1);
+      tick[e] = (prescaler & tick_mask[e]) == tick_mask[e];
+    end
+  end
+
   always_comb begin
     for (int e = 0; e < ENTRIES; e++) begin
       at_limit[e] = sent[e] >= limit;
@@ -210,6 +245,7 @@ module hte_cam
   logic [ENTRIES-1:0]         asked_next;
   logic [ENTRIES-1:0][3:0]    sent_next;
   logic [ENTRIES-1:0][15:0]   timer_next;
+  logic [ENTRIES-1:0][3:0]    scale_next;
   logic [ENTRIES-1:0]         start_wait;
 
   always_comb begin
@@ -278,9 +314,11 @@ module hte_cam
         sent_next[e] = sent[e] + 4'd1;
       end
       timer_next[e] = timer[e];
+      scale_next[e] = scale[e];
       if (start_wait[e]) begin
         timer_next[e] = timeout_start;
-      end else if (in_wait[e] && !expired[e]) begin
+        scale_next[e] = timeout_scale;
+      end else if (in_wait[e] && !expired[e] && tick[e]) begin
         timer_next[e] = timer[e] - 16'd1;
       end
     end
@@ -302,6 +340,7 @@ module hte_cam
 
   always_ff @(posedge clk) begin
     timer <= timer_next;
+    scale <= scale_next;
   end
 
   // write key and next hop through per-entry clock gates
diff --git a/rtl/top/hte_learn.sv b/rtl/top/hte_learn.sv
index 894ca19..f4c856b 100644
--- a/rtl/top/hte_learn.sv
+++ b/rtl/top/hte_learn.sv
@@ -72,6 +72,7 @@ module hte_learn
 
   // registers and status
   input  logic [15:0]           retry_timeout,
+  input  logic [3:0]            retry_scale,
   input  logic [3:0]            retry_limit,
   output logic                  cnt_install,
   output logic                  cnt_table_full,
@@ -141,6 +142,7 @@ module hte_learn
     .glean_valid   (gv_valid),
     .glean_key     ({gv_vrf, gv_ipv6, gv_key}),
     .retry_timeout (retry_timeout),
+    .retry_scale   (retry_scale),
     .retry_limit   (retry_limit),
     .ask           (ask),
     .accept_valid  (accept_valid),
diff --git a/rtl/top/hte_regs.sv b/rtl/top/hte_regs.sv
index 1eb30a7..3450ad7 100644
--- a/rtl/top/hte_regs.sv
+++ b/rtl/top/hte_regs.sv
@@ -18,6 +18,7 @@ module hte_regs
 
   // learning unit
   output logic [15:0]       retry_timeout,
+  output logic [3:0]        retry_scale,
   output logic [3:0]        retry_limit,
   input  logic [4:0]        entries_in_use,
   input  logic              cnt_install,
@@ -65,7 +66,7 @@ module hte_regs
   localparam logic [11:0] ADDR_CMD_DATA = 12'h090;
   localparam logic [11:0] ADDR_SUBNET_META = 12'h0A0;
 
-  localparam logic [31:0] ID_VALUE = 32'h4854_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4854_4502;
   localparam int COUNTERS = 8;
 
   logic        request_sync;
@@ -77,6 +78,7 @@ module hte_regs
   logic [31:0] read_value;
 
   logic [15:0] timeout_q;
+  logic [3:0]  scale_q;
   logic [3:0]  limit_q;
   logic [2:0]  irq_status;
   logic [2:0]  irq_enable;
@@ -158,7 +160,7 @@ module hte_regs
     read_value = '0;
     case (access_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_RETRY_TIMEOUT: read_value = {16'd0, timeout_q};
+      ADDR_RETRY_TIMEOUT: read_value = {12'd0, scale_q, timeout_q};
       ADDR_RETRY_LIMIT: read_value = {28'd0, limit_q};
       ADDR_STATUS: read_value = {23'd0, entries_in_use, 2'd0, cmd_busy, core_ready};
       ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
@@ -204,6 +206,17 @@ module hte_regs
     end
   end
 
+  // retry tick scale
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      scale_q <= 4'd0;
+    end else if (write_strobe && access_addr == ADDR_RETRY_TIMEOUT) begin
+      scale_q <= access_wdata[19:16];
+    end
+  end
+
+  assign retry_scale = scale_q;
+
   // zero acts as one
   assign retry_timeout = (timeout_q == 16'd0) ? 16'd1 : timeout_q;
   assign retry_limit = (limit_q == 4'd0) ? 4'd1 : limit_q;
