// Reset check testbench

`timescale 1ns / 1ps

// Sample outputs
// A data output is sampled only while its valid is high.
`define LOOK(list, signal) list.look(`"signal`", $isunknown(signal), $sformatf("%h", signal))
`define LOOK_IF(list, valid, signal) if (valid === 1'b1) `LOOK(list, signal)

// Watch list shared by both levels
class watch_list;
  string names[$];
  string value[string];
  string snapshot[string][string];
  int unknown[string];

  function void look(string name, bit is_unknown, string text);
    if (!value.exists(name)) begin
      names.push_back(name);
      unknown[name] = 0;
    end
    value[name] = text;
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        $display("%t: %s is unknown (%s)", $time, name, text);
      end
      unknown[name]++;
    end
  endfunction

  function void take(string phase);
    foreach (names[i]) begin
      snapshot[phase][names[i]] = value[names[i]];
    end
  endfunction

  function string at(string phase, string name);
    string text;
    if (!snapshot.exists(phase) || !snapshot[phase].exists(name)) begin
      return "-";
    end
    text = snapshot[phase][name];
    return text.len() > 8 ? {text.substr(0, 4), "..."} : text;
  endfunction

  function string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function int report();
    int failed = 0;
    $display("%s%s%s%s%s%s", pad("output", 17), pad("reset", 9), pad("release", 9), pad("clear", 9), pad("last", 34),
             "unknown samples");
    foreach (names[i]) begin
      $display("%s%s%s%s%s%0d", pad(names[i], 17), pad(at("reset", names[i]), 9), pad(at("release", names[i]), 9),
               pad(at("clear", names[i]), 9), pad(value[names[i]], 34), unknown[names[i]]);
      if (unknown[names[i]] != 0) begin
        failed++;
      end
    end
    return failed;
  endfunction
endclass

// Top
module hte_xcheck_tb;
  import hte_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int PRESET_CYCLES = 5;
  localparam int CLEAR_LIMIT = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  logic              req_valid [LANES];
  logic [11:0]       req_vrf [LANES];
  logic              req_ipv6 [LANES];
  logic [127:0]      req_key [LANES];
  wire               req_ready [LANES];
  wire               res_valid [LANES];
  wire  [1:0]        res_kind [LANES];
  wire  [12:0]       res_nh [LANES];

  logic              rpl_valid = 1'b0;
  logic [11:0]       rpl_vrf = '0;
  logic              rpl_ipv6 = 1'b0;
  logic [127:0]      rpl_key = '0;
  logic [12:0]       rpl_nh = '0;
  wire               rpl_ready;
  wire               sol_valid;
  wire  [11:0]       sol_vrf;
  wire               sol_ipv6;
  wire  [127:0]      sol_key;
  logic              sol_ready = 1'b0;
  wire               rel_valid;
  wire               rel_flush;
  wire               rel_drop;
  wire  [11:0]       rel_vrf;
  wire               rel_ipv6;
  wire  [127:0]      rel_key;
  wire  [12:0]       rel_nh;

  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [11:0]       apb_paddr = '0;
  logic [31:0]       apb_pwdata = '0;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire               apb_irq;

  watch_list core = new();
  watch_list apb = new();
  logic [31:0] read_data;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane] = 1'b0;
      req_vrf[lane] = '0;
      req_ipv6[lane] = 1'b0;
      req_key[lane] = '0;
    end
  end

