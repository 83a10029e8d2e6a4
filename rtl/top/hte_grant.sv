// Glean bus grant and west end

module hte_grant
  import hte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,
  input  logic [4:0]        drop_free,

  // grant to station 0
  output logic              grant_valid,
  output logic [2:0]        grant_lane,

  // glean bus from station 0
  input  logic              slot_in,
  input  logic              glean_valid_in,
  input  logic [2:0]        glean_lane_in,
  input  logic [1:0]        glean_kind_in,
  input  logic [VRF_W-1:0]  glean_vrf_in,
  input  logic              glean_ipv6_in,
  input  logic [KEY_W-1:0]  glean_key_in,

  // words by kind
  output logic              gv_valid,
  output logic              read_valid,
  output logic              ecc_valid,
  output logic [2:0]        word_lane,
  output logic [VRF_W-1:0]  word_vrf,
  output logic              word_ipv6,
  output logic [KEY_W-1:0]  word_key
);

  logic [2:0] slot_count;
  logic [2:0] next_lane;
  logic [4:0] in_flight;
  logic       slot_q;
  logic       word_clk;

  // rotate the slot every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 3'd1;
    end
  end

  // Grant only while the drop queue has room for every slot still in flight, and after a
  // suppressed slot grant no other lane before that one. A fixed rotation with free skipping
  // settles into a pattern that can leave some lanes without any grant.
  assign grant_valid = core_ready && (drop_free > in_flight) && (slot_count == next_lane);
  assign grant_lane = slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (grant_valid) begin
      next_lane <= slot_count + 3'd1;
    end
  end

  // count slots until they reach the west end, where the CAM takes over their reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      slot_q <= 1'b0;
    end else begin
      in_flight <= in_flight + 5'(grant_valid) - 5'(slot_q);
      slot_q <= slot_in;
    end
  end

  slot_granted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_q && in_flight == 5'd0));

  // sort the word by kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gv_valid <= 1'b0;
      read_valid <= 1'b0;
      ecc_valid <= 1'b0;
    end else begin
      gv_valid <= glean_valid_in && (glean_kind_in == GL_GLEAN);
      read_valid <= glean_valid_in && (glean_kind_in == GL_READ);
      ecc_valid <= glean_valid_in && (glean_kind_in == GL_ECC);
    end
  end

  hte_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (glean_valid_in),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_lane <= glean_lane_in;
    word_vrf <= glean_vrf_in;
    word_ipv6 <= glean_ipv6_in;
    word_key <= glean_key_in;
  end

endmodule
