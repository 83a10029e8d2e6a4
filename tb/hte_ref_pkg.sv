// Host table engine reference model

package hte_ref_pkg;

  localparam int BUCKET_WORDS = 3;
  localparam int WAYS = 2;
  localparam int BUCKETS = 256;
  localparam int HALVES = 2 * BUCKET_WORDS;
  localparam int PAIRS = BUCKET_WORDS / 2;
  localparam int SUBNETS = 16;
  localparam int LANES = 8;
  localparam int CAM_ENTRIES = 16;
  localparam int GLEAN_QUEUE_DEPTH = 4;

  // result kinds
  localparam logic [1:0] KIND_MISS = 2'd0;
  localparam logic [1:0] KIND_HIT = 2'd1;
  localparam logic [1:0] KIND_GLEAN = 2'd2;
  localparam logic [1:0] KIND_GNQ = 2'd3;

  // command codes
  localparam int OP_INSTALL4 = 1;
  localparam int OP_INSTALL6 = 2;
  localparam int OP_DELETE4 = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_WRITE_RAW = 5;
  localparam int OP_READ = 6;
  localparam int OP_SUBNET = 7;
  localparam int OP_PURGE = 8;

  // word status after decoding
  localparam int WORD_CLEAN = 0;
  localparam int WORD_SINGLE = 1;
  localparam int WORD_DOUBLE = 2;

  // key as {vrf[11:0], ipv6, address[127:0]}
  typedef logic [140:0] hkey_t;

  typedef struct packed {
    logic         valid;
    logic         ipv6;
    logic [11:0]  vrf;
    logic [127:0] prefix;
    logic [7:0]   length;
  } subnet_t;

  typedef struct {
    int           op;
    int           way;
    int           bucket;
    int           word;
    int           half;
    hkey_t        key;
    logic [12:0]  nh;
    logic [127:0] value;
    subnet_t      subnet;
  } ref_op_t;

  typedef struct {
    bit          hit;
    logic [12:0] nh;
    bit          subnet;
    bit          damaged;
    bit          single;
    bit          double;
  } ref_lookup_t;

  // Build a key, clearing the upper address bits of an IPv4 key
  function automatic hkey_t make_key(logic [11:0] vrf, logic ipv6, logic [127:0] address);
    if (!ipv6) begin
      address[127:32] = '0;
    end
    return {vrf, ipv6, address};
  endfunction

  function automatic logic [11:0] key_vrf(hkey_t key);
    return key[140:129];
  endfunction

  function automatic logic key_ipv6(hkey_t key);
    return key[128];
  endfunction

  function automatic logic [127:0] key_address(hkey_t key);
    return key[127:0];
  endfunction

  function automatic string key_text(hkey_t key);
    if (key_ipv6(key)) begin
      return $sformatf("v6 vrf %03h %032h", key_vrf(key), key_address(key));
    end
    return $sformatf("v4 vrf %03h %08h", key_vrf(key), key[31:0]);
  endfunction

  // Bucket hashes
  function automatic logic [7:0] bucket_hash(int way, hkey_t key);
    logic [143:0] x;
    logic [7:0] index;
    logic [7:0] chunk;
    logic [15:0] doubled;
    x = {3'b000, key};
    index = '0;
    for (int i = 0; i < 18; i++) begin
      chunk = x[8*i +: 8];
      if (way == 1) begin
        doubled = {chunk, chunk} << (i % 8);
        chunk = doubled[15:8];
      end
      index ^= chunk;
    end
    return index;
  endfunction

  // SEC-DED (128,120)
  function automatic int data_bit_position(int bit_index);
    int count;
    count = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int position_data_bit(int position);
    int count;
    count = 0;
    for (int p = 1; p < position; p++) begin
      if ((p & (p - 1)) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [6:0] check_bits(logic [119:0] data);
    logic [6:0] check;
    int position;
    check = '0;
    position = 1;
    for (int j = 0; j < 120; j++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < 7; i++) begin
        if (position[i]) begin
          check[i] ^= data[j];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [127:0] secded_encode(logic [119:0] data);
    logic [6:0] check;
    check = check_bits(data);
    return {data, ^{data, check}, check};
  endfunction

  // Decode a stored word into corrected data and a status
  function automatic int secded_decode(logic [127:0] stored, output logic [119:0] data);
    logic [6:0] syndrome;
    logic parity;
    int position;
    int bit_index;
    data = stored[127:8];
    syndrome = stored[6:0] ^ check_bits(data);
    parity = ^stored;
    if (parity == 1'b0 && syndrome == '0) begin
      return WORD_CLEAN;
    end
    if (parity == 1'b0) begin
      return WORD_DOUBLE;
    end
    position = int'(syndrome);
    if (position != 0 && (position & (position - 1)) != 0) begin
      bit_index = position_data_bit(position);
      data[bit_index] = ~data[bit_index];
    end
    return WORD_SINGLE;
  endfunction

  // Entry layout
  function automatic logic [59:0] half_ipv4(hkey_t key, logic [12:0] nh);
    return {1'b1, 1'b0, key_vrf(key), key[31:0], nh, 1'b0};
  endfunction

  function automatic logic [59:0] half_ipv6(hkey_t key, logic [12:0] nh, int q);
    logic [127:0] address;
    address = key_address(key);
    return {1'b1, 1'b1, key_vrf(key), address[32*q +: 32], nh, 1'b0};
  endfunction

  // Subnet match
  function automatic bit subnet_match(subnet_t entry, hkey_t key);
    int length;
    logic [127:0] mask;
    if (!entry.valid || entry.ipv6 != key_ipv6(key) || entry.vrf != key_vrf(key)) begin
      return 0;
    end
    length = int'(entry.length);
    if (!key_ipv6(key)) begin
      if (length > 32) begin
        length = 32;
      end
      mask = '0;
      for (int i = 0; i < length; i++) begin
        mask[31 - i] = 1'b1;
      end
      return ((key[31:0] ^ entry.prefix[31:0]) & mask[31:0]) == '0;
    end
    if (length > 64) begin
      length = 64;
    end
    mask = '0;
    for (int i = 0; i < length; i++) begin
      mask[127 - i] = 1'b1;
    end
    return ((key_address(key) ^ entry.prefix) & mask) == '0;
  endfunction

  // One copy of the table, the install unit's occupancy map and the subnet table
  class hte_ref_table;
    logic [127:0] stored [WAYS][BUCKETS][BUCKET_WORDS];
    logic [119:0] data [WAYS][BUCKETS][BUCKET_WORDS];
    int status [WAYS][BUCKETS][BUCKET_WORDS];
    bit occupied [WAYS][BUCKETS][HALVES];
    subnet_t subnet [SUBNETS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int way = 0; way < WAYS; way++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          for (int word = 0; word < BUCKET_WORDS; word++) begin
            stored[way][bucket][word] = '0;
            data[way][bucket][word] = '0;
            status[way][bucket][word] = WORD_CLEAN;
          end
          for (int h = 0; h < HALVES; h++) begin
            occupied[way][bucket][h] = 0;
          end
        end
      end
      for (int i = 0; i < SUBNETS; i++) begin
        subnet[i] = '0;
      end
    endfunction

    function void store(int way, int bucket, int word, logic [127:0] value);
      logic [119:0] corrected;
      stored[way][bucket][word] = value;
      status[way][bucket][word] = secded_decode(value, corrected);
      data[way][bucket][word] = corrected;
    endfunction

    function int free_halves(int way, int bucket);
      int count;
      count = 0;
      for (int h = 0; h < HALVES; h++) begin
        if (!occupied[way][bucket][h]) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit pair_free(int way, int bucket, int pair);
      for (int h = 4 * pair; h < 4 * pair + 4; h++) begin
        if (occupied[way][bucket][h]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Apply a command as every lane and the occupancy map do
    function void apply(ref_op_t op);
      logic [119:0] merged;
      logic [59:0] other;
      int w;
      int b;
      w = op.way;
      b = op.bucket;
      case (op.op)
        OP_INSTALL4, OP_DELETE4: begin
          merged = data[w][b][op.word];
          if (status[w][b][op.word] == WORD_DOUBLE) begin
            merged = {60'd1, 60'd1};
          end
          if (op.op == OP_INSTALL4) begin
            other = half_ipv4(op.key, op.nh);
          end else begin
            other = '0;
          end
          if (op.half == 1) begin
            merged[119:60] = other;
          end else begin
            merged[59:0] = other;
          end
          store(w, b, op.word, secded_encode(merged));
          occupied[w][b][2 * op.word + op.half] = (op.op == OP_INSTALL4);
        end
        OP_INSTALL6: begin
          store(w, b, op.word, secded_encode({half_ipv6(op.key, op.nh, 1), half_ipv6(op.key, op.nh, 0)}));
          store(w, b, op.word + 1, secded_encode({half_ipv6(op.key, op.nh, 3), half_ipv6(op.key, op.nh, 2)}));
          for (int h = 2 * op.word; h < 2 * op.word + 4; h++) begin
            occupied[w][b][h] = 1;
          end
        end
        OP_WRITE: begin
          store(w, b, op.word, secded_encode(op.value[119:0]));
          occupied[w][b][2 * op.word] = op.value[59];
          occupied[w][b][2 * op.word + 1] = op.value[119];
        end
        OP_WRITE_RAW: begin
          store(w, b, op.word, op.value);
          occupied[w][b][2 * op.word] = op.value[67];
          occupied[w][b][2 * op.word + 1] = op.value[127];
        end
        OP_SUBNET: begin
          subnet[op.bucket] = op.subnet;
        end
        default: begin
        end
      endcase
    endfunction
  endclass

  // Lookup decision over one bucket of each way, taken from either copy
  function automatic ref_lookup_t evaluate(hte_ref_table way0_table, hte_ref_table way1_table,
                                           hte_ref_table subnet_table, hkey_t key);
    ref_lookup_t result;
    hte_ref_table source;
    int bucket;
    logic [59:0] half;
    bit pair_hit;
    result = '{default: 0};
    for (int way = 0; way < WAYS && !result.hit; way++) begin
      source = (way == 0) ? way0_table : way1_table;
      bucket = int'(bucket_hash(way, key));
      if (!key_ipv6(key)) begin
        for (int h = 0; h < HALVES && !result.hit; h++) begin
          if (source.status[way][bucket][h / 2] != WORD_DOUBLE) begin
            half = source.data[way][bucket][h / 2][60 * (h % 2) +: 60];
            if (half[59] && !half[58] && half[57:46] == key_vrf(key) && half[45:14] == key[31:0]) begin
              result.hit = 1;
              result.nh = half[13:1];
            end
          end
        end
      end else begin
        for (int pair = 0; pair < PAIRS && !result.hit; pair++) begin
          pair_hit = 1;
          for (int q = 0; q < 4; q++) begin
            if (source.status[way][bucket][2 * pair + q / 2] == WORD_DOUBLE) begin
              pair_hit = 0;
            end else begin
              half = source.data[way][bucket][2 * pair + q / 2][60 * (q % 2) +: 60];
              if (!(half[59] && half[58] && half[57:46] == key_vrf(key) && half[45:14] == key[32*q +: 32])) begin
                pair_hit = 0;
              end
            end
          end
          if (pair_hit) begin
            result.hit = 1;
            result.nh = source.data[way][bucket][2 * pair][13:1];
          end
        end
      end
    end

    // damage and error flags over all words read
    for (int way = 0; way < WAYS; way++) begin
      source = (way == 0) ? way0_table : way1_table;
      bucket = int'(bucket_hash(way, key));
      for (int word = 0; word < BUCKET_WORDS; word++) begin
        case (source.status[way][bucket][word])
          WORD_DOUBLE: begin
            result.double = 1;
            result.damaged = 1;
          end
          WORD_SINGLE: begin
            result.single = 1;
          end
          default: begin
          end
        endcase
        if (source.status[way][bucket][word] != WORD_DOUBLE &&
            (source.data[way][bucket][word][0] || source.data[way][bucket][word][60])) begin
          result.damaged = 1;
        end
      end
    end

    for (int i = 0; i < SUBNETS; i++) begin
      if (subnet_match(subnet_table.subnet[i], key)) begin
        result.subnet = 1;
      end
    end
    return result;
  endfunction

  // Table with commands in flight: settled holds what every lookup must see,
  // pending adds every command issued and not yet known to be complete
  class hte_ref_model;
    hte_ref_table settled;
    hte_ref_table pending;
    ref_op_t ops [int];
    longint commit_cycle [int];
    int bucket_op [WAYS][BUCKETS];
    int subnet_op;
    int next_id;
    int previous_macro;

    function new();
      settled = new();
      pending = new();
      reset();
    endfunction

    function void reset();
      settled.clear();
      pending.clear();
      ops.delete();
      commit_cycle.delete();
      for (int way = 0; way < WAYS; way++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          bucket_op[way][bucket] = -1;
        end
      end
      subnet_op = -1;
      next_id = 0;
      previous_macro = -1;
    endfunction

    // A bucket may carry one command in flight at a time, so the order of
    // commands on it is known
    function bit bucket_busy(int way, int bucket);
      return bucket_op[way][bucket] >= 0;
    endfunction

    function bit key_busy(hkey_t key);
      return bucket_busy(0, int'(bucket_hash(0, key))) || bucket_busy(1, int'(bucket_hash(1, key)));
    endfunction

    function int issue(ref_op_t op);
      int id;
      id = next_id;
      next_id++;
      ops[id] = op;
      pending.apply(op);
      case (op.op)
        OP_INSTALL4, OP_DELETE4, OP_WRITE, OP_WRITE_RAW: begin
          bucket_op[op.way][op.bucket] = id;
        end
        OP_INSTALL6: begin
          bucket_op[op.way][op.bucket] = id;
        end
        OP_SUBNET: begin
          subnet_op = id;
        end
        default: begin
        end
      endcase
      return id;
    endfunction

    // Mark a command complete: lookups taken after this cycle see it
    function void complete(int id, longint cycle);
      if (ops.exists(id) && !commit_cycle.exists(id)) begin
        commit_cycle[id] = cycle;
      end
    endfunction

    // Fold completed commands into settled once no lookup before them can
    // still be outstanding
    function void retire(longint cycle, int latency);
      int ids [$];
      foreach (commit_cycle[id]) begin
        if (cycle > commit_cycle[id] + latency + 1) begin
          ids.push_back(id);
        end
      end
      foreach (ids[i]) begin
        settle(ids[i]);
      end
    endfunction

    function void settle(int id);
      ref_op_t op;
      op = ops[id];
      settled.apply(op);
      if (op.op == OP_SUBNET) begin
        if (subnet_op == id) begin
          subnet_op = -1;
        end
      end else if (op.op != OP_PURGE && op.op != OP_READ) begin
        if (bucket_op[op.way][op.bucket] == id) begin
          bucket_op[op.way][op.bucket] = -1;
        end
      end
      ops.delete(id);
      commit_cycle.delete(id);
    endfunction

    // Withdraw a command that never took place: rebuild its bucket from settled
    function void cancel(int id);
      ref_op_t op;
      if (!ops.exists(id)) begin
        return;
      end
      op = ops[id];
      if (op.op != OP_SUBNET && op.op != OP_PURGE && op.op != OP_READ) begin
        for (int word = 0; word < BUCKET_WORDS; word++) begin
          pending.store(op.way, op.bucket, word, settled.stored[op.way][op.bucket][word]);
        end
        for (int h = 0; h < HALVES; h++) begin
          pending.occupied[op.way][op.bucket][h] = settled.occupied[op.way][op.bucket][h];
        end
        if (bucket_op[op.way][op.bucket] == id) begin
          bucket_op[op.way][op.bucket] = -1;
        end
      end
      ops.delete(id);
      commit_cycle.delete(id);
    endfunction

    // Copies that a lookup taken at take_cycle may see for one region
    function void sources(int id, longint take_cycle, output bit old_allowed, output bit new_allowed);
      old_allowed = 1;
      new_allowed = 0;
      if (id < 0) begin
        return;
      end
      new_allowed = 1;
      if (commit_cycle.exists(id) && take_cycle > commit_cycle[id]) begin
        old_allowed = 0;
      end
    endfunction

    // Every decision that a lookup may legally give
    function void candidates(hkey_t key, longint take_cycle, ref ref_lookup_t list [$]);
      bit old0;
      bit new0;
      bit old1;
      bit new1;
      bit old_subnet;
      bit new_subnet;
      hte_ref_table choice0 [$];
      hte_ref_table choice1 [$];
      hte_ref_table choice_subnet [$];
      list.delete();
      sources(bucket_op[0][int'(bucket_hash(0, key))], take_cycle, old0, new0);
      sources(bucket_op[1][int'(bucket_hash(1, key))], take_cycle, old1, new1);
      sources(subnet_op, take_cycle, old_subnet, new_subnet);
      if (old0) choice0.push_back(settled);
      if (new0) choice0.push_back(pending);
      if (old1) choice1.push_back(settled);
      if (new1) choice1.push_back(pending);
      if (old_subnet) choice_subnet.push_back(settled);
      if (new_subnet) choice_subnet.push_back(pending);
      foreach (choice0[a]) begin
        foreach (choice1[b]) begin
          foreach (choice_subnet[c]) begin
            list.push_back(evaluate(choice0[a], choice1[b], choice_subnet[c], key));
          end
        end
      end
    endfunction

    function bit word_free(int way, int bucket, int word);
      return !pending.occupied[way][bucket][2 * word] && !pending.occupied[way][bucket][2 * word + 1];
    endfunction

    // Install slot choice on the occupancy map with every issued command
    function ref_op_t place(hkey_t key, logic [12:0] nh);
      ref_op_t op;
      int bucket [WAYS];
      int free [WAYS];
      int way;
      int word;
      bit found;
      op = '{op: OP_PURGE, way: 0, bucket: 0, word: 0, half: 0, key: key, nh: nh, value: '0, subnet: '0};
      for (int w = 0; w < WAYS; w++) begin
        bucket[w] = int'(bucket_hash(w, key));
        free[w] = pending.free_halves(w, bucket[w]);
      end
      found = 0;
      if (key_ipv6(key)) begin
        way = -1;
        for (int w = 0; w < WAYS; w++) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            if (pending.pair_free(w, bucket[w], pair) && (way < 0 || free[w] > free[way])) begin
              way = w;
            end
          end
        end
        if (way >= 0) begin
          for (int pair = PAIRS - 1; pair >= 0; pair--) begin
            if (pending.pair_free(way, bucket[way], pair)) begin
              word = 2 * pair;
            end
          end
          op.op = OP_INSTALL6;
          op.way = way;
          op.bucket = bucket[way];
          op.word = word;
          previous_macro = way * BUCKET_WORDS + word;
        end
        return op;
      end

      // a word holding exactly one entry first
      for (int w = 0; w < WAYS && !found; w++) begin
        for (int k = 0; k < BUCKET_WORDS && !found; k++) begin
          if (pending.occupied[w][bucket[w]][2 * k] != pending.occupied[w][bucket[w]][2 * k + 1]) begin
            found = 1;
            op.way = w;
            op.word = k;
            op.half = pending.occupied[w][bucket[w]][2 * k] ? 1 : 0;
          end
        end
      end
      if (!found) begin
        way = (free[1] > free[0]) ? 1 : 0;
        word = -1;
        for (int k = 0; k < BUCKET_WORDS && word < 0; k++) begin
          if (word_free(way, bucket[way], k) && way * BUCKET_WORDS + k != previous_macro) begin
            word = k;
          end
        end
        for (int k = 0; k < BUCKET_WORDS && word < 0; k++) begin
          if (word_free(way, bucket[way], k)) begin
            word = k;
          end
        end
        if (word >= 0) begin
          found = 1;
          op.way = way;
          op.word = word;
          op.half = 0;
        end
      end
      if (found) begin
        op.op = OP_INSTALL4;
        op.bucket = bucket[op.way];
        previous_macro = op.way * BUCKET_WORDS + op.word;
      end
      return op;
    endfunction
  endclass

  // reply classes, by what the CAM can do with the reply
  localparam int REPLY_CERTAIN = 0;    // the key's entry is in REQUEST or WAIT: it installs
  localparam int REPLY_RACY = 1;       // the entry may not exist yet, or may expire: either outcome
  localparam int REPLY_FOLLOW = 2;     // answers an offer after a racy reply: exactly one of the two drops
  localparam int REPLY_DUPLICATE = 3;  // the entry is already in INSTALL: dropped
  localparam int REPLY_SPURIOUS = 4;   // no entry: dropped

  // Learning at the ports: parked packets, CAM entries, solicitations, replies and releases
  class hte_ref_learning;
    int parked [hkey_t];                // glean results since the key's last release
    longint last_glean [hkey_t];
    bit gleaned [hkey_t];               // a glean result since the key's last forward release
    bit entry_open [hkey_t];            // a CAM entry may exist for the key
    bit offered [hkey_t];               // the entry has been offered on sol_*
    int transfers [hkey_t];
    longint last_transfer [hkey_t];
    bit replied [hkey_t];
    bit reply_certain [hkey_t];
    logic [12:0] reply_nh [hkey_t];
    int op_id [hkey_t];
    bit open_set [hkey_t];
    bit entry_set [hkey_t];
    int offers_total [hkey_t];
    int releases_total [hkey_t];
    int forwards_total [hkey_t];
    longint pressure_cycle;
    bit flush_due;
    int retry_timeout;
    int retry_limit;
    int reply_drop_min;
    int reply_drop_max;
    int drops_seen;
    int retry_drops_possible;
    int forwards_seen;
    int flushes_seen;

    function new();
      reset();
    endfunction

    function void reset();
      parked.delete();
      last_glean.delete();
      gleaned.delete();
      entry_open.delete();
      offered.delete();
      transfers.delete();
      last_transfer.delete();
      replied.delete();
      reply_certain.delete();
      reply_nh.delete();
      op_id.delete();
      open_set.delete();
      entry_set.delete();
      pressure_cycle = -1000000;
      flush_due = 1;
      retry_timeout = 1024;
      retry_limit = 3;
      reply_drop_min = 0;
      reply_drop_max = 0;
      drops_seen = 0;
      retry_drops_possible = 0;
      forwards_seen = 0;
    endfunction

    function int timeout_cycles();
      return (retry_timeout == 0) ? 1 : retry_timeout;
    endfunction

    function int limit_count();
      return (retry_limit == 0) ? 1 : retry_limit;
    endfunction

    // The key has packets parked or a solicitation outstanding: a release must still come
    function bit is_open(hkey_t key);
      return (parked.exists(key) && parked[key] > 0) || offered.exists(key);
    endfunction

    function void update_open(hkey_t key, longint cycle);
      if (is_open(key)) begin
        open_set[key] = 1;
      end else if (open_set.exists(key)) begin
        open_set.delete(key);
      end
      if (entry_open.exists(key) || (parked.exists(key) && parked[key] > 0)) begin
        entry_set[key] = 1;
      end else if (entry_set.exists(key)) begin
        entry_set.delete(key);
      end
      if (entry_set.size() > CAM_ENTRIES) begin
        pressure_cycle = cycle;
      end
    endfunction

    // More keys may have held CAM entries than there are entries, recently enough to explain a drop
    function bit pressure(longint cycle, longint window);
      return cycle - pressure_cycle <= window;
    endfunction

    function int pending_keys();
      return open_set.size();
    endfunction

    function void close_entry(hkey_t key, longint cycle);
      entry_open.delete(key);
      offered.delete(key);
      transfers.delete(key);
      last_transfer.delete(key);
      replied.delete(key);
      reply_certain.delete(key);
      reply_nh.delete(key);
      op_id.delete(key);
      update_open(key, cycle);
    endfunction

    function void glean(hkey_t key, longint cycle);
      parked[key] = parked.exists(key) ? parked[key] + 1 : 1;
      last_glean[key] = cycle;
      gleaned[key] = 1;
      entry_open[key] = 1;
      update_open(key, cycle);
    endfunction

    // A new request offered on sol_*
    function string offer(hkey_t key, longint cycle);
      string message;
      message = "";
      offers_total[key] = offers_total.exists(key) ? offers_total[key] + 1 : 1;
      if (!gleaned.exists(key)) begin
        message = "solicitation request for a key with no glean result since its forward release";
      end else if (reply_certain.exists(key)) begin
        message = "new solicitation request after a reply took the entry to INSTALL";
      end else if (transfers.exists(key) && transfers[key] > 0) begin
        // the retry may be offered in cycle t + RETRY_TIMEOUT + 3 at the earliest, where the transfer
        // edge recorded here ends cycle t
        if (cycle - last_transfer[key] < timeout_cycles() + 2) begin
          message = $sformatf("retry %0d cycles after the last transfer, RETRY_TIMEOUT is %0d",
                              cycle - last_transfer[key], timeout_cycles());
        end
        if (transfers[key] >= limit_count()) begin
          message = $sformatf("solicitation request number %0d, RETRY_LIMIT is %0d", transfers[key] + 1, limit_count());
        end
      end
      entry_open[key] = 1;
      offered[key] = 1;
      update_open(key, cycle);
      return message;
    endfunction

    function void transfer(hkey_t key, longint cycle);
      if (offered.exists(key)) begin
        transfers[key] = transfers.exists(key) ? transfers[key] + 1 : 1;
        last_transfer[key] = cycle;
      end
    endfunction

    function int classify_reply(hkey_t key, longint cycle);
      if (!entry_open.exists(key)) begin
        return REPLY_SPURIOUS;
      end
      if (replied.exists(key)) begin
        return reply_certain.exists(key) ? REPLY_DUPLICATE : REPLY_FOLLOW;
      end
      if (!offered.exists(key)) begin
        return REPLY_RACY;
      end
      if (transfers.exists(key) && transfers[key] >= limit_count() &&
          cycle + 4 >= last_transfer[key] + timeout_cycles()) begin
        return REPLY_RACY;
      end
      return REPLY_CERTAIN;
    endfunction

    function void reply(hkey_t key, logic [12:0] nh, int kind, int op);
      case (kind)
        REPLY_SPURIOUS, REPLY_DUPLICATE: begin
          reply_drop_min++;
          reply_drop_max++;
        end
        REPLY_FOLLOW: begin
          reply_drop_min++;
        end
        REPLY_RACY: begin
          reply_drop_max++;
          replied[key] = 1;
          reply_nh[key] = nh;
          op_id[key] = op;
        end
        default: begin
          replied[key] = 1;
          reply_certain[key] = 1;
          reply_nh[key] = nh;
          op_id[key] = op;
        end
      endcase
    endfunction

    // A release at the east pins; op returns the install command it completes, or one to withdraw
    function string released(bit flush, bit drop, hkey_t key, logic [12:0] nh, longint cycle,
                             longint pressure_window, output int op, output bit withdraw);
      string message;
      hkey_t keys [$];
      bit retry_drop;
      bit cam_drop;
      op = -1;
      withdraw = 0;
      message = "";
      if (flush) begin
        flushes_seen++;
        if (!flush_due) begin
          return "flush that is not the first release after a core reset";
        end
        flush_due = 0;
        foreach (parked[k]) begin
          keys.push_back(k);
        end
        parked.delete();
        foreach (keys[i]) begin
          update_open(keys[i], cycle);
        end
        return "";
      end
      if (flush_due) begin
        return "release before the flush that follows a core reset";
      end
      releases_total[key] = releases_total.exists(key) ? releases_total[key] + 1 : 1;
      parked.delete(key);
      if (!drop) begin
        forwards_seen++;
        forwards_total[key] = forwards_total.exists(key) ? forwards_total[key] + 1 : 1;
        if (!replied.exists(key)) begin
          message = "forward release for a key that had no reply";
        end else if (nh !== reply_nh[key]) begin
          message = $sformatf("forward release with next hop %04h, the first reply carried %04h", nh, reply_nh[key]);
        end else begin
          op = op_id[key];
        end
        // The entry was freed before the release reached the east pins, so a glean seen just before this
        // release can already have opened a new entry (a key that found no slot)
        if (!last_glean.exists(key) || cycle - last_glean[key] > 40) begin
          gleaned.delete(key);
        end
        close_entry(key, cycle);
        return message;
      end

      // a drop ends the entry at the retry limit, or is a glean that found the CAM full
      drops_seen++;
      retry_drop = offered.exists(key) && !reply_certain.exists(key) && transfers.exists(key) &&
                   transfers[key] >= limit_count() && cycle - last_transfer[key] >= timeout_cycles();
      cam_drop = pressure(cycle, pressure_window) && last_glean.exists(key) &&
                 cycle - last_glean[key] <= pressure_window;
      if (retry_drop) begin
        retry_drops_possible++;
      end
      if (!retry_drop && !cam_drop) begin
        message = $sformatf("drop release with no retry limit reached and at most %0d keys in the CAM",
                            entry_set.size());
      end
      if (retry_drop || !offered.exists(key)) begin
        if (replied.exists(key)) begin
          op = op_id[key];
          withdraw = 1;
          reply_drop_min++;
        end
        close_entry(key, cycle);
      end else begin
        update_open(key, cycle);
      end
      return message;
    endfunction
  endclass

endpackage
