// Host table engine package

package hte_pkg;

  // table geometry
  parameter int BUCKET_WORDS = 3;
  parameter int WAYS = 2;
  parameter int MACROS = WAYS * BUCKET_WORDS;
  parameter int HALVES = 2 * BUCKET_WORDS;
  parameter int BUCKET_W = 8;
  parameter int BUCKETS = 1 << BUCKET_W;
  parameter int WORD_SEL_W = 3;
  parameter int LANES = 8;

  // key and entry fields
  parameter int VRF_W = 12;
  parameter int KEY_W = 128;
  parameter int NH_W = 13;
  parameter int HASH_IN_W = VRF_W + 1 + KEY_W;

  // stored word
  parameter int WORD_W = 128;
  parameter int DATA_W = 120;
  parameter int CHECK_W = 8;
  parameter int HALF_W = 60;

  // half-word fields
  parameter int HALF_VALID = 59;
  parameter int HALF_IPV6 = 58;
  parameter int HALF_VRF_LSB = 46;
  parameter int HALF_ADDR_LSB = 14;
  parameter int HALF_NH_LSB = 1;
  parameter int HALF_LOST = 0;

  // scan chains
  parameter int LANE_CHAINS = 8;
  parameter int TOP_CHAINS = 16;
  parameter int SCAN_PORTS = TOP_CHAINS + LANES * LANE_CHAINS;

  // result kinds
  typedef enum logic [1:0] {
    RES_MISS = 2'd0,
    RES_HIT = 2'd1,
    RES_GLEAN = 2'd2,
    RES_GNQ = 2'd3
  } result_kind_t;

  // write commands
  typedef enum logic [3:0] {
    OP_NONE = 4'd0,
    OP_INSTALL4 = 4'd1,
    OP_INSTALL6 = 4'd2,
    OP_DELETE4 = 4'd3,
    OP_WRITE = 4'd4,
    OP_WRITE_RAW = 4'd5,
    OP_READ = 4'd6,
    OP_SUBNET = 4'd7,
    OP_PURGE = 4'd8,
    OP_RELEASE = 4'd9
  } write_op_t;

  // glean port word kinds
  typedef enum logic [1:0] {
    GL_GLEAN = 2'd0,
    GL_READ = 2'd1,
    GL_ECC = 2'd2
  } glean_kind_t;

  // Hamming position of each data bit: the positions 1 to 127 that are not powers of two
  function automatic int data_position(input int bit_index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < bit_index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position;
  endfunction

  // data bits that feed each Hamming check
  function automatic logic [6:0][DATA_W-1:0] hamming_masks();
    logic [6:0][DATA_W-1:0] masks;
    masks = '0;
    for (int j = 0; j < DATA_W; j++) begin
      for (int i = 0; i < 7; i++) begin
        masks[i][j] = ((data_position(j) >> i) & 1) != 0;
      end
    end
    return masks;
  endfunction

  parameter logic [6:0][DATA_W-1:0] HAMMING_MASKS = hamming_masks();

  // compute Hamming checks of a data word
  function automatic logic [6:0] hamming_checks(input logic [DATA_W-1:0] data);
    logic [6:0] checks;
    for (int i = 0; i < 7; i++) begin
      checks[i] = ^(data & HAMMING_MASKS[i]);
    end
    return checks;
  endfunction

  // encode a stored word
  function automatic logic [WORD_W-1:0] secded_encode(input logic [DATA_W-1:0] data);
    logic [6:0] checks;
    logic parity;
    checks = hamming_checks(data);
    parity = (^data) ^ (^checks);
    return {data, parity, checks};
  endfunction

  // way 0 bucket index
  function automatic logic [BUCKET_W-1:0] hash_way0(input logic [HASH_IN_W-1:0] key);
    logic [143:0] padded;
    logic [7:0] index;
    padded = {3'b000, key};
    index = '0;
    for (int i = 0; i < 18; i++) begin
      index = index ^ padded[8*i +: 8];
    end
    return index;
  endfunction

  // way 1 bucket index
  function automatic logic [BUCKET_W-1:0] hash_way1(input logic [HASH_IN_W-1:0] key);
    logic [143:0] padded;
    logic [7:0] chunk;
    logic [7:0] index;
    padded = {3'b000, key};
    index = '0;
    for (int i = 0; i < 18; i++) begin
      chunk = padded[8*i +: 8];
      index = index ^ ((chunk << (i % 8)) | (chunk >> ((8 - (i % 8)) % 8)));
    end
    return index;
  endfunction

endpackage
