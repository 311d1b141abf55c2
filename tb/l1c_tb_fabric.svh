  // ACE INTERCONNECT AND MEMORY
  localparam int TXN_READ = 0;
  localparam int TXN_WRITE_BACK = 1;
  localparam int TXN_SNOOP = 2;
  localparam int TXN_EXTERNAL_WRITE = 3;

  localparam int STEP_ORDER = 0;
  localparam int STEP_SNOOP = 1;
  localparam int STEP_DATA = 2;
  localparam int STEP_ACK = 3;
  localparam int STEP_DONE = 4;

  localparam logic [3:0] READ_NOT_SHARED_DIRTY = 4'b0011;
  localparam logic [3:0] READ_UNIQUE = 4'b0111;

  localparam int CR_DATA = 0;
  localparam int CR_ERROR = 1;
  localparam int CR_PASS_DIRTY = 2;
  localparam int CR_SHARED = 3;
  localparam int CR_WAS_UNIQUE = 4;

  class fabric_txn;
    int           kind;
    int           port;
    logic [3:0]   id;
    logic [25:0]  line;
    logic [3:0]   code;
    logic [3:0]   request;
    int           step;
    longint       born;
    longint       due;
    longint       snoop_accepted [2];
    bit           target [2];
    bit           answered [2];
    logic [4:0]   response [2];
    bit           data_in [2];
    logic [127:0] snoop_data [2][4];
    bit           has_data;
    logic [127:0] data [4];
    longint       last_beat;
    logic [3:0]   rresp;
    int           expected_response;
    bit           no_line;
    bit           entry_case;
    bit           entry_seen;
    bit           entry_data_due [2];
    longint       b_cycle;

    function new();
      for (int port = 0; port < 2; port++) begin
        target[port] = 1'b0;
        answered[port] = 1'b0;
        data_in[port] = 1'b0;
        response[port] = 5'd0;
        snoop_accepted[port] = 0;
      end
      has_data = 1'b0;
      rresp = 4'd0;
      expected_response = -1;
      no_line = 1'b0;
      entry_case = 1'b0;
      entry_seen = 1'b0;
      entry_data_due[0] = 1'b0;
      entry_data_due[1] = 1'b0;
      b_cycle = 0;
      due = 0;
      last_beat = 0;
    endfunction
  endclass

  typedef logic [511:0] line_data_t;

  fabric_txn    txn_list [$];
  fabric_txn    r_queue [2][$];
  fabric_txn    b_order [2][$];
  fabric_txn    aw_waiting [2][$];
  line_data_t   w_groups [2][$];
  logic [127:0] w_beats [2][4];
  int           w_count [2];
  longint       w_last_cycle [2];
  fabric_txn    ac_queue [2][$];
  fabric_txn    cr_waiting [2][$];
  fabric_txn    cd_waiting [2][$];
  line_data_t   cd_groups [2][$];
  logic [127:0] cd_beats [2][4];
  int           cd_count [2];
  bit           read_id_busy [2][16];
  int           write_id_count [2][16];

  fabric_txn    r_active [2];
  int           r_beat [2];
  bit           r_present [2];
  fabric_txn    b_active [2];
  bit           b_present [2];
  fabric_txn    ac_active [2];
  bit           ac_present [2];
  longint       rack_due [2];
  fabric_txn    rack_txn [2];
  longint       wack_due [2];
  fabric_txn    wack_txn [2];

  bit           stable_hold [2][5];
  logic [159:0] stable_payload [2][5];

  // Knobs of the fabric's behaviour.
  int           fabric_ready_percent;
  int           fabric_response_ready_percent;
  int           fabric_aw_ready_percent;
  int           fabric_beat_gap_percent;
  int           fabric_read_delay_min;
  int           fabric_read_delay_max;
  int           fabric_b_delay_max;
  int           fabric_shared_percent;
  int           fabric_dirty_percent;
  int           fabric_error_percent;
  int           fabric_snoop_permille;
  int           fabric_external_write_permille;
  bit           fabric_idle;
  bit           fabric_idle_worst;
  bit           fabric_snoop_filter;
  bit           fabric_hold_reads;
  bit           fabric_hold_b;
  bit           fabric_hold_cr [2];
  bit           exact_snoop_data;
  int           expect_next_cr [2];
  logic [25:0]  snoop_lines [$];
  int           forced_rresp [2][$];
  int           expect_ar_code [2];

  // Ownership as seen at the ports, keyed by {port, line}.
  bit           may_hold [logic [26:0]];
  longint       released_at [logic [26:0]];
  bit           owned [logic [26:0]];
  longint       lost_at [logic [26:0]];
  bit           lost_dirty [logic [26:0]];
  bit           line_dirty [logic [26:0]];
  longint       fabric_reads_done [2];
  longint       fabric_write_backs_done [2];
  longint       fabric_walk_write_backs [2];
  logic [25:0]  fabric_walk_lines [2][$];   // walk WriteBacks in AW order
  longint       fabric_snoops_done [2];
  logic [31:0]  allowed_snoop_responses [16];

  // Victim WriteBacks and the snoops that met their write-back entries, keyed by {port, line}.
  fabric_txn    victim_write_back [logic [26:0]];
  longint       victim_aw_at [logic [26:0]];
  line_data_t   entry_snoop_data [logic [26:0]];
  fabric_txn    entry_cases [$];
  int           entry_snoops_answered;
  int           entry_snoops_waited;

  task automatic fabric_clear_state();
    for (int port = 0; port < 2; port++) begin
      r_queue[port] = {};
      b_order[port] = {};
      aw_waiting[port] = {};
      w_groups[port] = {};
      w_count[port] = 0;
      ac_queue[port] = {};
      cr_waiting[port] = {};
      cd_waiting[port] = {};
      cd_groups[port] = {};
      cd_count[port] = 0;
      r_active[port] = null;
      b_active[port] = null;
      ac_active[port] = null;
      r_present[port] = 1'b0;
      b_present[port] = 1'b0;
      ac_present[port] = 1'b0;
      rack_due[port] = -1;
      wack_due[port] = -1;
      rack_txn[port] = null;
      wack_txn[port] = null;
      fabric_reads_done[port] = 0;
      fabric_write_backs_done[port] = 0;
      fabric_walk_write_backs[port] = 0;
      fabric_walk_lines[port] = {};
      fabric_snoops_done[port] = 0;
      forced_rresp[port] = {};
      expect_ar_code[port] = -1;
      expect_next_cr[port] = -1;
      drive_arready[port] = 1'b1;
      drive_awready[port] = 1'b1;
      drive_wready[port] = 1'b1;
      drive_crready[port] = 1'b1;
      drive_cdready[port] = 1'b1;
      r_beat[port] = 0;
      for (int id = 0; id < 16; id++) begin
        read_id_busy[port][id] = 1'b0;
        write_id_count[port][id] = 0;
      end
      for (int channel = 0; channel < 5; channel++)
        stable_hold[port][channel] = 1'b0;
    end
    txn_list = {};
    victim_write_back.delete();
    victim_aw_at.delete();
    entry_snoop_data.delete();
    entry_cases = {};
    fabric_drive();
  endtask

  task automatic fabric_init();
    fabric_clear_state();
    fabric_ready_percent = 100;
    fabric_response_ready_percent = 100;
    fabric_aw_ready_percent = 100;
    fabric_beat_gap_percent = 0;
    fabric_read_delay_min = 2;
    fabric_read_delay_max = 6;
    fabric_b_delay_max = 3;
    fabric_shared_percent = 25;
    fabric_dirty_percent = 15;
    fabric_error_percent = 0;
    fabric_snoop_permille = 0;
    fabric_external_write_permille = 0;
    fabric_idle = 1'b0;
    fabric_idle_worst = 1'b0;
    fabric_snoop_filter = 1'b0;
    fabric_hold_reads = 1'b0;
    fabric_hold_b = 1'b0;
    fabric_hold_cr[0] = 1'b0;
    fabric_hold_cr[1] = 1'b0;
    exact_snoop_data = 1'b0;
    fabric_hold_starts = 1'b0;
    fill_watch = 1'b0;
    idle_reported = 1'b0;
    snoop_lines = {};
    load_snoop_table();
    fabric_drive();
  endtask

  // The allowed CRRESP values for every snoop code come from the table that the transaction model
  // writes and checks, one 32-bit mask per code with bit n set when CRRESP n is allowed.
  task automatic load_snoop_table();
    $readmemh("tests/cases/snoop_responses.hex", allowed_snoop_responses);
    for (int code = 0; code < 16; code++)
      if ($isunknown(allowed_snoop_responses[code])) begin
        fail("tests/cases/snoop_responses.hex is missing or short");
        allowed_snoop_responses[code] = 32'h1;
      end
  endtask

  // The fabric's port is reset with rst_n, so a core reset abandons every transaction in flight.
  task automatic fabric_abandon();
    fabric_clear_state();
    may_hold.delete();
    released_at.delete();
    owned.delete();
    lost_at.delete();
    lost_dirty.delete();
    line_dirty.delete();
  endtask

  function automatic void forget_ownership();
    may_hold.delete();
    released_at.delete();
    owned.delete();
    lost_at.delete();
    lost_dirty.delete();
    line_dirty.delete();
  endfunction

  function automatic bit fabric_quiet();
    if (txn_list.size() != 0)
      return 1'b0;
    for (int port = 0; port < 2; port++)
      if (w_count[port] != 0 || w_groups[port].size() != 0 || cd_groups[port].size() != 0 || cd_count[port] != 0
          || ac_present[port] || rack_due[port] >= cycle || wack_due[port] >= cycle)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int snoop_count();
    int count;
    count = 0;
    foreach (txn_list[index])
      if (txn_list[index].kind == TXN_SNOOP || txn_list[index].kind == TXN_EXTERNAL_WRITE)
        count++;
    return count;
  endfunction

  task automatic fabric_wait_quiet(int limit);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (!fabric_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("fabric not quiet after %0d cycles (%0d transactions open)", limit, txn_list.size()));
      foreach (txn_list[index])
        $display("  open: kind %0d port %0d line %h code %b step %0d born %0d", txn_list[index].kind,
                 txn_list[index].port, txn_list[index].line, txn_list[index].code, txn_list[index].step, txn_list[index].born);
    end
  endtask

  task automatic wait_quiet(int limit);
    /*verilator no_inline_task*/
    core_wait_idle(limit);
    fabric_wait_quiet(limit);
    repeat (3) @(posedge clk);
  endtask

  // OWNERSHIP CHECKS
  // A store may only complete while its cache owns the line; a store accepted before the line was
  // given away with its dirty data is exempt, because its data left in that transfer.
  function automatic void fabric_check_ownership(int port, logic [25:0] line, longint accepted);
    logic [26:0] key;
    key = {port[0], line};
    if (owned.exists(key) && owned[key])
      return;
    if (lost_at.exists(key) && lost_dirty[key] && accepted < lost_at[key])
      return;
    fail($sformatf("cache %s acknowledged a store to line %h without owning it", port ? "B" : "A", {line, 6'b0}));
  endfunction

  function automatic void lose_ownership(int port, logic [25:0] line, bit with_data);
    logic [26:0] key;
    key = {port[0], line};
    if (owned.exists(key) && owned[key]) begin
      owned[key] = 1'b0;
      lost_at[key] = cycle;
      lost_dirty[key] = with_data;
    end
  endfunction

  // DIRTY LINES
  // A line is dirty from a PassDirty fill or an acknowledged store until its WriteBack, a snoop answer
  // with PassDirty, or an invalidating snoop. Only dirty lines may be written back, each once, or passed
  // dirty to a snoop.
  function automatic void mark_dirty(int port, logic [25:0] line);
    logic [26:0] key;
    key = {port[0], line};
    if (owned.exists(key) && owned[key])
      line_dirty[key] = 1'b1;
  endfunction

  function automatic bit is_dirty(int port, logic [25:0] line);
    logic [26:0] key;
    key = {port[0], line};
    return line_dirty.exists(key) && line_dirty[key];
  endfunction

  function automatic void check_walk_complete(int port);
    foreach (line_dirty[key])
      if (key[26] == port[0] && line_dirty[key])
        fail($sformatf("cache %s: dirty line %h was not written back by the mode walk", port ? "B" : "A", {key[25:0], 6'b0}));
  endfunction

  // A store acknowledged while a snoop is under way may have reached the line after the snoop's lookup, and
  // then its bytes are not in the snoop data. A line passed dirty stays dirty when its data lack the latest
  // acknowledged value of a doubleword.
  function automatic bit newer_than_snoop_data(logic [25:0] line, logic [127:0] beats [4]);
    logic [28:0] dword_address;
    logic [63:0] value;
    for (int dword = 0; dword < 8; dword++) begin
      dword_address = {line, 3'(dword)};
      value = dword[0] ? beats[dword / 2][127:64] : beats[dword / 2][63:0];
      if (golden_history.exists(dword_address) && !golden_poison[dword_address]
          && value !== golden_history[dword_address][golden_acked[dword_address]])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit snoop_invalidates(logic [3:0] code);
    return code == 4'b0111 || code == 4'b1001 || code == 4'b1101;
  endfunction

  function automatic bit snoop_downgrades(logic [3:0] code);
    return code == 4'b0001 || code == 4'b0010 || code == 4'b0011;
  endfunction

  // A write-back entry keeps its line for a snoop accepted before its write response, so such a snoop
  // may still claim the line after the wack.
  function automatic void shadow_snoop(int port, logic [25:0] line, logic [3:0] code, logic [4:0] response, longint accepted);
    logic [26:0] key;
    key = {port[0], line};
    if ((response[CR_DATA] || response[CR_SHARED] || response[CR_WAS_UNIQUE]) && !(may_hold.exists(key) && may_hold[key])
        && !(released_at.exists(key) && accepted <= released_at[key]))
      fail($sformatf("cache %s answered snoop %b to line %h with %b but holds no copy", port ? "B" : "A", code, {line, 6'b0}, response));
    if (response[CR_PASS_DIRTY] && !(owned.exists(key) && owned[key]) && !(lost_at.exists(key) && lost_at[key] + 2 >= cycle))
      fail($sformatf("cache %s passed dirty data of line %h that it did not own", port ? "B" : "A", {line, 6'b0}));
    if (response[CR_PASS_DIRTY] && !is_dirty(port, line))
      fail($sformatf("cache %s passed dirty data of line %h, which is not dirty", port ? "B" : "A", {line, 6'b0}));
    if (snoop_invalidates(code)) begin
      line_dirty[key] = 1'b0;
      may_hold[key] = 1'b0;
      lose_ownership(port, line, response[CR_DATA] || response[CR_PASS_DIRTY]);
    end else if (snoop_downgrades(code)) begin
      lose_ownership(port, line, response[CR_DATA] || response[CR_PASS_DIRTY]);
    end
  endfunction

  // SAMPLING
  task automatic check_stable(int port, int channel, logic valid, logic ready, logic [159:0] payload, string name);
    if (stable_hold[port][channel]) begin
      if (valid !== 1'b1)
        fail($sformatf("port %s: %s valid dropped before ready", port ? "B" : "A", name));
      else if (payload !== stable_payload[port][channel])
        fail($sformatf("port %s: %s payload changed while waiting for ready", port ? "B" : "A", name));
    end
    stable_hold[port][channel] = valid === 1'b1 && ready !== 1'b1;
    stable_payload[port][channel] = payload;
  endtask

  task automatic check_reset_outputs();
    for (int port = 0; port < 2; port++) begin
      if (axi_arvalid[port] !== 1'b0 || axi_awvalid[port] !== 1'b0 || axi_wvalid[port] !== 1'b0
          || axi_rready[port] !== 1'b0 || axi_bready[port] !== 1'b0 || axi_rack[port] !== 1'b0 || axi_wack[port] !== 1'b0
          || ace_acready[port] !== 1'b0 || ace_crvalid[port] !== 1'b0 || ace_cdvalid[port] !== 1'b0)
        fail($sformatf("port %s: a valid or ready output is not low during core reset", port ? "B" : "A"));
      if (core_req_ready[port] !== 1'b0 || core_rsp_valid[port] !== 1'b0)
        fail($sformatf("core %s: ready or response valid not low during core reset", port ? "B" : "A"));
    end
    if (mismatch !== 1'b0)
      fail("mismatch not low during core reset");
  endtask

  task automatic fabric_sample();
    if (!rst_n)
      core_release_cycle = cycle + 1;
    if (!rst_n) begin
      check_reset_outputs();
      for (int port = 0; port < 2; port++)
        for (int channel = 0; channel < 5; channel++)
          stable_hold[port][channel] = 1'b0;
      return;
    end
    for (int port = 0; port < 2; port++) begin
      sample_port(port);
    end
  endtask

  task automatic sample_port(int port);
    string name;
    name = port ? "B" : "A";
    if (axi_awvalid[port] === 1'b1 && !stable_hold[port][1] && axi_awid[port] != 4'hF && ace_crvalid[port] === 1'b1
        && cr_waiting[port].size() != 0) begin
      fabric_txn waiting;
      waiting = cr_waiting[port][0];
      if (!waiting.no_line && waiting.line == axi_awaddr[port][31:6])
        fail($sformatf("port %s: WriteBack of line %h raised while the CR of a snoop to that line waits for crready", name,
                       axi_awaddr[port]));
    end
    check_stable(port, 0, axi_arvalid[port], axi_arready[port],
                 160'({axi_arid[port], axi_araddr[port], axi_arlen[port], axi_arsize[port], axi_arburst[port], axi_arlock[port],
                       axi_arcache[port], axi_arprot[port], axi_arsnoop[port], axi_ardomain[port], axi_arbar[port]}), "AR");
    check_stable(port, 1, axi_awvalid[port], axi_awready[port],
                 160'({axi_awid[port], axi_awaddr[port], axi_awlen[port], axi_awsize[port], axi_awburst[port], axi_awlock[port],
                       axi_awcache[port], axi_awprot[port], axi_awsnoop[port], axi_awdomain[port], axi_awbar[port]}), "AW");
    check_stable(port, 2, axi_wvalid[port], axi_wready[port], 160'({axi_wdata[port], axi_wstrb[port], axi_wlast[port]}), "W");
    check_stable(port, 3, ace_crvalid[port], ace_crready[port], 160'(ace_crresp[port]), "CR");
    check_stable(port, 4, ace_cdvalid[port], ace_cdready[port], 160'({ace_cddata[port], ace_cdlast[port]}), "CD");

    if (axi_rready[port] !== 1'b1 || axi_bready[port] !== 1'b1)
      if (!(lockstep_mode && port == CORE_B) && !(mode_changing && port == CORE_B) && cycle > core_release_cycle + 2)
        fail($sformatf("port %s: rready or bready not high outside reset", name));
    if (lockstep_mode && !mode_changing && port == CORE_B && !idle_reported)
      if (axi_rready[port] !== 1'b0 || axi_bready[port] !== 1'b0 || axi_arvalid[port] !== 1'b0 || axi_awvalid[port] !== 1'b0
          || axi_wvalid[port] !== 1'b0 || ace_cdvalid[port] !== 1'b0 || axi_rack[port] !== 1'b0 || axi_wack[port] !== 1'b0)
        begin
          fail($sformatf("port B in lockstep: rready %b bready %b arvalid %b awvalid %b wvalid %b cdvalid %b rack %b wack %b, all must be low",
                         axi_rready[port], axi_bready[port], axi_arvalid[port], axi_awvalid[port], axi_wvalid[port],
                         ace_cdvalid[port], axi_rack[port], axi_wack[port]));
          idle_reported = 1'b1;
        end

    // acknowledges
    if ((axi_rack[port] === 1'b1) != (rack_due[port] == cycle))
      fail($sformatf("port %s: rack %b where %s expected", name, axi_rack[port], rack_due[port] == cycle ? "a pulse was" : "none was"));
    if (rack_due[port] == cycle && rack_txn[port] != null) begin
      finish_read(rack_txn[port]);
      rack_txn[port] = null;
    end
    if ((axi_wack[port] === 1'b1) != (wack_due[port] == cycle))
      fail($sformatf("port %s: wack %b where %s expected", name, axi_wack[port], wack_due[port] == cycle ? "a pulse was" : "none was"));
    if (wack_due[port] == cycle && wack_txn[port] != null) begin
      wack_txn[port].step = STEP_DONE;
      may_hold[{port[0], wack_txn[port].line}] = 1'b0;
      released_at[{port[0], wack_txn[port].line}] = cycle;
      wack_txn[port] = null;
    end

    if (trace) begin
      if (axi_arvalid[port] === 1'b1 && axi_arready[port])
        $display("%0d port %s AR id %0d %h snoop %b", cycle, name, axi_arid[port], axi_araddr[port], axi_arsnoop[port]);
      if (axi_awvalid[port] === 1'b1 && axi_awready[port])
        $display("%0d port %s AW id %0d %h", cycle, name, axi_awid[port], axi_awaddr[port]);
      if (axi_wvalid[port] === 1'b1 && axi_wready[port])
        $display("%0d port %s W %h last %b", cycle, name, axi_wdata[port], axi_wlast[port]);
      if (r_present[port] && axi_rready[port] === 1'b1)
        $display("%0d port %s R id %0d %h resp %b beat %0d", cycle, name, axi_rid[port], axi_rdata[port], axi_rresp[port], r_beat[port]);
      if (b_present[port] && axi_bready[port] === 1'b1)
        $display("%0d port %s B id %0d", cycle, name, axi_bid[port]);
      if (ac_present[port] && ace_acready[port] === 1'b1)
        $display("%0d port %s AC %h snoop %b", cycle, name, ace_acaddr[port], ace_acsnoop[port]);
      if (ace_crvalid[port] === 1'b1 && ace_crready[port])
        $display("%0d port %s CR %b", cycle, name, ace_crresp[port]);
      if (ace_cdvalid[port] === 1'b1 && ace_cdready[port])
        $display("%0d port %s CD %h last %b", cycle, name, ace_cddata[port], ace_cdlast[port]);
      if (axi_rack[port] === 1'b1 || axi_wack[port] === 1'b1)
        $display("%0d port %s rack %b wack %b", cycle, name, axi_rack[port], axi_wack[port]);
    end

    // read data and write responses
    if (r_present[port] && axi_rready[port] === 1'b1) begin
      if (fill_watch && port == CORE_A) begin
        fill_watch = 1'b0;
        fill_watch_cycle = cycle;
        fill_watch_line = r_active[port].line;
      end
      r_beat[port]++;
      if (r_beat[port] == 4) begin
        rack_due[port] = cycle + 1;
        rack_txn[port] = r_active[port];
        r_active[port].step = STEP_ACK;
        r_active[port] = null;
      end
      r_present[port] = 1'b0;
    end
    if (b_present[port] && axi_bready[port] === 1'b1) begin
      wack_due[port] = cycle + 1;
      wack_txn[port] = b_active[port];
      b_active[port].b_cycle = cycle;
      b_active[port].step = STEP_ACK;
      write_id_count[port][b_active[port].id]--;
      b_order[port].delete(find_in(b_order[port], b_active[port]));
      b_active[port] = null;
      b_present[port] = 1'b0;
    end

    // requests
    if (axi_arvalid[port] === 1'b1 && axi_arready[port])
      accept_read(port);
    if (axi_awvalid[port] === 1'b1 && axi_awready[port])
      accept_write_address(port);
    if (axi_wvalid[port] === 1'b1 && axi_wready[port])
      accept_write_beat(port);

    // snoops
    if (ac_present[port] && ace_acready[port] === 1'b1) begin
      ac_active[port].snoop_accepted[port] = cycle;
      cr_waiting[port].push_back(ac_active[port]);
      ac_active[port] = null;
      ac_present[port] = 1'b0;
    end else if (ac_present[port] && lockstep_mode && !mode_changing && port == CORE_B && cr_waiting[port].size() == 0
                 && last_cr_cycle[port] != cycle) begin
      fail("port B: acready low in lockstep with no snoop to answer");
    end
    if (ace_crvalid[port] === 1'b1 && ace_crready[port])
      accept_snoop_response(port);
    if (ace_cdvalid[port] === 1'b1 && ace_cdready[port])
      accept_snoop_data(port);
  endtask

  function automatic int find_in(fabric_txn list [$], fabric_txn item);
    foreach (list[index])
      if (list[index] == item)
        return index;
    return -1;
  endfunction

  function automatic bit line_busy_for(int port, logic [25:0] line, int kind);
    foreach (txn_list[index])
      if (txn_list[index].port == port && txn_list[index].line == line && txn_list[index].kind == kind
          && txn_list[index].step < STEP_ACK)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic accept_read(int port);
    fabric_txn txn;
    string     name;
    name = port ? "B" : "A";
    if (axi_arlen[port] != 8'd3 || axi_arsize[port] != 3'd4 || axi_arburst[port] != 2'b01 || axi_arlock[port] != 1'b0
        || axi_arcache[port] != 4'b1111 || axi_arprot[port] != 3'b000 || axi_ardomain[port] != 2'b01 || axi_arbar[port] != 2'b00)
      fail($sformatf("port %s: AR fixed fields wrong (len %0d size %0d burst %b lock %b cache %b prot %b domain %b bar %b)", name,
                     axi_arlen[port], axi_arsize[port], axi_arburst[port], axi_arlock[port], axi_arcache[port], axi_arprot[port],
                     axi_ardomain[port], axi_arbar[port]));
    if (axi_araddr[port][5:0] != 6'd0)
      fail($sformatf("port %s: araddr %h not line aligned", name, axi_araddr[port]));
    if (axi_arsnoop[port] != READ_NOT_SHARED_DIRTY && axi_arsnoop[port] != READ_UNIQUE)
      fail($sformatf("port %s: arsnoop %b is neither ReadNotSharedDirty nor ReadUnique", name, axi_arsnoop[port]));
    if (read_id_busy[port][axi_arid[port]])
      fail($sformatf("port %s: arid %0d reused while in flight", name, axi_arid[port]));
    if (line_busy_for(port, axi_araddr[port][31:6], TXN_READ))
      fail($sformatf("port %s: second read of line %h while one is in flight", name, axi_araddr[port]));
    if (line_busy_for(port, axi_araddr[port][31:6], TXN_WRITE_BACK))
      fail($sformatf("port %s: read of line %h while its write-back waits for a response", name, axi_araddr[port]));
    if (lockstep_mode && !mode_changing && port == CORE_B)
      fail("port B: read request in lockstep");
    if (expect_ar_code[port] >= 0 && axi_arsnoop[port] != 4'(expect_ar_code[port]))
      fail($sformatf("port %s: arsnoop %b, expected %b", name, axi_arsnoop[port], 4'(expect_ar_code[port])));
    expect_ar_code[port] = -1;
    read_id_busy[port][axi_arid[port]] = 1'b1;
    txn = new();
    txn.kind = TXN_READ;
    txn.port = port;
    txn.id = axi_arid[port];
    txn.line = axi_araddr[port][31:6];
    txn.code = axi_arsnoop[port];
    txn.request = axi_arsnoop[port];
    txn.step = STEP_ORDER;
    txn.born = cycle;
    txn.expected_response = -1;
    txn.no_line = 1'b0;
    txn_list.push_back(txn);
  endtask

  task automatic accept_write_address(int port);
    fabric_txn txn;
    string     name;
    name = port ? "B" : "A";
    if (axi_awlen[port] != 8'd3 || axi_awsize[port] != 3'd4 || axi_awburst[port] != 2'b01 || axi_awlock[port] != 1'b0
        || axi_awcache[port] != 4'b1111 || axi_awprot[port] != 3'b000 || axi_awdomain[port] != 2'b01 || axi_awbar[port] != 2'b00)
      fail($sformatf("port %s: AW fixed fields wrong", name));
    if (axi_awaddr[port][5:0] != 6'd0)
      fail($sformatf("port %s: awaddr %h not line aligned", name, axi_awaddr[port]));
    if (axi_awsnoop[port] != 3'b011)
      fail($sformatf("port %s: awsnoop %b is not WriteBack", name, axi_awsnoop[port]));
    if (axi_awid[port] != 4'hF && (axi_awid[port] > 4'd5 || write_id_count[port][axi_awid[port]] != 0))
      fail($sformatf("port %s: awid %0d out of range or reused while in flight", name, axi_awid[port]));
    if (line_busy_for(port, axi_awaddr[port][31:6], TXN_WRITE_BACK))
      fail($sformatf("port %s: second write-back of line %h in flight", name, axi_awaddr[port]));
    if (lockstep_mode && !mode_changing && port == CORE_B)
      fail("port B: write request in lockstep");
    if (!is_dirty(port, axi_awaddr[port][31:6]))
      fail($sformatf("port %s: WriteBack of line %h, which is not dirty (awid %h)", name, {axi_awaddr[port][31:6], 6'b0},
                     axi_awid[port]));
    line_dirty[{port[0], axi_awaddr[port][31:6]}] = 1'b0;
    write_id_count[port][axi_awid[port]]++;
    if (axi_awid[port] == 4'hF) begin
      fabric_walk_write_backs[port]++;
      fabric_walk_lines[port].push_back(axi_awaddr[port][31:6]);
    end
    txn = new();
    txn.kind = TXN_WRITE_BACK;
    txn.port = port;
    txn.id = axi_awid[port];
    txn.line = axi_awaddr[port][31:6];
    txn.code = 4'b0011;
    txn.step = STEP_ORDER;
    txn.born = cycle;
    txn.has_data = 1'b0;
    txn.expected_response = -1;
    txn.no_line = 1'b0;
    txn_list.insert(write_back_position(port, txn.line), txn);
    b_order[port].push_back(txn);
    if (txn.id != 4'hF) begin
      victim_write_back[{port[0], txn.line}] = txn;
      victim_aw_at[{port[0], txn.line}] = cycle;
    end
    aw_waiting[port].push_back(txn);
    lose_ownership(port, txn.line, 1'b1);
    pair_write_data(port);
  endtask

  // A snoop that meets a write-back entry may wait for its write response, so the WriteBack goes ahead of
  // every transaction of its line that has not yet had its answer from that port.
  function automatic int write_back_position(int port, logic [25:0] line);
    foreach (txn_list[index])
      if (!txn_list[index].no_line && txn_list[index].line == line && txn_list[index].kind != TXN_WRITE_BACK
          && (txn_list[index].step == STEP_ORDER
              || (txn_list[index].step == STEP_SNOOP && txn_list[index].target[port] && !txn_list[index].answered[port])))
        return index;
    return txn_list.size();
  endfunction

  task automatic accept_write_beat(int port);
    if (axi_wstrb[port] != 16'hFFFF)
      fail($sformatf("port %s: wstrb %h is not all ones", port ? "B" : "A", axi_wstrb[port]));
    if (axi_wlast[port] !== (w_count[port] == 3))
      fail($sformatf("port %s: wlast %b on beat %0d", port ? "B" : "A", axi_wlast[port], w_count[port]));
    w_beats[port][w_count[port]] = axi_wdata[port];
    w_count[port]++;
    if (w_count[port] == 4) begin
      w_groups[port].push_back({w_beats[port][3], w_beats[port][2], w_beats[port][1], w_beats[port][0]});
      w_count[port] = 0;
      w_last_cycle[port] = cycle;
      pair_write_data(port);
    end
  endtask

  task automatic pair_write_data(int port);
    line_data_t group;
    fabric_txn  txn;
    while (aw_waiting[port].size() != 0 && w_groups[port].size() != 0) begin
      txn = aw_waiting[port].pop_front();
      group = w_groups[port].pop_front();
      for (int beat = 0; beat < 4; beat++)
        txn.data[beat] = group[beat*128 +: 128];
      txn.has_data = 1'b1;
      txn.last_beat = cycle;
      if (txn.id != 4'hF)
        compare_entry_data(port, txn.line);
    end
  endtask

  // A read snoop answered from a write-back entry carries the data that its WriteBack carries.
  function automatic void compare_entry_data(int port, logic [25:0] line);
    logic [26:0] key;
    fabric_txn   write_back;
    line_data_t  written;
    key = {port[0], line};
    if (!entry_snoop_data.exists(key) || !victim_write_back.exists(key))
      return;
    write_back = victim_write_back[key];
    if (!write_back.has_data)
      return;
    written = {write_back.data[3], write_back.data[2], write_back.data[1], write_back.data[0]};
    if (written !== entry_snoop_data[key])
      fail($sformatf("port %s: WriteBack of line %h differs from the data its entry gave to a snoop", port ? "B" : "A",
                     {line, 6'b0}));
    foreach (entry_cases[index])
      if (entry_cases[index].line == line && entry_cases[index].target[port])
        entry_cases[index].entry_seen = 1'b1;
    entry_snoop_data.delete(key);
  endfunction

  // Snoops that meet a write-back entry: read snoops get DataTransfer and IsShared alone from the entry,
  // the others wait for the WriteBack's write response and are answered from the array with 0.
  function automatic bit entry_answered(logic [3:0] code);
    return code == 4'b0000 || code == 4'b0001 || code == 4'b0010 || code == 4'b0011;
  endfunction

  function automatic bit line_snoop(logic [3:0] code);
    return entry_answered(code) || code == 4'b0111 || code == 4'b1000 || code == 4'b1001 || code == 4'b1101;
  endfunction

  function automatic void check_entry_answer(int port, fabric_txn txn, logic [4:0] response);
    logic [26:0] key;
    fabric_txn   write_back;
    bit          open_at_answer;
    bit          met;
    string       name;
    name = port ? "B" : "A";
    key = {port[0], txn.line};
    if (txn.no_line || !line_snoop(txn.code))
      return;
    if (txn.entry_case && !entry_answered(txn.code)) begin
      write_back = null;
      if (victim_write_back.exists(key))
        write_back = victim_write_back[key];
      if (write_back == null)
        fail($sformatf("port %s: snoop %b to line %h answered with no WriteBack of the line", name, txn.code, {txn.line, 6'b0}));
      else if (write_back.b_cycle <= txn.snoop_accepted[port] || write_back.b_cycle >= cycle)
        fail($sformatf("port %s: snoop %b to line %h in a write-back entry answered before the WriteBack's write response",
                       name, txn.code, {txn.line, 6'b0}));
      else
        txn.entry_seen = 1'b1;
    end
    if (!victim_write_back.exists(key) || victim_aw_at[key] > cycle)
      return;
    write_back = victim_write_back[key];
    open_at_answer = write_back.b_cycle == 0 || write_back.b_cycle >= cycle;
    met = open_at_answer || write_back.b_cycle > txn.snoop_accepted[port];
    if (!met)
      return;
    if (entry_answered(txn.code)) begin
      txn.entry_data_due[port] = response == 5'b01001;
      entry_snoops_answered += open_at_answer;
      if (open_at_answer && (response & 5'b11101) != 5'b01001)
        fail($sformatf("port %s: snoop %b to line %h, held in a write-back entry, answered %b, expected 01001", name,
                       txn.code, {txn.line, 6'b0}, response));
    end else if (open_at_answer) begin
      fail($sformatf("port %s: snoop %b to line %h answered %b while its WriteBack waits for the write response", name,
                     txn.code, {txn.line, 6'b0}, response));
    end else if (response != 5'b00000) begin
      fail($sformatf("port %s: snoop %b to line %h answered %b after its entry's WriteBack, expected 00000", name, txn.code,
                     {txn.line, 6'b0}, response));
    end else begin
      entry_snoops_waited++;
    end
  endfunction

  task automatic accept_snoop_response(int port);
    fabric_txn  txn;
    logic [4:0] response;
    response = ace_crresp[port];
    if (cr_waiting[port].size() == 0) begin
      fail($sformatf("port %s: CR with no snoop outstanding", port ? "B" : "A"));
      return;
    end
    txn = cr_waiting[port].pop_front();
    last_cr_cycle[port] = cycle;
    txn.answered[port] = 1'b1;
    txn.response[port] = response;
    fabric_snoops_done[port]++;
    if (lockstep_mode && !mode_changing && port == CORE_B) begin
      if (response != 5'd0)
        fail($sformatf("port B: CRRESP %b in lockstep, expected 0", response));
      if (cycle != txn.snoop_accepted[port] + 1)
        fail($sformatf("port B: CR %0d cycles after the snoop in lockstep, expected 1", cycle - txn.snoop_accepted[port]));
      return;
    end
    if (!allowed_snoop_responses[txn.code][response & 5'b11101])
      fail($sformatf("port %s: CRRESP %b is not allowed for snoop %b", port ? "B" : "A", response, txn.code));
    if (response[CR_ERROR] && !(txn.expected_response >= 0 && txn.expected_response[CR_ERROR]))
      fail($sformatf("port %s: CRRESP %b reports poisoned snoop data where none was made", port ? "B" : "A", response));
    if (txn.expected_response >= 0 && response != txn.expected_response[4:0])
      fail($sformatf("port %s: CRRESP %b for snoop %b to line %h, expected %b", port ? "B" : "A", response, txn.code,
                     {txn.line, 6'b0}, txn.expected_response[4:0]));
    if (expect_next_cr[port] >= 0 && response != expect_next_cr[port][4:0])
      fail($sformatf("port %s: CRRESP %b for snoop %b to line %h, the case expects %b", port ? "B" : "A", response, txn.code,
                     {txn.line, 6'b0}, expect_next_cr[port][4:0]));
    expect_next_cr[port] = -1;
    check_entry_answer(port, txn, response);
    if (!txn.no_line)
      shadow_snoop(port, txn.line, txn.code, response, txn.snoop_accepted[port]);
    if (response[CR_DATA]) begin
      cd_waiting[port].push_back(txn);
      pair_snoop_data(port);
    end
  endtask

  task automatic accept_snoop_data(int port);
    if (ace_cdlast[port] !== (cd_count[port] == 3))
      fail($sformatf("port %s: cdlast %b on beat %0d", port ? "B" : "A", ace_cdlast[port], cd_count[port]));
    cd_beats[port][cd_count[port]] = ace_cddata[port];
    cd_count[port]++;
    if (cd_count[port] == 4) begin
      cd_groups[port].push_back({cd_beats[port][3], cd_beats[port][2], cd_beats[port][1], cd_beats[port][0]});
      cd_count[port] = 0;
      pair_snoop_data(port);
    end
  endtask

  task automatic pair_snoop_data(int port);
    line_data_t group;
    fabric_txn  txn;
    while (cd_waiting[port].size() != 0 && cd_groups[port].size() != 0) begin
      txn = cd_waiting[port].pop_front();
      group = cd_groups[port].pop_front();
      for (int beat = 0; beat < 4; beat++)
        txn.snoop_data[port][beat] = group[beat*128 +: 128];
      txn.data_in[port] = 1'b1;
      if (txn.response[port][CR_PASS_DIRTY] && !snoop_invalidates(txn.code) && !txn.no_line)
        line_dirty[{port[0], txn.line}] = owned.exists({port[0], txn.line}) && owned[{port[0], txn.line}]
                                          && newer_than_snoop_data(txn.line, txn.snoop_data[port]);
      if (txn.response[port] == 5'b01001 && (txn.entry_case || txn.entry_data_due[port])) begin
        entry_snoop_data[{port[0], txn.line}] = group;
        compare_entry_data(port, txn.line);
      end
      if (exact_snoop_data)
        check_latest_values(txn.line, txn.snoop_data[port], $sformatf("snoop data from port %s", port ? "B" : "A"));
    end
  endtask

  function automatic void check_latest_values(logic [25:0] line, logic [127:0] beats [4], string what);
    logic [28:0] dword_address;
    logic [63:0] value;
    for (int dword = 0; dword < 8; dword++) begin
      dword_address = {line, 3'(dword)};
      value = dword[0] ? beats[dword / 2][127:64] : beats[dword / 2][63:0];
      if (value !== golden_latest(dword_address)) begin
        fail($sformatf("%s of line %h carries %h at doubleword %0d, the latest value is %h", what, {line, 6'b0}, value,
                       dword, golden_latest(dword_address)));
        break;
      end
    end
  endfunction

  // TRANSACTION STEPS
  function automatic bit line_blocked(int position);
    for (int index = 0; index < position; index++)
      if (!txn_list[index].no_line && txn_list[index].line == txn_list[position].line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit snoops_complete(fabric_txn txn);
    for (int port = 0; port < 2; port++)
      if (txn.target[port] && (!txn.answered[port] || (txn.response[port][CR_DATA] && !txn.data_in[port])))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void send_snoop(fabric_txn txn, int port);
    txn.target[port] = 1'b1;
    txn.answered[port] = 1'b0;
    txn.data_in[port] = 1'b0;
    ac_queue[port].push_back(txn);
  endfunction

  // Check that write-back and snoop data hold values that were really written.
  function automatic void check_line_values(logic [25:0] line, logic [127:0] beats [4], string what);
    logic [28:0] dword_address;
    logic [63:0] value;
    for (int dword = 0; dword < 8; dword++) begin
      dword_address = {line, 3'(dword)};
      value = dword[0] ? beats[dword / 2][127:64] : beats[dword / 2][63:0];
      if (golden_history.exists(dword_address) && !golden_poison[dword_address] && !golden_seen(dword_address, value, 0)) begin
        fail($sformatf("%s of line %h carries %h at doubleword %0d, never written there", what, {line, 6'b0}, value, dword));
        break;
      end
    end
  endfunction

  function automatic void memory_write_line(logic [25:0] line, logic [127:0] beats [4]);
    for (int beat = 0; beat < 4; beat++)
      memory[{line, 2'(beat)}] = beats[beat];
  endfunction

  // With the snoop filter on, the other cache is snooped only when it may hold the line or has a
  // transaction of it open.
  function automatic bit peer_may_hold(int port, logic [25:0] line);
    logic [26:0] key;
    key = {1'(1 - port), line};
    if (may_hold.exists(key) && may_hold[key])
      return 1'b1;
    foreach (txn_list[index])
      if (txn_list[index].port == 1 - port && !txn_list[index].no_line && txn_list[index].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic start_txn(fabric_txn txn);
    case (txn.kind)
      TXN_READ: begin
        if (!lockstep_mode && !(fabric_snoop_filter && !peer_may_hold(txn.port, txn.line))) begin
          if (txn.request == READ_UNIQUE)
            txn.code = chance(70) ? 4'b0111 : 4'b1001;
          else
            txn.code = 4'(1 + random_below(3));
          send_snoop(txn, 1 - txn.port);
          txn.step = STEP_SNOOP;
        end else begin
          prepare_read(txn);
        end
      end
      TXN_WRITE_BACK: begin
        if (txn.has_data) begin
          check_line_values(txn.line, txn.data, $sformatf("write-back from port %s", txn.port ? "B" : "A"));
          memory_write_line(txn.line, txn.data);
          fabric_write_backs_done[txn.port]++;
          // At its worst the idle fabric answers the walk 4 cycles after the last beat, but a victim at
          // once, because an entry that frees early lets the cache take more misses before the hold.
          if (fabric_idle && fabric_idle_worst)
            txn.due = txn.id == 4'hF ? txn.last_beat + 3 : txn.last_beat;
          else if (fabric_idle)
            txn.due = txn.last_beat + 1 + random_below(3);
          else
            txn.due = cycle + random_below(fabric_b_delay_max + 1);
          txn.step = STEP_DATA;
        end
      end
      TXN_SNOOP, TXN_EXTERNAL_WRITE: begin
        for (int port = 0; port < 2; port++)
          if (txn.target[port])
            ac_queue[port].push_back(txn);
        txn.step = STEP_SNOOP;
      end
      default: ;
    endcase
  endtask

  task automatic prepare_read(fabric_txn txn);
    logic [127:0] beats [4];
    logic [26:0]  key;
    bit           kept;
    bit           dirty;
    bit           shared;
    bit           pass_dirty;
    bit           from_snoop;
    int           peer;
    peer = 1 - txn.port;
    key = {txn.port[0], txn.line};
    kept = 1'b0;
    dirty = 1'b0;
    from_snoop = 1'b0;
    for (int beat = 0; beat < 4; beat++)
      beats[beat] = memory_beat({txn.line, 2'(beat)});
    if (txn.target[peer]) begin
      kept = txn.response[peer][CR_SHARED] && snoop_downgrades(txn.code);
      if (txn.response[peer][CR_DATA]) begin
        from_snoop = 1'b1;
        for (int beat = 0; beat < 4; beat++)
          beats[beat] = txn.snoop_data[peer][beat];
        check_line_values(txn.line, beats, $sformatf("snoop data from port %s", peer ? "B" : "A"));
        dirty = txn.response[peer][CR_PASS_DIRTY];
      end
    end

    // response state
    if (forced_rresp[txn.port].size() != 0) begin
      txn.rresp = 4'(forced_rresp[txn.port].pop_front());
      if (kept && txn.request == READ_NOT_SHARED_DIRTY && txn.rresp[1:0] == 2'b00)
        txn.rresp[3:2] = 2'b10;
    end else begin
      shared = txn.request == READ_NOT_SHARED_DIRTY && (kept || chance(fabric_shared_percent));
      pass_dirty = !shared && (dirty ? chance(60) : chance(fabric_dirty_percent));
      txn.rresp = {shared, pass_dirty, 2'b00};
      if (!dirty && !from_snoop && txn.request == READ_NOT_SHARED_DIRTY && chance(fabric_error_percent))
        txn.rresp = chance(50) ? 4'b0010 : 4'b1100;
    end
    if (read_failed(txn.rresp, txn.request))
      error_credit[key] = (error_credit.exists(key) ? error_credit[key] : 0) + 1;
    if (dirty && (!txn.rresp[2] || read_failed(txn.rresp, txn.request)))
      memory_write_line(txn.line, beats);

    for (int beat = 0; beat < 4; beat++)
      txn.data[beat] = beats[beat];
    // first beat 8 cycles after the address at the worst
    if (fabric_idle && fabric_idle_worst)
      txn.due = txn.born + 7 > cycle ? txn.born + 7 : cycle + 1;
    else if (fabric_idle)
      txn.due = cycle + 1 + random_below(4);
    else
      txn.due = cycle + fabric_read_delay_min + random_below(fabric_read_delay_max - fabric_read_delay_min + 1);
    txn.step = STEP_DATA;
    r_queue[txn.port].push_back(txn);
  endtask

  function automatic bit read_failed(logic [3:0] rresp, logic [3:0] code);
    return rresp[1:0] != 2'b00 || (code != READ_UNIQUE && rresp[3] && rresp[2]);
  endfunction

  task automatic finish_read(fabric_txn txn);
    logic [26:0] key;
    key = {txn.port[0], txn.line};
    read_id_busy[txn.port][txn.id] = 1'b0;
    fabric_reads_done[txn.port]++;
    entry_snoop_data.delete(key);
    txn.step = STEP_DONE;
    if (read_failed(txn.rresp, txn.request))
      return;
    if (is_dirty(txn.port, txn.line))
      fail($sformatf("port %s: line %h filled again, but its dirty copy was never written back or passed on",
                     txn.port ? "B" : "A", {txn.line, 6'b0}));
    line_dirty[key] = txn.rresp[2];
    may_hold[key] = 1'b1;
    owned[key] = !txn.rresp[3];
  endtask

  task automatic finish_snoop(fabric_txn txn);
    logic [28:0] dword_address;
    logic [63:0] value;
    logic [127:0] beats [4];
    for (int port = 0; port < 2; port++)
      if (txn.target[port] && txn.response[port][CR_DATA]) begin
        for (int beat = 0; beat < 4; beat++)
          beats[beat] = txn.snoop_data[port][beat];
        check_line_values(txn.line, beats, $sformatf("snoop data from port %s", port ? "B" : "A"));
        if (txn.response[port][CR_PASS_DIRTY])
          memory_write_line(txn.line, beats);
      end
    if (txn.kind == TXN_EXTERNAL_WRITE) begin
      for (int dword = 0; dword < 8; dword++) begin
        dword_address = {txn.line, 3'(dword)};
        value = random_dword();
        golden_acked[dword_address] = golden_push(dword_address, value);
        if (dword[0])
          memory[dword_address[28:1]] = {value, memory_beat(dword_address[28:1])[63:0]};
        else
          memory[dword_address[28:1]] = {memory_beat(dword_address[28:1])[127:64], value};
      end
    end
    txn.step = STEP_DONE;
  endtask

  task automatic fabric_advance();
    fabric_txn txn;
    if (!rst_n)
      return;
    maybe_external_snoop();
    for (int index = 0; index < txn_list.size(); index++) begin
      txn = txn_list[index];
      if (txn.step == STEP_ORDER && !(fabric_hold_starts && txn.port != EXTERNAL) && (txn.no_line || !line_blocked(index)))
        start_txn(txn);
      else if (txn.step == STEP_SNOOP && snoops_complete(txn)) begin
        if (txn.kind == TXN_READ)
          prepare_read(txn);
        else
          finish_snoop(txn);
      end
    end
    for (int index = txn_list.size() - 1; index >= 0; index--)
      if (txn_list[index].step == STEP_DONE)
        txn_list.delete(index);
    for (int port = 0; port < 2; port++)
      choose_channels(port);
  endtask

  // External snoops come from a third master that shares the snoop-line pool.
  task automatic maybe_external_snoop();
    bit          write_line;
    if (mode_changing || snoop_lines.size() == 0)
      return;
    write_line = chance_permille(fabric_external_write_permille);
    if (!write_line && !chance_permille(fabric_snoop_permille))
      return;
    if (!write_line && chance(10))
      repeat (2) add_external_snoop(1'b0);
    add_external_snoop(write_line);
  endtask

  // Some snoops come in bursts of three, so that the snoop intake queue fills up.
  task automatic add_external_snoop(bit write_line);
    fabric_txn   txn;
    logic [3:0]  codes [9];
    codes = '{4'b0000, 4'b0001, 4'b0010, 4'b0011, 4'b0111, 4'b1001, 4'b1000, 4'b1111, 4'b1110};
    txn = new();
    txn.kind = TXN_SNOOP;
    txn.port = EXTERNAL;
    txn.id = 4'h0;
    txn.line = snoop_lines[random_below(snoop_lines.size())];
    txn.code = codes[random_below(9)];
    txn.step = STEP_ORDER;
    txn.born = cycle;
    txn.expected_response = -1;
    txn.no_line = txn.code == 4'b1111 || txn.code == 4'b1110;
    if (write_line) begin
      txn.kind = TXN_EXTERNAL_WRITE;
      txn.line[11:10] = 2'd3;
      txn.code = chance(50) ? 4'b1101 : 4'b1001;
      txn.no_line = 1'b0;
    end
    if (lockstep_mode) begin
      txn.target[CORE_A] = 1'b1;
      txn.target[CORE_B] = chance(30);
    end else begin
      txn.target[CORE_A] = 1'b1;
      txn.target[CORE_B] = 1'b1;
    end
    txn_list.push_back(txn);
  endtask

  function automatic void external_snoop(int port, logic [31:0] address, logic [3:0] code, int expected);
    fabric_txn txn;
    txn = new();
    txn.kind = TXN_SNOOP;
    txn.port = EXTERNAL;
    txn.line = address[31:6];
    txn.code = code;
    txn.step = STEP_ORDER;
    txn.born = cycle;
    txn.expected_response = expected;
    txn.no_line = code == 4'b1111 || code == 4'b1110;
    txn.target[port] = 1'b1;
    txn_list.push_back(txn);
  endfunction

  // A full-line write of the external master, for a line that no cache holds.
  function automatic void external_write_line(logic [31:0] address);
    fabric_txn txn;
    txn = new();
    txn.kind = TXN_EXTERNAL_WRITE;
    txn.port = EXTERNAL;
    txn.line = address[31:6];
    txn.code = 4'b1101;
    txn.step = STEP_ORDER;
    txn.born = cycle;
    txn_list.push_back(txn);
  endfunction

  // CHANNEL DRIVERS
  bit           drive_arready [2];
  bit           drive_awready [2];
  bit           drive_wready [2];
  bit           drive_crready [2];
  bit           drive_cdready [2];

  task automatic choose_channels(int port);
    fabric_txn candidate;
    drive_arready[port] = chance(fabric_ready_percent);
    drive_awready[port] = chance(fabric_ready_percent) && chance(fabric_aw_ready_percent);
    drive_wready[port] = chance(fabric_ready_percent);
    drive_crready[port] = (lockstep_mode && port == CORE_B) || chance(fabric_response_ready_percent);
    if (fabric_hold_cr[port])
      drive_crready[port] = 1'b0;
    drive_cdready[port] = chance(fabric_response_ready_percent);
    if (fabric_idle) begin
      drive_arready[port] = 1'b1;
      drive_awready[port] = 1'b1;
      drive_wready[port] = 1'b1;
      drive_crready[port] = 1'b1;
      drive_cdready[port] = 1'b1;
    end

    // read data
    if (r_active[port] == null && r_queue[port].size() != 0 && r_queue[port][0].due <= cycle && !fabric_hold_reads) begin
      r_active[port] = r_queue[port].pop_front();
      r_beat[port] = 0;
    end
    if (r_active[port] != null && !r_present[port])
      r_present[port] = fabric_idle || r_beat[port] == 0 || !chance(fabric_beat_gap_percent);

    // write responses, in order for each id
    if (b_active[port] == null && !fabric_hold_b) begin
      bit id_waiting [16];
      for (int id = 0; id < 16; id++)
        id_waiting[id] = 1'b0;
      foreach (b_order[port][index]) begin
        candidate = b_order[port][index];
        if (!id_waiting[candidate.id] && candidate.step == STEP_DATA && candidate.due <= cycle) begin
          b_active[port] = candidate;
          break;
        end
        id_waiting[candidate.id] = 1'b1;
      end
    end
    if (b_active[port] != null)
      b_present[port] = 1'b1;

    // snoop addresses
    if (ac_active[port] == null && ac_queue[port].size() != 0)
      ac_active[port] = ac_queue[port].pop_front();
    if (ac_active[port] != null)
      ac_present[port] = 1'b1;
  endtask

  task automatic fabric_drive();
    for (int port = 0; port < 2; port++) begin
      axi_arready[port] = rst_n ? drive_arready[port] : chance(50);
      axi_awready[port] = rst_n ? drive_awready[port] : chance(50);
      axi_wready[port] = rst_n ? drive_wready[port] : chance(50);
      ace_crready[port] = rst_n ? drive_crready[port] : chance(50);
      ace_cdready[port] = rst_n ? drive_cdready[port] : chance(50);
      axi_rvalid[port] = r_present[port];
      if (r_present[port] && r_active[port] != null) begin
        axi_rid[port] = r_active[port].id;
        axi_rdata[port] = r_active[port].data[r_beat[port]];
        axi_rresp[port] = r_active[port].rresp;
        axi_rlast[port] = r_beat[port] == 3;
      end else begin
        axi_rid[port] = 4'($urandom);
        axi_rdata[port] = random_beat();
        axi_rresp[port] = 4'($urandom);
        axi_rlast[port] = chance(50);
      end
      axi_bvalid[port] = b_present[port];
      if (b_present[port] && b_active[port] != null) begin
        axi_bid[port] = b_active[port].id;
        axi_bresp[port] = write_response(port, b_active[port]);
      end else begin
        axi_bid[port] = 4'($urandom);
        axi_bresp[port] = 2'($urandom);
      end
      ace_acvalid[port] = ac_present[port];
      if (ac_present[port] && ac_active[port] != null) begin
        ace_acaddr[port] = ac_active[port].no_line ? $urandom : {ac_active[port].line, 6'b0};
        ace_acsnoop[port] = ac_active[port].code;
        ace_acprot[port] = 3'b010;
      end else begin
        ace_acaddr[port] = $urandom;
        ace_acsnoop[port] = 4'($urandom);
        ace_acprot[port] = 3'($urandom);
      end
      if (!rst_n) begin
        axi_rvalid[port] = reset_probe;
        axi_bvalid[port] = reset_probe;
        ace_acvalid[port] = reset_probe;
      end
    end
  endtask

  bit          reset_probe;
  bit          idle_reported;
  longint      last_cr_cycle [2];
  longint      core_release_cycle;
  bit          fill_watch;
  longint      fill_watch_cycle;
  logic [25:0] fill_watch_line;
  bit          fabric_hold_starts;
