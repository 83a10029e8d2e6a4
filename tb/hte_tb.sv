`timescale 1ns / 1ps
// Host table engine testbench

module hte_tb;
  import hte_ref_pkg::*;

  localparam int LOOKUP_LATENCY = 6;
  localparam int PACKET_RATE = 893;
  localparam int ERROR_LIMIT = 20;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam int APB_WAIT_LIMIT = 400;
  localparam longint PRESSURE_WINDOW = 3000;
  localparam int IDLE_WINDOW = 64;
  localparam int BUSY_READS = 160;
  localparam int HELD_LOOKUPS = 78;
  localparam int RETRY_DROPS = 300;

  // Lane 0 raises req_ready after the synchronizer (2), the top's reset hold (16), one station (1) and the
  // lane's clear (257); the bench allows one cycle either way for the asynchronous edge
  localparam longint READY_AFTER_RESET = 276;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_CNT_INSTALL = 12'h020;
  localparam logic [11:0] REG_CNT_TABLE_FULL = 12'h024;
  localparam logic [11:0] REG_CNT_REPLY_DROP = 12'h028;
  localparam logic [11:0] REG_CNT_CAM_FULL = 12'h02C;
  localparam logic [11:0] REG_CNT_RETRY_DROP = 12'h030;
  localparam logic [11:0] REG_CNT_GNQ = 12'h034;
  localparam logic [11:0] REG_CNT_ECC_SINGLE = 12'h038;
  localparam logic [11:0] REG_CNT_ECC_DOUBLE = 12'h03C;
  localparam logic [11:0] REG_ECC_LOCATION = 12'h040;
  localparam logic [11:0] REG_CMD = 12'h080;
  localparam logic [11:0] REG_CMD_DATA0 = 12'h090;
  localparam logic [11:0] REG_SUBNET_META = 12'h0A0;
  localparam logic [31:0] ID_VALUE = 32'h4854_4501;

  // VRFs the bench keeps apart
  localparam logic [11:0] VRF_MISS = 12'hEEE;
  localparam logic [11:0] VRF_FILLER = 12'h7EE;
  localparam logic [11:0] VRF_SPURIOUS = 12'hFFF;
  localparam logic [11:0] VRF_VIRUS = 12'h3C5;

  // lane traffic sources
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_SCRIPT = 1;
  localparam int SOURCE_MIX = 2;
  localparam int SOURCE_VIRUS = 3;

  // when the CPU model answers a solicitation
  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_AT_TRANSFER = 1;
  localparam int ANSWER_AT_OFFER = 2;

  typedef struct {
    logic [11:0]  vrf;
    logic         ipv6;
    logic [127:0] address;
    longint       not_before;
  } request_t;

  typedef struct {
    longint take;
    hkey_t  key;
  } lookup_t;

  typedef struct {
    hkey_t        key;
    logic [11:0]  vrf;
    logic         ipv6;
    logic [127:0] address;
    logic [12:0]  nh;
    longint       not_before;
    bit           keep_nh;
  } reply_t;

  // run options
  string test_name;
  int seed;
  real period_ns;
  int period_ps;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Hold the design's assertions and the output monitors off until the first core reset ends
  // Until both resets have reached every register, the design's state is whatever the simulator
  // started it with, and the assertions and monitors would judge that state.
  bit first_reset_done = 0;

  initial begin
    $assertoff;
    @(posedge rst_n);
    first_reset_done = 1;
    $asserton;
  end

  // lane ports
  logic         req_valid [LANES];
  logic [11:0]  req_vrf [LANES];
  logic         req_ipv6 [LANES];
  logic [127:0] req_key [LANES];
  logic         req_ready [LANES];
  logic         res_valid [LANES];
  logic [1:0]   res_kind [LANES];
  logic [12:0]  res_nh [LANES];

  // west and east ports
  logic         rpl_valid = 1'b0;
  logic [11:0]  rpl_vrf = '0;
  logic         rpl_ipv6 = 1'b0;
  logic [127:0] rpl_key = '0;
  logic [12:0]  rpl_nh = '0;
  logic         rpl_ready;
  logic         sol_valid;
  logic [11:0]  sol_vrf;
  logic         sol_ipv6;
  logic [127:0] sol_key;
  logic         sol_ready = 1'b0;
  logic         rel_valid;
  logic         rel_flush;
  logic         rel_drop;
  logic [11:0]  rel_vrf;
  logic         rel_ipv6;
  logic [127:0] rel_key;
  logic [12:0]  rel_nh;

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // scan held off
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  logic [79:0]  scan_out;

  hte dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(req_valid[0]),
    .req0_vrf(req_vrf[0]),
    .req0_ipv6(req_ipv6[0]),
    .req0_key(req_key[0]),
    .req0_ready(req_ready[0]),
    .res0_valid(res_valid[0]),
    .res0_kind(res_kind[0]),
    .res0_nh(res_nh[0]),
    .req1_valid(req_valid[1]),
    .req1_vrf(req_vrf[1]),
    .req1_ipv6(req_ipv6[1]),
    .req1_key(req_key[1]),
    .req1_ready(req_ready[1]),
    .res1_valid(res_valid[1]),
    .res1_kind(res_kind[1]),
    .res1_nh(res_nh[1]),
    .req2_valid(req_valid[2]),
    .req2_vrf(req_vrf[2]),
    .req2_ipv6(req_ipv6[2]),
    .req2_key(req_key[2]),
    .req2_ready(req_ready[2]),
    .res2_valid(res_valid[2]),
    .res2_kind(res_kind[2]),
    .res2_nh(res_nh[2]),
    .req3_valid(req_valid[3]),
    .req3_vrf(req_vrf[3]),
    .req3_ipv6(req_ipv6[3]),
    .req3_key(req_key[3]),
    .req3_ready(req_ready[3]),
    .res3_valid(res_valid[3]),
    .res3_kind(res_kind[3]),
    .res3_nh(res_nh[3]),
    .req4_valid(req_valid[4]),
    .req4_vrf(req_vrf[4]),
    .req4_ipv6(req_ipv6[4]),
    .req4_key(req_key[4]),
    .req4_ready(req_ready[4]),
    .res4_valid(res_valid[4]),
    .res4_kind(res_kind[4]),
    .res4_nh(res_nh[4]),
    .req5_valid(req_valid[5]),
    .req5_vrf(req_vrf[5]),
    .req5_ipv6(req_ipv6[5]),
    .req5_key(req_key[5]),
    .req5_ready(req_ready[5]),
    .res5_valid(res_valid[5]),
    .res5_kind(res_kind[5]),
    .res5_nh(res_nh[5]),
    .req6_valid(req_valid[6]),
    .req6_vrf(req_vrf[6]),
    .req6_ipv6(req_ipv6[6]),
    .req6_key(req_key[6]),
    .req6_ready(req_ready[6]),
    .res6_valid(res_valid[6]),
    .res6_kind(res_kind[6]),
    .res6_nh(res_nh[6]),
    .req7_valid(req_valid[7]),
    .req7_vrf(req_vrf[7]),
    .req7_ipv6(req_ipv6[7]),
    .req7_key(req_key[7]),
    .req7_ready(req_ready[7]),
    .res7_valid(res_valid[7]),
    .res7_kind(res_kind[7]),
    .res7_nh(res_nh[7]),
    .rpl_valid(rpl_valid),
    .rpl_vrf(rpl_vrf),
    .rpl_ipv6(rpl_ipv6),
    .rpl_key(rpl_key),
    .rpl_nh(rpl_nh),
    .rpl_ready(rpl_ready),
    .sol_valid(sol_valid),
    .sol_vrf(sol_vrf),
    .sol_ipv6(sol_ipv6),
    .sol_key(sol_key),
    .sol_ready(sol_ready),
    .rel_valid(rel_valid),
    .rel_flush(rel_flush),
    .rel_drop(rel_drop),
    .rel_vrf(rel_vrf),
    .rel_ipv6(rel_ipv6),
    .rel_key(rel_key),
    .rel_nh(rel_nh),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // ---------------------------------------------------------------------------
  // bench state

  hte_ref_model model;
  hte_ref_learning learning;

  longint cycle = 0;
  bit bench_active = 0;
  int errors = 0;
  bit finishing = 0;
  bit trace = 0;

  // lane traffic
  int lane_source [LANES];
  int lane_rate [LANES];
  int lane_accumulator [LANES];
  bit lane_held [LANES];
  request_t lane_request [LANES];
  request_t lane_script [LANES][$];
  lookup_t outstanding [LANES][$];
  longint lane_taken [LANES];
  longint lane_results [LANES];
  bit lane_ready_seen [LANES];
  longint lane_ready_rise [LANES];
  longint lane_ready_fall [LANES];
  int max_latency = 0;
  int garbage_pct = 0;

  // glean results per lane, for the glean queue bound
  longint recent_glean [LANES][hkey_t];
  longint glean_window = 96;

  // keys with an install or PURGE held in a lane's write FIFO, which no lookup may answer with GNQ
  bit write_pending [LANES][hkey_t];

  // lanes kept looking up every cycle, on their own key or on new misses
  bit keep_busy [LANES];
  bit busy_on_misses [LANES];
  hkey_t busy_key [LANES];

  // key pools
  hkey_t hosts [$];
  request_t host_pins [hkey_t];
  hkey_t learning_keys [$];
  bit used_key [hkey_t];
  bit installed [hkey_t];
  int claim4 [WAYS][BUCKETS];
  int claim6 [WAYS][BUCKETS];
  bit cpu_bucket [WAYS][BUCKETS];
  subnet_t bench_subnet [SUBNETS];
  int mix_subnets [$];
  int mix_hit = 800;
  int mix_learning = 60;
  int mix_new = 10;
  int mix_ipv6_pct = 20;

  // CPU queue model
  int answer_mode = ANSWER_AT_TRANSFER;
  int answer_delay_min = 0;
  int answer_delay_max = 0;
  bit ignore_key [hkey_t];
  logic [12:0] chosen_nh [hkey_t];
  reply_t answer_queue [$];
  reply_t timed_replies [$];
  bit filler_replies = 0;
  int filler_sent = 0;
  int replies_sent = 0;
  int sol_ready_pct = 100;
  longint sol_ready_force = -1;
  longint answer_offset [hkey_t];
  bit sol_was_valid = 0;
  bit sol_was_taken = 0;
  hkey_t sol_previous;
  longint offer_cycle [hkey_t];
  longint reply_cycle [hkey_t];

  // expectations for the counters
  int installs_expected = 0;
  int table_full_expected = 0;
  int gnq_seen = 0;
  int ecc_single_min = 0;
  int ecc_single_max = 0;
  int ecc_double_min = 0;
  int ecc_double_max = 0;
  int commands_done = 0;
  int glean_results = 0;
  int hit_results = 0;
  int miss_results = 0;
  longint releases_seen = 0;
  longint first_release_cycle = -1;

  // core and APB state for the APB checks
  realtime rst_fall_time = 0;
  realtime core_ready_time = 0;
  bit core_up = 0;
  bit rst_seen_high = 0;
  longint rst_rise_cycle = 0;
  longint rst_fall_cycle = 0;
  bit apb_abort_on_reset = 0;
  bit apb_start_now = 0;
  logic [31:0] mirror_retry_timeout = 32'd1024;
  logic [31:0] mirror_retry_limit = 32'd3;
  logic [31:0] mirror_irq_enable = '0;
  logic [31:0] mirror_cmd = '0;
  logic [31:0] mirror_data [4];
  logic [31:0] mirror_meta = '0;
  bit irq_done_expected = 0;
  bit irq_full_expected = 0;

  // workload figures
  bit measuring = 0;
  longint measure_start = 0;
  int measure_periods = 0;
  longint period_counts [LANES][$];
  int idle_slots = 0;
  int writes_counted = 0;

  // ---------------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at 10 ns with an offset that never lines up with clk
  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF_NS);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // keys

  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [12:0] random_nh();
    return 13'($urandom_range(1, 8191));
  endfunction

  // Address inside a subnet entry, random below the prefix
  function automatic logic [127:0] address_in_subnet(subnet_t entry);
    logic [127:0] address;
    int length;
    address = random128();
    length = int'(entry.length);
    if (!entry.ipv6) begin
      if (length > 32) length = 32;
      for (int i = 0; i < length; i++) begin
        address[31 - i] = entry.prefix[31 - i];
      end
      address[127:32] = '0;
    end else begin
      if (length > 64) length = 64;
      for (int i = 0; i < length; i++) begin
        address[127 - i] = entry.prefix[127 - i];
      end
    end
    return address;
  endfunction

  function automatic bit key_allowed(hkey_t key);
    int bucket0;
    int bucket1;
    if (used_key.exists(key)) return 0;
    bucket0 = int'(bucket_hash(0, key));
    bucket1 = int'(bucket_hash(1, key));
    if (cpu_bucket[0][bucket0] || cpu_bucket[1][bucket1]) return 0;
    if (key_ipv6(key)) begin
      return claim4[0][bucket0] == 0 && claim4[1][bucket1] == 0;
    end
    return claim6[0][bucket0] == 0 && claim6[1][bucket1] == 0;
  endfunction

  // Record a key the bench will look up, so IPv4 and IPv6 entries never share a bucket
  function automatic void claim_key(hkey_t key);
    used_key[key] = 1;
    if (key_ipv6(key)) begin
      claim6[0][int'(bucket_hash(0, key))]++;
      claim6[1][int'(bucket_hash(1, key))]++;
    end else begin
      claim4[0][int'(bucket_hash(0, key))]++;
      claim4[1][int'(bucket_hash(1, key))]++;
    end
  endfunction

  function automatic hkey_t new_subnet_key(int index);
    hkey_t key;
    for (int attempt = 0; attempt < 200; attempt++) begin
      key = make_key(bench_subnet[index].vrf, bench_subnet[index].ipv6, address_in_subnet(bench_subnet[index]));
      if (key_allowed(key)) begin
        claim_key(key);
        return key;
      end
    end
    fail("no fresh key found in a subnet");
    return key;
  endfunction

  // Key of a subnet whose buckets carry nothing yet and differ from every key in avoid
  function automatic hkey_t quiet_subnet_key(int index, ref hkey_t avoid [$]);
    hkey_t key;
    bit clash;
    for (int attempt = 0; attempt < 500; attempt++) begin
      key = make_key(bench_subnet[index].vrf, bench_subnet[index].ipv6, address_in_subnet(bench_subnet[index]));
      clash = !key_allowed(key);
      for (int w = 0; w < WAYS; w++) begin
        if (model.pending.free_halves(w, int'(bucket_hash(w, key))) != HALVES) clash = 1;
        if (claim4[w][int'(bucket_hash(w, key))] != 0 || claim6[w][int'(bucket_hash(w, key))] != 0) clash = 1;
      end
      foreach (avoid[i]) begin
        if (bucket_hash(0, avoid[i]) == bucket_hash(0, key) || bucket_hash(1, avoid[i]) == bucket_hash(1, key)) clash = 1;
      end
      if (!clash) begin
        claim_key(key);
        return key;
      end
    end
    fail("no quiet key found in a subnet");
    return key;
  endfunction

  // A bucket that no key of the bench uses, reserved for CPU words
  function automatic int fresh_bucket(int way);
    int bucket;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bucket = $urandom_range(0, BUCKETS - 1);
      if (claim4[way][bucket] == 0 && claim6[way][bucket] == 0 && !cpu_bucket[way][bucket] &&
          model.pending.free_halves(way, bucket) == HALVES) begin
        cpu_bucket[way][bucket] = 1;
        return bucket;
      end
    end
    fail("no fresh bucket");
    return 0;
  endfunction

  // IPv4 address in a /16 whose way-0 and way-1 buckets are given. Only the low 16 bits are free, and they
  // reach half of the bucket pairs, each with two solutions (choice 0 or 1); '1 when there is none.
  function automatic hkey_t key_in_buckets(logic [11:0] vrf, logic [15:0] upper, int bucket0, int bucket1,
                                           int choice = 0);
    hkey_t base;
    logic [7:0] target0;
    logic [7:0] target1;
    logic [7:0] low;
    logic [15:0] doubled;
    logic [7:0] rotated;
    base = make_key(vrf, 1'b0, {96'b0, upper, 16'h0000});
    target0 = 8'(bucket0) ^ bucket_hash(0, base);
    target1 = 8'(bucket1) ^ bucket_hash(1, base);
    for (int c1 = 0; c1 < 256; c1++) begin
      doubled = {8'(c1), 8'(c1)} << 1;
      rotated = doubled[15:8];
      low = target0 ^ 8'(c1);
      if ((low ^ rotated) == target1) begin
        if (choice == 0) begin
          return make_key(vrf, 1'b0, {96'b0, upper, 8'(c1), low});
        end
        choice--;
      end
    end
    return '1;
  endfunction

  // IPv4 address in a /16 with the given way-0 bucket and a fresh way-1 bucket, which it reserves
  function automatic hkey_t key_in_bucket0(logic [11:0] vrf, logic [15:0] upper, int bucket0);
    hkey_t key;
    int bucket1;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bucket1 = $urandom_range(0, BUCKETS - 1);
      if (claim4[1][bucket1] == 0 && claim6[1][bucket1] == 0 && !cpu_bucket[1][bucket1] &&
          model.pending.free_halves(1, bucket1) == HALVES) begin
        key = key_in_buckets(vrf, upper, bucket0, bucket1);
        if (key != '1 && !used_key.exists(key)) begin
          cpu_bucket[1][bucket1] = 1;
          return key;
        end
      end
    end
    fail($sformatf("no key of %04hxxxx in way-0 bucket %02h", upper, bucket0));
    return '1;
  endfunction

  // Driven pins of a key, with garbage in the unused bits of an IPv4 address
  function automatic request_t pins_of(hkey_t key, bit garbage);
    request_t pins;
    pins.vrf = key_vrf(key);
    pins.ipv6 = key_ipv6(key);
    pins.address = key_address(key);
    pins.not_before = 0;
    if (!pins.ipv6 && garbage) begin
      pins.address[127:32] = {$urandom(), $urandom(), $urandom()};
    end
    return pins;
  endfunction

  function automatic hkey_t miss_key();
    return make_key(VRF_MISS, 1'($urandom_range(0, 1)), random128());
  endfunction

  // ---------------------------------------------------------------------------
  // lane traffic

  function automatic request_t mix_request(int lane);
    int pick;
    hkey_t key;
    int index;
    pick = $urandom_range(0, 999);
    if (pick < mix_hit && hosts.size() > 0) begin
      key = hosts[$urandom_range(0, hosts.size() - 1)];
    end else if (pick < mix_hit + mix_learning && learning_keys.size() > 0) begin
      key = learning_keys[$urandom_range(0, learning_keys.size() - 1)];
    end else if (pick < mix_hit + mix_learning + mix_new && mix_subnets.size() > 0) begin
      index = mix_subnets[$urandom_range(0, mix_subnets.size() - 1)];
      if (bench_subnet[index].ipv6 && $urandom_range(0, 99) >= mix_ipv6_pct) begin
        index = mix_subnets[0];
      end
      key = new_subnet_key(index);
      learning_keys.push_back(key);
    end else begin
      key = miss_key();
    end
    return pins_of(key, $urandom_range(0, 99) < garbage_pct);
  endfunction

  // power virus: each lane alternates a key and its bitwise inverse
  logic [127:0] virus_address [LANES];
  int virus_count [LANES];
  bit virus_phase [LANES];
  int virus_renew = 134;
  int virus_renewals = 0;

  function automatic hkey_t virus_key(int lane, bit inverse);
    if (inverse) begin
      return make_key(~VRF_VIRUS, 1'b0, ~virus_address[lane]);
    end
    return make_key(VRF_VIRUS, 1'b0, virus_address[lane]);
  endfunction

  // A new pair for the lane: both keys fresh, and both with room in their buckets
  function automatic void virus_new_pair(int lane);
    hkey_t key;
    hkey_t inverse;
    for (int attempt = 0; attempt < 200; attempt++) begin
      virus_address[lane] = random128();
      key = virus_key(lane, 0);
      inverse = virus_key(lane, 1);
      if (key_allowed(key) && key_allowed(inverse) &&
          model.pending.free_halves(0, int'(bucket_hash(0, key))) + model.pending.free_halves(1, int'(bucket_hash(1, key))) >= 4 &&
          model.pending.free_halves(0, int'(bucket_hash(0, inverse))) + model.pending.free_halves(1, int'(bucket_hash(1, inverse))) >= 4) begin
        claim_key(key);
        claim_key(inverse);
        virus_count[lane] = 0;
        virus_renewals++;
        return;
      end
    end
    fail("no fresh key pair for the virus");
  endfunction

  function automatic request_t virus_request(int lane);
    request_t pins;
    if (virus_count[lane] >= virus_renew && installed.exists(virus_key(lane, 0)) &&
        installed.exists(virus_key(lane, 1))) begin
      virus_new_pair(lane);
    end
    virus_count[lane]++;
    virus_phase[lane] = !virus_phase[lane];
    pins.vrf = virus_phase[lane] ? ~VRF_VIRUS : VRF_VIRUS;
    pins.ipv6 = 1'b0;
    pins.address = virus_phase[lane] ? ~virus_address[lane] : virus_address[lane];
    pins.not_before = 0;
    return pins;
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_held[lane] && lane_script[lane].size() > 0 && lane_script[lane][0].not_before <= cycle) begin
        lane_request[lane] = lane_script[lane].pop_front();
        lane_held[lane] = 1;
      end
      if (!lane_held[lane]) begin
        case (lane_source[lane])
          SOURCE_MIX, SOURCE_VIRUS: begin
            lane_accumulator[lane] += lane_rate[lane];
            if (lane_accumulator[lane] >= 1000) begin
              lane_accumulator[lane] -= 1000;
              lane_request[lane] = (lane_source[lane] == SOURCE_MIX) ? mix_request(lane) : virus_request(lane);
              lane_held[lane] = 1;
            end
          end
          default: begin
          end
        endcase
      end
      req_valid[lane] = lane_held[lane];
      req_vrf[lane] = lane_request[lane].vrf;
      req_ipv6[lane] = lane_request[lane].ipv6;
      req_key[lane] = lane_request[lane].address;
      if (lane_held[lane] && req_ready[lane] === 1'b1) begin
        outstanding[lane].push_back('{take: cycle + 1,
                                     key: make_key(lane_request[lane].vrf, lane_request[lane].ipv6,
                                                   lane_request[lane].address)});
        lane_taken[lane]++;
        lane_held[lane] = 0;
      end
    end
  endfunction

  // Refill the scripts of the busy lanes, so that they take a lookup in every cycle
  initial begin
    forever begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (keep_busy[lane] && lane_script[lane].size() < 2) begin
          queue_lookup(lane, busy_on_misses[lane] ? miss_key() : busy_key[lane], 0, 0);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // result checks

  function automatic bit queue_may_be_full(int lane, hkey_t key);
    hkey_t stale [$];
    int others;
    longint window;
    window = learning.pressure(cycle, PRESSURE_WINDOW) ? 64'd1000000 : glean_window;
    others = 0;
    foreach (recent_glean[lane][k]) begin
      if (cycle - recent_glean[lane][k] > window) begin
        stale.push_back(k);
      end else if (k != key) begin
        others++;
      end
    end
    foreach (stale[i]) begin
      recent_glean[lane].delete(stale[i]);
    end
    return others >= GLEAN_QUEUE_DEPTH;
  endfunction

  function automatic bit result_allowed(ref_lookup_t decision, logic [1:0] kind, logic [12:0] nh, bit queue_full);
    if (decision.hit) begin
      return kind == KIND_HIT && nh == decision.nh;
    end
    if (nh != '0) return 0;
    if (!decision.subnet) return kind == KIND_MISS;
    if (decision.damaged) return kind == KIND_GNQ;
    return kind == KIND_GLEAN || (kind == KIND_GNQ && queue_full);
  endfunction

  function automatic string decision_text(ref_lookup_t decision);
    if (decision.hit) return $sformatf("hit %04h", decision.nh);
    if (!decision.subnet) return "miss";
    if (decision.damaged) return "glean-not-queued (damaged bucket)";
    return "glean";
  endfunction

  function automatic void check_result(int lane);
    lookup_t lookup;
    ref_lookup_t list [$];
    bit queue_full;
    bit matched;
    bit all_single;
    bit any_single;
    bit all_double;
    bit any_double;
    string expected;
    int latency;
    if ($isunknown({res_kind[lane], res_nh[lane]})) begin
      fail($sformatf("lane %0d result with unknown bits", lane));
      return;
    end
    if (outstanding[lane].size() == 0) begin
      fail($sformatf("lane %0d result with no lookup outstanding", lane));
      return;
    end
    lookup = outstanding[lane].pop_front();
    lane_results[lane]++;
    latency = int'(cycle - lookup.take);
    if (latency > max_latency) max_latency = latency;
    if (latency != LOOKUP_LATENCY) begin
      fail($sformatf("lane %0d result after %0d cycles, the latency is %0d", lane, latency, LOOKUP_LATENCY));
    end
    model.candidates(lookup.key, lookup.take, list);
    queue_full = queue_may_be_full(lane, lookup.key) && !write_pending[lane].exists(lookup.key);
    matched = 0;
    all_single = 1;
    any_single = 0;
    all_double = 1;
    any_double = 0;
    expected = "";
    foreach (list[i]) begin
      if (result_allowed(list[i], res_kind[lane], res_nh[lane], queue_full)) matched = 1;
      all_single &= list[i].single;
      any_single |= list[i].single;
      all_double &= list[i].double;
      any_double |= list[i].double;
      expected = {expected, (i > 0) ? " or " : "", decision_text(list[i])};
    end
    if (queue_full) expected = {expected, " (glean queue may be full)"};
    if (write_pending[lane].exists(lookup.key)) expected = {expected, " (its PURGE or install is in the write FIFO)"};
    if (!matched) begin
      fail($sformatf("lane %0d %s taken at %0d: kind %0d nh %04h, expected %s", lane, key_text(lookup.key),
                     lookup.take, res_kind[lane], res_nh[lane], expected));
    end
    ecc_single_min += all_single;
    ecc_single_max += any_single;
    ecc_double_min += all_double;
    ecc_double_max += any_double;
    if (trace) note($sformatf("lane %0d result %0d %04h for %s", lane, res_kind[lane], res_nh[lane], key_text(lookup.key)));
    case (res_kind[lane])
      KIND_GLEAN: begin
        glean_results++;
        learning.glean(lookup.key, cycle);
        recent_glean[lane][lookup.key] = cycle;
      end
      KIND_GNQ: begin
        gnq_seen++;
      end
      KIND_HIT: begin
        hit_results++;
      end
      default: begin
        miss_results++;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // solicitations, replies and releases

  function automatic void schedule_answer(hkey_t key, longint delay);
    reply_t answer;
    request_t pins;
    if (!chosen_nh.exists(key)) begin
      chosen_nh[key] = random_nh();
    end
    pins = pins_of(key, $urandom_range(0, 99) < garbage_pct);
    answer = '{key: key, vrf: pins.vrf, ipv6: pins.ipv6, address: pins.address, nh: chosen_nh[key],
               not_before: cycle + delay, keep_nh: 0};
    answer_queue.push_back(answer);
  endfunction

  function automatic void schedule_timed(hkey_t key, longint at);
    reply_t answer;
    request_t pins;
    if (!chosen_nh.exists(key)) begin
      chosen_nh[key] = random_nh();
    end
    pins = pins_of(key, $urandom_range(0, 99) < garbage_pct);
    answer = '{key: key, vrf: pins.vrf, ipv6: pins.ipv6, address: pins.address, nh: chosen_nh[key],
               not_before: at, keep_nh: 0};
    timed_replies.push_back(answer);
  endfunction

  function automatic longint answer_delay();
    return longint'($urandom_range(answer_delay_min, answer_delay_max));
  endfunction

  function automatic void monitor_solicitation();
    hkey_t key;
    string message;
    if (sol_valid !== 1'b1) begin
      if (sol_was_valid && !sol_was_taken && rst_n === 1'b1 && core_up) begin
        fail("solicitation request withdrawn before its transfer");
      end
      sol_was_valid = 0;
      return;
    end
    if ($isunknown({sol_vrf, sol_ipv6, sol_key})) begin
      fail("solicitation request with unknown bits");
      return;
    end
    key = {sol_vrf, sol_ipv6, sol_key};
    if (!sol_ipv6 && sol_key[127:32] != '0) begin
      fail($sformatf("IPv4 solicitation request with address bits 127:32 at %h", sol_key[127:32]));
    end
    if (sol_was_valid && !sol_was_taken) begin
      if (key != sol_previous) begin
        fail($sformatf("solicitation request changed from %s to %s before its transfer",
                       key_text(sol_previous), key_text(key)));
      end
      return;
    end
    if (trace) note($sformatf("offer %s", key_text(key)));
    message = learning.offer(key, cycle);
    if (message != "") begin
      fail($sformatf("%s: %s", message, key_text(key)));
    end
    offer_cycle[key] = cycle;
    if (answer_mode == ANSWER_AT_OFFER && !ignore_key.exists(key)) begin
      schedule_answer(key, answer_delay());
    end
  endfunction

  function automatic void drive_solicitation();
    hkey_t key;
    sol_ready = (sol_ready_pct >= 100) || ($urandom_range(0, 99) < sol_ready_pct) || (cycle == sol_ready_force);
    sol_was_taken = 0;
    if (sol_valid === 1'b1) begin
      key = {sol_vrf, sol_ipv6, sol_key};
      sol_previous = key;
      sol_was_valid = 1;
      if (sol_ready) begin
        sol_was_taken = 1;
        learning.transfer(key, cycle + 1);
        if (answer_offset.exists(key)) begin
          schedule_timed(key, cycle + answer_offset[key]);
        end else if (answer_mode == ANSWER_AT_TRANSFER && !ignore_key.exists(key)) begin
          schedule_answer(key, answer_delay());
        end
      end
    end
  endfunction

  // Issue the install that a reply will cause, as the install unit chooses it
  function automatic int issue_install(hkey_t key, logic [12:0] nh);
    ref_op_t op;
    op = model.place(key, nh);
    if (op.op == OP_PURGE) begin
      table_full_expected++;
      irq_full_expected = 1;
    end else begin
      installs_expected++;
      if (op.op == OP_INSTALL4) begin
        count_rmw_read(op);
      end
    end
    return model.issue(op);
  endfunction

  // Every lane reads the word of a read-modify-write
  function automatic void count_rmw_read(ref_op_t op);
    case (model.pending.status[op.way][op.bucket][op.word])
      WORD_SINGLE: begin
        ecc_single_min += LANES;
        ecc_single_max += LANES;
      end
      WORD_DOUBLE: begin
        ecc_double_min += LANES;
        ecc_double_max += LANES;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic bit send_reply(reply_t answer, bit check_busy);
    int kind;
    int op;
    logic [12:0] nh;
    kind = learning.classify_reply(answer.key, cycle + 1);
    op = -1;
    nh = answer.nh;
    if (!answer.keep_nh && learning.reply_nh.exists(answer.key)) begin
      nh = learning.reply_nh[answer.key];
    end
    if (kind == REPLY_CERTAIN || kind == REPLY_RACY) begin
      if (check_busy && model.key_busy(answer.key)) begin
        return 0;
      end
      op = issue_install(answer.key, nh);
    end
    if (trace) note($sformatf("reply %s nh %04h class %0d op %0d", key_text(answer.key), nh, kind, op));
    learning.reply(answer.key, nh, kind, op);
    reply_cycle[answer.key] = cycle + 1;
    rpl_valid = 1'b1;
    rpl_vrf = answer.vrf;
    rpl_ipv6 = answer.ipv6;
    rpl_key = answer.address;
    rpl_nh = nh;
    replies_sent++;
    return 1;
  endfunction

  function automatic void drive_reply();
    reply_t answer;
    bit sent;
    rpl_valid = 1'b0;
    if (rpl_ready !== 1'b1) return;
    sent = 0;
    for (int i = 0; i < timed_replies.size() && !sent; i++) begin
      if (timed_replies[i].not_before <= cycle) begin
        answer = timed_replies[i];
        timed_replies.delete(i);
        sent = send_reply(answer, 0);
      end
    end
    for (int i = 0; i < answer_queue.size() && !sent; i++) begin
      if (answer_queue[i].not_before <= cycle) begin
        if (send_reply(answer_queue[i], 1)) begin
          answer_queue.delete(i);
          sent = 1;
        end
      end
    end
    if (!sent && filler_replies) begin
      answer.key = make_key(VRF_SPURIOUS, 1'b0, {96'b0, $urandom()});
      answer.vrf = VRF_SPURIOUS;
      answer.ipv6 = 1'b0;
      answer.address = key_address(answer.key);
      answer.nh = random_nh();
      answer.keep_nh = 1;
      void'(send_reply(answer, 0));
      filler_sent++;
    end
  endfunction

  function automatic void remove_learning_key(hkey_t key);
    foreach (learning_keys[i]) begin
      if (learning_keys[i] == key) begin
        learning_keys.delete(i);
        return;
      end
    end
  endfunction

  function automatic void monitor_release();
    hkey_t key;
    string message;
    int op;
    bit withdraw;
    bit was_install;
    if (rel_valid !== 1'b1) begin
      if (core_up && (rel_flush !== 1'b0 || rel_drop !== 1'b0)) begin
        fail("rel_flush or rel_drop high between releases");
      end
      return;
    end
    if ($isunknown({rel_flush, rel_drop, rel_vrf, rel_ipv6, rel_key, rel_nh})) begin
      fail("release with unknown bits");
      return;
    end
    releases_seen++;
    if (first_release_cycle < 0) first_release_cycle = cycle;
    key = {rel_vrf, rel_ipv6, rel_key};
    if (rel_flush && rel_drop) begin
      fail("release with both flush and drop");
    end
    if (rel_flush && {rel_vrf, rel_ipv6, rel_key, rel_nh} != '0) begin
      fail("flush release with a nonzero key or next hop");
    end
    if (rel_drop && rel_nh != '0) begin
      fail($sformatf("drop release with next hop %04h", rel_nh));
    end
    if (!rel_flush && !rel_ipv6 && rel_key[127:32] != '0) begin
      fail($sformatf("IPv4 release with address bits 127:32 at %h", rel_key[127:32]));
    end
    if (trace) note($sformatf("release flush %0d drop %0d %s nh %04h", rel_flush, rel_drop, key_text(key), rel_nh));
    message = learning.released(rel_flush, rel_drop, key, rel_nh, cycle, PRESSURE_WINDOW, op, withdraw);
    if (message != "") begin
      fail($sformatf("%s: %s", message, rel_flush ? "flush" : key_text(key)));
    end
    if (rel_flush) begin
      note("flush release");
      return;
    end
    if (op >= 0 && model.ops.exists(op)) begin
      was_install = model.ops[op].op != OP_PURGE;
      if (!withdraw) begin
        model.complete(op, cycle);
        if (was_install) begin
          installed[key] = 1;
          hosts.push_back(key);
          remove_learning_key(key);
          writes_counted++;
        end
      end else begin
        if (was_install) installs_expected--;
        else table_full_expected--;
        model.cancel(op);
      end
    end
    chosen_nh.delete(key);
  endfunction

  // ---------------------------------------------------------------------------
  // ready and reset tracking

  function automatic void monitor_ready();
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_ready[lane] === 1'b1 && !lane_ready_seen[lane]) begin
        lane_ready_seen[lane] = 1;
        lane_ready_rise[lane] = cycle;
      end else if (req_ready[lane] !== 1'b1 && lane_ready_seen[lane]) begin
        lane_ready_seen[lane] = 0;
        lane_ready_fall[lane] = cycle;
        if (rst_n === 1'b1 && cycle - rst_rise_cycle > 2 * LANES + 8) begin
          fail($sformatf("lane %0d dropped req_ready outside a core reset", lane));
        end
        outstanding[lane].delete();
        recent_glean[lane].delete();
      end
      if (rst_n === 1'b1 && rst_seen_high && cycle - rst_rise_cycle > 600 && core_up) begin
        if ($isunknown({req_ready[lane], res_valid[lane]})) begin
          fail($sformatf("lane %0d control output unknown", lane));
        end
      end
    end
    if (rpl_ready === 1'b1 && !core_up) begin
      core_up = 1;
      core_ready_time = $realtime;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_ready_seen[lane]) begin
          fail($sformatf("rpl_ready rose before lane %0d was ready", lane));
        end
      end
      note("core ready");
    end else if (rpl_ready !== 1'b1 && core_up) begin
      core_up = 0;
      if (rst_n === 1'b1 && cycle - rst_rise_cycle > 2 * LANES + 8) begin
        fail("rpl_ready fell outside a core reset");
      end
    end
    if (core_up && $isunknown({sol_valid, rel_valid, rpl_ready})) begin
      fail("west or east control output unknown");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // workload figures

  function automatic void measure_cycle();
    int index;
    bit busy;
    if (!measuring) return;
    if (cycle < measure_start) return;
    index = int'((cycle - measure_start) / 1000);
    for (int lane = 0; lane < LANES; lane++) begin
      while (period_counts[lane].size() <= index) begin
        period_counts[lane].push_back(0);
      end
      if (res_valid[lane] === 1'b1) begin
        period_counts[lane][index]++;
      end
    end
  endfunction

  event stop_run;

  // ---------------------------------------------------------------------------
  // per-cycle process: sample the outputs of the last edge, then drive the next

  always @(negedge clk) begin
    if (bench_active && first_reset_done) begin
      monitor_ready();
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_valid[lane] === 1'b1) begin
          check_result(lane);
        end else if (res_valid[lane] !== 1'b0 && core_up) begin
          fail($sformatf("lane %0d res_valid unknown", lane));
        end
      end
      measure_cycle();
      monitor_solicitation();
      monitor_release();
      model.retire(cycle, LOOKUP_LATENCY);
      drive_lanes();
      drive_solicitation();
      drive_reply();
      if (errors >= ERROR_LIMIT && !finishing) begin
        finishing = 1;
        note("too many errors, stopping");
        ->stop_run;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  // Expected state of the core-ready flag at the slave: 0 not ready, 1 ready, 2 either
  function automatic int core_ready_state();
    if (rst_n !== 1'b1) begin
      return ($realtime - rst_fall_time > 60.0) ? 0 : 2;
    end
    if (!core_up) begin
      return ($realtime - rst_fall_time > 60.0) ? 0 : 2;
    end
    return ($realtime - core_ready_time > 60.0) ? 1 : 2;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    int state_before;
    int state_after;
    aborted = 0;
    if (!apb_start_now) @(negedge pclk);
    apb_start_now = 0;
    state_before = core_ready_state();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_HALF_NS - 1.0);
      if (presetn !== 1'b1 && apb_abort_on_reset) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h never ended", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!aborted) begin
      @(posedge pclk);
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted) begin
      state_after = core_ready_state();
      if ($isunknown({error, read_data})) begin
        fail($sformatf("APB access to %03h returned unknown bits", address));
      end
      if (state_before == 0 && state_after == 0) begin
        if (error !== 1'b1) begin
          fail($sformatf("APB access to %03h without pslverr while the core is not ready", address));
        end
        if (read_data !== '0) begin
          fail($sformatf("APB read of %03h returned %08h while the core is not ready", address, read_data));
        end
        if (waits > 3) begin
          fail($sformatf("APB access while the core is not ready took %0d wait states", waits));
        end
      end else if (state_before == 1 && state_after == 1 && error !== 1'b0) begin
        fail($sformatf("APB access to %03h ended with pslverr while the core is ready", address));
      end
      if (write && read_data !== '0) begin
        fail($sformatf("APB write of %03h returned read data %08h", address, read_data));
      end
      if (write && !error) begin
        update_mirror(address, data);
      end
    end
  endtask

  // APB accesses, CPU commands and the quiet-point checks run one at a time in one process, so their
  // code exists once; the tests post jobs and wait for them
  localparam int JOB_ACCESS = 0;
  localparam int JOB_COMMAND = 1;
  localparam int JOB_SETTLE = 2;
  localparam int JOB_COUNTERS = 3;

  typedef struct {
    int           kind;
    bit           write;
    logic [11:0]  address;
    logic [31:0]  data;
    int           op;
    int           way;
    int           bucket;
    int           word;
    int           half;
    int           lane;
    logic [127:0] value;
    subnet_t      entry;
    int           limit;
  } job_t;

  job_t job_queue [$];
  int jobs_posted = 0;
  int jobs_done = 0;
  logic [31:0] job_read_data;
  bit job_error;
  bit job_aborted;
  logic [127:0] job_read_value;
  string job_what;

  function automatic job_t new_job(int kind);
    job_t job;
    job = '{kind: kind, write: 0, address: '0, data: '0, op: 0, way: 0, bucket: 0, word: 0, half: 0, lane: 0,
            value: '0, entry: '0, limit: 0};
    return job;
  endfunction

  task automatic run_job(input job_t job);
    int ticket;
    ticket = jobs_posted;
    jobs_posted++;
    job_queue.push_back(job);
    wait (jobs_done > ticket);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    job_t job;
    job = new_job(JOB_ACCESS);
    job.write = 1;
    job.address = address;
    job.data = data;
    run_job(job);
    error = job_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    job_t job;
    job = new_job(JOB_ACCESS);
    job.address = address;
    run_job(job);
    data = job_read_data;
    error = job_error;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of %03h refused", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %03h refused", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error && (data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
    end
  endtask

  function automatic void update_mirror(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_RETRY_TIMEOUT: begin
        mirror_retry_timeout = data & 32'h0000_FFFF;
        learning.retry_timeout = int'(mirror_retry_timeout);
      end
      REG_RETRY_LIMIT: begin
        mirror_retry_limit = data & 32'h0000_000F;
        learning.retry_limit = int'(mirror_retry_limit);
      end
      REG_IRQ_ENABLE: mirror_irq_enable = data & 32'h7;
      REG_SUBNET_META: mirror_meta = data & 32'hC0FF_0FFF;
      12'h090: mirror_data[0] = data;
      12'h094: mirror_data[1] = data;
      12'h098: mirror_data[2] = data;
      12'h09C: mirror_data[3] = data;
      default: begin
      end
    endcase
  endfunction

  function automatic void reset_mirror();
    mirror_retry_timeout = 32'd1024;
    mirror_retry_limit = 32'd3;
    mirror_irq_enable = '0;
    mirror_cmd = '0;
    mirror_meta = '0;
    for (int i = 0; i < 4; i++) mirror_data[i] = '0;
    irq_done_expected = 0;
    irq_full_expected = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // CPU commands

  function automatic logic [31:0] command_word(int op, int way, int bucket, int word, int half, int lane);
    return {1'b0, 3'(lane), 1'(half), 3'(word), 8'(bucket), 7'b0, 1'(way), 4'b0, 4'(op)};
  endfunction

  // Used only by the job process
  task automatic direct_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, ignored, error, aborted);
    if (error) fail($sformatf("write of %03h refused", address));
  endtask

  task automatic direct_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error) fail($sformatf("read of %03h refused", address));
  endtask

  task automatic serve_command_done(output bit done);
    logic [31:0] data;
    done = 0;
    for (int poll = 0; poll < 400 && !done; poll++) begin
      direct_read(REG_CMD, data);
      done = (data[31] == 1'b0);
    end
    if (!done) fail("CPU command still busy after 400 polls");
  endtask

  // Run one command through APB and wait until every lane has applied it
  task automatic serve_command(input job_t job);
    ref_op_t command;
    logic [31:0] data;
    logic [127:0] value;
    int id;
    bit done;
    value = (job.op == OP_SUBNET) ? job.entry.prefix : job.value;
    for (int i = 0; i < 4; i++) begin
      if (mirror_data[i] !== value[32*i +: 32]) begin
        direct_write(12'(REG_CMD_DATA0 + 4 * i), value[32*i +: 32]);
      end
    end
    if (job.op == OP_SUBNET) begin
      data = {job.entry.valid, job.entry.ipv6, 6'b0, job.entry.length, 4'b0, job.entry.vrf};
      if (mirror_meta !== data) direct_write(REG_SUBNET_META, data);
    end
    while ((job.op == OP_SUBNET && model.subnet_op >= 0) ||
           (job.op != OP_SUBNET && job.op != OP_READ && model.bucket_busy(job.way, job.bucket))) begin
      @(posedge clk);
    end
    id = -1;
    if (job.op != OP_READ) begin
      command = '{op: job.op, way: job.way, bucket: job.bucket, word: job.word, half: job.half, key: '0, nh: '0,
                  value: job.value, subnet: job.entry};
      if (job.op == OP_DELETE4) count_rmw_read(command);
      id = model.issue(command);
    end
    mirror_cmd = command_word(job.op, job.way, job.bucket, job.word, job.half, job.lane);
    direct_write(REG_CMD, mirror_cmd);
    serve_command_done(done);
    if (id >= 0) model.complete(id, cycle);
    commands_done++;
    irq_done_expected = 1;
    job_read_value = '0;
    if (job.op == OP_READ) begin
      for (int i = 0; i < 4; i++) begin
        direct_read(12'(REG_CMD_DATA0 + 4 * i), data);
        job_read_value[32*i +: 32] = data;
        mirror_data[i] = data;
      end
      if (job_read_value !== model.pending.stored[job.way][job.bucket][job.word]) begin
        fail($sformatf("READ lane %0d way %0d bucket %02h word %0d gave %032h, expected %032h", job.lane, job.way,
                       job.bucket, job.word, job_read_value, model.pending.stored[job.way][job.bucket][job.word]));
      end
    end
  endtask

  task automatic set_command_data(input logic [127:0] value);
    for (int i = 0; i < 4; i++) begin
      if (mirror_data[i] !== value[32*i +: 32]) begin
        write_register(12'(REG_CMD_DATA0 + 4 * i), value[32*i +: 32]);
      end
    end
  endtask

  task automatic wait_command_done(output bit done);
    logic [31:0] data;
    done = 0;
    for (int poll = 0; poll < 400 && !done; poll++) begin
      read_register(REG_CMD, data);
      done = (data[31] == 1'b0);
    end
    if (!done) fail("CPU command still busy after 400 polls");
  endtask

  task automatic cpu_command(input int op, input int way, input int bucket, input int word, input int half,
                             input int lane, input logic [127:0] value, input subnet_t entry,
                             output logic [127:0] read_value);
    job_t job;
    job = new_job(JOB_COMMAND);
    job.op = op;
    job.way = way;
    job.bucket = bucket;
    job.word = word;
    job.half = half;
    job.lane = lane;
    job.value = value;
    job.entry = entry;
    run_job(job);
    read_value = job_read_value;
  endtask

  task automatic table_write(input int op, input int way, input int bucket, input int word, input logic [127:0] value);
    logic [127:0] unused;
    cpu_bucket[way][bucket] = 1;
    cpu_command(op, way, bucket, word, 0, 0, value, '0, unused);
  endtask

  task automatic table_delete(input int way, input int bucket, input int word, input int half);
    logic [127:0] unused;
    cpu_command(OP_DELETE4, way, bucket, word, half, 0, '0, '0, unused);
  endtask

  task automatic table_read(input int lane, input int way, input int bucket, input int word);
    logic [127:0] unused;
    cpu_command(OP_READ, way, bucket, word, 0, lane, '0, '0, unused);
  endtask

  task automatic program_subnet(input int index, input bit ipv6, input logic [11:0] vrf, input logic [127:0] prefix,
                                input int length);
    subnet_t entry;
    logic [127:0] unused;
    entry = '{valid: 1'b1, ipv6: ipv6, vrf: vrf, prefix: prefix, length: 8'(length)};
    bench_subnet[index] = entry;
    cpu_command(OP_SUBNET, 0, index, 0, 0, 0, '0, entry, unused);
  endtask

  task automatic clear_subnet(input int index);
    subnet_t entry;
    logic [127:0] unused;
    entry = bench_subnet[index];
    entry.valid = 1'b0;
    bench_subnet[index] = entry;
    cpu_command(OP_SUBNET, 0, index, 0, 0, 0, '0, entry, unused);
  endtask

  // Whole-word IPv4 entry for a key, placed at a word of its way-0 bucket
  function automatic logic [119:0] host_word(hkey_t low_key, logic [12:0] low_nh, hkey_t high_key,
                                              logic [12:0] high_nh);
    return {(high_key == '0) ? 60'b0 : half_ipv4(high_key, high_nh), (low_key == '0) ? 60'b0 : half_ipv4(low_key, low_nh)};
  endfunction

  // ---------------------------------------------------------------------------
  // counters at a quiet point

  task automatic serve_counters();
    logic [31:0] data;
    logic [31:0] cam_full;
    logic [31:0] retry_drop;
    direct_read(REG_CNT_INSTALL, data);
    if (int'(data) != installs_expected) fail($sformatf("CNT_INSTALL reads %0d, expected %0d", data, installs_expected));
    direct_read(REG_CNT_TABLE_FULL, data);
    if (int'(data) != table_full_expected) begin
      fail($sformatf("CNT_TABLE_FULL reads %0d, expected %0d", data, table_full_expected));
    end
    direct_read(REG_CNT_REPLY_DROP, data);
    if (int'(data) < learning.reply_drop_min || int'(data) > learning.reply_drop_max) begin
      fail($sformatf("CNT_REPLY_DROP reads %0d, expected %0d to %0d", data, learning.reply_drop_min,
                     learning.reply_drop_max));
    end
    direct_read(REG_CNT_CAM_FULL, cam_full);
    direct_read(REG_CNT_RETRY_DROP, retry_drop);
    if (int'(cam_full + retry_drop) != learning.drops_seen) begin
      fail($sformatf("CNT_CAM_FULL %0d and CNT_RETRY_DROP %0d, but %0d drop releases", cam_full, retry_drop,
                     learning.drops_seen));
    end
    if (int'(retry_drop) > learning.retry_drops_possible) begin
      fail($sformatf("CNT_RETRY_DROP reads %0d, at most %0d drops reached the retry limit", retry_drop,
                     learning.retry_drops_possible));
    end
    direct_read(REG_CNT_GNQ, data);
    if (int'(data) != gnq_seen) fail($sformatf("CNT_GNQ reads %0d, expected %0d", data, gnq_seen));
    direct_read(REG_CNT_ECC_SINGLE, data);
    if (int'(data) < ecc_single_min || int'(data) > ecc_single_max) begin
      fail($sformatf("CNT_ECC_SINGLE reads %0d, expected %0d to %0d", data, ecc_single_min, ecc_single_max));
    end
    direct_read(REG_CNT_ECC_DOUBLE, data);
    if (int'(data) < ecc_double_min || int'(data) > ecc_double_max) begin
      fail($sformatf("CNT_ECC_DOUBLE reads %0d, expected %0d to %0d", data, ecc_double_min, ecc_double_max));
    end
    direct_read(REG_STATUS, data);
    if ((data & 32'h1F3) !== 32'h1) fail($sformatf("STATUS reads %08h at a quiet point", data));
    direct_read(REG_IRQ_STATUS, data);
    if (data[1] !== irq_full_expected) begin
      fail($sformatf("IRQ_STATUS[1] is %0d, expected %0d", data[1], irq_full_expected));
    end
    if (data[2] !== irq_done_expected) begin
      fail($sformatf("IRQ_STATUS[2] is %0d, expected %0d", data[2], irq_done_expected));
    end
    note($sformatf("counters: %0d installs, %0d table full, %0d GNQ, %0d drops, replies dropped %0d to %0d",
                   installs_expected, table_full_expected, gnq_seen, learning.drops_seen,
                   learning.reply_drop_min, learning.reply_drop_max));
  endtask

  task automatic check_counters();
    run_job(new_job(JOB_COUNTERS));
  endtask

  // ---------------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void queue_lookup(int lane, hkey_t key, bit garbage, longint not_before);
    request_t pins;
    pins = pins_of(key, garbage);
    pins.not_before = not_before;
    lane_script[lane].push_back(pins);
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_script[lane].size() > 0) return 0;
      if (lane_source[lane] == SOURCE_OFF && (lane_held[lane] || outstanding[lane].size() > 0)) return 0;
    end
    return 1;
  endfunction

  function automatic void set_sources(int source, int rate);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = source;
      lane_rate[lane] = rate;
      lane_accumulator[lane] = 0;
    end
  endfunction

  // Wait until every glean has its release and nothing is in flight
  task automatic serve_settle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (lanes_idle() && learning.pending_keys() == 0 && answer_queue.size() == 0 && timed_replies.size() == 0 &&
          model.ops.size() == 0 && sol_valid !== 1'b1) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not settled after %0d cycles, %0d keys pending, %0d commands in flight, %0d answers queued",
                     job_what, limit, learning.pending_keys(), model.ops.size(), answer_queue.size()));
      foreach (learning.open_set[k]) begin
        $display("  pending %s parked %0d offered %0d transfers %0d replied %0d", key_text(k),
                 learning.parked.exists(k) ? learning.parked[k] : 0, learning.offered.exists(k),
                 learning.transfers.exists(k) ? learning.transfers[k] : 0, learning.replied.exists(k));
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic settle(input int limit, input string what);
    job_t job;
    job = new_job(JOB_SETTLE);
    job.limit = limit;
    job_what = what;
    run_job(job);
  endtask

  // Job process
  initial begin
    job_t job;
    forever begin
      wait (jobs_posted > jobs_done);
      job = job_queue.pop_front();
      case (job.kind)
        JOB_ACCESS: apb_access(job.write, job.address, job.data, job_read_data, job_error, job_aborted);
        JOB_COMMAND: serve_command(job);
        JOB_SETTLE: serve_settle(job.limit);
        default: serve_counters();
      endcase
      jobs_done++;
    end
  end

  // Wait until the key has had a release and has nothing parked or solicited
  task automatic wait_release(input hkey_t key, input int limit);
    int waited;
    waited = 0;
    while ((!learning.releases_total.exists(key) || learning.is_open(key)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no release for %s after %0d cycles", key_text(key), limit));
  endtask

  // Clear the bench's view of the core, as a core reset does
  function automatic void forget_core();
    model.reset();
    learning.reset();
    reset_mirror();
    hosts.delete();
    learning_keys.delete();
    installed.delete();
    answer_queue.delete();
    timed_replies.delete();
    chosen_nh.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      recent_glean[lane].delete();
      write_pending[lane].delete();
    end
    for (int i = 0; i < SUBNETS; i++) begin
      bench_subnet[i] = '0;
    end
    installs_expected = 0;
    table_full_expected = 0;
    gnq_seen = 0;
    ecc_single_min = 0;
    ecc_single_max = 0;
    ecc_double_min = 0;
    ecc_double_max = 0;
  endfunction

  task automatic assert_core_reset();
    #(0.37 * period_ns);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    rst_fall_cycle = cycle;
    rst_seen_high = 0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(0.21 * period_ns);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    rst_seen_high = 1;
  endtask

  task automatic wait_core_ready(input int limit);
    int waited;
    waited = 0;
    while (!core_up && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!core_up) fail($sformatf("core not ready %0d cycles after reset", limit));
    #(80.0);
  endtask

  // Power-up: both resets, table clear, first flush
  task automatic bring_up();
    forget_core();
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_fall_time = 0;
    wait_cycles(24);
    #(7.3);
    presetn = 1'b1;
    release_core_reset();
    wait_core_ready(800);
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_ready_rise[lane] - lane_ready_rise[lane - 1] != 1) begin
        fail($sformatf("lane %0d became ready %0d cycles after lane %0d", lane,
                       lane_ready_rise[lane] - lane_ready_rise[lane - 1], lane - 1));
      end
    end
    if (lane_ready_rise[0] - rst_rise_cycle < READY_AFTER_RESET - 1 ||
        lane_ready_rise[0] - rst_rise_cycle > READY_AFTER_RESET + 1) begin
      fail($sformatf("lane 0 ready %0d cycles after rst_n rose, expected %0d", lane_ready_rise[0] - rst_rise_cycle,
                     READY_AFTER_RESET));
    end
    note($sformatf("lanes ready %0d cycles after rst_n rose", lane_ready_rise[0] - rst_rise_cycle));
  endtask

  // A macro is enabled only by a lookup in L1 or by the write engine in an idle slot, so with every lane idle
  // no macro may be enabled
  task automatic check_idle_macros();
    longint start;
    start = fakeram_activity_pkg::enables;
    wait_cycles(IDLE_WINDOW);
    if (fakeram_activity_pkg::enables != start) begin
      fail($sformatf("%0d macro enables in %0d cycles with every lane idle", fakeram_activity_pkg::enables - start,
                     IDLE_WINDOW));
    end else begin
      note($sformatf("no macro enabled in %0d idle cycles", IDLE_WINDOW));
    end
  endtask

  // Look up every installed host again, drain, check the counters and report the run
  task automatic finish_run();
    set_sources(SOURCE_OFF, 0);
    note($sformatf("looking up all %0d installed hosts once more", hosts.size()));
    foreach (hosts[i]) queue_lookup(i % LANES, hosts[i], 0, 0);
    settle(6000, "drain");
    if (!learning.flush_due && learning.flushes_seen == 0) begin
      fail("no flush release after reset");
    end
    if (learning.flush_due) fail("the flush after the last core reset never came");
    check_idle_macros();
    check_counters();
    foreach (learning.parked[k]) begin
      if (learning.parked[k] > 0) fail($sformatf("glean result for %s never released", key_text(k)));
    end
    ->stop_run;
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // common subnets: IPv4 10.16.0.0/12, IPv6 2001:db8:100::/40, IPv4 172.16.5.0/24
  task automatic setup_mix_subnets();
    note("programming subnets");
    program_subnet(0, 1'b0, 12'h010, 128'h0a10_0000, 12);
    program_subnet(1, 1'b1, 12'h020, 128'h20010db8_01000000_00000000_00000000, 40);
    program_subnet(2, 1'b0, 12'h011, 128'hac10_0500, 24);
    mix_subnets = '{0, 1, 2};
  endtask

  function automatic void start_measure();
    measuring = 1;
    measure_start = cycle + 20;
    for (int lane = 0; lane < LANES; lane++) period_counts[lane].delete();
    idle_slots = 0;
    writes_counted = 0;
  endfunction

  // Lowest lane over whole 1000-cycle periods, in lookups per microsecond
  function automatic void report_figures(int periods);
    longint low;
    low = -1;
    measuring = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < periods; p++) begin
        if (p >= period_counts[lane].size()) begin
          low = 0;
        end else if (low < 0 || period_counts[lane][p] < low) begin
          low = period_counts[lane][p];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      string counts;
      counts = "";
      foreach (period_counts[lane][p]) counts = {counts, $sformatf(" %0d", period_counts[lane][p])};
      if (trace) note($sformatf("lane %0d results per period:%s", lane, counts));
    end
    note($sformatf("lowest lane completed %0d lookups in a 1000-cycle period", low));
    $display("FIGURE lane_mpps %0d", (low * 1000) / period_ps);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
  endfunction

  task automatic test_workload();
    int periods;
    bring_up();
    setup_mix_subnets();
    note("warm-up: learning hosts at the packet rate");
    mix_hit = 650;
    mix_learning = 120;
    mix_new = 14;
    mix_ipv6_pct = 20;
    set_sources(SOURCE_MIX, PACKET_RATE);
    wait_cycles(1500);
    note($sformatf("%0d hosts installed, measuring", hosts.size()));
    mix_hit = 900;
    mix_learning = 40;
    mix_new = 6;
    periods = 3;
    start_measure();
    wait_cycles(periods * 1000 + 40);
    report_figures(periods);
    note($sformatf("%0d hosts installed", hosts.size()));
    finish_run();
  endtask

  task automatic test_virus();
    int periods;
    longint idle_start;
    longint taken_start;
    longint taken_end;
    int writes_start;
    bring_up();
    note("programming subnets");
    program_subnet(0, 1'b0, VRF_VIRUS, '0, 0);
    program_subnet(1, 1'b0, ~VRF_VIRUS, '0, 0);
    answer_mode = ANSWER_AT_TRANSFER;
    sol_ready_pct = 100;
    filler_replies = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      virus_new_pair(lane);
      virus_count[lane] = lane * virus_renew / LANES;
    end
    note("virus: every lane at the packet rate on inverting keys, a reply every cycle");
    set_sources(SOURCE_VIRUS, PACKET_RATE);
    periods = 19;
    start_measure();
    taken_start = 0;
    for (int lane = 0; lane < LANES; lane++) taken_start += lane_taken[lane];
    writes_start = writes_counted;
    for (int step = 0; step < 20; step++) begin
      wait_cycles(1000);
      note($sformatf("%0d installs, %0d key pairs renewed, %0d keys pending", writes_counted, virus_renewals,
                     learning.pending_keys()));
    end
    taken_end = 0;
    for (int lane = 0; lane < LANES; lane++) taken_end += lane_taken[lane];
    filler_replies = 0;
    report_figures(periods);
    // Idle slots are the cycles in which a lane took no lookup, averaged over the lanes. Every install that
    // completed (a forward release of a key that was written) wrote one word in one idle slot of every lane.
    begin
      longint idle;
      idle = 20000 - (taken_end - taken_start) / LANES;
      $display("FIGURE idle_write_share_pct %0d", (100 * (writes_counted - writes_start)) / idle);
      note($sformatf("%0d installs over %0d idle slots per lane, %0d filler replies", writes_counted - writes_start,
                     idle, filler_sent));
    end
    finish_run();
  endtask

  task automatic test_learn();
    hkey_t key;
    hkey_t key6;
    hkey_t keys [$];
    longint start;
    int silent;
    int replies_before;
    bring_up();
    setup_mix_subnets();
    write_register(REG_RETRY_TIMEOUT, 40);

    note("glean to release, IPv4 and IPv6");
    key = new_subnet_key(0);
    key6 = new_subnet_key(1);
    queue_lookup(0, key, 0, 0);
    queue_lookup(5, key6, 0, 0);
    wait_release(key, 600);
    wait_release(key6, 600);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lookup(lane, key, 1, 0);
      queue_lookup(lane, key6, 0, 0);
    end
    settle(600, "glean to release");

    note("reply during an install in flight");
    key = new_subnet_key(2);
    ignore_key[key] = 1;
    queue_lookup(3, key, 0, 0);
    while (!offer_cycle.exists(key)) @(posedge clk);
    schedule_timed(key, cycle);
    timed_replies.push_back('{key: key, vrf: key_vrf(key), ipv6: 1'b0, address: key_address(key),
                              nh: 13'h1ABC, not_before: cycle + 4, keep_nh: 1});
    wait_release(key, 600);
    timed_replies.push_back('{key: key, vrf: key_vrf(key), ipv6: 1'b0, address: key_address(key),
                              nh: 13'h0BCD, not_before: cycle + 2, keep_nh: 1});
    settle(600, "reply during install");

    note("reply while REQUEST, transfer after the install");
    key = new_subnet_key(0);
    ignore_key[key] = 1;
    sol_ready_pct = 0;
    queue_lookup(6, key, 0, 0);
    while (!offer_cycle.exists(key)) @(posedge clk);
    schedule_timed(key, cycle);
    wait_release(key, 600);
    wait_cycles(10);
    sol_ready_pct = 100;
    wait_cycles(200);
    expect_once(key, "reply while REQUEST");
    settle(600, "reply while REQUEST");

    note("glean for a key the lanes are writing");
    key = new_subnet_key(0);
    for (int i = 0; i < 160; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_lookup(lane, key, 1, cycle + 2 * i);
      end
    end
    wait_release(key, 1000);
    settle(1000, "glean while writing");
    expect_once(key, "glean while writing");

    note("two lanes gleaning one key");
    keys.delete();
    for (int i = 0; i < 3; i++) keys.push_back(new_subnet_key(i == 1 ? 1 : 0));
    start = cycle + 4;
    queue_lookup(2, keys[0], 0, start);
    queue_lookup(6, keys[0], 0, start);
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, keys[1], 0, start + 3);
    queue_lookup(3, keys[2], 0, start + 5);
    queue_lookup(4, keys[2], 0, start + 6);
    settle(800, "two lanes gleaning");
    foreach (keys[i]) expect_once(keys[i], "two lanes gleaning");

    note("reply and glean meeting at the CAM");
    write_register(REG_RETRY_TIMEOUT, 1024);
    sweep_reply_against_glean(7, 44);
    sweep_reply_against_glean(0, 28);

    note("sol_ready toggling");
    sol_ready_pct = 40;
    keys.delete();
    for (int i = 0; i < 16; i++) begin
      keys.push_back(new_subnet_key(i % 3));
      queue_lookup(i % LANES, keys[i], 1, cycle + 4 * i);
    end
    settle(1500, "sol_ready toggling");
    foreach (keys[i]) expect_once(keys[i], "sol_ready toggling");

    note("sol_ready toggling with more than eight keys pending");
    answer_delay_min = 60;
    answer_delay_max = 200;
    for (int round = 0; round < 2; round++) begin
      keys.delete();
      for (int i = 0; i < 14; i++) begin
        keys.push_back(new_subnet_key(i % 3));
        queue_lookup(i % LANES, keys[i], 0, cycle + 2 + i);
      end
      settle(2000, "sol_ready toggling, CAM over half full");
      foreach (keys[i]) expect_once(keys[i], "sol_ready toggling, CAM over half full");
    end
    answer_delay_min = 0;
    answer_delay_max = 0;
    sol_ready_pct = 100;

    note("an IPv6 install held back by one busy lane, with a SUBNET command behind it");
    program_subnet(1, bench_subnet[1].ipv6, bench_subnet[1].vrf, bench_subnet[1].prefix, bench_subnet[1].length);
    for (int lane = 0; lane < LANES; lane++) busy_lane_install(lane);
    settle(1000, "busy lane");

    note("IPv4 keys with garbage in bits 127:32");
    garbage_pct = 100;
    mix_hit = 700;
    mix_learning = 200;
    mix_new = 20;
    set_sources(SOURCE_MIX, PACKET_RATE);
    wait_cycles(800);
    set_sources(SOURCE_OFF, 0);
    garbage_pct = 0;
    finish_run();
  endtask

  // Lane looks up a new IPv6 key in every cycle for 400 cycles, so its INSTALL6 waits in the write stage for an
  // idle slot while a SUBNET command, which needs none, queues behind it. The release must wait for this lane, and
  // every lookup taken after it must hit.
  task automatic busy_lane_install(input int lane);
    hkey_t key;
    longint start;
    key = new_subnet_key(1);
    start = cycle + 2;
    for (int i = 0; i < 400; i++) queue_lookup(lane, key, 0, start + i);
    while (!reply_cycle.exists(key) && cycle < start + 300) @(posedge clk);
    if (!reply_cycle.exists(key)) fail($sformatf("busy lane %0d: no reply sent for %s", lane, key_text(key)));
    wait_cycles(20);
    program_subnet(1, bench_subnet[1].ipv6, bench_subnet[1].vrf, bench_subnet[1].prefix, bench_subnet[1].length);
    wait_release(key, 1000);
    if (learning.releases_total.exists(key) && cycle < start + 400) begin
      fail($sformatf("busy lane %0d: release at cycle %0d, before the lane had an idle slot", lane, cycle));
    end
    for (int other = 0; other < LANES; other++) queue_lookup(other, key, 0, 0);
  endtask

  // One solicitation and one forward release for the key
  function automatic void expect_once(hkey_t key, string what);
    int offers;
    int releases;
    int forwards;
    offers = learning.offers_total.exists(key) ? learning.offers_total[key] : 0;
    releases = learning.releases_total.exists(key) ? learning.releases_total[key] : 0;
    forwards = learning.forwards_total.exists(key) ? learning.forwards_total[key] : 0;
    if (offers != 1 || releases != 1 || forwards != 1) begin
      fail($sformatf("%s: %s had %0d solicitation requests, %0d releases, %0d forward", what, key_text(key), offers,
                     releases, forwards));
    end
  endfunction

  // A lane is granted once in 16 cycles, so lookups 16 cycles apart keep the same grant phase and
  // their gleans reach the CAM at the same offset; the replies sweep across it one cycle at a time
  task automatic sweep_reply_against_glean(input int lane, input int keys_count);
    hkey_t keys [$];
    longint start;
    int silent;
    start = cycle + 10;
    for (int i = 0; i < keys_count; i++) begin
      keys.push_back(quiet_subnet_key(0, keys));
      queue_lookup(lane, keys[i], 0, start + 16 * i);
      schedule_timed(keys[i], start + 16 * i + 7 + i);
    end
    settle(3000, "reply against glean");
    wait_cycles(100);
    silent = 0;
    foreach (keys[i]) begin
      if (!learning.offers_total.exists(keys[i])) silent++;
      if (!learning.forwards_total.exists(keys[i]) || learning.forwards_total[keys[i]] != 1 ||
          learning.releases_total[keys[i]] != 1) begin
        fail($sformatf("reply against glean, offset %0d: %s had %0d releases", 7 + i, key_text(keys[i]),
                       learning.releases_total.exists(keys[i]) ? learning.releases_total[keys[i]] : 0));
      end
    end
    note($sformatf("lane %0d: %0d of %0d keys installed with no solicitation request", lane, silent, keys_count));
    if (silent == 0) begin
      fail($sformatf("lane %0d: no reply met its glean at the CAM across the sweep", lane));
    end
  endtask

  task automatic test_limits();
    hkey_t key;
    hkey_t keys [$];
    hkey_t fill [$];
    int gnq_before;
    int gnq_count;
    int bucket0;
    int bucket1;
    int outcome [$];
    logic [31:0] data;
    bring_up();
    setup_mix_subnets();
    program_subnet(3, 1'b0, 12'h012, 128'h0a00_0000, 8);

    note("full glean queue");
    gnq_before = gnq_seen;
    for (int i = 0; i < 24; i++) begin
      keys.push_back(new_subnet_key(0));
      queue_lookup(4, keys[i], 0, cycle + 4 + i);
    end
    wait_cycles(60);
    gnq_count = gnq_seen - gnq_before;
    note($sformatf("%0d of 24 new keys in 24 cycles gave GNQ", gnq_count));
    if (gnq_count < 24 - GLEAN_QUEUE_DEPTH - 4) begin
      fail($sformatf("only %0d GNQ results for 24 new keys in 24 cycles on one lane", gnq_count));
    end
    settle(2000, "full glean queue");

    note("full table");
    bucket0 = -1;
    for (int b = 0; b < BUCKETS && bucket0 < 0; b++) begin
      if (claim4[0][b] == 0 && claim6[0][b] == 0 && !cpu_bucket[0][b] && model.pending.free_halves(0, b) == HALVES) bucket0 = b;
    end
    bucket1 = -1;
    for (int b = BUCKETS - 1; b >= 0 && bucket1 < 0; b--) begin
      if (claim4[1][b] == 0 && claim6[1][b] == 0 && !cpu_bucket[1][b] && model.pending.free_halves(1, b) == HALVES) bucket1 = b;
    end
    for (int upper = 16'h0A00; fill.size() < 2 * HALVES + 1 && upper < 16'h0B00; upper++) begin
      for (int choice = 0; choice < 2 && fill.size() < 2 * HALVES + 1; choice++) begin
        key = key_in_buckets(12'h012, 16'(upper), bucket0, bucket1, choice);
        if (key != '1 && !used_key.exists(key)) begin
          claim_key(key);
          fill.push_back(key);
        end
      end
    end
    if (fill.size() < 2 * HALVES + 1) begin
      fail($sformatf("found only %0d keys for buckets %02h and %02h", fill.size(), bucket0, bucket1));
    end
    foreach (fill[i]) begin
      queue_lookup(i % LANES, fill[i], 0, 0);
      wait_release(fill[i], 800);
    end
    settle(800, "table fill");
    if (table_full_expected != 1) fail($sformatf("the model predicts %0d table-full installs", table_full_expected));
    check_register(REG_CNT_TABLE_FULL, 1, '1, "CNT_TABLE_FULL");
    check_register(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS table full");
    note("the key that found no slot keeps gleaning");
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, fill[2 * HALVES], 0, 0);
    foreach (fill[i]) queue_lookup(i % LANES, fill[i], 0, 0);
    settle(800, "table full again");

    note("eight purges in a row, then each purged key gleaned again by lane 0 alone");
    purge_round();

    note("retry expiry and retry limit");
    write_register(REG_RETRY_TIMEOUT, 60);
    write_register(REG_RETRY_LIMIT, 2);
    key = new_subnet_key(0);
    ignore_key[key] = 1;
    queue_lookup(1, key, 0, 0);
    wait_release(key, 800);
    if (!learning.offers_total.exists(key) || learning.offers_total[key] != 2) begin
      fail($sformatf("%0d solicitation requests before the drop at RETRY_LIMIT 2",
                     learning.offers_total.exists(key) ? learning.offers_total[key] : 0));
    end
    timed_replies.push_back('{key: key, vrf: key_vrf(key), ipv6: 1'b0, address: key_address(key),
                              nh: 13'h0777, not_before: cycle + 2, keep_nh: 1});
    settle(400, "retry limit");
    check_register(REG_CNT_RETRY_DROP, 1, '1, "CNT_RETRY_DROP");

    note("sixteen unanswered keys at RETRY_LIMIT 2, one in every CAM entry");
    keys.delete();
    for (int i = 0; i < CAM_ENTRIES; i++) begin
      keys.push_back(new_subnet_key(i % 3));
      ignore_key[keys[i]] = 1;
      queue_lookup(i % LANES, keys[i], 0, cycle + 2 + i);
    end
    settle(1500, "sixteen unanswered keys");
    foreach (keys[i]) begin
      if (!learning.offers_total.exists(keys[i]) || learning.offers_total[keys[i]] != 2) begin
        fail($sformatf("%s had %0d solicitation requests at RETRY_LIMIT 2", key_text(keys[i]),
                       learning.offers_total.exists(keys[i]) ? learning.offers_total[keys[i]] : 0));
      end
    end
    check_register(REG_CNT_RETRY_DROP, 1 + CAM_ENTRIES, '1, "CNT_RETRY_DROP");

    note("reply against the retry timer's expiry at the limit");
    write_register(REG_RETRY_LIMIT, 1);
    keys.delete();
    for (int i = 0; i < 14; i++) begin
      keys.push_back(quiet_subnet_key(0, keys));
      answer_offset[keys[i]] = 60 - 5 + i;
      queue_lookup(i % LANES, keys[i], 0, cycle + 2 + 3 * i);
    end
    settle(1500, "retry race");
    foreach (keys[i]) begin
      outcome.push_back((learning.forwards_total.exists(keys[i])) ? 1 : 0);
      if (!learning.releases_total.exists(keys[i]) || learning.releases_total[keys[i]] != 1) begin
        fail($sformatf("retry race: %s had no single release", key_text(keys[i])));
      end
    end
    for (int i = 1; i < outcome.size(); i++) begin
      if (outcome[i] > outcome[i - 1]) fail($sformatf("retry race: a later reply installed after an earlier one was dropped"));
    end
    if (outcome[0] != 1 || outcome[outcome.size() - 1] != 0) begin
      fail("retry race: the sweep did not span the timer's expiry");
    end
    note($sformatf("retry race: %0d of %0d replies installed", outcome.sum(), outcome.size()));
    answer_offset.delete();
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);

    note("full CAM: solicitations held, gleans beyond 16 keys dropped");
    sol_ready_pct = 0;
    mix_hit = 900;
    mix_learning = 0;
    mix_new = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_source[lane] = SOURCE_MIX;
      lane_rate[lane] = PACKET_RATE;
    end
    keys.delete();
    for (int i = 0; i < 24; i++) begin
      keys.push_back(new_subnet_key(i % 3));
      queue_lookup(4 + i % 4, keys[i], 0, cycle + 4 + 3 * i);
    end
    wait_cycles(200);
    check_register(REG_STATUS, 32'h101, 32'h1F1, "STATUS with 16 CAM entries");
    note("burst of gleans against the full CAM");
    for (int i = 0; i < 32; i++) begin
      keys.push_back(new_subnet_key(0));
      queue_lookup(4 + i % 4, keys[24 + i], 0, cycle + 2 + i / 4);
    end
    wait_cycles(300);
    note("solicitations released: 16 installs against the write FIFOs and credits");
    sol_ready_pct = 100;
    settle(3000, "full CAM");
    set_sources(SOURCE_OFF, 0);

    note("drops at the retry limit past 255, so that CNT_RETRY_DROP carries into its upper bits");
    many_retry_drops(RETRY_DROPS);

    note("a PURGE held in each write FIFO entry of a busy lane 0, with lane 0's glean queue full");
    purge_held_rounds();
    finish_run();
  endtask

  // In every cycle six lanes look up a key whose word has a single error, so CNT_ECC_SINGLE carries into its upper
  // bits about every 43 cycles. A read taken in the cycle of a carry must wait for it: each read lies between the
  // corrected reads counted before it began and after it ended, and never below the read before it.
  task automatic busy_counter_reads(input hkey_t key, input int reads);
    logic [31:0] data;
    logic [31:0] previous;
    int floor;
    int ceiling;

    // start the lookups
    for (int lane = 0; lane < 6; lane++) begin
      busy_key[lane] = key;
      busy_on_misses[lane] = 0;
      keep_busy[lane] = 1;
    end
    wait_cycles(20);

    // read the busy counter
    previous = '0;
    for (int i = 0; i < reads; i++) begin
      floor = ecc_single_min;
      read_register(REG_CNT_ECC_SINGLE, data);
      ceiling = ecc_single_max + LANES;
      if (int'(data) < floor || int'(data) > ceiling) begin
        fail($sformatf("CNT_ECC_SINGLE read %0d gave %0d, expected %0d to %0d", i, data, floor, ceiling));
      end
      if (i > 0 && data < previous) begin
        fail($sformatf("CNT_ECC_SINGLE went back from %0d to %0d", previous, data));
      end
      previous = data;
    end

    // stop and compare at rest
    for (int lane = 0; lane < 6; lane++) keep_busy[lane] = 0;
    wait_cycles(40);
    check_register(REG_CNT_ECC_SINGLE, ecc_single_min, '1, "CNT_ECC_SINGLE after the busy reads");
    note($sformatf("%0d reads of a busy CNT_ECC_SINGLE, which now reads %0d", reads, ecc_single_min));
  endtask

  // Lookups of one key in the lanes of mask, lane 7 first and lane 0 last, so that their event pulses meet in
  // the westward sums; repeated every 8 cycles
  task automatic staggered_lookups(input hkey_t key, input logic [7:0] mask, input int batches);
    longint start;
    start = cycle + 4;
    for (int batch = 0; batch < batches; batch++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) queue_lookup(lane, key, 0, start + 8 * batch + (LANES - 1 - lane));
      end
    end
    wait_cycles(8 * batches + 20);
  endtask

  // Eight consecutive PURGEs take every entry of the write FIFOs. After its release, a purged key must be queued
  // again in lane 0, even though its old PURGE still sits in the FIFO entry.
  task automatic purge_round();
    hkey_t keys [$];
    hkey_t key;
    logic [119:0] full;
    int bucket0;
    int bucket1;
    int purges;
    bucket0 = fresh_bucket(0);
    bucket1 = fresh_bucket(1);
    for (int upper = 16'h0A00; keys.size() < 8 && upper < 16'h0B00; upper++) begin
      for (int choice = 0; choice < 2 && keys.size() < 8; choice++) begin
        key = key_in_buckets(12'h012, 16'(upper), bucket0, bucket1, choice);
        if (key != '1 && !used_key.exists(key)) begin
          claim_key(key);
          keys.push_back(key);
        end
      end
    end
    if (keys.size() < 8) begin
      fail($sformatf("found only %0d keys for buckets %02h and %02h", keys.size(), bucket0, bucket1));
      return;
    end
    for (int word = 0; word < BUCKET_WORDS; word++) begin
      full = {half_ipv4(make_key(VRF_FILLER, 1'b0, 128'(16'h4100 + 2 * word)), 13'h41),
              half_ipv4(make_key(VRF_FILLER, 1'b0, 128'(16'h4101 + 2 * word)), 13'h42)};
      table_write(OP_WRITE, 0, bucket0, word, {8'b0, full});
      table_write(OP_WRITE, 1, bucket1, word, {8'b0, full});
    end
    purges = table_full_expected;
    for (int round = 0; round < 2; round++) begin
      foreach (keys[i]) begin
        queue_lookup(0, keys[i], 0, 0);
        wait_cycles(LOOKUP_LATENCY + 4);
        wait_release(keys[i], 800);
      end
    end
    settle(800, "purge round");
    if (table_full_expected - purges != 16) begin
      fail($sformatf("the model predicts %0d table-full installs, not 16", table_full_expected - purges));
    end
  endtask

  // Unanswered keys, one every four cycles, each dropped at RETRY_LIMIT 1. The gap keeps the CAM from filling, so
  // that every drop counts in CNT_RETRY_DROP.
  task automatic many_retry_drops(input int count);
    hkey_t key;
    logic [31:0] start;

    // glean keys that are never answered
    read_register(REG_CNT_RETRY_DROP, start);
    write_register(REG_RETRY_TIMEOUT, 16);
    write_register(REG_RETRY_LIMIT, 1);
    for (int i = 0; i < count; i++) begin
      key = new_subnet_key(i % 3);
      ignore_key[key] = 1;
      queue_lookup(i % LANES, key, 0, cycle + 2 + 4 * i);
    end
    settle(4 * count + 1500, "drops at the retry limit");

    // count every drop
    check_register(REG_CNT_RETRY_DROP, start + 32'(count), '1, "CNT_RETRY_DROP after the drops");
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);
  endtask

  // end of the WRITE held in lane 0
  bit held_write_done = 0;

  // Lane 0 looks up in every cycle, so a WRITE finds no idle slot there and the PURGE behind it stays in lane 0's
  // write FIFO. Lookups of new keys keep lane 0's glean queue full, and every third lookup is of the purged key,
  // which must give a glean and never GNQ. Each round sends three commands to the lanes, so over eight rounds
  // the PURGE takes each of the eight FIFO entries once.
  task automatic purge_held_rounds();
    hkey_t keys [$];
    hkey_t key;
    logic [119:0] full;
    logic [127:0] spare_word;
    int bucket0;
    int bucket1;
    int spare;
    int purges;
    int waited;
    longint replied;

    // Pick purged keys in one full bucket pair. A /16 reaches only half of the pairs, so try way-1 buckets until
    // one pairs with the way-0 bucket.
    bucket0 = fresh_bucket(0);
    for (int attempt = 0; attempt < 16; attempt++) begin
      bucket1 = fresh_bucket(1);
      if (key_in_buckets(12'h012, 16'h0A40, bucket0, bucket1) != '1) break;
    end
    spare = fresh_bucket(1);
    for (int upper = 16'h0A40; keys.size() < 8 && upper < 16'h0B00; upper++) begin
      for (int choice = 0; choice < 2 && keys.size() < 8; choice++) begin
        key = key_in_buckets(12'h012, 16'(upper), bucket0, bucket1, choice);
        if (key != '1 && !used_key.exists(key)) begin
          claim_key(key);
          keys.push_back(key);
        end
      end
    end
    if (keys.size() < 8) begin
      fail($sformatf("found only %0d keys for buckets %02h and %02h", keys.size(), bucket0, bucket1));
      return;
    end
    for (int word = 0; word < BUCKET_WORDS; word++) begin
      full = {half_ipv4(make_key(VRF_FILLER, 1'b0, 128'(16'h4300 + 2 * word)), 13'h43),
              half_ipv4(make_key(VRF_FILLER, 1'b0, 128'(16'h4301 + 2 * word)), 13'h44)};
      table_write(OP_WRITE, 0, bucket0, word, {8'b0, full});
      table_write(OP_WRITE, 1, bucket1, word, {8'b0, full});
    end

    // Drop the unanswered keys of the glean queue soon, so that they take few CAM entries
    write_register(REG_RETRY_TIMEOUT, 40);
    write_register(REG_RETRY_LIMIT, 1);
    spare_word = {8'b0, host_word(make_key(VRF_FILLER, 1'b0, 128'h4400), 13'h45, '0, '0)};
    purges = table_full_expected;

    foreach (keys[i]) begin
      // write the spare word while lane 0 is idle
      table_write(OP_WRITE, 1, spare, 0, spare_word);

      // hold a WRITE in busy lane 0
      busy_on_misses[0] = 1;
      keep_busy[0] = 1;
      wait_cycles(4);
      held_write_done = 0;
      fork
        begin
          table_write(OP_WRITE, 1, spare, 1, spare_word);
          held_write_done = 1;
        end
      join_none
      wait_cycles(300);

      // glean the key in lane 1 and let the reply turn into a PURGE
      replied = cycle;
      queue_lookup(1, keys[i], 0, 0);
      waited = 0;
      while ((!reply_cycle.exists(keys[i]) || reply_cycle[keys[i]] < replied) && waited < 800) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 800) fail($sformatf("no reply for %s within 800 cycles", key_text(keys[i])));
      wait_cycles(100);

      // fill lane 0's glean queue around the purged key
      write_pending[0][keys[i]] = 1;
      for (int k = 0; k < HELD_LOOKUPS; k++) begin
        if (k >= 6 && k % 3 == 2) begin
          queue_lookup(0, keys[i], 0, 0);
        end else begin
          key = new_subnet_key(0);
          ignore_key[key] = 1;
          queue_lookup(0, key, 0, 0);
        end
      end
      while (lane_script[0].size() > 2) @(posedge clk);
      wait_cycles(2 * LOOKUP_LATENCY);
      write_pending[0].delete(keys[i]);

      // free lane 0 and let the WRITE and the PURGE finish
      keep_busy[0] = 0;
      wait (held_write_done);
      wait_release(keys[i], 800);
      note($sformatf("PURGE %0d of 8 held in lane 0 under %0d lookups", i + 1, HELD_LOOKUPS));
    end
    settle(1500, "PURGE held in lane 0");
    if (table_full_expected - purges != 8) begin
      fail($sformatf("the model predicts %0d table-full installs, not 8", table_full_expected - purges));
    end
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);
  endtask

  task automatic test_ecc();
    hkey_t host;
    hkey_t other;
    hkey_t damaged;
    hkey_t probe;
    hkey_t avoid [$];
    logic [12:0] nh_host;
    logic [12:0] nh_other;
    logic [119:0] data;
    logic [127:0] raw;
    int bucket;
    logic [31:0] location;
    bring_up();
    glean_window = 200;
    program_subnet(0, 1'b0, 12'h030, 128'h0a03_0000, 16);

    note("single errors in lookups");
    bucket = fresh_bucket(0);
    host = key_in_bucket0(12'h031, 16'h0b01, bucket);
    nh_host = 13'h0421;
    claim_key(host);
    data = host_word(host, nh_host, '0, '0);
    table_write(OP_WRITE, 0, bucket, 1, {8'b0, data});
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, host, 0, 0);
    wait_cycles(20);
    for (int flip = 0; flip < 4; flip++) begin
      int position;
      position = (flip == 0) ? 13 : (flip == 1) ? 108 : (flip == 2) ? 2 : 7;
      raw = secded_encode(data) ^ (128'b1 << position);
      table_write(OP_WRITE_RAW, 0, bucket, 1, raw);
      staggered_lookups(host, (flip == 0) ? 8'hFF : (flip == 1) ? 8'hCC : (flip == 2) ? 8'h6C : 8'hF3, 4);
      wait_cycles(20);
      table_read(flip * 2, 0, bucket, 1);
    end
    note("enough corrected reads to carry into the upper bits of CNT_ECC_SINGLE");
    staggered_lookups(host, 8'hFF, 36);
    wait_cycles(50);
    check_register(REG_CNT_ECC_SINGLE, ecc_single_min, '1, "CNT_ECC_SINGLE after lookups");
    note("CNT_ECC_SINGLE read over and over while six lanes count into it every cycle");
    busy_counter_reads(host, BUSY_READS);

    note("double error in a lookup");
    bucket = fresh_bucket(0);
    damaged = key_in_bucket0(12'h030, 16'h0a03, bucket);
    other = key_in_bucket0(12'h031, 16'h0b02, bucket);
    probe = key_in_bucket0(12'h030, 16'h0a03, bucket);
    claim_key(damaged);
    claim_key(other);
    claim_key(probe);
    nh_other = 13'h0555;
    table_write(OP_WRITE, 0, bucket, 0, {8'b0, host_word(damaged, 13'h0333, '0, '0)});
    table_write(OP_WRITE, 0, bucket, 2, {8'b0, host_word('0, '0, other, nh_other)});
    queue_lookup(2, damaged, 0, 0);
    wait_cycles(20);
    raw = secded_encode(host_word(damaged, 13'h0333, '0, '0)) ^ (128'b1 << 28) ^ (128'b1 << 98);
    table_write(OP_WRITE_RAW, 0, bucket, 0, raw);
    queue_lookup(5, damaged, 0, 0);
    wait_cycles(100);
    check_register(REG_ECC_LOCATION, {1'b1, 4'b0, 3'd5, 7'b0, 1'b0, 8'(bucket), 5'b0, 3'd0}, '1, "ECC_LOCATION lane 5");
    check_register(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS ECC report");
    write_register(REG_IRQ_ENABLE, 32'h1);
    wait_cycles(80);
    if (apb_irq !== 1'b1) fail("apb_irq low with an ECC report enabled");
    queue_lookup(5, probe, 0, 0);
    queue_lookup(6, other, 0, 0);
    wait_cycles(30);
    write_register(REG_IRQ_STATUS, 32'h1);
    wait_cycles(80);
    check_register(REG_ECC_LOCATION, 0, '1, "ECC_LOCATION after clearing");
    if (apb_irq !== 1'b0) fail("apb_irq high after clearing the ECC report");
    queue_lookup(1, damaged, 0, 0);
    wait_cycles(100);
    check_register(REG_ECC_LOCATION, {1'b1, 4'b0, 3'd1, 7'b0, 1'b0, 8'(bucket), 5'b0, 3'd0}, '1, "ECC_LOCATION lane 1");
    write_register(REG_IRQ_STATUS, 32'h1);
    write_register(REG_IRQ_ENABLE, 32'h0);
    note("repair by WRITE");
    table_write(OP_WRITE, 0, bucket, 0, {8'b0, host_word(damaged, 13'h0333, '0, '0)});
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, damaged, 0, 0);
    wait_cycles(30);

    // A lookup in a bucket with an uncorrectable word gives GNQ, so the key is gleaned first and the word
    // goes bad while its solicitation waits for the reply
    note("double error under an install: the other half is lost");
    bucket = fresh_bucket(0);
    damaged = key_in_bucket0(12'h030, 16'h0a03, bucket);
    claim_key(damaged);
    host = key_in_bucket0(12'h030, 16'h0a03, bucket);
    claim_key(host);
    probe = key_in_bucket0(12'h030, 16'h0a03, bucket);
    claim_key(probe);
    ignore_key[host] = 1;
    queue_lookup(3, host, 0, 0);
    while (!offer_cycle.exists(host)) @(posedge clk);
    raw = secded_encode(host_word(damaged, 13'h0444, '0, '0)) ^ (128'b1 << 11) ^ (128'b1 << 48);
    table_write(OP_WRITE_RAW, 0, bucket, 2, raw);
    schedule_timed(host, cycle);
    wait_release(host, 800);
    settle(400, "install into a double error");
    if (model.pending.data[0][bucket][2] !== {half_ipv4(host, learning_nh(host)), 60'd1}) begin
      fail("model: the install did not land in the damaged word");
    end
    table_read(3, 0, bucket, 2);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lookup(lane, host, 0, 0);
      queue_lookup(lane, damaged, 0, 0);
    end
    queue_lookup(0, probe, 0, 0);
    wait_cycles(100);
    read_register(REG_ECC_LOCATION, location);
    if (location[31] !== 1'b1 || location[16] !== 1'b0 || location[15:8] !== 8'(bucket) || location[2:0] !== 3'd2) begin
      fail($sformatf("ECC_LOCATION %08h after the install into way 0 bucket %02h word 2", location, bucket));
    end
    write_register(REG_IRQ_STATUS, 32'h1);
    note("repair of the lost half");
    table_write(OP_WRITE, 0, bucket, 2, {8'b0, host_word(damaged, 13'h0444, host, learning_nh(host))});
    queue_lookup(0, probe, 0, 0);
    queue_lookup(1, damaged, 0, 0);
    settle(800, "repair");

    note("single error under an install: corrected before the merge");
    bucket = fresh_bucket(0);
    damaged = key_in_bucket0(12'h031, 16'h0b03, bucket);
    claim_key(damaged);
    raw = secded_encode(host_word(damaged, 13'h0666, '0, '0)) ^ (128'b1 << 70);
    table_write(OP_WRITE_RAW, 0, bucket, 0, raw);
    host = key_in_bucket0(12'h030, 16'h0a03, bucket);
    claim_key(host);
    queue_lookup(6, host, 0, 0);
    wait_release(host, 800);
    settle(400, "install into a single error");
    table_read(2, 0, bucket, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lookup(lane, host, 0, 0);
      queue_lookup(lane, damaged, 0, 0);
    end
    wait_cycles(30);

    note("double error under DELETE4");
    bucket = fresh_bucket(1);
    raw = secded_encode({half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h1), 13'h1), half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h2), 13'h2)});
    raw = raw ^ (128'b1 << 20) ^ (128'b1 << 21);
    table_write(OP_WRITE_RAW, 1, bucket, 2, raw);
    table_delete(1, bucket, 2, 1);
    table_read(7, 1, bucket, 2);
    wait_cycles(100);
    read_register(REG_ECC_LOCATION, location);
    if (location[31] !== 1'b1 || location[16] !== 1'b1 || location[15:8] !== 8'(bucket) || location[2:0] !== 3'd2) begin
      fail($sformatf("ECC_LOCATION %08h after DELETE4 into way 1 bucket %02h word 2", location, bucket));
    end
    write_register(REG_IRQ_STATUS, 32'h1);

    note("single and double errors in every macro, looked up from every lane");
    for (int macro = 0; macro < WAYS * BUCKET_WORDS; macro++) ecc_macro(macro);
    finish_run();
  endtask

  // subnet keys whose buckets hold the double errors of the earlier macros, latest first
  hkey_t damaged_probe [$];
  logic [11:0] damaged_location [$];

  // One macro: a lost half and a single error, corrected in lookups and under DELETE4; then a double error that no
  // lookup can hit, that turns a subnet miss into GNQ and that each lane reports once; then subnet keys in the
  // buckets one address bit away, which must not see the damaged word
  task automatic ecc_macro(input int macro);
    const int single_bit [6] = '{40, 77, 11, 97, 121, 66};
    const int lost_half [6] = '{0, 1, 1, 0, 1, 0};
    const int double_low [6] = '{20, 70, 100, 9, 1, 0};
    const int double_high [6] = '{50, 100, 127, 60, 2, 7};
    const logic [7:0] mask [6] = '{8'hFF, 8'hCC, 8'h6C, 8'hF3, 8'h3E, 8'hB5};
    hkey_t avoid [$];
    hkey_t probe;
    hkey_t host;
    hkey_t key;
    hkey_t nearby [$];
    int way;
    int word;
    int bucket;
    logic [59:0] entry;
    logic [119:0] data;
    logic [127:0] clean;
    logic [31:0] location;
    way = macro / BUCKET_WORDS;
    word = macro % BUCKET_WORDS;

    // keys of one fresh bucket pair
    probe = quiet_subnet_key(0, avoid);
    cpu_bucket[0][int'(bucket_hash(0, probe))] = 1;
    cpu_bucket[1][int'(bucket_hash(1, probe))] = 1;
    bucket = int'(bucket_hash(way, probe));
    host = '1;
    for (int upper = 16'h0b40; upper < 16'h0c40 && host == '1; upper++) begin
      for (int choice = 0; choice < 2 && host == '1; choice++) begin
        key = key_in_buckets(12'h031, 16'(upper), int'(bucket_hash(0, probe)), int'(bucket_hash(1, probe)), choice);
        if (key != '1 && !used_key.exists(key)) begin
          claim_key(key);
          host = key;
        end
      end
    end
    if (host == '1) begin
      fail($sformatf("no host key for macro %0d", macro));
      return;
    end
    entry = half_ipv4(host, 13'(16'h0100 + macro));
    data = lost_half[macro] ? {60'd1, entry} : {entry, 60'd1};
    clean = secded_encode(data);

    // lost half and single error: the host hits, the subnet key gives GNQ, DELETE4 writes the word back clean
    table_write(OP_WRITE_RAW, way, bucket, word, clean ^ (128'b1 << single_bit[macro]));
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lookup(lane, host, 0, 0);
      queue_lookup(lane, probe, 0, 0);
    end
    wait_cycles(20);
    table_delete(way, bucket, word, lost_half[macro]);
    table_read(0, way, bucket, word);

    // double error away from the host's half: no hit, GNQ for the subnet key, one report per lane
    data = lost_half[macro] ? {60'd0, entry} : {entry, 60'd0};
    clean = secded_encode(data);
    clean = clean ^ (128'b1 << double_low[macro]) ^ (128'b1 << double_high[macro]);
    table_write(OP_WRITE_RAW, way, bucket, word, clean);
    // lane 0 and one or two other lanes alone first, so that each report is checked with its lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0 || lane == macro + 1 || (lane == LANES - 1 && macro == WAYS * BUCKET_WORDS - 1)) begin
        queue_lookup(lane, host, 0, 0);
        wait_cycles(60);
        expect_report(lane, {1'(way), 8'(bucket), 3'(word)});
      end
    end
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, host, 0, 0);
    staggered_lookups(probe, mask[macro], 2);
    wait_cycles(80);
    read_register(REG_ECC_LOCATION, location);
    if (location[31] !== 1'b1 || location[16] !== 1'(way) || location[15:8] !== 8'(bucket) ||
        location[2:0] !== 3'(word)) begin
      fail($sformatf("ECC_LOCATION %08h after a double error in way %0d bucket %02h word %0d", location, way,
                     bucket, word));
    end
    write_register(REG_IRQ_STATUS, 32'h1);
    note($sformatf("macro %0d: the lanes read the double error again with no table write between", macro));
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, probe, 0, 0);
    wait_cycles(100);
    check_register(REG_ECC_LOCATION, 0, '1, "ECC_LOCATION after a repeated double error");
    // A report found while another waits is dropped and does not count as the last one sent
    if (macro == 1) begin
      note("lane 0 alone reads the double error of the previous macro");
      queue_lookup(0, damaged_probe[0], 0, 0);
      wait_cycles(60);
      expect_report(0, damaged_location[0]);
    end else if (macro > 1) begin
      note("lane 0 alone reads the two previous double errors in consecutive cycles, then the second again");
      queue_lookup(0, damaged_probe[0], 0, 0);
      queue_lookup(0, damaged_probe[1], 0, 0);
      wait_cycles(60);
      expect_report(0, damaged_location[0]);
      queue_lookup(0, damaged_probe[1], 0, 0);
      wait_cycles(60);
      expect_report(0, damaged_location[1]);
    end
    damaged_probe.push_front(probe);
    damaged_location.push_front({1'(way), 8'(bucket), 3'(word)});

    // one address bit away from the damaged word
    for (int b = 0; b < 8; b++) begin
      key = subnet_key_in(way, bucket ^ (1 << b));
      if (key != '1) nearby.push_back(key);
    end
    foreach (nearby[i]) begin
      for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, nearby[i], 0, 0);
    end
    settle(1500, $sformatf("keys next to the damaged word of macro %0d", macro));
  endtask

  // ECC_LOCATION holds the report of the lane at {way, bucket, word}; then clear it
  task automatic expect_report(input int lane, input logic [11:0] place);
    logic [31:0] location;
    read_register(REG_ECC_LOCATION, location);
    if (location !== {1'b1, 4'b0, 3'(lane), 7'b0, place[11], place[10:3], 5'b0, place[2:0]}) begin
      fail($sformatf("ECC_LOCATION %08h, expected lane %0d way %0d bucket %02h word %0d", location, lane, place[11],
                     place[10:3], place[2:0]));
    end
    write_register(REG_IRQ_STATUS, 32'h1);
  endtask

  // Key of subnet 0 in the given bucket of one way, with an unused bucket in the other way; '1 when none is found
  function automatic hkey_t subnet_key_in(int way, int bucket);
    hkey_t key;
    int other;
    for (int attempt = 0; attempt < 6000; attempt++) begin
      key = make_key(bench_subnet[0].vrf, bench_subnet[0].ipv6, address_in_subnet(bench_subnet[0]));
      if (int'(bucket_hash(way, key)) == bucket && key_allowed(key)) begin
        other = int'(bucket_hash(1 - way, key));
        if (model.pending.free_halves(1 - way, other) == HALVES && claim4[1 - way][other] == 0 &&
            claim6[1 - way][other] == 0) begin
          claim_key(key);
          return key;
        end
      end
    end
    return '1;
  endfunction

  function automatic logic [12:0] learning_nh(hkey_t key);
    logic [59:0] half;
    for (int w = 0; w < WAYS; w++) begin
      for (int h = 0; h < HALVES; h++) begin
        half = model.pending.data[w][int'(bucket_hash(w, key))][h / 2][60 * (h % 2) +: 60];
        if (half[59] && !half[58] && half[57:46] == key_vrf(key) && half[45:14] == key[31:0]) return half[13:1];
      end
    end
    return '0;
  endfunction

  task automatic test_cpu();
    hkey_t x_key;
    hkey_t y_key;
    hkey_t z_key;
    hkey_t v_key;
    hkey_t u_key;
    hkey_t q_key;
    hkey_t keys [$];
    logic [31:0] data;
    logic [119:0] word;
    int bucket;
    int bucket_a;
    int bucket_b;
    bit error;
    bring_up();

    note("registers after reset");
    check_register(REG_ID, ID_VALUE, '1, "ID");
    check_register(REG_RETRY_TIMEOUT, 1024, '1, "RETRY_TIMEOUT");
    check_register(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT");
    check_register(REG_STATUS, 32'h1, '1, "STATUS");
    check_register(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS");
    check_register(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE");
    for (int a = 12'h020; a <= 12'h040; a += 4) check_register(12'(a), 0, '1, "counter or ECC_LOCATION");
    check_register(REG_CMD, 0, '1, "CMD");
    for (int i = 0; i < 4; i++) check_register(12'(REG_CMD_DATA0 + 4 * i), 0, '1, "CMD_DATA");
    check_register(REG_SUBNET_META, 0, '1, "SUBNET_META");
    if (apb_irq !== 1'b0) fail("apb_irq high after reset");

    note("field masks, unmapped addresses, byte lanes");
    write_register(REG_RETRY_TIMEOUT, 32'hFFFF_FFFF);
    check_register(REG_RETRY_TIMEOUT, 32'h0000_FFFF, '1, "RETRY_TIMEOUT mask");
    write_register(REG_RETRY_LIMIT, 32'hFFFF_FFFF);
    check_register(REG_RETRY_LIMIT, 32'h0000_000F, '1, "RETRY_LIMIT mask");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    check_register(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE mask");
    write_register(REG_SUBNET_META, 32'hFFFF_FFFF);
    check_register(REG_SUBNET_META, 32'hC0FF_0FFF, '1, "SUBNET_META mask");
    write_register(REG_SUBNET_META, 0);
    write_register(12'h09C, 32'hA5A5_5A5A);
    check_register(12'h09C, 32'hA5A5_5A5A, '1, "CMD_DATA3");
    write_register(12'h09C, 0);
    write_register(REG_ID, 32'h1234_5678);
    check_register(REG_ID, ID_VALUE, '1, "ID after a write");
    write_register(REG_CNT_GNQ, 32'h55);
    check_register(REG_CNT_GNQ, 0, '1, "CNT_GNQ after a write");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01C : (i == 2) ? 12'h044 : (i == 3) ? 12'h07C :
                (i == 4) ? 12'h084 : (i == 5) ? 12'h0A4 : (i == 6) ? 12'h100 : 12'hFFC;
      write_register(address, 32'hFFFF_FFFF);
      check_register(address, 0, '1, $sformatf("unmapped %03h", address));
    end
    check_register(12'h002, 0, '1, "unaligned read of ID");
    write_register(12'h005, 32'd900);
    check_register(REG_RETRY_TIMEOUT, 32'hFFFF, '1, "RETRY_TIMEOUT after an unaligned write");
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);

    note("subnet programming");
    program_subnet(0, 1'b0, 12'h040, 128'h0a04_0000, 16);
    program_subnet(1, 1'b1, 12'h041, 128'h20010db8_02000000_00000000_00000000, 48);
    program_subnet(2, 1'b0, 12'h042, 128'hc0a8_0107, 32);
    program_subnet(3, 1'b0, 12'h043, 128'hffff_ffff, 0);
    program_subnet(4, 1'b0, 12'h044, 128'hc0a8_0200, 40);
    program_subnet(5, 1'b1, 12'h045, 128'h20010db8_03040506_00000000_00000000, 100);
    program_subnet(6, 1'b0, 12'h046, 128'h0a46_0000, 24);
    subnet_probes();
    clear_subnet(6);
    queue_lookup(3, make_key(12'h046, 1'b0, 128'h0a46_0011), 0, 0);
    settle(1500, "subnet probes");

    note("CPU write and install to one word");
    bucket = fresh_bucket(0);
    x_key = key_in_bucket0(12'h047, 16'h0b0b, bucket);
    claim_key(x_key);
    table_write(OP_WRITE, 0, bucket, 0, {8'b0, host_word('0, '0, x_key, 13'h0777)});
    y_key = key_in_bucket0(12'h040, 16'h0a04, bucket);
    claim_key(y_key);
    queue_lookup(2, y_key, 0, 0);
    wait_release(y_key, 800);
    settle(400, "install into a CPU word");
    table_read(3, 0, bucket, 0);
    table_read(6, 0, bucket, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_lookup(lane, x_key, 0, 0);
      queue_lookup(lane, y_key, 0, 0);
    end
    wait_cycles(30);

    note("DELETE4 and an install into the freed half");
    table_delete(0, bucket, 0, 1);
    table_read(1, 0, bucket, 0);
    queue_lookup(4, x_key, 0, 0);
    z_key = key_in_bucket0(12'h040, 16'h0a04, bucket);
    claim_key(z_key);
    queue_lookup(5, z_key, 0, 0);
    wait_release(z_key, 800);
    settle(400, "install after delete");
    table_read(0, 0, bucket, 0);
    if (model.pending.data[0][bucket][0][119:60] !== half_ipv4(z_key, learning_nh(z_key))) begin
      fail("model: the install did not take the freed half");
    end

    note("IPv6 install into a mixed bucket");
    keys.delete();
    for (int attempt = 0; attempt < 100; attempt++) begin
      v_key = quiet_subnet_key(1, keys);
      bucket_a = int'(bucket_hash(0, v_key));
      bucket_b = int'(bucket_hash(1, v_key));
      if (!cpu_bucket[0][bucket_a] && !cpu_bucket[1][bucket_b]) break;
    end
    // way 0 keeps more free halves but no free pair, way 1 fewer halves and its pair
    word = {60'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h11), 13'h11)};
    table_write(OP_WRITE, 0, bucket_a, 1, {8'b0, word});
    word = {half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h12), 13'h12), half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h13), 13'h13)};
    table_write(OP_WRITE, 1, bucket_b, 2, {8'b0, word});
    queue_lookup(7, v_key, 0, 0);
    wait_release(v_key, 800);
    settle(400, "IPv6 into a mixed bucket");
    if (table_full_expected != 0) fail("model: the IPv6 install found no slot");
    table_read(2, 1, bucket_b, 0);
    table_read(2, 1, bucket_b, 1);
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, v_key, 0, 0);
    bucket = fresh_bucket(0);
    u_key = key_in_bucket0(12'h048, 16'h0b0c, bucket);
    claim_key(u_key);
    table_write(OP_WRITE, 0, bucket, 2, {8'b0, 60'b0, 1'b1, 1'b1, 12'h048, u_key[31:0], 13'h0099, 1'b0});
    queue_lookup(0, u_key, 0, 0);
    wait_cycles(30);

    note("IPv6 install: way 1 has more free halves but no free pair");
    ipv6_bucket_pair(v_key, bucket_a, bucket_b);
    word = {half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h14), 13'h14),
            half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h15), 13'h15)};
    table_write(OP_WRITE, 0, bucket_a, 2, {8'b0, word});
    word = {60'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h16), 13'h16)};
    table_write(OP_WRITE, 1, bucket_b, 0, {8'b0, word});
    queue_lookup(6, v_key, 0, 0);
    wait_release(v_key, 800);
    settle(400, "IPv6 into way 0 with fewer free halves");
    table_read(0, 0, bucket_a, 0);
    table_read(0, 1, bucket_b, 0);
    for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, v_key, 0, 0);

    note("IPv6 install with no free pair in either way");
    ipv6_bucket_pair(v_key, bucket_a, bucket_b);
    word = {60'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h17), 13'h17)};
    table_write(OP_WRITE, 0, bucket_a, 0, {8'b0, word});
    word = {half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h18), 13'h18), 60'b0};
    table_write(OP_WRITE, 1, bucket_b, 1, {8'b0, word});
    queue_lookup(5, v_key, 0, 0);
    wait_release(v_key, 800);
    settle(400, "IPv6 with no free pair");
    if (table_full_expected != 1) fail("model: the IPv6 key with no free pair was not a table-full install");
    table_read(0, 0, bucket_a, 0);
    table_read(0, 1, bucket_b, 0);
    table_read(0, 1, bucket_b, 1);

    note("CMD written while busy is ignored");
    busy_command_test();

    note("command-done interrupt");
    write_register(REG_IRQ_ENABLE, 32'h4);
    wait_cycles(100);
    if (apb_irq !== 1'b1) fail("apb_irq low with command done enabled");
    write_register(REG_IRQ_STATUS, 32'h4);
    irq_done_expected = 0;
    wait_cycles(100);
    if (apb_irq !== 1'b0) fail("apb_irq high after clearing command done");
    check_register(REG_IRQ_STATUS, 0, 32'h4, "IRQ_STATUS after W1C");
    write_register(REG_IRQ_ENABLE, 32'h0);

    note("RETRY_TIMEOUT and RETRY_LIMIT of 0 act as 1");
    write_register(REG_RETRY_TIMEOUT, 0);
    write_register(REG_RETRY_LIMIT, 0);
    q_key = new_subnet_key(0);
    ignore_key[q_key] = 1;
    queue_lookup(1, q_key, 0, 0);
    wait_release(q_key, 400);
    if (!learning.offers_total.exists(q_key) || learning.offers_total[q_key] != 1) begin
      fail("RETRY_LIMIT 0 did not give exactly one solicitation request");
    end
    check_register(REG_CNT_RETRY_DROP, 1, '1, "CNT_RETRY_DROP");
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);

    note("every subnet entry, IPv6 then IPv4, one prefix or VRF bit wrong at a time");
    subnet_sweep(1'b1);
    subnet_sweep(1'b0);
    finish_run();
  endtask

  // Entry e of a sweep: the VRFs of the two families are complements, so every VRF bit is stored both ways
  function automatic logic [11:0] sweep_vrf(int index, bit ipv6);
    return ipv6 ? {4'(index), 8'hA5} : ~{4'(index), 8'hA5};
  endfunction

  // Lengths 42 to 56 for IPv6 and odd 3 to 31 for IPv4, with one clamped length in each family
  function automatic int sweep_length(int index, bit ipv6);
    if (ipv6) return (index == 15) ? 100 : 56 - index;
    return (index == 0) ? 200 : 2 * index + 1;
  endfunction

  // Program all 16 entries of one family, then probe each from lane 0 and one other lane. A probe with one
  // bit wrong inside the prefix, in the VRF or in the family must miss; the prefix with every bit below the
  // length inverted must match.
  task automatic subnet_sweep(input bit ipv6);
    logic [127:0] prefix [SUBNETS];
    logic [127:0] base;
    logic [127:0] address;
    hkey_t key;
    int length;
    int width;
    int probes;
    base = random128();
    for (int index = 0; index < SUBNETS; index++) begin
      prefix[index] = ipv6 ? {32'($urandom()), base[95:0]} : {96'b0, 32'($urandom())};
      program_subnet(index, ipv6, sweep_vrf(index, ipv6), prefix[index], sweep_length(index, ipv6));
    end
    width = ipv6 ? 64 : 32;
    probes = 0;
    for (int index = 0; index < SUBNETS; index++) begin
      length = sweep_length(index, ipv6);
      if (length > width) length = width;
      address = prefix[index];
      if (ipv6) address[63:0] = {$urandom(), $urandom()};

      // one prefix bit wrong
      for (int b = 0; b < length; b++) begin
        key = make_key(sweep_vrf(index, ipv6), ipv6, address ^ (128'b1 << (ipv6 ? 127 - b : 31 - b)));
        sweep_probe(key, index, probes);
      end

      // one VRF bit wrong, and the other family
      for (int k = 0; k < 12; k++) begin
        sweep_probe(make_key(sweep_vrf(index, ipv6) ^ 12'(1 << k), ipv6, address), index, probes);
      end
      if (!ipv6) begin
        sweep_probe(make_key(sweep_vrf(index, ipv6), 1'b1, (random128() & ~128'hFFFF_FFFF) | address), index, probes);
      end

      // every bit below the length inverted
      for (int b = length; b < width; b++) begin
        address[ipv6 ? 127 - b : 31 - b] = ~address[ipv6 ? 127 - b : 31 - b];
      end
      key = make_key(sweep_vrf(index, ipv6), ipv6, address);
      if (key_allowed(key)) begin
        claim_key(key);
        sweep_probe(key, index, probes);
      end
    end
    note($sformatf("%0d probes", probes));
    settle(3000, ipv6 ? "IPv6 subnet sweep" : "IPv4 subnet sweep");
  endtask

  function automatic void sweep_probe(hkey_t key, int index, ref int probes);
    queue_lookup(0, key, 0, 0);
    queue_lookup(1 + index % (LANES - 1), key, 0, 0);
    probes++;
  endfunction

  // New IPv6 key of subnet 1 whose two buckets hold nothing, both reserved for CPU words
  task automatic ipv6_bucket_pair(output hkey_t key, output int bucket0, output int bucket1);
    hkey_t avoid [$];
    for (int attempt = 0; attempt < 100; attempt++) begin
      key = quiet_subnet_key(1, avoid);
      bucket0 = int'(bucket_hash(0, key));
      bucket1 = int'(bucket_hash(1, key));
      if (!cpu_bucket[0][bucket0] && !cpu_bucket[1][bucket1]) break;
    end
    cpu_bucket[0][bucket0] = 1;
    cpu_bucket[1][bucket1] = 1;
  endtask

  // Keys just inside and just outside each programmed subnet
  task automatic subnet_probes();
    hkey_t key;
    logic [127:0] address;
    int length;
    for (int index = 0; index < 6; index++) begin
      for (int probe = 0; probe < 3; probe++) begin
        address = address_in_subnet(bench_subnet[index]);
        length = int'(bench_subnet[index].length);
        if (!bench_subnet[index].ipv6) begin
          if (length > 32) length = 32;
          if (probe == 1 && length > 0) address[32 - length] = ~address[32 - length];
          if (probe == 2 && length < 32) address[31 - length] = ~address[31 - length];
        end else begin
          if (length > 64) length = 64;
          if (probe == 1 && length > 0) address[128 - length] = ~address[128 - length];
          if (probe == 2) address[127 - length] = ~address[127 - length];
        end
        key = make_key(bench_subnet[index].vrf, bench_subnet[index].ipv6, address);
        if (key_allowed(key)) begin
          claim_key(key);
          queue_lookup(index, key, 0, 0);
        end
      end
    end
    queue_lookup(6, make_key(12'h046, 1'b0, 128'h0a46_0012), 0, 0);
    wait_cycles(40);
  endtask

  // No idle slots while every lane looks up each cycle, so the first command stays busy
  task automatic busy_command_test();
    ref_op_t command;
    logic [31:0] data;
    logic [31:0] first;
    int id;
    bit done;
    int bucket;
    bucket = fresh_bucket(0);
    set_command_data(128'h00_1234_5678_9abc_def0_1357_9bdf_2468);
    mix_hit = 0;
    mix_learning = 0;
    mix_new = 0;
    set_sources(SOURCE_MIX, 1000);
    wait_cycles(20);
    command = '{op: OP_WRITE, way: 0, bucket: bucket, word: 1, half: 0, key: '0, nh: '0,
                value: 128'h00_1234_5678_9abc_def0_1357_9bdf_2468, subnet: '0};
    id = model.issue(command);
    first = command_word(OP_WRITE, 0, bucket, 1, 0, 0);
    write_register(REG_CMD, first);
    write_register(REG_CMD, command_word(OP_WRITE, 0, bucket, 2, 0, 0));
    check_register(REG_STATUS, 32'h3, 32'h3, "STATUS busy");
    check_register(REG_CMD, {1'b1, first[30:0]}, '1, "CMD while busy");
    set_sources(SOURCE_OFF, 0);
    wait_command_done(done);
    model.complete(id, cycle);
    irq_done_expected = 1;
    commands_done++;
    wait_cycles(20);
    table_read(0, 0, bucket, 1);
    table_read(5, 0, bucket, 2);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    longint fall;
    bring_up();
    setup_mix_subnets();
    write_register(REG_RETRY_TIMEOUT, 500);
    write_register(REG_IRQ_ENABLE, 32'h4);
    mix_hit = 650;
    mix_learning = 150;
    mix_new = 12;
    set_sources(SOURCE_MIX, PACKET_RATE);
    wait_cycles(1200 + $urandom_range(0, 50));

    note("core reset in mid-traffic, while an APB read waits on the core");
    fork
      apb_read(REG_ID, data, error);
      begin
        for (int i = 0; i < 400 && apb_penable !== 1'b1; i++) #(1.0);
        #(5.0);
        assert_core_reset();
      end
    join
    if (!(error === 1'b1 && data === '0) && !(error === 1'b0 && data === ID_VALUE)) begin
      fail($sformatf("APB read of ID cut by the core reset gave %08h with pslverr %0b", data, error));
    end
    note($sformatf("the read cut by the core reset ended %s", error ? "with pslverr" : "normally"));
    fall = cycle;
    apb_write(REG_RETRY_LIMIT, 9, error);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_ready[lane] !== 1'b0) fail($sformatf("lane %0d still ready 20 cycles into the core reset", lane));
      if (lane > 0 && lane_ready_fall[lane] - lane_ready_fall[lane - 1] != 1) begin
        fail($sformatf("lane %0d left service %0d cycles after lane %0d", lane,
                       lane_ready_fall[lane] - lane_ready_fall[lane - 1], lane - 1));
      end
    end
    if (rpl_ready !== 1'b0) fail("rpl_ready high in core reset");
    forget_core();
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_valid[lane] !== 1'b0) fail($sformatf("lane %0d result in core reset", lane));
      end
      if (sol_valid !== 1'b0 || rel_valid !== 1'b0) fail("solicitation or release in core reset");
    end
    apb_read(REG_ID, data, error);
    apb_read(REG_CNT_INSTALL, data, error);
    release_core_reset();
    note("APB access in the first cycle after rst_n rises");
    apb_read(REG_ID, data, error);
    if (error !== 1'b1) fail("APB access in the first cycle after rst_n rose ended without pslverr");
    wait_core_ready(800);
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_ready_rise[lane] - lane_ready_rise[lane - 1] != 1) begin
        fail($sformatf("lane %0d ready %0d cycles after lane %0d", lane,
                       lane_ready_rise[lane] - lane_ready_rise[lane - 1], lane - 1));
      end
    end
    if (lane_ready_rise[0] - rst_rise_cycle < READY_AFTER_RESET - 1 ||
        lane_ready_rise[0] - rst_rise_cycle > READY_AFTER_RESET + 1) begin
      fail($sformatf("lane 0 ready %0d cycles after rst_n rose, expected %0d", lane_ready_rise[0] - rst_rise_cycle,
                     READY_AFTER_RESET));
    end
    note("registers after the core reset");
    check_register(REG_ID, ID_VALUE, '1, "ID after core reset");
    check_register(REG_RETRY_TIMEOUT, 1024, '1, "RETRY_TIMEOUT after core reset");
    check_register(REG_RETRY_LIMIT, 3, '1, "RETRY_LIMIT after core reset");
    check_register(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after core reset");
    check_register(REG_CNT_INSTALL, 0, '1, "CNT_INSTALL after core reset");
    check_register(REG_CNT_GNQ, 0, '1, "CNT_GNQ after core reset");
    check_register(REG_STATUS, 32'h1, '1, "STATUS after core reset");
    wait_cycles(40);
    if (learning.flush_due) fail("no flush release after the core reset");
    note("learning again");
    setup_mix_subnets();
    wait_cycles(1200);
    set_sources(SOURCE_OFF, 0);
    settle(3000, "learning again");

    note("quiet core reset, then a PURGE before the first install");
    reset_then_purge();

    note("every counter away from zero, then a core reset");
    counters_through_reset();
    finish_run();
  endtask

  // The simulator starts every counter at zero, so only a core reset with every counter away from zero shows
  // that the reset clears each of them
  task automatic counters_through_reset();
    const logic [11:0] counter_address [8] = '{REG_CNT_INSTALL, REG_CNT_TABLE_FULL, REG_CNT_REPLY_DROP,
                                               REG_CNT_CAM_FULL, REG_CNT_RETRY_DROP, REG_CNT_GNQ,
                                               REG_CNT_ECC_SINGLE, REG_CNT_ECC_DOUBLE};
    const string counter_name [8] = '{"CNT_INSTALL", "CNT_TABLE_FULL", "CNT_REPLY_DROP", "CNT_CAM_FULL",
                                      "CNT_RETRY_DROP", "CNT_GNQ", "CNT_ECC_SINGLE", "CNT_ECC_DOUBLE"};
    hkey_t key;
    hkey_t key6;
    hkey_t keys [$];
    int low;
    int high;
    int bucket;
    logic [127:0] raw;
    logic [31:0] data;

    // fill the pairs of an IPv6 key
    ipv6_bucket_pair(key6, low, high);
    table_write(OP_WRITE, 0, low, 0, {8'b0, 60'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h61), 13'h61)});
    table_write(OP_WRITE, 1, high, 1, {8'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h62), 13'h62), 60'b0});
    queue_lookup(0, key6, 0, 0);
    wait_release(key6, 800);

    // look up over a single error
    bucket = fresh_bucket(0);
    key = key_in_bucket0(12'h031, 16'h0b05, bucket);
    claim_key(key);
    raw = secded_encode(host_word(make_key(VRF_FILLER, 1'b0, 128'h63), 13'h63, '0, '0)) ^ (128'b1 << 33);
    table_write(OP_WRITE_RAW, 0, bucket, 0, raw);
    queue_lookup(1, key, 0, 0);

    // look up a subnet key over a double error
    bucket = fresh_bucket(0);
    key = key_in_bucket0(12'h010, 16'h0a15, bucket);
    claim_key(key);
    raw = secded_encode(host_word(make_key(VRF_FILLER, 1'b0, 128'h64), 13'h64, '0, '0)) ^ (128'b1 << 9) ^
          (128'b1 << 90);
    table_write(OP_WRITE_RAW, 0, bucket, 2, raw);
    queue_lookup(2, key, 0, 0);

    // reply for no entry
    key = make_key(VRF_SPURIOUS, 1'b0, 128'h0000_0065);
    timed_replies.push_back('{key: key, vrf: VRF_SPURIOUS, ipv6: 1'b0, address: key_address(key), nh: 13'h0065,
                              not_before: cycle, keep_nh: 1});

    // drop a key at the retry limit
    write_register(REG_RETRY_TIMEOUT, 40);
    write_register(REG_RETRY_LIMIT, 1);
    key = new_subnet_key(0);
    ignore_key[key] = 1;
    queue_lookup(3, key, 0, 0);
    wait_release(key, 800);

    // overfill the CAM
    sol_ready_pct = 0;
    for (int i = 0; i < CAM_ENTRIES + 4; i++) begin
      keys.push_back(new_subnet_key(i % 3));
      queue_lookup(4 + i % 4, keys[i], 0, cycle + 2 + i);
    end
    wait_cycles(300);

    // read every counter
    for (int i = 0; i < 8; i++) begin
      read_register(counter_address[i], data);
      if (data == '0) fail($sformatf("%s still zero before the core reset", counter_name[i]));
    end

    // reset with the CAM full
    assert_core_reset();
    wait_cycles(20);
    forget_core();
    sol_ready_pct = 100;
    release_core_reset();
    wait_core_ready(800);
    for (int i = 0; i < 8; i++) begin
      check_register(counter_address[i], 0, '1, $sformatf("%s after the core reset", counter_name[i]));
    end
    check_register(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after the core reset");
    check_register(REG_ECC_LOCATION, 0, '1, "ECC_LOCATION after the core reset");
    setup_mix_subnets();
  endtask

  // A PURGE is no install, so the first install after a core reset must still find no previous macro to avoid.
  // The last install before the reset sets the macro that a stale previous install would avoid.
  task automatic reset_then_purge();
    hkey_t avoid [$];
    hkey_t key;
    hkey_t key6;
    int macro;
    int way;
    int word;
    int bucket [WAYS];
    int low;
    int high;
    logic [119:0] full;
    key = quiet_subnet_key(0, avoid);
    queue_lookup(2, key, 0, 0);
    wait_release(key, 800);
    macro = model.previous_macro;
    settle(400, "install before the quiet reset");
    if (macro < 0 || macro % BUCKET_WORDS == BUCKET_WORDS - 1) begin
      fail($sformatf("model: the install before the reset went to macro %0d", macro));
      return;
    end

    assert_core_reset();
    wait_cycles(20);
    forget_core();
    release_core_reset();
    wait_core_ready(800);
    setup_mix_subnets();

    // an IPv6 key with no free pair in either way
    ipv6_bucket_pair(key6, low, high);
    table_write(OP_WRITE, 0, low, 0, {8'b0, 60'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h51), 13'h51)});
    table_write(OP_WRITE, 1, high, 1, {8'b0, half_ipv4(make_key(VRF_FILLER, 1'b0, 128'h52), 13'h52), 60'b0});
    queue_lookup(0, key6, 0, 0);
    wait_release(key6, 800);
    settle(400, "PURGE after the reset");
    if (table_full_expected != 1) fail("model: the IPv6 key after the reset was not a table-full install");

    // the first install goes to the macro of the last install before the reset
    key = quiet_subnet_key(0, avoid);
    way = macro / BUCKET_WORDS;
    word = macro % BUCKET_WORDS;
    for (int w = 0; w < WAYS; w++) begin
      bucket[w] = int'(bucket_hash(w, key));
      cpu_bucket[w][bucket[w]] = 1;
    end
    for (int k = 0; k < BUCKET_WORDS; k++) begin
      full = {half_ipv4(make_key(VRF_FILLER, 1'b0, 128'(16'h5300 + 2 * k)), 13'h53),
              half_ipv4(make_key(VRF_FILLER, 1'b0, 128'(16'h5301 + 2 * k)), 13'h54)};
      if (k < word) table_write(OP_WRITE, way, bucket[way], k, {8'b0, full});
      if (k < word + way) table_write(OP_WRITE, 1 - way, bucket[1 - way], k, {8'b0, full});
    end
    queue_lookup(1, key, 0, 0);
    wait_release(key, 800);
    settle(400, "first install after the reset");
    if (model.previous_macro != macro) begin
      fail($sformatf("model: the first install after the reset went to macro %0d, not %0d", model.previous_macro,
                     macro));
    end
    table_read(0, way, bucket[way], word);
  endtask

  task automatic test_reset_apb();
    int bucket;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    logic [127:0] unused;
    bring_up();
    setup_mix_subnets();
    mix_hit = 650;
    mix_learning = 150;
    mix_new = 12;
    set_sources(SOURCE_MIX, PACKET_RATE);
    write_register(REG_RETRY_TIMEOUT, 777);
    write_register(REG_IRQ_ENABLE, 32'h4);
    table_write(OP_WRITE, 1, fresh_bucket(1), 3, {8'b0, host_word(make_key(VRF_FILLER, 1'b0, 128'h21), 13'h21, '0, '0)});
    wait_cycles(60);
    if (apb_irq !== 1'b1) fail("apb_irq low with command done enabled");

    note("APB reset while idle");
    #(2.9);
    presetn = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge pclk);
      if (i >= 4 && (apb_pready !== 1'b0 || apb_irq !== 1'b0)) fail("apb_pready or apb_irq high in APB reset");
    end
    #(1.3);
    presetn = 1'b1;
    apb_start_now = 1;
    check_register(REG_RETRY_TIMEOUT, 777, '1, "RETRY_TIMEOUT read in the first cycle after the APB reset");
    wait_cycles(80);
    if (apb_irq !== 1'b1) fail("apb_irq did not return after the APB reset");

    note("APB reset in the middle of an access");
    apb_abort_on_reset = 1;
    fork
      apb_read(REG_ID, data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(2.2);
        presetn = 1'b0;
      end
    join
    apb_abort_on_reset = 0;
    repeat (4) @(negedge pclk);
    #(0.7);
    presetn = 1'b1;
    write_register(REG_RETRY_LIMIT, 5);
    check_register(REG_RETRY_LIMIT, 5, '1, "RETRY_LIMIT after the APB reset");

    note("APB reset while a command runs");
    set_command_data({8'b0, host_word(make_key(VRF_FILLER, 1'b0, 128'h22), 13'h22, '0, '0)});
    bucket = fresh_bucket(1);
    begin
      ref_op_t command;
      int id;
      bit done;
      command = '{op: OP_WRITE, way: 1, bucket: bucket, word: 0, half: 0, key: '0, nh: '0,
                  value: {8'b0, host_word(make_key(VRF_FILLER, 1'b0, 128'h22), 13'h22, '0, '0)}, subnet: '0};
      id = model.issue(command);
      mirror_cmd = command_word(OP_WRITE, 1, bucket, 0, 0, 0);
      write_register(REG_CMD, mirror_cmd);
      presetn = 1'b0;
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      wait_command_done(done);
      model.complete(id, cycle);
    end
    table_read(4, 1, bucket, 0);
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);
    wait_cycles(600);
    finish_run();
  endtask

  task automatic test_glean_bus();
    hkey_t keys [$];
    hkey_t key;
    longint start;
    bring_up();
    setup_mix_subnets();
    mix_hit = 850;
    mix_learning = 0;
    mix_new = 0;

    note("only lanes 5, 6 and 7 gleaning");
    for (int lane = 0; lane < 5; lane++) begin
      lane_source[lane] = SOURCE_MIX;
      lane_rate[lane] = PACKET_RATE;
    end
    start = cycle + 4;
    for (int i = 0; i < 48; i++) begin
      key = new_subnet_key(i % 3);
      keys.push_back(key);
      queue_lookup(5 + i % 3, key, 0, start + 12 * i);
      queue_lookup(5 + i % 3, key, 0, start + 12 * i + 5);
    end
    wait_cycles(12 * 48);

    note("all lanes gleaning");
    start = cycle + 4;
    for (int i = 0; i < 48; i++) begin
      key = new_subnet_key(i % 3);
      keys.push_back(key);
      queue_lookup(i % LANES, key, 0, start + 12 * i);
    end
    wait_cycles(12 * 48);

    note("all lanes gleaning in the same cycle");
    for (int round = 0; round < 4; round++) begin
      start = cycle + 4;
      for (int lane = 0; lane < LANES; lane++) begin
        key = new_subnet_key(lane % 3);
        keys.push_back(key);
        queue_lookup(lane, key, 0, start);
      end
      key = new_subnet_key(0);
      keys.push_back(key);
      for (int lane = 0; lane < LANES; lane++) queue_lookup(lane, key, 0, start + 1);
      wait_cycles(150);
    end
    settle(2000, "glean bus");
    foreach (keys[i]) expect_once(keys[i], "glean bus");
    if (gnq_seen != 0) fail($sformatf("%0d GNQ results with the queues never full", gnq_seen));
    finish_run();
  endtask

  task automatic test_random();
    int steps;
    int choice;
    hkey_t key;
    int bucket;
    int word;
    logic [31:0] data;
    hkey_t cpu_hosts [$];
    bring_up();
    note("random subnets and options");
    program_subnet(0, 1'b0, 12'(12'h100 + $urandom_range(0, 15)), {96'b0, $urandom()}, $urandom_range(8, 20));
    program_subnet(1, 1'b1, 12'(12'h200 + $urandom_range(0, 15)), random128(), $urandom_range(16, 56));
    program_subnet(2, 1'b0, 12'(12'h300 + $urandom_range(0, 15)), {96'b0, $urandom()}, $urandom_range(0, 24));
    program_subnet(3, 1'b0, bench_subnet[0].vrf, {96'b0, $urandom()}, $urandom_range(12, 28));
    mix_subnets = '{0, 1, 2, 3};
    write_register(REG_RETRY_TIMEOUT, $urandom_range(150, 400));
    write_register(REG_RETRY_LIMIT, $urandom_range(1, 4));
    mix_hit = $urandom_range(500, 850);
    mix_learning = $urandom_range(30, 150);
    mix_new = $urandom_range(4, 12);
    mix_ipv6_pct = $urandom_range(10, 50);
    garbage_pct = $urandom_range(0, 50);
    sol_ready_pct = $urandom_range(40, 100);
    answer_delay_max = $urandom_range(0, 40);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = SOURCE_MIX;
      lane_rate[lane] = $urandom_range(600, 950);
    end
    note($sformatf("hits %0d, learning %0d, new %0d per 1000; IPv6 %0d%%, garbage %0d%%, sol_ready %0d%%",
                   mix_hit, mix_learning, mix_new, mix_ipv6_pct, garbage_pct, sol_ready_pct));
    steps = 0;
    while (steps < 24) begin
      choice = $urandom_range(0, 9);
      if (choice < 3) begin
        bucket = $urandom_range(0, BUCKETS - 1);
        if (claim4[0][bucket] == 0 && claim6[0][bucket] == 0) begin
          key = key_in_buckets(12'h050, 16'($urandom()), bucket, $urandom_range(0, BUCKETS - 1));
          word = $urandom_range(0, BUCKET_WORDS - 1);
          if (key != '1 && !used_key.exists(key)) begin
            used_key[key] = 1;
            table_write(OP_WRITE, 0, bucket, word, {8'b0, host_word(key, random_nh(), '0, '0)});
            cpu_hosts.push_back(key);
            hosts.push_back(key);
            table_read($urandom_range(0, LANES - 1), 0, bucket, word);
            if ($urandom_range(0, 2) == 0) table_delete(0, bucket, word, 0);
          end
        end
      end else if (choice < 5) begin
        check_register(REG_ID, ID_VALUE, '1, "ID");
        check_register(REG_RETRY_TIMEOUT, mirror_retry_timeout, '1, "RETRY_TIMEOUT");
      end else if (choice < 7) begin
        data = $urandom() & 32'h7;
        write_register(REG_IRQ_ENABLE, data);
        check_register(REG_IRQ_ENABLE, data, '1, "IRQ_ENABLE");
      end else begin
        wait_cycles($urandom_range(50, 250));
      end
      steps++;
    end
    wait_cycles(1500);
    for (int lane = 0; lane < LANES; lane++) lane_source[lane] = SOURCE_OFF;
    sol_ready_pct = 100;
    finish_run();
  endtask

  task automatic test_model();
    hkey_t key;
    hkey_t keys [$];
    longint start;
    bring_up();
    setup_mix_subnets();
    write_register(REG_RETRY_TIMEOUT, 30);

    note("reply while REQUEST, then the held request transfers");
    key = new_subnet_key(0);
    ignore_key[key] = 1;
    sol_ready_pct = 0;
    queue_lookup(0, key, 0, 0);
    while (!offer_cycle.exists(key)) @(posedge clk);
    schedule_timed(key, cycle);
    wait_release(key, 600);
    wait_cycles(20);
    sol_ready_pct = 100;
    wait_cycles(300);
    expect_once(key, "reply while REQUEST");

    note("transfer and reply close together");
    for (int offset = -2; offset <= 3; offset++) begin
      key = new_subnet_key(offset & 1);
      ignore_key[key] = 1;
      sol_ready_pct = 0;
      queue_lookup(3, key, 0, 0);
      while (!offer_cycle.exists(key)) @(posedge clk);
      schedule_timed(key, cycle + 4);
      sol_ready_force = cycle + 4 + offset;
      wait_release(key, 600);
      sol_ready_pct = 100;
      wait_cycles(200);
      expect_once(key, $sformatf("transfer %0d cycles after the reply", offset));
    end
    sol_ready_force = -1;

    note("two lanes gleaning one key");
    keys.delete();
    for (int i = 0; i < 3; i++) keys.push_back(new_subnet_key(i % 2));
    start = cycle + 4;
    queue_lookup(0, keys[0], 0, start);
    queue_lookup(7, keys[0], 0, start);
    queue_lookup(7, keys[1], 0, start + 10);
    queue_lookup(0, keys[1], 0, start + 11);
    queue_lookup(3, keys[2], 0, start + 20);
    queue_lookup(4, keys[2], 0, start + 28);
    settle(800, "two lanes gleaning");
    foreach (keys[i]) expect_once(keys[i], "two lanes gleaning");

    note("second glean after the first entry was dropped");
    write_register(REG_RETRY_TIMEOUT, 1);
    write_register(REG_RETRY_LIMIT, 1);
    key = new_subnet_key(0);
    ignore_key[key] = 1;
    queue_lookup(0, key, 0, 0);
    wait_release(key, 400);
    queue_lookup(7, key, 0, 0);
    settle(600, "glean after a drop");
    if (!learning.releases_total.exists(key) || learning.releases_total[key] != 2) begin
      fail($sformatf("glean after a drop: %0d releases", learning.releases_total.exists(key) ? learning.releases_total[key] : 0));
    end
    write_register(REG_RETRY_TIMEOUT, 1024);
    write_register(REG_RETRY_LIMIT, 3);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run control

  longint watchdog_cycles = 20000;

  initial begin
    model = new();
    learning = new();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = SOURCE_OFF;
      lane_rate[lane] = 0;
      lane_accumulator[lane] = 0;
      lane_held[lane] = 0;
      lane_request[lane] = '{vrf: '0, ipv6: 1'b0, address: '0, not_before: 0};
      lane_taken[lane] = 0;
      lane_results[lane] = 0;
      lane_ready_seen[lane] = 0;
      lane_ready_rise[lane] = 0;
      lane_ready_fall[lane] = 0;
      req_valid[lane] = 1'b0;
      req_vrf[lane] = '0;
      req_ipv6[lane] = 1'b0;
      req_key[lane] = '0;
      virus_address[lane] = '0;
      virus_count[lane] = 0;
      virus_phase[lane] = 0;
      keep_busy[lane] = 0;
      busy_on_misses[lane] = 0;
      busy_key[lane] = '0;
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        claim4[w][b] = 0;
        claim6[w][b] = 0;
        cpu_bucket[w][b] = 0;
      end
    end
    reset_mirror();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    self_check_model();
    case (test_name)
      "virus": watchdog_cycles = 32000;
      "cpu", "ecc": watchdog_cycles = 48000;
      "workload", "reset_apb", "glean_bus", "model": watchdog_cycles = 14000;
      default: watchdog_cycles = 24000;
    endcase
    bench_active = 1;
    fork
      run_test();
      begin
        wait_cycles(int'(watchdog_cycles));
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        ->stop_run;
      end
    join_none
    @(stop_run);
    bench_active = 0;
    report();
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "learn": test_learn();
      "limits": test_limits();
      "ecc": test_ecc();
      "cpu": test_cpu();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "glean_bus": test_glean_bus();
      "random": test_random();
      "model": test_model();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        ->stop_run;
      end
    endcase
  endtask

  task automatic report();
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += lane_results[lane];
    note($sformatf("%0d lookups: %0d hits, %0d misses, %0d gleans, %0d GNQ; %0d releases, %0d replies",
                   total, hit_results, miss_results, glean_results, gnq_seen, releases_seen, replies_sent));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches against the reference model", errors);
    end
    $finish;
  endtask

  // Check the model against the examples of the interface document
  function automatic void self_check_model();
    hkey_t key;
    key = make_key(12'h001, 1'b0, 128'h0a00_0001);
    if (secded_encode(120'h1) !== 128'h183) fail("model: encoding of data 1");
    if (secded_encode({1'b1, 119'b0}) !== 128'h80000000_00000000_00000000_0000007f) fail("model: encoding of bit 119");
    if (secded_encode(120'h123456789abcdef0123456789abcde) !== 128'h12345678_9abcdef0_12345678_9abcde1b) begin
      fail("model: encoding example");
    end
    if (half_ipv4(key, 13'h0123) !== 60'h800428000004246) fail("model: IPv4 half-word example");
    if (bucket_hash(0, key) !== 8'h09 || bucket_hash(1, key) !== 8'h53) fail("model: hash of 10.0.0.1");
    key = make_key(12'h005, 1'b0, 128'hc0a8_0164);
    if (bucket_hash(0, key) !== 8'h07 || bucket_hash(1, key) !== 8'hc8) fail("model: hash of 192.168.1.100");
    key = make_key(12'habc, 1'b1, 128'h20010db8_00000000_00000000_00000001);
    if (bucket_hash(0, key) !== 8'hf9 || bucket_hash(1, key) !== 8'h28) fail("model: hash of the IPv6 example");
  endfunction

endmodule

