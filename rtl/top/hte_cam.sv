// Pending-key CAM

module hte_cam
  import hte_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // registered reply and glean
  input  logic                                reply_valid,
  input  logic [HASH_IN_W-1:0]                reply_key,
  input  logic [NH_W-1:0]                     reply_nh,
  input  logic                                glean_valid,
  input  logic [HASH_IN_W-1:0]                glean_key,

  // retry settings
  input  logic [15:0]                         retry_timeout,
  input  logic [3:0]                          retry_limit,

  // solicitation
  input  logic [ENTRIES-1:0]                  ask,
  input  logic                                accept_valid,
  input  logic [INDEX_W-1:0]                  accept_entry,

  // install
  input  logic [ENTRIES-1:0]                  issue,
  input  logic                                done_valid,
  input  logic [INDEX_W-1:0]                  done_entry,

  // release or retry drop
  input  logic [ENTRIES-1:0]                  leave,

  // entry contents
  output logic [ENTRIES-1:0]                  request_ready,
  output logic [ENTRIES-1:0]                  install_ready,
  output logic [ENTRIES-1:0]                  release_ready,
  output logic [ENTRIES-1:0]                  drop_ready,
  output logic [ENTRIES-1:0][HASH_IN_W-1:0]   entry_key,
  output logic [ENTRIES-1:0][NH_W-1:0]        entry_nh,

  // events
  output logic                                glean_pending,
  output logic                                glean_may_drop,
  output logic                                glean_drop,
  output logic [HASH_IN_W-1:0]                glean_drop_key,
  output logic                                reply_drop,
  output logic [4:0]                          entries_in_use
);

  typedef enum logic [2:0] {
    ST_FREE = 3'd0,
    ST_REQUEST = 3'd1,
    ST_WAIT = 3'd2,
    ST_INSTALL = 3'd3,
    ST_ISSUED = 3'd4,
    ST_RELEASE = 3'd5
  } entry_state_t;

  entry_state_t [ENTRIES-1:0] state;
  logic [ENTRIES-1:0]         asked;
  logic [ENTRIES-1:0][3:0]    sent;
  logic [ENTRIES-1:0][15:0]   timer;

  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] in_request;
  logic [ENTRIES-1:0] in_wait;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] at_limit;

  // decode entry states
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      occupied[e] = state[e] != ST_FREE;
      in_request[e] = state[e] == ST_REQUEST;
      in_wait[e] = state[e] == ST_WAIT;
      expired[e] = in_wait[e] && timer[e] == 16'd0;
    end
  end

  assign free = ~occupied;

  // match stage registers
  logic                     match_reply_valid;
  logic [NH_W-1:0]          match_reply_nh;
  logic [ENTRIES-1:0]       match_reply_hit;
  logic                     match_reply_hit_previous;
  logic                     match_reply_equal_glean;
  logic                     match_glean_valid;
  logic [HASH_IN_W-1:0]     match_glean_key;
  logic [ENTRIES-1:0]       match_glean_hit;
  logic                     match_glean_hit_previous;
  logic [ENTRIES-1:0]       previous_target;

  // compare both keys with every entry
  logic [ENTRIES-1:0] reply_compare;
  logic [ENTRIES-1:0] glean_compare;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      reply_compare[e] = occupied[e] && entry_key[e] == reply_key;
      glean_compare[e] = occupied[e] && entry_key[e] == glean_key;
    end
  end

  // The glean in the action stage allocates its entry at the end of this cycle, after
  // the compare above has read the entries, so both keys are also compared with it.
  logic reply_equal_previous;
  logic glean_equal_previous;

  assign reply_equal_previous = match_glean_valid && reply_key == match_glean_key;
  assign glean_equal_previous = match_glean_valid && glean_key == match_glean_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_reply_valid <= 1'b0;
      match_glean_valid <= 1'b0;
    end else begin
      match_reply_valid <= reply_valid;
      match_glean_valid <= glean_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_reply_nh <= reply_nh;
    match_reply_hit <= reply_compare;
    match_reply_hit_previous <= reply_equal_previous;
    match_reply_equal_glean <= glean_valid && reply_key == glean_key;
    match_glean_hit <= glean_compare;
    match_glean_hit_previous <= glean_equal_previous;
  end

  // hold the glean key for the allocation
  logic glean_clk;

  hte_clock_gate u_glean_gate (
    .clk      (clk),
    .enable   (glean_valid),
    .scan_en  (scan_en),
    .gated_clk(glean_clk)
  );

  always_ff @(posedge glean_clk) begin
    match_glean_key <= glean_key;
  end

  // resolve the glean
  logic [ENTRIES-1:0] glean_hit;
  logic               glean_absorbed;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] allocate;

  assign glean_hit = (match_glean_hit | (match_glean_hit_previous ? previous_target : '0)) & occupied;
  assign glean_absorbed = |glean_hit;
  assign lowest_free = free & (~free + 1'b1);
  assign allocate = (match_glean_valid && !glean_absorbed) ? lowest_free : '0;
  assign glean_drop = match_glean_valid && !glean_absorbed && free == '0;
  assign glean_drop_key = match_glean_key;
  assign glean_pending = match_glean_valid;
  assign glean_may_drop = match_glean_valid && free == '0;

  always_ff @(posedge clk) begin
    previous_target <= glean_hit | allocate;
  end

  // resolve the reply
  logic [ENTRIES-1:0] reply_hit;
  logic [ENTRIES-1:0] install_existing;
  logic [ENTRIES-1:0] install_new;
  logic [ENTRIES-1:0] reply_install;

  assign reply_hit = match_reply_hit | (match_reply_hit_previous ? previous_target : '0);
  assign install_existing = match_reply_valid ? (reply_hit & (in_request | in_wait)) : '0;
  assign install_new = (match_reply_valid && match_reply_equal_glean) ? allocate : '0;
  assign reply_install = install_existing | install_new;
  assign reply_drop = match_reply_valid && reply_install == '0;

  // effective retry settings
  logic [15:0] timeout_start;
  logic [3:0]  limit;

  always_ff @(posedge clk) begin
    timeout_start <= (retry_timeout == 16'd0) ? 16'd0 : retry_timeout - 16'd1;
    limit <= (retry_limit == 4'd0) ? 4'd1 : retry_limit;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      at_limit[e] = sent[e] >= limit;
    end
  end

  // decode the single-entry events
  logic [ENTRIES-1:0] accept;
  logic [ENTRIES-1:0] done;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      accept[e] = accept_valid && accept_entry == INDEX_W'(e);
      done[e] = done_valid && done_entry == INDEX_W'(e);
    end
  end

  // next entry state
  entry_state_t [ENTRIES-1:0] state_next;
  logic [ENTRIES-1:0]         asked_next;
  logic [ENTRIES-1:0][3:0]    sent_next;
  logic [ENTRIES-1:0][15:0]   timer_next;
  logic [ENTRIES-1:0]         start_wait;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      start_wait[e] = in_request[e] && accept[e] && asked[e];
      state_next[e] = state[e];
      case (state[e])
        ST_FREE: begin
          if (install_new[e]) begin
            state_next[e] = ST_INSTALL;
          end else if (allocate[e]) begin
            state_next[e] = ST_REQUEST;
          end
        end
        ST_REQUEST: begin
          if (install_existing[e]) begin
            state_next[e] = ST_INSTALL;
          end else if (start_wait[e]) begin
            state_next[e] = ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (install_existing[e]) begin
            state_next[e] = ST_INSTALL;
          end else if (expired[e] && !at_limit[e]) begin
            state_next[e] = ST_REQUEST;
          end else if (expired[e] && leave[e]) begin
            state_next[e] = ST_FREE;
          end
        end
        ST_INSTALL: begin
          if (issue[e]) begin
            state_next[e] = ST_ISSUED;
          end
        end
        ST_ISSUED: begin
          if (done[e]) begin
            state_next[e] = ST_RELEASE;
          end
        end
        ST_RELEASE: begin
          if (leave[e]) begin
            state_next[e] = ST_FREE;
          end
        end
        default: begin
          state_next[e] = ST_FREE;
        end
      endcase
    end
  end

  // A new request clears the offer flag, and the retry count starts with the entry.
  // The timer and count need no reply priority, because a reply takes the entry out
  // of WAIT for good.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      asked_next[e] = asked[e] || ask[e];
      if (allocate[e] || (expired[e] && !at_limit[e])) begin
        asked_next[e] = 1'b0;
      end
      sent_next[e] = sent[e];
      if (allocate[e]) begin
        sent_next[e] = 4'd0;
      end else if (start_wait[e]) begin
        sent_next[e] = sent[e] + 4'd1;
      end
      timer_next[e] = timer[e];
      if (start_wait[e]) begin
        timer_next[e] = timeout_start;
      end else if (in_wait[e] && !expired[e]) begin
        timer_next[e] = timer[e] - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= ST_FREE;
      end
      asked <= '0;
      sent <= '0;
    end else begin
      state <= state_next;
      asked <= asked_next;
      sent <= sent_next;
    end
  end

  always_ff @(posedge clk) begin
    timer <= timer_next;
  end

  // write key and next hop through per-entry clock gates
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 key_clk;
    logic                 nh_clk;
    logic [HASH_IN_W-1:0] key;
    logic [NH_W-1:0]      nh;

    hte_clock_gate u_key_gate (
      .clk      (clk),
      .enable   (allocate[e]),
      .scan_en  (scan_en),
      .gated_clk(key_clk)
    );

    hte_clock_gate u_nh_gate (
      .clk      (clk),
      .enable   (reply_install[e]),
      .scan_en  (scan_en),
      .gated_clk(nh_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= match_glean_key;
    end

    always_ff @(posedge nh_clk) begin
      nh <= match_reply_nh;
    end

    assign entry_key[e] = key;
    assign entry_nh[e] = nh;
  end

  // offer state to the other units
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      request_ready[e] = in_request[e] && !asked[e];
      install_ready[e] = state[e] == ST_INSTALL;
      release_ready[e] = state[e] == ST_RELEASE;
      drop_ready[e] = expired[e] && at_limit[e] && !(match_reply_valid && match_reply_hit[e]);
    end
  end

  // count entries in use
  logic [4:0] occupied_count;

  always_comb begin
    occupied_count = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      occupied_count = occupied_count + 5'(occupied[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_in_use <= 5'd0;
    end else begin
      entries_in_use <= occupied_count;
    end
  end

  // check that no key is held twice
  for (genvar i = 0; i < ENTRIES; i++) begin : g_unique
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      unique_key: assert property (@(posedge clk) disable iff (!rst_n)
        !(occupied[i] && occupied[j] && entry_key[i] == entry_key[j]));
    end
  end

  // check that a done entry has an install in flight
  done_issued: assert property (@(posedge clk) disable iff (!rst_n)
    done_valid |-> state[done_entry] == ST_ISSUED);

endmodule
