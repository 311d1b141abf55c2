  // WRITE RESPONSE AROUND A SNOOP'S LOOKUP
  // A CleanInvalid meets line L in cache B's write-back entry, and the write response frees the entry around the
  // snoop's lookup. Misses of other lines take every other entry just ahead of the snoop, so that a load of L right
  // behind the snoop takes the freed entry again at once. The fabric holds that load's read behind the snoop, so a
  // snoop that waits for the new fill instead of the WriteBack is never answered.
  localparam int RELEASE_SETS [9] = '{0, 1, 5, 6, 7, 17, 18, 19, 31};
  localparam int RELEASE_OTHER_SET = 32;

  int release_trials;
  int release_hangs;
  int release_entries;

  // With every read response held, cache B issues one read per entry and parks the other misses.
  task automatic count_entries_b();
    fabric_hold_reads = 1'b1;
    for (int set = 0; set < 8; set++)
      core_load(CORE_B, make_address(3, 15, 48 + set, 0));
    repeat (100) @(posedge clk);
    release_entries = 0;
    for (int id = 0; id < 16; id++)
      release_entries += int'(read_id_busy[CORE_B][id]);
    fabric_hold_reads = 1'b0;
    wait_quiet(3000);
  endtask

  task automatic wait_line_evicted(logic [25:0] line, int limit);
    int waited;
    waited = 0;
    while (!(victim_write_back.exists({1'b1, line}) && victim_write_back[{1'b1, line}].has_data && core_idle(CORE_B))
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("line %h was not written back after the fifth line of its set", {line, 6'b0}));
  endtask

  task automatic snoop_release_trial(int set, int tag_base, int load_delay, int response_delay);
    /*verilator no_inline_task*/
    logic [31:0] address;
    logic [31:0] other;
    longint      answers;
    int          waited;
    address = make_address(1, tag_base, set, 0);
    other = make_address(release_trials < 16 ? 1 : 3, release_trials % 16, RELEASE_OTHER_SET, 0);
    release_trials++;

    // L dirty with three clean lines behind it, then a fifth line evicts it and its write response is held. The
    // misses go one at a time, because misses in flight together may take L's way before the fifth does.
    core_store(CORE_B, address, random_dword(), 8'hFF);
    wait_quiet(2000);
    for (int tag = 1; tag < 4; tag++) begin
      core_load(CORE_B, make_address(1, tag_base + tag, set, 0));
      wait_quiet(2000);
    end
    fabric_hold_b = 1'b1;
    core_load(CORE_B, make_address(1, tag_base + 4, set, 0));
    wait_line_evicted(address[31:6], 200);

    // Fills held in every entry but L's and one for the other line
    if (release_entries > 2) begin
      fabric_hold_reads = 1'b1;
      for (int filler = 0; filler < release_entries - 2; filler++)
        core_load(CORE_B, make_address(2, release_trials % 16, 44 + filler, 0));
      repeat (20) @(posedge clk);
    end

    // The interconnect orders the snoop ahead of the WriteBack, as a snoop issued after its AW
    answers = fabric_snoops_done[CORE_B];
    @(posedge clk);
    #(period_ns * 0.25);
    external_snoop(CORE_B, address, 4'b1001, 0);
    txn_list[txn_list.size() - 1].entry_case = 1'b1;
    entry_cases.push_back(txn_list[txn_list.size() - 1]);
    txn_list.push_front(txn_list.pop_back());
    core_load(CORE_B, other);
    fork
      begin
        repeat (load_delay) @(posedge clk);
        #(period_ns * 0.25);
        core_load(CORE_B, address + 32'd8);
      end
      begin
        repeat (response_delay) @(posedge clk);
        #(period_ns * 0.25);
        fabric_hold_b = 1'b0;
      end
    join

    // CR 00 after the write response, whichever entry the load took
    waited = 0;
    while (fabric_snoops_done[CORE_B] == answers && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (fabric_snoops_done[CORE_B] == answers) begin
      fail($sformatf("CleanInvalid of %h not answered, write response released %0d and load queued %0d cycles after it",
                     address, response_delay, load_delay));
      release_hangs++;
      fabric_hold_reads = 1'b0;
      core_reset_pulse(4);
      wait_ready(20);
    end
    fabric_hold_reads = 1'b0;
    wait_quiet(3000);
  endtask

  // Every line the sweep fills comes in clean, so that each miss needs one entry only.
  task automatic snoop_release_sweep();
    /*verilator no_inline_task*/
    int slot;
    int dirty_percent;
    dirty_percent = fabric_dirty_percent;
    fabric_dirty_percent = 0;
    release_trials = 0;
    release_hangs = 0;
    count_entries_b();
    slot = 0;
    for (int load_delay = 1; load_delay <= 3; load_delay++)
      for (int response_delay = 1; response_delay <= 8; response_delay++) begin
        snoop_release_trial(RELEASE_SETS[slot % 9], 5 * (slot / 9), load_delay, response_delay);
        slot++;
      end
    fabric_dirty_percent = dirty_percent;
    $display("write response around a snoop's lookup: %0d entries, %0d trials, %0d not answered", release_entries,
             release_trials, release_hangs);
  endtask
