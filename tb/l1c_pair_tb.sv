`timescale 1ns/1ps

module l1c_pair_tb;

  // CLOCKS, RESETS AND SCAN
  real         period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_ring_in;
  logic        scan_ring_out;

  // CORE, AXI AND ACE PORTS, INDEX 0 FOR CACHE A AND 1 FOR CACHE B
  logic         core_req_valid [2];
  logic         core_req_ready [2];
  logic [2:0]   core_req_id [2];
  logic [31:0]  core_req_addr [2];
  logic         core_req_write [2];
  logic [63:0]  core_req_wdata [2];
  logic [7:0]   core_req_strb [2];
  logic         core_rsp_valid [2];
  logic [2:0]   core_rsp_id [2];
  logic [63:0]  core_rsp_rdata [2];
  logic         core_rsp_error [2];
  logic         axi_awvalid [2];
  logic         axi_awready [2];
  logic [3:0]   axi_awid [2];
  logic [31:0]  axi_awaddr [2];
  logic [7:0]   axi_awlen [2];
  logic [2:0]   axi_awsize [2];
  logic [1:0]   axi_awburst [2];
  logic         axi_awlock [2];
  logic [3:0]   axi_awcache [2];
  logic [2:0]   axi_awprot [2];
  logic [2:0]   axi_awsnoop [2];
  logic [1:0]   axi_awdomain [2];
  logic [1:0]   axi_awbar [2];
  logic         axi_wvalid [2];
  logic         axi_wready [2];
  logic [127:0] axi_wdata [2];
  logic [15:0]  axi_wstrb [2];
  logic         axi_wlast [2];
  logic         axi_bvalid [2];
  logic         axi_bready [2];
  logic [3:0]   axi_bid [2];
  logic [1:0]   axi_bresp [2];
  logic         axi_arvalid [2];
  logic         axi_arready [2];
  logic [3:0]   axi_arid [2];
  logic [31:0]  axi_araddr [2];
  logic [7:0]   axi_arlen [2];
  logic [2:0]   axi_arsize [2];
  logic [1:0]   axi_arburst [2];
  logic         axi_arlock [2];
  logic [3:0]   axi_arcache [2];
  logic [2:0]   axi_arprot [2];
  logic [3:0]   axi_arsnoop [2];
  logic [1:0]   axi_ardomain [2];
  logic [1:0]   axi_arbar [2];
  logic         axi_rvalid [2];
  logic         axi_rready [2];
  logic [3:0]   axi_rid [2];
  logic [127:0] axi_rdata [2];
  logic [3:0]   axi_rresp [2];
  logic         axi_rlast [2];
  logic         axi_rack [2];
  logic         axi_wack [2];
  logic         ace_acvalid [2];
  logic         ace_acready [2];
  logic [31:0]  ace_acaddr [2];
  logic [3:0]   ace_acsnoop [2];
  logic [2:0]   ace_acprot [2];
  logic         ace_crvalid [2];
  logic         ace_crready [2];
  logic [4:0]   ace_crresp [2];
  logic         ace_cdvalid [2];
  logic         ace_cdready [2];
  logic [127:0] ace_cddata [2];
  logic         ace_cdlast [2];

  // SAFETY AND RING
  logic        mismatch;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  l1c_pair dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_ring_in     (scan_ring_in),
    .scan_ring_out    (scan_ring_out),
    .core_a_req_valid (core_req_valid[0]),
    .core_a_req_ready (core_req_ready[0]),
    .core_a_req_id    (core_req_id[0]),
    .core_a_req_addr  (core_req_addr[0]),
    .core_a_req_write (core_req_write[0]),
    .core_a_req_wdata (core_req_wdata[0]),
    .core_a_req_strb  (core_req_strb[0]),
    .core_a_rsp_valid (core_rsp_valid[0]),
    .core_a_rsp_id    (core_rsp_id[0]),
    .core_a_rsp_rdata (core_rsp_rdata[0]),
    .core_a_rsp_error (core_rsp_error[0]),
    .axi_a_awvalid   (axi_awvalid[0]),
    .axi_a_awready   (axi_awready[0]),
    .axi_a_awid      (axi_awid[0]),
    .axi_a_awaddr    (axi_awaddr[0]),
    .axi_a_awlen     (axi_awlen[0]),
    .axi_a_awsize    (axi_awsize[0]),
    .axi_a_awburst   (axi_awburst[0]),
    .axi_a_awlock    (axi_awlock[0]),
    .axi_a_awcache   (axi_awcache[0]),
    .axi_a_awprot    (axi_awprot[0]),
    .axi_a_awsnoop   (axi_awsnoop[0]),
    .axi_a_awdomain  (axi_awdomain[0]),
    .axi_a_awbar     (axi_awbar[0]),
    .axi_a_wvalid    (axi_wvalid[0]),
    .axi_a_wready    (axi_wready[0]),
    .axi_a_wdata     (axi_wdata[0]),
    .axi_a_wstrb     (axi_wstrb[0]),
    .axi_a_wlast     (axi_wlast[0]),
    .axi_a_bvalid    (axi_bvalid[0]),
    .axi_a_bready    (axi_bready[0]),
    .axi_a_bid       (axi_bid[0]),
    .axi_a_bresp     (axi_bresp[0]),
    .axi_a_arvalid   (axi_arvalid[0]),
    .axi_a_arready   (axi_arready[0]),
    .axi_a_arid      (axi_arid[0]),
    .axi_a_araddr    (axi_araddr[0]),
    .axi_a_arlen     (axi_arlen[0]),
    .axi_a_arsize    (axi_arsize[0]),
    .axi_a_arburst   (axi_arburst[0]),
    .axi_a_arlock    (axi_arlock[0]),
    .axi_a_arcache   (axi_arcache[0]),
    .axi_a_arprot    (axi_arprot[0]),
    .axi_a_arsnoop   (axi_arsnoop[0]),
    .axi_a_ardomain  (axi_ardomain[0]),
    .axi_a_arbar     (axi_arbar[0]),
    .axi_a_rvalid    (axi_rvalid[0]),
    .axi_a_rready    (axi_rready[0]),
    .axi_a_rid       (axi_rid[0]),
    .axi_a_rdata     (axi_rdata[0]),
    .axi_a_rresp     (axi_rresp[0]),
    .axi_a_rlast     (axi_rlast[0]),
    .axi_a_rack      (axi_rack[0]),
    .axi_a_wack      (axi_wack[0]),
    .ace_a_acvalid   (ace_acvalid[0]),
    .ace_a_acready   (ace_acready[0]),
    .ace_a_acaddr    (ace_acaddr[0]),
    .ace_a_acsnoop   (ace_acsnoop[0]),
    .ace_a_acprot    (ace_acprot[0]),
    .ace_a_crvalid   (ace_crvalid[0]),
    .ace_a_crready   (ace_crready[0]),
    .ace_a_crresp    (ace_crresp[0]),
    .ace_a_cdvalid   (ace_cdvalid[0]),
    .ace_a_cdready   (ace_cdready[0]),
    .ace_a_cddata    (ace_cddata[0]),
    .ace_a_cdlast    (ace_cdlast[0]),
    .core_b_req_valid (core_req_valid[1]),
    .core_b_req_ready (core_req_ready[1]),
    .core_b_req_id    (core_req_id[1]),
    .core_b_req_addr  (core_req_addr[1]),
    .core_b_req_write (core_req_write[1]),
    .core_b_req_wdata (core_req_wdata[1]),
    .core_b_req_strb  (core_req_strb[1]),
    .core_b_rsp_valid (core_rsp_valid[1]),
    .core_b_rsp_id    (core_rsp_id[1]),
    .core_b_rsp_rdata (core_rsp_rdata[1]),
    .core_b_rsp_error (core_rsp_error[1]),
    .axi_b_awvalid   (axi_awvalid[1]),
    .axi_b_awready   (axi_awready[1]),
    .axi_b_awid      (axi_awid[1]),
    .axi_b_awaddr    (axi_awaddr[1]),
    .axi_b_awlen     (axi_awlen[1]),
    .axi_b_awsize    (axi_awsize[1]),
    .axi_b_awburst   (axi_awburst[1]),
    .axi_b_awlock    (axi_awlock[1]),
    .axi_b_awcache   (axi_awcache[1]),
    .axi_b_awprot    (axi_awprot[1]),
    .axi_b_awsnoop   (axi_awsnoop[1]),
    .axi_b_awdomain  (axi_awdomain[1]),
    .axi_b_awbar     (axi_awbar[1]),
    .axi_b_wvalid    (axi_wvalid[1]),
    .axi_b_wready    (axi_wready[1]),
    .axi_b_wdata     (axi_wdata[1]),
    .axi_b_wstrb     (axi_wstrb[1]),
    .axi_b_wlast     (axi_wlast[1]),
    .axi_b_bvalid    (axi_bvalid[1]),
    .axi_b_bready    (axi_bready[1]),
    .axi_b_bid       (axi_bid[1]),
    .axi_b_bresp     (axi_bresp[1]),
    .axi_b_arvalid   (axi_arvalid[1]),
    .axi_b_arready   (axi_arready[1]),
    .axi_b_arid      (axi_arid[1]),
    .axi_b_araddr    (axi_araddr[1]),
    .axi_b_arlen     (axi_arlen[1]),
    .axi_b_arsize    (axi_arsize[1]),
    .axi_b_arburst   (axi_arburst[1]),
    .axi_b_arlock    (axi_arlock[1]),
    .axi_b_arcache   (axi_arcache[1]),
    .axi_b_arprot    (axi_arprot[1]),
    .axi_b_arsnoop   (axi_arsnoop[1]),
    .axi_b_ardomain  (axi_ardomain[1]),
    .axi_b_arbar     (axi_arbar[1]),
    .axi_b_rvalid    (axi_rvalid[1]),
    .axi_b_rready    (axi_rready[1]),
    .axi_b_rid       (axi_rid[1]),
    .axi_b_rdata     (axi_rdata[1]),
    .axi_b_rresp     (axi_rresp[1]),
    .axi_b_rlast     (axi_rlast[1]),
    .axi_b_rack      (axi_rack[1]),
    .axi_b_wack      (axi_wack[1]),
    .ace_b_acvalid   (ace_acvalid[1]),
    .ace_b_acready   (ace_acready[1]),
    .ace_b_acaddr    (ace_acaddr[1]),
    .ace_b_acsnoop   (ace_acsnoop[1]),
    .ace_b_acprot    (ace_acprot[1]),
    .ace_b_crvalid   (ace_crvalid[1]),
    .ace_b_crready   (ace_crready[1]),
    .ace_b_crresp    (ace_crresp[1]),
    .ace_b_cdvalid   (ace_cdvalid[1]),
    .ace_b_cdready   (ace_cdready[1]),
    .ace_b_cddata    (ace_cddata[1]),
    .ace_b_cdlast    (ace_cdlast[1])
,
    .mismatch         (mismatch),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // COMMON STATE
  // The bench state is public so that Verilator keeps every read of a variable that another process
  // writes. Without it, Verilator 5.046 carried constants across the test's waits and dropped checks.
  /*verilator public_flat_rw_on*/

  // The tests, the register access, the queueing of requests, the waits and fail are kept out of line
  // (no_inline_task), because inlined they made the main sequence one coroutine of 280,000 lines of C++ that
  // took the compiler 23 minutes. Verilator's IMPURE warning about their writes to bench state is off. Of the
  // design's inputs they write only rst_n and ring_rst_n, which reach the design through value-change triggers,
  // and every run's log is the same as with inlining.
  /*verilator lint_off IMPURE*/
  localparam int CORE_A = 0;
  localparam int CORE_B = 1;
  localparam int EXTERNAL = 2;
  localparam int RING_NODE = 1;

  longint cycle;
  longint cycle_limit;
  int     error_count;
  string  test_name;
  int     seed;
  bit     trace;
  bit     lockstep_mode;
  bit     mode_changing;
  bit     core_reset_active;
  bit     ring_reset_active;
  int     hit_latency_max;
  bit     hit_latency_measured;
  int     mismatch_latency_max;
  int     mode_change_max;
  real    hits_per_cycle;
  bit     clk_stopped;
  bit     ring_clk_stopped;

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'($urandom % limit);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return int'($urandom % 1000) < permille;
  endfunction

  function automatic logic [63:0] random_dword();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void fail(string text);
    /*verilator no_inline_task*/
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // ADDRESS MAP OF THE TRAFFIC
  // Region 0 lines are written by core A, region 1 by core B, region 2 by A on even and B on odd
  // doublewords, region 3 by the fabric's external master. Every core reads every region.
  function automatic logic [31:0] make_address(int region, int tag, int set, int dword);
    logic [1:0] region_bits;
    logic [3:0] tag_bits;
    logic [5:0] set_bits;
    logic [2:0] dword_bits;
    region_bits = region[1:0];
    tag_bits = tag[3:0];
    set_bits = set[5:0];
    dword_bits = dword[2:0];
    return {4'h8, 10'd0, region_bits, tag_bits, set_bits, dword_bits, 3'b000};
  endfunction

  function automatic int dword_owner(logic [31:0] address);
    case (address[17:16])
      2'd0:    return CORE_A;
      2'd1:    return CORE_B;
      2'd2:    return address[3] ? CORE_B : CORE_A;
      default: return EXTERNAL;
    endcase
  endfunction

  // FABRIC MEMORY
  logic [127:0] memory [logic [27:0]];

  function automatic logic [63:0] initial_dword(logic [28:0] dword_address);
    return {3'b010, dword_address, 3'b101, ~dword_address};
  endfunction

  function automatic logic [127:0] memory_beat(logic [27:0] beat_address);
    if (memory.exists(beat_address))
      return memory[beat_address];
    return {initial_dword({beat_address, 1'b1}), initial_dword({beat_address, 1'b0})};
  endfunction

  function automatic logic [63:0] memory_dword(logic [28:0] dword_address);
    logic [127:0] beat;
    beat = memory_beat(dword_address[28:1]);
    return dword_address[0] ? beat[127:64] : beat[63:0];
  endfunction

  `include "l1c_tb_core.svh"
  `include "l1c_tb_fabric.svh"
  `include "l1c_tb_ring.svh"
  `include "l1c_tb_tests.svh"
  `include "l1c_tb_cases.svh"
  `include "l1c_tb_wb.svh"
  `include "l1c_tb_stream.svh"
  `include "l1c_tb_scrub.svh"
  `include "l1c_tb_entry_wait.svh"
  `include "l1c_tb_power_up.svh"
  `include "l1c_tb_refetch.svh"

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;

    // a test may stop the core clock low
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  // The ring clock starts at an odd offset so that its edges wander against the core clock. A test may hold it
  // low from power-up.
  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever begin
      #2.5;
      if (ring_clk || !ring_clk_stopped)
        ring_clk = ~ring_clk;
    end
  end

  // CYCLE LOOP OF THE CORE DOMAIN
  always @(posedge clk) begin
    cycle++;
    core_sample();
    fabric_sample();
    lockstep_sample();
    mode_watch();
    traffic_generate();
    fabric_advance();
    core_advance();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
  end

  always @(negedge clk) begin
    core_drive();
    fabric_drive();
  end

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cycle = 0;
    cycle_limit = 200000;
    error_count = 0;
    hit_latency_max = 0;
    hit_latency_measured = 1'b0;
    mismatch_latency_max = -1;
    mode_change_max = -1;
    hits_per_cycle = -1.0;
    entry_snoops_answered = 0;
    entry_snoops_waited = 0;
    lockstep_mode = 1'b0;
    mode_changing = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    core_reset_active = 1'b1;
    ring_reset_active = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_init();
    fabric_init();
    ring_init();
    run_test();
    wind_down();
    finish_bench();
  end

  task automatic finish_bench();
    final_checks();
    if (hits_per_cycle >= 0.0)
      $display("FIGURE hits_per_cycle %0.3f", hits_per_cycle);
    if (hit_latency_measured)
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (mismatch_latency_max >= 0)
      $display("FIGURE mismatch_latency_cycles %0d", mismatch_latency_max);
    if (mode_change_max >= 0)
      $display("FIGURE mode_change_cycles %0d", mode_change_max);
    $display("snoops that met a write-back entry: %0d answered from it, %0d after its write response", entry_snoops_answered,
             entry_snoops_waited);
    $display("test %s seed %0d: %0d cycles, %0d errors", test_name, seed, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  /*verilator public_off*/

endmodule
