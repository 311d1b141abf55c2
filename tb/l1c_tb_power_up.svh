  // POWER-UP ORDER AND THE RING REQUEST
  // Every flop starts at 0 in this simulator, so a power-up here never begins with the ring node's request high.
  // The power-up order is run for its own sake, and the ring reset case below brings the same request flop high
  // under an asserted ring reset with port signals alone.

  // Both resets low from power-up, the core reset released and the core ports used before the ring clock's first
  // edge, then the ring reset released after two ring_clk edges. Must be called at time 0.
  task automatic start_up_core_first();
    /*verilator no_inline_task*/
    ring_clk_stopped = 1'b1;
    start_up_state();
    repeat (3) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    wait_ready(50);
    core_load(CORE_A, make_address(0, 9, 2, 1));
    core_load(CORE_B, make_address(1, 9, 2, 1));
    wait_quiet(2000);
    if (ring_cycle != 0)
      fail("the ring clock ran before the core ports were used");

    ring_clk_stopped = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID after the core reset was released first");
    ring_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after the core reset was released first");
    ring_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after the core reset was released first");
    ring_expect(REG_INJECT_FILL, 32'h0, 32'hFFFFFFFF, "INJECT_FILL after the core reset was released first");
    ring_expect(REG_INJECT_ARRAY, 32'h0, 32'hFFFFFFFF, "INJECT_ARRAY after the core reset was released first");
  endtask

  // A CTRL write reaches the node while the core domain is in reset. The ring reset comes 0.1 ns after the edge
  // that raised the request, and the core reset ends 0.1 ns later, so the core domain leaves its reset before the
  // next ring_clk edge. The core domain has not seen the request, so it must be dropped.
  task automatic ring_reset_drops_request();
    /*verilator no_inline_task*/
    ring_wait_sent();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    #(period_ns * 0.1);
    check_reset_outputs();
    core_abandon();
    fabric_abandon();
    ctrl_frame_ended = 1'b0;
    fork
      begin
        logic [31:0] ignored;
        ring_access(1'b1, REG_CTRL, 32'd1, 1'b1, ignored);
      end
    join_none

    // The last byte is sampled 2.5 ns before ctrl_frame_end
    wait (ctrl_frame_ended);
    #(ctrl_frame_end - 2.4 - $realtime);
    ring_rst_n = 1'b0;
    ring_reset_active = 1'b1;
    ring_abandon();
    #(0.1);
    golden_from_memory();
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_tx_queue = {};
    ring_tx_index = -1;
    ring_tx_gap = 0;
    #(1.7);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a CTRL write that a ring reset dropped");
    ring_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after a CTRL write that a ring reset dropped");
    wait_quiet(2000);
  endtask

  // A ring read that reaches the core domain during a core reset alone is answered when the reset ends.
  bit          reset_read_answered;
  logic [31:0] reset_read_value;

  task automatic ring_request_over_core_reset();
    /*verilator no_inline_task*/
    int waited;
    reset_read_answered = 1'b0;
    fork
      begin
        ring_read(REG_ID, reset_read_value);
        reset_read_answered = 1'b1;
      end
    join_none
    core_reset_pulse(60);
    waited = 0;
    while (!reset_read_answered && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!reset_read_answered)
      fail("a ring read that reached the core domain during a core reset was not answered");
    else if (reset_read_value !== 32'h4C314302)
      fail($sformatf("ID reads %h in a ring read over a core reset", reset_read_value));
    wait_quiet(2000);
  endtask
