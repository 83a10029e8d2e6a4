// Drop release queue

module hte_drop_queue
  import hte_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int POINTER_W = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush_sent,

  // gleans that found the CAM full
  input  logic                 glean_drop,
  input  logic [HASH_IN_W-1:0] glean_drop_key,
  input  logic [1:0]           gleans_pending,

  // entries dropped after the retry limit
  input  logic                 retry_drop,
  input  logic [HASH_IN_W-1:0] retry_drop_key,
  output logic                 drop_reserve,

  // drop release stream
  output logic                 dr_valid,
  output logic [VRF_W-1:0]     dr_vrf,
  output logic                 dr_ipv6,
  output logic [KEY_W-1:0]     dr_key,
  input  logic                 dr_ready,
  output logic [4:0]           drop_free
);

  logic [DEPTH-1:0][HASH_IN_W-1:0] slot_key;
  logic [POINTER_W-1:0]            write_pointer;
  logic [POINTER_W-1:0]            read_pointer;
  logic [POINTER_W:0]              count;

  // push one drop a cycle
  logic                 push;
  logic [HASH_IN_W-1:0] push_key;
  logic                 pop;

  // The retry drop selects the key, because glean_drop comes late from the CAM match and
  // would otherwise steer the data of every slot. The two never push together.
  assign push = glean_drop || retry_drop;
  assign push_key = retry_drop ? retry_drop_key : glean_drop_key;
  assign pop = dr_valid && dr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic                 slot_clk;
    logic [HASH_IN_W-1:0] key;

    hte_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_W'(s)),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key <= push_key;
    end

    assign slot_key[s] = key;
  end

  // offer the head slot
  logic [HASH_IN_W-1:0] head_key;

  assign head_key = slot_key[read_pointer];
  assign dr_valid = count != '0;
  assign dr_vrf = head_key[HASH_IN_W-1 -: VRF_W];
  assign dr_ipv6 = head_key[KEY_W];
  assign dr_key = head_key[KEY_W-1:0];

  // One slot is kept back from the figure given to the glean grant, so a retry drop
  // always has room. It is spent by a retry drop and given back by the next pop, after
  // which the granted gleans again fit beside the queue.
  logic [POINTER_W+1:0] claimed;

  assign claimed = (POINTER_W + 2)'(count) + (POINTER_W + 2)'(gleans_pending) + 1'b1;
  assign drop_free = (claimed >= (POINTER_W + 2)'(DEPTH)) ? 5'd0 : 5'(DEPTH - claimed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_reserve <= 1'b1;
    end else if (pop) begin
      drop_reserve <= 1'b1;
    end else if (retry_drop) begin
      drop_reserve <= 1'b0;
    end
  end

  // check that no drop release can pass the flush
  flush_first: assert property (@(posedge clk) disable iff (!rst_n)
    dr_valid |-> flush_sent);

  // check that the queue never overflows and takes one drop a cycle
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count < (POINTER_W + 1)'(DEPTH) || pop);

  one_push: assert property (@(posedge clk) disable iff (!rst_n)
    !(glean_drop && retry_drop));

endmodule
