// Write command FIFO

module hte_lane_write_fifo
  import hte_pkg::*;
  import hte_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  command_t    push_command,

  output logic        head_valid,
  output command_t    head_command,
  input  logic        head_take,

  input  logic        retire,

  input  lookup_key_t early_probe,
  output logic        probe_match
);

  localparam int DEPTH = 8;

  logic [3:0]       tail;
  logic [3:0]       issue;
  logic [2:0]       oldest;
  logic [DEPTH-1:0] held;
  command_t         entry [DEPTH];
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] key_equal;
  logic [DEPTH-1:0] fresh;
  logic             push_key_command;
  logic             push_equal;

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue <= '0;
      oldest <= '0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (head_take) begin
        issue <= issue + 4'd1;
      end
      if (retire) begin
        oldest <= oldest + 3'd1;
      end
    end
  end

  // hold each entry from push to retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (tail[2:0] == 3'(i))) begin
          held[i] <= 1'b1;
        end else if (retire && (oldest == 3'(i))) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     load;
    logic     gated_clk;
    logic     key_command;
    command_t stored;

    assign load = push && (tail[2:0] == 3'(i));

    hte_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_command;
    end

    assign entry[i] = stored;

    // compare keys a stage ahead. An entry written at the last edge takes the compare with its command.
    always_ff @(posedge clk) begin
      key_equal[i] <= {stored.vrf, stored.ipv6, stored.key} == early_probe;
    end

    assign key_command = (stored.op == OP_INSTALL4)
                         || (stored.op == OP_INSTALL6)
                         || (stored.op == OP_PURGE);
    assign entry_match[i] = held[i] && key_command && (fresh[i] ? push_equal : key_equal[i]);
  end

  // note the entry written at the last edge
  assign push_key_command = (push_command.op == OP_INSTALL4)
                            || (push_command.op == OP_INSTALL6)
                            || (push_command.op == OP_PURGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        fresh[i] <= push && (tail[2:0] == 3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    push_equal <= push_key_command && ({push_command.vrf, push_command.ipv6, push_command.key} == early_probe);
  end

  assign probe_match = |entry_match;

  // show the oldest command not yet taken by the engine
  assign head_valid = (issue != tail);
  assign head_command = entry[issue[2:0]];

endmodule
