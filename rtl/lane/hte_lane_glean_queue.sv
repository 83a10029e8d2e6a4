// Glean queue and glean port

module hte_lane_glean_queue
  import hte_pkg::*;
  import hte_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  lookup_key_t         early_probe,
  input  lookup_key_t         probe,
  output logic                probe_queued,
  output logic                room,
  input  logic                push,

  input  logic                purge,
  input  lookup_key_t         purge_key,

  input  logic                read_valid,
  input  logic [WORD_W-1:0]   read_word,
  output logic                read_busy,

  input  logic                report_valid,
  input  logic                report_way,
  input  logic [BUCKET_W-1:0] report_bucket,
  input  logic [2:0]          report_word,
  input  logic                table_write,

  input  logic                gl_grant,
  output logic                gl_valid,
  output logic [1:0]          gl_kind,
  output logic [VRF_W-1:0]    gl_vrf,
  output logic                gl_ipv6,
  output logic [KEY_W-1:0]    gl_key
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] queued;
  lookup_key_t        entry [ENTRIES];
  logic [ENTRIES-1:0] key_equal;
  logic               probe_equal;
  logic [ENTRIES-1:0] purge_hit;
  logic [1:0]         free_slot;
  logic [ENTRIES-1:0] push_mask;

  logic               taken;
  logic               taken_glean;
  logic [1:0]         port_slot;
  logic               port_glean;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] candidates;
  logic               pick_valid;
  logic [1:0]         pick;
  logic [1:0]         next_start;
  logic               port_free;

  logic               response_valid;
  logic [WORD_W-1:0]  response_word;

  logic               report_held;
  logic [11:0]        report_location;
  logic               last_valid;
  logic [11:0]        last_location;
  logic [11:0]        new_location;
  logic               report_accept;

  // queue entries
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        gated_clk;
    lookup_key_t stored;

    hte_clock_gate u_gate (
      .clk(clk),
      .enable(push_mask[k]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= probe;
    end

    assign entry[k] = stored;

    // compare keys a stage ahead. An entry pushed at this edge takes the compare with the pushed key.
    always_ff @(posedge clk) begin
      key_equal[k] <= push_mask[k] ? probe_equal : (stored == early_probe);
    end
    assign purge_hit[k] = purge && queued[k] && (stored == purge_key);
  end

  assign probe_equal = (probe == early_probe);
  assign probe_queued = |(queued & key_equal);
  assign room = !(&queued);

  // push into the lowest free entry
  always_comb begin
    free_slot = 2'd0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!queued[k]) begin
        free_slot = 2'(k);
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_push
    assign push_mask[k] = push && room && (free_slot == 2'(k));
  end

  // note a word taken by the grant of the last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_glean <= 1'b0;
    end else begin
      taken <= gl_grant && gl_valid;
      taken_glean <= gl_grant && gl_valid && (gl_kind == GL_GLEAN);
    end
  end

  // find the entries leaving the queue
  for (genvar k = 0; k < ENTRIES; k++) begin : g_leaving
    assign leaving[k] = purge_hit[k] || (taken_glean && (port_slot == 2'(k)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= (queued & ~leaving) | push_mask;
    end
  end

  // choose the next glean in turn
  assign port_glean = gl_valid && (gl_kind == GL_GLEAN);
  for (genvar k = 0; k < ENTRIES; k++) begin : g_candidate
    assign candidates[k] = queued[k] && !leaving[k] && !(port_glean && (port_slot == 2'(k)));
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
      if (candidates[2'(next_start + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick = 2'(next_start + 2'(offset));
      end
    end
  end

  // hold a read response until the port is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (read_valid) begin
      response_valid <= 1'b1;
    end else if (port_free) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      response_word <= read_word;
    end
  end

  assign read_busy = response_valid;

  // hold one ECC report and skip a repeat of the last one
  assign new_location = {report_way, report_bucket, report_word};
  assign report_accept = report_valid
                         && !report_held
                         && !(last_valid && (last_location == new_location));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_held <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (report_accept) begin
        report_held <= 1'b1;
      end else if (port_free && !response_valid) begin
        report_held <= 1'b0;
      end
      if (report_accept) begin
        last_valid <= 1'b1;
      end else if (table_write) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_accept) begin
      report_location <= new_location;
      last_location <= new_location;
    end
  end

  // load the port: read responses first, then reports, then gleans
  assign port_free = !gl_valid || taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gl_valid <= 1'b0;
      next_start <= 2'd0;
    end else if (port_free) begin
      gl_valid <= response_valid || report_held || pick_valid;
      if (!response_valid && !report_held && pick_valid) begin
        next_start <= pick + 2'd1;
      end
    end else if (port_glean && purge_hit[port_slot]) begin
      gl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && (response_valid || report_held || pick_valid)) begin
      if (response_valid) begin
        gl_kind <= GL_READ;
        gl_vrf <= '0;
        gl_ipv6 <= 1'b0;
        gl_key <= response_word;
      end else if (report_held) begin
        gl_kind <= GL_ECC;
        gl_vrf <= '0;
        gl_ipv6 <= 1'b0;
        gl_key <= {112'd0, 1'b1, 2'b00, report_location[11], report_location[10:3], 1'b0, report_location[2:0]};
      end else begin
        gl_kind <= GL_GLEAN;
        gl_vrf <= entry[pick].vrf;
        gl_ipv6 <= entry[pick].ipv6;
        gl_key <= entry[pick].key;
        port_slot <= pick;
      end
    end
  end

endmodule
