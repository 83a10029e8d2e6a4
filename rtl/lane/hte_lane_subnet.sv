// Connected-subnet table

module hte_lane_subnet
  import hte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write,
  input  logic [3:0]        write_index,
  input  logic              write_valid,
  input  logic              write_ipv6,
  input  logic [VRF_W-1:0]  write_vrf,
  input  logic [63:0]       write_prefix_upper,
  input  logic [31:0]       write_prefix_lower,
  input  logic [7:0]        write_length,

  input  logic [VRF_W-1:0]  key_vrf,
  input  logic              key_ipv6,
  input  logic [63:0]       key_upper,
  input  logic [31:0]       key_lower,
  output logic [15:0]       match
);

  localparam int ENTRIES = 16;

  logic [63:0]        aligned_prefix;
  logic [6:0]         clamped_length;
  logic [ENTRIES-1:0] entry_match;

  // align the prefix to the top of a 64-bit field
  assign aligned_prefix = write_ipv6 ? write_prefix_upper : {write_prefix_lower, 32'd0};

  // clamp the length to the family's limit
  always_comb begin
    if (write_ipv6) begin
      clamped_length = (write_length > 8'd64) ? 7'd64 : write_length[6:0];
    end else begin
      clamped_length = (write_length > 8'd32) ? 7'd32 : write_length[6:0];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [63:0]      care;
    logic [63:0]      entry_key;
    logic             entry_valid;
    logic             entry_ipv6;
    logic [VRF_W-1:0] entry_vrf;
    logic [63:0]      entry_prefix;
    logic [6:0]       entry_length;

    assign load = write && (write_index == 4'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else if (load) begin
        entry_valid <= write_valid;
      end
    end

    hte_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_ipv6 <= write_ipv6;
      entry_vrf <= write_vrf;
      entry_prefix <= aligned_prefix;
      entry_length <= clamped_length;
    end

    // compare the top length bits only
    for (genvar b = 0; b < 64; b++) begin : g_care
      assign care[63-b] = entry_length > 7'(b);
    end

    // align the key by the entry's family, which keeps the key's family bit off the compare
    assign entry_key = entry_ipv6 ? key_upper : {key_lower, 32'd0};
    assign entry_match[e] = entry_valid
                            && (entry_ipv6 == key_ipv6)
                            && (entry_vrf == key_vrf)
                            && (((entry_prefix ^ entry_key) & care) == 64'd0);
  end

  // register the match of every entry
  always_ff @(posedge clk) begin
    match <= entry_match;
  end

endmodule
