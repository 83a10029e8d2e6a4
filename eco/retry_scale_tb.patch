Retry timer tick scale (release 1.1): testbench

diff -ruN a/tb/hte_ref_pkg.sv b/tb/hte_ref_pkg.sv
--- a/tb/hte_ref_pkg.sv	2026-12-24 17:57:15.222555434 +0000
+++ b/tb/hte_ref_pkg.sv	2026-12-24 17:57:15.226626277 +0000
@@ -685,7 +685,13 @@
     int forwards_total [hkey_t];
     longint pressure_cycle;
     bit flush_due;
-    int retry_timeout;
+    int retry_timeout;                  // COUNT in bits 15:0, SCALE in bits 19:16
+    int retry_timeout_before;
+    longint timeout_from;               // a transfer from this cycle on may take the new value
+    longint timeout_sure;               // and from this cycle on takes it
+    longint tick_phase [int];           // a tick of each scale, modulo its period
+    longint retry_from [hkey_t];        // earliest cycle of the key's next retry offer
+    bit late_offer [hkey_t];            // the reply met the expiry, so one more offer may still come
     int retry_limit;
     int reply_drop_min;
     int reply_drop_max;
@@ -712,9 +718,15 @@
       op_id.delete();
       open_set.delete();
       entry_set.delete();
+      retry_from.delete();
+      late_offer.delete();
+      tick_phase.delete();
       pressure_cycle = -1000000;
       flush_due = 1;
       retry_timeout = 1024;
+      retry_timeout_before = 1024;
+      timeout_from = 0;
+      timeout_sure = 0;
       retry_limit = 3;
       reply_drop_min = 0;
       reply_drop_max = 0;
@@ -723,8 +735,57 @@
       forwards_seen = 0;
     endfunction
 
-    function int timeout_cycles();
-      return (retry_timeout == 0) ? 1 : retry_timeout;
+    function int count_of(int value);
+      return (value[15:0] == 0) ? 1 : int'(value[15:0]);
+    endfunction
+
+    function int scale_of(int value);
+      return int'(value[19:16]);
+    endfunction
+
+    // A write of RETRY_TIMEOUT reaches the core somewhere between the start and the end of its APB access
+    function void set_retry_timeout(int value, longint from, longint sure);
+      retry_timeout_before = retry_timeout;
+      retry_timeout = value;
+      timeout_from = from;
+      timeout_sure = sure;
+    endfunction
+
+    // Record a tick of a scale: the retry offer of a key alone in the CAM comes 4 cycles after its last tick
+    function string note_tick(int scale, longint cycle);
+      longint period;
+      longint phase;
+      if (scale == 0) return "";
+      period = 64'd1 << scale;
+      phase = cycle % period;
+      if (tick_phase.exists(scale) && tick_phase[scale] != phase) begin
+        return $sformatf("SCALE %0d tick in cycle %0d, off the grid of earlier ticks by %0d cycles", scale, cycle,
+                         (phase - tick_phase[scale] + period) % period);
+      end
+      tick_phase[scale] = phase;
+      return "";
+    endfunction
+
+    // Earliest retry offer after a transfer in cycle t with one RETRY_TIMEOUT value. At SCALE 0 the entry waits
+    // COUNT cycles. Above it, the timer counts ticks from cycle t + 1, the entry leaves WAIT 2 cycles after the
+    // COUNT-th tick and the offer follows 2 cycles later. With the tick phase known this is the exact cycle.
+    function longint retry_offer(int value, longint t);
+      longint period;
+      longint first;
+      if (scale_of(value) == 0) begin
+        return t + count_of(value) + 3;
+      end
+      period = 64'd1 << scale_of(value);
+      first = t + 1;
+      if (tick_phase.exists(scale_of(value))) begin
+        first += (tick_phase[scale_of(value)] - first % period + period) % period;
+      end
+      return first + (count_of(value) - 1) * period + 4;
+    endfunction
+
+    // Earliest cycle in which the waiting entry can leave WAIT
+    function longint expiry_from(hkey_t key);
+      return retry_from.exists(key) ? retry_from[key] - 2 : 0;
     endfunction
 
     function int limit_count();
@@ -770,6 +831,8 @@
       reply_certain.delete(key);
       reply_nh.delete(key);
       op_id.delete(key);
+      retry_from.delete(key);
+      late_offer.delete(key);
       update_open(key, cycle);
     endfunction
 
@@ -788,14 +851,13 @@
       offers_total[key] = offers_total.exists(key) ? offers_total[key] + 1 : 1;
       if (!gleaned.exists(key)) begin
         message = "solicitation request for a key with no glean result since its forward release";
-      end else if (reply_certain.exists(key)) begin
+      end else if (reply_certain.exists(key) && !late_offer.exists(key)) begin
         message = "new solicitation request after a reply took the entry to INSTALL";
       end else if (transfers.exists(key) && transfers[key] > 0) begin
-        // the retry may be offered in cycle t + RETRY_TIMEOUT + 3 at the earliest, where the transfer
-        // edge recorded here ends cycle t
-        if (cycle - last_transfer[key] < timeout_cycles() + 2) begin
-          message = $sformatf("retry %0d cycles after the last transfer, RETRY_TIMEOUT is %0d",
-                              cycle - last_transfer[key], timeout_cycles());
+        late_offer.delete(key);
+        if (cycle < retry_from[key]) begin
+          message = $sformatf("retry %0d cycles after the transfer in cycle %0d, %0d at the earliest",
+                              cycle - last_transfer[key], last_transfer[key], retry_from[key] - last_transfer[key]);
         end
         if (transfers[key] >= limit_count()) begin
           message = $sformatf("solicitation request number %0d, RETRY_LIMIT is %0d", transfers[key] + 1, limit_count());
@@ -807,10 +869,22 @@
       return message;
     endfunction
 
