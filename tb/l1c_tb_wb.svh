  // WRITE-BACK ERROR REGISTERS
  localparam logic [7:0] REG_WB_ERROR_A = 8'h0C;
  localparam logic [7:0] REG_WB_LINE_A = 8'h0D;
  localparam logic [7:0] REG_WB_ERROR_B = 8'h0E;
  localparam logic [7:0] REG_WB_LINE_B = 8'h0F;
  localparam logic [31:0] BLOCK_ID_1_1 = 32'h4C314302;
  localparam int WRITE_COUNT_LIMIT = 127;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef struct {
    bit          seen;
    int          count;
    bit          walk;
    logic [25:0] line;
  } write_record_t;

  // Expected records and pulses, by the rules of WriteBackRecord in the transaction model. MISMATCH_COUNT
  // takes the compares' pulses only.
  write_record_t write_expected [2];
  int            mismatch_expected;
  longint        failure_pulse_due [$];
  longint        compare_pulse_due [$];
  bit            write_checking;
  bit            compare_watch;
  longint        compare_beat;

  // B responses and what the ports saw of them
  longint        write_clock;
  int            write_fail_percent;
  int            write_forced [2][$];
  fabric_txn     write_driven_txn [2];
  logic [1:0]    write_driven_response [2];
  logic [25:0]   write_driven_line [2];
  int            write_handshakes [2];
  int            write_failures [2];
  longint        write_last_handshake [2];
  logic [25:0]   write_last_line [2];
  int            victims_made [2];
  int            fresh_lines;

  // Core cycle of a ring access, counted from the ring edge at which its frame is queued
  int            ring_access_offset;
  bit            ring_access_known;

  // The fabric asks for the response of each B transfer once, when it first drives it.
  function automatic logic [1:0] write_response(int port, fabric_txn txn);
    logic [1:0] response;
    if (txn != write_driven_txn[port]) begin
      response = RESP_OKAY;
      if (write_forced[port].size() != 0)
        response = 2'(write_forced[port].pop_front());
      else if (write_fail_percent > 0)
        response = chance(write_fail_percent) ? (chance(50) ? RESP_SLVERR : RESP_DECERR)
                                              : (chance(50) ? RESP_OKAY : RESP_EXOKAY);
      write_driven_txn[port] = txn;
      write_driven_response[port] = response;
      write_driven_line[port] = txn.line;
    end
    return write_driven_response[port];
  endfunction

  function automatic void record_clear(int cache);
    write_expected[cache].seen = 1'b0;
    write_expected[cache].count = 0;
    write_expected[cache].walk = 1'b0;
    write_expected[cache].line = '0;
  endfunction

  function automatic void record_failure(int cache, bit walk, logic [25:0] line);
    if (write_expected[cache].count == WRITE_COUNT_LIMIT)
      return;
    write_expected[cache].count++;
    if (!write_expected[cache].seen) begin
      write_expected[cache].seen = 1'b1;
      write_expected[cache].walk = walk;
      write_expected[cache].line = walk ? 26'd0 : line;
    end
  endfunction

  function automatic logic [31:0] record_line_word(write_record_t record);
    return {record.line, 4'd0, record.walk, record.seen};
  endfunction

  function automatic void due_insert(ref longint queue [$], input longint due);
    int position;
    position = queue.size();
    while (position > 0 && queue[position - 1] > due)
      position--;
    if (position > 0 && queue[position - 1] == due)
      return;
    queue.insert(position, due);
  endfunction

  // MONITOR
  // A failed B handshake sampled at edge h is recorded at h + 1 and pulses mismatch at h + 3. Cache B's
  // lockstep copies of port A's transfers are neither recorded nor pulsed.
  always @(posedge clk) begin
    write_clock++;
    write_sample();
  end

  task automatic write_sample();
    bit failure_due;
    bit compare_due;
    bit walk;
    if (!rst_n) begin
      failure_pulse_due = {};
      compare_pulse_due = {};
      record_clear(CORE_A);
      record_clear(CORE_B);
      mismatch_expected = 0;
      return;
    end
    if (write_checking) begin
      failure_due = failure_pulse_due.size() != 0 && failure_pulse_due[0] == write_clock;
      compare_due = compare_pulse_due.size() != 0 && compare_pulse_due[0] == write_clock;
      if (failure_due)
        void'(failure_pulse_due.pop_front());
      if (compare_due)
        void'(compare_pulse_due.pop_front());
      if ((failure_due || compare_due) && mismatch !== 1'b1)
        fail($sformatf("no mismatch pulse where %s one", failure_due ? "a failed WriteBack gives" : "a compare gives"));
      if (!failure_due && !compare_due && mismatch === 1'b1)
        fail("mismatch pulse with neither a failed WriteBack 3 cycles before nor a corrupted beat 5 cycles before");
      if (compare_due && mismatch === 1'b1)
        mismatch_expected++;
      if ((failure_pulse_due.size() != 0 && failure_pulse_due[0] < write_clock)
          || (compare_pulse_due.size() != 0 && compare_pulse_due[0] < write_clock))
        fail("mismatch expectations out of order");
    end

    // the corrupted beat is the first R beat on port A after INJECT_FILL is armed
    if (compare_watch && axi_rvalid[CORE_A] === 1'b1 && axi_rready[CORE_A] === 1'b1) begin
      compare_watch = 1'b0;
      compare_beat = write_clock;
      due_insert(compare_pulse_due, write_clock + 5);
    end

    for (int port = 0; port < 2; port++) begin
      if (axi_bvalid[port] !== 1'b1 || axi_bready[port] !== 1'b1)
        continue;
      write_handshakes[port]++;
      write_last_handshake[port] = write_clock;
      if (!axi_bresp[port][1])
        continue;
      walk = axi_bid[port] == 4'hF;
      write_failures[port]++;
      write_last_line[port] = walk ? 26'd0 : write_driven_line[port];
      if (trace)
        $display("%0d port %s failed WriteBack id %h line %h", cycle, port ? "B" : "A", axi_bid[port],
                 {write_driven_line[port], 6'b0});
      if (lockstep_mode && !mode_changing && port == CORE_B)
        fail("B handshake on port B in lockstep");
      record_failure(port, walk, write_driven_line[port]);
      due_insert(failure_pulse_due, write_clock + 3);
    end
  endtask

  // REGISTER CHECKS
  function automatic logic [31:0] status_flags();
    return {27'd0, write_expected[CORE_B].seen, write_expected[CORE_A].seen, 3'd0};
  endfunction

  task automatic check_records(string when);
    for (int cache = 0; cache < 2; cache++) begin
      ring_expect(cache ? REG_WB_ERROR_B : REG_WB_ERROR_A, write_expected[cache].count, 32'hFFFFFFFF,
                  $sformatf("WB_ERROR_%s %s", cache ? "B" : "A", when));
      ring_expect(cache ? REG_WB_LINE_B : REG_WB_LINE_A, record_line_word(write_expected[cache]), 32'hFFFFFFFF,
                  $sformatf("WB_LINE_%s %s", cache ? "B" : "A", when));
    end
    ring_expect(REG_STATUS, status_flags(), 32'h18, $sformatf("STATUS flags %s", when));
  endtask

  task automatic check_mismatch_count(string when);
    ring_expect(REG_MISMATCH_COUNT, mismatch_expected, 32'hFFFFFFFF, $sformatf("MISMATCH_COUNT %s", when));
    ring_expect(REG_STATUS, {29'd0, mismatch_expected != 0, 2'd0}, 32'h4, $sformatf("STATUS mismatch bit %s", when));
  endtask

  // A clear carries the count in bits 6:0, with noise above them.
  task automatic clear_record(int cache);
    ring_write(cache ? REG_WB_ERROR_B : REG_WB_ERROR_A, {25'($urandom), 7'(write_expected[cache].count)});
    record_clear(cache);
  endtask

  task automatic clear_mismatch();
    ring_write(REG_MISMATCH_COUNT, $urandom);
    mismatch_expected = 0;
  endtask

  // VICTIMS
  // Every way of the first sets holds a dirty line, so each store to a new tag evicts one of them. Its
  // WriteBack's write response is held until the case lets it go.
  function automatic int ready_responses(int port);
    int count;
    count = 0;
    foreach (b_order[port][index])
      if (b_order[port][index].step == STEP_DATA && b_order[port][index].due <= cycle)
        count++;
    return count;
  endfunction

  task automatic hold_victim(int core);
    int number;
    int waited;
    number = victims_made[core]++;
    if (number >= 480)
      fail("no fresh victim line left");
    fabric_hold_b = 1'b1;
    core_store(core, make_address(core, 4 + number / 40 % 12, number % 40, 1), random_dword(), 8'hFF);
    waited = 0;
    while (!(core_idle(core) && ready_responses(core) != 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      fail($sformatf("core %s: no victim WriteBack waiting for its response", core ? "B" : "A"));
    repeat (2) @(posedge clk);
  endtask

  task automatic release_responses(int port);
    int handshakes;
    int waited;
    handshakes = write_handshakes[port];
    #(period_ns * 0.2);
    fabric_hold_b = 1'b0;
    waited = 0;
    while (write_handshakes[port] == handshakes && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    fabric_hold_b = 1'b1;
    repeat (6) @(posedge clk);
  endtask

  task automatic victim_response(int core, logic [1:0] response);
    write_forced[core].push_back(response);
    hold_victim(core);
    release_responses(core);
  endtask

  // Sets from set_count up stay empty, so that loads there take no victim.
  task automatic dirty_victim_sets(int set_count);
    victims_made[CORE_A] = 0;
    victims_made[CORE_B] = 0;
    fabric_hold_b = 1'b0;
    for (int tag = 0; tag < 4; tag++)
      for (int set = 0; set < set_count; set++) begin
        core_store(CORE_A, make_address(0, tag, set, tag), random_dword(), 8'hFF);
        if (!lockstep_mode)
          core_store(CORE_B, make_address(1, tag, set, tag + 4), random_dword(), 8'hFF);
      end
    wait_quiet(20000);
    fabric_hold_b = 1'b1;
  endtask

  // SPLIT MODE, ONE CACHE
  task automatic responses_one_cache(int core);
    logic [25:0] first;
    int          handshakes;
    string       name;
    name = core ? "B" : "A";
    handshakes = write_handshakes[core];
    victim_response(core, RESP_OKAY);
    victim_response(core, RESP_EXOKAY);
    if (write_handshakes[core] != handshakes + 2)
      fail($sformatf("port %s: %0d write responses for two victims", name, write_handshakes[core] - handshakes));
    check_records($sformatf("after OKAY and EXOKAY on port %s", name));

    victim_response(core, RESP_SLVERR);
    first = write_last_line[core];
    if (write_expected[core].count != 1 || write_expected[core].line != first || first == '0)
      fail($sformatf("port %s: the SLVERR victim was not seen at the port", name));
    check_records($sformatf("after SLVERR on port %s", name));
    victim_response(core, RESP_DECERR);
    if (write_last_line[core] == first)
      fail($sformatf("port %s: the DECERR victim is the SLVERR victim's line", name));
    check_records($sformatf("after DECERR on port %s, first failure kept", name));

    // the pulses bypass the mismatch records
    check_mismatch_count($sformatf("after two failures on port %s", name));
    ring_expect(REG_MISMATCH_ADDR, 32'd0, 32'hFFFFFFFF, "MISMATCH_ADDR after failed WriteBacks");
    ring_expect(REG_STATUS, 32'd0, 32'h3, "STATUS mode bits after failed WriteBacks");
  endtask

  // A write clears only when bits 6:0 carry the count. Bits above them are ignored.
  task automatic clears_carry_the_count(int cache);
    logic [7:0] address;
    int         count;
    address = cache ? REG_WB_ERROR_B : REG_WB_ERROR_A;
    count = write_expected[cache].count;
    if (count < 2)
      fail("the clear checks need at least two failures recorded");
    ring_write(address, 32'(count + 1));
    ring_write(address, 32'(count - 1));
    ring_write(address, 32'h0);
    ring_write(address, {25'd0, ~7'(count)});
    check_records("after clears that do not carry the count");
    ring_write(address, {25'h1FFFFFF, 7'(count)});
    record_clear(cache);
    check_records("after a clear that carries the count");
    ring_write(address, 32'h0);
    check_records("after a clear of an empty record");
  endtask

  // Failures of both caches in the same cycle give one pulse.
  task automatic failures_in_one_cycle();
    write_forced[CORE_A].push_back(RESP_DECERR);
    write_forced[CORE_B].push_back(RESP_SLVERR);
    hold_victim(CORE_A);
    hold_victim(CORE_B);
    release_responses(CORE_A);
    if (write_last_handshake[CORE_A] != write_last_handshake[CORE_B])
      fail("the two failed WriteBacks were not answered in the same cycle");
    check_records("after failures of both caches in one cycle");
    check_mismatch_count("after failures of both caches in one cycle");
  endtask

  // TIMED TRIALS
  // A held fill and a held failure are let go at chosen core cycles after the ring edge at which a ring
  // request is queued. The two clocks keep their phase, so the ring access falls at the same offset in every
  // trial. Offsets are counted from that ring edge to the handshake at the port.
  task automatic timed_trial(int core, bit with_fill, int fill_delay, bit with_failure, int failure_delay, bit write,
                             logic [7:0] address, logic [31:0] data, output int fill_offset, output int failure_offset,
                             output logic [31:0] value);
    logic [31:0] load_address;
    longint      start;
    int          handshakes;
    int          waited;
    if (fill_delay < 0 || failure_delay < 0)
      fail($sformatf("timed trial with a negative delay (%0d, %0d)", fill_delay, failure_delay));
    if (with_failure)
      hold_victim(core);
    if (with_fill) begin
      load_address = make_address(0, fresh_lines % 16, 40 + fresh_lines / 16 % 24, 2);
      fresh_lines++;
      ring_write(REG_INJECT_FILL, {23'd0, 1'b1, 1'b0, 7'($urandom)});
      fabric_hold_reads = 1'b1;
      forced_rresp[CORE_A].push_back(0);
      core_load(CORE_A, load_address);
      waited = 0;
      while (!(r_queue[CORE_A].size() != 0 && r_queue[CORE_A][0].due <= cycle) && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 500)
        fail("the held fill never became ready");
    end
    ring_wait_sent();
    handshakes = write_handshakes[core];
    @(posedge ring_clk);
    start = write_clock;
    fork
      ring_access(write, address, data, 1'b0, value);
      if (with_fill) begin
        repeat (fill_delay) @(posedge clk);
        #(period_ns * 0.2);
        compare_watch = 1'b1;
        fabric_hold_reads = 1'b0;
      end
      if (with_failure) begin
        repeat (failure_delay) @(posedge clk);
        #(period_ns * 0.2);
        fabric_hold_b = 1'b0;
      end
    join
    waited = 0;
    while (((with_failure && write_handshakes[core] == handshakes) || (with_fill && !core_idle(CORE_A))) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    fabric_hold_b = 1'b1;
    fill_offset = int'(compare_beat - start);
    failure_offset = int'(write_last_handshake[core] - start);
    repeat (8) @(posedge clk);
    if (with_fill) begin
      ring_expect(REG_INJECT_FILL, 32'd0, 32'h100, "INJECT_FILL arm after the corrupted beat");
      external_snoop(CORE_A, load_address, 4'b1001, -1);
      wait_quiet(2000);
      fabric_hold_b = 1'b1;
    end
  endtask

  // The reference is MISMATCH_COUNT, whose clearing write wins over a compare's pulse in its cycle. A
  // corrupted R beat at r pulses at r + 5, so the count keeps it when r + 5 is after the ring access.
  task automatic find_ring_access();
    int          fill_offset;
    int          failure_offset;
    int          fill_lag;
    logic [31:0] value;
    logic [31:0] count;
    int          lowest_kept;
    int          highest_lost;
    ring_access_known = 1'b0;
    lowest_kept = 1000;
    highest_lost = -1000;
    fill_lag = -1;
    for (int delay = 44; delay >= 8; delay -= 2) begin
      timed_trial(CORE_A, 1'b1, delay, 1'b0, 0, 1'b1, REG_MISMATCH_COUNT, $urandom, fill_offset, failure_offset, value);
      if (fill_lag < 0)
        fill_lag = fill_offset - delay;
      else if (fill_offset - delay != fill_lag)
        fail($sformatf("R beat %0d cycles after its release, %0d in the first trial", fill_offset - delay, fill_lag));
      ring_read(REG_MISMATCH_COUNT, count);
      ring_expect(REG_STATUS, {29'd0, count != 0, 2'd0}, 32'h4, "STATUS mismatch bit against MISMATCH_COUNT in a sweep");
      if (count > 1)
        fail($sformatf("MISMATCH_COUNT %0d after a clear and one corrupted beat", count));
      else if (count == 1 && fill_offset < lowest_kept)
        lowest_kept = fill_offset;
      else if (count == 0 && fill_offset > highest_lost)
        highest_lost = fill_offset;
      mismatch_expected = int'(count);
    end
    if (highest_lost == -1000 || lowest_kept == 1000 || highest_lost + 2 != lowest_kept) begin
      fail($sformatf("MISMATCH_COUNT clears do not split the sweep at one offset (lost up to %0d, kept from %0d)",
                     highest_lost, lowest_kept));
      return;
    end

    // the odd offset between them
    timed_trial(CORE_A, 1'b1, highest_lost + 1 - fill_lag, 1'b0, 0, 1'b1, REG_MISMATCH_COUNT, $urandom, fill_offset, failure_offset,
                value);
    ring_read(REG_MISMATCH_COUNT, count);
    mismatch_expected = int'(count);
    if (fill_offset != highest_lost + 1)
      fail($sformatf("sweep trial landed at offset %0d, aimed at %0d", fill_offset, highest_lost + 1));
    ring_access_offset = count == 1 ? fill_offset + 4 : fill_offset + 5;
    ring_access_known = 1'b1;
    $display("ring access performed %0d core cycles after its frame's first ring edge", ring_access_offset);
  endtask

  // A failure's pulse in the cycle of a compare's pulse gives one pulse, counted by MISMATCH_COUNT once for
  // the compare, and the failure still counts in WB_ERROR_A.
  task automatic failure_meets_compare();
    int          fill_offset;
    int          failure_offset;
    logic [31:0] value;
    int          count;
    for (int lag = 0; lag <= 4; lag++) begin
      count = write_expected[CORE_A].count;
      write_forced[CORE_A].push_back(RESP_SLVERR);
      timed_trial(CORE_A, 1'b1, 20, 1'b1, 20 + lag, 1'b0, REG_ID, 32'd0, fill_offset, failure_offset, value);
      if (value !== BLOCK_ID_1_1)
        fail($sformatf("ID reads %h, release 1.1 reads %h", value, BLOCK_ID_1_1));
      if (failure_offset - fill_offset != lag)
        fail($sformatf("failure %0d cycles after the corrupted beat, aimed at %0d", failure_offset - fill_offset, lag));
      if (write_expected[CORE_A].count != count + 1)
        fail("the failure beside a compare was not seen at the port");
    end
    check_records("after failures beside compares");
    check_mismatch_count("after failures beside compares");
  endtask

  // A clear carrying the count c across a failure. The record takes the failure at h + 1. A clear performed
  // in that cycle or earlier finds c and clears, and the failure is then the only one. A later one finds
  // c + 1 and is ignored.
  task automatic clear_sweep(int core, int first, int last);
    int          fill_offset;
    int          failure_offset;
    logic [31:0] value;
    int          count;
    bit          cleared;
    if (write_expected[core].count == 0)
      victim_response(core, RESP_DECERR);
    for (int target = last; target >= first; target--) begin
      count = write_expected[core].count;
      write_forced[core].push_back(chance(50) ? RESP_SLVERR : RESP_DECERR);
      timed_trial(core, 1'b0, 0, 1'b1, ring_access_offset - 1 + target - 2, 1'b1, core ? REG_WB_ERROR_B : REG_WB_ERROR_A,
                  {25'($urandom), 7'(count)}, fill_offset, failure_offset, value);
      if (failure_offset != ring_access_offset - 1 + target)
        fail($sformatf("sweep trial landed at offset %0d, aimed at %0d", failure_offset, ring_access_offset - 1 + target));
      cleared = failure_offset + 1 >= ring_access_offset;
      if (cleared) begin
        record_clear(core);
        record_failure(core, 1'b0, write_last_line[core]);
      end
      check_records($sformatf("after a clear %0d cycles from the record cycle of a failure", ring_access_offset - failure_offset - 1));
    end
  endtask

  // Reads of a record across a failure. A read sees the failure only from the cycle after its record cycle.
  function automatic logic [31:0] register_value(int core, logic [7:0] address);
    if (address == REG_STATUS)
      return status_flags();
    if (address == REG_WB_LINE_A || address == REG_WB_LINE_B)
      return record_line_word(write_expected[core]);
    return write_expected[core].count;
  endfunction

  task automatic read_sweep(int core, logic [7:0] address, bit clear_first, int first, int last);
    int          fill_offset;
    int          failure_offset;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    for (int target = first; target <= last; target++) begin
      if (clear_first)
        clear_record(core);
      old_value = register_value(core, address);
      write_forced[core].push_back(RESP_SLVERR);
      timed_trial(core, 1'b0, 0, 1'b1, ring_access_offset - 2 + target - 2, 1'b0, address, 32'd0, fill_offset, failure_offset,
                  value);
      if (failure_offset != ring_access_offset - 2 + target)
        fail($sformatf("sweep trial landed at offset %0d, aimed at %0d", failure_offset, ring_access_offset - 2 + target));
      new_value = register_value(core, address);
      if (old_value == new_value)
        fail("read sweep arranged so that the failure changes nothing");
      if (address == REG_STATUS)
        value = value & 32'h18;
      expected = failure_offset + 1 < ring_access_offset ? new_value : old_value;
      if (value !== expected)
        fail($sformatf("register %h read %0d cycles after the record cycle of a failure reads %h, expected %h", address,
                       ring_access_offset - failure_offset - 1, value, expected));
    end
    check_records("after a read sweep");
  endtask

  // MODE CHANGES
  task automatic check_mode_cycles(string when);
    logic [31:0] value;
    ring_read(REG_MODE_CYCLES, value);
    if (value > 32'd1100 || value == 32'd0)
      fail($sformatf("MODE_CYCLES %0d %s, the limit is 1,100", value, when));
  endtask

  // Every line of both caches dirty and every walk WriteBack failed, so both counts stop at 127. Cache A
  // has a victim's failure first, which stays its first failure, and cache B's first is a walk WriteBack.
  task automatic walk_into_lockstep_all_failed();
    longint walked [2];
    int     failures [2];
    clear_record(CORE_A);
    clear_record(CORE_B);
    victim_response(CORE_A, RESP_DECERR);
    fabric_hold_b = 1'b0;
    fabric_idle = 1'b1;
    write_fail_percent = 100;
    for (int port = 0; port < 2; port++) begin
      walked[port] = fabric_walk_write_backs[port];
      failures[port] = write_failures[port];
    end
    change_mode(1'b1);
    wait_quiet(2000);
    write_fail_percent = 0;
    fabric_idle = 1'b0;
    for (int port = 0; port < 2; port++)
      if (fabric_walk_write_backs[port] - walked[port] != 256 || write_failures[port] - failures[port] != 256)
        fail($sformatf("port %s: %0d walk WriteBacks and %0d failures into lockstep, expected 256 of each", port ? "B" : "A",
                       fabric_walk_write_backs[port] - walked[port], write_failures[port] - failures[port]));
    if (write_expected[CORE_A].count != WRITE_COUNT_LIMIT || write_expected[CORE_B].count != WRITE_COUNT_LIMIT
        || write_expected[CORE_A].walk || !write_expected[CORE_B].walk)
      fail("the walk into lockstep did not take both counts to their limit over the first failures arranged");
    check_records("after 257 and 256 failures");
    check_mismatch_count("after the walk into lockstep");
    check_mode_cycles("with every walk WriteBack failed");

    // a saturated record is cleared by a write of 127
    clear_record(CORE_A);
    clear_record(CORE_B);
    check_records("after the saturated records are cleared");
  endtask

  // Leaving lockstep, cache B walks on A's copies, so only A records and pulses its failures.
  task automatic walk_out_of_lockstep_some_failed();
    int failures [2];
    clear_record(CORE_A);
    clear_record(CORE_B);
    fabric_hold_b = 1'b0;
    fabric_idle = 1'b1;
    failures[0] = write_failures[0];
    failures[1] = write_failures[1];
    write_forced[CORE_A].push_back(RESP_EXOKAY);
    write_forced[CORE_A].push_back(RESP_SLVERR);
    write_forced[CORE_A].push_back(RESP_OKAY);
    write_forced[CORE_A].push_back(RESP_DECERR);
    write_forced[CORE_A].push_back(RESP_SLVERR);
    for (int index = 0; index < 40; index++)
      write_forced[CORE_A].push_back(RESP_OKAY);
    write_forced[CORE_A].push_back(RESP_DECERR);

    // the rest fail at random, so the last ones meet the swap while cache B's copies are still delayed
    write_fail_percent = 30;
    change_mode(1'b0);
    wait_quiet(2000);
    write_fail_percent = 0;
    fabric_idle = 1'b0;
    if (write_failures[0] - failures[0] < 8 || write_failures[1] != failures[1])
      fail($sformatf("%0d failures on port A and %0d on port B out of lockstep, expected some on A alone",
                     write_failures[0] - failures[0], write_failures[1] - failures[1]));
    if (!write_expected[CORE_A].walk || write_expected[CORE_B].seen)
      fail("the walk out of lockstep was not recorded by cache A alone");
    check_records("after failed walk WriteBacks out of lockstep");
    check_mismatch_count("after the walk out of lockstep");
    check_mode_cycles("with failed walk WriteBacks");
  endtask

  // LOCKSTEP
  // Port B's idle B channel carries random responses, so a copy that cache B took as its own would show.
  task automatic lockstep_failures();
    clear_record(CORE_A);
    clear_record(CORE_B);
    dirty_victim_sets(40);
    victim_response(CORE_A, RESP_SLVERR);
    check_records("after a failure in lockstep");
    victim_response(CORE_A, RESP_EXOKAY);
    victim_response(CORE_A, RESP_DECERR);
    for (int index = 0; index < 6; index++)
      victim_response(CORE_A, RESP_OKAY);
    check_records("after failures in lockstep, cache B's record empty");
    check_mismatch_count("after failures in lockstep");
  endtask

  // RESETS
  // Write responses are held while traffic runs, then let go failed. The core reset comes while they are
  // being recorded, so some are abandoned, and every record must read zero after it.
  task automatic core_reset_in_failures();
    int waited;
    int failures;
    dirty_victim_sets(40);
    write_fail_percent = 30;
    fabric_hold_b = 1'b0;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    repeat (1500) @(posedge clk);
    if (write_failures[0] + write_failures[1] == 0)
      fail("no failed WriteBack in the traffic before the core reset");
    // The traffic is random, and under another seed a port can go long without a dirty victim, so a port that has
    // none after 200 cycles gets a store miss into a set whose four lines are dirty.
    fabric_hold_b = 1'b1;
    waited = 0;
    while ((b_order[0].size() == 0 || b_order[1].size() == 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
      if (waited == 200)
        for (int core = 0; core < 2; core++)
          if (b_order[core].size() == 0) begin
            core_store(core, make_address(core, 4 + victims_made[core] / 40 % 12, victims_made[core] % 40, 1),
                       random_dword(), 8'hFF);
            victims_made[core]++;
          end
    end
    if (b_order[0].size() == 0 || b_order[1].size() == 0)
      fail($sformatf("%0d and %0d WriteBacks outstanding before the core reset, expected some on each port", b_order[0].size(),
                     b_order[1].size()));
    write_fail_percent = 100;
    failures = write_failures[0] + write_failures[1];
    fabric_hold_b = 1'b0;
    waited = 0;
    while (write_failures[0] + write_failures[1] == failures && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50)
      fail("no failed WriteBack just before the core reset");
    write_fail_percent = 0;
    core_reset_pulse(6);
    ring_expect(REG_WB_ERROR_A, 32'd0, 32'hFFFFFFFF, "WB_ERROR_A after a core reset");
    ring_expect(REG_WB_ERROR_B, 32'd0, 32'hFFFFFFFF, "WB_ERROR_B after a core reset");
    ring_expect(REG_WB_LINE_A, 32'd0, 32'hFFFFFFFF, "WB_LINE_A after a core reset");
    ring_expect(REG_WB_LINE_B, 32'd0, 32'hFFFFFFFF, "WB_LINE_B after a core reset");
    ring_expect(REG_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after a core reset");
    repeat (500) @(posedge clk);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_quiet(8000);
    check_records("after a core reset in failures");
    check_mismatch_count("after a core reset in failures");
  endtask

  // A failure on port A in the middle of a ring reset, with core B's traffic running, is recorded, and the
  // first frame after the reset reads it.
  task automatic ring_reset_in_failure();
    logic [25:0] first;
    longint      reset_start;
    longint      reset_end;
    dirty_victim_sets(40);
    victim_response(CORE_A, RESP_SLVERR);
    first = write_last_line[CORE_A];
    write_forced[CORE_A].push_back(RESP_DECERR);
    hold_victim(CORE_A);
    traffic_on[1] = 1'b1;
    repeat (200) @(posedge clk);
    ring_wait_sent();
    fork
      ring_reset_pulse(10);
      begin
        wait (ring_reset_active);
        reset_start = write_clock;
        repeat (12) @(posedge clk);
        release_responses(CORE_A);
        wait (!ring_reset_active);
        reset_end = write_clock;
      end
    join
    if (write_last_handshake[CORE_A] <= reset_start || write_last_handshake[CORE_A] >= reset_end)
      fail("the failed WriteBack was not answered during the ring reset");
    fabric_hold_b = 1'b0;
    ring_expect(REG_WB_ERROR_A, 32'd2, 32'hFFFFFFFF, "WB_ERROR_A in the first frame after a ring reset");
    ring_expect(REG_WB_LINE_A, {first, 6'b000001}, 32'hFFFFFFFF, "WB_LINE_A after a ring reset");
    ring_expect(REG_STATUS, 32'h8, 32'h18, "STATUS after a ring reset");
    ring_expect(REG_CTRL, 32'd0, 32'hFFFFFFFF, "CTRL after a ring reset");
    repeat (300) @(posedge clk);
    traffic_on[1] = 1'b0;
    wait_quiet(8000);
    check_records("after a ring reset in traffic");
    check_mismatch_count("after a ring reset in traffic");
  endtask

  // TEST
  task automatic test_wb_error();
    /*verilator no_inline_task*/
    start_up();
    cycle_limit = 150000;
    write_checking = 1'b1;
    mismatch_allowed = 1'b1;
    ring_gap_max = 0;
    write_fail_percent = 0;
    fresh_lines = 0;
    ring_expect(REG_ID, BLOCK_ID_1_1, 32'hFFFFFFFF, "ID of release 1.1");

    // every way of every set dirty in both caches
    dirty_victim_sets(64);
    check_records("after reset");

    // each response code on each cache, and clears that must carry the count
    responses_one_cache(CORE_A);
    clears_carry_the_count(CORE_A);
    responses_one_cache(CORE_B);
    clears_carry_the_count(CORE_B);
    failures_in_one_cycle();
    clear_record(CORE_A);
    clear_record(CORE_B);
    check_records("after both records are cleared");

    // saturation in the walk, then lockstep
    walk_into_lockstep_all_failed();
    lockstep_failures();

    // clears and reads against a failure in the same cycle
    mirror_data_check = 1'b0;
    find_ring_access();
    if (ring_access_known) begin
      failure_meets_compare();
      clear_sweep(CORE_A, -3, 3);
      read_sweep(CORE_A, REG_WB_ERROR_A, 1'b0, -2, 2);
      read_sweep(CORE_A, REG_WB_LINE_A, 1'b1, -1, 1);
    end
    mirror_data_check = 1'b1;
    check_records("after the sweeps in lockstep");
    check_mismatch_count("after the sweeps in lockstep");
    walk_out_of_lockstep_some_failed();

    // the same in split mode, on both caches
    if (ring_access_known) begin
      dirty_victim_sets(40);
      clear_sweep(CORE_B, -2, 2);
      read_sweep(CORE_B, REG_WB_LINE_B, 1'b1, -1, 1);
      read_sweep(CORE_B, REG_WB_ERROR_B, 1'b0, -1, 1);
      read_sweep(CORE_A, REG_STATUS, 1'b1, -1, 1);
      read_sweep(CORE_B, REG_STATUS, 1'b1, -1, 1);
      clear_sweep(CORE_A, -1, 1);
      check_records("after the sweeps in split mode");
    end

    // split-mode traffic with failures
    clear_record(CORE_A);
    clear_record(CORE_B);
    fabric_hold_b = 1'b0;
    build_pool(48, 6, 3);
    fabric_snoop_permille = 20;
    fabric_b_delay_max = 6;
    write_fail_percent = 15;
    run_traffic(3000);
    wait_quiet(8000);
    write_fail_percent = 0;
    if (write_failures[0] == 0 || write_failures[1] == 0)
      fail("no failed WriteBack on one of the ports in traffic");
    check_records("after traffic with failed WriteBacks");
    check_mismatch_count("after traffic with failed WriteBacks");

    // each reset alone
    core_reset_in_failures();
    ring_reset_in_failure();
    fabric_hold_b = 1'b0;
    $display("failed WriteBacks: %0d on port A, %0d on port B", write_failures[0], write_failures[1]);
  endtask
