Bounded waits at the lane's glean port and the CAM's picks (release 1.2): testbench

diff -ruN a/tb/hte_ref_pkg.sv b/tb/hte_ref_pkg.sv
--- a/tb/hte_ref_pkg.sv
+++ b/tb/hte_ref_pkg.sv
@@ -792,6 +792,12 @@
       return (retry_limit == 0) ? 1 : retry_limit;
     endfunction
 
+    // The key's entry has expired at its retry limit, so a drop release for it is a retry drop
+    function bit at_retry_limit(hkey_t key, longint cycle);
+      return offered.exists(key) && !reply_certain.exists(key) && transfers.exists(key) &&
+             transfers[key] >= limit_count() && cycle >= expiry_from(key);
+    endfunction
+
     // The key has packets parked or a solicitation outstanding: a release must still come
     function bit is_open(hkey_t key);
       return (parked.exists(key) && parked[key] > 0) || offered.exists(key);
@@ -983,8 +989,7 @@
 
       // a drop ends the entry at the retry limit, or is a glean that found the CAM full
       drops_seen++;
-      retry_drop = offered.exists(key) && !reply_certain.exists(key) && transfers.exists(key) &&
-                   transfers[key] >= limit_count() && cycle >= expiry_from(key);
+      retry_drop = at_retry_limit(key, cycle);
       cam_drop = pressure(cycle, pressure_window) && last_glean.exists(key) &&
                  cycle - last_glean[key] <= pressure_window;
       if (retry_drop) begin
diff -ruN a/tb/hte_tb.sv b/tb/hte_tb.sv
--- a/tb/hte_tb.sv
+++ b/tb/hte_tb.sv
@@ -371,6 +371,33 @@
   int idle_slots = 0;
   int writes_counted = 0;
 
+  // Waits behind the CAM's picks, counted in other keys served while a key waits. Each pick takes the entries
+  // in turn, so a waiting entry sees at most one turn of the other 15 ahead of it.
+  localparam int OTHER_ENTRIES = CAM_ENTRIES - 1;
+  localparam int DROP_QUEUE_DEPTH = 8;
+
+  // A reply reaches the CAM 3 cycles after the pins, and a release reaches the east pins about 10 cycles after
+  // it leaves the CAM, so counts start after these margins. A new glean waits behind at most 4 items of its
+  // lane at one grant in 16 cycles, and then reaches the CAM within 17 cycles, so it is in REQUEST well within
+  // GLEAN_ALLOWANCE of its result while the drop queue keeps moving.
+  localparam int REPLY_PATH = 4;
+  localparam int RELEASE_PATH = 12;
+  localparam int GLEAN_ALLOWANCE = 160;
+  longint offer_due [hkey_t];
+  int offer_others [hkey_t];
+  int offer_worst = 0;
+  int offer_over = 0;
+  longint install_due [hkey_t];
+  int install_others [hkey_t];
+  int install_worst = 0;
+  int install_over = 0;
+  longint drop_due [hkey_t];
+  int drop_others [hkey_t];
+  int drop_worst = 0;
+  int drop_over = 0;
+  bit first_offer_due = 0;
+  longint release_cycle [hkey_t];
+
   // ---------------------------------------------------------------------------
   // reporting
 
@@ -610,14 +637,16 @@
   logic [127:0] virus_address [LANES];
   int virus_count [LANES];
   bit virus_phase [LANES];
+  logic [11:0] virus_vrf [LANES];
   int virus_renew = 134;
+  bit virus_renew_always = 0;
   int virus_renewals = 0;
 
   function automatic hkey_t virus_key(int lane, bit inverse);
     if (inverse) begin
