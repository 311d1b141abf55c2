  // CORE REQUESTS
  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [63:0] data;
    logic [7:0]  strobe;
    logic [3:0]  chosen_id;               // bit 3 set: the id in bits 2 to 0 if it is free
  } core_op_t;

  typedef struct {
    bit          busy;
    bit          write;
    logic [31:0] address;
    longint      start;
    int          version;
    int          lowest;
    bit          measured;
    bit          windowed;
  } flight_t;

  core_op_t    core_queue [2][$];
  flight_t     flight [2][8];
  bit          core_presenting [2];
  core_op_t    core_current [2];
  logic [2:0]  core_current_id [2];
  int          core_valid_percent [2];
  int          core_in_flight [2];
  longint      core_accepted [2];
  longint      core_responded [2];
  longint      core_late_stores [2];      // stores answered after the hit latency, such as parked ones
  bit          measure_hits;
  bit          measure_window;
  int          window_responses [2];
  longint      window_first [2];
  longint      window_last [2];
  bit          core_mirror;
  bit          allow_any_error [2];
  int          errors_seen [2];
  int          error_credit [logic [26:0]];

  // GOLDEN DATA
  // Every doubleword keeps the list of values written to it. The owner reads its own last value in
  // program order; another reader may see any value from the last acknowledged one onwards.
  typedef logic [63:0] value_list_t [$];
  value_list_t golden_history [logic [28:0]];
  int          golden_acked [logic [28:0]];
  bit          golden_poison [logic [28:0]];

  function automatic void golden_touch(logic [28:0] dword_address);
    if (!golden_history.exists(dword_address)) begin
      golden_history[dword_address] = {};
      golden_history[dword_address].push_back(memory_dword(dword_address));
      golden_acked[dword_address] = 0;
      golden_poison[dword_address] = 1'b0;
    end
  endfunction

  function automatic logic [63:0] golden_latest(logic [28:0] dword_address);
    golden_touch(dword_address);
    return golden_history[dword_address][golden_history[dword_address].size() - 1];
  endfunction

  function automatic int golden_push(logic [28:0] dword_address, logic [63:0] value);
    golden_touch(dword_address);
    golden_history[dword_address].push_back(value);
    return golden_history[dword_address].size() - 1;
  endfunction

  function automatic bit golden_seen(logic [28:0] dword_address, logic [63:0] value, int lowest);
    golden_touch(dword_address);
    for (int index = lowest; index < golden_history[dword_address].size(); index++)
      if (golden_history[dword_address][index] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // After a core reset the caches hold nothing, so memory is the only copy left.
  function automatic void golden_from_memory();
    foreach (golden_history[dword_address]) begin
      golden_history[dword_address] = {};
      golden_history[dword_address].push_back(memory_dword(dword_address));
      golden_acked[dword_address] = 0;
      golden_poison[dword_address] = 1'b0;
    end
  endfunction

  function automatic logic [63:0] merge_strobe(logic [63:0] old_value, logic [63:0] new_value, logic [7:0] strobe);
    logic [63:0] result;
    for (int index = 0; index < 8; index++)
      result[index*8 +: 8] = strobe[index] ? new_value[index*8 +: 8] : old_value[index*8 +: 8];
    return result;
  endfunction

  // QUEUEING
  // A case's id command names the id of the next request that it queues on that port
  int core_next_id [2] = '{-1, -1};

  function automatic logic [3:0] take_chosen_id(int core);
    logic [3:0] chosen;
    chosen = core_next_id[core] >= 0 ? {1'b1, 3'(core_next_id[core])} : 4'b0000;
    core_next_id[core] = -1;
    return chosen;
  endfunction

  task automatic core_load(int core, logic [31:0] address);
    /*verilator no_inline_task*/
    core_op_t op;
    op.write = 1'b0;
    op.address = {address[31:3], 3'b000};
    op.data = random_dword();
    op.strobe = 8'($urandom);
    op.chosen_id = take_chosen_id(core);
    core_queue[core].push_back(op);
  endtask

  task automatic core_store(int core, logic [31:0] address, logic [63:0] data, logic [7:0] strobe);
    /*verilator no_inline_task*/
    core_op_t op;
    op.write = 1'b1;
    op.address = {address[31:3], 3'b000};
    op.data = data;
    op.strobe = strobe;
    op.chosen_id = take_chosen_id(core);
    core_queue[core].push_back(op);
  endtask

  function automatic bit core_idle(int core);
    if (core_mirror && core == CORE_B)
      return 1'b1;
    return core_queue[core].size() == 0 && !core_presenting[core] && core_in_flight[core] == 0;
  endfunction

  task automatic core_wait_accepted(int limit);
    int waited;
    waited = 0;
    while ((core_queue[0].size() != 0 || core_presenting[0] || core_queue[1].size() != 0 || core_presenting[1]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic core_wait_idle(int limit);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (!(core_idle(CORE_A) && core_idle(CORE_B)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("cores not idle after %0d cycles (queued %0d/%0d, in flight %0d/%0d)", limit,
                     core_queue[0].size(), core_queue[1].size(), core_in_flight[0], core_in_flight[1]));
  endtask

  task automatic core_init();
    for (int core = 0; core < 2; core++) begin
      core_queue[core] = {};
      core_presenting[core] = 1'b0;
      core_valid_percent[core] = 100;
      core_in_flight[core] = 0;
      core_accepted[core] = 0;
      core_responded[core] = 0;
      core_late_stores[core] = 0;
      allow_any_error[core] = 1'b0;
      for (int id = 0; id < 8; id++)
        flight[core][id].busy = 1'b0;
      core_req_valid[core] = 1'b0;
      core_req_id[core] = '0;
      core_req_addr[core] = '0;
      core_req_write[core] = 1'b0;
      core_req_wdata[core] = '0;
      core_req_strb[core] = '0;
    end
    measure_hits = 1'b0;
    measure_window = 1'b0;
    window_responses[0] = 0;
    window_responses[1] = 0;
    core_mirror = 1'b0;
    mirror_check = 1'b0;
    mirror_data_check = 1'b1;
  endtask

  // A reset abandons every request in flight; the queued ones are kept for after the reset.
  function automatic void core_abandon();
    for (int core = 0; core < 2; core++) begin
      for (int id = 0; id < 8; id++)
        flight[core][id].busy = 1'b0;
      core_in_flight[core] = 0;
    end
    error_credit.delete();
  endfunction

  // RESPONSES
  task automatic core_response(int core);
    flight_t     entry;
    logic [28:0] dword_address;
    logic [26:0] credit_key;
    int          latency;
    int          id;
    id = int'(core_rsp_id[core]);
    entry = flight[core][id];
    if (!entry.busy) begin
      fail($sformatf("core %s: response for id %0d, which has no request in flight", core ? "B" : "A", id));
      return;
    end
    if (trace)
      $display("%0d core %s rsp id %0d %s %h err %b data %h", cycle, core ? "B" : "A", id, entry.write ? "store" : "load",
               entry.address, core_rsp_error[core], core_rsp_rdata[core]);
    flight[core][id].busy = 1'b0;
    core_in_flight[core]--;
    core_responded[core]++;
    latency = int'(cycle - entry.start);
    if (entry.write && latency > 4)
      core_late_stores[core]++;
    if (entry.windowed) begin
      if (window_responses[core] == 0)
        window_first[core] = cycle;
      window_last[core] = cycle;
      window_responses[core]++;
    end
    if (entry.measured) begin
      hit_latency_measured = 1'b1;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
    end
    dword_address = entry.address[31:3];
    credit_key = {core[0], entry.address[31:6]};
    if (core_rsp_error[core]) begin
      errors_seen[core]++;
      if (golden_poison[dword_address] || allow_any_error[core])
        return;
      if (!entry.write && error_credit.exists(credit_key) && error_credit[credit_key] > 0) begin
        error_credit[credit_key]--;
        return;
      end
      fail($sformatf("core %s: unexpected rsp_error for %s of %h (id %0d)", core ? "B" : "A",
                     entry.write ? "store" : "load", entry.address, id));
      return;
    end
    if (entry.write) begin
      if (entry.version > golden_acked[dword_address])
        golden_acked[dword_address] = entry.version;
      if (!lockstep_mode || core == CORE_A) begin
        fabric_check_ownership(core, entry.address[31:6], entry.start);
        mark_dirty(core, entry.address[31:6]);
      end
      return;
    end
    if (golden_poison[dword_address]) begin
      fail($sformatf("core %s: load of %h over an uncorrectable doubleword returned no error", core ? "B" : "A", entry.address));
      return;
    end
    if (dword_owner(entry.address) == core) begin
      if (core_rsp_rdata[core] !== golden_history[dword_address][entry.version])
        fail($sformatf("core %s: load %h returned %h, expected %h", core ? "B" : "A", entry.address,
                       core_rsp_rdata[core], golden_history[dword_address][entry.version]));
    end else if (!golden_seen(dword_address, core_rsp_rdata[core], entry.lowest)) begin
      fail($sformatf("core %s: load %h returned %h, not a value written since the last acknowledged store (%h)",
                     core ? "B" : "A", entry.address, core_rsp_rdata[core],
                     golden_history[dword_address][entry.lowest]));
    end
  endtask

  task automatic core_accept(int core);
    core_op_t    op;
    logic [28:0] dword_address;
    int          id;
    op = core_current[core];
    id = int'(core_current_id[core]);
    dword_address = op.address[31:3];
    golden_touch(dword_address);
    if (trace)
      $display("%0d core %s req id %0d %s %h data %h strb %h", cycle, core ? "B" : "A", id, op.write ? "store" : "load",
               op.address, op.data, op.strobe);
    flight[core][id].busy = 1'b1;
    flight[core][id].write = op.write;
    flight[core][id].address = op.address;
    flight[core][id].start = cycle;
    flight[core][id].measured = measure_hits;
    flight[core][id].windowed = measure_window;
    flight[core][id].lowest = golden_acked[dword_address];
    if (op.write)
      flight[core][id].version = golden_push(dword_address, merge_strobe(golden_latest(dword_address), op.data, op.strobe));
    else
      flight[core][id].version = golden_history[dword_address].size() - 1;
    core_accepted[core]++;
    core_in_flight[core]++;
    core_presenting[core] = 1'b0;
  endtask

  task automatic core_sample();
    if (!rst_n) begin
      for (int core = 0; core < 2; core++) begin
        if (core_req_ready[core] !== 1'b0 || core_rsp_valid[core] !== 1'b0)
          fail($sformatf("core %s: ready or response valid high during reset", core ? "B" : "A"));
      end
      return;
    end
    for (int core = 0; core < 2; core++) begin
      if (core_rsp_valid[core] === 1'b1 && !(core_mirror && core == CORE_B))
        core_response(core);
      else if (core_rsp_valid[core] !== 1'b0 && !(core_mirror && core == CORE_B))
        fail($sformatf("core %s: rsp_valid unknown", core ? "B" : "A"));
    end
    for (int core = 0; core < 2; core++) begin
      if (core_req_valid[core] && core_req_ready[core] === 1'b1 && !(core_mirror && core == CORE_B))
        core_accept(core);
    end
  endtask

  task automatic core_advance();
    int start_id;
    int id;
    for (int core = 0; core < 2; core++) begin
      if (core_presenting[core] || core_queue[core].size() == 0 || (core_mirror && core == CORE_B))
        continue;
      if (!chance(core_valid_percent[core]))
        continue;
      start_id = core_queue[core][0].chosen_id[3] ? int'(core_queue[core][0].chosen_id[2:0]) : random_below(8);
      id = -1;
      for (int step = 0; step < 8; step++)
        if (id < 0 && !flight[core][(start_id + step) % 8].busy)
          id = (start_id + step) % 8;
      if (id < 0)
        continue;
      core_current[core] = core_queue[core].pop_front();
      core_current_id[core] = 3'(id);
      core_presenting[core] = 1'b1;
    end
  endtask

  // Request fields are random while valid is low, and port B carries noise in lockstep.
  task automatic core_drive();
    for (int core = 0; core < 2; core++) begin
      if (core_mirror && core == CORE_B) begin
        core_req_valid[core] = !mode_changing && chance(50);
        core_req_id[core] = 3'($urandom);
        core_req_addr[core] = $urandom;
        core_req_write[core] = chance(50);
        core_req_wdata[core] = random_dword();
        core_req_strb[core] = 8'($urandom);
      end else if (core_presenting[core]) begin
        core_req_valid[core] = 1'b1;
        core_req_id[core] = core_current_id[core];
        core_req_addr[core] = core_current[core].address;
        core_req_write[core] = core_current[core].write;
        core_req_wdata[core] = core_current[core].data;
        core_req_strb[core] = core_current[core].strobe;
      end else begin
        core_req_valid[core] = 1'b0;
        core_req_id[core] = 3'($urandom);
        core_req_addr[core] = $urandom;
        core_req_write[core] = chance(50);
        core_req_wdata[core] = random_dword();
        core_req_strb[core] = 8'($urandom);
      end
    end
  endtask

  // LOCKSTEP MIRROR
  // Cache B runs on copies of A's inputs that are two cycles late, so its core port repeats A's.
  bit          mirror_check;
  bit          mirror_data_check;
  logic [68:0] mirror_history [2];
  logic        mirror_ready_history [2];
  int          mismatch_pulses;
  bit          mismatch_allowed;
  longint      mismatch_last;

  task automatic lockstep_sample();
    logic [68:0] response_a;
    logic [68:0] response_b;
    response_a = {core_rsp_valid[0], core_rsp_id[0], core_rsp_error[0], core_rsp_rdata[0]};
    response_b = {core_rsp_valid[1], core_rsp_id[1], core_rsp_error[1], core_rsp_rdata[1]};
    if (rst_n && mirror_check) begin
      if (core_req_ready[1] !== mirror_ready_history[1])
        fail($sformatf("lockstep: core_b_req_ready %b, core A's two cycles earlier %b", core_req_ready[1], mirror_ready_history[1]));
      if (response_b[68] !== mirror_history[1][68])
        fail($sformatf("lockstep: core B rsp_valid %b, core A's two cycles earlier %b", response_b[68], mirror_history[1][68]));
      else if (response_b[68] && response_b[67:65] !== mirror_history[1][67:65])
        fail($sformatf("lockstep: core B rsp_id %0d, core A's two cycles earlier %0d", response_b[67:65], mirror_history[1][67:65]));
      else if (mirror_data_check && response_b[68] && response_b[64:0] !== mirror_history[1][64:0])
        fail($sformatf("lockstep: core B response error and data %h, core A's %h", response_b[64:0], mirror_history[1][64:0]));
    end
    mirror_history[1] = mirror_history[0];
    mirror_history[0] = response_a;
    mirror_ready_history[1] = mirror_ready_history[0];
    mirror_ready_history[0] = core_req_ready[0];
    if (!rst_n) begin
      if (mismatch !== 1'b0)
        fail("mismatch high during core reset");
    end else if (mismatch === 1'b1) begin
      mismatch_pulses++;
      mismatch_last = cycle;
      if (!mismatch_allowed)
        fail("mismatch raised with no fault injected");
    end else if (mismatch !== 1'b0) begin
      fail("mismatch unknown");
    end
  endtask
