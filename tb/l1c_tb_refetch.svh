  // TWO CACHES MISSING ON THE LINES OF ONE SET
  // Both cores keep eight requests outstanding, loads and stores in equal parts, to six or seven lines of one set,
  // and every read of one cache snoops the other. A cache that gives a fetched line up to the other's snoop before the
  // request that fetched it has replayed reads the line again, and when the other cache does the same, the two can
  // pass the lines back and forth with no request answered. Every request must be answered within REFETCH_BOUND
  // cycles of its acceptance.
  localparam int REFETCH_SET = 61;
  localparam int REFETCH_TAG = 8;
  localparam int REFETCH_CYCLES = 1500;
  localparam int REFETCH_BOUND = 2000;
  localparam int REFETCH_TRIALS = 8;

  // Seeds and line counts at which a pipeline that grants such a snoop ahead of the replay keeps a request waiting
  // past the bound
  localparam int REFETCH_SEEDS [REFETCH_TRIALS] = '{3972, 2868, 1268, 739, 3857, 1505, 2862, 3658};
  localparam int REFETCH_LINES [REFETCH_TRIALS] = '{6, 6, 7, 6, 7, 7, 6, 6};

  int refetch_hangs;
  int refetch_longest;

  function automatic int oldest_request(output int oldest_core, output int oldest_id);
    int age;
    age = -1;
    oldest_core = CORE_A;
    oldest_id = 0;
    for (int core = 0; core < 2; core++)
      for (int id = 0; id < 8; id++)
        if (flight[core][id].busy && int'(cycle - flight[core][id].start) > age) begin
          age = int'(cycle - flight[core][id].start);
          oldest_core = core;
          oldest_id = id;
        end
    return age;
  endfunction

  // The ring driver draws a random number at every ring_clk edge, so the reseed is aligned to that clock as well.
  // Together with the core reset this makes what follows independent of the cases run before it.
  task automatic refetch_start(int run_seed);
    /*verilator no_inline_task*/
    @(posedge ring_clk);
    @(posedge clk);
    void'($urandom(run_seed));
    core_reset_pulse(4);
    wait_ready(20);
    wait_quiet(2000);
  endtask

  task automatic refetch_trial(int trial);
    /*verilator no_inline_task*/
    longint started;
    longint reads [2];
    int     age;
    int     core;
    int     id;
    bit     hung;
    string  kind;
    traffic_lines = {};
    for (int tag = 0; tag < REFETCH_LINES[trial]; tag++)
      traffic_lines.push_back(line_of(2, REFETCH_TAG + tag, REFETCH_SET));
    refetch_start(REFETCH_SEEDS[trial]);

    started = cycle;
    reads[CORE_A] = fabric_reads_done[CORE_A];
    reads[CORE_B] = fabric_reads_done[CORE_B];
    hung = 1'b0;
    traffic_on[CORE_A] = 1'b1;
    traffic_on[CORE_B] = 1'b1;
    while (!hung && (cycle - started < REFETCH_CYCLES || !(core_idle(CORE_A) && core_idle(CORE_B)))) begin
      @(posedge clk);
      if (cycle - started >= REFETCH_CYCLES) begin
        traffic_on[CORE_A] = 1'b0;
        traffic_on[CORE_B] = 1'b0;
      end
      age = oldest_request(core, id);
      if (age > refetch_longest)
        refetch_longest = age;
      hung = age > REFETCH_BOUND;
    end
    traffic_on[CORE_A] = 1'b0;
    traffic_on[CORE_B] = 1'b0;

    if (hung) begin
      kind = flight[core][id].write ? "store" : "load";
      fail($sformatf("two caches on set %0d, seed %0d, %0d lines: core %s id %0d (%s %h) unanswered for %0d cycles, %s",
                     REFETCH_SET, REFETCH_SEEDS[trial], REFETCH_LINES[trial], core ? "B" : "A", id, kind,
                     flight[core][id].address, age,
                     $sformatf("%0d and %0d reads on ports A and B in %0d cycles", fabric_reads_done[CORE_A] - reads[CORE_A],
                               fabric_reads_done[CORE_B] - reads[CORE_B], cycle - started)));
      refetch_hangs++;
      core_reset_pulse(4);
      wait_ready(20);
    end
    wait_quiet(5000);
  endtask

  // A SNOOP HELD FOR A FETCHED LINE AGAINST MISSES THAT NEED TWO ENTRIES
  // The four ways of set 61 are dirty in cache A. Loads of L (id 7) and M (id 6) take both entries, and the fabric
  // holds M's read before it starts. Stores with ids 0 to 2 to three more lines of the set park, since each needs a
  // second entry for its dirty victim. When L's fill ends one entry is free, so the three stores are ready again every
  // third cycle, and a ReadUnique of L that waits for the replay of id 7 must still be answered while M's read is held.
  task automatic held_snoop_against_entry_waits();
    /*verilator no_inline_task*/
    logic [31:0] line_l;
    logic [31:0] line_m;
    longint      answers;
    int          waited;
    int          delay_min;
    int          delay_max;
    delay_min = fabric_read_delay_min;
    delay_max = fabric_read_delay_max;
    line_l = make_address(0, REFETCH_TAG, REFETCH_SET - 2, 0);
    line_m = make_address(0, REFETCH_TAG, REFETCH_SET - 1, 0);
    refetch_start(1);
    for (int tag = 0; tag < 4; tag++)
      core_store(CORE_A, make_address(0, REFETCH_TAG + tag, REFETCH_SET, 1), random_dword(), 8'hFF);
    wait_quiet(2000);

    fabric_read_delay_min = 12;
    fabric_read_delay_max = 12;
    core_next_id[CORE_A] = 7;
    core_load(CORE_A, line_l);
    waited = 0;
    while (!line_busy_for(CORE_A, line_l[31:6], TXN_READ) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    fabric_hold_starts = 1'b1;
    core_next_id[CORE_A] = 6;
    core_load(CORE_A, line_m);
    for (int store = 0; store < 3; store++) begin
      core_next_id[CORE_A] = store;
      core_store(CORE_A, make_address(0, REFETCH_TAG + 4 + store, REFETCH_SET, 2), random_dword(), 8'hFF);
    end
    answers = fabric_snoops_done[CORE_A];
    external_snoop(CORE_A, line_l, 4'b0111, -1);

    waited = 0;
    while (fabric_snoops_done[CORE_A] == answers && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (fabric_snoops_done[CORE_A] == answers)
      fail($sformatf("ReadUnique of %h, held for its fetched line, not answered in 400 cycles while %s", line_l,
                     "stores of ids 0 to 2 wait for a second entry"));
    fabric_hold_starts = 1'b0;
    wait_quiet(5000);
    fabric_read_delay_min = delay_min;
    fabric_read_delay_max = delay_max;
  endtask

  task automatic refetch_trials();
    /*verilator no_inline_task*/
    int saved [14];
    saved = '{fabric_ready_percent, fabric_aw_ready_percent, fabric_response_ready_percent, fabric_beat_gap_percent,
              fabric_read_delay_min, fabric_read_delay_max, fabric_b_delay_max, fabric_shared_percent,
              fabric_dirty_percent, fabric_error_percent, traffic_store_percent, traffic_locality_percent,
              core_valid_percent[CORE_A], core_valid_percent[CORE_B]};

    // First R beat 4 cycles after the other cache's snoop answer with random gaps, awready and crready high in most
    // cycles, write responses up to 15 cycles after the last W beat
    fabric_ready_percent = 100;
    fabric_aw_ready_percent = 90;
    fabric_response_ready_percent = 90;
    fabric_beat_gap_percent = 30;
    fabric_read_delay_min = 4;
    fabric_read_delay_max = 4;
    fabric_b_delay_max = 15;
    fabric_shared_percent = 25;
    fabric_dirty_percent = 0;
    fabric_error_percent = 0;
    traffic_store_percent = 50;
    traffic_locality_percent = 0;
    core_valid_percent[CORE_A] = 100;
    core_valid_percent[CORE_B] = 100;

    held_snoop_against_entry_waits();
    refetch_hangs = 0;
    refetch_longest = 0;
    for (int trial = 0; trial < REFETCH_TRIALS; trial++)
      refetch_trial(trial);
    $display("two caches on set %0d: %0d trials, %0d over the bound, longest wait for a response %0d cycles", REFETCH_SET,
             REFETCH_TRIALS, refetch_hangs, refetch_longest);

    traffic_lines = {};
    fabric_ready_percent = saved[0];
    fabric_aw_ready_percent = saved[1];
    fabric_response_ready_percent = saved[2];
    fabric_beat_gap_percent = saved[3];
    fabric_read_delay_min = saved[4];
    fabric_read_delay_max = saved[5];
    fabric_b_delay_max = saved[6];
    fabric_shared_percent = saved[7];
    fabric_dirty_percent = saved[8];
    fabric_error_percent = saved[9];
    traffic_store_percent = saved[10];
    traffic_locality_percent = saved[11];
    core_valid_percent[CORE_A] = saved[12];
    core_valid_percent[CORE_B] = saved[13];
  endtask
