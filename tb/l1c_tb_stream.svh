  // STORE STREAM OVER THE WAYS OF ONE SET
  // The four lines of a set that no directed case uses are made UD in cache A. Stores that cycle over them are accepted
  // one per cycle and answered at the hit latency, so N stores take N + 4 cycles from the first acceptance to the last
  // response.
  localparam int STREAM_SET = 19;
  localparam int STREAM_TAG = 12;
  localparam int STREAM_STORES = 400;

  function automatic logic [31:0] stream_address(int way, int dword);
    return make_address(0, STREAM_TAG + way, STREAM_SET, dword);
  endfunction

  task automatic store_stream();
    /*verilator no_inline_task*/
    longint accepted_before;
    longint first_accept;
    longint span;
    int     line;
    int     previous;

    // four UD lines
    for (int way = 0; way < 4; way++)
      core_store(CORE_A, stream_address(way, 0), random_dword(), 8'hFF);
    wait_quiet(2000);

    // back-to-back full stores, consecutive stores to different ways
    accepted_before = core_accepted[CORE_A];
    window_responses[CORE_A] = 0;
    measure_window = 1'b1;
    for (int index = 0; index < STREAM_STORES; index++)
      core_store(CORE_A, stream_address(index % 4, random_below(8)), random_dword(), 8'hFF);
    while (core_accepted[CORE_A] == accepted_before)
      @(negedge clk);
    first_accept = cycle;
    core_wait_idle(4000);
    measure_window = 1'b0;
    span = window_last[CORE_A] - first_accept + 1;
    $display("store stream: %0d stores to the four ways of set %0d in %0d cycles", window_responses[CORE_A], STREAM_SET,
             span);
    if (window_responses[CORE_A] != STREAM_STORES)
      fail($sformatf("store stream: %0d of %0d stores answered", window_responses[CORE_A], STREAM_STORES));
    else if (span > STREAM_STORES + 4)
      fail($sformatf("store stream: %0d stores took %0d cycles, more than one per cycle after the hit latency",
                     STREAM_STORES, span));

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
  endtask