`define LANE_PORTS(n) \
    .req``n``_valid(req_valid[n]), .req``n``_vrf(req_vrf[n]), .req``n``_ipv6(req_ipv6[n]), \
    .req``n``_key(req_key[n]), .req``n``_ready(req_ready[n]), .res``n``_valid(res_valid[n]), \
    .res``n``_kind(res_kind[n]), .res``n``_nh(res_nh[n]),

  hte dut (
    .clk, .rst_n, .scan_en, .scan_in, .scan_out,
    `LANE_PORTS(0)
    `LANE_PORTS(1)
    `LANE_PORTS(2)
    `LANE_PORTS(3)
    `LANE_PORTS(4)
    `LANE_PORTS(5)
    `LANE_PORTS(6)
    `LANE_PORTS(7)
    .rpl_valid, .rpl_vrf, .rpl_ipv6, .rpl_key, .rpl_nh, .rpl_ready,
    .sol_valid, .sol_vrf, .sol_ipv6, .sol_key, .sol_ready,
    .rel_valid, .rel_flush, .rel_drop, .rel_vrf, .rel_ipv6, .rel_key, .rel_nh,
    .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .apb_irq
  );

  // Sample the core outputs
  task automatic sample_core();
    for (int lane = 0; lane < LANES; lane++) begin
      core.look($sformatf("req%0d_ready", lane), $isunknown(req_ready[lane]), $sformatf("%b", req_ready[lane]));
      core.look($sformatf("res%0d_valid", lane), $isunknown(res_valid[lane]), $sformatf("%b", res_valid[lane]));
      core.look($sformatf("res%0d_kind", lane), $isunknown(res_kind[lane]), $sformatf("%h", res_kind[lane]));
      if (res_valid[lane] === 1'b1) begin
        core.look($sformatf("res%0d_nh", lane), $isunknown(res_nh[lane]), $sformatf("%h", res_nh[lane]));
      end
    end
    `LOOK(core, rpl_ready);
    `LOOK(core, sol_valid);
    `LOOK(core, rel_valid);
    `LOOK(core, rel_flush);
    `LOOK(core, rel_drop);
    `LOOK_IF(core, sol_valid, sol_vrf);
    `LOOK_IF(core, sol_valid, sol_ipv6);
    `LOOK_IF(core, sol_valid, sol_key);
    `LOOK_IF(core, rel_valid, rel_vrf);
    `LOOK_IF(core, rel_valid, rel_ipv6);
    `LOOK_IF(core, rel_valid, rel_key);
    `LOOK_IF(core, rel_valid, rel_nh);
  endtask

  // Sample the APB outputs
  task automatic sample_apb();
    `LOOK(apb, apb_pready);
    `LOOK(apb, apb_pslverr);
    `LOOK(apb, apb_irq);
    if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
      `LOOK(apb, apb_prdata);
    end
  endtask

  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;

  always @(negedge clk) begin
    if (core_watch) sample_core();
  end

  always @(negedge pclk) begin
    if (apb_watch) sample_apb();
  end

  // Read an APB register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 200);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1) begin
      $display("APB read of 0x%03h got no pready in 200 cycles", address);
      data = 'x;
    end
  endtask

  int clear_cycles;
  realtime release_time;
  bit all_ready;
  int lane_results [LANES];

  // Hold the resets, release them and wait for the clear
  initial begin
    int failed;

    // Turn the assertions off until the resets are known
    // Their disable conditions read the synchronized reset, which is unknown for the first few cycles.
    $timeformat(-9, 1, " ns", 10);
    $assertoff(0, dut);

    $display("reset check of hte: %0d clk and %0d pclk cycles of reset, every register unknown", RESET_CYCLES, PRESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES - 1) @(negedge clk);
        core_watch = 1'b1;
        @(negedge clk);
        #0.1 core.take("reset");
        $asserton(0, dut);
        rst_n = 1'b1;
        release_time = $realtime;
        $display("%t: rst_n released", $time);
        @(negedge clk);
        #0.1 core.take("release");
      end
      begin
        repeat (PRESET_CYCLES - 1) @(negedge pclk);
        apb_watch = 1'b1;
        @(negedge pclk);
        #0.1 apb.take("reset");
        presetn = 1'b1;
        $display("%t: presetn released", $time);
        @(negedge pclk);
        #0.1 apb.take("release");
      end
    join

    // wait for the table clear
    clear_cycles = 0;
    do begin
      @(negedge clk);
      clear_cycles++;
      all_ready = rpl_ready === 1'b1;
      for (int lane = 0; lane < LANES; lane++) all_ready &= req_ready[lane] === 1'b1;
    end while (!all_ready && clear_cycles < CLEAR_LIMIT);
    if (all_ready) begin
      $display("%t: every ready is high %0d cycles after the rst_n release", $time, int'($realtime - release_time));
    end else begin
      $display("%t: the ready outputs are still not all high after %0d cycles", $time, CLEAR_LIMIT);
    end
    repeat (16) @(negedge clk);
    #0.1 core.take("clear");
    apb.take("clear");

    // look up one key on every lane
    $display("%t: sol_ready high, one lookup on every lane", $time);
    sol_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane] = 1'b1;
      req_vrf[lane] = 12'h001;
      req_key[lane] = 128'h0a00_0001 + lane;
      lane_results[lane] = 0;
    end
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) req_valid[lane] = 1'b0;
    repeat (40) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) lane_results[lane] += res_valid[lane] === 1'b1;
    end

    // read the identity and status registers
    apb_read(12'h000, read_data);
    $display("%t: ID reads 0x%08h", $time, read_data);
    apb_read(12'h00c, read_data);
    $display("%t: STATUS reads 0x%08h", $time, read_data);
    repeat (8) @(negedge pclk);

    $display("");
    failed = core.report() + apb.report();
    if (!all_ready) failed++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_results[lane] != 1) begin
        $display("lane %0d gave %0d results for one request", lane, lane_results[lane]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("XCHECK PASS hte");
    end else begin
      $display("XCHECK FAIL hte: %0d outputs unknown or checks missed", failed);
      $error("reset check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("XCHECK FAIL hte: watchdog");
    $fatal(1, "watchdog");
  end
endmodule

// Lane
module hte_lane_xcheck_tb;
  import hte_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int CLEAR_LIMIT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic req_valid = 1'b0;
  logic [VRF_W-1:0] req_vrf = '0;
  logic req_ipv6 = 1'b0;
  logic [KEY_W-1:0] req_key = '0;
  wire  req_ready;
  wire  res_valid;
  wire  [1:0] res_kind;
  wire  [NH_W-1:0] res_nh;
  logic wr_valid = 1'b0;
  logic [3:0] wr_op = '0;
  logic wr_way = 1'b0;
  logic [BUCKET_W-1:0] wr_bucket = '0;
  logic [2:0] wr_word = '0;
  logic wr_half = 1'b0;
  logic [VRF_W-1:0] wr_vrf = '0;
  logic wr_ipv6 = 1'b0;
  logic [KEY_W-1:0] wr_key = '0;
  logic [NH_W-1:0] wr_nh = '0;
  wire  wr_done;
  logic gl_grant = 1'b0;
  wire  gl_valid;
  wire  [1:0] gl_kind;
  wire  [VRF_W-1:0] gl_vrf;
  wire  gl_ipv6;
  wire  [KEY_W-1:0] gl_key;
  wire  stat_gnq;
  wire  stat_ecc_single;
  wire  stat_ecc_double;
  wire  stat_ready;

  watch_list core = new();

  always #0.5 clk = ~clk;

  hte_lane dut (.*);

  bit watch = 1'b0;
  int results = 0;

  // Sample the outputs
  always @(negedge clk) begin
    if (watch) begin
      `LOOK(core, req_ready);
      `LOOK(core, res_valid);
      `LOOK(core, res_kind);
      `LOOK(core, wr_done);
      `LOOK(core, gl_valid);
      `LOOK(core, stat_gnq);
      `LOOK(core, stat_ecc_single);
      `LOOK(core, stat_ecc_double);
      `LOOK(core, stat_ready);
      `LOOK_IF(core, res_valid, res_nh);
      `LOOK_IF(core, gl_valid, gl_kind);
      `LOOK_IF(core, gl_valid, gl_vrf);
      `LOOK_IF(core, gl_valid, gl_ipv6);
      `LOOK_IF(core, gl_valid, gl_key);
      results += res_valid === 1'b1;
    end
  end

  // Hold the reset, release it and wait for the clear
  initial begin
    int failed;
    int clear_cycles;

    $timeformat(-9, 1, " ns", 10);
    $display("reset check of hte_lane: %0d clk cycles of reset, every register unknown", RESET_CYCLES);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    watch = 1'b1;
    @(negedge clk);
    #0.1 core.take("reset");
    rst_n = 1'b1;
    $display("%t: rst_n released", $time);
    @(negedge clk);
    #0.1 core.take("release");

    // wait for the table clear
    clear_cycles = 0;
    do begin
      @(negedge clk);
      clear_cycles++;
    end while (req_ready !== 1'b1 && clear_cycles < CLEAR_LIMIT);
    if (req_ready === 1'b1) begin
      $display("%t: req_ready is high %0d cycles after the reset release", $time, clear_cycles);
    end else begin
      $display("%t: req_ready is still not high after %0d cycles", $time, CLEAR_LIMIT);
    end
    repeat (16) @(negedge clk);
    #0.1 core.take("clear");

    // look up one key
    $display("%t: one lookup", $time);
    results = 0;
    req_valid = 1'b1;
    req_vrf = 12'h001;
    req_key = 128'h0a00_0001;
    @(negedge clk);
    req_valid = 1'b0;
    repeat (40) @(negedge clk);

    $display("");
    failed = core.report();
    if (req_ready !== 1'b1) failed++;
    if (results != 1) begin
      $display("the lane gave %0d results for one request", results);
      failed++;
    end
    if (failed == 0) begin
      $display("XCHECK PASS hte_lane");
    end else begin
      $display("XCHECK FAIL hte_lane: %0d outputs unknown or checks missed", failed);
      $error("reset check failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("XCHECK FAIL hte_lane: watchdog");
    $fatal(1, "watchdog");
  end
endmodule
