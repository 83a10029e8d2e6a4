// Table write engine

module hte_lane_write_engine
  import hte_pkg::*;
  import hte_lane_pkg::*;
#(
  localparam int MACRO_W = $clog2(MACROS)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              head_valid,
  input  command_t                          head_command,
  output logic                              head_take,
  output logic                              retire,

  input  logic                              lookup_slot,
  output logic [MACROS-1:0]                 macro_enable,
  output logic [MACROS-1:0]                 macro_write,
  output logic [MACROS-1:0][BUCKET_W-1:0]   macro_address,
  output logic [MACROS-1:0][WORD_W-1:0]     macro_data,

  output logic                              issue_merge_read,
  output logic                              issue_raw_read,
  output logic [MACRO_W-1:0]                issue_macro,
  output logic [BUCKET_W-1:0]               issue_bucket,
  input  logic                              read_busy,

  input  logic                              merge_valid,
  input  logic [MACROS-1:0][DATA_W-1:0]     merge_words,
  input  logic [MACROS-1:0]                 merge_uncorrectable,

  output logic                              subnet_write,
  output command_t                          command,
  output logic                              table_write,
  output logic                              ready,
  output logic                              done
);

  // command stage
  logic                r_valid;
  command_t            r_command;
  logic [MACRO_W-1:0]  r_macro;
  logic                r_merge;
  logic                r_whole;
  logic                r_read;
  logic                r_other;
  logic                r_raw;

  // write stage
  logic                w_valid;
  logic                w_waiting;
  logic                w_encoding;
  logic                w_ready;
  logic [MACRO_W-1:0]  w_macro;
  logic                w_pair;
  logic [BUCKET_W-1:0] w_bucket;
  logic                w_half;
  logic [HALF_W-1:0]   w_new_half;
  logic [DATA_W-1:0]   w_merged;
  logic [WORD_W-1:0]   w_word_low;
  logic [WORD_W-1:0]   w_word_high;

  // table clear
  logic                clearing;
  logic [BUCKET_W-1:0] clear_address;

  // completion delay
  logic [4:0][1:0]     done_delay;
  logic [3:0]          done_pending;
  logic [3:0]          done_total;
  logic [1:0]          completions;

  logic                write_offer;
  logic                write_free_offer;
  logic                conflict;
  logic                merge_offer;
  logic                read_offer;
  logic                write_go;
  logic                write_free;
  logic                merge_go;
  logic                read_go;
  logic                whole_go;
  logic                other_go;
  logic                r_leave;

  logic [HALF_W-1:0]   entry_half [4];
  logic [DATA_W-1:0]   low_data;
  logic [DATA_W-1:0]   high_data;
  logic [HALF_W-1:0]   new_half;
  logic [DATA_W-1:0]   read_word;
  logic                read_uncorrectable;
  logic [DATA_W-1:0]   merged;

  // decode the command stage
  assign r_macro = MACRO_W'(int'(r_command.way) * BUCKET_WORDS + int'(r_command.word));
  assign r_merge = (r_command.op == OP_INSTALL4) || (r_command.op == OP_DELETE4);
  assign r_whole = (r_command.op == OP_INSTALL6) || (r_command.op == OP_WRITE) || (r_command.op == OP_WRITE_RAW);
  assign r_read = (r_command.op == OP_READ);
  assign r_raw = (r_command.op == OP_WRITE_RAW);
  assign r_other = !r_merge && !r_whole && !r_read;

  // offer work for an idle slot
  assign write_offer = w_valid && w_ready;
  assign write_free_offer = !w_valid || w_ready;
  assign conflict = w_valid && ((r_macro == w_macro) || (w_pair && (r_macro == w_macro + MACRO_W'(1))));
  assign merge_offer = ready && r_valid && r_merge && write_free_offer && !conflict;
  assign read_offer = ready && r_valid && r_read && write_free_offer && !conflict && !read_busy;

  // take the actions of this cycle
  assign write_go = write_offer && !lookup_slot;
  assign write_free = !w_valid || write_go;
  assign merge_go = merge_offer && !lookup_slot;
  assign read_go = read_offer && !lookup_slot;
  assign whole_go = ready && r_valid && r_whole && write_free;
  assign other_go = ready && r_valid && r_other && write_free;
  assign r_leave = merge_go || read_go || whole_go || other_go;

  assign head_take = ready && head_valid && (!r_valid || r_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (head_take) begin
      r_valid <= 1'b1;
    end else if (r_leave) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      r_command <= head_command;
    end
  end

  // build the words of a whole-word command
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign entry_half[q] = {1'b1, 1'b1, r_command.vrf, r_command.key[32*q +: 32], r_command.nh, 1'b0};
  end

  always_comb begin
    if (r_command.op == OP_INSTALL6) begin
      low_data = {entry_half[1], entry_half[0]};
    end else begin
      low_data = r_command.key[DATA_W-1:0];
    end
  end

  assign high_data = {entry_half[3], entry_half[2]};

  // merge the new half into the word read back
  always_comb begin
    if (r_command.op == OP_INSTALL4) begin
      new_half = {1'b1, 1'b0, r_command.vrf, r_command.key[31:0], r_command.nh, 1'b0};
    end else begin
      new_half = '0;
    end
  end

  // pick the word of the pending merge
  always_comb begin
    read_word = '0;
    read_uncorrectable = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      if (w_macro == MACRO_W'(m)) begin
        read_word = merge_words[m];
        read_uncorrectable = merge_uncorrectable[m];
      end
    end
  end

  // an uncorrectable word keeps only a lost mark in the other half
  always_comb begin
    if (read_uncorrectable) begin
      merged = w_half ? {w_new_half, HALF_W'(1)} : {HALF_W'(1), w_new_half};
    end else begin
      merged = w_half ? {w_new_half, read_word[HALF_W-1:0]} : {read_word[DATA_W-1:HALF_W], w_new_half};
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_waiting <= 1'b0;
      w_encoding <= 1'b0;
      w_ready <= 1'b0;
      w_pair <= 1'b0;
    end else if (merge_go) begin
      w_valid <= 1'b1;
      w_waiting <= 1'b1;
      w_encoding <= 1'b0;
      w_ready <= 1'b0;
      w_pair <= 1'b0;
    end else if (whole_go) begin
      w_valid <= 1'b1;
      w_waiting <= 1'b0;
      w_encoding <= !r_raw;
      w_ready <= r_raw;
      w_pair <= (r_command.op == OP_INSTALL6);
    end else if (write_go) begin
      w_valid <= 1'b0;
      w_ready <= 1'b0;
      w_pair <= 1'b0;
    end else if (w_waiting && merge_valid) begin
      w_waiting <= 1'b0;
      w_encoding <= 1'b1;
    end else if (w_encoding) begin
      w_encoding <= 1'b0;
      w_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_go || whole_go) begin
      w_macro <= r_macro;
      w_bucket <= r_command.bucket;
      w_half <= r_command.half;
      w_new_half <= new_half;
    end
  end

  // hold the data word until it is encoded
  always_ff @(posedge clk) begin
    if (whole_go) begin
      w_merged <= low_data;
    end else if (w_waiting && merge_valid) begin
      w_merged <= merged;
    end
  end

  // clear data during the table clear, otherwise encode
  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      w_word_low <= '0;
    end else if (whole_go && r_raw) begin
      w_word_low <= r_command.key;
    end else if (w_encoding) begin
      w_word_low <= secded_encode(w_merged);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      w_word_high <= '0;
    end else if (whole_go) begin
      w_word_high <= secded_encode(high_data);
    end
  end

  // clear every word after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_address <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + BUCKET_W'(1);
      if (clear_address == '1) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end else if (!ready) begin
      clearing <= 1'b1;
    end
  end

  // drive the macros for an idle slot
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic written;
    logic high_word;

    assign high_word = w_pair && (w_macro + MACRO_W'(1) == MACRO_W'(m));
    assign written = w_valid && ((w_macro == MACRO_W'(m)) || high_word);

    assign macro_enable[m] = clearing || (write_offer && written) || ((merge_offer || read_offer) && (r_macro == MACRO_W'(m)));
    assign macro_write[m] = clearing || (write_offer && written);
    assign macro_address[m] = clearing ? clear_address : (written ? w_bucket : r_command.bucket);
    assign macro_data[m] = high_word ? w_word_high : w_word_low;
  end

  assign issue_merge_read = merge_go;
  assign issue_raw_read = read_go;
  assign issue_macro = r_macro;
  assign issue_bucket = r_command.bucket;

  assign subnet_write = other_go && (r_command.op == OP_SUBNET);
  assign command = r_command;
  assign table_write = write_go;

  // report done once every lookup that read the old word has left
  assign completions = 2'(write_go) + 2'(read_go || other_go);
  assign done_total = done_pending + 4'(done_delay[4]);
  assign retire = (done_total != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay <= '0;
      done_pending <= '0;
      done <= 1'b0;
    end else begin
      done_delay <= {done_delay[3:0], completions};
      done_pending <= done_total - 4'(retire);
      done <= retire;
    end
  end

endmodule
