// Host table engine top

module hte
  import hte_pkg::*;
(
  // clock, reset and test
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  // lane 0
  input  logic              req0_valid,
  input  logic [11:0]       req0_vrf,
  input  logic              req0_ipv6,
  input  logic [127:0]      req0_key,
  output logic              req0_ready,
  output logic              res0_valid,
  output logic [1:0]        res0_kind,
  output logic [12:0]       res0_nh,

  // lane 1
  input  logic              req1_valid,
  input  logic [11:0]       req1_vrf,
  input  logic              req1_ipv6,
  input  logic [127:0]      req1_key,
  output logic              req1_ready,
  output logic              res1_valid,
  output logic [1:0]        res1_kind,
  output logic [12:0]       res1_nh,

  // lane 2
  input  logic              req2_valid,
  input  logic [11:0]       req2_vrf,
  input  logic              req2_ipv6,
  input  logic [127:0]      req2_key,
  output logic              req2_ready,
  output logic              res2_valid,
  output logic [1:0]        res2_kind,
  output logic [12:0]       res2_nh,

  // lane 3
  input  logic              req3_valid,
  input  logic [11:0]       req3_vrf,
  input  logic              req3_ipv6,
  input  logic [127:0]      req3_key,
  output logic              req3_ready,
  output logic              res3_valid,
  output logic [1:0]        res3_kind,
  output logic [12:0]       res3_nh,

  // lane 4
  input  logic              req4_valid,
  input  logic [11:0]       req4_vrf,
  input  logic              req4_ipv6,
  input  logic [127:0]      req4_key,
  output logic              req4_ready,
  output logic              res4_valid,
  output logic [1:0]        res4_kind,
  output logic [12:0]       res4_nh,

  // lane 5
  input  logic              req5_valid,
  input  logic [11:0]       req5_vrf,
  input  logic              req5_ipv6,
  input  logic [127:0]      req5_key,
  output logic              req5_ready,
  output logic              res5_valid,
  output logic [1:0]        res5_kind,
  output logic [12:0]       res5_nh,

  // lane 6
  input  logic              req6_valid,
  input  logic [11:0]       req6_vrf,
  input  logic              req6_ipv6,
  input  logic [127:0]      req6_key,
  output logic              req6_ready,
  output logic              res6_valid,
  output logic [1:0]        res6_kind,
  output logic [12:0]       res6_nh,

  // lane 7
  input  logic              req7_valid,
  input  logic [11:0]       req7_vrf,
  input  logic              req7_ipv6,
  input  logic [127:0]      req7_key,
  output logic              req7_ready,
  output logic              res7_valid,
  output logic [1:0]        res7_kind,
  output logic [12:0]       res7_nh,

  // replies
  input  logic              rpl_valid,
  input  logic [11:0]       rpl_vrf,
  input  logic              rpl_ipv6,
  input  logic [127:0]      rpl_key,
  input  logic [12:0]       rpl_nh,
  output logic              rpl_ready,

  // solicitation requests
  output logic              sol_valid,
  output logic [11:0]       sol_vrf,
  output logic              sol_ipv6,
  output logic [127:0]      sol_key,
  input  logic              sol_ready,

  // releases
  output logic              rel_valid,
  output logic              rel_flush,
  output logic              rel_drop,
  output logic [11:0]       rel_vrf,
  output logic              rel_ipv6,
  output logic [127:0]      rel_key,
  output logic [12:0]       rel_nh,

  // APB
  input  logic              pclk,
  input  logic              presetn,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq
);

  // lane pins and ports
  logic             req_valid [LANES];
  logic [VRF_W-1:0] req_vrf [LANES];
  logic             req_ipv6 [LANES];
  logic [KEY_W-1:0] req_key [LANES];
  logic [LANES-1:0] req_ready;
  logic             res_valid [LANES];
  logic [1:0]       res_kind [LANES];
  logic [NH_W-1:0]  res_nh [LANES];
  logic [LANES-1:0] wr_done;
  logic [LANES-1:0] gl_grant;
  logic             gl_valid [LANES];
  logic [1:0]       gl_kind [LANES];
  logic [VRF_W-1:0] gl_vrf [LANES];
  logic             gl_ipv6 [LANES];
  logic [KEY_W-1:0] gl_key [LANES];
  logic             stat_gnq [LANES];
  logic             stat_ecc_single [LANES];
  logic             stat_ecc_double [LANES];
  logic [LANES-1:0] stat_ready;

  // core reset and readiness
  logic             core_rst_n;
  logic             core_ready;
  logic             reset_chain [LANES+1];
  logic [LANES-1:0] station_rst_n;
  logic             ready_chain [LANES+1];

  // broadcast pipeline, west to east
  logic             cmd_lane [LANES+1];
  logic             cmd_release [LANES+1];
  logic [3:0]       cmd_op [LANES+1];
  logic             cmd_way [LANES+1];
  logic [7:0]       cmd_bucket [LANES+1];
  logic [2:0]       cmd_word [LANES+1];
  logic             cmd_half [LANES+1];
  logic [VRF_W-1:0] cmd_vrf [LANES+1];
  logic             cmd_ipv6 [LANES+1];
  logic [KEY_W-1:0] cmd_key [LANES+1];
  logic [NH_W-1:0]  cmd_nh [LANES+1];
  logic             cmd_flush [LANES+1];
  logic             cmd_drop [LANES+1];

  // grants, west to east; the last station's grant has no reader
  // verilator lint_off UNUSEDSIGNAL
  logic             grant_valid [LANES+1];
  logic [2:0]       grant_lane [LANES+1];
  // verilator lint_on UNUSEDSIGNAL

  // glean bus and event sums, east to west
  logic             slot [LANES+1];
  logic             glean_valid [LANES+1];
  logic [2:0]       glean_lane [LANES+1];
  logic [1:0]       glean_kind [LANES+1];
  logic [VRF_W-1:0] glean_vrf [LANES+1];
  logic             glean_ipv6 [LANES+1];
  logic [KEY_W-1:0] glean_key [LANES+1];
  logic [3:0]       gnq_sum [LANES+1];
  logic [3:0]       ecc_single_sum [LANES+1];
  logic [3:0]       ecc_double_sum [LANES+1];

  // acknowledges and glean bus west end
  logic [LANES-1:0] done_west;
  logic             gv_valid;
  logic             read_valid;
  logic             ecc_valid;
  logic [2:0]       word_lane;
  logic [VRF_W-1:0] word_vrf;
  logic             word_ipv6;
  logic [KEY_W-1:0] word_key;

  // APB crossing
  logic             apb_request;
  logic             apb_request_write;
  logic [11:0]      apb_request_addr;
  logic [31:0]      apb_request_wdata;
  logic             apb_ack;
  logic [31:0]      apb_rdata;
  logic             core_irq;

  // learning unit
  logic             ic_valid;
  logic [3:0]       ic_op;
  logic             ic_way;
  logic [7:0]       ic_bucket;
  logic [2:0]       ic_word;
  logic             ic_half;
  logic [VRF_W-1:0] ic_vrf;
  logic             ic_ipv6;
  logic [KEY_W-1:0] ic_key;
  logic [NH_W-1:0]  ic_nh;
  logic [3:0]       ic_entry;
  logic             ic_ready;
  logic             dn_valid;
  logic [3:0]       dn_entry;
  logic             fr_valid;
  logic             fr_flush;
  logic [VRF_W-1:0] fr_vrf;
  logic             fr_ipv6;
  logic [KEY_W-1:0] fr_key;
  logic [NH_W-1:0]  fr_nh;
  logic             fr_ready;
  logic             dr_valid;
  logic [VRF_W-1:0] dr_vrf;
  logic             dr_ipv6;
  logic [KEY_W-1:0] dr_key;
  logic             dr_ready;
  logic [4:0]       drop_free;
  logic             cu_valid;
  logic             cu_way;
  logic [7:0]       cu_bucket;
  logic [2:0]       cu_word;
  logic [1:0]       cu_mask;
  logic [1:0]       cu_bits;
  logic [15:0]      retry_timeout;
  logic [3:0]       retry_limit;
  logic             cnt_install;
  logic             cnt_table_full;
  logic             cnt_reply_drop;
  logic             cnt_cam_full;
  logic             cnt_retry_drop;
  logic [4:0]       entries_in_use;

  // CPU command
  logic             cpu_pending;
  logic [3:0]       cpu_op;
  logic             cpu_way;
  logic [7:0]       cpu_bucket;
  logic [2:0]       cpu_word;
  logic             cpu_half;
  logic [VRF_W-1:0] cpu_vrf;
  logic             cpu_ipv6;
  logic [KEY_W-1:0] cpu_key;
  logic [NH_W-1:0]  cpu_nh;
  logic             cpu_sent;
  logic             cpu_retired;

  // gather the lane pins
  assign req_valid[0] = req0_valid;
  assign req_vrf[0] = req0_vrf;
  assign req_ipv6[0] = req0_ipv6;
  assign req_key[0] = req0_key;
  assign req0_ready = req_ready[0];
  assign res0_valid = res_valid[0];
  assign res0_kind = res_kind[0];
  assign res0_nh = res_nh[0];

  assign req_valid[1] = req1_valid;
  assign req_vrf[1] = req1_vrf;
  assign req_ipv6[1] = req1_ipv6;
  assign req_key[1] = req1_key;
  assign req1_ready = req_ready[1];
  assign res1_valid = res_valid[1];
  assign res1_kind = res_kind[1];
  assign res1_nh = res_nh[1];

  assign req_valid[2] = req2_valid;
  assign req_vrf[2] = req2_vrf;
  assign req_ipv6[2] = req2_ipv6;
  assign req_key[2] = req2_key;
  assign req2_ready = req_ready[2];
  assign res2_valid = res_valid[2];
  assign res2_kind = res_kind[2];
  assign res2_nh = res_nh[2];

  assign req_valid[3] = req3_valid;
  assign req_vrf[3] = req3_vrf;
  assign req_ipv6[3] = req3_ipv6;
  assign req_key[3] = req3_key;
  assign req3_ready = req_ready[3];
  assign res3_valid = res_valid[3];
  assign res3_kind = res_kind[3];
  assign res3_nh = res_nh[3];

  assign req_valid[4] = req4_valid;
  assign req_vrf[4] = req4_vrf;
  assign req_ipv6[4] = req4_ipv6;
  assign req_key[4] = req4_key;
  assign req4_ready = req_ready[4];
  assign res4_valid = res_valid[4];
  assign res4_kind = res_kind[4];
  assign res4_nh = res_nh[4];

  assign req_valid[5] = req5_valid;
  assign req_vrf[5] = req5_vrf;
  assign req_ipv6[5] = req5_ipv6;
  assign req_key[5] = req5_key;
  assign req5_ready = req_ready[5];
  assign res5_valid = res_valid[5];
  assign res5_kind = res_kind[5];
  assign res5_nh = res_nh[5];

  assign req_valid[6] = req6_valid;
  assign req_vrf[6] = req6_vrf;
  assign req_ipv6[6] = req6_ipv6;
  assign req_key[6] = req6_key;
  assign req6_ready = req_ready[6];
  assign res6_valid = res_valid[6];
  assign res6_kind = res_kind[6];
  assign res6_nh = res_nh[6];

  assign req_valid[7] = req7_valid;
  assign req_vrf[7] = req7_vrf;
  assign req_ipv6[7] = req7_ipv6;
  assign req_key[7] = req7_key;
  assign req7_ready = req_ready[7];
  assign res7_valid = res_valid[7];
  assign res7_kind = res_kind[7];
  assign res7_nh = res_nh[7];

  // synchronize the core reset
  hte_reset u_reset (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .rst_n    (core_rst_n)
  );

  assign reset_chain[0] = core_rst_n;

  // The stations chain the lanes' ready back to the west end, so core_ready rises nine cycles
  // after the last lane has finished its clear.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_chain[0];
    end
  end

  // APB slave
  hte_apb u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .request      (apb_request),
    .request_write(apb_request_write),
    .request_addr (apb_request_addr),
    .request_wdata(apb_request_wdata),
    .core_ack     (apb_ack),
    .core_rdata   (apb_rdata),
    .core_ready   (core_ready),
    .core_irq     (core_irq)
  );

  // core registers
  hte_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_ready    (core_ready),
    .apb_request   (apb_request),
    .apb_write     (apb_request_write),
    .apb_addr      (apb_request_addr),
    .apb_wdata     (apb_request_wdata),
    .apb_ack       (apb_ack),
    .apb_rdata     (apb_rdata),
    .irq           (core_irq),
    .retry_timeout (retry_timeout),
    .retry_limit   (retry_limit),
    .entries_in_use(entries_in_use),
    .cnt_install   (cnt_install),
    .cnt_table_full(cnt_table_full),
    .cnt_reply_drop(cnt_reply_drop),
    .cnt_cam_full  (cnt_cam_full),
    .cnt_retry_drop(cnt_retry_drop),
    .gnq_sum       (gnq_sum[0]),
    .ecc_single_sum(ecc_single_sum[0]),
    .ecc_double_sum(ecc_double_sum[0]),
    .read_valid    (read_valid),
    .ecc_valid     (ecc_valid),
    .word_lane     (word_lane),
    .word_key      (word_key),
    .cpu_pending   (cpu_pending),
    .cpu_op        (cpu_op),
    .cpu_way       (cpu_way),
    .cpu_bucket    (cpu_bucket),
    .cpu_word      (cpu_word),
    .cpu_half      (cpu_half),
    .cpu_vrf       (cpu_vrf),
    .cpu_ipv6      (cpu_ipv6),
    .cpu_key       (cpu_key),
    .cpu_nh        (cpu_nh),
    .cpu_sent      (cpu_sent),
    .cpu_retired   (cpu_retired)
  );

  // neighbor learning
  hte_learn u_learn (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .rpl_valid     (rpl_valid),
    .rpl_vrf       (rpl_vrf),
    .rpl_ipv6      (rpl_ipv6),
    .rpl_key       (rpl_key),
    .rpl_nh        (rpl_nh),
    .rpl_ready     (rpl_ready),
    .sol_valid     (sol_valid),
    .sol_vrf       (sol_vrf),
    .sol_ipv6      (sol_ipv6),
    .sol_key       (sol_key),
    .sol_ready     (sol_ready),
    .gv_valid      (gv_valid),
    .gv_vrf        (word_vrf),
    .gv_ipv6       (word_ipv6),
    .gv_key        (word_key),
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
    .dn_valid      (dn_valid),
    .dn_entry      (dn_entry),
    .fr_valid      (fr_valid),
    .fr_flush      (fr_flush),
    .fr_vrf        (fr_vrf),
    .fr_ipv6       (fr_ipv6),
    .fr_key        (fr_key),
    .fr_nh         (fr_nh),
    .fr_ready      (fr_ready),
    .dr_valid      (dr_valid),
    .dr_vrf        (dr_vrf),
    .dr_ipv6       (dr_ipv6),
    .dr_key        (dr_key),
    .dr_ready      (dr_ready),
    .drop_free     (drop_free),
    .cu_valid      (cu_valid),
    .cu_way        (cu_way),
    .cu_bucket     (cu_bucket),
    .cu_word       (cu_word),
    .cu_mask       (cu_mask),
    .cu_bits       (cu_bits),
    .retry_timeout (retry_timeout),
    .retry_limit   (retry_limit),
    .cnt_install   (cnt_install),
    .cnt_table_full(cnt_table_full),
    .cnt_reply_drop(cnt_reply_drop),
    .cnt_cam_full  (cnt_cam_full),
    .cnt_retry_drop(cnt_retry_drop),
    .entries_in_use(entries_in_use)
  );

  // broadcast arbiter and write tracking
  hte_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .fr_valid   (fr_valid),
    .fr_flush   (fr_flush),
    .fr_vrf     (fr_vrf),
    .fr_ipv6    (fr_ipv6),
    .fr_key     (fr_key),
    .fr_nh      (fr_nh),
    .fr_ready   (fr_ready),
    .ic_valid   (ic_valid),
    .ic_op      (ic_op),
    .ic_way     (ic_way),
    .ic_bucket  (ic_bucket),
    .ic_word    (ic_word),
    .ic_half    (ic_half),
    .ic_vrf     (ic_vrf),
    .ic_ipv6    (ic_ipv6),
    .ic_key     (ic_key),
    .ic_nh      (ic_nh),
    .ic_entry   (ic_entry),
    .ic_ready   (ic_ready),
    .dr_valid   (dr_valid),
    .dr_vrf     (dr_vrf),
    .dr_ipv6    (dr_ipv6),
    .dr_key     (dr_key),
    .dr_ready   (dr_ready),
    .cpu_pending(cpu_pending),
    .cpu_op     (cpu_op),
    .cpu_way    (cpu_way),
    .cpu_bucket (cpu_bucket),
    .cpu_word   (cpu_word),
    .cpu_half   (cpu_half),
    .cpu_vrf    (cpu_vrf),
    .cpu_ipv6   (cpu_ipv6),
    .cpu_key    (cpu_key),
    .cpu_nh     (cpu_nh),
    .cpu_sent   (cpu_sent),
    .cpu_retired(cpu_retired),
    .cu_valid   (cu_valid),
    .cu_way     (cu_way),
    .cu_bucket  (cu_bucket),
    .cu_word    (cu_word),
    .cu_mask    (cu_mask),
    .cu_bits    (cu_bits),
    .done_west  (done_west),
    .dn_valid   (dn_valid),
    .dn_entry   (dn_entry),
    .cmd_lane   (cmd_lane[0]),
    .cmd_release(cmd_release[0]),
    .cmd_op     (cmd_op[0]),
    .cmd_way    (cmd_way[0]),
    .cmd_bucket (cmd_bucket[0]),
    .cmd_word   (cmd_word[0]),
    .cmd_half   (cmd_half[0]),
    .cmd_vrf    (cmd_vrf[0]),
    .cmd_ipv6   (cmd_ipv6[0]),
    .cmd_key    (cmd_key[0]),
    .cmd_nh     (cmd_nh[0]),
    .cmd_flush  (cmd_flush[0]),
    .cmd_drop   (cmd_drop[0])
  );

  // glean bus grant and west end
  hte_grant u_grant (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .drop_free     (drop_free),
    .grant_valid   (grant_valid[0]),
    .grant_lane    (grant_lane[0]),
    .slot_in       (slot[0]),
    .glean_valid_in(glean_valid[0]),
    .glean_lane_in (glean_lane[0]),
    .glean_kind_in (glean_kind[0]),
    .glean_vrf_in  (glean_vrf[0]),
    .glean_ipv6_in (glean_ipv6[0]),
    .glean_key_in  (glean_key[0]),
    .gv_valid      (gv_valid),
    .read_valid    (read_valid),
    .ecc_valid     (ecc_valid),
    .word_lane     (word_lane),
    .word_vrf      (word_vrf),
    .word_ipv6     (word_ipv6),
    .word_key      (word_key)
  );

  // acknowledge path
  hte_acks u_acks (
    .clk          (clk),
    .station_rst_n(station_rst_n),
    .wr_done      (wr_done),
    .done_west    (done_west)
  );

  // close the chains at the east end
  assign ready_chain[LANES] = 1'b1;
  assign slot[LANES] = 1'b0;
  assign glean_valid[LANES] = 1'b0;
  assign glean_lane[LANES] = '0;
  assign glean_kind[LANES] = '0;
  assign glean_vrf[LANES] = '0;
  assign glean_ipv6[LANES] = 1'b0;
  assign glean_key[LANES] = '0;
  assign gnq_sum[LANES] = '0;
  assign ecc_single_sum[LANES] = '0;
  assign ecc_double_sum[LANES] = '0;

  // one band station under each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_station
    assign station_rst_n[lane] = reset_chain[lane+1];

    hte_station #(
      .INDEX(lane)
    ) u_station (
      .clk               (clk),
      .scan_en           (scan_en),
      .reset_in_n        (reset_chain[lane]),
      .reset_out_n       (reset_chain[lane+1]),
      .cmd_lane_in       (cmd_lane[lane]),
      .cmd_release_in    (cmd_release[lane]),
      .cmd_op_in         (cmd_op[lane]),
      .cmd_way_in        (cmd_way[lane]),
      .cmd_bucket_in     (cmd_bucket[lane]),
      .cmd_word_in       (cmd_word[lane]),
      .cmd_half_in       (cmd_half[lane]),
      .cmd_vrf_in        (cmd_vrf[lane]),
      .cmd_ipv6_in       (cmd_ipv6[lane]),
      .cmd_key_in        (cmd_key[lane]),
      .cmd_nh_in         (cmd_nh[lane]),
      .cmd_flush_in      (cmd_flush[lane]),
      .cmd_drop_in       (cmd_drop[lane]),
      .cmd_lane_out      (cmd_lane[lane+1]),
      .cmd_release_out   (cmd_release[lane+1]),
      .cmd_op_out        (cmd_op[lane+1]),
      .cmd_way_out       (cmd_way[lane+1]),
      .cmd_bucket_out    (cmd_bucket[lane+1]),
      .cmd_word_out      (cmd_word[lane+1]),
      .cmd_half_out      (cmd_half[lane+1]),
      .cmd_vrf_out       (cmd_vrf[lane+1]),
      .cmd_ipv6_out      (cmd_ipv6[lane+1]),
      .cmd_key_out       (cmd_key[lane+1]),
      .cmd_nh_out        (cmd_nh[lane+1]),
      .cmd_flush_out     (cmd_flush[lane+1]),
      .cmd_drop_out      (cmd_drop[lane+1]),
      .grant_valid_in    (grant_valid[lane]),
      .grant_lane_in     (grant_lane[lane]),
      .grant_valid_out   (grant_valid[lane+1]),
      .grant_lane_out    (grant_lane[lane+1]),
      .gl_grant          (gl_grant[lane]),
      .gl_valid          (gl_valid[lane]),
      .gl_kind           (gl_kind[lane]),
      .gl_vrf            (gl_vrf[lane]),
      .gl_ipv6           (gl_ipv6[lane]),
      .gl_key            (gl_key[lane]),
      .slot_in           (slot[lane+1]),
      .glean_valid_in    (glean_valid[lane+1]),
      .glean_lane_in     (glean_lane[lane+1]),
      .glean_kind_in     (glean_kind[lane+1]),
      .glean_vrf_in      (glean_vrf[lane+1]),
      .glean_ipv6_in     (glean_ipv6[lane+1]),
      .glean_key_in      (glean_key[lane+1]),
      .slot_out          (slot[lane]),
      .glean_valid_out   (glean_valid[lane]),
      .glean_lane_out    (glean_lane[lane]),
      .glean_kind_out    (glean_kind[lane]),
      .glean_vrf_out     (glean_vrf[lane]),
      .glean_ipv6_out    (glean_ipv6[lane]),
      .glean_key_out     (glean_key[lane]),
      .req_ready         (stat_ready[lane]),
      .ready_in          (ready_chain[lane+1]),
      .ready_out         (ready_chain[lane]),
      .stat_gnq          (stat_gnq[lane]),
      .stat_ecc_single   (stat_ecc_single[lane]),
      .stat_ecc_double   (stat_ecc_double[lane]),
      .gnq_sum_in        (gnq_sum[lane+1]),
      .ecc_single_sum_in (ecc_single_sum[lane+1]),
      .ecc_double_sum_in (ecc_double_sum[lane+1]),
      .gnq_sum_out       (gnq_sum[lane]),
      .ecc_single_sum_out(ecc_single_sum[lane]),
      .ecc_double_sum_out(ecc_double_sum[lane])
    );
  end

  // east release register
  hte_release_out u_release_out (
    .clk       (clk),
    .rst_n     (reset_chain[LANES]),
    .scan_en   (scan_en),
    .release_in(cmd_release[LANES]),
    .flush_in  (cmd_flush[LANES]),
    .drop_in   (cmd_drop[LANES]),
    .vrf_in    (cmd_vrf[LANES]),
    .ipv6_in   (cmd_ipv6[LANES]),
    .key_in    (cmd_key[LANES]),
    .nh_in     (cmd_nh[LANES]),
    .rel_valid (rel_valid),
    .rel_flush (rel_flush),
    .rel_drop  (rel_drop),
    .rel_vrf   (rel_vrf),
    .rel_ipv6  (rel_ipv6),
    .rel_key   (rel_key),
    .rel_nh    (rel_nh)
  );

  // The top's own chains are stitched in layout, so the RTL leaves them open.
  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // lane 0
  hte_lane u_lane0 (
    .clk            (clk),
    .rst_n          (reset_chain[1]),
    .req_valid      (req_valid[0]),
    .req_vrf        (req_vrf[0]),
    .req_ipv6       (req_ipv6[0]),
    .req_key        (req_key[0]),
    .req_ready      (req_ready[0]),
    .res_valid      (res_valid[0]),
    .res_kind       (res_kind[0]),
    .res_nh         (res_nh[0]),
    .wr_valid       (cmd_lane[1]),
    .wr_op          (cmd_op[1]),
    .wr_way         (cmd_way[1]),
    .wr_bucket      (cmd_bucket[1]),
    .wr_word        (cmd_word[1]),
    .wr_half        (cmd_half[1]),
    .wr_vrf         (cmd_vrf[1]),
    .wr_ipv6        (cmd_ipv6[1]),
    .wr_key         (cmd_key[1]),
    .wr_nh          (cmd_nh[1]),
    .wr_done        (wr_done[0]),
    .gl_grant       (gl_grant[0]),
    .gl_valid       (gl_valid[0]),
    .gl_kind        (gl_kind[0]),
    .gl_vrf         (gl_vrf[0]),
    .gl_ipv6        (gl_ipv6[0]),
    .gl_key         (gl_key[0]),
    .stat_gnq       (stat_gnq[0]),
    .stat_ecc_single(stat_ecc_single[0]),
    .stat_ecc_double(stat_ecc_double[0]),
    .stat_ready     (stat_ready[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 1
  hte_lane u_lane1 (
    .clk            (clk),
    .rst_n          (reset_chain[2]),
    .req_valid      (req_valid[1]),
    .req_vrf        (req_vrf[1]),
    .req_ipv6       (req_ipv6[1]),
    .req_key        (req_key[1]),
    .req_ready      (req_ready[1]),
    .res_valid      (res_valid[1]),
    .res_kind       (res_kind[1]),
    .res_nh         (res_nh[1]),
    .wr_valid       (cmd_lane[2]),
    .wr_op          (cmd_op[2]),
    .wr_way         (cmd_way[2]),
    .wr_bucket      (cmd_bucket[2]),
    .wr_word        (cmd_word[2]),
    .wr_half        (cmd_half[2]),
    .wr_vrf         (cmd_vrf[2]),
    .wr_ipv6        (cmd_ipv6[2]),
    .wr_key         (cmd_key[2]),
    .wr_nh          (cmd_nh[2]),
    .wr_done        (wr_done[1]),
    .gl_grant       (gl_grant[1]),
    .gl_valid       (gl_valid[1]),
    .gl_kind        (gl_kind[1]),
    .gl_vrf         (gl_vrf[1]),
    .gl_ipv6        (gl_ipv6[1]),
    .gl_key         (gl_key[1]),
    .stat_gnq       (stat_gnq[1]),
    .stat_ecc_single(stat_ecc_single[1]),
    .stat_ecc_double(stat_ecc_double[1]),
    .stat_ready     (stat_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 2
  hte_lane u_lane2 (
    .clk            (clk),
    .rst_n          (reset_chain[3]),
    .req_valid      (req_valid[2]),
    .req_vrf        (req_vrf[2]),
    .req_ipv6       (req_ipv6[2]),
    .req_key        (req_key[2]),
    .req_ready      (req_ready[2]),
    .res_valid      (res_valid[2]),
    .res_kind       (res_kind[2]),
    .res_nh         (res_nh[2]),
    .wr_valid       (cmd_lane[3]),
    .wr_op          (cmd_op[3]),
    .wr_way         (cmd_way[3]),
    .wr_bucket      (cmd_bucket[3]),
    .wr_word        (cmd_word[3]),
    .wr_half        (cmd_half[3]),
    .wr_vrf         (cmd_vrf[3]),
    .wr_ipv6        (cmd_ipv6[3]),
    .wr_key         (cmd_key[3]),
    .wr_nh          (cmd_nh[3]),
    .wr_done        (wr_done[2]),
    .gl_grant       (gl_grant[2]),
    .gl_valid       (gl_valid[2]),
    .gl_kind        (gl_kind[2]),
    .gl_vrf         (gl_vrf[2]),
    .gl_ipv6        (gl_ipv6[2]),
    .gl_key         (gl_key[2]),
    .stat_gnq       (stat_gnq[2]),
    .stat_ecc_single(stat_ecc_single[2]),
    .stat_ecc_double(stat_ecc_double[2]),
    .stat_ready     (stat_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 3
  hte_lane u_lane3 (
    .clk            (clk),
    .rst_n          (reset_chain[4]),
    .req_valid      (req_valid[3]),
    .req_vrf        (req_vrf[3]),
    .req_ipv6       (req_ipv6[3]),
    .req_key        (req_key[3]),
    .req_ready      (req_ready[3]),
    .res_valid      (res_valid[3]),
    .res_kind       (res_kind[3]),
    .res_nh         (res_nh[3]),
    .wr_valid       (cmd_lane[4]),
    .wr_op          (cmd_op[4]),
    .wr_way         (cmd_way[4]),
    .wr_bucket      (cmd_bucket[4]),
    .wr_word        (cmd_word[4]),
    .wr_half        (cmd_half[4]),
    .wr_vrf         (cmd_vrf[4]),
    .wr_ipv6        (cmd_ipv6[4]),
    .wr_key         (cmd_key[4]),
    .wr_nh          (cmd_nh[4]),
    .wr_done        (wr_done[3]),
    .gl_grant       (gl_grant[3]),
    .gl_valid       (gl_valid[3]),
    .gl_kind        (gl_kind[3]),
    .gl_vrf         (gl_vrf[3]),
    .gl_ipv6        (gl_ipv6[3]),
    .gl_key         (gl_key[3]),
    .stat_gnq       (stat_gnq[3]),
    .stat_ecc_single(stat_ecc_single[3]),
    .stat_ecc_double(stat_ecc_double[3]),
    .stat_ready     (stat_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 4
  hte_lane u_lane4 (
    .clk            (clk),
    .rst_n          (reset_chain[5]),
    .req_valid      (req_valid[4]),
    .req_vrf        (req_vrf[4]),
    .req_ipv6       (req_ipv6[4]),
    .req_key        (req_key[4]),
    .req_ready      (req_ready[4]),
    .res_valid      (res_valid[4]),
    .res_kind       (res_kind[4]),
    .res_nh         (res_nh[4]),
    .wr_valid       (cmd_lane[5]),
    .wr_op          (cmd_op[5]),
    .wr_way         (cmd_way[5]),
    .wr_bucket      (cmd_bucket[5]),
    .wr_word        (cmd_word[5]),
    .wr_half        (cmd_half[5]),
    .wr_vrf         (cmd_vrf[5]),
    .wr_ipv6        (cmd_ipv6[5]),
    .wr_key         (cmd_key[5]),
    .wr_nh          (cmd_nh[5]),
    .wr_done        (wr_done[4]),
    .gl_grant       (gl_grant[4]),
    .gl_valid       (gl_valid[4]),
    .gl_kind        (gl_kind[4]),
    .gl_vrf         (gl_vrf[4]),
    .gl_ipv6        (gl_ipv6[4]),
    .gl_key         (gl_key[4]),
    .stat_gnq       (stat_gnq[4]),
    .stat_ecc_single(stat_ecc_single[4]),
    .stat_ecc_double(stat_ecc_double[4]),
    .stat_ready     (stat_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 4 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 4 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 5
  hte_lane u_lane5 (
    .clk            (clk),
    .rst_n          (reset_chain[6]),
    .req_valid      (req_valid[5]),
    .req_vrf        (req_vrf[5]),
    .req_ipv6       (req_ipv6[5]),
    .req_key        (req_key[5]),
    .req_ready      (req_ready[5]),
    .res_valid      (res_valid[5]),
    .res_kind       (res_kind[5]),
    .res_nh         (res_nh[5]),
    .wr_valid       (cmd_lane[6]),
    .wr_op          (cmd_op[6]),
    .wr_way         (cmd_way[6]),
    .wr_bucket      (cmd_bucket[6]),
    .wr_word        (cmd_word[6]),
    .wr_half        (cmd_half[6]),
    .wr_vrf         (cmd_vrf[6]),
    .wr_ipv6        (cmd_ipv6[6]),
    .wr_key         (cmd_key[6]),
    .wr_nh          (cmd_nh[6]),
    .wr_done        (wr_done[5]),
    .gl_grant       (gl_grant[5]),
    .gl_valid       (gl_valid[5]),
    .gl_kind        (gl_kind[5]),
    .gl_vrf         (gl_vrf[5]),
    .gl_ipv6        (gl_ipv6[5]),
    .gl_key         (gl_key[5]),
    .stat_gnq       (stat_gnq[5]),
    .stat_ecc_single(stat_ecc_single[5]),
    .stat_ecc_double(stat_ecc_double[5]),
    .stat_ready     (stat_ready[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 5 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 5 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 6
  hte_lane u_lane6 (
    .clk            (clk),
    .rst_n          (reset_chain[7]),
    .req_valid      (req_valid[6]),
    .req_vrf        (req_vrf[6]),
    .req_ipv6       (req_ipv6[6]),
    .req_key        (req_key[6]),
    .req_ready      (req_ready[6]),
    .res_valid      (res_valid[6]),
    .res_kind       (res_kind[6]),
    .res_nh         (res_nh[6]),
    .wr_valid       (cmd_lane[7]),
    .wr_op          (cmd_op[7]),
    .wr_way         (cmd_way[7]),
    .wr_bucket      (cmd_bucket[7]),
    .wr_word        (cmd_word[7]),
    .wr_half        (cmd_half[7]),
    .wr_vrf         (cmd_vrf[7]),
    .wr_ipv6        (cmd_ipv6[7]),
    .wr_key         (cmd_key[7]),
    .wr_nh          (cmd_nh[7]),
    .wr_done        (wr_done[6]),
    .gl_grant       (gl_grant[6]),
    .gl_valid       (gl_valid[6]),
    .gl_kind        (gl_kind[6]),
    .gl_vrf         (gl_vrf[6]),
    .gl_ipv6        (gl_ipv6[6]),
    .gl_key         (gl_key[6]),
    .stat_gnq       (stat_gnq[6]),
    .stat_ecc_single(stat_ecc_single[6]),
    .stat_ecc_double(stat_ecc_double[6]),
    .stat_ready     (stat_ready[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 6 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 6 * LANE_CHAINS +: LANE_CHAINS])
  );

  // lane 7
  hte_lane u_lane7 (
    .clk            (clk),
    .rst_n          (reset_chain[8]),
    .req_valid      (req_valid[7]),
    .req_vrf        (req_vrf[7]),
    .req_ipv6       (req_ipv6[7]),
    .req_key        (req_key[7]),
    .req_ready      (req_ready[7]),
    .res_valid      (res_valid[7]),
    .res_kind       (res_kind[7]),
    .res_nh         (res_nh[7]),
    .wr_valid       (cmd_lane[8]),
    .wr_op          (cmd_op[8]),
    .wr_way         (cmd_way[8]),
    .wr_bucket      (cmd_bucket[8]),
    .wr_word        (cmd_word[8]),
    .wr_half        (cmd_half[8]),
    .wr_vrf         (cmd_vrf[8]),
    .wr_ipv6        (cmd_ipv6[8]),
    .wr_key         (cmd_key[8]),
    .wr_nh          (cmd_nh[8]),
    .wr_done        (wr_done[7]),
    .gl_grant       (gl_grant[7]),
    .gl_valid       (gl_valid[7]),
    .gl_kind        (gl_kind[7]),
    .gl_vrf         (gl_vrf[7]),
    .gl_ipv6        (gl_ipv6[7]),
    .gl_key         (gl_key[7]),
    .stat_gnq       (stat_gnq[7]),
    .stat_ecc_single(stat_ecc_single[7]),
    .stat_ecc_double(stat_ecc_double[7]),
    .stat_ready     (stat_ready[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 7 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 7 * LANE_CHAINS +: LANE_CHAINS])
  );

endmodule

