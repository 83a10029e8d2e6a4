// Host table lane

module hte_lane
  import hte_pkg::*;
  import hte_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  input  logic [VRF_W-1:0]    req_vrf,
  input  logic                req_ipv6,
  input  logic [KEY_W-1:0]    req_key,
  output logic                req_ready,

  output logic                res_valid,
  output logic [1:0]          res_kind,
  output logic [NH_W-1:0]     res_nh,

  input  logic                wr_valid,
  input  logic [3:0]          wr_op,
  input  logic                wr_way,
  input  logic [BUCKET_W-1:0] wr_bucket,
  input  logic [2:0]          wr_word,
  input  logic                wr_half,
  input  logic [VRF_W-1:0]    wr_vrf,
  input  logic                wr_ipv6,
  input  logic [KEY_W-1:0]    wr_key,
  input  logic [NH_W-1:0]     wr_nh,
  output logic                wr_done,

  input  logic                gl_grant,
  output logic                gl_valid,
  output logic [1:0]          gl_kind,
  output logic [VRF_W-1:0]    gl_vrf,
  output logic                gl_ipv6,
  output logic [KEY_W-1:0]    gl_key,

  output logic                stat_gnq,
  output logic                stat_ecc_single,
  output logic                stat_ecc_double,
  output logic                stat_ready,

  input  logic                scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int MACRO_W = $clog2(MACROS);

  // request register
  logic                s0_valid;
  lookup_key_t         s0_request;
  lookup_key_t         s0_key;
  logic [BUCKET_W-1:0] s0_bucket [WAYS];

  // pipeline stages
  logic                s1_valid;
  logic                s1_merge;
  logic                s1_raw;
  logic [MACRO_W-1:0]  s1_macro;
  logic [BUCKET_W-1:0] s1_bucket [WAYS];
  lookup_key_t         s1_key;

  logic                s2_valid;
  logic                s2_merge;
  logic                s2_raw;
  logic [MACRO_W-1:0]  s2_macro;
  logic [BUCKET_W-1:0] s2_bucket [WAYS];
  lookup_key_t         s2_key;
  logic [15:0]         s2_subnet;
  logic [MACROS-1:0][WORD_W-1:0] s2_word;

  logic                s3_valid;
  logic                s3_merge;
  logic [MACRO_W-1:0]  s3_macro;
  logic [BUCKET_W-1:0] s3_bucket [WAYS];
  lookup_key_t         s3_key;
  logic                s3_subnet;
  logic [3:0][31:0]    s3_chunk;
  logic [MACROS-1:0][DATA_W-1:0] s3_data;
  logic [MACROS-1:0]   s3_single;
  logic [MACROS-1:0]   s3_double;

  logic                s4_valid;
  lookup_key_t         s4_key;
  logic                s4_subnet;
  logic                s4_hit;
  logic [NH_W-1:0]     s4_nh;
  logic                s4_damaged;

  logic                s5_valid;
  logic [1:0]          s5_kind;
  logic [NH_W-1:0]     s5_nh;

  // SRAM drive
  logic [MACROS-1:0]                 engine_enable;
  logic [MACROS-1:0]                 engine_write;
  logic [MACROS-1:0][BUCKET_W-1:0]   engine_address;
  logic [MACROS-1:0][WORD_W-1:0]     engine_data;
  logic [MACROS-1:0][WORD_W-1:0]     macro_read;

  // write path
  logic                wr_q_valid;
  command_t            wr_q;
  logic                wr_q_key_op;
  command_t            fifo_push_command;
  lookup_key_t         wr_q_lookup_key;
  logic                purge_valid;
  lookup_key_t         purge_key;
  logic                fifo_head_valid;
  command_t            fifo_head;
  logic                fifo_take;
  logic                fifo_retire;
  logic                fifo_match;
  logic                engine_merge_read;
  logic                engine_raw_read;
  logic [MACRO_W-1:0]  engine_macro;
  logic [BUCKET_W-1:0] engine_bucket;
  logic                subnet_write;
  command_t            engine_command;
  logic                table_write;
  logic                read_busy;
  logic                glean_read_busy;
  logic [WORD_W-1:0]   read_word;

  // lookup decision
  logic                ecc_scope_valid;
  logic [MACROS-1:0]   ecc_scope;
  logic [MACROS-1:0]   double_seen;
  logic                report_valid;
  logic                report_way;
  logic [BUCKET_W-1:0] report_bucket;
  logic [2:0]          report_word;
  logic                compare_hit;
  logic [NH_W-1:0]     compare_nh;
  logic                compare_damaged;
  logic                queued;
  logic                room;
  logic                suppressed;
  logic                push;
  logic [1:0]          decision;
  logic                gnq;

  // L0: register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    s0_request <= {req_vrf, req_ipv6, req_key};
  end

  // L1: ignore the upper key bits of IPv4, hash, drive the macros
  assign s0_key.vrf = s0_request.vrf;
  assign s0_key.ipv6 = s0_request.ipv6;
  assign s0_key.key = s0_request.ipv6 ? s0_request.key : {96'd0, s0_request.key[31:0]};

  assign s0_bucket[0] = hash_way0(s0_key);
  assign s0_bucket[1] = hash_way1(s0_key);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int WAY = m / BUCKET_WORDS;

    hte_sram u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(s0_valid || engine_enable[m]),
      .write(!s0_valid && engine_write[m]),
      .address(s0_valid ? s0_bucket[WAY] : engine_address[m]),
      .write_data(engine_data[m]),
      .read_data(macro_read[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_merge <= 1'b0;
      s1_raw <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_merge <= engine_merge_read;
      s1_raw <= engine_raw_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_key <= s0_key;
    s1_macro <= engine_macro;
    for (int w = 0; w < WAYS; w++) begin
      s1_bucket[w] <= s0_valid ? s0_bucket[w] : engine_bucket;
    end
  end

  // L2: register the read words, match the subnets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_merge <= 1'b0;
      s2_raw <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_merge <= s1_merge;
      s2_raw <= s1_raw;
    end
  end

  always_ff @(posedge clk) begin
    s2_key <= s1_key;
    s2_macro <= s1_macro;
    s2_bucket <= s1_bucket;
    s2_word <= macro_read;
  end

  hte_lane_subnet u_subnet (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(subnet_write),
    .write_index(engine_command.bucket[3:0]),
    .write_valid(engine_command.nh[12]),
    .write_ipv6(engine_command.ipv6),
    .write_vrf(engine_command.vrf),
    .write_prefix_upper(engine_command.key[127:64]),
    .write_prefix_lower(engine_command.key[31:0]),
    .write_length(engine_command.nh[7:0]),
    .key_vrf(s1_key.vrf),
    .key_ipv6(s1_key.ipv6),
    .key_upper(s1_key.key[127:64]),
    .key_lower(s1_key.key[31:0]),
    .match(s2_subnet)
  );

  // L3: correct every word
  for (genvar m = 0; m < MACROS; m++) begin : g_decode
    logic [DATA_W-1:0] data;
    logic              single_error;
    logic              double_error;

    hte_lane_secded u_decode (
      .stored(s2_word[m]),
      .data(data),
      .single_error(single_error),
      .double_error(double_error)
    );

    always_ff @(posedge clk) begin
      s3_data[m] <= data;
      s3_single[m] <= single_error;
      s3_double[m] <= double_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_merge <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_merge <= s2_merge;
    end
  end

  always_ff @(posedge clk) begin
    s3_key <= s2_key;
    s3_macro <= s2_macro;
    s3_bucket <= s2_bucket;
    s3_subnet <= |s2_subnet;
  end

  // select the chunk each half position compares against
  always_ff @(posedge clk) begin
    s3_chunk[0] <= s2_key.key[31:0];
    for (int q = 1; q < 4; q++) begin
      s3_chunk[q] <= s2_key.ipv6 ? s2_key.key[32*q +: 32] : s2_key.key[31:0];
    end
  end

  // L4: compare every slot
  hte_lane_compare u_compare (
    .key_vrf(s3_key.vrf),
    .key_ipv6(s3_key.ipv6),
    .key_chunk(s3_chunk),
    .words(s3_data),
    .uncorrectable(s3_double),
    .hit(compare_hit),
    .hit_nh(compare_nh),
    .damaged(compare_damaged)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_key <= s3_key;
    s4_subnet <= s3_subnet;
    s4_hit <= compare_hit;
    s4_nh <= compare_nh;
    s4_damaged <= compare_damaged;
  end

  // count errors in every word of a lookup, or in the one word of a merge read
  for (genvar m = 0; m < MACROS; m++) begin : g_scope
    assign ecc_scope[m] = s3_valid || (s3_merge && (s3_macro == MACRO_W'(m)));
  end

  assign ecc_scope_valid = s3_valid || s3_merge;
  assign double_seen = s3_double & ecc_scope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_ecc_single <= 1'b0;
      stat_ecc_double <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      stat_ecc_single <= ecc_scope_valid && (|(s3_single & ecc_scope));
      stat_ecc_double <= ecc_scope_valid && (|double_seen);
      report_valid <= ecc_scope_valid && (|double_seen);
    end
  end

  // report the lowest uncorrectable word
  always_ff @(posedge clk) begin
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (double_seen[m]) begin
        report_way <= 1'(m / BUCKET_WORDS);
        report_bucket <= s3_bucket[m / BUCKET_WORDS];
        report_word <= 3'(m % BUCKET_WORDS);
      end
    end
  end

  // pick the word of a raw read
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (s2_macro == MACRO_W'(m)) begin
        read_word = s2_word[m];
      end
    end
  end

  // L5: select the result and decide the glean
  assign suppressed = fifo_match;

  always_comb begin
    push = 1'b0;
    gnq = 1'b0;
    if (s4_hit) begin
      decision = RES_HIT;
    end else if (!s4_subnet) begin
      decision = RES_MISS;
    end else if (s4_damaged) begin
      decision = RES_GNQ;
      gnq = 1'b1;
    end else if (queued || suppressed) begin
      decision = RES_GLEAN;
    end else if (room) begin
      decision = RES_GLEAN;
      push = s4_valid;
    end else begin
      decision = RES_GNQ;
      gnq = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      stat_gnq <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      stat_gnq <= s4_valid && gnq;
    end
  end

  always_ff @(posedge clk) begin
    s5_kind <= decision;
    s5_nh <= s4_hit ? s4_nh : '0;
  end

  // L6: register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_kind <= s5_kind;
    res_nh <= s5_nh;
  end

  // register the write command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_q_valid <= 1'b0;
    end else begin
      wr_q_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_q <= {wr_op, wr_way, wr_bucket, wr_word, wr_half, wr_vrf, wr_ipv6, wr_key, wr_nh};
    end
  end

  // ignore the upper key bits of an IPv4 install or purge
  assign wr_q_key_op = (wr_q.op == OP_INSTALL4) || (wr_q.op == OP_INSTALL6) || (wr_q.op == OP_PURGE);

  always_comb begin
    fifo_push_command = wr_q;
    if (wr_q_key_op && !wr_q.ipv6) begin
      fifo_push_command.key = {96'd0, wr_q.key[31:0]};
    end
  end

  assign wr_q_lookup_key = {fifo_push_command.vrf, fifo_push_command.ipv6, fifo_push_command.key};

  // purge queued gleans of a key once its command is in the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_valid <= 1'b0;
    end else begin
      purge_valid <= wr_q_valid && wr_q_key_op;
    end
  end

  always_ff @(posedge clk) begin
    purge_key <= wr_q_lookup_key;
  end

  hte_lane_write_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(wr_q_valid),
    .push_command(fifo_push_command),
    .head_valid(fifo_head_valid),
    .head_command(fifo_head),
    .head_take(fifo_take),
    .retire(fifo_retire),
    .early_probe(s3_key),
    .probe_match(fifo_match)
  );

  assign read_busy = s1_raw || s2_raw || glean_read_busy;

  hte_lane_write_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(fifo_head_valid),
    .head_command(fifo_head),
    .head_take(fifo_take),
    .retire(fifo_retire),
    .lookup_slot(s0_valid),
    .macro_enable(engine_enable),
    .macro_write(engine_write),
    .macro_address(engine_address),
    .macro_data(engine_data),
    .issue_merge_read(engine_merge_read),
    .issue_raw_read(engine_raw_read),
    .issue_macro(engine_macro),
    .issue_bucket(engine_bucket),
    .read_busy(read_busy),
    .merge_valid(s3_merge),
    .merge_words(s3_data),
    .merge_uncorrectable(s3_double),
    .subnet_write(subnet_write),
    .command(engine_command),
    .table_write(table_write),
    .ready(req_ready),
    .done(wr_done)
  );

  // Copy the ready to the band
  // The request pins are on the north edge, where the top can reach them only from the port above, so
  // the band station takes its own copy from the south edge.
  assign stat_ready = req_ready;

  // glean queue and port
  hte_lane_glean_queue u_glean (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .early_probe(s3_key),
    .probe(s4_key),
    .probe_queued(queued),
    .room(room),
    .push(push),
    .purge(purge_valid),
    .purge_key(purge_key),
    .read_valid(s2_raw),
    .read_word(read_word),
    .read_busy(glean_read_busy),
    .report_valid(report_valid),
    .report_way(report_way),
    .report_bucket(report_bucket),
    .report_word(report_word),
    .table_write(table_write),
    .gl_grant(gl_grant),
    .gl_valid(gl_valid),
    .gl_kind(gl_kind),
    .gl_vrf(gl_vrf),
    .gl_ipv6(gl_ipv6),
    .gl_key(gl_key)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
