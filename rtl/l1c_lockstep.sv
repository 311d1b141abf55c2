// Two-cycle copy of cache A's inputs for cache B, the beat comparator and port B's snoop answer in lockstep.
module l1c_lockstep (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         lockstep,             // mode in force, selects cache B's input source
  input  logic         copy_enable,          // copies and compares run
  input  logic         hold_core,
  input  logic         hold_snoop,
  input  logic         walk_start,
  input  logic         walk_revisit,

  // PORT A INPUTS
  input  logic         port_a_req_valid,
  input  logic [107:0] port_a_req_fields,    // {id, addr, write, wdata, strb}
  input  logic         port_a_rvalid,
  input  logic [127:0] port_a_rdata,
  input  logic [8:0]   port_a_r_fields,      // {rid, rresp, rlast}
  input  logic         port_a_bvalid,
  input  logic [5:0]   port_a_b_fields,      // {bid, bresp}
  input  logic         port_a_acvalid,
  input  logic [38:0]  port_a_ac_fields,     // {acaddr, acsnoop, acprot}
  input  logic [4:0]   port_a_readies,       // {awready, wready, arready, crready, cdready}

  // PORT B INPUTS
  input  logic         port_b_req_valid,
  input  logic [107:0] port_b_req_fields,
  input  logic         port_b_rvalid,
  input  logic [127:0] port_b_rdata,
  input  logic [8:0]   port_b_r_fields,
  input  logic         port_b_bvalid,
  input  logic [5:0]   port_b_b_fields,
  input  logic         port_b_acvalid,
  input  logic [38:0]  port_b_ac_fields,
  input  logic [4:0]   port_b_readies,

  // CACHE B INPUTS
  output logic         cache_b_req_valid,
  output logic [107:0] cache_b_req_fields,
  output logic         cache_b_rvalid,
  output logic [127:0] cache_b_rdata,
  output logic [8:0]   cache_b_r_fields,
  output logic         cache_b_bvalid,
  output logic [5:0]   cache_b_b_fields,
  output logic         cache_b_acvalid,
  output logic [38:0]  cache_b_ac_fields,
  output logic [4:0]   cache_b_readies,
  output logic         cache_b_hold_core,
  output logic         cache_b_hold_snoop,
  output logic         cache_b_walk_start,
  output logic         cache_b_revisit,

  // PORT B SNOOP ANSWER
  output logic         answer_acready,
  output logic         answer_crvalid,
  output logic         answer_idle,

  // FILL INJECTION
  input  logic         inject_fill_arm,
  input  logic [6:0]   inject_fill_bit,
  output logic         inject_fill_done,

  // BEAT TAPS
  input  logic         a_fill_valid,
  input  logic [25:0]  a_fill_line,
  input  logic [1:0]   a_fill_index,
  input  logic [127:0] a_fill_data,
  input  logic         a_evict_valid,
  input  logic [25:0]  a_evict_line,
  input  logic [1:0]   a_evict_index,
  input  logic [127:0] a_evict_data,
  input  logic [6:0]   a_channels,           // {arvalid, awvalid, wvalid, crvalid, cdvalid, rack, wack}
  input  logic         a_lockstep_error,
  input  logic         b_fill_valid,
  input  logic [25:0]  b_fill_line,
  input  logic [1:0]   b_fill_index,
  input  logic [127:0] b_fill_data,
  input  logic         b_evict_valid,
  input  logic [25:0]  b_evict_line,
  input  logic [1:0]   b_evict_index,
  input  logic [127:0] b_evict_data,
  input  logic [6:0]   b_channels,
  input  logic         b_lockstep_error,

  // FAILED WRITE-BACKS
  input  logic         a_write_error,
  input  logic         b_write_error,
  output logic         b_write_error_own,    // B's failure, from its own port
  output logic         write_error_pulse,    // two cycles after the failure, beside the mismatch flop

  output logic         mismatch,
  output logic [25:0]  mismatch_line
);

  // INPUT COPY, VALID BITS
  // The valid bits load only while copy_enable is high. They are therefore clear at the swap, and stale
  // inputs from an earlier lockstep period never reach cache B.
  logic stage1_req_valid;
  logic stage1_rvalid;
  logic stage1_bvalid;
  logic stage1_acvalid;
  logic stage2_req_valid;
  logic stage2_rvalid;
  logic stage2_bvalid;
  logic stage2_acvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_req_valid <= 1'b0;
      stage1_rvalid <= 1'b0;
      stage1_bvalid <= 1'b0;
      stage1_acvalid <= 1'b0;
      stage2_req_valid <= 1'b0;
      stage2_rvalid <= 1'b0;
      stage2_bvalid <= 1'b0;
      stage2_acvalid <= 1'b0;
    end else begin
      stage1_req_valid <= port_a_req_valid & copy_enable;
      stage1_rvalid <= port_a_rvalid & copy_enable;
      stage1_bvalid <= port_a_bvalid & copy_enable;
      stage1_acvalid <= port_a_acvalid & copy_enable;
      stage2_req_valid <= stage1_req_valid;
      stage2_rvalid <= stage1_rvalid;
      stage2_bvalid <= stage1_bvalid;
      stage2_acvalid <= stage1_acvalid;
    end
  end

  // INPUT COPY, READIES AND MODE CONTROL
  // These follow cache A at all times, because cache B must see A's held state in the two cycles after the swap,
  // and must start and finish its walk two cycles after A's when lockstep is left.
  logic [4:0] stage1_readies;
  logic [4:0] stage2_readies;
  logic       stage1_hold_core;
  logic       stage1_hold_snoop;
  logic       stage1_walk_start;
  logic       stage1_revisit;
  logic       stage2_hold_core;
  logic       stage2_hold_snoop;
  logic       stage2_walk_start;
  logic       stage2_revisit;

  always_ff @(posedge clk) begin
    stage1_readies <= port_a_readies;
    stage2_readies <= stage1_readies;
    stage1_hold_core <= hold_core;
    stage1_hold_snoop <= hold_snoop;
    stage1_walk_start <= walk_start;
    stage1_revisit <= walk_revisit;
    stage2_hold_core <= stage1_hold_core;
    stage2_hold_snoop <= stage1_hold_snoop;
    stage2_walk_start <= stage1_walk_start;
    stage2_revisit <= stage1_revisit;
  end

  // INPUT COPY, REQUEST FIELDS
  logic         stage1_req_clk;
  logic         stage2_req_clk;
  logic [107:0] stage1_req_fields;
  logic [107:0] stage2_req_fields;

  l1c_clock_gate u_gate_stage1_req (
    .clk         (clk),
    .enable      (port_a_req_valid & copy_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_req_clk)
  );

  l1c_clock_gate u_gate_stage2_req (
    .clk         (clk),
    .enable      (stage1_req_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_req_clk)
  );

  always_ff @(posedge stage1_req_clk) begin
    stage1_req_fields <= port_a_req_fields;
  end

  always_ff @(posedge stage2_req_clk) begin
    stage2_req_fields <= stage1_req_fields;
  end

  // INPUT COPY, READ DATA
  logic         stage1_r_clk;
  logic         stage2_r_clk;
  logic [127:0] stage1_rdata;
  logic [8:0]   stage1_r_fields;
  logic [127:0] stage2_rdata;
  logic [8:0]   stage2_r_fields;
  logic [127:0] inject_mask;

  l1c_clock_gate u_gate_stage1_r (
    .clk         (clk),
    .enable      (port_a_rvalid & copy_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_r_clk)
  );

  l1c_clock_gate u_gate_stage2_r (
    .clk         (clk),
    .enable      (stage1_rvalid),
    .test_enable (scan_en),
    .gated_clk   (stage2_r_clk)
  );

  always_ff @(posedge stage1_r_clk) begin
    stage1_rdata <= port_a_rdata;
    stage1_r_fields <= port_a_r_fields;
  end

  // Self-test flips one bit of the first read beat that passes after arming.
  always_comb begin
    inject_mask = '0;
    inject_mask[inject_fill_bit] = inject_fill_arm;
  end

  assign inject_fill_done = inject_fill_arm & stage1_rvalid;

  always_ff @(posedge stage2_r_clk) begin
    stage2_rdata <= stage1_rdata ^ inject_mask;
    stage2_r_fields <= stage1_r_fields;
  end

  // INPUT COPY, WRITE RESPONSE AND SNOOP ADDRESS
  logic        stage1_small_clk;
  logic        stage2_small_clk;
  logic [5:0]  stage1_b_fields;
  logic [38:0] stage1_ac_fields;
  logic [5:0]  stage2_b_fields;
  logic [38:0] stage2_ac_fields;

  l1c_clock_gate u_gate_stage1_small (
    .clk         (clk),
    .enable      ((port_a_bvalid | port_a_acvalid) & copy_enable),
    .test_enable (scan_en),
    .gated_clk   (stage1_small_clk)
  );

  l1c_clock_gate u_gate_stage2_small (
    .clk         (clk),
    .enable      (stage1_bvalid | stage1_acvalid),
    .test_enable (scan_en),
    .gated_clk   (stage2_small_clk)
  );

  always_ff @(posedge stage1_small_clk) begin
    stage1_b_fields <= port_a_b_fields;
    stage1_ac_fields <= port_a_ac_fields;
  end

  always_ff @(posedge stage2_small_clk) begin
    stage2_b_fields <= stage1_b_fields;
    stage2_ac_fields <= stage1_ac_fields;
  end

  // CACHE B INPUT SELECT
  assign cache_b_req_valid = lockstep ? stage2_req_valid : port_b_req_valid;
  assign cache_b_req_fields = lockstep ? stage2_req_fields : port_b_req_fields;
  assign cache_b_rvalid = lockstep ? stage2_rvalid : port_b_rvalid;
  assign cache_b_rdata = lockstep ? stage2_rdata : port_b_rdata;
  assign cache_b_r_fields = lockstep ? stage2_r_fields : port_b_r_fields;
  assign cache_b_bvalid = lockstep ? stage2_bvalid : port_b_bvalid;
  assign cache_b_b_fields = lockstep ? stage2_b_fields : port_b_b_fields;
  assign cache_b_acvalid = lockstep ? stage2_acvalid : port_b_acvalid;
  assign cache_b_ac_fields = lockstep ? stage2_ac_fields : port_b_ac_fields;
  assign cache_b_readies = lockstep ? stage2_readies : port_b_readies;
  assign cache_b_hold_core = lockstep ? stage2_hold_core : hold_core;
  assign cache_b_hold_snoop = lockstep ? stage2_hold_snoop : hold_snoop;
  assign cache_b_walk_start = lockstep ? stage2_walk_start : walk_start;
  assign cache_b_revisit = lockstep ? stage2_revisit : walk_revisit;

  // PORT B SNOOP ANSWER
  // Port B answers every snoop with CRRESP 0 because cache B holds no line of its own in lockstep.
  logic answer_pending;

  assign answer_acready = lockstep & ~hold_snoop & ~answer_pending;
  assign answer_crvalid = answer_pending;
  assign answer_idle = ~answer_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending <= 1'b0;
    end else if (port_b_acvalid & answer_acready) begin
      answer_pending <= 1'b1;
    end else if (port_b_readies[1]) begin
      answer_pending <= 1'b0;
    end
  end

  // BEAT DELAY, VALID BITS
  logic       delay1_fill_valid;
  logic       delay1_evict_valid;
  logic [6:0] delay1_channels;
  logic       delay2_fill_valid;
  logic       delay2_evict_valid;
  logic [6:0] delay2_channels;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay1_fill_valid <= 1'b0;
      delay1_evict_valid <= 1'b0;
      delay1_channels <= '0;
      delay2_fill_valid <= 1'b0;
      delay2_evict_valid <= 1'b0;
      delay2_channels <= '0;
    end else begin
      delay1_fill_valid <= a_fill_valid & copy_enable;
      delay1_evict_valid <= a_evict_valid & copy_enable;
      delay1_channels <= a_channels & {7{copy_enable}};
      delay2_fill_valid <= delay1_fill_valid;
      delay2_evict_valid <= delay1_evict_valid;
      delay2_channels <= delay1_channels;
    end
  end

  // BEAT DELAY, FILL
  logic         delay1_fill_clk;
  logic         delay2_fill_clk;
  logic [25:0]  delay1_fill_line;
  logic [1:0]   delay1_fill_index;
  logic [127:0] delay1_fill_data;
  logic [25:0]  delay2_fill_line;
  logic [1:0]   delay2_fill_index;
  logic [127:0] delay2_fill_data;

  l1c_clock_gate u_gate_delay1_fill (
    .clk         (clk),
    .enable      (a_fill_valid & copy_enable),
    .test_enable (scan_en),
    .gated_clk   (delay1_fill_clk)
  );

  l1c_clock_gate u_gate_delay2_fill (
    .clk         (clk),
    .enable      (delay1_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (delay2_fill_clk)
  );

  always_ff @(posedge delay1_fill_clk) begin
    delay1_fill_line <= a_fill_line;
    delay1_fill_index <= a_fill_index;
    delay1_fill_data <= a_fill_data;
  end

  always_ff @(posedge delay2_fill_clk) begin
    delay2_fill_line <= delay1_fill_line;
    delay2_fill_index <= delay1_fill_index;
    delay2_fill_data <= delay1_fill_data;
  end

  // BEAT DELAY, EVICT
  logic         delay1_evict_clk;
  logic         delay2_evict_clk;
  logic [25:0]  delay1_evict_line;
  logic [1:0]   delay1_evict_index;
  logic [127:0] delay1_evict_data;
  logic [25:0]  delay2_evict_line;
  logic [1:0]   delay2_evict_index;
  logic [127:0] delay2_evict_data;

  l1c_clock_gate u_gate_delay1_evict (
    .clk         (clk),
    .enable      (a_evict_valid & copy_enable),
    .test_enable (scan_en),
    .gated_clk   (delay1_evict_clk)
  );

  l1c_clock_gate u_gate_delay2_evict (
    .clk         (clk),
    .enable      (delay1_evict_valid),
    .test_enable (scan_en),
    .gated_clk   (delay2_evict_clk)
  );

  always_ff @(posedge delay1_evict_clk) begin
    delay1_evict_line <= a_evict_line;
    delay1_evict_index <= a_evict_index;
    delay1_evict_data <= a_evict_data;
  end

  always_ff @(posedge delay2_evict_clk) begin
    delay2_evict_line <= delay1_evict_line;
    delay2_evict_index <= delay1_evict_index;
    delay2_evict_data <= delay1_evict_data;
  end

  // COMPARE STAGE
  // The two arms are far apart, so only the XOR and a 16-bit OR per group fit before the first flop.
  logic        fill_both;
  logic        evict_both;
  logic [7:0]  fill_data_diff;
  logic [7:0]  evict_data_diff;
  logic        fill_address_diff;
  logic        evict_address_diff;
  logic        channel_diff;
  logic        error_seen;
  logic [25:0] candidate_line;
  logic        mismatch_next;

  assign fill_both = delay2_fill_valid & b_fill_valid;
  assign evict_both = delay2_evict_valid & b_evict_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_data_diff <= '0;
      evict_data_diff <= '0;
      fill_address_diff <= 1'b0;
      evict_address_diff <= 1'b0;
      channel_diff <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        fill_data_diff[group] <= copy_enable & fill_both & (|(delay2_fill_data[group*16 +: 16] ^ b_fill_data[group*16 +: 16]));
        evict_data_diff[group] <= copy_enable & evict_both & (|(delay2_evict_data[group*16 +: 16] ^ b_evict_data[group*16 +: 16]));
      end
      fill_address_diff <= copy_enable & ((delay2_fill_valid ^ b_fill_valid) | (fill_both & ({delay2_fill_line, delay2_fill_index} != {b_fill_line, b_fill_index})));
      evict_address_diff <= copy_enable & ((delay2_evict_valid ^ b_evict_valid) | (evict_both & ({delay2_evict_line, delay2_evict_index} != {b_evict_line, b_evict_index})));
      channel_diff <= copy_enable & (|(delay2_channels ^ b_channels));
      error_seen <= a_lockstep_error | b_lockstep_error;
    end
  end

  // Line of the compared beat, fill first, A's side first. It stays zero when no beat is compared.
  always_ff @(posedge clk) begin
    if (delay2_fill_valid) begin
      candidate_line <= delay2_fill_line;
    end else if (b_fill_valid) begin
      candidate_line <= b_fill_line;
    end else if (delay2_evict_valid) begin
      candidate_line <= delay2_evict_line;
    end else if (b_evict_valid) begin
      candidate_line <= b_evict_line;
    end else begin
      candidate_line <= '0;
    end
  end

  // MISMATCH FLOP
  assign mismatch_next = (|fill_data_diff) | (|evict_data_diff) | fill_address_diff | evict_address_diff | channel_diff | error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= mismatch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mismatch_next) begin
      mismatch_line <= candidate_line;
    end
  end

  // WRITE-BACK FAILURE PULSE
  // Cache B's response in lockstep is A's copy, which A has already reported. The source is taken from the cycle of
  // B's handshake, so a failure on port B just before the swap into lockstep still counts, and a copy still in the
  // delay line when lockstep ends does not. The pulse bypasses the mismatch records.
  logic b_own_port;
  logic write_error_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_own_port <= 1'b1;
      write_error_stage <= 1'b0;
      write_error_pulse <= 1'b0;
    end else begin
      b_own_port <= ~lockstep;
      write_error_stage <= a_write_error | b_write_error_own;
      write_error_pulse <= write_error_stage;
    end
  end

  assign b_write_error_own = b_write_error & b_own_port;

endmodule
