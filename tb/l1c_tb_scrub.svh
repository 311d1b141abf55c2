  // TAG SCRUB AGAINST ANOTHER LOOKUP OF ITS SET
  // A load misses and its fill writes a tag with an injected error, so its replay schedules the scrub. A store, load
  // or snoop to another line of the set follows at spacings of 18 to 33 cycles. At one of them its lookup reads the
  // tag in the cycle before the scrub rewrites it, and reaches D while the scrub is in T. Each error must still be
  // counted once. The read delay is fixed, so that every run meets the scrub at the same spacings.
  localparam int SECOND_STORE = 0;
  localparam int SECOND_LOAD = 1;
  localparam int SECOND_SNOOP = 2;

  task automatic scrub_meets_lookups();
    /*verilator no_inline_task*/
    int saved_delay_min;
    int saved_delay_max;
    saved_delay_min = fabric_read_delay_min;
    saved_delay_max = fabric_read_delay_max;
    fabric_read_delay_min = 2;
    fabric_read_delay_max = 2;
    for (int core = 0; core < 2; core++) begin
      scrub_spacings(core, 1'b0, SECOND_STORE, 30);
      scrub_spacings(core, 1'b1, SECOND_LOAD, 32);
      scrub_spacings(core, 1'b0, SECOND_SNOOP, 34);
      scrub_spacings(core, 1'b1, SECOND_SNOOP, 36);
    end
    fabric_read_delay_min = saved_delay_min;
    fabric_read_delay_max = saved_delay_max;
  endtask

  // Sets first_set and the one above it, eight spacings each. Loads over an uncorrectable tag may get rsp_error.
  task automatic scrub_spacings(int core, bit uncorrectable, int second_kind, int first_set);
    logic [7:0]  register;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int          set;
    int          errors;
    register = core == CORE_A ? REG_ECC_A : REG_ECC_B;
    ring_write(register, 32'd0);
    errors = errors_seen[core];
    allow_any_error[core] = uncorrectable;
    for (int spacing = 18; spacing < 34; spacing++) begin
      set = first_set + (spacing - 18) / 8;
      first = make_address(core, 2 * (spacing % 8), set, 0);
      second = make_address(core, 2 * (spacing % 8) + 1, set, 1);
      ring_write(REG_INJECT_ARRAY, {21'd0, 1'(core), 1'b1, 1'b1, 1'b0, uncorrectable, 1'b0, 5'(spacing % 20)});
      forced_rresp[core].push_back(0);
      core_load(core, first);
      repeat (spacing) @(posedge clk);
      case (second_kind)
        SECOND_STORE: core_store(core, second, random_dword(), 8'hFF);
        SECOND_LOAD:  core_load(core, second);
        default:      external_snoop(core, second, 4'b0001, 0);
      endcase
      wait_quiet(2000);
    end
    allow_any_error[core] = 1'b0;
    ring_read(register, value);
    if (uncorrectable && value[31:16] != {8'd16, 8'd0})
      fail($sformatf("%s %h: 16 uncorrectable tag errors, each met by a second lookup, not counted 16 times",
                     core ? "ECC_B" : "ECC_A", value));
    if (!uncorrectable && value[31:16] != {8'd0, 8'd16})
      fail($sformatf("%s %h: 16 correctable tag errors, each met by a second lookup, not counted 16 times",
                     core ? "ECC_B" : "ECC_A", value));
    if (uncorrectable && errors_seen[core] < errors + 16)
      fail($sformatf("core %s: %0d error responses for 16 loads over an uncorrectable tag", core ? "B" : "A",
                     errors_seen[core] - errors));
    ring_write(register, 32'd0);
  endtask

  // TAG CODE SWEEP
  // Every single error and every adjacent double error that INJECT_ARRAY can make in a tag word, in both caches. The
  // reserved bits 20 and 21 are written as zero, so a wrong column of theirs shows only in how an error decodes.
  task automatic tag_code_sweep();
    /*verilator no_inline_task*/
    logic [7:0] register;
    bit         double;
    int         corrected;
    int         uncorrectable;
    for (int core = 0; core < 2; core++) begin
      register = core == CORE_A ? REG_ECC_A : REG_ECC_B;
      ring_write(register, 32'd0);
      corrected = 0;
      uncorrectable = 0;
      for (int bit_index = 0; bit_index < 28; bit_index++)
        for (int width = 1; width <= 2 && bit_index + width <= 28; width++) begin
          double = width == 2;
          tag_error_at(core, bit_index, double, make_address(core + 2, 13 + width, bit_index, 0));
          if (double)
            uncorrectable++;
          else
            corrected++;
          ring_expect(register, {8'(uncorrectable), 8'(corrected), 16'd0}, 32'hFFFFFFFF,
                      $sformatf("%s after a %s tag error from bit %0d", core ? "ECC_B" : "ECC_A",
                                double ? "double" : "single", bit_index));
        end
      ring_write(register, 32'd0);
    end
  endtask

  // A load misses and its fill writes the tag with the error. A second load of the line must hit after a scrub, and
  // must read the line again after an uncorrectable tag.
  task automatic tag_error_at(int core, int bit_index, bit double, logic [31:0] address);
    int     errors;
    longint reads;
    errors = errors_seen[core];
    reads = fabric_reads_done[core];
    ring_write(REG_INJECT_ARRAY, {21'd0, 1'(core), 1'b1, 1'b1, 1'b0, double, 1'b0, 5'(bit_index)});
    forced_rresp[core].push_back(0);
    allow_any_error[core] = double;
    core_load(core, address);
    wait_quiet(2000);
    allow_any_error[core] = 1'b0;
    if (errors_seen[core] != errors + int'(double))
      fail($sformatf("core %s: %0d error responses for a load over a %s tag error in bit %0d", core ? "B" : "A",
                     errors_seen[core] - errors, double ? "double" : "single", bit_index));
    if (double)
      forced_rresp[core].push_back(0);
    core_load(core, address + 8);
    wait_quiet(2000);
    if (fabric_reads_done[core] != reads + 1 + longint'(double))
      fail($sformatf("core %s: %0d line reads for two loads over a %s tag error in bit %0d, expected %0d",
                     core ? "B" : "A", fabric_reads_done[core] - reads, double ? "double" : "single", bit_index,
                     1 + int'(double)));
  endtask
