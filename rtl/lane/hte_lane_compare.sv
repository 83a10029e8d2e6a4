// Bucket compare and hit select

module hte_lane_compare
  import hte_pkg::*;
(
  input  logic [VRF_W-1:0]               key_vrf,
  input  logic                           key_ipv6,
  input  logic [3:0][31:0]               key_chunk,
  input  logic [MACROS-1:0][DATA_W-1:0]  words,
  input  logic [MACROS-1:0]              uncorrectable,
  output logic                           hit,
  output logic [NH_W-1:0]                hit_nh,
  output logic                           damaged
);

  localparam int SLOTS = WAYS * HALVES;

  logic [SLOTS-1:0]         half_match;
  logic [SLOTS-1:0]         half_usable;
  logic [SLOTS-1:0]         lost;
  logic [SLOTS-1:0]         candidate;
  logic [SLOTS-1:0][NH_W-1:0] half_nh;

  // match every half
  for (genvar s = 0; s < SLOTS; s++) begin : g_half
    localparam int MACRO = s / 2;
    localparam int SIDE = s % 2;
    localparam int QUARTER = (s % HALVES) % 4;
    logic [HALF_W-1:0] entry;
    assign entry = words[MACRO][HALF_W*SIDE +: HALF_W];
    assign half_usable[s] = !uncorrectable[MACRO];
    assign half_match[s] = entry[HALF_VALID]
                           && (entry[HALF_IPV6] == key_ipv6)
                           && (entry[HALF_VRF_LSB +: VRF_W] == key_vrf)
                           && (entry[HALF_ADDR_LSB +: 32] == key_chunk[QUARTER]);
    assign lost[s] = entry[HALF_LOST];
    assign half_nh[s] = entry[HALF_NH_LSB +: NH_W];
  end

  // IPv4 halves hit alone, IPv6 pairs need all four halves
  for (genvar s = 0; s < SLOTS; s++) begin : g_candidate
    if ((s % HALVES) % 4 == 0 && (s % HALVES) + 3 < HALVES) begin : g_pair_head
      logic pair_hit;
      assign pair_hit = &(half_match[s +: 4] & half_usable[s +: 4]);
      assign candidate[s] = key_ipv6 ? pair_hit : (half_match[s] && half_usable[s]);
    end else begin : g_single
      assign candidate[s] = !key_ipv6 && half_match[s] && half_usable[s];
    end
  end

  // select the lowest-numbered hit
  always_comb begin
    hit_nh = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (candidate[s]) begin
        hit_nh = half_nh[s];
      end
    end
  end

  assign hit = |candidate;
  assign damaged = (|uncorrectable) || (|(lost & half_usable));

endmodule
