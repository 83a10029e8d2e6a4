// Core register file and CPU commands

module hte_regs
  import hte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,

  // APB crossing
  input  logic              apb_request,
  input  logic              apb_write,
  input  logic [11:0]       apb_addr,
  input  logic [31:0]       apb_wdata,
  output logic              apb_ack,
  output logic [31:0]       apb_rdata,
  output logic              irq,

  // learning unit
  output logic [15:0]       retry_timeout,
  output logic [3:0]        retry_limit,
  input  logic [4:0]        entries_in_use,
  input  logic              cnt_install,
  input  logic              cnt_table_full,
  input  logic              cnt_reply_drop,
  input  logic              cnt_cam_full,
  input  logic              cnt_retry_drop,

  // lane event sums
  input  logic [3:0]        gnq_sum,
  input  logic [3:0]        ecc_single_sum,
  input  logic [3:0]        ecc_double_sum,

  // glean bus words
  input  logic              read_valid,
  input  logic              ecc_valid,
  input  logic [2:0]        word_lane,
  input  logic [KEY_W-1:0]  word_key,

  // CPU command to the broadcast
  output logic              cpu_pending,
  output logic [3:0]        cpu_op,
  output logic              cpu_way,
  output logic [7:0]        cpu_bucket,
  output logic [2:0]        cpu_word,
  output logic              cpu_half,
  output logic [VRF_W-1:0]  cpu_vrf,
  output logic              cpu_ipv6,
  output logic [KEY_W-1:0]  cpu_key,
  output logic [NH_W-1:0]   cpu_nh,
  input  logic              cpu_sent,
  input  logic              cpu_retired
);

  // byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RETRY_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_RETRY_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [11:0] ADDR_ECC_LOCATION = 12'h040;
  localparam logic [11:0] ADDR_CMD = 12'h080;
  localparam logic [11:0] ADDR_CMD_DATA = 12'h090;
  localparam logic [11:0] ADDR_SUBNET_META = 12'h0A0;

  localparam logic [31:0] ID_VALUE = 32'h4854_4501;
  localparam int COUNTERS = 8;

  logic        request_sync;
  logic        access_phase;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic [31:0] read_value;

  logic [15:0] timeout_q;
  logic [3:0]  limit_q;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [31:0] counter [COUNTERS];
  logic [3:0]  counter_step [COUNTERS];
  logic [COUNTERS-1:0] counter_carry;
  logic        read_wait;
  logic [3:0]  gnq_q;
  logic [3:0]  ecc_single_q;
  logic [3:0]  ecc_double_q;
  logic        ecc_clear;
  logic        ecc_location_valid;
  logic [2:0]  ecc_location_lane;
  logic        ecc_location_way;
  logic [7:0]  ecc_location_bucket;
  logic [2:0]  ecc_location_word;

  logic        cmd_busy;
  logic        cmd_retired;
  logic [7:0]  cmd_read_mask;
  logic [3:0]  cmd_op;
  logic        cmd_way;
  logic [7:0]  cmd_bucket;
  logic [2:0]  cmd_word;
  logic        cmd_half;
  logic [2:0]  cmd_lane;
  logic [31:0] cmd_data [4];
  logic        meta_valid;
  logic        meta_ipv6;
  logic [7:0]  meta_length;
  logic [11:0] meta_vrf;
  logic        cmd_start;
  logic        cmd_finish;
  logic        op_known;

  // synchronize the APB request
  hte_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .data_in (apb_request),
    .data_out(request_sync)
  );

  // Take an access only while the core is ready. Otherwise the APB side ends it with an error
  // and drops the request, so none is acknowledged late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_phase <= 1'b0;
      apb_ack <= 1'b0;
    end else if (access_phase) begin
      if (!read_wait) begin
        access_phase <= 1'b0;
        apb_ack <= 1'b1;
      end
    end else if (request_sync && !apb_ack && core_ready) begin
      access_phase <= 1'b1;
    end else if (!request_sync) begin
      apb_ack <= 1'b0;
    end
  end

  // hold the access while the request is up
  always_ff @(posedge clk) begin
    if (!access_phase && request_sync && !apb_ack) begin
      access_write <= apb_write;
      access_addr <= apb_addr;
      access_wdata <= apb_wdata;
    end
  end

  assign write_strobe = access_phase && access_write;
  assign read_wait = !access_write && (access_addr[11:5] == ADDR_COUNTERS[11:5]) && (access_addr[1:0] == 2'd0) &&
                     counter_carry[access_addr[4:2]];

  // select the read data
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_RETRY_TIMEOUT: read_value = {16'd0, timeout_q};
      ADDR_RETRY_LIMIT: read_value = {28'd0, limit_q};
      ADDR_STATUS: read_value = {23'd0, entries_in_use, 2'd0, cmd_busy, core_ready};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDR_COUNTERS + 12'd0: read_value = counter[0];
      ADDR_COUNTERS + 12'd4: read_value = counter[1];
      ADDR_COUNTERS + 12'd8: read_value = counter[2];
      ADDR_COUNTERS + 12'd12: read_value = counter[3];
      ADDR_COUNTERS + 12'd16: read_value = counter[4];
      ADDR_COUNTERS + 12'd20: read_value = counter[5];
      ADDR_COUNTERS + 12'd24: read_value = counter[6];
      ADDR_COUNTERS + 12'd28: read_value = counter[7];
      ADDR_ECC_LOCATION: read_value = {ecc_location_valid, 4'd0, ecc_location_lane, 7'd0, ecc_location_way,
                                       ecc_location_bucket, 5'd0, ecc_location_word};
      ADDR_CMD: read_value = {cmd_busy, cmd_lane, cmd_half, cmd_word, cmd_bucket, 7'd0, cmd_way, 4'd0, cmd_op};
      ADDR_CMD_DATA + 12'd0: read_value = cmd_data[0];
      ADDR_CMD_DATA + 12'd4: read_value = cmd_data[1];
      ADDR_CMD_DATA + 12'd8: read_value = cmd_data[2];
      ADDR_CMD_DATA + 12'd12: read_value = cmd_data[3];
      ADDR_SUBNET_META: read_value = {meta_valid, meta_ipv6, 6'd0, meta_length, 4'd0, meta_vrf};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_phase && !access_write && !read_wait) begin
      apb_rdata <= read_value;
    end
  end

  // retry settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_q <= 16'd1024;
      limit_q <= 4'd3;
    end else if (write_strobe) begin
      if (access_addr == ADDR_RETRY_TIMEOUT) begin
        timeout_q <= access_wdata[15:0];
      end
      if (access_addr == ADDR_RETRY_LIMIT) begin
        limit_q <= access_wdata[3:0];
      end
    end
  end

  // zero acts as one
  assign retry_timeout = (timeout_q == 16'd0) ? 16'd1 : timeout_q;
  assign retry_limit = (limit_q == 4'd0) ? 4'd1 : limit_q;

  // interrupts
  assign irq_set = {cmd_finish, cnt_table_full, ecc_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write_strobe && access_addr == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~access_wdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_strobe && access_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // register the lane event sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnq_q <= '0;
      ecc_single_q <= '0;
      ecc_double_q <= '0;
    end else begin
      gnq_q <= gnq_sum;
      ecc_single_q <= ecc_single_sum;
      ecc_double_q <= ecc_double_sum;
    end
  end

  // count events
  assign counter_step[0] = 4'(cnt_install);
  assign counter_step[1] = 4'(cnt_table_full);
  assign counter_step[2] = 4'(cnt_reply_drop);
  assign counter_step[3] = 4'(cnt_cam_full);
  assign counter_step[4] = 4'(cnt_retry_drop);
  assign counter_step[5] = gnq_q;
  assign counter_step[6] = ecc_single_q;
  assign counter_step[7] = ecc_double_q;

  // The low byte takes the step and the upper bits take its carry a cycle later, to keep the
  // 32-bit add out of one cycle. A read waits a cycle while a carry is pending.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [8:0] low_sum;

    assign low_sum = {1'b0, counter[index][7:0]} + 9'(counter_step[index]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
        counter_carry[index] <= 1'b0;
      end else begin
        counter[index][7:0] <= low_sum[7:0];
        counter_carry[index] <= low_sum[8];
        if (counter_carry[index]) begin
          counter[index][31:8] <= counter[index][31:8] + 24'd1;
        end
      end
    end
  end

  // capture the last ECC report
  assign ecc_clear = write_strobe && (access_addr == ADDR_IRQ_STATUS) && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_location_valid <= 1'b0;
      ecc_location_lane <= '0;
      ecc_location_way <= 1'b0;
      ecc_location_bucket <= '0;
      ecc_location_word <= '0;
    end else if (ecc_valid) begin
      ecc_location_valid <= 1'b1;
      ecc_location_lane <= word_lane;
      ecc_location_way <= word_key[12];
      ecc_location_bucket <= word_key[11:4];
      ecc_location_word <= word_key[2:0];
    end else if (ecc_clear) begin
      ecc_location_valid <= 1'b0;
      ecc_location_lane <= '0;
      ecc_location_way <= 1'b0;
      ecc_location_bucket <= '0;
      ecc_location_word <= '0;
    end
  end

  // start a command
  assign op_known = (access_wdata[3:0] == OP_WRITE) || (access_wdata[3:0] == OP_WRITE_RAW) ||
                    (access_wdata[3:0] == OP_READ) || (access_wdata[3:0] == OP_SUBNET) ||
                    (access_wdata[3:0] == OP_DELETE4);
  assign cmd_start = write_strobe && (access_addr == ADDR_CMD) && !cmd_busy && op_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op <= '0;
      cmd_way <= 1'b0;
      cmd_bucket <= '0;
      cmd_word <= '0;
      cmd_half <= 1'b0;
      cmd_lane <= '0;
    end else if (write_strobe && access_addr == ADDR_CMD && !cmd_busy) begin
      cmd_op <= access_wdata[3:0];
      cmd_way <= access_wdata[8];
      cmd_bucket <= access_wdata[23:16];
      cmd_word <= access_wdata[26:24];
      cmd_half <= access_wdata[27];
      cmd_lane <= access_wdata[30:28];
    end
  end

  // A read ends when the chosen lane's word is in and every lane has answered, so a late word
  // from another lane can never land in the next read's data.
  assign cmd_finish = cmd_busy && !cpu_pending && cmd_retired &&
                      ((cmd_op != OP_READ) || (cmd_read_mask == 8'hFF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
      cpu_pending <= 1'b0;
      cmd_retired <= 1'b0;
      cmd_read_mask <= '0;
    end else if (cmd_start) begin
      cmd_busy <= 1'b1;
      cpu_pending <= 1'b1;
      cmd_retired <= 1'b0;
      cmd_read_mask <= '0;
    end else begin
      if (cmd_finish) begin
        cmd_busy <= 1'b0;
      end
      if (cpu_sent) begin
        cpu_pending <= 1'b0;
      end
      if (cpu_retired) begin
        cmd_retired <= 1'b1;
      end
      if (read_valid && cmd_busy && cmd_op == OP_READ) begin
        cmd_read_mask[word_lane] <= 1'b1;
      end
    end
  end

  // command data, replaced by the chosen lane's word on a read
  for (genvar index = 0; index < 4; index++) begin : g_data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_data[index] <= '0;
      end else if (read_valid && cmd_busy && cmd_op == OP_READ && word_lane == cmd_lane) begin
        cmd_data[index] <= word_key[32*index +: 32];
      end else if (write_strobe && access_addr == ADDR_CMD_DATA + 12'(4 * index)) begin
        cmd_data[index] <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
      meta_ipv6 <= 1'b0;
      meta_length <= '0;
      meta_vrf <= '0;
    end else if (write_strobe && access_addr == ADDR_SUBNET_META) begin
      meta_valid <= access_wdata[31];
      meta_ipv6 <= access_wdata[30];
      meta_length <= access_wdata[23:16];
      meta_vrf <= access_wdata[11:0];
    end
  end

  // present the command
  assign cpu_op = cmd_op;
  assign cpu_way = cmd_way;
  assign cpu_bucket = cmd_bucket;
  assign cpu_word = cmd_word;
  assign cpu_half = cmd_half;
  assign cpu_vrf = meta_vrf;
  assign cpu_ipv6 = meta_ipv6;
  assign cpu_key = {cmd_data[3], cmd_data[2], cmd_data[1], cmd_data[0]};
  assign cpu_nh = {meta_valid, 4'd0, meta_length};

endmodule