-    function void transfer(hkey_t key, longint cycle);
+    // A transfer on sol_* in cycle t: the entry takes the RETRY_TIMEOUT of that moment, or either value while
+    // a write is on its way
+    function void transfer(hkey_t key, longint t);
+      longint earliest;
       if (offered.exists(key)) begin
         transfers[key] = transfers.exists(key) ? transfers[key] + 1 : 1;
-        last_transfer[key] = cycle;
+        last_transfer[key] = t;
+        if (t >= timeout_sure) begin
+          earliest = retry_offer(retry_timeout, t);
+        end else if (t < timeout_from) begin
+          earliest = retry_offer(retry_timeout_before, t);
+        end else begin
+          earliest = retry_offer(retry_timeout, t);
+          if (retry_offer(retry_timeout_before, t) < earliest) earliest = retry_offer(retry_timeout_before, t);
+        end
+        retry_from[key] = earliest;
       end
     endfunction
 
@@ -824,14 +898,14 @@
       if (!offered.exists(key)) begin
         return REPLY_RACY;
       end
-      if (transfers.exists(key) && transfers[key] >= limit_count() &&
-          cycle + 4 >= last_transfer[key] + timeout_cycles()) begin
+      if (transfers.exists(key) && transfers[key] >= limit_count() && cycle + 4 >= expiry_from(key)) begin
         return REPLY_RACY;
       end
       return REPLY_CERTAIN;
     endfunction
 
-    function void reply(hkey_t key, logic [12:0] nh, int kind, int op);
+    // A reply taken at edge cycle; one that may meet the timer's expiry still lets the retry be offered once
+    function void reply(hkey_t key, logic [12:0] nh, int kind, int op, longint cycle);
       case (kind)
         REPLY_SPURIOUS, REPLY_DUPLICATE: begin
           reply_drop_min++;
@@ -851,6 +925,9 @@
           reply_certain[key] = 1;
           reply_nh[key] = nh;
           op_id[key] = op;
+          if (transfers.exists(key) && transfers[key] > 0 && cycle + 4 >= expiry_from(key)) begin
+            late_offer[key] = 1;
+          end
         end
       endcase
     endfunction
@@ -907,7 +984,7 @@
       // a drop ends the entry at the retry limit, or is a glean that found the CAM full
       drops_seen++;
       retry_drop = offered.exists(key) && !reply_certain.exists(key) && transfers.exists(key) &&
-                   transfers[key] >= limit_count() && cycle - last_transfer[key] >= timeout_cycles();
+                   transfers[key] >= limit_count() && cycle >= expiry_from(key);
       cam_drop = pressure(cycle, pressure_window) && last_glean.exists(key) &&
                  cycle - last_glean[key] <= pressure_window;
       if (retry_drop) begin
diff -ruN a/tb/hte_tb.sv b/tb/hte_tb.sv
--- a/tb/hte_tb.sv	2026-12-24 17:57:15.222987633 +0000
+++ b/tb/hte_tb.sv	2026-12-24 17:57:15.227771201 +0000
@@ -39,7 +39,7 @@
   localparam logic [11:0] REG_CMD = 12'h080;
   localparam logic [11:0] REG_CMD_DATA0 = 12'h090;
   localparam logic [11:0] REG_SUBNET_META = 12'h0A0;
-  localparam logic [31:0] ID_VALUE = 32'h4854_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4854_4502;
 
   // VRFs the bench keeps apart
   localparam logic [11:0] VRF_MISS = 12'hEEE;
@@ -326,6 +326,8 @@
   hkey_t sol_previous;
   longint offer_cycle [hkey_t];
   longint reply_cycle [hkey_t];
+  longint offer_log [hkey_t][$];
+  longint transfer_log [hkey_t][$];
 
   // expectations for the counters
   int installs_expected = 0;
@@ -351,6 +353,7 @@
   longint rst_fall_cycle = 0;
   bit apb_abort_on_reset = 0;
   bit apb_start_now = 0;
+  longint access_start = 0;
   logic [31:0] mirror_retry_timeout = 32'd1024;
   logic [31:0] mirror_retry_limit = 32'd3;
   logic [31:0] mirror_irq_enable = '0;
@@ -871,6 +874,7 @@
       fail($sformatf("%s: %s", message, key_text(key)));
     end
     offer_cycle[key] = cycle;
+    offer_log[key].push_back(cycle);
     if (answer_mode == ANSWER_AT_OFFER && !ignore_key.exists(key)) begin
       schedule_answer(key, answer_delay());
     end
@@ -886,7 +890,8 @@
       sol_was_valid = 1;
       if (sol_ready) begin
         sol_was_taken = 1;
-        learning.transfer(key, cycle + 1);
+        learning.transfer(key, cycle);
+        transfer_log[key].push_back(cycle);
         if (answer_offset.exists(key)) begin
           schedule_timed(key, cycle + answer_offset[key]);
         end else if (answer_mode == ANSWER_AT_TRANSFER && !ignore_key.exists(key)) begin
@@ -945,7 +950,7 @@
       op = issue_install(answer.key, nh);
     end
     if (trace) note($sformatf("reply %s nh %04h class %0d op %0d", key_text(answer.key), nh, kind, op));
-    learning.reply(answer.key, nh, kind, op);
+    learning.reply(answer.key, nh, kind, op, cycle + 1);
     reply_cycle[answer.key] = cycle + 1;
     rpl_valid = 1'b1;
     rpl_vrf = answer.vrf;
@@ -1172,6 +1177,7 @@
     if (!apb_start_now) @(negedge pclk);
     apb_start_now = 0;
     state_before = core_ready_state();
+    access_start = cycle;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -1255,6 +1261,8 @@
   job_t job_queue [$];
   int jobs_posted = 0;
   int jobs_done = 0;
+  event job_posted;
+  event job_finished;
   logic [31:0] job_read_data;
   bit job_error;
   bit job_aborted;
@@ -1273,7 +1281,11 @@
     ticket = jobs_posted;
     jobs_posted++;
     job_queue.push_back(job);
