Occupancy rows, write FIFO probe and held retry scales (release 1.2): testbench

diff -u a/tb/hte_tb.sv b/tb/hte_tb.sv
--- a/tb/hte_tb.sv
+++ b/tb/hte_tb.sv
@@ -1296,6 +1296,7 @@
   endfunction
 
   event stop_run;
+  bit more_parts = 0;
 
   // ---------------------------------------------------------------------------
   // per-cycle process: sample the outputs of the last edge, then drive the next
@@ -1934,6 +1935,12 @@
 
   // Look up every installed host again, drain, check the counters and report the run
   task automatic finish_run();
+    finish_part();
+    if (!more_parts) ->stop_run;
+  endtask
+
+  // End a part of a run with the checks of its end
+  task automatic finish_part();
     set_sources(SOURCE_OFF, 0);
     note($sformatf("looking up all %0d installed hosts once more", hosts.size()));
     foreach (hosts[i]) queue_lookup(i % LANES, hosts[i], 0, 0);
@@ -1948,7 +1955,6 @@
       if (learning.parked[k] > 0) fail($sformatf("glean result for %s never released", key_text(k)));
     end
     report_waits();
-    ->stop_run;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -4561,6 +4567,255 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // occupancy rows, write FIFO probe and held scales
+
+  // IPv4 key of 10.16.0.0/12 (VRF 010, subnet 0 of these tests) in a way-0 bucket, with the first way-1 bucket
+  // from the given one on that some /16 of the subnet reaches
+  function automatic hkey_t key_in_row(int bucket0, int bucket1);
+    hkey_t key;
+    for (int step = 0; step < BUCKETS; step++) begin
+      for (int upper = 16'h0A10; upper <= 16'h0A1F; upper++) begin
+        for (int choice = 0; choice < 2; choice++) begin
+          key = key_in_buckets(12'h010, 16'(upper), bucket0, (bucket1 + step) % BUCKETS, choice);
+          if (key != '1 && !used_key.exists(key)) begin
+            claim_key(key);
+            return key;
+          end
+        end
+      end
+    end
+    fail($sformatf("no key of 10.16.0.0/12 in way-0 bucket %02h", bucket0));
+    return '1;
+  endfunction
+
+  // Glean the key in a lane and wait for its release
+  task automatic learn_key(input int lane, input hkey_t key);
+    queue_lookup(lane, key, 0, 0);
+    wait_release(key, 800);
+    settle(400, "install");
+  endtask
+
+  // An install marks only its own row of the occupancy map. For each row, first takes an empty way-0 bucket, other
+  // then goes to another row, and second, in the first key's bucket again, must join first in its word.
+  task automatic test_slot_marks();
+    const int rows [3] = '{8'h65, 8'h00, 8'hFF};
+    hkey_t first;
+    hkey_t other;
+    hkey_t second;
+    int row;
+    bring_up();
+    program_subnet(0, 1'b0, 12'h010, 128'h0a10_0000, 12);
+
+    foreach (rows[i]) begin
+      row = rows[i];
+      note($sformatf("installs into way-0 bucket %02h around one into bucket %02h", row, (row + 17) % BUCKETS));
+      first = key_in_row(row, (row + 120) % BUCKETS);
+      other = key_in_row((row + 17) % BUCKETS, (row + 40) % BUCKETS);
+      second = key_in_row(row, (row + 80) % BUCKETS);
+      learn_key(i % LANES, first);
+      learn_key((i + 3) % LANES, other);
+      learn_key((i + 6) % LANES, second);
+
+      // read back the row and look every key up
+      for (int word = 0; word < BUCKET_WORDS; word++) table_read((i + word) % LANES, 0, row, word);
+      for (int lane = 0; lane < LANES; lane++) begin
+        queue_lookup(lane, first, 0, 0);
+        queue_lookup(lane, other, 0, 0);
+        queue_lookup(lane, second, 0, 0);
+      end
+      settle(400, "lookups after the installs");
+    end
+    finish_run();
+  endtask
+
+  // A lookup in the first cycle after an install enters the write FIFO must find it there and queue no glean. In
+  // each round a key gleaned in lane 0 is answered in a set cycle, three new keys fill lane 7's glean queue, and
+  // lane 7 looks the key up once, at an offset swept across the install's arrival. Eight rounds per offset put
+  // the install into every FIFO entry. A glean queued in error leaves after the release and opens a new entry,
+  // which the learning checks report.
+  localparam int PROBE_FIRST = 4;
+  localparam int PROBE_LAST = 20;
+
+  task automatic probe_sweep();
+    hkey_t key;
+    hkey_t filler;
+    longint reply_at;
+    for (int offset = PROBE_FIRST; offset <= PROBE_LAST; offset++) begin
+      note($sformatf("lane 7 looks the key up %0d cycles after its reply", offset));
+      for (int round = 0; round < 8; round++) begin
+        key = new_subnet_key(0);
+        ignore_key[key] = 1;
+        queue_lookup(0, key, 0, 0);
+        wait_transfers(key, 1, 400);
+
+        // answer, fill lane 7's glean queue and look the key up there once
+        reply_at = cycle + 4;
+        schedule_timed(key, reply_at);
+        for (int i = 0; i < 3; i++) begin
+          filler = new_subnet_key(0);
+          ignore_key[filler] = 1;
+          queue_lookup(7, filler, 0, reply_at + offset - 3 + i);
+        end
+        queue_lookup(7, key, 0, reply_at + offset);
+        wait_release(key, 800);
+        settle(1000, "probe round");
+        if (offers_of(key) != 1) fail($sformatf("%s: %0d solicitation requests", key_text(key), offers_of(key)));
+      end
+    end
+  endtask
+
+  // Lane 7 looks up in every cycle, so eight installs stay in its write FIFO. Each install from the fifth on
+  // enters the FIFO four entries after a held one, and around the cycle after its arrival lane 7 looks up the held
+  // install's key, behind six new keys that fill its glean queue. Those lookups must give glean, never GNQ.
+  localparam int HELD_INSTALLS = 8;
+  localparam int HELD_SPACING = 20;
+
+  // A reply taken in cycle R puts its install into lane 7's FIFO in cycle R + 16, so a lookup taken in R + 12 is
+  // decided in the cycle after. The probes start two cycles earlier and end two cycles later, in case it moves.
+  localparam int HELD_ARRIVAL = 12;
+
+  task automatic held_probe_round();
+    hkey_t keys [$];
+    longint reply_at [HELD_INSTALLS];
+    longint start;
+    longint finish;
+    longint probe;
+    int waiting;
+    bit scheduled;
+
+    // glean the keys in lanes 0 to 6 under a long wait, which their entries keep
+    write_register(REG_RETRY_TIMEOUT, 4000);
+    for (int i = 0; i < HELD_INSTALLS; i++) begin
+      keys.push_back(new_subnet_key(0));
+      ignore_key[keys[i]] = 1;
+      queue_lookup(i % 7, keys[i], 0, cycle + 2 + 4 * i);
+    end
+    start = cycle;
+    do begin
+      @(posedge clk);
+      waiting = 0;
+      foreach (keys[i]) waiting += (transfers_of(keys[i]) > 0);
+    end while (waiting < HELD_INSTALLS && cycle - start < 400);
+    if (waiting < HELD_INSTALLS) fail($sformatf("%0d of %0d requests transferred", waiting, HELD_INSTALLS));
+    write_register(REG_RETRY_TIMEOUT, 40);
+
+    // answer in set cycles while lane 7 looks up in every cycle
+    start = cycle + 10;
+    for (int i = 0; i < HELD_INSTALLS; i++) begin
+      reply_at[i] = start + 10 + HELD_SPACING * i;
+      schedule_timed(keys[i], reply_at[i]);
+    end
+    finish = reply_at[HELD_INSTALLS - 1] + HELD_ARRIVAL + 10;
+    for (longint c = start; c < finish; c++) begin
+      scheduled = 0;
+      for (int i = 4; i < HELD_INSTALLS && !scheduled; i++) begin
+        probe = reply_at[i] + HELD_ARRIVAL;
+        if (c >= probe - 8 && c < probe - 2) begin
+          key_fill(c);
+          scheduled = 1;
+        end else if (c >= probe - 2 && c <= probe + 2) begin
+          queue_lookup(7, keys[i - 4], 0, c);
+          scheduled = 1;
+        end
+      end
+      if (!scheduled) queue_lookup(7, miss_key(), 0, c);
+    end
+
+    // mark the held installs while their keys are looked up
+    wait_cycles(int'(reply_at[4] + 2 - cycle));
+    for (int i = 0; i < 4; i++) write_pending[7][keys[i]] = 1;
+    wait_cycles(int'(finish + LOOKUP_LATENCY + 2 - cycle));
+    for (int i = 0; i < 4; i++) write_pending[7].delete(keys[i]);
+    foreach (keys[i]) wait_release(keys[i], 800);
+    settle(1500, "held installs");
+  endtask
+
+  // New key for lane 7's glean queue, left unanswered
+  function automatic void key_fill(longint at);
+    hkey_t key;
+    key = new_subnet_key(0);
+    ignore_key[key] = 1;
+    queue_lookup(7, key, 0, at);
+  endfunction
+
+  task automatic test_fifo_probe();
+    bring_up();
+    program_subnet(0, 1'b0, 12'h010, 128'h0a10_0000, 12);
+
+    // drop the unanswered fillers soon
+    write_register(REG_RETRY_TIMEOUT, 40);
+    write_register(REG_RETRY_LIMIT, 1);
+    probe_sweep();
+
+    // two rounds of eight, four installs apart, so that every FIFO entry holds a probed install once
+    note("eight installs held in lane 7, the first four looked up behind the last four");
+    held_probe_round();
+    for (int i = 0; i < 4; i++) learn_key(0, new_subnet_key(0));
+    held_probe_round();
+    write_register(REG_RETRY_TIMEOUT, 1024);
+    write_register(REG_RETRY_LIMIT, 3);
+    finish_run();
+  endtask
+
+  // Sixteen unanswered keys take every CAM entry and wait at SCALE 5 COUNT 12 when RETRY_TIMEOUT becomes SCALE 0
+  // COUNT 9. Every wait under way keeps its scale, so no retry may come before 11 ticks of 32 cycles.
+  task automatic test_scale_held();
+    hkey_t keys [$];
+    logic [31:0] value_old;
+    logic [31:0] value_new;
+    longint start;
+    longint earliest;
+    int waiting;
+    bring_up();
+    program_subnet(0, 1'b0, 12'h010, 128'h0a10_0000, 12);
+    value_old = timeout_value(5, 12);
+    value_new = timeout_value(0, 9);
+    write_register(REG_RETRY_TIMEOUT, value_old);
+    write_register(REG_RETRY_LIMIT, 2);
+
+    // fill every entry and let each request transfer
+    note("16 keys waiting at SCALE 5 COUNT 12");
+    for (int i = 0; i < CAM_ENTRIES; i++) begin
+      keys.push_back(new_subnet_key(0));
+      ignore_key[keys[i]] = 1;
+      queue_lookup(i % LANES, keys[i], 0, cycle + 2 + i);
+    end
+    start = cycle;
+    do begin
+      @(posedge clk);
+      waiting = 0;
+      foreach (keys[i]) waiting += (transfers_of(keys[i]) > 0);
+    end while (waiting < CAM_ENTRIES && cycle - start < 400);
+    if (waiting < CAM_ENTRIES) fail($sformatf("%0d of %0d requests transferred", waiting, CAM_ENTRIES));
+
+    // rewrite during the waits
+    note("RETRY_TIMEOUT becomes SCALE 0 COUNT 9");
+    write_register(REG_RETRY_TIMEOUT, value_new);
+    foreach (keys[i]) begin
+      if (transfers_of(keys[i]) > 1) fail($sformatf("%s: the write did not land inside the first wait", key_text(keys[i])));
+    end
+
+    // every key drops at the retry limit, its retry no earlier than the old value allows
+    foreach (keys[i]) wait_release(keys[i], 2000);
+    foreach (keys[i]) begin
+      if (offers_of(keys[i]) != 2 || transfers_of(keys[i]) < 1) begin
+        fail($sformatf("%s: %0d solicitation requests at RETRY_LIMIT 2", key_text(keys[i]), offers_of(keys[i])));
+      end else begin
+        earliest = transfer_log[keys[i]][0] + 11 * 32 + 5;
+        if (offer_log[keys[i]][1] < earliest) begin
+          fail($sformatf("%s: retry %0d cycles after the transfer, SCALE 5 COUNT 12 gives %0d at the earliest",
+                         key_text(keys[i]), offer_log[keys[i]][1] - transfer_log[keys[i]][0],
+                         earliest - transfer_log[keys[i]][0]));
+        end
+      end
+    end
+    note("every retry kept SCALE 5");
+    write_register(REG_RETRY_TIMEOUT, 1024);
+    write_register(REG_RETRY_LIMIT, 3);
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // run control
 
   longint watchdog_cycles = 20000;
@@ -4607,8 +4862,9 @@
     self_check_model();
     case (test_name)
       "virus": watchdog_cycles = 40000;
-      "cpu": watchdog_cycles = 48000;
-      "learn", "ecc": watchdog_cycles = 64000;
+      "cpu": watchdog_cycles = 56000;
+      "learn": watchdog_cycles = 96000;
+      "ecc": watchdog_cycles = 64000;
       "limits": watchdog_cycles = 300000;
       "workload", "reset_apb", "glean_bus", "model": watchdog_cycles = 14000;
       default: watchdog_cycles = 24000;
@@ -4631,10 +4887,25 @@
     case (test_name)
       "workload": test_workload();
       "virus": test_virus();
-      "learn": test_learn();
-      "limits": test_limits();
+      "learn": begin
+        more_parts = 1;
+        test_learn();
+        more_parts = 0;
+        test_fifo_probe();
+      end
+      "limits": begin
+        more_parts = 1;
+        test_limits();
+        more_parts = 0;
+        test_scale_held();
+      end
       "ecc": test_ecc();
-      "cpu": test_cpu();
+      "cpu": begin
+        more_parts = 1;
+        test_cpu();
+        more_parts = 0;
+        test_slot_marks();
+      end
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "glean_bus": test_glean_bus();
