// Band station under one lane

module hte_station
  import hte_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              scan_en,

  // reset pipeline
  input  logic              reset_in_n,
  output logic              reset_out_n,

  // broadcast from the west
  input  logic              cmd_lane_in,
  input  logic              cmd_release_in,
  input  logic [3:0]        cmd_op_in,
  input  logic              cmd_way_in,
  input  logic [7:0]        cmd_bucket_in,
  input  logic [2:0]        cmd_word_in,
  input  logic              cmd_half_in,
  input  logic [VRF_W-1:0]  cmd_vrf_in,
  input  logic              cmd_ipv6_in,
  input  logic [KEY_W-1:0]  cmd_key_in,
  input  logic [NH_W-1:0]   cmd_nh_in,
  input  logic              cmd_flush_in,
  input  logic              cmd_drop_in,

  // broadcast to the lane and the east
  output logic              cmd_lane_out,
  output logic              cmd_release_out,
  output logic [3:0]        cmd_op_out,
  output logic              cmd_way_out,
  output logic [7:0]        cmd_bucket_out,
  output logic [2:0]        cmd_word_out,
  output logic              cmd_half_out,
  output logic [VRF_W-1:0]  cmd_vrf_out,
  output logic              cmd_ipv6_out,
  output logic [KEY_W-1:0]  cmd_key_out,
  output logic [NH_W-1:0]   cmd_nh_out,
  output logic              cmd_flush_out,
  output logic              cmd_drop_out,

  // grant from the west
  input  logic              grant_valid_in,
  input  logic [2:0]        grant_lane_in,
  output logic              grant_valid_out,
  output logic [2:0]        grant_lane_out,
  output logic              gl_grant,

  // glean word from the lane
  input  logic              gl_valid,
  input  logic [1:0]        gl_kind,
  input  logic [VRF_W-1:0]  gl_vrf,
  input  logic              gl_ipv6,
  input  logic [KEY_W-1:0]  gl_key,

  // glean bus from the east
  input  logic              slot_in,
  input  logic              glean_valid_in,
  input  logic [2:0]        glean_lane_in,
  input  logic [1:0]        glean_kind_in,
  input  logic [VRF_W-1:0]  glean_vrf_in,
  input  logic              glean_ipv6_in,
  input  logic [KEY_W-1:0]  glean_key_in,

  // glean bus to the west
  output logic              slot_out,
  output logic              glean_valid_out,
  output logic [2:0]        glean_lane_out,
  output logic [1:0]        glean_kind_out,
  output logic [VRF_W-1:0]  glean_vrf_out,
  output logic              glean_ipv6_out,
  output logic [KEY_W-1:0]  glean_key_out,

  // lane ready chain
  input  logic              req_ready,
  input  logic              ready_in,
  output logic              ready_out,

  // event sums
  input  logic              stat_gnq,
  input  logic              stat_ecc_single,
  input  logic              stat_ecc_double,
  input  logic [3:0]        gnq_sum_in,
  input  logic [3:0]        ecc_single_sum_in,
  input  logic [3:0]        ecc_double_sum_in,
  output logic [3:0]        gnq_sum_out,
  output logic [3:0]        ecc_single_sum_out,
  output logic [3:0]        ecc_double_sum_out
);

  localparam logic [2:0] LANE_ID = 3'(INDEX);

  logic cmd_clk;
  logic glean_clk;
  logic glean_load;

  // pipeline the reset
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // broadcast valids
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      cmd_lane_out <= 1'b0;
      cmd_release_out <= 1'b0;
    end else begin
      cmd_lane_out <= cmd_lane_in;
      cmd_release_out <= cmd_release_in;
    end
  end

  // load the command only when one passes
  hte_clock_gate u_cmd_gate (
    .clk      (clk),
    .enable   (cmd_lane_in || cmd_release_in),
    .scan_en  (scan_en),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_op_out <= cmd_op_in;
    cmd_way_out <= cmd_way_in;
    cmd_bucket_out <= cmd_bucket_in;
    cmd_word_out <= cmd_word_in;
    cmd_half_out <= cmd_half_in;
    cmd_vrf_out <= cmd_vrf_in;
    cmd_ipv6_out <= cmd_ipv6_in;
    cmd_key_out <= cmd_key_in;
    cmd_nh_out <= cmd_nh_in;
    cmd_flush_out <= cmd_flush_in;
    cmd_drop_out <= cmd_drop_in;
  end

  // pass the grant and decode this lane's slot
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      grant_valid_out <= 1'b0;
      gl_grant <= 1'b0;
    end else begin
      grant_valid_out <= grant_valid_in;
      gl_grant <= grant_valid_in && (grant_lane_in == LANE_ID);
    end
  end

  always_ff @(posedge clk) begin
    grant_lane_out <= grant_lane_in;
  end

  // insert the lane's word in its own slot, else pass the east word
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      slot_out <= 1'b0;
      glean_valid_out <= 1'b0;
    end else if (gl_grant) begin
      slot_out <= 1'b1;
      glean_valid_out <= gl_valid;
    end else begin
      slot_out <= slot_in;
      glean_valid_out <= glean_valid_in;
    end
  end

  assign glean_load = gl_grant ? gl_valid : glean_valid_in;

  hte_clock_gate u_glean_gate (
    .clk      (clk),
    .enable   (glean_load),
    .scan_en  (scan_en),
    .gated_clk(glean_clk)
  );

  always_ff @(posedge glean_clk) begin
    if (gl_grant) begin
      glean_lane_out <= LANE_ID;
      glean_kind_out <= gl_kind;
      glean_vrf_out <= gl_vrf;
      glean_ipv6_out <= gl_ipv6;
      glean_key_out <= gl_key;
    end else begin
      glean_lane_out <= glean_lane_in;
      glean_kind_out <= glean_kind_in;
      glean_vrf_out <= glean_vrf_in;
      glean_ipv6_out <= glean_ipv6_in;
      glean_key_out <= glean_key_in;
    end
  end

  // check that the rotation left this lane's slot empty
  slot_free : assert property (@(posedge clk) disable iff (reset_out_n !== 1'b1) !(gl_grant && slot_in));

  // chain the lanes' ready
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      ready_out <= 1'b0;
    end else begin
      ready_out <= req_ready && ready_in;
    end
  end

  // add this lane's events
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      gnq_sum_out <= '0;
      ecc_single_sum_out <= '0;
      ecc_double_sum_out <= '0;
    end else begin
      gnq_sum_out <= gnq_sum_in + 4'(stat_gnq);
      ecc_single_sum_out <= ecc_single_sum_in + 4'(stat_ecc_single);
      ecc_double_sum_out <= ecc_double_sum_in + 4'(stat_ecc_double);
    end
  end

endmodule