-      return make_key(~VRF_VIRUS, 1'b0, ~virus_address[lane]);
+      return make_key(~virus_vrf[lane], 1'b0, ~virus_address[lane]);
     end
-    return make_key(VRF_VIRUS, 1'b0, virus_address[lane]);
+    return make_key(virus_vrf[lane], 1'b0, virus_address[lane]);
   endfunction
 
   // A new pair for the lane: both keys fresh, and both with room in their buckets
@@ -643,13 +672,13 @@
 
   function automatic request_t virus_request(int lane);
     request_t pins;
-    if (virus_count[lane] >= virus_renew && installed.exists(virus_key(lane, 0)) &&
-        installed.exists(virus_key(lane, 1))) begin
+    if (virus_count[lane] >= virus_renew &&
+        (virus_renew_always || (installed.exists(virus_key(lane, 0)) && installed.exists(virus_key(lane, 1))))) begin
       virus_new_pair(lane);
     end
     virus_count[lane]++;
     virus_phase[lane] = !virus_phase[lane];
-    pins.vrf = virus_phase[lane] ? ~VRF_VIRUS : VRF_VIRUS;
+    pins.vrf = virus_phase[lane] ? ~virus_vrf[lane] : virus_vrf[lane];
     pins.ipv6 = 1'b0;
     pins.address = virus_phase[lane] ? ~virus_address[lane] : virus_address[lane];
     pins.not_before = 0;
@@ -797,6 +826,9 @@
     case (res_kind[lane])
       KIND_GLEAN: begin
         glean_results++;
+        if (first_offer_due && !learning.entry_open.exists(lookup.key)) begin
+          expect_offer(lookup.key, cycle + GLEAN_ALLOWANCE);
+        end
         learning.glean(lookup.key, cycle);
         recent_glean[lane][lookup.key] = cycle;
       end
@@ -813,6 +845,133 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // waits behind the CAM's picks
+
+  // Count one event of a pick: it ends the key's own wait, and counts against every other key that has been due
+  // since an earlier cycle. Only the first key of a phase past its bound fails, and the others are counted.
+  function automatic void count_turn(string what, ref longint due [hkey_t], ref int others [hkey_t],
+                                     ref int worst, ref int over, input int limit, input hkey_t key,
+                                     input bit counts);
+    hkey_t ended [$];
+    foreach (due[k]) begin
+      if (k == key) begin
+        ended.push_back(k);
+      end else if (counts && due[k] < cycle) begin
+        others[k]++;
+        if (others[k] > worst) worst = others[k];
+        if (others[k] == limit + 1) begin
+          if (over == 0) begin
+            fail($sformatf("%s due from cycle %0d: %0d other %s ahead of it, at most %0d allowed", key_text(k),
+                           due[k], others[k], what, limit));
+          end
+          over++;
+        end
+      end
+    end
+    foreach (ended[i]) begin
+      due.delete(ended[i]);
+      others.delete(ended[i]);
+    end
+  endfunction
+
+  function automatic void expect_offer(hkey_t key, longint due);
+    offer_due[key] = due;
+    offer_others[key] = 0;
+  endfunction
+
+  function automatic void expect_install(hkey_t key, longint due);
+    install_due[key] = due;
+    install_others[key] = 0;
+  endfunction
+
+  function automatic void expect_drop(hkey_t key, longint due);
+    drop_due[key] = due;
+    drop_others[key] = 0;
+  endfunction
+
+  // A reply takes the entry out of REQUEST and WAIT
+  function automatic void end_request_waits(hkey_t key);
+    offer_due.delete(key);
+    offer_others.delete(key);
+    drop_due.delete(key);
+    drop_others.delete(key);
+  endfunction
+
+  function automatic void end_waits(hkey_t key);
+    end_request_waits(key);
+    install_due.delete(key);
+    install_others.delete(key);
+  endfunction
+
+  function automatic void forget_waits();
+    offer_due.delete();
+    offer_others.delete();
+    install_due.delete();
+    install_others.delete();
+    drop_due.delete();
+    drop_others.delete();
+  endfunction
+
+  // A new offer on sol_*
+  function automatic void count_offer(hkey_t key);
+    count_turn("requests", offer_due, offer_others, offer_worst, offer_over, OTHER_ENTRIES, key, 1);
+    end_request_waits(key);
+  endfunction
+
+  // A release at the east pins. Another entry may go ahead of an answered key three times: with the install it
+  // had in flight, with one install issued ahead of the key's, and once by the forward pick while the key waits
+  // to leave. Drops already queued when the key reached its limit leave ahead of it too.
+  function automatic void count_release(hkey_t key, bit drop, bit retry_drop);
+    if (!drop) begin
+      count_turn("releases", install_due, install_others, install_worst, install_over, 3 * OTHER_ENTRIES, key, 1);
+    end else begin
+      count_turn("retry drops", drop_due, drop_others, drop_worst, drop_over, OTHER_ENTRIES + DROP_QUEUE_DEPTH,
+                 key, retry_drop);
+    end
+    end_waits(key);
+  endfunction
+
+  // Latest cycle of the retry offer after a transfer in cycle t, with either RETRY_TIMEOUT while a write is on
+  // its way
+  function automatic longint retry_latest(longint t);
+    longint latest;
+    longint other;
+    latest = learning.retry_offer(learning.retry_timeout, t) + (64'd1 << learning.scale_of(learning.retry_timeout)) - 1;
+    if (t < learning.timeout_sure) begin
+      other = learning.retry_offer(learning.retry_timeout_before, t) +
+              (64'd1 << learning.scale_of(learning.retry_timeout_before)) - 1;
+      if (other > latest) latest = other;
+    end
+    return latest;
+  endfunction
+
+  // A transfer in cycle t: the entry comes back to REQUEST for its retry, or at the limit waits for a retry drop
+  function automatic void expect_after_transfer(hkey_t key, longint t);
+    if (!learning.offered.exists(key) || learning.replied.exists(key)) return;
+    if (learning.transfers[key] < learning.limit_count()) begin
+      expect_offer(key, retry_latest(t));
+    end else begin
+      expect_drop(key, retry_latest(t) - 2 + RELEASE_PATH);
+    end
+  endfunction
+
+  // Report the keys of a phase past their bounds, and start counting again
+  function automatic void report_waits();
+    note($sformatf("longest waits: %0d other requests, %0d other releases, %0d other retry drops", offer_worst,
+                   install_worst, drop_worst));
+    if (offer_over + install_over + drop_over > 0) begin
+      note($sformatf("past their bounds: %0d keys waiting for a request, %0d for a release, %0d for a retry drop",
+                     offer_over, install_over, drop_over));
+    end
+    offer_worst = 0;
+    install_worst = 0;
+    drop_worst = 0;
+    offer_over = 0;
+    install_over = 0;
+    drop_over = 0;
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // solicitations, replies and releases
 
   function automatic void schedule_answer(hkey_t key, longint delay);
@@ -875,6 +1034,7 @@
     end
     offer_cycle[key] = cycle;
     offer_log[key].push_back(cycle);
+    count_offer(key);
     if (answer_mode == ANSWER_AT_OFFER && !ignore_key.exists(key)) begin
       schedule_answer(key, answer_delay());
     end
@@ -892,6 +1052,7 @@
         sol_was_taken = 1;
         learning.transfer(key, cycle);
         transfer_log[key].push_back(cycle);
+        expect_after_transfer(key, cycle);
         if (answer_offset.exists(key)) begin
           schedule_timed(key, cycle + answer_offset[key]);
         end else if (answer_mode == ANSWER_AT_TRANSFER && !ignore_key.exists(key)) begin
@@ -952,6 +1113,12 @@
     if (trace) note($sformatf("reply %s nh %04h class %0d op %0d", key_text(answer.key), nh, kind, op));
     learning.reply(answer.key, nh, kind, op, cycle + 1);
     reply_cycle[answer.key] = cycle + 1;
+    if (kind != REPLY_SPURIOUS) begin
+      end_request_waits(answer.key);
+    end
+    if (kind == REPLY_CERTAIN) begin
+      expect_install(answer.key, cycle + 1 + REPLY_PATH + RELEASE_PATH);
+    end
     rpl_valid = 1'b1;
     rpl_vrf = answer.vrf;
     rpl_ipv6 = answer.ipv6;
@@ -1035,6 +1202,10 @@
       fail($sformatf("IPv4 release with address bits 127:32 at %h", rel_key[127:32]));
     end
     if (trace) note($sformatf("release flush %0d drop %0d %s nh %04h", rel_flush, rel_drop, key_text(key), rel_nh));
+    if (!rel_flush) begin
+      count_release(key, rel_drop, rel_drop && learning.at_retry_limit(key, cycle));
+      release_cycle[key] = cycle;
+    end
     message = learning.released(rel_flush, rel_drop, key, rel_nh, cycle, PRESSURE_WINDOW, op, withdraw);
     if (message != "") begin
       fail($sformatf("%s: %s", message, rel_flush ? "flush" : key_text(key)));
@@ -1671,6 +1842,7 @@
   function automatic void forget_core();
     model.reset();
     learning.reset();
+    forget_waits();
     reset_mirror();
     hosts.delete();
     learning_keys.delete();
@@ -1775,6 +1947,7 @@
     foreach (learning.parked[k]) begin
       if (learning.parked[k] > 0) fail($sformatf("glean result for %s never released", key_text(k)));
     end
+    report_waits();
     ->stop_run;
   endtask
 
@@ -1888,9 +2061,48 @@
       note($sformatf("%0d installs over %0d idle slots per lane, %0d filler replies", writes_counted - writes_start,
                      idle, filler_sent));
     end
+    virus_install_turns();
     finish_run();
   endtask
 
+  // The virus again from an empty table, on four VRF pairs, each lane with a new pair every VIRUS_TURN_RENEW
+  // lookups whether or not its keys are installed. Installs then wait for credits while entries free and reopen,
+  // and every answered key must still be written and released in its turn.
+  localparam int VIRUS_TURN_RENEW = 67;
+  localparam int VIRUS_TURN_CYCLES = 5000;
+
+  task automatic virus_install_turns();
+    // start again from an empty table
+    set_sources(SOURCE_OFF, 0);
+    settle(4000, "virus");
+    report_waits();
+    bring_up();
+    note("programming subnets of four VRF pairs");
+    for (int i = 0; i < 4; i++) begin
+      program_subnet(2 * i, 1'b0, 12'(12'h100 + i), '0, 0);
+      program_subnet(2 * i + 1, 1'b0, ~12'(12'h100 + i), '0, 0);
+    end
+
+    // run the virus with a new pair every few lookups
+    virus_renew = VIRUS_TURN_RENEW;
+    virus_renew_always = 1;
+    note($sformatf("virus on four VRF pairs, a new pair every %0d lookups", virus_renew));
+    for (int lane = 0; lane < LANES; lane++) begin
+      virus_vrf[lane] = 12'(12'h100 + lane % 4);
+      virus_new_pair(lane);
+      virus_count[lane] = lane * virus_renew / LANES;
+    end
+    set_sources(SOURCE_VIRUS, PACKET_RATE);
+    for (int step = 0; step < VIRUS_TURN_CYCLES / 1000; step++) begin
+      wait_cycles(1000);
+      note($sformatf("%0d installs, %0d key pairs renewed, %0d keys pending, longest wait %0d other releases",
+                     writes_counted, virus_renewals, learning.pending_keys(), install_worst));
+    end
+    set_sources(SOURCE_OFF, 0);
+    settle(4000, "virus on four VRF pairs");
+    report_waits();
+  endtask
+
   task automatic test_learn();
     hkey_t key;
     hkey_t key6;
@@ -2010,9 +2222,104 @@
     wait_cycles(800);
     set_sources(SOURCE_OFF, 0);
     garbage_pct = 0;
+
+    note("unanswered keys keeping the CAM full, retried every few cycles up to RETRY_LIMIT 15");
+    program_subnet(3, 1'b0, 12'h03f, 128'h0a00_0000, 8);
+    offers_in_turn(3, timeout_value(0, 1), 15, 40, 100, OFFER_FAST_CYCLES);
+    note("unanswered keys at the reset retry settings, with sol_ready at 1 one cycle in 100");
+    offers_in_turn(3, timeout_value(0, 1024), 3, 400, 1, OFFER_SLOW_CYCLES);
+    note("unanswered keys reaching RETRY_LIMIT 1 in bursts at the SCALE 3 ticks");
+    retry_drops_in_turn();
     finish_run();
   endtask
 
+  localparam int OFFER_FAST_CYCLES = 4000;
+  localparam int OFFER_SLOW_CYCLES = 8000;
+
+  // Every lane gleans a new key of the subnet with probability 1 in spacing per cycle, and the CPU answers none.
+  // Every entry in REQUEST must be offered before any other entry is offered twice.
+  task automatic offers_in_turn(input int subnet, input logic [31:0] timeout, input int limit, input int spacing,
+                                input int ready_pct, input int cycles);
+    hkey_t key;
+    longint start;
+    int count;
+    int gleaned;
+
+    // retry settings
+    report_waits();
+    write_register(REG_RETRY_TIMEOUT, timeout);
+    write_register(REG_RETRY_LIMIT, limit);
+    sol_ready_pct = ready_pct;
+
+    // glean new keys at random
+    start = cycle + 4;
+    count = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < cycles; i++) begin
+        if ($urandom_range(1, spacing) == 1) begin
+          key = new_subnet_key(subnet);
+          ignore_key[key] = 1;
+          queue_lookup(lane, key, 0, start + i);
+          count++;
+        end
+      end
+    end
+    first_offer_due = 1;
+    gleaned = glean_results;
+    wait_cycles(cycles + 10);
+    first_offer_due = 0;
+    note($sformatf("%0d new keys gave %0d glean results", count, glean_results - gleaned));
+
+    // let every entry end
+    sol_ready_pct = 100;
+    settle(8000, "offers in turn");
+    report_waits();
+    write_register(REG_RETRY_TIMEOUT, 1024);
+    write_register(REG_RETRY_LIMIT, 3);
+  endtask
+
+  localparam int DROP_TURN_HOLD = 50;
+  localparam int DROP_TURN_CYCLES = 2000;
+
+  // Every lane gleans a new unanswered key every 8 cycles at RETRY_LIMIT 1 and RETRY_TIMEOUT SCALE 3 COUNT 1, so
+  // the entries that transfer between two ticks reach their limit together. With sol_ready held at 0 for the
+  // first DROP_TURN_HOLD cycles the CAM fills in REQUEST, and its entries then meet the drop queue in bursts.
+  // Every entry at its limit must be dropped before any other entry is dropped twice.
+  task automatic retry_drops_in_turn();
+    hkey_t key;
+    longint start;
+    int drops;
+
+    // retry settings
+    report_waits();
+    write_register(REG_RETRY_TIMEOUT, timeout_value(3, 1));
+    write_register(REG_RETRY_LIMIT, 1);
+
+    // glean new keys from every lane
+    start = cycle + 4;
+    for (int i = 0; i < DROP_TURN_CYCLES / 8; i++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        key = new_subnet_key((i % 2 == 0) ? 0 : 3);
+        ignore_key[key] = 1;
+        queue_lookup(lane, key, 0, start + 8 * i + lane);
+      end
+    end
+
+    // fill the CAM, then let every request transfer
+    drops = learning.retry_drops_possible;
+    sol_ready_pct = 0;
+    wait_cycles(DROP_TURN_HOLD);
+    sol_ready_pct = 100;
+    wait_cycles(DROP_TURN_CYCLES - DROP_TURN_HOLD + 10);
+    note($sformatf("%0d retry drops", learning.retry_drops_possible - drops));
+
+    // let every entry end
+    settle(3000, "retry drops in turn");
+    report_waits();
+    write_register(REG_RETRY_TIMEOUT, 1024);
+    write_register(REG_RETRY_LIMIT, 3);
+  endtask
+
   // Lane looks up a new IPv6 key in every cycle for 400 cycles, so its INSTALL6 waits in the write stage for an
   // idle slot while a SUBNET command, which needs none, queues behind it. The release must wait for this lane, and
   // every lookup taken after it must hit.
@@ -3128,9 +3435,124 @@
 
     note("single and double errors in every macro, looked up from every lane");
     for (int macro = 0; macro < WAYS * BUCKET_WORDS; macro++) ecc_macro(macro);
+
+    note("a glean behind the reports of two damaged buckets read by turns");
+    program_subnet(4, 1'b0, 12'h104, '0, 0);
+    program_subnet(5, 1'b0, 12'h105, 128'h0a00_0000, 8);
+    glean_behind_reports(2, 0);
+    note("a glean behind ECC reports that every install re-arms");
+    glean_behind_reports(1, 1);
     finish_run();
   endtask
 
+  // Lane REPORT_LANE looks up keys of subnet 4 at the packet rate, each in a way-0 bucket whose word 0 holds a
+  // double error, so every lookup gives GNQ and finds a report to make. With installs, lanes 4 to 7 each glean a
+  // new key of subnet 4 every 8 cycles and the CPU answers at once. After REPORT_LEAD cycles the lane gleans one
+  // key of subnet 5 in clean buckets, which must reach the CAM between the reports and be released.
+  localparam int REPORT_LANE = 1;
+  localparam int REPORT_LEAD = 800;
+
+  // Reports take at most every second load of the glean port while a glean is queued, and the lane is granted
+  // once in 16 cycles, so the glean leaves within two grants. It is then offered within 16 requests, and written
+  // behind at most the 8 commands of the write FIFOs and 15 other installs, each of two idle slots of the busy
+  // lane at one in 10 cycles. With the release that comes to about 600 cycles.
+  localparam longint REPORT_GLEAN_BOUND = 800;
+
+  // Key of subnet 4 in the given way-0 bucket, with a way-1 bucket that holds no IPv6 key
+  function automatic hkey_t damaged_key(int bucket0);
+    hkey_t key;
+    int bucket1;
+    for (int attempt = 0; attempt < 2000; attempt++) begin
+      bucket1 = $urandom_range(0, BUCKETS - 1);
+      key = key_in_buckets(12'h104, 16'($urandom()), bucket0, bucket1);
+      if (key != '1 && !used_key.exists(key) && claim6[1][bucket1] == 0 && !cpu_bucket[1][bucket1]) return key;
+    end
+    fail($sformatf("no key of subnet 4 in way-0 bucket %02h", bucket0));
+    return '1;
+  endfunction
+
+  task automatic glean_behind_reports(input int damaged_buckets, input bit installs);
+    hkey_t damaged [$];
+    hkey_t key;
+    int buckets [$];
+    longint start;
+    longint gleaned;
+    int accumulator;
+    int lookups;
+    bit clean_queued;
+
+    // damage word 0 of way-0 buckets, with two keys in each
+    for (int i = 0; i < damaged_buckets; i++) begin
+      buckets.push_back(fresh_bucket(0));
+      table_write(OP_WRITE_RAW, 0, buckets[i], 0, secded_encode('0) ^ 128'h5);
+      for (int k = 0; k < 2; k++) begin
+        key = damaged_key(buckets[i]);
+        claim_key(key);
+        damaged.push_back(key);
+      end
+    end
+    // alternate the buckets
+    if (damaged_buckets > 1) begin
+      damaged = '{damaged[0], damaged[2], damaged[1], damaged[3]};
+    end
+
+    // look up the damaged buckets at the packet rate, with the clean key after the opening phase
+    key = new_subnet_key(5);
+    start = cycle + 10;
+    accumulator = 0;
+    lookups = 0;
+    clean_queued = 0;
+    for (int i = 0; i < REPORT_LEAD + REPORT_GLEAN_BOUND; i++) begin
+      accumulator += PACKET_RATE;
+      if (accumulator >= 1000) begin
+        accumulator -= 1000;
+        if (i >= REPORT_LEAD && !clean_queued) begin
+          queue_lookup(REPORT_LANE, key, 0, start + i);
+          clean_queued = 1;
+        end else begin
+          queue_lookup(REPORT_LANE, damaged[lookups % damaged.size()], 0, start + i);
+          lookups++;
+        end
+      end
+    end
+
+    // stream new keys from four other lanes
+    if (installs) begin
+      for (int i = 0; i < (REPORT_LEAD + REPORT_GLEAN_BOUND) / 8; i++) begin
+        for (int lane = 4; lane < LANES; lane++) begin
+          queue_lookup(lane, new_subnet_key(4), 0, start + 8 * i + 2 * (lane - 4));
+        end
+      end
+    end
+
+    // check the clean key's release
+    report_waits();
+    first_offer_due = 1;
+    wait_cycles(REPORT_LEAD + REPORT_GLEAN_BOUND + 20);
+    first_offer_due = 0;
+    if (!learning.last_glean.exists(key)) begin
+      fail($sformatf("lane %0d gave no glean result for %s", REPORT_LANE, key_text(key)));
+    end else begin
+      gleaned = learning.last_glean[key];
+      if (!release_cycle.exists(key)) begin
+        fail($sformatf("%s gleaned in lane %0d in cycle %0d, no release after %0d cycles", key_text(key),
+                       REPORT_LANE, gleaned, cycle - gleaned));
+      end else if (release_cycle[key] - gleaned > REPORT_GLEAN_BOUND) begin
+        fail($sformatf("%s gleaned in lane %0d in cycle %0d, released %0d cycles later", key_text(key),
+                       REPORT_LANE, gleaned, release_cycle[key] - gleaned));
+      end else begin
+        note($sformatf("%s released %0d cycles after its glean result, %s", key_text(key),
+                       release_cycle[key] - gleaned, offer_cycle.exists(key) ?
+                       $sformatf("offered after %0d", offer_cycle[key] - gleaned) : "with no request"));
+      end
+    end
+    settle(3000, "glean behind reports");
+    report_waits();
+
+    // repair the damaged words
+    foreach (buckets[i]) table_write(OP_WRITE, 0, buckets[i], 0, '0);
+  endtask
+
   // subnet keys whose buckets hold the double errors of the earlier macros, latest first
   hkey_t damaged_probe [$];
   logic [11:0] damaged_location [$];
@@ -4162,6 +4584,7 @@
       req_ipv6[lane] = 1'b0;
       req_key[lane] = '0;
       virus_address[lane] = '0;
+      virus_vrf[lane] = VRF_VIRUS;
       virus_count[lane] = 0;
       virus_phase[lane] = 0;
       keep_busy[lane] = 0;
@@ -4183,8 +4606,9 @@
     note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
     self_check_model();
     case (test_name)
-      "virus": watchdog_cycles = 32000;
-      "cpu", "ecc": watchdog_cycles = 48000;
+      "virus": watchdog_cycles = 40000;
+      "cpu": watchdog_cycles = 48000;
+      "learn", "ecc": watchdog_cycles = 64000;
       "limits": watchdog_cycles = 300000;
       "workload", "reset_apb", "glean_bus", "model": watchdog_cycles = 14000;
       default: watchdog_cycles = 24000;
