// SEC-DED word decoder

module hte_lane_secded
  import hte_pkg::*;
(
  input  logic [WORD_W-1:0] stored,
  output logic [DATA_W-1:0] data,
  output logic              single_error,
  output logic              double_error
);

  logic [DATA_W-1:0] raw_data;
  logic [6:0]        syndrome;
  logic              parity;
  logic [DATA_W-1:0] flip;

  assign raw_data = stored[WORD_W-1:CHECK_W];

  // compare stored and recomputed checks
  assign syndrome = stored[6:0] ^ hamming_checks(raw_data);
  assign parity = ^stored;

  assign single_error = parity;
  assign double_error = !parity && (syndrome != 7'd0);

  // flip the data bit named by the syndrome
  for (genvar j = 0; j < DATA_W; j++) begin : g_flip
    localparam logic [6:0] POSITION = 7'(data_position(j));
    assign flip[j] = parity && (syndrome == POSITION);
  end

  assign data = raw_data ^ flip;

endmodule
