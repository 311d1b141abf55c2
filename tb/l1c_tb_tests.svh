  // RANDOM TRAFFIC
  logic [25:0] traffic_lines [$];
  bit          traffic_on [2];
  int          traffic_store_percent;
  int          traffic_full_strobe_percent;
  int          traffic_locality_percent;
  logic [25:0] traffic_last_line [2];

  function automatic logic [25:0] line_of(int region, int tag, int set);
    logic [31:0] address;
    address = make_address(region, tag, set, 0);
    return address[31:6];
  endfunction

  // Lines of all four regions in a few sets, with more tags than ways so that lines are evicted.
  task automatic build_pool(int first_set, int set_count, int tag_count);
    traffic_lines = {};
    snoop_lines = {};
    for (int set = first_set; set < first_set + set_count; set++)
      for (int tag = 0; tag < tag_count; tag++)
        for (int region = 0; region < 4; region++) begin
          traffic_lines.push_back(line_of(region, tag, set));
          snoop_lines.push_back(line_of(region, tag, set));
        end
  endtask

  function automatic core_op_t random_op(int core);
    core_op_t    op;
    logic [25:0] line;
    int          dword;
    bit          store;
    int          region;
    if (chance(traffic_locality_percent))
      line = traffic_last_line[core];
    else
      line = traffic_lines[random_below(traffic_lines.size())];
    traffic_last_line[core] = line;
    region = int'(line[11:10]);
    dword = random_below(8);
    store = chance(traffic_store_percent);
    if (store) begin
      if (region == 3 || (region == 0 && core == CORE_B) || (region == 1 && core == CORE_A))
        store = 1'b0;
      else if (region == 2)
        dword = 2 * random_below(4) + core;
    end
    op.write = store;
    op.address = {line, 3'(dword), 3'b000};
    op.data = random_dword();
    op.strobe = chance(traffic_full_strobe_percent) ? 8'hFF : 8'($urandom) | (8'd1 << random_below(8));
    op.chosen_id = 4'b0000;
    return op;
  endfunction

  task automatic traffic_generate();
    for (int core = 0; core < 2; core++)
      if (traffic_on[core] && rst_n && !(core_mirror && core == CORE_B) && core_queue[core].size() < 2)
        core_queue[core].push_back(random_op(core));
  endtask

  task automatic traffic_defaults();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    traffic_store_percent = 40;
    traffic_full_strobe_percent = 70;
    traffic_locality_percent = 40;
    traffic_lines = {};
    traffic_last_line[0] = line_of(0, 0, 0);
    traffic_last_line[1] = line_of(1, 0, 0);
  endtask

  // RESETS
  task automatic start_up_state();
    traffic_defaults();
    reset_probe = 1'b0;
    mismatch_pulses = 0;
    mismatch_allowed = 1'b0;
    mode_watch_state = 0;
    mode_figure = 1'b0;
    mode_deferred = {};
    mode_deferred_delay = {};
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_active = 1'b1;
    ring_reset_active = 1'b1;
  endtask

  task automatic start_up();
    start_up_state();
    repeat (6) @(posedge clk);
    #(0.37);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    wait_ready(50);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(core_req_ready[0] === 1'b1 && core_req_ready[1] === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("core ports not ready %0d cycles after reset", limit));
  endtask

  // The reset is asserted between clock edges, so the outputs must fall without a clock.
  task automatic core_reset_pulse(int length);
    longint accepted_before [2];
    bit     presented [2];
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    reset_probe = 1'b1;
    #(period_ns * 0.1);
    check_reset_outputs();
    core_abandon();
    fabric_abandon();
    lockstep_mode = 1'b0;
    core_mirror = 1'b0;
    mirror_check = 1'b0;
    mode_changing = 1'b0;
    mode_watch_state = 0;
    repeat (length) @(posedge clk);
    reset_probe = 1'b0;
    for (int core = 0; core < 2; core++)
      if (!core_presenting[core])
        core_load(core, make_address(core, 10, 3 + core, 2));
    @(posedge clk);
    golden_from_memory();
    #(period_ns * 0.63);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    if (trace)
      $display("%0d core reset released", cycle);

    // The synchronizer releases at the second edge and req_ready rises at the third, so a request held
    // through the reset is taken at the fourth edge after rst_n rises.
    for (int core = 0; core < 2; core++) begin
      accepted_before[core] = core_accepted[core];
      presented[core] = core_presenting[core];
    end
    repeat (3) @(posedge clk);
    #(period_ns * 0.1);
    for (int core = 0; core < 2; core++)
      if (core_accepted[core] != accepted_before[core])
        fail($sformatf("core %s: request taken before req_ready may rise after the reset", core ? "B" : "A"));
    @(posedge clk);
    #(period_ns * 0.1);
    for (int core = 0; core < 2; core++)
      if (presented[core] && core_accepted[core] == accepted_before[core])
        fail($sformatf("core %s: request held through the reset not taken in the first cycle of req_ready", core ? "B" : "A"));
  endtask

  // Returns at the second ring_clk edge after the release, so the caller's next frame starts in the first cycle.
  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    #(1.1);
    ring_rst_n = 1'b0;
    ring_reset_active = 1'b1;
    #(0.2);
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid not low at once on ring reset");
    ring_abandon();

    // frames sent into the reset are lost, whatever their node
    ring_foreign(ring_frame(2'b00, 6'd9, 8'h02, $urandom));
    ring_foreign(ring_frame(2'b00, 6'(RING_NODE), REG_ID, 32'd0));
    repeat (length) @(posedge ring_clk);
    ring_tx_queue = {};
    ring_tx_index = -1;
    ring_tx_gap = 0;
    #(1.7);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    repeat (2) @(posedge ring_clk);
  endtask

  // MODE CHANGE
  int     mode_watch_state;
  int     mode_watch_low;
  longint mode_watch_start;
  longint mode_watch_end;
  bit     mode_figure;
  int     mode_outstanding [2];
  string  mode_deferred [$];
  int     mode_deferred_delay [$];

  // Commands of a directed case that run while the next mode change is in progress.
  task automatic run_deferred();
    string command;
    int    delay;
    while (mode_deferred.size() != 0) begin
      command = mode_deferred.pop_front();
      delay = mode_deferred_delay.pop_front();
      repeat (delay) @(posedge clk);
      run_command(command, 0, "deferred");
    end
  endtask

  // The hold is told from the short ready drops of forced cycles by lasting at least 16 cycles.
  task automatic mode_watch();
    case (mode_watch_state)
      1: if (ctrl_frame_ended && $realtime > ctrl_frame_end) begin
           mode_watch_start = cycle;
           mode_outstanding[0] = core_in_flight[0];
           mode_outstanding[1] = core_in_flight[1];
           mode_watch_low = 0;
           mode_watch_state = 2;
         end
      2: begin
           for (int core = 0; core < 2; core++)
             if (core_in_flight[core] > mode_outstanding[core])
               mode_outstanding[core] = core_in_flight[core];
           mode_watch_low = core_req_ready[0] === 1'b0 ? mode_watch_low + 1 : 0;
           if (mode_watch_low >= 16)
             mode_watch_state = 3;
         end
      3: if (core_req_ready[0] === 1'b1) begin
           mode_watch_end = cycle;
           mode_watch_state = 4;
         end
      default: ;
    endcase
  endtask

  task automatic wait_snoops_drained(int limit);
    int waited;
    waited = 0;
    while (snoop_count() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("external snoops not drained before a mode change");
  endtask

  // Requests a mode change through CTRL and measures it as the bench figure defines it.
  task automatic change_mode(bit target);
    /*verilator no_inline_task*/
    logic [31:0] value;
    logic [31:0] ignored;
    int          waited;
    int          counted;
    bit          no_change;
    no_change = target == lockstep_mode;
    mode_changing = 1'b1;
    mirror_check = 1'b0;
    wait_snoops_drained(2000);
    ctrl_frame_ended = 1'b0;
    mode_watch_state = no_change ? 0 : 1;
    ring_access(1'b1, REG_CTRL, {31'd0, target}, 1'b1, ignored);
    fork
      run_deferred();
    join_none
    if (!no_change) begin
      waited = 0;
      while (mode_watch_state != 4 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (mode_watch_state != 4) begin
        fail($sformatf("mode change to %s did not complete (watch state %0d)", target ? "lockstep" : "split", mode_watch_state));
        mode_watch_state = 0;
      end else begin
        counted = int'(mode_watch_end - mode_watch_start);
        $display("mode change to %s: %0d cycles at the ports", target ? "lockstep" : "split", counted);
        if (mode_figure && counted > mode_change_max)
          mode_change_max = counted;
      end
    end
    if (!no_change && mode_watch_state == 4) begin
      check_walk_complete(CORE_A);
      if (target)
        check_walk_complete(CORE_B);
    end
    lockstep_mode = target;
    core_mirror = target;
    if (target) begin
      core_presenting[CORE_B] = 1'b0;
      core_queue[CORE_B] = {};
    end
    forget_ownership();
    mode_changing = 1'b0;
    waited = 0;
    do begin
      ring_read(REG_STATUS, value);
      waited++;
    end while (value[1] === 1'b1 && waited < 50);
    if (value[1:0] !== {1'b0, target})
      fail($sformatf("STATUS %h after the mode change, expected mode %b and not busy", value, target));
    if (!no_change && mode_watch_state == 4) begin
      ring_read(REG_MODE_CYCLES, value);
      $display("MODE_CYCLES reads %0d", value);
      if (value > 32'(counted) || value == 32'd0)
        fail($sformatf("MODE_CYCLES %0d against %0d counted at the ports", value, counted));
    end
    repeat (6) @(posedge clk);
    if (target)
      mirror_check = 1'b1;
  endtask

  // HIT LATENCY
  // Lines of one region are loaded, then read again with nothing else running, so every read hits.
  task automatic hit_phase(int core, int region, int tag);
    logic [31:0] address;
    for (int set = 0; set < 16; set++)
      core_load(core, make_address(region, tag, set * 4 + 1, 0));
    wait_quiet(3000);
    measure_hits = 1'b1;
    for (int set = 0; set < 16; set++)
      for (int dword = 0; dword < 8; dword++) begin
        address = make_address(region, tag, set * 4 + 1, dword);
        core_load(core, address);
      end
    core_wait_idle(2000);
    measure_hits = 1'b0;
  endtask

  task automatic hit_phase_both();
    int saved_snoops;
    int saved_writes;
    saved_snoops = fabric_snoop_permille;
    saved_writes = fabric_external_write_permille;
    fabric_snoop_permille = 0;
    fabric_external_write_permille = 0;
    wait_quiet(5000);
    fork
      hit_phase(CORE_A, 0, 9);
      if (!lockstep_mode)
        hit_phase(CORE_B, 1, 9);
    join
    fabric_snoop_permille = saved_snoops;
    fabric_external_write_permille = saved_writes;
  endtask

  // FINAL DATA CHECKS
  // Every doubleword of a sample of lines is read back by its writer, or by core A for the fabric's lines.
  task automatic read_back(int line_count);
    logic [25:0] lines [$];
    logic [25:0] line;
    int          core;
    foreach (golden_history[dword_address])
      if (dword_address[2:0] == 3'd0)
        lines.push_back(dword_address[28:3]);
    lines.shuffle();
    for (int index = 0; index < lines.size() && index < line_count; index++) begin
      line = lines[index];
      for (int dword = 0; dword < 8; dword++) begin
        core = dword_owner({line, 3'(dword), 3'b000});
        if (core == EXTERNAL || (lockstep_mode && core == CORE_B))
          core = CORE_A;
        core_load(core, {line, 3'(dword), 3'b000});
      end
    end
    wait_quiet(20000);
  endtask

  // After a mode change's walk every written value must be in memory.
  task automatic verify_memory(string when);
    int bad;
    bad = 0;
    foreach (golden_history[dword_address]) begin
      if (golden_poison[dword_address])
        continue;
      if (memory_dword(dword_address) !== golden_latest(dword_address)) begin
        if (bad < 4)
          fail($sformatf("%s: memory at %h holds %h, last written %h", when, {dword_address, 3'b000},
                         memory_dword(dword_address), golden_latest(dword_address)));
        bad++;
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d doublewords missing from memory", when, bad));
  endtask

  // Stops the external master and lets every transaction end before the final checks.
  task automatic wind_down();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    fabric_snoop_permille = 0;
    fabric_external_write_permille = 0;
    wait_quiet(20000);
  endtask

  task automatic final_checks();
    for (int core = 0; core < 2; core++) begin
      if (core_in_flight[core] != 0 && !core_reset_active)
        fail($sformatf("core %s: %0d requests still without a response", core ? "B" : "A", core_in_flight[core]));
    end
    foreach (error_credit[key])
      if (error_credit[key] != 0)
        fail($sformatf("read error response for line %h on port %s never reached the core", {key[25:0], 6'b0}, key[26] ? "B" : "A"));
    if (txn_list.size() != 0)
      fail($sformatf("%0d fabric transactions still open at the end", txn_list.size()));
    foreach (entry_cases[index])
      if (!entry_cases[index].entry_seen)
        fail($sformatf("snoop %b to line %h never met the write-back entry that its case arranged", entry_cases[index].code,
                       {entry_cases[index].line, 6'b0}));
    for (int port = 0; port < 2; port++)
      if (cd_groups[port].size() != 0 || cd_count[port] != 0)
        fail($sformatf("port %s: snoop data without a snoop response that announced it", port ? "B" : "A"));
    if (ring_pending || ring_pass_frames.size() != 0)
      fail("ring frames still outstanding at the end");
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "backpressure": test_backpressure();
      "lockstep":     test_lockstep();
      "mode":         test_mode();
      "ecc":          test_ecc();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "ring":         test_ring();
      "cases":        test_cases();
      "wb_error":     test_wb_error();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic run_traffic(int cycles);
    traffic_on[0] = 1'b1;
    traffic_on[1] = !lockstep_mode;
    repeat (cycles) @(posedge clk);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
  endtask

  task automatic test_workload();
    /*verilator no_inline_task*/
    int     window;
    start_up();
    cycle_limit = 60000;

    // working set of 128 lines per cache, two ways of every set
    for (int set = 0; set < 64; set++)
      for (int tag = 0; tag < 2; tag++) begin
        core_load(CORE_A, make_address(0, tag, set, 0));
        core_load(CORE_B, make_address(1, tag, set, 0));
      end
    wait_quiet(8000);

    // window of back-to-back load hits on both caches
    window = 512;
    measure_hits = 1'b1;
    measure_window = 1'b1;
    for (int index = 0; index < window; index++) begin
      core_load(CORE_A, make_address(0, index % 2, (index / 2) % 64, index % 8));
      core_load(CORE_B, make_address(1, (index / 3) % 2, (index * 5) % 64, (index * 3) % 8));
    end
    core_wait_idle(4000);
    measure_hits = 1'b0;
    measure_window = 1'b0;
    for (int core = 0; core < 2; core++) begin
      real rate;
      rate = real'(window_responses[core]) / real'(window_last[core] - window_first[core] + 1);
      $display("core %s: %0d load hits answered in %0d cycles", core ? "B" : "A", window_responses[core],
               window_last[core] - window_first[core] + 1);
      if (window_responses[core] != window)
        fail($sformatf("core %s: %0d of %0d window loads answered", core ? "B" : "A", window_responses[core], window));
      if (hits_per_cycle < 0.0 || rate < hits_per_cycle)
        hits_per_cycle = rate;
    end

    // mixed traffic for the activity
    build_pool(0, 16, 3);
    traffic_store_percent = 35;
    fabric_snoop_permille = 20;
    fabric_external_write_permille = 3;
    fabric_read_delay_max = 12;
    run_traffic(4000);
    wait_quiet(5000);
    read_back(12);

    // No error was injected, so a count here means a check byte that does not match its data
    ring_expect(REG_ECC_A, 32'd0, 32'hFFFFFFFF, "ECC_A after the workload, with no error injected");
    ring_expect(REG_ECC_B, 32'd0, 32'hFFFFFFFF, "ECC_B after the workload, with no error injected");
  endtask

  task automatic random_knobs();
    fabric_ready_percent = 70 + random_below(30);
    fabric_response_ready_percent = 70 + random_below(30);
    fabric_beat_gap_percent = random_below(30);
    fabric_read_delay_min = 1;
    fabric_read_delay_max = 4 + random_below(24);
    fabric_b_delay_max = random_below(8);
    fabric_shared_percent = random_below(50);
    fabric_dirty_percent = random_below(40);
    fabric_error_percent = random_below(5);
    fabric_snoop_permille = 20 + random_below(60);
    fabric_external_write_permille = random_below(12);
    core_valid_percent[0] = 60 + random_below(41);
    core_valid_percent[1] = 60 + random_below(41);
    traffic_store_percent = 25 + random_below(40);
  endtask

  task automatic test_random();
    /*verilator no_inline_task*/
    start_up();
    cycle_limit = 60000;
    random_knobs();
    build_pool(random_below(8) * 8, 6, 3);
    run_traffic(12000);
    wait_quiet(5000);
    build_pool(random_below(8) * 8 + 3, 2, 6);
    run_traffic(4000);
    wait_quiet(5000);
    fabric_error_percent = 0;
    hit_phase_both();
    read_back(24);

    // Read errors of the fabric give uncorrectable counts, but nothing here makes a correctable error
    ring_expect(REG_ECC_A, 32'd0, 32'h00FF00FF, "ECC_A corrected counts after random traffic");
    ring_expect(REG_ECC_B, 32'd0, 32'h00FF00FF, "ECC_B corrected counts after random traffic");
  endtask

  task automatic test_backpressure();
    /*verilator no_inline_task*/
    start_up();
    cycle_limit = 60000;
    build_pool(8, 4, 3);
    fabric_ready_percent = 45;
    fabric_response_ready_percent = 40;
    fabric_beat_gap_percent = 50;
    fabric_read_delay_min = 1;
    fabric_read_delay_max = 40;
    fabric_b_delay_max = 20;
    fabric_snoop_permille = 40;
    fabric_external_write_permille = 5;
    core_valid_percent[0] = 50;
    core_valid_percent[1] = 50;
    run_traffic(10000);
    wait_quiet(8000);
    fabric_ready_percent = 100;
    fabric_response_ready_percent = 100;
    fabric_beat_gap_percent = 0;
    core_valid_percent[0] = 100;
    core_valid_percent[1] = 100;
    read_back(16);
  endtask

  // Arms INJECT_FILL, starts a fill on core A and measures the mismatch from A's corrupted beat.
  task automatic fill_injection(int bit_index, logic [31:0] address, logic [25:0] first_line, int count);
    logic [31:0] value;
    int          pulses_before;
    int          waited;
    int          latency;
    wait_quiet(3000);
    ring_write(REG_INJECT_FILL, {23'd0, 1'b1, 1'b0, 7'(bit_index)});
    pulses_before = mismatch_pulses;
    mismatch_allowed = 1'b1;
    mirror_data_check = 1'b0;
    fill_watch = 1'b1;
    forced_rresp[CORE_A].push_back(0);
    core_load(CORE_A, address);
    waited = 0;
    while (mismatch_pulses == pulses_before && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (mismatch_pulses == pulses_before || fill_watch) begin
      fail($sformatf("no mismatch after INJECT_FILL of bit %0d", bit_index));
    end else begin
      latency = int'(mismatch_last - fill_watch_cycle);
      $display("mismatch %0d cycles after A's R beat", latency);
      if (latency > mismatch_latency_max)
        mismatch_latency_max = latency;
    end
    wait_quiet(3000);
    if (mismatch_pulses != pulses_before + 1)
      fail($sformatf("%0d mismatch pulses for one corrupted beat", mismatch_pulses - pulses_before));
    ring_expect(REG_INJECT_FILL, 32'd0, 32'h100, "INJECT_FILL arm after the beat");
    ring_expect(REG_STATUS, 32'h5, 32'h7, "STATUS with the sticky mismatch");
    if (count == 0) begin
      external_snoop(CORE_A, address, 4'b1001, -1);
      wait_quiet(3000);
      return;
    end
    ring_expect(REG_MISMATCH_ADDR, {count == 1 ? fill_watch_line : first_line, 6'b0}, 32'hFFFFFFFF, "MISMATCH_ADDR");
    ring_expect(REG_MISMATCH_COUNT, count, 32'hFFFF, "MISMATCH_COUNT");
    ring_write(REG_MISMATCH_COUNT, 32'd0);
    ring_expect(REG_MISMATCH_COUNT, 32'd0, 32'hFFFF, "MISMATCH_COUNT after the clear");
    ring_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after the clear");
    ring_expect(REG_MISMATCH_ADDR, 32'd0, 32'hFFFFFFFF, "MISMATCH_ADDR after the clear");

    // Cache B now holds a line that differs from A's, so both copies are dropped.
    external_snoop(CORE_A, address, 4'b1001, -1);
    wait_quiet(3000);
    mismatch_allowed = 1'b0;
    mirror_data_check = 1'b1;
  endtask

  task automatic test_lockstep();
    /*verilator no_inline_task*/
    logic [31:0] value;
    int          pulses_after_a;
    start_up();
    cycle_limit = 160000;
    build_pool(16, 4, 3);
    traffic_store_percent = 50;
    run_traffic(1500);
    wait_quiet(5000);
    change_mode(1'b1);

    // lockstep traffic with snoops to A and to port B
    fabric_snoop_permille = 30;
    fabric_read_delay_max = 14;
    fabric_ready_percent = 85;
    fabric_response_ready_percent = 85;
    fabric_beat_gap_percent = 15;
    run_traffic(5000);
    wait_quiet(5000);
    fabric_snoop_permille = 0;
    fabric_ready_percent = 100;
    fabric_response_ready_percent = 100;
    fabric_beat_gap_percent = 0;
    hit_phase_both();
    if (mismatch_pulses != 0)
      fail($sformatf("%0d mismatch pulses in lockstep with no fault", mismatch_pulses));

    // comparator self-test through B's fill copy
    fill_injection(0, make_address(0, 12, 5, 0), '0, 1);
    fill_injection(77, make_address(0, 13, 6, 3), '0, 1);
    fill_injection(127, make_address(2, 12, 7, 6), '0, 0);
    fill_injection(64, make_address(2, 13, 8, 1), line_of(2, 12, 7), 2);

    // a single data error in B is corrected without a mismatch
    core_store(CORE_A, make_address(0, 14, 9, 2), 64'h0123456789ABCDEF, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b1, 1'b0, 1'b1, 1'b0, 7'd5});
    core_store(CORE_A, make_address(0, 14, 9, 2), 64'h1122334455667788, 8'hFF);
    wait_quiet(2000);
    ring_expect(REG_INJECT_ARRAY, 32'd0, 32'h100, "INJECT_ARRAY arm after the write");
    core_load(CORE_A, make_address(0, 14, 9, 2));
    wait_quiet(2000);
    ring_read(REG_ECC_B, value);
    if (value[7:0] == 8'd0)
      fail($sformatf("ECC_B %h: the corrected data error in cache B was not counted", value));
    ring_expect(REG_ECC_A, 32'd0, 32'hFFFFFFFF, "ECC_A with no error in A");
    if (mismatch_pulses != 4)
      fail($sformatf("%0d mismatch pulses after a corrected error in lockstep, expected 4 from the fill tests", mismatch_pulses));

    // a tag error in A raises mismatch as well
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b1, 1'b1, 1'b0, 7'd2});
    mismatch_allowed = 1'b1;
    mirror_check = 1'b0;
    core_load(CORE_A, make_address(0, 15, 12, 0));
    wait_quiet(2000);
    core_load(CORE_A, make_address(0, 15, 12, 1));
    wait_quiet(2000);
    if (mismatch_pulses == 4)
      fail("no mismatch after a tag error in cache A in lockstep");
    pulses_after_a = mismatch_pulses;

    // a tag error in B raises mismatch, and lockstep is then left through a mode change
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b1, 1'b1, 1'b1, 1'b0, 7'd3});
    mismatch_allowed = 1'b1;
    mirror_check = 1'b0;
    core_load(CORE_A, make_address(0, 15, 11, 0));
    wait_quiet(2000);
    core_load(CORE_A, make_address(0, 15, 11, 1));
    wait_quiet(2000);
    if (mismatch_pulses == pulses_after_a)
      fail("no mismatch after a tag error in cache B in lockstep");
    mismatch_count_saturates();
    change_mode(1'b0);
    mismatch_allowed = 1'b0;
    run_traffic(1000);
    wait_quiet(5000);
    read_back(16);
  endtask

  // A line that only cache B has lost to an uncorrectable tag is requested by B alone. With arready held
  // low, B's arvalid has no twin in any cycle, so MISMATCH_COUNT must stop at 65,535.
  task automatic mismatch_count_saturates();
    logic [31:0] value;
    int          pulses_before;
    ring_write(REG_MISMATCH_COUNT, 32'd0);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b1, 1'b1, 1'b1, 1'b0, 7'h44});
    core_load(CORE_A, make_address(0, 14, 30, 0));
    wait_quiet(2000);
    ring_read(REG_ECC_B, value);
    if (value[31:24] == 8'd0)
      fail($sformatf("ECC_B %h: the double tag error in cache B was not counted as uncorrectable", value));
    fabric_ready_percent = 0;
    pulses_before = mismatch_pulses;
    core_load(CORE_A, make_address(0, 14, 30, 1));
    wait_quiet(2000);
    repeat (65600) @(posedge clk);
    if (mismatch_pulses - pulses_before < 65536)
      fail($sformatf("%0d mismatch pulses while cache B alone requested a line", mismatch_pulses - pulses_before));
    ring_expect(REG_MISMATCH_COUNT, 32'hFFFF, 32'hFFFFFFFF, "MISMATCH_COUNT after more than 65,535 mismatches");
    ring_expect(REG_STATUS, 32'h5, 32'h7, "STATUS with the saturated count");
    fabric_ready_percent = 100;
    wait_quiet(2000);
    ring_write(REG_MISMATCH_COUNT, 32'd0);
    ring_expect(REG_MISMATCH_COUNT, 32'd0, 32'hFFFF, "MISMATCH_COUNT after the clear");
  endtask

  task automatic dirty_every_line(int region, int tag_base);
    for (int tag = 0; tag < 4; tag++)
      for (int set = 0; set < 64; set++) begin
        core_store(CORE_A, make_address(region, tag_base + tag, set, tag % 8), random_dword(), 8'hFF);
        if (!lockstep_mode)
          core_store(CORE_B, make_address(region + 1, tag_base + tag, set, (tag + 3) % 8), random_dword(), 8'hFF);
      end
  endtask

  task automatic test_mode();
    /*verilator no_inline_task*/
    longint walked [2];
    start_up();
    mode_figure = 1'b1;
    cycle_limit = 150000;
    fabric_idle = 1'b1;

    // split to lockstep with every line of both caches dirty and six misses outstanding
    dirty_every_line(0, 0);
    wait_quiet(10000);
    for (int index = 0; index < 6; index++) begin
      core_store(CORE_A, make_address(0, 8, index * 9, 1), random_dword(), 8'hFF);
      core_store(CORE_B, make_address(1, 8, index * 9, 1), random_dword(), 8'hFF);
    end
    core_wait_accepted(200);
    walked[0] = fabric_walk_write_backs[0];
    walked[1] = fabric_walk_write_backs[1];
    change_mode(1'b1);
    wait_quiet(2000);
    if (fabric_walk_write_backs[0] - walked[0] != 256 || fabric_walk_write_backs[1] - walked[1] != 256)
      fail($sformatf("walk into lockstep wrote back %0d and %0d lines, expected 256 each",
                     fabric_walk_write_backs[0] - walked[0], fabric_walk_write_backs[1] - walked[1]));
    verify_memory("after the walk into lockstep");

    // lockstep to split with every line dirty
    dirty_every_line(0, 4);
    wait_quiet(10000);
    for (int index = 0; index < 6; index++)
      core_store(CORE_A, make_address(0, 9, index * 9 + 2, 1), random_dword(), 8'hFF);
    core_wait_accepted(200);
    walked[0] = fabric_walk_write_backs[0];
    walked[1] = fabric_walk_write_backs[1];
    change_mode(1'b0);
    wait_quiet(2000);
    if (fabric_walk_write_backs[0] - walked[0] != 256 || fabric_walk_write_backs[1] != walked[1])
      fail($sformatf("walk out of lockstep wrote back %0d lines on A and %0d on B, expected 256 and 0",
                     fabric_walk_write_backs[0] - walked[0], fabric_walk_write_backs[1] - walked[1]));
    verify_memory("after the walk out of lockstep");
    if (mismatch_pulses != 0)
      fail($sformatf("%0d mismatch pulses during the mode test", mismatch_pulses));

    // a request for the mode in force completes at once
    walked[0] = fabric_walk_write_backs[0];
    change_mode(1'b0);
    if (fabric_walk_write_backs[0] != walked[0])
      fail("a request for the mode in force walked the cache");
    fabric_idle = 1'b0;
    hit_phase_both();
    read_back(8);
    mode_held_by_a_read();
    mode_bound_worst_case();
    mode_walk_beside_the_drain();
    mode_walk_defers_busy_sets();
    mode_clear_every_set();
  endtask

  // The bound's worst case, every line dirty and store misses with dirty victims outstanding at the hold,
  // on an idle fabric at its worst. Two entries take only four such misses in a burst, so the first miss
  // goes ahead alone and the next ones are taken in the cycles between its victim's write response and
  // its fill's tag write. The CTRL frame is started so that the hold comes just after those cycles.
  task automatic mode_bound_worst_case();
    longint walked [2];
    longint accepted [2];
    int     waited;
    mode_figure = 1'b1;
    fabric_idle = 1'b1;
    fabric_idle_worst = 1'b1;
    fabric_snoop_filter = 1'b1;
    dirty_every_line(0, 12);
    wait_quiet(10000);
    walked[0] = fabric_walk_write_backs[0];
    walked[1] = fabric_walk_write_backs[1];
    accepted[0] = core_accepted[0];
    accepted[1] = core_accepted[1];
    fork
      change_mode(1'b1);
      begin
        repeat (4) @(posedge clk);
        core_store(CORE_A, make_address(0, 10, 3, 2), random_dword(), 8'hFF);
        core_store(CORE_B, make_address(1, 10, 3, 5), random_dword(), 8'hFF);
        waited = 0;
        while ((core_accepted[0] == accepted[0] || core_accepted[1] == accepted[1]) && waited < 50) begin
          @(posedge clk);
          waited++;
        end
        repeat (6) @(posedge clk);
        for (int index = 1; index < 8; index++) begin
          core_store(CORE_A, make_address(0, 10, index * 8 + 3, 2), random_dword(), 8'hFF);
          core_store(CORE_B, make_address(1, 10, index * 8 + 3, 5), random_dword(), 8'hFF);
        end
      end
    join
    $display("store misses outstanding before the hold: at most %0d on A and %0d on B", mode_outstanding[0],
             mode_outstanding[1]);
    wait_quiet(2000);
    if (fabric_walk_write_backs[0] - walked[0] != 256 || fabric_walk_write_backs[1] - walked[1] != 256)
      fail($sformatf("walk into lockstep wrote back %0d and %0d lines, expected 256 each",
                     fabric_walk_write_backs[0] - walked[0], fabric_walk_write_backs[1] - walked[1]));
    fabric_idle_worst = 1'b0;
    fabric_snoop_filter = 1'b0;
    mode_figure = 1'b0;
    change_mode(1'b0);
    fabric_idle = 1'b0;
    verify_memory("after the worst-case mode changes");
  endtask

  // The walk runs beside the drain. Store misses with dirty victims in the first sets are outstanding when it
  // starts, so it meets sets whose fills still land. Later a read waits in the fabric and is let go while both
  // walks run, so its snoop of cache B stops B's walk. Both times memory must end with every store.
  task automatic mode_walk_beside_the_drain();
    logic [31:0] shared;
    longint      accepted;
    int          waited;
    mode_figure = 1'b0;
    fabric_read_delay_min = 30;
    fabric_read_delay_max = 40;
    dirty_every_line(0, 0);
    wait_quiet(10000);
    accepted = core_accepted[0];
    fork
      change_mode(1'b1);
      begin
        repeat (4) @(posedge clk);
        for (int set = 0; set < 4; set++) begin
          core_store(CORE_A, make_address(0, 6, set, 4), random_dword(), 8'hFF);
          core_store(CORE_B, make_address(1, 6, set, 4), random_dword(), 8'hFF);
        end
        waited = 0;
        while (core_accepted[0] == accepted && waited < 50) begin
          @(posedge clk);
          waited++;
        end
      end
    join
    wait_quiet(4000);
    verify_memory("after a walk that met sets with fills still landing");
    change_mode(1'b0);
    fabric_read_delay_min = 2;
    fabric_read_delay_max = 6;

    // a read of A that needs B's dirty line is started in the fabric 40 cycles into the change
    dirty_every_line(0, 4);
    wait_quiet(10000);
    shared = make_address(2, 9, 20, 1);
    core_store(CORE_B, shared, random_dword(), 8'hFF);
    wait_quiet(2000);
    fabric_hold_starts = 1'b1;
    core_store(CORE_A, make_address(2, 9, 20, 0), random_dword(), 8'hFF);
    core_wait_accepted(100);
    repeat (10) @(posedge clk);
    mode_deferred.push_back("fabric hold_starts 0");
    mode_deferred_delay.push_back(40);
    change_mode(1'b1);
    wait_quiet(2000);
    verify_memory("after a snoop that met the walk");
    change_mode(1'b0);
  endtask

  // Store misses wait in the fabric for their fills while the walk's first pass goes by, so their sets are
  // deferred. Each cache defers a low set and an odd set near the top. The deferred sets must be walked last,
  // lowest first, and every dirty line must reach memory exactly once.
  task automatic mode_walk_defers_busy_sets();
    int     busy_sets [2][2];
    int     first_walked [2];
    int     walked;
    int     expected_set;
    mode_figure = 1'b0;
    busy_sets = '{'{5, 61}, '{2, 59}};

    // two dirty ways in every set, two left free so that each miss takes one entry
    for (int tag = 0; tag < 2; tag++)
      for (int set = 0; set < 64; set++) begin
        core_store(CORE_A, make_address(0, tag, set, 3), random_dword(), 8'hFF);
        core_store(CORE_B, make_address(1, tag, set, 6), random_dword(), 8'hFF);
      end
    wait_quiet(10000);

    // The fills are released 800 cycles after the CTRL frame, when the first pass has gone past set 61.
    fabric_hold_reads = 1'b1;
    for (int index = 0; index < 2; index++) begin
      core_store(CORE_A, make_address(0, 2, busy_sets[CORE_A][index], 1), random_dword(), 8'hFF);
      core_store(CORE_B, make_address(1, 2, busy_sets[CORE_B][index], 4), random_dword(), 8'hFF);
    end
    core_wait_accepted(200);
    for (int port = 0; port < 2; port++)
      first_walked[port] = fabric_walk_lines[port].size();
    mode_deferred.push_back("fabric hold_reads 0");
    mode_deferred_delay.push_back(800);
    change_mode(1'b1);
    wait_quiet(2000);

    // 130 dirty lines in each cache, the last six from the busy sets in order
    for (int port = 0; port < 2; port++) begin
      walked = fabric_walk_lines[port].size() - first_walked[port];
      if (walked != 130) begin
        fail($sformatf("cache %s: the walk wrote back %0d lines, expected 130", port ? "B" : "A", walked));
        continue;
      end
      for (int index = 0; index < 6; index++) begin
        expected_set = busy_sets[port][index / 3];
        if (fabric_walk_lines[port][first_walked[port] + 124 + index][5:0] != 6'(expected_set))
          fail($sformatf("cache %s: walk WriteBack %0d of 130 is line %h, expected one of busy set %0d", port ? "B" : "A",
                         125 + index, {fabric_walk_lines[port][first_walked[port] + 124 + index], 6'b0}, expected_set));
      end
    end
    verify_memory("after a walk that deferred busy sets");
    change_mode(1'b0);
  endtask

  // After a change no cache may hold a line. The external master then rewrites lines of every set without
  // snooping, and each load must miss and return the new data. The lines of both regions are loaded by both
  // cores, so cache B's lines are checked in lockstep through its mirror of A.
  task automatic mode_clear_every_set();
    mode_figure = 1'b0;
    for (int set = 0; set < 64; set++) begin
      core_store(CORE_A, make_address(0, 14, set, set % 8), random_dword(), 8'hFF);
      core_store(CORE_B, make_address(1, 14, set, (set + 3) % 8), random_dword(), 8'hFF);
    end
    wait_quiet(10000);
    change_mode(1'b1);
    reload_after_clear("in lockstep");
    change_mode(1'b0);
    reload_after_clear("in split mode");
  endtask

  task automatic reload_after_clear(string mode_name);
    longint reads [2];
    longint expected;

    // new contents of every line, written past the caches
    for (int set = 0; set < 64; set++)
      for (int region = 0; region < 2; region++)
        external_write_line(make_address(region, 14, set, 0));
    fabric_wait_quiet(2000);

    // one load of each line on each port
    reads[0] = fabric_reads_done[0];
    reads[1] = fabric_reads_done[1];
    for (int set = 0; set < 64; set++)
      for (int region = 0; region < 2; region++) begin
        core_load(CORE_A, make_address(region, 14, set, (set + region) % 8));
        if (!lockstep_mode)
          core_load(CORE_B, make_address(region, 14, set, (set + region + 4) % 8));
      end
    wait_quiet(10000);
    for (int port = 0; port < 2; port++) begin
      expected = lockstep_mode && port == CORE_B ? 0 : 128;
      if (fabric_reads_done[port] - reads[port] != expected)
        fail($sformatf("%s: %0d reads on port %s for %0d lines that no cache may hold after the clear", mode_name,
                       fabric_reads_done[port] - reads[port], port ? "B" : "A", expected));
    end
  endtask

  // A read that the fabric holds back keeps a change into lockstep in its first step for longer than
  // MODE_CYCLES can count, so the register must read its saturated value.
  task automatic mode_held_by_a_read();
    logic [31:0] value;
    int          waited;
    mode_figure = 1'b0;
    wait_quiet(2000);
    fabric_hold_reads = 1'b1;
    core_load(CORE_A, make_address(0, 11, 40, 0));
    core_wait_accepted(100);
    mode_changing = 1'b1;
    ring_write(REG_CTRL, 32'd1);
    repeat (66000) @(posedge clk);
    ring_expect(REG_STATUS, 32'h2, 32'h3, "STATUS while a held read keeps the change waiting");
    fabric_hold_reads = 1'b0;
    waited = 0;
    do begin
      ring_read(REG_STATUS, value);
      waited++;
    end while (value[1:0] !== 2'b01 && waited < 50);
    if (value[1:0] !== 2'b01)
      fail($sformatf("STATUS %h: the held change into lockstep did not complete", value));
    lockstep_mode = 1'b1;
    core_mirror = 1'b1;
    core_presenting[CORE_B] = 1'b0;
    core_queue[CORE_B] = {};
    forget_ownership();
    mode_changing = 1'b0;
    ring_expect(REG_MODE_CYCLES, 32'hFFFF, 32'hFFFFFFFF, "MODE_CYCLES after a change of more than 65,535 cycles");
    repeat (8) @(posedge clk);
    mirror_check = 1'b1;
    wait_quiet(2000);
    change_mode(1'b0);
  endtask

  task automatic test_ecc();
    /*verilator no_inline_task*/
    logic [31:0] value;
    logic [31:0] address;
    int          errors;
    longint      reads;
    start_up();
    cycle_limit = 60000;

    // single data error in A, corrected and written back
    address = make_address(0, 3, 20, 2);
    core_store(CORE_A, address, 64'hA5A5A5A5_5A5A5A5A, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b0, 1'b1, 1'b0, 7'd9});
    core_store(CORE_A, address, 64'h0F0F0F0F_F0F0F0F0, 8'hFF);
    wait_quiet(2000);
    ring_expect(REG_INJECT_ARRAY, 32'd0, 32'h100, "INJECT_ARRAY arm after the write");
    core_load(CORE_A, address);
    wait_quiet(2000);
    core_load(CORE_A, address);
    wait_quiet(2000);
    ring_expect(REG_ECC_A, 32'h1, 32'hFFFFFFFF, "ECC_A after one corrected data error");

    // single data error in B, in the upper doubleword of its row
    address = make_address(1, 3, 21, 5);
    core_store(CORE_B, address, 64'h1111_2222_3333_4444, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b1, 1'b0, 1'b1, 1'b0, 7'd100});
    core_store(CORE_B, address, 64'h5555_6666_7777_8888, 8'hFF);
    wait_quiet(2000);
    core_load(CORE_B, address);
    wait_quiet(2000);
    ring_expect(REG_ECC_B, 32'h1, 32'hFFFFFFFF, "ECC_B after one corrected data error");
    ring_write(REG_ECC_B, 32'd0);
    ring_expect(REG_ECC_B, 32'h0, 32'hFFFFFFFF, "ECC_B after the clear");

    // single tag error in A, scrubbed
    address = make_address(0, 4, 22, 0);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b1, 1'b1, 1'b0, 7'd4});
    core_load(CORE_A, address);
    wait_quiet(2000);
    ring_expect(REG_INJECT_ARRAY, 32'd0, 32'h100, "INJECT_ARRAY arm after the tag write");
    core_load(CORE_A, address);
    wait_quiet(2000);
    core_load(CORE_A, address + 8);
    wait_quiet(2000);
    ring_expect(REG_ECC_A, 32'h0001_0001, 32'hFFFFFFFF, "ECC_A after one corrected tag error");

    // a snoop that meets a tag error waits for the scrub
    address = make_address(0, 4, 27, 0);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b1, 1'b1, 1'b0, 7'd11});
    core_load(CORE_A, address);
    wait_quiet(2000);
    external_snoop(CORE_A, address, 4'b0001, -1);
    wait_quiet(2000);
    ring_expect(REG_ECC_A, 32'h0002_0001, 32'hFFFFFFFF, "ECC_A after a snoop met a corrected tag error");

    // double tag error: bit 6 of the bit number inverts the next tag bit too
    address = make_address(0, 4, 24, 0);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b1, 1'b1, 1'b0, 7'h44});
    allow_any_error[CORE_A] = 1'b1;
    core_load(CORE_A, address);
    wait_quiet(2000);
    line_dirty.delete({1'b0, address[31:6]});
    core_load(CORE_A, address + 16);
    wait_quiet(2000);
    allow_any_error[CORE_A] = 1'b0;
    ring_read(REG_ECC_A, value);
    if (value[31:24] != 8'd1)
      fail($sformatf("ECC_A %h: the double tag error was not counted once as uncorrectable", value));
    core_load(CORE_A, address + 24);
    wait_quiet(2000);

    // double tag error in B, reported to the load that waited for the scrub, then refetched
    address = make_address(1, 4, 28, 0);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b1, 1'b1, 1'b1, 1'b0, 7'h45});
    errors = errors_seen[CORE_B];
    allow_any_error[CORE_B] = 1'b1;
    core_load(CORE_B, address);
    wait_quiet(2000);
    allow_any_error[CORE_B] = 1'b0;
    if (errors_seen[CORE_B] != errors + 1)
      fail($sformatf("core B: %0d error responses for the load over a double tag error, expected one", errors_seen[CORE_B] - errors));
    line_dirty.delete({1'b1, address[31:6]});
    ring_read(REG_ECC_B, value);
    if (value[31:24] != 8'd1)
      fail($sformatf("ECC_B %h: the double tag error was not counted once as uncorrectable", value));
    reads = fabric_reads_done[CORE_B];
    core_load(CORE_B, address + 8);
    wait_quiet(2000);
    if (fabric_reads_done[CORE_B] != reads + 1)
      fail("core B: the way with the uncorrectable tag was not invalidated");

    // double data error: two single flips in the unwritten doubleword of one row
    address = make_address(0, 5, 23, 0);
    core_store(CORE_A, address, 64'h0, 8'hFF);
    core_store(CORE_A, address + 8, 64'h0, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b0, 1'b1, 1'b0, 7'd70});
    core_store(CORE_A, address, 64'h1, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'b0, 1'b0, 1'b1, 1'b0, 7'd90});
    core_store(CORE_A, address, 64'h2, 8'hFF);
    wait_quiet(2000);
    golden_poison[(address + 8) >> 3] = 1'b1;
    core_load(CORE_A, address + 8);
    wait_quiet(2000);
    ring_read(REG_ECC_A, value);
    if (value[15:8] == 8'd0)
      fail($sformatf("ECC_A %h: the double data error was not counted as uncorrectable", value));

    // snoop data carrying the uncorrectable doubleword: CRRESP error and POISON_A
    external_snoop(CORE_A, address, 4'b0001, 5'b11111);
    wait_quiet(2000);
    ring_expect(REG_POISON_A, {address[31:6], 5'd0, 1'b1}, 32'hFFFFFFFF, "POISON_A after poisoned snoop data");
    ring_write(REG_POISON_A, 32'd0);
    ring_expect(REG_POISON_A, 32'd0, 32'hFFFFFFFF, "POISON_A after the clear");

    // a store over it keeps it uncorrectable
    allow_any_error[CORE_A] = 1'b1;
    external_snoop(CORE_A, address, 4'b1001, -1);
    wait_quiet(2000);
    allow_any_error[CORE_A] = 1'b0;
    golden_history[(address + 8) >> 3] = {};
    golden_history[(address + 8) >> 3].push_back(memory_dword((address + 8) >> 3));
    golden_acked[(address + 8) >> 3] = 0;
    golden_poison[(address + 8) >> 3] = 1'b0;
    ring_write(REG_ECC_A, 32'd0);
    ring_expect(REG_ECC_A, 32'h0, 32'hFFFFFFFF, "ECC_A after the clear");

    // cache B: a store with partial strobes keeps an uncorrectable doubleword, a full one repairs it
    address = make_address(1, 6, 25, 2);
    double_error(CORE_B, address);
    allow_any_error[CORE_B] = 1'b1;
    core_store(CORE_B, address + 8, 64'h0000_0000_5555_5555, 8'h0F);
    wait_quiet(2000);
    allow_any_error[CORE_B] = 1'b0;
    core_load(CORE_B, address + 8);
    wait_quiet(2000);
    golden_poison[(address + 8) >> 3] = 1'b0;
    core_store(CORE_B, address + 8, 64'h6666_7777_8888_9999, 8'hFF);
    core_load(CORE_B, address + 8);
    wait_quiet(2000);

    // cache B: a victim write-back carrying an uncorrectable doubleword sets POISON_B
    address = make_address(1, 6, 26, 0);
    double_error(CORE_B, address);
    for (int tag = 7; tag < 11; tag++)
      core_store(CORE_B, make_address(1, tag, 26, 4), random_dword(), 8'hFF);
    wait_quiet(3000);
    ring_expect(REG_POISON_B, {address[31:6], 5'd0, 1'b1}, 32'hFFFFFFFF, "POISON_B after a poisoned write-back");
    ring_read(REG_ECC_B, value);
    if (value[15:8] == 8'd0)
      fail($sformatf("ECC_B %h: no uncorrectable data error counted", value));
    golden_history[(address + 8) >> 3] = {};
    golden_history[(address + 8) >> 3].push_back(memory_dword((address + 8) >> 3));
    golden_acked[(address + 8) >> 3] = 0;
    golden_poison[(address + 8) >> 3] = 1'b0;
    scrub_meets_lookups();
    tag_code_sweep();
    read_back(8);
  endtask

  // Two injections into the upper doubleword of the row that stores to the lower one rewrite.
  task automatic double_error(int core, logic [31:0] address);
    core_store(core, address, 64'h0, 8'hFF);
    core_store(core, address + 8, 64'h0, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, core[0], 1'b0, 1'b1, 1'b0, 7'd67});
    core_store(core, address, 64'h1, 8'hFF);
    wait_quiet(2000);
    ring_write(REG_INJECT_ARRAY, {21'd0, core[0], 1'b0, 1'b1, 1'b0, 7'd93});
    core_store(core, address, 64'h2, 8'hFF);
    wait_quiet(2000);
    golden_poison[(address + 8) >> 3] = 1'b1;
  endtask

  // A reset pulse that spans no clock edge must clear the caches as a long one does, although the synchronizer
  // then holds the core domain in reset for two edges only. The pulse comes while load hits stream through set 45
  // of cache A, whose four ways hold stored lines, so each of them must be fetched again after it.
  task automatic core_reset_between_edges();
    longint accepted;
    bit     presented;
    int     valid_percent;
    valid_percent = core_valid_percent[CORE_A];
    core_valid_percent[CORE_A] = 100;
    for (int tag = 0; tag < 4; tag++)
      core_store(CORE_A, make_address(0, tag, 45, tag), random_dword(), 8'hFF);
    wait_quiet(2000);

    // pulse in the middle of the hits
    for (int index = 0; index < 48; index++)
      core_load(CORE_A, make_address(0, index % 4, 45, index % 4));
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_release_cycle = cycle + 1;
    #(period_ns * 0.1);
    check_reset_outputs();
    core_abandon();
    fabric_abandon();
    golden_from_memory();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    core_reset_active = 1'b0;

    // the held load is taken at the fourth edge after the pulse
    accepted = core_accepted[CORE_A];
    presented = core_presenting[CORE_A];
    if (!presented)
      fail("core A: the stream of hits had stopped before the reset pulse");
    repeat (3) @(posedge clk);
    #(period_ns * 0.1);
    if (core_accepted[CORE_A] != accepted)
      fail("core A: request taken before req_ready may rise after a reset pulse between two edges");
    @(posedge clk);
    #(period_ns * 0.1);
    if (presented && core_accepted[CORE_A] == accepted)
      fail("core A: load held through a reset pulse between two edges not taken in the first cycle of req_ready");
    wait_quiet(3000);

    for (int tag = 0; tag < 4; tag++)
      core_load(CORE_A, make_address(0, tag, 45, tag));
    wait_quiet(2000);
    if (fabric_reads_done[CORE_A] != 4)
      fail($sformatf("core A: %0d reads of the four lines of set 45 after a reset pulse between two edges, expected 4",
                     fabric_reads_done[CORE_A]));
    core_valid_percent[CORE_A] = valid_percent;
  endtask

  task automatic test_reset_core();
    /*verilator no_inline_task*/
    logic [31:0] value;
    int          waited;
    int          held;
    start_up();
    cycle_limit = 60000;
    random_knobs();
    fabric_error_percent = 0;
    core_reset_between_edges();
    build_pool(24, 4, 3);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    repeat (3000) @(posedge clk);

    // core reset in mid-traffic; requests stay presented through it
    core_reset_pulse(6);
    repeat (3000) @(posedge clk);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(8000);

    // core reset in the middle of a mode change into lockstep
    dirty_every_line(0, 4);
    wait_quiet(10000);
    mode_changing = 1'b1;
    wait_snoops_drained(2000);
    fork
      ring_write(REG_CTRL, 32'd1);
    join_none
    repeat (500) @(posedge clk);
    core_reset_pulse(4);
    core_load(CORE_A, make_address(0, 1, 1, 1));
    core_load(CORE_B, make_address(1, 1, 1, 1));
    wait_quiet(3000);
    ring_wait_sent();
    repeat (40) @(posedge ring_clk);
    ring_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after a core reset during a mode change");
    ring_expect(REG_CTRL, 32'h1, 32'h1, "CTRL keeps the last written value over a core reset");

    // core reset while the walk runs beside a drain of slow store misses
    dirty_every_line(0, 8);
    wait_quiet(10000);
    fabric_read_delay_min = 30;
    fabric_read_delay_max = 40;
    for (int set = 0; set < 3; set++)
      core_store(CORE_A, make_address(0, 12, set, 3), random_dword(), 8'hFF);
    repeat (4) @(posedge clk);
    mode_changing = 1'b1;
    fork
      ring_write(REG_CTRL, 32'd1);
    join_none
    waited = 0;
    held = 0;
    while (held < 16 && waited < 3000) begin
      @(posedge clk);
      held = core_req_ready[1] === 1'b0 ? held + 1 : 0;
      waited++;
    end
    if (held < 16)
      fail("no hold seen after the CTRL write");
    repeat (24) @(posedge clk);
    core_reset_pulse(4);
    fabric_read_delay_min = 2;
    fabric_read_delay_max = 6;
    core_load(CORE_A, make_address(0, 12, 0, 3));
    core_load(CORE_B, make_address(1, 12, 0, 3));
    wait_quiet(3000);
    ring_wait_sent();
    repeat (40) @(posedge ring_clk);
    ring_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after a core reset in the walk beside the drain");
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    repeat (1000) @(posedge clk);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(8000);
    hit_phase_both();
    read_back(16);
  endtask

  task automatic test_reset_ring();
    /*verilator no_inline_task*/
    logic [31:0] value;
    start_up_core_first();
    cycle_limit = 60000;
    ring_reset_drops_request();
    ring_request_over_core_reset();
    random_knobs();
    fabric_error_percent = 0;
    build_pool(32, 4, 3);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID");
    ring_write(REG_INJECT_FILL, 32'h0000_0005);

    // ring reset in the middle of a read frame
    fork
      begin
        logic [31:0] ignored;
        ring_read(REG_ID, ignored);
      end
    join_none
    repeat (3) @(posedge ring_clk);
    ring_reset_pulse(14);
    ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID in the first frame after a ring reset");
    ring_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after a ring reset");
    ring_expect(REG_INJECT_FILL, 32'h5, 32'h1FF, "INJECT_FILL kept over a ring reset");

    // a ring reset while the core domain carries out a mode change
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(8000);
    mode_changing = 1'b1;
    wait_snoops_drained(2000);
    ring_write(REG_CTRL, 32'd1);
    ring_reset_pulse(8);
    begin
      int waited;
      waited = 0;
      do begin
        ring_read(REG_STATUS, value);
        waited++;
      end while (value[1:0] !== 2'b01 && waited < 200);
      if (value[1:0] !== 2'b01)
        fail($sformatf("STATUS %h: the mode change did not complete over a ring reset", value));
    end
    lockstep_mode = 1'b1;
    core_mirror = 1'b1;
    core_presenting[CORE_B] = 1'b0;
    core_queue[CORE_B] = {};
    forget_ownership();
    mode_changing = 1'b0;
    repeat (8) @(posedge clk);
    mirror_check = 1'b1;
    traffic_on[0] = 1'b1;
    repeat (1000) @(posedge clk);
    traffic_on[0] = 1'b0;
    wait_quiet(5000);
    change_mode(1'b0);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    fork
      for (int index = 0; index < 12; index++) begin
        ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID under traffic");
        ring_expect(REG_STATUS, 32'h0, 32'h3, "STATUS under traffic");
      end
      repeat (1500) @(posedge clk);
    join
    ring_reset_pulse(3);
    ring_expect(REG_MISMATCH_COUNT, 32'h0, 32'hFFFF, "MISMATCH_COUNT after ring resets");
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(8000);
    read_back(12);
  endtask

  task automatic test_ring();
    /*verilator no_inline_task*/
    logic [31:0] value;
    logic [7:0]  unknown [4];
    start_up();
    cycle_limit = 60000;
    build_pool(40, 2, 2);
    traffic_store_percent = 30;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;

    // reset values
    ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID");
    ring_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL");
    ring_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
    ring_expect(REG_MISMATCH_COUNT, 32'h0, 32'hFFFFFFFF, "MISMATCH_COUNT");
    ring_expect(REG_MISMATCH_ADDR, 32'h0, 32'hFFFFFFFF, "MISMATCH_ADDR");
    ring_expect(REG_ECC_A, 32'h0, 32'hFFFFFFFF, "ECC_A");
    ring_expect(REG_ECC_B, 32'h0, 32'hFFFFFFFF, "ECC_B");
    ring_expect(REG_POISON_A, 32'h0, 32'hFFFFFFFF, "POISON_A");
    ring_expect(REG_POISON_B, 32'h0, 32'hFFFFFFFF, "POISON_B");
    ring_expect(REG_INJECT_FILL, 32'h0, 32'hFFFFFFFF, "INJECT_FILL");
    ring_expect(REG_INJECT_ARRAY, 32'h0, 32'hFFFFFFFF, "INJECT_ARRAY");
    ring_expect(REG_MODE_CYCLES, 32'h0, 32'hFFFFFFFF, "MODE_CYCLES");

    // read-only registers ignore writes
    ring_write(REG_ID, 32'h12345678);
    ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID after a write");
    ring_write(REG_STATUS, 32'hFFFFFFFF);
    ring_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a write");
    ring_write(REG_MISMATCH_ADDR, 32'hFFFFFFFF);
    ring_expect(REG_MISMATCH_ADDR, 32'h0, 32'hFFFFFFFF, "MISMATCH_ADDR after a write");
    ring_write(REG_MODE_CYCLES, 32'hFFFFFFFF);
    ring_expect(REG_MODE_CYCLES, 32'h0, 32'hFFFFFFFF, "MODE_CYCLES after a write");

    // injection registers in split mode keep their arm bit
    ring_write(REG_INJECT_FILL, 32'h0000_017F);
    ring_expect(REG_INJECT_FILL, 32'h0000_017F, 32'h0000_01FF, "INJECT_FILL armed");
    ring_write(REG_INJECT_FILL, 32'h0000_0000);
    ring_expect(REG_INJECT_FILL, 32'h0, 32'h0000_01FF, "INJECT_FILL disarmed");
    ring_write(REG_INJECT_ARRAY, 32'h0000_062A);
    ring_expect(REG_INJECT_ARRAY, 32'h0000_062A, 32'h0000_07FF, "INJECT_ARRAY unarmed fields");
    ring_write(REG_INJECT_ARRAY, 32'h0);

    // unknown addresses read 0 and ignore writes
    unknown = '{8'h0C, 8'h1F, 8'h80, 8'hFF};
    foreach (unknown[index]) begin
      ring_write(unknown[index], 32'hDEADBEEF);
      ring_expect(unknown[index], 32'h0, 32'hFFFFFFFF, "unknown address");
    end

    // frames for other nodes and responses pass through, some of them back to back with requests
    for (int round = 0; round < 24; round++) begin
      ring_gap_max = random_below(3);
      ring_foreign(ring_frame(2'(random_below(2)), 6'(2 + random_below(60)), 8'($urandom), $urandom));
      if (round % 3 == 0)
        ring_foreign(ring_frame(2'b10 + 2'(random_below(2)), 6'(random_below(64)), 8'($urandom), $urandom));
      if (round % 4 == 1)
        ring_foreign(ring_frame(2'b11, 6'd1, 8'h01, 32'h0));
      if (round % 2 == 0)
        ring_expect(REG_ID, 32'h4C314302, 32'hFFFFFFFF, "ID after passing frames");
      ring_wait_sent();
    end
    ring_gap_max = 3;

    // mode change through CTRL and its cycle count
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(5000);
    change_mode(1'b1);
    ring_expect(REG_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL in lockstep");
    ring_expect(REG_STATUS, 32'h1, 32'h7, "STATUS in lockstep");
    change_mode(1'b0);
    ring_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL back in split mode");
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    repeat (300) @(posedge clk);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(5000);
    if (ring_passed == 0)
      fail("no frame passed through the node");
    ring_with_core_clock_stopped();
    $display("ring: %0d responses, %0d frames passed through", ring_responses, ring_passed);
  endtask

  // The core clock stops low after the core domain has acknowledged a read, so the acknowledge stays high.
  // The next request then arrives while it is still high, and must be performed and answered once the
  // clock runs again.
  task automatic ring_with_core_clock_stopped();
    logic [31:0] value;
    bit          restarted;
    ring_wait_sent();
    ctrl_frame_ended = 1'b0;
    restarted = 1'b0;
    fork
      begin
        wait (ctrl_frame_ended);
        #(ctrl_frame_end + 8.0 - $realtime);
        clk_stopped = 1'b1;
      end
    join_none
    ring_access(1'b0, REG_ID, 32'd0, 1'b1, value);
    if (value !== 32'h4C314302)
      fail($sformatf("ID reads %h in the request before the core clock stopped", value));
    if (!clk_stopped)
      fail("the core clock did not stop while the core domain held its acknowledge");
    fork
      begin
        repeat (20) @(posedge ring_clk);
        restarted = 1'b1;
        clk_stopped = 1'b0;
      end
    join_none
    ring_access(1'b1, REG_INJECT_FILL, 32'h0000_0023, 1'b0, value);
    if (!restarted)
      fail("a ring write was answered while the core clock was stopped");
    wait (restarted);
    ring_expect(REG_INJECT_FILL, 32'h0000_0023, 32'h0000_01FF, "INJECT_FILL written while the core clock was stopped");
    ring_write(REG_INJECT_FILL, 32'd0);
  endtask
