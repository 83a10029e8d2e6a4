// Solicitation output

module hte_solicit
  import hte_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // CAM
  input  logic [ENTRIES-1:0]                request_ready,
  input  logic [ENTRIES-1:0][HASH_IN_W-1:0] entry_key,
  output logic [ENTRIES-1:0]                ask,
  output logic                              accept_valid,
  output logic [INDEX_W-1:0]                accept_entry,

  // west pins
  output logic                              sol_valid,
  output logic [VRF_W-1:0]                  sol_vrf,
  output logic                              sol_ipv6,
  output logic [KEY_W-1:0]                  sol_key,
  input  logic                              sol_ready
);

  logic [INDEX_W-1:0] sol_entry;

  // pick the lowest entry not yet offered
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] pick;
  logic               pick_valid;
  logic [INDEX_W-1:0] pick_entry;
  logic [HASH_IN_W-1:0] pick_key;

  always_comb begin
    candidates = request_ready;
    if (sol_valid) begin
      candidates[sol_entry] = 1'b0;
    end
  end

  assign pick = candidates & (~candidates + 1'b1);
  assign pick_valid = |candidates;

  always_comb begin
    pick_entry = '0;
    pick_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_entry = pick_entry | (pick[e] ? INDEX_W'(e) : '0);
      pick_key = pick_key | (pick[e] ? entry_key[e] : '0);
    end
  end

  // sol_ready comes straight from the pin, so it only selects between holding the
  // output register and loading the pick, which is ready a cycle ahead
  logic load;
  logic load_clk;

  assign load = sol_ready || !sol_valid;
  assign ask = load ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_valid <= 1'b0;
    end else begin
      sol_valid <= load ? pick_valid : 1'b1;
    end
  end

  hte_clock_gate u_load_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    sol_entry <= pick_entry;
    sol_vrf <= pick_key[HASH_IN_W-1 -: VRF_W];
    sol_ipv6 <= pick_key[KEY_W];
    sol_key <= pick_key[KEY_W-1:0];
  end

  // The accepted entry moves to WAIT a cycle later, which keeps sol_ready out of the CAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= sol_valid && sol_ready;
    end
  end

  always_ff @(posedge clk) begin
    accept_entry <= sol_entry;
  end

endmodule
