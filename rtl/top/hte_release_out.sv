// East release register

module hte_release_out
  import hte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // last station
  input  logic             release_in,
  input  logic             flush_in,
  input  logic             drop_in,
  input  logic [VRF_W-1:0] vrf_in,
  input  logic             ipv6_in,
  input  logic [KEY_W-1:0] key_in,
  input  logic [NH_W-1:0]  nh_in,

  // east pins
  output logic             rel_valid,
  output logic             rel_flush,
  output logic             rel_drop,
  output logic [VRF_W-1:0] rel_vrf,
  output logic             rel_ipv6,
  output logic [KEY_W-1:0] rel_key,
  output logic [NH_W-1:0]  rel_nh
);

  logic release_clk;

  // keep the flags known between releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_flush <= 1'b0;
      rel_drop <= 1'b0;
    end else begin
      rel_valid <= release_in;
      rel_flush <= release_in && flush_in;
      rel_drop <= release_in && drop_in;
    end
  end

  // load the fields only with a release
  hte_clock_gate u_gate (
    .clk      (clk),
    .enable   (release_in),
    .scan_en  (scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    rel_vrf <= vrf_in;
    rel_ipv6 <= ipv6_in;
    rel_key <= key_in;
    rel_nh <= nh_in;
  end

endmodule
