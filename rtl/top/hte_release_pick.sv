// Forward release and retry drop pick

module hte_release_pick
  import hte_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              core_ready,

  // CAM
  input  logic [ENTRIES-1:0]                release_ready,
  input  logic [ENTRIES-1:0]                drop_ready,
  input  logic [ENTRIES-1:0][HASH_IN_W-1:0] entry_key,
  input  logic [ENTRIES-1:0][NH_W-1:0]      entry_nh,
  output logic [ENTRIES-1:0]                leave,

  // drop queue
  input  logic                              drop_reserve,
  input  logic                              drop_port_busy,
  output logic                              retry_drop,
  output logic [HASH_IN_W-1:0]              retry_drop_key,

  // forward releases
  output logic                              fr_valid,
  output logic                              fr_flush,
  output logic [VRF_W-1:0]                  fr_vrf,
  output logic                              fr_ipv6,
  output logic [KEY_W-1:0]                  fr_key,
  output logic [NH_W-1:0]                   fr_nh,
  input  logic                              fr_ready,
  output logic                              flush_sent
);

  logic flush_pending;

  // choose a forward release first, else a retry drop
  // Each kind has its own pick, so the drop queue's key does not wait for fr_valid, which
  // only decides which of the two leaves the CAM.
  logic                 forward;
  logic [ENTRIES-1:0]   forward_pick;
  logic [ENTRIES-1:0]   drop_pick;
  logic [HASH_IN_W-1:0] pick_key;
  logic [NH_W-1:0]      pick_nh;
  logic [HASH_IN_W-1:0] drop_key;

  assign forward = !fr_valid && release_ready != '0;
  assign retry_drop = !forward && drop_reserve && !drop_port_busy && drop_ready != '0;
  assign forward_pick = release_ready & (~release_ready + 1'b1);
  assign drop_pick = drop_ready & (~drop_ready + 1'b1);
  assign leave = forward ? forward_pick : (retry_drop ? drop_pick : '0);

  always_comb begin
    pick_key = '0;
    pick_nh = '0;
    drop_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_key = pick_key | (forward_pick[e] ? entry_key[e] : '0);
      pick_nh = pick_nh | (forward_pick[e] ? entry_nh[e] : '0);
      drop_key = drop_key | (drop_pick[e] ? entry_key[e] : '0);
    end
  end

  assign retry_drop_key = drop_key;

  // send the flush before any other release
  logic flush_load;

  assign flush_load = !fr_valid && flush_pending && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b1;
      flush_sent <= 1'b0;
      fr_valid <= 1'b0;
      fr_flush <= 1'b0;
    end else begin
      if (flush_load) begin
        flush_pending <= 1'b0;
      end
      if (fr_valid && fr_ready && fr_flush) begin
        flush_sent <= 1'b1;
      end
      if (fr_valid) begin
        fr_valid <= !fr_ready;
      end else begin
        fr_valid <= flush_load || forward;
      end
      if (!fr_valid) begin
        fr_flush <= flush_load;
      end
    end
  end

  // load the release fields
  logic fields_clk;

  hte_clock_gate u_fields_gate (
    .clk      (clk),
    .enable   (forward || flush_load),
    .scan_en  (scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fr_vrf <= pick_key[HASH_IN_W-1 -: VRF_W];
    fr_ipv6 <= pick_key[KEY_W];
    fr_key <= pick_key[KEY_W-1:0];
    fr_nh <= pick_nh;
  end

  // check that no entry waits for a release before the flush has been loaded
  flush_first: assert property (@(posedge clk) disable iff (!rst_n)
    flush_pending |-> release_ready == '0 && drop_ready == '0);

endmodule
