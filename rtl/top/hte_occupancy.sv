// Occupancy map

module hte_occupancy
  import hte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // CPU writes and deletes
  input  logic                  cu_valid,
  input  logic                  cu_way,
  input  logic [BUCKET_W-1:0]   cu_bucket,
  input  logic [WORD_SEL_W-1:0] cu_word,
  input  logic [1:0]            cu_mask,
  input  logic [1:0]            cu_bits,

  // install marks
  input  logic                  mark_valid,
  input  logic                  mark_way,
  input  logic [BUCKET_W-1:0]   mark_bucket,
  input  logic [HALVES-1:0]     mark_halves,
  output logic                  mark_taken,

  // install reads
  input  logic [BUCKET_W-1:0]   read_bucket0,
  input  logic [BUCKET_W-1:0]   read_bucket1,
  output logic [HALVES-1:0]     read_way0,
  output logic [HALVES-1:0]     read_way1,

  // row write of this cycle
  output logic                  write_valid,
  output logic [BUCKET_W-1:0]   write_row,
  output logic [2*HALVES-1:0]   write_enable,
  output logic [2*HALVES-1:0]   write_value
);

  localparam int ROW_W = 2 * HALVES;

  // take the CPU update as it arrives
  // The fabric registers cu_* one cycle after the command leaves the broadcast arbiter, so an
  // install taken in that next cycle is later in broadcast order and its mark must win.
  logic                  update_valid;
  logic                  update_way;
  logic [BUCKET_W-1:0]   update_bucket;
  logic [WORD_SEL_W-1:0] update_word;
  logic [1:0]            update_mask;
  logic [1:0]            update_bits;

  assign update_valid = cu_valid;
  assign update_way = cu_way;
  assign update_bucket = cu_bucket;
  assign update_word = cu_word;
  assign update_mask = cu_mask;
  assign update_bits = cu_bits;

  // expand both writers to row columns
  logic [ROW_W-1:0] update_columns;
  logic [ROW_W-1:0] update_values;
  logic [ROW_W-1:0] mark_columns;

  always_comb begin
    update_columns = '0;
    update_values = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int k = 0; k < BUCKET_WORDS; k++) begin
        for (int h = 0; h < 2; h++) begin
          if (update_way == w[0] && update_word == WORD_SEL_W'(k)) begin
            update_columns[w * HALVES + 2 * k + h] = update_mask[h];
            update_values[w * HALVES + 2 * k + h] = update_bits[h];
          end
        end
      end
    end
  end

  assign mark_columns = mark_way ? {mark_halves, {HALVES{1'b0}}} : {{HALVES{1'b0}}, mark_halves};

  // A CPU update takes the write port first. A mark for another row waits a cycle, and
  // one for the same row is merged, with the mark winning on a shared half because its
  // install entered the broadcast pipeline after the CPU command.
  assign mark_taken = mark_valid && (!update_valid || update_bucket == mark_bucket);
  assign write_valid = update_valid || mark_valid;
  assign write_row = update_valid ? update_bucket : mark_bucket;

  always_comb begin
    write_enable = '0;
    write_value = '0;
    if (update_valid) begin
      write_enable = update_columns;
      write_value = update_values;
    end
    if (mark_taken) begin
      write_enable = write_enable | mark_columns;
      write_value = write_value | mark_columns;
    end
  end

  // Only the written row's clock is enabled, and every row's flops take one shared
  // value: the written row as read, with the written halves replaced. During reset
  // every row is enabled and takes zeros, so the map needs no reset flops.
  logic [BUCKETS-1:0][ROW_W-1:0] row;
  logic [ROW_W-1:0]              row_written;
  logic [ROW_W-1:0]              row_value;

  assign row_written = row[write_row];
  assign row_value = rst_n ? ((row_written & ~write_enable) | (write_value & write_enable)) : '0;

  for (genvar r = 0; r < BUCKETS; r++) begin : g_row
    logic             row_write;
    logic             row_clk;
    logic [ROW_W-1:0] bits;

    assign row_write = !rst_n || (write_valid && write_row == BUCKET_W'(r));

    hte_clock_gate u_row_gate (
      .clk      (clk),
      .enable   (row_write),
      .scan_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      bits <= row_value;
    end

    assign row[r] = bits;
  end

  // read both buckets, passing this cycle's write through
  logic [ROW_W-1:0] row0;
  logic [ROW_W-1:0] row1;

  always_comb begin
    row0 = row[read_bucket0];
    row1 = row[read_bucket1];
    if (write_valid && write_row == read_bucket0) begin
      row0 = (row0 & ~write_enable) | (write_value & write_enable);
    end
    if (write_valid && write_row == read_bucket1) begin
      row1 = (row1 & ~write_enable) | (write_value & write_enable);
    end
  end

  assign read_way0 = row0[HALVES-1:0];
  assign read_way1 = row1[ROW_W-1:HALVES];

endmodule
