// Broadcast arbiter and write tracking

module hte_broadcast
  import hte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,

  // forward and flush releases
  input  logic              fr_valid,
  input  logic              fr_flush,
  input  logic [VRF_W-1:0]  fr_vrf,
  input  logic              fr_ipv6,
  input  logic [KEY_W-1:0]  fr_key,
  input  logic [NH_W-1:0]   fr_nh,
  output logic              fr_ready,

  // install stream
  input  logic              ic_valid,
  input  logic [3:0]        ic_op,
  input  logic              ic_way,
  input  logic [7:0]        ic_bucket,
  input  logic [2:0]        ic_word,
  input  logic              ic_half,
  input  logic [VRF_W-1:0]  ic_vrf,
  input  logic              ic_ipv6,
  input  logic [KEY_W-1:0]  ic_key,
  input  logic [NH_W-1:0]   ic_nh,
  input  logic [3:0]        ic_entry,
  output logic              ic_ready,

  // drop releases
  input  logic              dr_valid,
  input  logic [VRF_W-1:0]  dr_vrf,
  input  logic              dr_ipv6,
  input  logic [KEY_W-1:0]  dr_key,
  output logic              dr_ready,

  // CPU command
  input  logic              cpu_pending,
  input  logic [3:0]        cpu_op,
  input  logic              cpu_way,
  input  logic [7:0]        cpu_bucket,
  input  logic [2:0]        cpu_word,
  input  logic              cpu_half,
  input  logic [VRF_W-1:0]  cpu_vrf,
  input  logic              cpu_ipv6,
  input  logic [KEY_W-1:0]  cpu_key,
  input  logic [NH_W-1:0]   cpu_nh,
  output logic              cpu_sent,
  output logic              cpu_retired,

  // occupancy update for CPU writes
  output logic              cu_valid,
  output logic              cu_way,
  output logic [7:0]        cu_bucket,
  output logic [2:0]        cu_word,
  output logic [1:0]        cu_mask,
  output logic [1:0]        cu_bits,

  // acknowledges and install completion
  input  logic [LANES-1:0]  done_west,
  output logic              dn_valid,
  output logic [3:0]        dn_entry,

  // station 0
  output logic              cmd_lane,
  output logic              cmd_release,
  output logic [3:0]        cmd_op,
  output logic              cmd_way,
  output logic [7:0]        cmd_bucket,
  output logic [2:0]        cmd_word,
  output logic              cmd_half,
  output logic [VRF_W-1:0]  cmd_vrf,
  output logic              cmd_ipv6,
  output logic [KEY_W-1:0]  cmd_key,
  output logic [NH_W-1:0]   cmd_nh,
  output logic              cmd_flush,
  output logic              cmd_drop
);

  localparam int DEPTH = 8;
  localparam logic [3:0] FULL_CREDIT = 4'(DEPTH);

  logic [LANES-1:0] done_q;
  logic [3:0]       credit [LANES];
  logic [3:0]       credit_next [LANES];
  logic [3:0]       done_count [LANES];
  logic             credit_ok;
  logic             credit_ok_next;
  logic             retire;
  logic             lane_ok;
  logic             take_fr;
  logic             take_ic;
  logic             take_cpu;
  logic             take_dr;

  logic             list_cpu [DEPTH];
  logic [3:0]       list_entry [DEPTH];
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;

  // register the acknowledges at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= done_west;
    end
  end

  // check completion
  always_comb begin
    retire = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      retire = retire && (done_count[lane] != 4'd0);
    end
  end

  // pick in priority order
  assign lane_ok = core_ready && credit_ok;
  assign take_fr = core_ready && fr_valid;
  assign take_ic = lane_ok && !fr_valid && ic_valid;
  assign take_cpu = lane_ok && !fr_valid && !ic_valid && cpu_pending;
  assign take_dr = core_ready && !fr_valid && !(lane_ok && (ic_valid || cpu_pending)) && dr_valid;

  assign fr_ready = core_ready;
  assign ic_ready = lane_ok && !fr_valid;
  assign dr_ready = core_ready && !fr_valid && !(lane_ok && (ic_valid || cpu_pending));
  assign cpu_sent = take_cpu;

  // drive station 0
  assign cmd_lane = take_ic || take_cpu;
  assign cmd_release = take_fr || take_dr;

  always_comb begin
    cmd_op = OP_RELEASE;
    cmd_way = 1'b0;
    cmd_bucket = '0;
    cmd_word = '0;
    cmd_half = 1'b0;
    cmd_vrf = dr_vrf;
    cmd_ipv6 = dr_ipv6;
    cmd_key = dr_key;
    cmd_nh = '0;
    cmd_flush = 1'b0;
    cmd_drop = 1'b1;
    if (fr_valid) begin
      cmd_vrf = fr_vrf;
      cmd_ipv6 = fr_ipv6;
      cmd_key = fr_key;
      cmd_nh = fr_nh;
      cmd_flush = fr_flush;
      cmd_drop = 1'b0;
    end else if (ic_valid && lane_ok) begin
      cmd_op = ic_op;
      cmd_way = ic_way;
      cmd_bucket = ic_bucket;
      cmd_word = ic_word;
      cmd_half = ic_half;
      cmd_vrf = ic_vrf;
      cmd_ipv6 = ic_ipv6;
      cmd_key = ic_key;
      cmd_nh = ic_nh;
      cmd_drop = 1'b0;
    end else if (cpu_pending && lane_ok) begin
      cmd_op = cpu_op;
      cmd_way = cpu_way;
      cmd_bucket = cpu_bucket;
      cmd_word = cpu_word;
      cmd_half = cpu_half;
      cmd_vrf = cpu_vrf;
      cmd_ipv6 = cpu_ipv6;
      cmd_key = cpu_key;
      cmd_nh = cpu_nh;
      cmd_drop = 1'b0;
    end
  end

  release_op : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cmd_release |-> cmd_op == OP_RELEASE);
  lane_op : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cmd_lane |-> cmd_op != OP_RELEASE);

  // count credits and acknowledges per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign credit_next[lane] = credit[lane] - 4'(cmd_lane) + 4'(done_q[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= FULL_CREDIT;
        done_count[lane] <= '0;
      end else begin
        credit[lane] <= credit_next[lane];
        done_count[lane] <= done_count[lane] + 4'(done_q[lane]) - 4'(retire);
      end
    end

    credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit[lane] <= FULL_CREDIT);
  end

  // register the credit check, which every ready depends on
  always_comb begin
    credit_ok_next = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      credit_ok_next = credit_ok_next && (credit_next[lane] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b1;
    end else begin
      credit_ok <= credit_ok_next;
    end
  end

  // keep the order of lane commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (cmd_lane) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (retire) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_lane) begin
      list_cpu[write_ptr] <= take_cpu;
      list_entry[write_ptr] <= ic_entry;
    end
  end

  // report the retired command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      cpu_retired <= 1'b0;
    end else begin
      dn_valid <= retire && !list_cpu[read_ptr];
      cpu_retired <= retire && list_cpu[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      dn_entry <= list_entry[read_ptr];
    end
  end

  // send the occupancy of a CPU write or delete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_valid <= 1'b0;
    end else begin
      cu_valid <= take_cpu && (cpu_op == OP_WRITE || cpu_op == OP_WRITE_RAW || cpu_op == OP_DELETE4);
    end
  end

  always_ff @(posedge clk) begin
    if (take_cpu) begin
      cu_way <= cpu_way;
      cu_bucket <= cpu_bucket;
      cu_word <= cpu_word;
      if (cpu_op == OP_DELETE4) begin
        cu_mask <= cpu_half ? 2'b10 : 2'b01;
        cu_bits <= 2'b00;
      end else if (cpu_op == OP_WRITE_RAW) begin
        cu_mask <= 2'b11;
        cu_bits <= {cpu_key[127], cpu_key[67]};
      end else begin
        cu_mask <= 2'b11;
        cu_bits <= {cpu_key[119], cpu_key[59]};
      end
    end
  end

endmodule
