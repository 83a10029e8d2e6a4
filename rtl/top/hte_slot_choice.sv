// Install slot choice

module hte_slot_choice
  import hte_pkg::*;
#(
  parameter int MACRO_W = $clog2(MACROS)
) (
  input  logic [HALVES-1:0]     used_way0,
  input  logic [HALVES-1:0]     used_way1,
  input  logic                  ipv6,
  input  logic                  previous_valid,
  input  logic [MACRO_W-1:0]     previous_macro,
  output logic                  found,
  output logic                  way,
  output logic [WORD_SEL_W-1:0] word,
  output logic                  half,
  output logic [HALVES-1:0]     mark
);

  localparam int PAIRS = BUCKET_WORDS / 2;

  // count free halves of each way
  logic [HALVES-1:0] free0;
  logic [HALVES-1:0] free1;
  logic [3:0]        free_count0;
  logic [3:0]        free_count1;
  logic              way1_first;

  assign free0 = ~used_way0;
  assign free1 = ~used_way1;

  always_comb begin
    free_count0 = 4'd0;
    free_count1 = 4'd0;
    for (int h = 0; h < HALVES; h++) begin
      free_count0 = free_count0 + 4'(free0[h]);
      free_count1 = free_count1 + 4'(free1[h]);
    end
  end

  assign way1_first = free_count1 > free_count0;

  // classify words by macro
  logic [MACROS-1:0] single;
  logic [MACROS-1:0] empty;
  logic [MACROS-1:0] avoid;

  always_comb begin
    for (int k = 0; k < BUCKET_WORDS; k++) begin
      single[k] = used_way0[2 * k] ^ used_way0[2 * k + 1];
      single[BUCKET_WORDS + k] = used_way1[2 * k] ^ used_way1[2 * k + 1];
      empty[k] = free0[2 * k] && free0[2 * k + 1];
      empty[BUCKET_WORDS + k] = free1[2 * k] && free1[2 * k + 1];
    end
    avoid = '0;
    if (previous_valid) begin
      avoid[previous_macro] = 1'b1;
    end
  end

  // find an empty word in the way with more free halves
  logic [MACROS-1:0] empty_way;
  logic [MACROS-1:0] empty_preferred;
  logic [MACROS-1:0] empty_choice;

  assign empty_way = way1_first ? (empty & {{BUCKET_WORDS{1'b1}}, {BUCKET_WORDS{1'b0}}})
                                : (empty & {{BUCKET_WORDS{1'b0}}, {BUCKET_WORDS{1'b1}}});
  assign empty_preferred = empty_way & ~avoid;
  assign empty_choice = (empty_preferred != '0) ? empty_preferred : empty_way;

  // take a word holding one entry first, else an empty word
  logic [MACROS-1:0] ipv4_choice;
  logic [MACROS-1:0] ipv4_pick;
  logic [MACRO_W-1:0] ipv4_macro;

  assign ipv4_choice = (single != '0) ? single : empty_choice;
  assign ipv4_pick = ipv4_choice & (~ipv4_choice + 1'b1);

  always_comb begin
    ipv4_macro = '0;
    for (int m = 0; m < MACROS; m++) begin
      ipv4_macro = ipv4_macro | (ipv4_pick[m] ? MACRO_W'(m) : '0);
    end
  end

  // find a free aligned pair for IPv6
  logic [PAIRS-1:0] pair_free0;
  logic [PAIRS-1:0] pair_free1;
  logic [PAIRS-1:0] pair_first;
  logic [PAIRS-1:0] pair_second;
  logic [PAIRS-1:0] pair_choice;
  logic [PAIRS-1:0] pair_pick;
  logic             ipv6_way;
  logic [WORD_SEL_W-1:0] ipv6_word;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_free0[p] = &free0[4 * p +: 4];
      pair_free1[p] = &free1[4 * p +: 4];
    end
  end

  assign pair_first = way1_first ? pair_free1 : pair_free0;
  assign pair_second = way1_first ? pair_free0 : pair_free1;
  assign ipv6_way = (pair_first != '0) ? way1_first : !way1_first;
  assign pair_choice = (pair_first != '0) ? pair_first : pair_second;
  assign pair_pick = pair_choice & (~pair_choice + 1'b1);

  always_comb begin
    ipv6_word = '0;
    for (int p = 0; p < PAIRS; p++) begin
      ipv6_word = ipv6_word | (pair_pick[p] ? WORD_SEL_W'(2 * p) : '0);
    end
  end

  // mark the halves taken
  logic [HALVES-1:0] ipv4_mark;
  logic [HALVES-1:0] ipv6_mark;
  logic              ipv4_half;

  always_comb begin
    ipv4_mark = '0;
    ipv4_half = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      if (ipv4_pick[m]) begin
        ipv4_half = (m < BUCKET_WORDS) ? used_way0[2 * (m % BUCKET_WORDS)] : used_way1[2 * (m % BUCKET_WORDS)];
        ipv4_mark[2 * (m % BUCKET_WORDS) + 32'(ipv4_half)] = 1'b1;
      end
    end
    ipv6_mark = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_pick[p]) begin
        ipv6_mark[4 * p +: 4] = 4'hf;
      end
    end
  end

  always_comb begin
    if (ipv6) begin
      found = pair_free0 != '0 || pair_free1 != '0;
      way = ipv6_way;
      word = ipv6_word;
      half = 1'b0;
      mark = ipv6_mark;
    end else begin
      found = single != '0 || empty != '0;
      way = ipv4_macro >= MACRO_W'(BUCKET_WORDS);
      word = way ? WORD_SEL_W'(ipv4_macro - MACRO_W'(BUCKET_WORDS)) : WORD_SEL_W'(ipv4_macro);
      half = ipv4_half;
      mark = ipv4_mark;
    end
  end

endmodule
