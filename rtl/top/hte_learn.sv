// Neighbour learning

module hte_learn
  import hte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  // replies
  input  logic                  rpl_valid,
  input  logic [VRF_W-1:0]      rpl_vrf,
  input  logic                  rpl_ipv6,
  input  logic [KEY_W-1:0]      rpl_key,
  input  logic [NH_W-1:0]       rpl_nh,
  output logic                  rpl_ready,

  // solicitation requests
  output logic                  sol_valid,
  output logic [VRF_W-1:0]      sol_vrf,
  output logic                  sol_ipv6,
  output logic [KEY_W-1:0]      sol_key,
  input  logic                  sol_ready,

  // gleans
  input  logic                  gv_valid,
  input  logic [VRF_W-1:0]      gv_vrf,
  input  logic                  gv_ipv6,
  input  logic [KEY_W-1:0]      gv_key,

  // install stream
  output logic                  ic_valid,
  output logic [3:0]            ic_op,
  output logic                  ic_way,
  output logic [BUCKET_W-1:0]   ic_bucket,
  output logic [WORD_SEL_W-1:0] ic_word,
  output logic                  ic_half,
  output logic [VRF_W-1:0]      ic_vrf,
  output logic                  ic_ipv6,
  output logic [KEY_W-1:0]      ic_key,
  output logic [NH_W-1:0]       ic_nh,
  output logic [3:0]            ic_entry,
  input  logic                  ic_ready,
  input  logic                  dn_valid,
  input  logic [3:0]            dn_entry,

  // forward and flush releases
  output logic                  fr_valid,
  output logic                  fr_flush,
  output logic [VRF_W-1:0]      fr_vrf,
  output logic                  fr_ipv6,
  output logic [KEY_W-1:0]      fr_key,
  output logic [NH_W-1:0]       fr_nh,
  input  logic                  fr_ready,

  // drop releases
  output logic                  dr_valid,
  output logic [VRF_W-1:0]      dr_vrf,
  output logic                  dr_ipv6,
  output logic [KEY_W-1:0]      dr_key,
  input  logic                  dr_ready,
  output logic [4:0]            drop_free,

  // CPU occupancy updates
  input  logic                  cu_valid,
  input  logic                  cu_way,
  input  logic [BUCKET_W-1:0]   cu_bucket,
  input  logic [WORD_SEL_W-1:0] cu_word,
  input  logic [1:0]            cu_mask,
  input  logic [1:0]            cu_bits,

  // registers and status
  input  logic [15:0]           retry_timeout,
  input  logic [3:0]            retry_limit,
  output logic                  cnt_install,
  output logic                  cnt_table_full,
  output logic                  cnt_reply_drop,
  output logic                  cnt_cam_full,
  output logic                  cnt_retry_drop,
  output logic [4:0]            entries_in_use
);

  localparam int ENTRIES = 16;

  // reply input register
  logic                 reply_valid;
  logic [VRF_W-1:0]     reply_vrf;
  logic                 reply_ipv6;
  logic [KEY_W-1:0]     reply_address;
  logic [NH_W-1:0]      reply_nh;
  logic [HASH_IN_W-1:0] reply_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_ready <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      rpl_ready <= core_ready;
      reply_valid <= rpl_valid && rpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    reply_vrf <= rpl_vrf;
    reply_ipv6 <= rpl_ipv6;
    reply_address <= rpl_key;
    reply_nh <= rpl_nh;
  end

  // clear the unused address bits of an IPv4 reply
  assign reply_key = {reply_vrf, reply_ipv6, reply_address[KEY_W-1:32] & {(KEY_W - 32){reply_ipv6}}, reply_address[31:0]};

  // pending-key CAM
  logic [ENTRIES-1:0]                request_ready;
  logic [ENTRIES-1:0]                install_ready;
  logic [ENTRIES-1:0]                release_ready;
  logic [ENTRIES-1:0]                drop_ready;
  logic [ENTRIES-1:0][HASH_IN_W-1:0] entry_key;
  logic [ENTRIES-1:0][NH_W-1:0]      entry_nh;
  logic [ENTRIES-1:0]                ask;
  logic                              accept_valid;
  logic [3:0]                        accept_entry;
  logic [ENTRIES-1:0]                issue;
  logic [ENTRIES-1:0]                leave;
  logic                              glean_pending;
  logic                              glean_may_drop;
  logic                              glean_drop;
  logic [HASH_IN_W-1:0]              glean_drop_key;
  logic                              reply_drop;

  hte_cam #(
    .ENTRIES(ENTRIES)
  ) u_cam (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reply_valid   (reply_valid),
    .reply_key     (reply_key),
    .reply_nh      (reply_nh),
    .glean_valid   (gv_valid),
    .glean_key     ({gv_vrf, gv_ipv6, gv_key}),
    .retry_timeout (retry_timeout),
    .retry_limit   (retry_limit),
    .ask           (ask),
    .accept_valid  (accept_valid),
    .accept_entry  (accept_entry),
    .issue         (issue),
    .done_valid    (dn_valid),
    .done_entry    (dn_entry),
    .leave         (leave),
    .request_ready (request_ready),
    .install_ready (install_ready),
    .release_ready (release_ready),
    .drop_ready    (drop_ready),
    .entry_key     (entry_key),
    .entry_nh      (entry_nh),
    .glean_pending (glean_pending),
    .glean_may_drop(glean_may_drop),
    .glean_drop    (glean_drop),
    .glean_drop_key(glean_drop_key),
    .reply_drop    (reply_drop),
    .entries_in_use(entries_in_use)
  );

  // solicitation output
  hte_solicit #(
    .ENTRIES(ENTRIES)
  ) u_solicit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .request_ready(request_ready),
    .entry_key    (entry_key),
    .ask          (ask),
    .accept_valid (accept_valid),
    .accept_entry (accept_entry),
    .sol_valid    (sol_valid),
    .sol_vrf      (sol_vrf),
    .sol_ipv6     (sol_ipv6),
    .sol_key      (sol_key),
    .sol_ready    (sol_ready)
  );

  // A retry drop waits while the glean in the CAM may take the drop queue's one write port.
  logic                 drop_reserve;
  logic                 retry_drop;
  logic [HASH_IN_W-1:0] retry_drop_key;
  logic                 flush_sent;

  hte_release_pick #(
    .ENTRIES(ENTRIES)
  ) u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .release_ready (release_ready),
    .drop_ready    (drop_ready),
    .entry_key     (entry_key),
    .entry_nh      (entry_nh),
    .leave         (leave),
    .drop_reserve  (drop_reserve),
    .drop_port_busy(glean_may_drop),
    .retry_drop    (retry_drop),
    .retry_drop_key(retry_drop_key),
    .fr_valid      (fr_valid),
    .fr_flush      (fr_flush),
    .fr_vrf        (fr_vrf),
    .fr_ipv6       (fr_ipv6),
    .fr_key        (fr_key),
    .fr_nh         (fr_nh),
    .fr_ready      (fr_ready),
    .flush_sent    (flush_sent)
  );

  // drop releases
  hte_drop_queue u_drop_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush_sent    (flush_sent),
    .glean_drop    (glean_drop),
    .glean_drop_key(glean_drop_key),
    .gleans_pending({1'b0, gv_valid} + {1'b0, glean_pending}),
    .retry_drop    (retry_drop),
    .retry_drop_key(retry_drop_key),
    .drop_reserve  (drop_reserve),
    .dr_valid      (dr_valid),
    .dr_vrf        (dr_vrf),
    .dr_ipv6       (dr_ipv6),
    .dr_key        (dr_key),
    .dr_ready      (dr_ready),
    .drop_free     (drop_free)
  );

  // install unit and occupancy map
  logic [BUCKET_W-1:0] read_bucket0;
  logic [BUCKET_W-1:0] read_bucket1;
  logic [HALVES-1:0]   read_way0;
  logic [HALVES-1:0]   read_way1;
  logic                write_valid;
  logic [BUCKET_W-1:0] write_row;
  logic [2*HALVES-1:0] write_enable;
  logic [2*HALVES-1:0] write_value;
  logic                mark_valid;
  logic                mark_way;
  logic [BUCKET_W-1:0] mark_bucket;
  logic [HALVES-1:0]   mark_halves;
  logic                mark_taken;

  hte_install #(
    .ENTRIES(ENTRIES)
  ) u_install (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .install_ready (install_ready),
    .entry_key     (entry_key),
    .entry_nh      (entry_nh),
    .issue         (issue),
    .read_bucket0  (read_bucket0),
    .read_bucket1  (read_bucket1),
    .read_way0     (read_way0),
    .read_way1     (read_way1),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_enable  (write_enable),
    .write_value   (write_value),
    .mark_valid    (mark_valid),
    .mark_way      (mark_way),
    .mark_bucket   (mark_bucket),
    .mark_halves   (mark_halves),
    .mark_taken    (mark_taken),
    .ic_valid      (ic_valid),
    .ic_op         (ic_op),
    .ic_way        (ic_way),
    .ic_bucket     (ic_bucket),
    .ic_word       (ic_word),
    .ic_half       (ic_half),
    .ic_vrf        (ic_vrf),
    .ic_ipv6       (ic_ipv6),
    .ic_key        (ic_key),
    .ic_nh         (ic_nh),
    .ic_entry      (ic_entry),
    .ic_ready      (ic_ready),
    .cnt_install   (cnt_install),
    .cnt_table_full(cnt_table_full)
  );

  hte_occupancy u_occupancy (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cu_valid    (cu_valid),
    .cu_way      (cu_way),
    .cu_bucket   (cu_bucket),
    .cu_word     (cu_word),
    .cu_mask     (cu_mask),
    .cu_bits     (cu_bits),
    .mark_valid  (mark_valid),
    .mark_way    (mark_way),
    .mark_bucket (mark_bucket),
    .mark_halves (mark_halves),
    .mark_taken  (mark_taken),
    .read_bucket0(read_bucket0),
    .read_bucket1(read_bucket1),
    .read_way0   (read_way0),
    .read_way1   (read_way1),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_enable(write_enable),
    .write_value (write_value)
  );

  // count reply, CAM and retry drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_reply_drop <= 1'b0;
      cnt_cam_full <= 1'b0;
      cnt_retry_drop <= 1'b0;
    end else begin
      cnt_reply_drop <= reply_drop;
      cnt_cam_full <= glean_drop;
      cnt_retry_drop <= retry_drop;
    end
  end

  // check that the CAM stays empty until the lanes are ready
  ready_first: assert property (@(posedge clk) disable iff (!rst_n)
    entries_in_use != 5'd0 |-> core_ready);

endmodule
