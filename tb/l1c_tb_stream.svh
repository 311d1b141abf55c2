  // STORE STREAMS
  // Full stores are accepted one per cycle and answered at the hit latency while consecutive stores go to different
  // ways, so N stores take N + 4 cycles from the first acceptance to the last response. The four lines of a set that
  // no directed case uses are made UD in cache A, and the stores cycle over four, two or three of them.
  localparam int STREAM_SET = 19;
  localparam int STREAM_TAG = 12;
  localparam int STREAM_STORES = 400;
  localparam int STREAM_SETS [3] = '{19, 40, 52};

  longint stream_accepted;

  function automatic logic [31:0] stream_address(int way, int dword);
    return make_address(0, STREAM_TAG + way, STREAM_SET, dword);
  endfunction

  task automatic stream_open();
    stream_accepted = core_accepted[CORE_A];
    window_responses[CORE_A] = 0;
    measure_window = 1'b1;
  endtask

  task automatic stream_close(string name);
    /*verilator no_inline_task*/
    longint first_accept;
    longint span;
    while (core_accepted[CORE_A] == stream_accepted)
      @(negedge clk);
    first_accept = cycle;
    core_wait_idle(4000);
    measure_window = 1'b0;
    span = window_last[CORE_A] - first_accept + 1;
    $display("store stream: %0d stores %s in %0d cycles", window_responses[CORE_A], name, span);
    if (window_responses[CORE_A] != STREAM_STORES)
      fail($sformatf("store stream %s: %0d of %0d stores answered", name, window_responses[CORE_A], STREAM_STORES));
    else if (span > STREAM_STORES + 4)
      fail($sformatf("store stream %s: %0d stores took %0d cycles, more than one per cycle after the hit latency",
                     name, STREAM_STORES, span));
  endtask

  task automatic store_stream();
    /*verilator no_inline_task*/
    int line;
    int previous;

    // four UD lines
    for (int way = 0; way < 4; way++)
      core_store(CORE_A, stream_address(way, 0), random_dword(), 8'hFF);
    wait_quiet(2000);

    // back-to-back full stores over four, two and three lines
    stream_open();
    for (int index = 0; index < STREAM_STORES; index++)
      core_store(CORE_A, stream_address(index % 4, random_below(8)), random_dword(), 8'hFF);
    stream_close($sformatf("to the four ways of set %0d", STREAM_SET));

    stream_open();
    for (int index = 0; index < STREAM_STORES; index++)
      core_store(CORE_A, stream_address(index % 2, random_below(8)), random_dword(), 8'hFF);
    stream_close($sformatf("alternating between two ways of set %0d", STREAM_SET));

    // The other two lines
    stream_open();
    for (int index = 0; index < STREAM_STORES; index++)
      core_store(CORE_A, stream_address(2 + index % 2, random_below(8)), random_dword(), 8'hFF);
    stream_close($sformatf("alternating between the other two ways of set %0d", STREAM_SET));

    stream_open();
    for (int index = 0; index < STREAM_STORES; index++)
      core_store(CORE_A, stream_address(index % 3, random_below(8)), random_dword(), 8'hFF);
    stream_close($sformatf("rotating over three ways of set %0d", STREAM_SET));

    // The ways then follow in random order with loads between, so that a request often meets the drain of another
    // doubleword of its own line.
    previous = 0;
    for (int index = 0; index < STREAM_STORES; index++) begin
      line = (previous + 1 + random_below(3)) % 4;
      previous = line;
      if (chance(25))
        core_load(CORE_A, stream_address(line, random_below(8)));
      else
        core_store(CORE_A, stream_address(line, random_below(8)), random_dword(),
                   chance(70) ? 8'hFF : 8'($urandom) | 8'h01);
    end
    wait_quiet(4000);

    // read back
    for (int way = 0; way < 4; way++)
      for (int dword = 0; dword < 8; dword++)
        core_load(CORE_A, stream_address(way, dword));
    wait_quiet(2000);

    // Stores over three sets, with consecutive stores to different ways. After a core reset every set is empty, and
    // each of the three takes the same four lines one at a time, so a line's tag gives the same way in all three.
    core_reset_pulse(4);
    wait_ready(20);
    wait_quiet(2000);
    for (int way = 0; way < 4; way++)
      for (int index = 0; index < 3; index++) begin
        core_store(CORE_A, make_address(0, STREAM_TAG + way, STREAM_SETS[index], 0), random_dword(), 8'hFF);
        wait_quiet(2000);
      end

    stream_open();
    previous = 0;
    for (int index = 0; index < STREAM_STORES; index++) begin
      line = (previous + 1 + random_below(3)) % 4;
      previous = line;
      core_store(CORE_A, make_address(0, STREAM_TAG + line, STREAM_SETS[random_below(3)], random_below(8)),
                 random_dword(), 8'hFF);
    end
    stream_close("over three sets");

    for (int index = 0; index < 3; index++)
      for (int way = 0; way < 4; way++)
        for (int dword = 0; dword < 8; dword++)
          core_load(CORE_A, make_address(0, STREAM_TAG + way, STREAM_SETS[index], dword));
    wait_quiet(2000);
  endtask
