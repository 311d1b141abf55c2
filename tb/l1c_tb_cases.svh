  // DIRECTED CASES
  // Each file named in tests/cases/list.txt holds commands, one per line, read in order. Commands run in
  // zero time except wait, quiet, mode, reset and the ring accesses, so requests written together start together.
  int     case_count;
  int     case_mismatch_base;
  longint case_reads_base [2];
  longint case_late_base [2];
  string  case_name;

  function automatic int port_of(string text);
    if (text == "a")
      return CORE_A;
    if (text == "b")
      return CORE_B;
    fail($sformatf("case %s: no port named %s", case_name, text));
    return CORE_A;
  endfunction

  // The text of a line from its word number `skip` onwards.
  function automatic string words_after(string line, int skip);
    int  index;
    bit  in_word;
    int  words;
    words = 0;
    in_word = 1'b0;
    for (index = 0; index < line.len(); index++) begin
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n") begin
        in_word = 1'b0;
      end else if (!in_word) begin
        in_word = 1'b1;
        if (words == skip)
          return line.substr(index, line.len() - 1);
        words++;
      end
    end
    return "";
  endfunction

  task automatic set_knob(string knob, int value);
    case (knob)
      "ready":          fabric_ready_percent = value;
      "response_ready": fabric_response_ready_percent = value;
      "aw_ready":       fabric_aw_ready_percent = value;
      "beat_gap":       fabric_beat_gap_percent = value;
      "read_delay_min": fabric_read_delay_min = value;
      "read_delay_max": fabric_read_delay_max = value;
      "b_delay":        fabric_b_delay_max = value;
      "shared":         fabric_shared_percent = value;
      "dirty":          fabric_dirty_percent = value;
      "hold_reads":     fabric_hold_reads = value != 0;
      "hold_b":         fabric_hold_b = value != 0;
      "hold_cr_a":      fabric_hold_cr[CORE_A] = value != 0;
      "hold_cr_b":      fabric_hold_cr[CORE_B] = value != 0;
      "hold_starts":    fabric_hold_starts = value != 0;
      "idle":           fabric_idle = value != 0;
      "core_valid": begin
        core_valid_percent[0] = value;
        core_valid_percent[1] = value;
      end
      default:          fail($sformatf("case %s: unknown fabric knob %s", case_name, knob));
    endcase
  endtask

  task automatic run_command(string line, int line_number, string file_name);
    string       command;
    string       word;
    logic [31:0] address;
    logic [63:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    int          count;
    int          fields;
    fields = $sscanf(line, "%s", command);
    if (fields < 1 || command.substr(0, 0) == "#")
      return;
    case (command)
      "case": begin
        fields = $sscanf(line, "%s %s", command, case_name);
        case_count++;
        case_reads_base[CORE_A] = fabric_reads_done[CORE_A];
        case_reads_base[CORE_B] = fabric_reads_done[CORE_B];
        case_late_base[CORE_A] = core_late_stores[CORE_A];
        case_late_base[CORE_B] = core_late_stores[CORE_B];
        $display("case %s (%s line %0d) at cycle %0d", case_name, file_name, line_number, cycle);
      end
      "load": begin
        fields = $sscanf(line, "%s %s %h", command, word, address);
        core_load(port_of(word), address);
      end
      "store": begin
        mask = 32'hFF;
        fields = $sscanf(line, "%s %s %h %h %h", command, word, address, data, mask);
        core_store(port_of(word), address, data, mask[7:0]);
      end
      "snoop", "snoop_ahead", "snoop_entry": begin
        value = 32'hFFFF_FFFF;
        fields = $sscanf(line, "%s %s %h %h %h", command, word, address, mask, value);
        external_snoop(port_of(word), address, mask[3:0], value == 32'hFFFF_FFFF ? -1 : int'(value));
        if (command == "snoop_entry") begin
          txn_list[txn_list.size() - 1].entry_case = 1'b1;
          entry_cases.push_back(txn_list[txn_list.size() - 1]);
        end
        if (command == "snoop_ahead")
          txn_list.push_front(txn_list.pop_back());
      end
      "expect_cr": begin
        fields = $sscanf(line, "%s %s %h", command, word, value);
        expect_next_cr[port_of(word)] = int'(value[4:0]);
      end
      "write_line": begin
        fields = $sscanf(line, "%s %h", command, address);
        external_write_line(address);
      end
      "expect_memory": begin
        fields = $sscanf(line, "%s %h", command, address);
        if (memory_dword(address[31:3]) !== golden_latest(address[31:3]))
          fail($sformatf("case %s: memory at %h holds %h, last written %h", case_name, address, memory_dword(address[31:3]),
                         golden_latest(address[31:3])));
      end
      "exact_snoop_data": begin
        fields = $sscanf(line, "%s %s", command, word);
        exact_snoop_data = word == "on";
      end
      "rresp": begin
        fields = $sscanf(line, "%s %s %h", command, word, value);
        forced_rresp[port_of(word)].push_back(int'(value[3:0]));
      end
      "expect_reads": begin
        fields = $sscanf(line, "%s %s %d", command, word, count);
        if (fabric_reads_done[port_of(word)] - case_reads_base[port_of(word)] != longint'(count))
          fail($sformatf("case %s: %0d reads on port %s, expected %0d", case_name,
                         fabric_reads_done[port_of(word)] - case_reads_base[port_of(word)], word, count));
        case_reads_base[port_of(word)] = fabric_reads_done[port_of(word)];
      end
      "expect_late_stores": begin
        fields = $sscanf(line, "%s %s %d", command, word, count);
        if (core_late_stores[port_of(word)] - case_late_base[port_of(word)] < longint'(count))
          fail($sformatf("case %s: %0d stores on port %s answered after the hit latency, expected at least %0d", case_name,
                         core_late_stores[port_of(word)] - case_late_base[port_of(word)], word, count));
      end
      "expect_ar": begin
        fields = $sscanf(line, "%s %s %h", command, word, value);
        expect_ar_code[port_of(word)] = int'(value[3:0]);
      end
      "fabric": begin
        fields = $sscanf(line, "%s %s %d", command, word, count);
        set_knob(word, count);
      end
      "id": begin
        fields = $sscanf(line, "%s %s %d", command, word, count);
        core_next_id[port_of(word)] = count;
      end
      "wait": begin
        fields = $sscanf(line, "%s %d", command, count);
        repeat (count) @(posedge clk);
      end
      "quiet":
        wait_quiet(10000);
      "measure": begin
        fields = $sscanf(line, "%s %s", command, word);
        measure_hits = word == "on";
      end
      "mode": begin
        fields = $sscanf(line, "%s %s", command, word);
        change_mode(word == "lockstep");
      end
      "reset": begin
        core_reset_pulse(4);
        wait_ready(20);
      end
      "ring_write": begin
        fields = $sscanf(line, "%s %h %h", command, address, value);
        ring_write(address[7:0], value);
      end
      "ring_read": begin
        mask = 32'hFFFF_FFFF;
        fields = $sscanf(line, "%s %h %h %h", command, address, value, mask);
        ring_expect(address[7:0], value, mask, $sformatf("%s line %0d", file_name, line_number));
      end
      "mismatch": begin
        fields = $sscanf(line, "%s %s", command, word);
        mismatch_allowed = word == "allow";
        mirror_data_check = !mismatch_allowed;
        case_mismatch_base = mismatch_pulses;
      end
      "expect_mismatch": begin
        fields = $sscanf(line, "%s %d", command, count);
        if (mismatch_pulses - case_mismatch_base != count)
          fail($sformatf("case %s: %0d mismatch pulses, expected %0d", case_name, mismatch_pulses - case_mismatch_base, count));
      end
      "during_mode": begin
        fields = $sscanf(line, "%s %d", command, count);
        mode_deferred.push_back(words_after(line, 2));
        mode_deferred_delay.push_back(count);
      end
      "mirror": begin
        fields = $sscanf(line, "%s %s", command, word);
        mirror_check = word == "on";
      end
      default:
        fail($sformatf("%s line %0d: unknown command %s", file_name, line_number, command));
    endcase
  endtask

  task automatic run_case_file(string file_name);
    int    handle;
    int    line_number;
    string line;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    line_number = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      line_number++;
      run_command(line, line_number, file_name);
    end
    $fclose(handle);
  endtask

  task automatic test_cases();
    /*verilator no_inline_task*/
    int    handle;
    string file_name;
    string line;
    start_up();
    cycle_limit = 150000;
    case_count = 0;

    // +cases=FILE runs one case file instead of the list, to repeat a single case
    if ($value$plusargs("cases=%s", file_name)) begin
      run_case_file(file_name);
      wait_quiet(10000);
      $display("%0d directed cases", case_count);
      return;
    end
    handle = $fopen("tests/cases/list.txt", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/list.txt");
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      if ($sscanf(line, "%s", file_name) == 1 && file_name.substr(0, 0) != "#")
        run_case_file({"tests/cases/", file_name});
    end
    $fclose(handle);
    wait_quiet(10000);
    store_stream();
    snoop_release_sweep();
    refetch_trials();
    if (case_count == 0)
      fail("no directed case ran");
    $display("%0d directed cases", case_count);
  endtask
