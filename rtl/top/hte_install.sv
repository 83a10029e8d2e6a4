// Install unit

module hte_install
  import hte_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int INDEX_W = $clog2(ENTRIES),
  parameter int MACRO_W = $clog2(MACROS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // CAM
  input  logic [ENTRIES-1:0]                install_ready,
  input  logic [ENTRIES-1:0][HASH_IN_W-1:0] entry_key,
  input  logic [ENTRIES-1:0][NH_W-1:0]      entry_nh,
  output logic [ENTRIES-1:0]                issue,

  // occupancy map
  output logic [BUCKET_W-1:0]               read_bucket0,
  output logic [BUCKET_W-1:0]               read_bucket1,
  input  logic [HALVES-1:0]                 read_way0,
  input  logic [HALVES-1:0]                 read_way1,
  input  logic                              write_valid,
  input  logic [BUCKET_W-1:0]               write_row,
  input  logic [2*HALVES-1:0]               write_enable,
  input  logic [2*HALVES-1:0]               write_value,
  output logic                              mark_valid,
  output logic                              mark_way,
  output logic [BUCKET_W-1:0]               mark_bucket,
  output logic [HALVES-1:0]                 mark_halves,
  input  logic                              mark_taken,

  // install stream
  output logic                              ic_valid,
  output logic [3:0]                        ic_op,
  output logic                              ic_way,
  output logic [BUCKET_W-1:0]               ic_bucket,
  output logic [WORD_SEL_W-1:0]             ic_word,
  output logic                              ic_half,
  output logic [VRF_W-1:0]                  ic_vrf,
  output logic                              ic_ipv6,
  output logic [KEY_W-1:0]                  ic_key,
  output logic [NH_W-1:0]                   ic_nh,
  output logic [INDEX_W-1:0]                ic_entry,
  input  logic                              ic_ready,

  // events
  output logic                              cnt_install,
  output logic                              cnt_table_full
);

  typedef enum logic [1:0] {
    PH_IDLE = 2'd0,
    PH_HASH = 2'd1,
    PH_READ = 2'd2,
    PH_CHOOSE = 2'd3
  } phase_t;

  phase_t phase;
  logic   move;

  // take the lowest entry waiting to install
  logic [ENTRIES-1:0]   pick;
  logic                 issue_valid;
  logic [INDEX_W-1:0]   issue_entry;
  logic [HASH_IN_W-1:0] pick_key;
  logic [NH_W-1:0]      pick_nh;

  assign pick = install_ready & (~install_ready + 1'b1);
  assign issue_valid = install_ready != '0 && (phase == PH_IDLE || move);
  assign issue = issue_valid ? pick : '0;

  always_comb begin
    issue_entry = '0;
    pick_key = '0;
    pick_nh = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_entry = issue_entry | (pick[e] ? INDEX_W'(e) : '0);
      pick_key = pick_key | (pick[e] ? entry_key[e] : '0);
      pick_nh = pick_nh | (pick[e] ? entry_nh[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (issue_valid) begin
            phase <= PH_HASH;
          end
        end
        PH_HASH: begin
          phase <= PH_READ;
        end
        PH_READ: begin
          phase <= PH_CHOOSE;
        end
        default: begin
          if (move) begin
            phase <= issue_valid ? PH_HASH : PH_IDLE;
          end
        end
      endcase
    end
  end

  // hold the entry being installed
  logic                 payload_clk;
  logic [INDEX_W-1:0]   payload_entry;
  logic [HASH_IN_W-1:0] payload_key;
  logic [NH_W-1:0]      payload_nh;

  hte_clock_gate u_payload_gate (
    .clk      (clk),
    .enable   (issue_valid),
    .scan_en  (scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_entry <= issue_entry;
    payload_key <= pick_key;
    payload_nh <= pick_nh;
  end

  // hash both ways
  logic [BUCKET_W-1:0] bucket0;
  logic [BUCKET_W-1:0] bucket1;

  always_ff @(posedge clk) begin
    if (phase == PH_HASH) begin
      bucket0 <= hash_way0(payload_key);
      bucket1 <= hash_way1(payload_key);
    end
  end

  assign read_bucket0 = bucket0;
  assign read_bucket1 = bucket1;

  // read both buckets, then follow later writes to them until the choice is made
  logic [HALVES-1:0] used0;
  logic [HALVES-1:0] used1;

  always_ff @(posedge clk) begin
    if (phase == PH_READ) begin
      used0 <= read_way0;
      used1 <= read_way1;
    end else begin
      if (write_valid && write_row == bucket0) begin
        used0 <= (used0 & ~write_enable[HALVES-1:0]) | (write_value[HALVES-1:0] & write_enable[HALVES-1:0]);
      end
      if (write_valid && write_row == bucket1) begin
        used1 <= (used1 & ~write_enable[2*HALVES-1:HALVES]) | (write_value[2*HALVES-1:HALVES] & write_enable[2*HALVES-1:HALVES]);
      end
    end
  end

  // choose the slot
  logic                  previous_valid;
  logic [MACRO_W-1:0]    previous_macro;
  logic                  found;
  logic                  way;
  logic [WORD_SEL_W-1:0] word;
  logic                  half;
  logic [HALVES-1:0]     halves;

  hte_slot_choice u_choice (
    .used_way0     (used0),
    .used_way1     (used1),
    .ipv6          (payload_key[KEY_W]),
    .previous_valid(previous_valid),
    .previous_macro(previous_macro),
    .found         (found),
    .way           (way),
    .word          (word),
    .half          (half),
    .mark          (halves)
  );

  // The halves are marked when the command is taken, which keeps the map in broadcast
  // order with the CPU's updates. The choice waits for that mark, and the bucket
  // registers above have followed every write since the read.
  assign move = phase == PH_CHOOSE && !ic_valid && !mark_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ic_valid <= 1'b0;
      mark_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (move) begin
        ic_valid <= 1'b1;
      end else if (ic_ready) begin
        ic_valid <= 1'b0;
      end
      if (ic_valid && ic_ready) begin
        mark_valid <= ic_op != OP_PURGE;
      end else if (mark_taken) begin
        mark_valid <= 1'b0;
      end
      if (move && found) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move && found) begin
      previous_macro <= MACRO_W'(way ? BUCKET_WORDS : 0) + MACRO_W'(word);
    end
  end

  // load the command
  logic command_clk;

  hte_clock_gate u_command_gate (
    .clk      (clk),
    .enable   (move),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!found) begin
      ic_op <= OP_PURGE;
    end else if (payload_key[KEY_W]) begin
      ic_op <= OP_INSTALL6;
    end else begin
      ic_op <= OP_INSTALL4;
    end
    ic_way <= way;
    ic_bucket <= way ? bucket1 : bucket0;
    ic_word <= word;
    ic_half <= half;
    ic_vrf <= payload_key[HASH_IN_W-1 -: VRF_W];
    ic_ipv6 <= payload_key[KEY_W];
    ic_key <= payload_key[KEY_W-1:0];
    ic_nh <= payload_nh;
    ic_entry <= payload_entry;
    mark_halves <= halves;
  end

  assign mark_way = ic_way;
  assign mark_bucket = ic_bucket;

  // count issued commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_install <= 1'b0;
      cnt_table_full <= 1'b0;
    end else begin
      cnt_install <= ic_valid && ic_ready && ic_op != OP_PURGE;
      cnt_table_full <= ic_valid && ic_ready && ic_op == OP_PURGE;
    end
  end

endmodule