-    wait (jobs_done > ticket);
+    ->job_posted;
+
+    // Wait on an event rather than on the count itself. The simulator turns a wait on an expression into a
+    // trigger for each inlined call, and evaluates all of them on every pass of its scheduler.
+    while (jobs_done <= ticket) @(job_finished);
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
@@ -1320,8 +1332,8 @@
   function automatic void update_mirror(logic [11:0] address, logic [31:0] data);
     case (address)
       REG_RETRY_TIMEOUT: begin
-        mirror_retry_timeout = data & 32'h0000_FFFF;
-        learning.retry_timeout = int'(mirror_retry_timeout);
+        mirror_retry_timeout = data & 32'h000F_FFFF;
+        learning.set_retry_timeout(int'(mirror_retry_timeout), access_start, cycle);
       end
       REG_RETRY_LIMIT: begin
         mirror_retry_limit = data & 32'h0000_000F;
@@ -1352,6 +1364,10 @@
   // ---------------------------------------------------------------------------
   // CPU commands
 
+  function automatic logic [31:0] timeout_value(int scale, int count);
+    return {12'b0, 4'(scale), 16'(count)};
+  endfunction
+
   function automatic logic [31:0] command_word(int op, int way, int bucket, int word, int half, int lane);
     return {1'b0, 3'(lane), 1'(half), 3'(word), 8'(bucket), 7'b0, 1'(way), 4'b0, 4'(op)};
   endfunction
@@ -1627,7 +1643,7 @@
   initial begin
     job_t job;
     forever begin
-      wait (jobs_posted > jobs_done);
+      while (jobs_posted <= jobs_done) @(job_posted);
       job = job_queue.pop_front();
       case (job.kind)
         JOB_ACCESS: apb_access(job.write, job.address, job.data, job_read_data, job_error, job_aborted);
@@ -1636,6 +1652,7 @@
         default: serve_counters();
       endcase
       jobs_done++;
+      ->job_finished;
     end
   end
 
@@ -2214,6 +2231,9 @@
 
     note("a PURGE held in each write FIFO entry of a busy lane 0, with lane 0's glean queue full");
     purge_held_rounds();
+
+    note("retry timing with SCALE");
+    retry_scale_tests();
     finish_run();
   endtask
 
@@ -2446,6 +2466,515 @@
     write_register(REG_RETRY_LIMIT, 3);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // retry timing with SCALE
+
+  // Short retry checks, run in the idle cycles before the first transfer of a long scale
+  localparam int CHECK_EXACT = 0;
+  localparam int CHECK_TICK = 1;
+  localparam int CHECK_REWRITE = 2;
+  localparam int CHECK_EXPIRY = 3;
+  localparam int CHECK_CAM_FULL = 4;
+  localparam longint CHECK_SETUP = 800;
+
+  typedef struct {
+    int          kind;
+    logic [31:0] value;
+    logic [31:0] value_new;
+    int          limit;
+  } retry_check_t;
+
+  retry_check_t retry_checks [$];
+  int expiry_first [2][2];
+
+  function automatic int offers_of(hkey_t key);
+    return offer_log.exists(key) ? offer_log[key].size() : 0;
+  endfunction
+
+  function automatic int transfers_of(hkey_t key);
+    return transfer_log.exists(key) ? transfer_log[key].size() : 0;
+  endfunction
+
+  function automatic longint ring_distance(longint a, longint b, longint period);
+    longint d;
+    d = ((a - b) % period + period) % period;
+    return (d > period - d) ? period - d : d;
+  endfunction
+
+  // Cycles between two transfers of a key alone in the CAM while sol_ready is held at 1
+  function automatic longint steady_spacing(logic [31:0] value);
+    longint period;
+    longint shortest;
+    if (learning.scale_of(value) == 0) return learning.count_of(value) + 3;
+    period = 64'd1 << learning.scale_of(value);
+    shortest = (learning.count_of(value) - 1) * period + 5;
+    return ((shortest + period - 1) / period) * period;
+  endfunction
+
+  // A tick cycle of the scale, modulo its period. Before one is seen, take the tick of the scale below or the one
+  // half a period later, whichever lies nearer the end of the core reset. The guess only places first transfers
+  // near a tick to keep the run short, and no check depends on it.
+  function automatic longint tick_guess(int scale);
+    longint period;
+    longint anchor;
+    longint low;
+    longint high;
+    period = 64'd1 << scale;
+    if (learning.tick_phase.exists(scale)) return learning.tick_phase[scale];
+    anchor = (rst_rise_cycle + 18) % period;
+    if (scale < 2 || !learning.tick_phase.exists(scale - 1)) return anchor;
+    low = learning.tick_phase[scale - 1];
+    high = low + period / 2;
+    return (ring_distance(low, anchor, period) <= ring_distance(high, anchor, period)) ? low : high;
+  endfunction
+
+  // First cycle from cycle + 3 on in which a transfer sees the next tick distance cycles after the entry enters WAIT
+  function automatic longint transfer_before_tick(int scale, longint tick, int distance);
+    longint period;
+    longint base;
+    period = 64'd1 << scale;
+    base = cycle + 3;
+    return base + ((tick - 1 - distance - base) % period + period) % period;
+  endfunction
+
+  // Check the retry offer after a transfer in cycle t: inside the interface's window, and in the exact cycle at
+  // SCALE 0 or once the tick phase of the scale is known. The offer marks a tick 4 cycles earlier.
+  function automatic void check_retry(string what, logic [31:0] value, longint t, longint offer);
+    int count;
+    int scale;
+    longint period;
+    longint low;
+    longint high;
+    string message;
+    count = learning.count_of(value);
+    scale = learning.scale_of(value);
+    period = 64'd1 << scale;
+    low = (scale == 0) ? t + count + 3 : t + (count - 1) * period + 5;
+    high = (scale == 0) ? low : t + count * period + 4;
+    if (offer < low || offer > high) begin
+      fail($sformatf("%s: retry offered %0d cycles after the transfer in cycle %0d, expected %0d to %0d", what,
+                     offer - t, t, low - t, high - t));
+      return;
+    end
+    if ((scale == 0 || learning.tick_phase.exists(scale)) && offer != learning.retry_offer(value, t)) begin
+      fail($sformatf("%s: retry offered %0d cycles after the transfer in cycle %0d, the ticks give %0d", what,
+                     offer - t, t, learning.retry_offer(value, t) - t));
+    end
+    message = learning.note_tick(scale, offer - 4);
+    if (message != "") fail($sformatf("%s: %s", what, message));
+  endfunction
+
+  // Check retries first to last of a key, each against the transfer before it, and the spacing of transfers
+  // steady to steady_last, which followed their offers with sol_ready held at 1
+  function automatic void check_retries(string what, hkey_t key, logic [31:0] value, int first, int last,
+                                        int steady, int steady_last);
+    longint spacing;
+    if (transfers_of(key) < last || offers_of(key) <= last) begin
+      fail($sformatf("%s: %0d transfers and %0d offers, expected %0d retries", what, transfers_of(key),
+                     offers_of(key), last));
+      return;
+    end
+    for (int i = first; i <= last; i++) begin
+      check_retry($sformatf("%s, retry %0d", what, i), value, transfer_log[key][i - 1], offer_log[key][i]);
+      if (i >= steady && i <= steady_last && i < transfers_of(key)) begin
+        spacing = transfer_log[key][i] - transfer_log[key][i - 1];
+        if (spacing != steady_spacing(value)) begin
+          fail($sformatf("%s: transfers %0d and %0d are %0d cycles apart, expected %0d", what, i - 1, i, spacing,
+                         steady_spacing(value)));
+        end
+      end
+    end
+  endfunction
+
+  // Hold sol_ready low and glean a new key that the CPU model leaves unanswered, until its request is offered
+  task automatic open_held_key(input int lane, output hkey_t key);
+    longint start;
+    key = new_subnet_key(0);
+    ignore_key[key] = 1;
+    sol_ready_pct = 0;
+    queue_lookup(lane, key, 0, 0);
+    start = cycle;
+    while (offers_of(key) == 0 && cycle - start < 400) @(posedge clk);
+    if (offers_of(key) == 0) fail($sformatf("no solicitation request for %s", key_text(key)));
+  endtask
+
+  // Let the offered request transfer in cycle at, then hold sol_ready at 1, or at 0 for the next offer
+  task automatic transfer_at(input hkey_t key, input longint at, input bit hold);
+    int done;
+    done = transfers_of(key);
+    sol_ready_force = at;
+    while (transfers_of(key) == done && cycle <= at + 1) @(posedge clk);
+    sol_ready_force = -1;
+    sol_ready_pct = hold ? 0 : 100;
+    if (transfers_of(key) == done || transfer_log[key][done] != at) begin
+      fail($sformatf("%s: the request did not transfer in cycle %0d", key_text(key), at));
+    end
+  endtask
+
+  task automatic wait_transfers(input hkey_t key, input int count, input longint limit);
+    longint start;
+    start = cycle;
+    while (transfers_of(key) < count && cycle - start < limit) @(posedge clk);
+    if (transfers_of(key) < count) begin
+      fail($sformatf("%s: %0d of %0d transfers within %0d cycles", key_text(key), transfers_of(key), count, limit));
+    end
+  endtask
+
+  task automatic wait_offers(input hkey_t key, input int count, input longint limit);
+    longint start;
+    start = cycle;
+    while (offers_of(key) < count && cycle - start < limit) @(posedge clk);
+    if (offers_of(key) < count) begin
+      fail($sformatf("%s: %0d of %0d offers within %0d cycles", key_text(key), offers_of(key), count, limit));
+    end
+  endtask
+
+  // Answer the key at once and wait for its release
+  task automatic answer_key(input hkey_t key);
+    schedule_timed(key, cycle);
+    wait_release(key, 1000);
+  endtask
+
+  // Retries of one key alone in the CAM at COUNT 1, with sol_ready at 1 from the first transfer on
+  task automatic spacing_at_scale(input int scale, input int gaps);
+    hkey_t key;
+    logic [31:0] value;
+    longint period;
+    longint first;
+    value = timeout_value(scale, 1);
+    period = 64'd1 << scale;
+    if (scale >= 11) fill_retry_checks(transfer_before_tick(scale, tick_guess(scale), 0));
+    write_register(REG_RETRY_TIMEOUT, value);
+    write_register(REG_RETRY_LIMIT, gaps + 3);
+    open_held_key(scale % LANES, key);
+    first = (scale == 0) ? cycle + 2 : transfer_before_tick(scale, tick_guess(scale), 0);
+    transfer_at(key, first, 0);
+    wait_transfers(key, gaps + 2, (gaps + 1) * (period + 8) + 100);
+    answer_key(key);
+    check_retries($sformatf("SCALE %0d COUNT 1", scale), key, value, 1, gaps + 1, 2, gaps + 1);
+    if (transfers_of(key) >= gaps + 2) begin
+      note($sformatf("SCALE %0d: first retry %0d cycles after the transfer, then transfers %0d apart", scale,
+                     transfer_log[key][1] - transfer_log[key][0], transfer_log[key][2] - transfer_log[key][1]));
+    end
+  endtask
+
+  // A key waiting 3000 cycles at SCALE 0 while RETRY_TIMEOUT becomes SCALE 15 COUNT 1 keeps its wait, and every
+  // later wait takes the new value; its retries then cover SCALE 15, two of them a whole tick apart
+  task automatic rewrite_to_longest_scale();
+    hkey_t key;
+    logic [31:0] value_old;
+    logic [31:0] value_new;
+    value_old = timeout_value(0, 3000);
+    value_new = timeout_value(15, 1);
+    fill_retry_checks(transfer_before_tick(15, tick_guess(15) - 3003, 0));
+    write_register(REG_RETRY_TIMEOUT, value_old);
+    write_register(REG_RETRY_LIMIT, 6);
+    open_held_key(7, key);
+
+    // place the first retry just before the expected SCALE 15 tick
+    transfer_at(key, transfer_before_tick(15, tick_guess(15) - 3003, 0), 0);
+    write_register(REG_RETRY_TIMEOUT, value_new);
+    if (transfers_of(key) > 1) fail("SCALE 15 rewrite: the write did not land inside the 3000-cycle wait");
+
+    // four retries, then the answer
+    wait_transfers(key, 5, 3003 + 3 * 32768 + 200);
+    answer_key(key);
+    check_retries("SCALE 0 COUNT 3000 rewritten during the wait", key, value_old, 1, 1, 0, -1);
+    check_retries("SCALE 15 COUNT 1", key, value_new, 2, 4, 3, 4);
+    if (transfers_of(key) >= 5) begin
+      note($sformatf("SCALE 15: retry after %0d cycles across the rewrite, then %0d, %0d and %0d cycles",
+                     transfer_log[key][1] - transfer_log[key][0], transfer_log[key][2] - transfer_log[key][1],
+                     transfer_log[key][3] - transfer_log[key][2], transfer_log[key][4] - transfer_log[key][3]));
+    end
+  endtask
+
+  // Exact waits at SCALE 0, with the first transfer held for a few cycles
+  task automatic exact_waits(input int count);
+    hkey_t key;
+    logic [31:0] value;
+    value = timeout_value(0, count);
+    write_register(REG_RETRY_TIMEOUT, value);
+    write_register(REG_RETRY_LIMIT, 5);
+    open_held_key(count % LANES, key);
+    transfer_at(key, cycle + 2 + count % 3, 0);
+    wait_transfers(key, 4, 3 * (count + 20) + 100);
+    answer_key(key);
+    check_retries($sformatf("SCALE 0 COUNT %0d", count), key, value, 1, 3, 2, 3);
+  endtask
+
+  // Short counts: after two free retries, each transfer is placed so that the first tick comes distance cycles
+  // after the entry enters WAIT. Distance 0 (a tick in the first WAIT cycle) gives the shortest wait of the
+  // window, and distance 2^SCALE - 1 (a tick in the transfer cycle, which does not count) the longest.
+  task automatic waits_within_one_tick(input int scale, input int count);
+    hkey_t key;
+    logic [31:0] value;
+    longint period;
+    int distances [$];
+    int total;
+    longint longest_wait;
+    value = timeout_value(scale, count);
+    period = 64'd1 << scale;
+    longest_wait = learning.count_of(value) * period + 40;
+    distances = '{0, 1};
+    if (scale > 1) begin
+      distances.push_back(int'(period) - 2);
+      distances.push_back(int'(period) - 1);
+    end
+    write_register(REG_RETRY_TIMEOUT, value);
+    write_register(REG_RETRY_LIMIT, distances.size() + 4);
+    open_held_key((scale + count) % LANES, key);
+
+    // free-running retries
+    transfer_at(key, cycle + 2, 0);
+    wait_transfers(key, 3, 2 * longest_wait);
+    sol_ready_pct = 0;
+
+    // placed transfers
+    foreach (distances[i]) begin
+      wait_offers(key, 4 + i, longest_wait);
+      transfer_at(key, transfer_before_tick(scale, tick_guess(scale), distances[i]), i + 1 < distances.size());
+    end
+    total = 3 + distances.size();
+    wait_offers(key, total + 1, longest_wait);
+    answer_key(key);
+    check_retries($sformatf("SCALE %0d COUNT %0d", scale, count), key, value, 1, total, 2, 2);
+  endtask
+
+  // RETRY_TIMEOUT rewritten during the first wait of an unanswered key: that wait keeps the old value, and the
+  // waits after it take the new one
+  task automatic rewrite_during_wait(input logic [31:0] value_old, input logic [31:0] value_new);
+    hkey_t key;
+    string what;
+    what = $sformatf("rewrite from COUNT %0d SCALE %0d to COUNT %0d SCALE %0d", value_old[15:0], value_old[19:16],
+                     value_new[15:0], value_new[19:16]);
+    write_register(REG_RETRY_TIMEOUT, value_old);
+    write_register(REG_RETRY_LIMIT, 5);
+    open_held_key(2, key);
+    transfer_at(key, cycle + 2, 0);
+    write_register(REG_RETRY_TIMEOUT, value_new);
+    if (transfers_of(key) > 1) fail($sformatf("%s: the write did not land inside the first wait", what));
+    wait_transfers(key, 4, steady_spacing(value_old) + 3 * steady_spacing(value_new) + 400);
+    answer_key(key);
+    check_retries({what, ", old value"}, key, value_old, 1, 1, 0, -1);
+    check_retries({what, ", new value"}, key, value_new, 2, 3, 3, 3);
+    if (transfers_of(key) >= 4) begin
+      note($sformatf("%s: retries after %0d, %0d and %0d cycles", what, transfer_log[key][1] - transfer_log[key][0],
+                     transfer_log[key][2] - transfer_log[key][1], transfer_log[key][3] - transfer_log[key][2]));
+    end
+  endtask
+
+  // Replies swept across the expiry of the first wait, by their offset from the cycle in which the retry would be
+  // offered. Outcome 1 means the timer won: at the retry limit the key was dropped, below it the retry was offered.
+  task automatic reply_against_expiry(input logic [31:0] value, input int limit, output int outcome [$]);
+    hkey_t key;
+    longint due;
+    string what;
+    outcome.delete();
+    write_register(REG_RETRY_TIMEOUT, value);
+    write_register(REG_RETRY_LIMIT, limit);
+    for (int offset = -8; offset <= 3; offset++) begin
+      what = $sformatf("SCALE %0d COUNT %0d, RETRY_LIMIT %0d, reply %0d cycles from the retry", value[19:16],
+                       value[15:0], limit, offset);
+      open_held_key((offset + 8) % LANES, key);
+      transfer_at(key, cycle + 2, 0);
+      due = learning.retry_offer(value, transfer_log[key][0]);
+      schedule_timed(key, due + offset);
+      wait_release(key, 1000);
+      wait_cycles(8);
+      if (limit == 1) begin
+        outcome.push_back(learning.forwards_total.exists(key) ? 0 : 1);
+      end else begin
+        outcome.push_back(offers_of(key) > 1 ? 1 : 0);
+        if (!learning.forwards_total.exists(key)) fail($sformatf("%s: drop release, the reply was lost", what));
+        if (offers_of(key) > 2) fail($sformatf("%s: %0d solicitation requests", what, offers_of(key)));
+        if (offers_of(key) > 1 && offer_log[key][1] != due) begin
+          fail($sformatf("%s: retry %0d cycles after the transfer, the ticks give %0d", what,
+                         offer_log[key][1] - transfer_log[key][0], due - transfer_log[key][0]));
+        end
+      end
+    end
+  endtask
+
+  // Offset of the first outcome 1, after a check that the outcomes rise once from 0 to 1
+  function automatic int first_won(string what, int outcome [$]);
+    int first;
+    first = -1;
+    foreach (outcome[i]) begin
+      if (outcome[i] == 1 && first < 0) first = i;
+      if (outcome[i] == 0 && first >= 0) fail($sformatf("%s: outcome back to 0 at offset %0d", what, i - 8));
+    end
+    if (first <= 0) fail($sformatf("%s: the sweep did not span the expiry", what));
+    return first - 8;
+  endfunction
+
+  // One sweep at SCALE 0 or SCALE 3, at the retry limit or below it. No reply may be dropped below the limit.
+  task automatic expiry_sweep(input logic [31:0] value, input int limit);
+    int outcome [$];
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    string what;
+    if (limit == 1) begin
+      what = $sformatf("SCALE %0d at the retry limit", value[19:16]);
+    end else begin
+      what = $sformatf("SCALE %0d below the retry limit", value[19:16]);
+    end
+    read_register(REG_CNT_REPLY_DROP, drops_before);
+    reply_against_expiry(value, limit, outcome);
+    read_register(REG_CNT_REPLY_DROP, drops_after);
+    expiry_first[value[19:16] != 0][limit != 1] = first_won(what, outcome);
+    note($sformatf("%s: the timer wins from reply offset %0d", what, expiry_first[value[19:16] != 0][limit != 1]));
+    if (limit != 1 && drops_after != drops_before) begin
+      fail($sformatf("%s: CNT_REPLY_DROP grew by %0d", what, drops_after - drops_before));
+    end
+  endtask
+
+  // A reply in the cycle of an expiring tick must act as one in the cycle of a SCALE 0 expiry: at the retry limit
+  // it installs the key, and below it the entry installs with no retry and a forward release
+  function automatic void compare_expiry_sweeps();
+    if (expiry_first[1][0] != expiry_first[0][0]) begin
+      fail($sformatf("at the retry limit, replies lose from offset %0d at SCALE 3 but %0d at SCALE 0",
+                     expiry_first[1][0], expiry_first[0][0]));
+    end
+    if (expiry_first[1][1] != expiry_first[0][1]) begin
+      fail($sformatf("below the retry limit, retries follow replies from offset %0d at SCALE 3 but %0d at SCALE 0",
+                     expiry_first[1][1], expiry_first[0][1]));
+    end
+    for (int scaled = 0; scaled < 2; scaled++) begin
+      if (expiry_first[scaled][1] < expiry_first[scaled][0]) begin
+        fail($sformatf("SCALE %0d: a reply in the cycle of the expiry let the retry be offered", 3 * scaled));
+      end
+    end
+  endfunction
+
+  // Sixteen unanswered keys fill the CAM, the 17th glean is dropped, and the sixteen expire at the retry limit
+  task automatic cam_full_at_scale();
+    hkey_t keys [$];
+    hkey_t extra;
+    logic [31:0] cam_full;
+    logic [31:0] retry_drops;
+    longint start;
+    int offered;
+    write_register(REG_RETRY_TIMEOUT, timeout_value(4, 40));
+    write_register(REG_RETRY_LIMIT, 2);
+    read_register(REG_CNT_CAM_FULL, cam_full);
+    read_register(REG_CNT_RETRY_DROP, retry_drops);
+
+    // fill every entry
+    for (int i = 0; i < CAM_ENTRIES; i++) begin
+      keys.push_back(new_subnet_key(0));
+      ignore_key[keys[i]] = 1;
+      queue_lookup(i % LANES, keys[i], 0, cycle + 2 + i);
+    end
+    start = cycle;
+    do begin
+      @(posedge clk);
+      offered = 0;
+      foreach (keys[i]) offered += (offers_of(keys[i]) > 0);
+    end while (offered < CAM_ENTRIES && cycle - start < 400);
+    if (offered < CAM_ENTRIES) fail($sformatf("%0d of %0d keys offered", offered, CAM_ENTRIES));
+    check_register(REG_STATUS, 32'h101, 32'h1F1, "STATUS with 16 CAM entries at SCALE 4");
+
+    // glean a 17th key
+    extra = new_subnet_key(0);
+    ignore_key[extra] = 1;
+    queue_lookup(3, extra, 0, 0);
+    wait_release(extra, 400);
+    if (offers_of(extra) != 0 || learning.forwards_total.exists(extra)) begin
+      fail($sformatf("17th key: %0d solicitation requests, %0d forward releases", offers_of(extra),
+                     learning.forwards_total.exists(extra) ? learning.forwards_total[extra] : 0));
+    end
+    check_register(REG_CNT_CAM_FULL, cam_full + 1, '1, "CNT_CAM_FULL after the 17th key");
+    foreach (keys[i]) begin
+      if (learning.releases_total.exists(keys[i])) fail($sformatf("%s released before its retries", key_text(keys[i])));
+    end
+
+    // wait for the drops at the retry limit
+    foreach (keys[i]) begin
+      wait_release(keys[i], 3000);
+      if (offers_of(keys[i]) != 2 || learning.forwards_total.exists(keys[i])) begin
+        fail($sformatf("%s: %0d solicitation requests and a forward release at RETRY_LIMIT 2", key_text(keys[i]),
+                       offers_of(keys[i])));
+      end
+    end
+    check_register(REG_CNT_RETRY_DROP, retry_drops + CAM_ENTRIES, '1, "CNT_RETRY_DROP after 16 drops at SCALE 4");
+    check_register(REG_STATUS, 32'h1, 32'h1F1, "STATUS with the CAM empty");
+
+    // the 17th key finds a free entry now
+    ignore_key.delete(extra);
+    queue_lookup(5, extra, 0, 0);
+    wait_cycles(20);
+    wait_release(extra, 1000);
+    if (!learning.forwards_total.exists(extra)) fail("17th key: no forward release once the CAM had room");
+    note("17 keys at SCALE 4: the 17th dropped at once, the other 16 at the retry limit");
+  endtask
+
+  function automatic void queue_check(int kind, logic [31:0] value, logic [31:0] value_new, int limit);
+    retry_checks.push_back('{kind: kind, value: value, value_new: value_new, limit: limit});
+  endfunction
+
+  // Cycles a check takes at most, with its register writes
+  function automatic longint check_cycles(retry_check_t check);
+    longint period;
+    period = 64'd1 << check.value[19:16];
+    case (check.kind)
+      CHECK_EXACT: return 800 + 4 * steady_spacing(check.value);
+      CHECK_TICK: return 900 + 8 * (steady_spacing(check.value) + period + 20);
+      CHECK_REWRITE: return 1200 + 2 * steady_spacing(check.value) + 3 * steady_spacing(check.value_new);
+      CHECK_EXPIRY: return 600 + 12 * (300 + steady_spacing(check.value));
+      default: return 5000;
+    endcase
+  endfunction
+
+  task automatic run_check(input retry_check_t check);
+    case (check.kind)
+      CHECK_EXACT: exact_waits(int'(check.value[15:0]));
+      CHECK_TICK: waits_within_one_tick(int'(check.value[19:16]), int'(check.value[15:0]));
+      CHECK_REWRITE: rewrite_during_wait(check.value, check.value_new);
+      CHECK_EXPIRY: expiry_sweep(check.value, check.limit);
+      default: cam_full_at_scale();
+    endcase
+  endtask
+
+  // Run queued checks while they end before the setup of a transfer placed in cycle at
+  task automatic fill_retry_checks(input longint at);
+    while (retry_checks.size() > 0 && cycle + check_cycles(retry_checks[0]) + CHECK_SETUP < at) begin
+      run_check(retry_checks.pop_front());
+    end
+  endtask
+
+  task automatic retry_scale_tests();
+    const int exact_counts [6] = '{0, 1, 2, 5, 64, 250};
+
+    // queue the short checks
+    foreach (exact_counts[i]) queue_check(CHECK_EXACT, timeout_value(0, exact_counts[i]), '0, 0);
+    for (int scale = 1; scale <= 4; scale++) begin
+      for (int count = 2; count <= 5; count++) queue_check(CHECK_TICK, timeout_value(scale, count), '0, 0);
+    end
+    queue_check(CHECK_TICK, timeout_value(3, 0), '0, 0);
+    queue_check(CHECK_REWRITE, timeout_value(0, 400), timeout_value(4, 3), 0);
+    queue_check(CHECK_REWRITE, timeout_value(5, 12), timeout_value(0, 9), 0);
+    queue_check(CHECK_EXPIRY, timeout_value(0, 24), '0, 1);
+    queue_check(CHECK_EXPIRY, timeout_value(3, 4), '0, 1);
+    queue_check(CHECK_EXPIRY, timeout_value(0, 24), '0, 3);
+    queue_check(CHECK_EXPIRY, timeout_value(3, 4), '0, 3);
+    queue_check(CHECK_CAM_FULL, '0, '0, 0);
+
+    // sweep the scales, with the short checks in the waits for the first tick from SCALE 11 on
+    note("retries at COUNT 1 and SCALE 0 to 14, one key alone in the CAM");
+    for (int scale = 0; scale < 15; scale++) spacing_at_scale(scale, (scale <= 10) ? 2 : 1);
+    note("rewrite from SCALE 0 COUNT 3000 to SCALE 15 COUNT 1 during the wait, then SCALE 15");
+    rewrite_to_longest_scale();
+
+    // finish the short checks
+    note($sformatf("%0d short checks left after the sweep", retry_checks.size()));
+    while (retry_checks.size() > 0) run_check(retry_checks.pop_front());
+    compare_expiry_sweeps();
+
+    sol_ready_pct = 100;
+    write_register(REG_RETRY_TIMEOUT, 1024);
+    write_register(REG_RETRY_LIMIT, 3);
+  endtask
+
   task automatic test_ecc();
     hkey_t host;
     hkey_t other;
@@ -2789,9 +3318,22 @@
     check_register(REG_SUBNET_META, 0, '1, "SUBNET_META");
     if (apb_irq !== 1'b0) fail("apb_irq high after reset");
 
+    note("RETRY_TIMEOUT SCALE bits 19:16");
+    for (int i = 0; i < 4; i++) begin
+      write_register(REG_RETRY_TIMEOUT, timeout_value(1 << i, 16'h0400 + i));
+      check_register(REG_RETRY_TIMEOUT, timeout_value(1 << i, 16'h0400 + i), '1,
+                     $sformatf("RETRY_TIMEOUT SCALE %0d", 1 << i));
+    end
+    write_register(REG_RETRY_TIMEOUT, 32'hA5AA_5A5A);
+    check_register(REG_RETRY_TIMEOUT, 32'h000A_5A5A, '1, "RETRY_TIMEOUT SCALE 10");
+    write_register(REG_RETRY_TIMEOUT, 32'h5A55_A5A5);
+    check_register(REG_RETRY_TIMEOUT, 32'h0005_A5A5, '1, "RETRY_TIMEOUT SCALE 5");
+    write_register(REG_RETRY_TIMEOUT, 32'hFFFF_0000);
+    check_register(REG_RETRY_TIMEOUT, 32'h000F_0000, '1, "RETRY_TIMEOUT SCALE 15, COUNT 0");
+
     note("field masks, unmapped addresses, byte lanes");
     write_register(REG_RETRY_TIMEOUT, 32'hFFFF_FFFF);
-    check_register(REG_RETRY_TIMEOUT, 32'h0000_FFFF, '1, "RETRY_TIMEOUT mask");
+    check_register(REG_RETRY_TIMEOUT, 32'h000F_FFFF, '1, "RETRY_TIMEOUT mask");
     write_register(REG_RETRY_LIMIT, 32'hFFFF_FFFF);
     check_register(REG_RETRY_LIMIT, 32'h0000_000F, '1, "RETRY_LIMIT mask");
     write_register(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
@@ -2815,7 +3357,7 @@
     end
     check_register(12'h002, 0, '1, "unaligned read of ID");
     write_register(12'h005, 32'd900);
-    check_register(REG_RETRY_TIMEOUT, 32'hFFFF, '1, "RETRY_TIMEOUT after an unaligned write");
+    check_register(REG_RETRY_TIMEOUT, 32'h000F_FFFF, '1, "RETRY_TIMEOUT after an unaligned write");
     write_register(REG_RETRY_TIMEOUT, 1024);
     write_register(REG_RETRY_LIMIT, 3);
 
@@ -3103,7 +3645,8 @@
     longint fall;
     bring_up();
     setup_mix_subnets();
-    write_register(REG_RETRY_TIMEOUT, 500);
+    write_register(REG_RETRY_TIMEOUT, timeout_value(2, 125));
+    check_register(REG_RETRY_TIMEOUT, timeout_value(2, 125), '1, "RETRY_TIMEOUT before the core reset");
     write_register(REG_IRQ_ENABLE, 32'h4);
     mix_hit = 650;
     mix_learning = 150;
@@ -3163,7 +3706,7 @@
     end
     note("registers after the core reset");
     check_register(REG_ID, ID_VALUE, '1, "ID after core reset");
-    check_register(REG_RETRY_TIMEOUT, 1024, '1, "RETRY_TIMEOUT after core reset");
+    check_register(REG_RETRY_TIMEOUT, 1024, '1, "RETRY_TIMEOUT after core reset, SCALE 0");
     check_register(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT after core reset");
     check_register(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after core reset");
     check_register(REG_CNT_INSTALL, 0, '1, "CNT_INSTALL after core reset");
@@ -3344,7 +3887,7 @@
     mix_learning = 150;
     mix_new = 12;
     set_sources(SOURCE_MIX, PACKET_RATE);
-    write_register(REG_RETRY_TIMEOUT, 777);
+    write_register(REG_RETRY_TIMEOUT, timeout_value(3, 97));
     write_register(REG_IRQ_ENABLE, 32'h4);
     table_write(OP_WRITE, 1, fresh_bucket(1), 3, {8'b0, host_word(make_key(VRF_FILLER, 1'b0, 128'h21), 13'h21, '0, '0)});
     wait_cycles(60);
@@ -3360,7 +3903,8 @@
     #(1.3);
     presetn = 1'b1;
     apb_start_now = 1;
-    check_register(REG_RETRY_TIMEOUT, 777, '1, "RETRY_TIMEOUT read in the first cycle after the APB reset");
+    check_register(REG_RETRY_TIMEOUT, timeout_value(3, 97), '1,
+                   "RETRY_TIMEOUT read in the first cycle after the APB reset");
     wait_cycles(80);
     if (apb_irq !== 1'b1) fail("apb_irq did not return after the APB reset");
 
@@ -3467,6 +4011,7 @@
     int word;
     logic [31:0] data;
     hkey_t cpu_hosts [$];
+    int wait_drawn;
     bring_up();
     note("random subnets and options");
     program_subnet(0, 1'b0, 12'(12'h100 + $urandom_range(0, 15)), {96'b0, $urandom()}, $urandom_range(8, 20));
@@ -3474,7 +4019,8 @@
     program_subnet(2, 1'b0, 12'(12'h300 + $urandom_range(0, 15)), {96'b0, $urandom()}, $urandom_range(0, 24));
     program_subnet(3, 1'b0, bench_subnet[0].vrf, {96'b0, $urandom()}, $urandom_range(12, 28));
     mix_subnets = '{0, 1, 2, 3};
-    write_register(REG_RETRY_TIMEOUT, $urandom_range(150, 400));
+    wait_drawn = $urandom_range(150, 400);
+    write_register(REG_RETRY_TIMEOUT, timeout_value(wait_drawn % 4, wait_drawn >> (wait_drawn % 4)));
     write_register(REG_RETRY_LIMIT, $urandom_range(1, 4));
     mix_hit = $urandom_range(500, 850);
     mix_learning = $urandom_range(30, 150);
@@ -3489,6 +4035,7 @@
     end
     note($sformatf("hits %0d, learning %0d, new %0d per 1000; IPv6 %0d%%, garbage %0d%%, sol_ready %0d%%",
                    mix_hit, mix_learning, mix_new, mix_ipv6_pct, garbage_pct, sol_ready_pct));
+    note($sformatf("RETRY_TIMEOUT COUNT %0d SCALE %0d", mirror_retry_timeout[15:0], mirror_retry_timeout[19:16]));
     steps = 0;
     while (steps < 24) begin
       choice = $urandom_range(0, 9);
@@ -3638,6 +4185,7 @@
     case (test_name)
       "virus": watchdog_cycles = 32000;
       "cpu", "ecc": watchdog_cycles = 48000;
+      "limits": watchdog_cycles = 300000;
       "workload", "reset_apb", "glean_bus", "model": watchdog_cycles = 14000;
       default: watchdog_cycles = 24000;
     endcase
