// Line buffer entries of one cache, its AXI read and write channels and the mode walk.
module l1c_line_buf #(
  parameter int LINE_BUFFERS = 4,
  localparam int INDEX_BITS = (LINE_BUFFERS > 4) ? 3 : (LINE_BUFFERS > 2) ? 2 : 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // AXI READ
  output logic                         arvalid,
  input  logic                         arready,
  output logic [3:0]                   arid,
  output logic [31:0]                  araddr,
  output logic [3:0]                   arsnoop,
  input  logic                         rvalid,
  input  logic [3:0]                   rid,
  input  logic [127:0]                 rdata,
  input  logic [3:0]                   rresp,
  input  logic                         rlast,
  output logic                         rack,

  // AXI WRITE
  output logic                         awvalid,
  input  logic                         awready,
  output logic [3:0]                   awid,
  output logic [31:0]                  awaddr,
  output logic                         wvalid,
  input  logic                         wready,
  output logic [127:0]                 wdata,
  output logic                         wlast,
  input  logic                         bvalid,
  input  logic [3:0]                   bid,
  input  logic                         bresp_error,          // bresp[1], SLVERR or DECERR
  output logic                         wack,
  output logic                         write_error,          // failed WriteBack, the cycle after its B handshake
  output logic                         write_error_walk,
  output logic [25:0]                  write_error_line,

  // ENTRIES
  output logic [LINE_BUFFERS-1:0]      entry_busy,
  output logic [LINE_BUFFERS-1:0]      entry_fill,
  output logic [LINE_BUFFERS*26-1:0]   entry_line,
  output logic [LINE_BUFFERS-1:0]      entry_data_started,
  output logic [LINE_BUFFERS-1:0]      entry_rows_ready,
  output logic [LINE_BUFFERS-1:0]      entry_poisoned,
  output logic [LINE_BUFFERS-1:0]      entry_release,
  output logic [LINE_BUFFERS*6-1:0]    reserve_set,
  output logic [LINE_BUFFERS*2-1:0]    reserve_way,
  output logic                         free_one,
  output logic                         free_two,
  output logic [INDEX_BITS-1:0]                   free_first,
  output logic [INDEX_BITS-1:0]                   free_second,
  output logic                         reads_idle,

  // ALLOCATION AND FILL
  input  logic                         alloc_fill,
  input  logic [INDEX_BITS-1:0]                   alloc_fill_index,
  input  logic [25:0]                  alloc_fill_line,
  input  logic [1:0]                   alloc_way,
  input  logic                         alloc_unique,
  input  logic [2:0]                   alloc_primary,
  input  logic                         alloc_victim,
  input  logic [INDEX_BITS-1:0]                   alloc_victim_index,
  input  logic [25:0]                  alloc_victim_line,
  input  logic                         fill_done,
  input  logic [INDEX_BITS-1:0]                   fill_done_index,
  output logic                         fill_op_valid,
  output logic [INDEX_BITS-1:0]                   fill_op_index,
  output logic [25:0]                  fill_op_line,
  output logic [5:0]                   fill_op_tag_check,
  output logic [1:0]                   fill_op_way,
  output logic [1:0]                   fill_op_state,
  output logic                         fill_op_error,
  output logic [2:0]                   fill_op_primary,
  input  logic                         fill_op_grant,
  output logic                         fill_write_valid,
  output logic [1:0]                   fill_write_way,
  output logic [5:0]                   fill_write_set,
  output logic [1:0]                   fill_write_beat,
  output logic [127:0]                 fill_write_data,
  output logic [15:0]                  fill_write_check,
  input  logic                         fill_write_grant,

  // VICTIM AND WALK READS
  output logic                         victim_read_valid,
  output logic [INDEX_BITS-1:0]                   victim_read_index,
  output logic [25:0]                  victim_read_line,
  output logic [1:0]                   victim_read_way,
  output logic [1:0]                   victim_read_beat,
  input  logic                         victim_read_grant,
  input  logic                         walk_start,
  input  logic                         walk_revisit,         // deferred sets may be walked
  input  logic                         walk_pause,           // a snoop is in progress or a request waits to replay
  output logic                         walk_done,
  output logic                         walk_quiet,           // no walk line between its read and its write response
  output logic [5:0]                   walk_scan_set,
  input  logic [7:0]                   walk_state,
  input  logic                         walk_set_busy,        // a request of the pipeline is on walk_scan_set
  output logic                         walk_read_valid,
  output logic [5:0]                   walk_read_set,
  output logic [1:0]                   walk_read_way,
  output logic [1:0]                   walk_read_beat,
  input  logic                         walk_read_grant,
  input  logic                         row_valid,
  input  logic                         row_walk,
  input  logic [INDEX_BITS-1:0]                   row_index,
  input  logic [1:0]                   row_beat,
  input  logic [127:0]                 row_data,
  input  logic                         row_poison,
  input  logic                         row_discard,
  input  logic [25:0]                  row_line,

  // SNOOP DATA FROM A WRITE-BACK ENTRY
  input  logic                         entry_read_active,
  input  logic [INDEX_BITS-1:0]                   entry_read_index,
  input  logic [1:0]                   entry_read_beat,
  output logic [127:0]                 entry_read_data,
  input  logic                         snoop_data_busy,
  input  logic                         snoop_data_want,
  output logic                         write_data_busy,
  input  logic [LINE_BUFFERS-1:0]      entry_hold,
  input  logic                         snoop_cr_valid,
  input  logic [25:0]                  snoop_cr_line,

  // BEAT TAPS
  output logic                         fill_beat_valid,
  output logic [25:0]                  fill_beat_line,
  output logic [1:0]                   fill_beat_index,
  output logic [127:0]                 fill_beat_data,
  output logic                         write_beat_valid,
  output logic [25:0]                  write_beat_line,
  output logic [1:0]                   write_beat_index
);

  localparam int LB = LINE_BUFFERS;

  localparam logic [1:0] KIND_FILL   = 2'd0;
  localparam logic [1:0] KIND_VICTIM = 2'd1;

  localparam logic [1:0] ST_SC = 2'b01;
  localparam logic [1:0] ST_UC = 2'b10;
  localparam logic [1:0] ST_UD = 2'b11;

  // ========================================================================
  // ENTRY REGISTERS
  // ========================================================================
  logic [LB-1:0] busy;
  logic [1:0]    kind [LB];
  logic [25:0]   line [LB];
  logic [1:0]    way [LB];
  logic [LB-1:0] read_unique;
  logic [2:0]    primary [LB];
  logic [LB-1:0] read_pending;
  logic [2:0]    beats [LB];
  logic [LB-1:0] resp_shared;
  logic [LB-1:0] resp_dirty;
  logic [LB-1:0] resp_error;
  logic [LB-1:0] victim_wait;
  logic [INDEX_BITS-1:0]    partner [LB];
  logic [2:0]    written [LB];
  logic [LB-1:0] fill_requested;
  logic [2:0]    reads_issued [LB];
  logic [2:0]    rows_in [LB];
  logic [LB-1:0] queued;
  logic [LB-1:0] poisoned;
  logic [LB-1:0] write_done;
  logic [127:0]  rows [LB][4];
  logic [15:0]   row_checks [LB][4];
  logic [5:0]    tag_check [LB];

  logic [LB-1:0] is_fill;
  logic [LB-1:0] is_victim;
  logic [LB-1:0] fill_bad;
  logic [LB-1:0] fill_complete;

  always_comb begin
    for (int k = 0; k < LB; k++) begin
      is_fill[k] = busy[k] && (kind[k] == KIND_FILL);
      is_victim[k] = busy[k] && (kind[k] == KIND_VICTIM);
      fill_bad[k] = resp_error[k] || (resp_shared[k] && (resp_dirty[k] || read_unique[k]));
      fill_complete[k] = is_fill[k] && (beats[k] == 3'd4);
      entry_line[k*26 +: 26] = line[k];
      reserve_set[k*6 +: 6] = line[k][5:0];
      reserve_way[k*2 +: 2] = way[k];
      entry_data_started[k] = (beats[k] != 3'd0);
      entry_rows_ready[k] = (rows_in[k] == 3'd4);
    end
  end

  assign entry_busy = busy;
  assign entry_fill = is_fill;
  assign entry_poisoned = poisoned;

  // Free entries
  always_comb begin
    free_first = '0;
    free_second = '0;
    for (int k = LB - 1; k >= 0; k--) begin
      if (!busy[k]) begin
        free_second = free_first;
        free_first = INDEX_BITS'(k);
      end
    end
  end

  always_comb begin
    int count;
    count = 0;
    for (int k = 0; k < LB; k++) begin
      if (!busy[k]) begin
        count = count + 1;
      end
    end
    free_one = (count >= 1);
    free_two = (count >= 2);
  end

  // ========================================================================
  // AXI READ ADDRESS
  // ========================================================================
  logic        read_candidate;
  logic [INDEX_BITS-1:0]  read_index;
  logic        ar_load;
  logic [INDEX_BITS-1:0]  ar_index;
  logic [25:0] ar_line;
  logic        ar_unique;

  always_comb begin
    read_candidate = 1'b0;
    read_index = '0;
    for (int k = LB - 1; k >= 0; k--) begin
      if (is_fill[k] && read_pending[k]) begin
        read_candidate = 1'b1;
        read_index = INDEX_BITS'(k);
      end
    end
  end

  assign ar_load = read_candidate && (!arvalid || arready);

  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid <= 1'b0;
    end
    else if (!arvalid || arready) begin
      arvalid <= read_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_index <= read_index;
      ar_line <= line[read_index];
      ar_unique <= read_unique[read_index];
    end
  end

  assign arid = 4'(ar_index);
  assign araddr = {ar_line, 6'b0};
  assign arsnoop = ar_unique ? 4'b0111 : 4'b0011;

  // ========================================================================
  // AXI READ DATA
  // ========================================================================
  logic         r_valid;
  logic [3:0]   r_id;
  logic [3:0]   r_resp;
  logic         r_last;
  logic [127:0] r_data;
  logic         r_clk;
  logic [INDEX_BITS-1:0] r_entry;
  logic [LB-1:0] r_push;

  l1c_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (rvalid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= rdata;
    r_id <= rid;
    r_resp <= rresp;
    r_last <= rlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end
    else begin
      r_valid <= rvalid;
    end
  end

  assign r_entry = r_id[INDEX_BITS-1:0];

  // Check bytes of a fill beat, encoded as it enters its entry so that the array write takes them from flops
  logic [15:0] r_check;

  for (genvar h = 0; h < 2; h++) begin : g_r_check
    l1c_secded72_enc u_enc (
      .data  (r_data[h*64 +: 64]),
      .check (r_check[h*8 +: 8])
    );
  end
  assign rack = r_valid && r_last;

  always_comb begin
    for (int k = 0; k < LB; k++) begin
      r_push[k] = r_valid && (r_id == 4'(k)) && is_fill[k] && (beats[k] != 3'd4);
    end
  end

  assign fill_beat_valid = r_valid;
  assign fill_beat_line = line[r_entry];
  assign fill_beat_index = beats[r_entry][1:0];
  assign fill_beat_data = r_data;

  // ========================================================================
  // AXI WRITE RESPONSE
  // ========================================================================
  logic       b_valid;
  logic [3:0] b_id;
  logic       b_error;
  logic [LB-1:0] b_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end
    else begin
      b_valid <= bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (bvalid) begin
      b_id <= bid;
      b_error <= bresp_error;
    end
  end

  assign wack = b_valid;

  // The victim entry still holds its line in this cycle. Walk write-backs all use id 4'hF and keep no line.
  assign write_error = b_valid && b_error;
  assign write_error_walk = (b_id == 4'hF);
  assign write_error_line = write_error_walk ? 26'd0 : line[b_id[INDEX_BITS-1:0]];

  always_comb begin
    for (int k = 0; k < LB; k++) begin
      b_release[k] = is_victim[k] && (write_done[k] || (b_valid && (b_id == 4'(k)))) && !entry_hold[k];
    end
  end

  // ========================================================================
  // FILL WRITES AND COMPLETION
  // ========================================================================
  logic       fill_candidate;
  logic [INDEX_BITS-1:0] fill_index;
  logic       port_for_fill;

  always_comb begin
    fill_candidate = 1'b0;
    fill_index = '0;
    for (int k = LB - 1; k >= 0; k--) begin
      if (fill_complete[k] && !fill_bad[k] && !victim_wait[k] && (written[k] != 3'd4)) begin
        fill_candidate = 1'b1;
        fill_index = INDEX_BITS'(k);
      end
    end
  end

  assign fill_write_valid = fill_candidate && port_for_fill;
  assign fill_write_way = way[fill_index];
  assign fill_write_set = line[fill_index][5:0];
  assign fill_write_beat = written[fill_index][1:0];

  always_comb begin
    fill_op_valid = 1'b0;
    fill_op_index = '0;
    for (int k = LB - 1; k >= 0; k--) begin
      if (fill_complete[k] && (fill_bad[k] || (written[k] == 3'd4)) && !fill_requested[k]) begin
        fill_op_valid = 1'b1;
        fill_op_index = INDEX_BITS'(k);
      end
    end
  end

  assign fill_op_line = line[fill_op_index];
  assign fill_op_tag_check = tag_check[fill_op_index];
  assign fill_op_way = way[fill_op_index];
  assign fill_op_error = fill_bad[fill_op_index];
  assign fill_op_primary = primary[fill_op_index];
  assign fill_op_state = resp_shared[fill_op_index] ? ST_SC : resp_dirty[fill_op_index] ? ST_UD : ST_UC;

  // ========================================================================
  // VICTIM READS
  // ========================================================================
  always_comb begin
    victim_read_valid = 1'b0;
    victim_read_index = '0;
    for (int k = LB - 1; k >= 0; k--) begin
      if (is_victim[k] && (reads_issued[k] != 3'd4)) begin
        victim_read_valid = 1'b1;
        victim_read_index = INDEX_BITS'(k);
      end
    end
  end

  assign victim_read_line = line[victim_read_index];
  assign victim_read_way = way[victim_read_index];
  assign victim_read_beat = reads_issued[victim_read_index][1:0];

  // ========================================================================
  // MODE WALK
  // ========================================================================
  logic        walk_active;
  logic [8:0]  walk_pointer;
  logic [1:0]  walk_beat;
  logic [2:0]  walk_inflight;
  logic [2:0]  walk_ring;
  logic [1:0]  walk_address_pending;
  logic [8:0]  walk_outstanding;
  logic        walk_scanned;
  logic        walk_line_dirty;
  logic        walk_defer;
  logic        walk_skip;
  logic        walk_credit;
  logic        walk_finished;
  logic        walk_pop;
  logic        walk_push;
  logic        walk_queue_push;
  logic        walk_address_sent;
  logic        walk_response;
  logic [1:0]  queue_count;
  logic        queue_has_walk;
  logic        victim_candidate;

  // Deferred sets, walked once the sequencer allows it
  logic [63:0] walk_deferred;
  logic        walk_revisiting;
  logic        walk_load;
  logic [5:0]  walk_first_deferred;

  always_comb begin
    walk_first_deferred = '0;
    for (int s = 63; s >= 0; s--) begin
      if (walk_deferred[s]) begin
        walk_first_deferred = 6'(s);
      end
    end
  end

  // The state and the busy flag of the set under the pointer are read a cycle ahead. A set that is not busy
  // keeps its state until the clear, because the core is held and a snoop stops the walk.
  logic [8:0]  walk_pointer_next;
  logic [7:0]  walk_set_state;
  logic        walk_set_held;
  logic        entry_set_busy;

  assign walk_load = walk_active && walk_scanned && walk_revisit && (walk_deferred != '0);

  always_comb begin
    walk_pointer_next = walk_pointer;
    if (walk_start) begin
      walk_pointer_next = '0;
    end
    else if (walk_load) begin
      walk_pointer_next = {1'b0, walk_first_deferred, 2'b00};
    end
    else if (walk_defer) begin
      walk_pointer_next = {walk_pointer[8:2] + 7'd1, 2'b00};
    end
    else if (walk_skip || (walk_read_grant && (walk_beat == 2'd3))) begin
      walk_pointer_next = (walk_revisiting && (walk_pointer[1:0] == 2'd3)) ? 9'h100 : walk_pointer + 9'd1;
    end
  end

  assign walk_scan_set = walk_pointer_next[7:2];

  always_comb begin
    entry_set_busy = 1'b0;
    for (int k = 0; k < LB; k++) begin
      if (busy[k] && (line[k][5:0] == walk_scan_set)) begin
        entry_set_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_set_state <= walk_state;
    walk_set_held <= walk_set_busy || entry_set_busy;
  end

  // A set with a request, a fill or a write-back still on it is deferred in the first pass
  assign walk_scanned = walk_pointer[8];
  assign walk_line_dirty = (walk_set_state[walk_pointer[1:0]*2 +: 2] == ST_UD);
  assign walk_defer = walk_active && !walk_scanned && !walk_revisiting && (walk_pointer[1:0] == 2'd0)
                      && (walk_beat == 2'd0) && walk_set_held;
  assign walk_skip = walk_active && !walk_scanned && (walk_beat == 2'd0) && !walk_defer && !walk_line_dirty;

  // A line starts only while no snoop is in progress, no request waits to replay and no victim waits for the queue
  assign walk_credit = ({1'b0, walk_ring} + {1'b0, walk_inflight} < 4'd4)
                       && ((walk_beat != 2'd0)
                           || (!walk_pause && !victim_candidate
                               && ({1'b0, queue_count} + {1'b0, walk_address_pending} < 3'd2)));
  assign walk_read_valid = walk_active && !walk_scanned && !walk_defer && !walk_skip && walk_credit;
  assign walk_read_set = walk_pointer[7:2];
  assign walk_read_way = walk_pointer[1:0];
  assign walk_read_beat = walk_beat;
  assign walk_push = row_valid && row_walk && !row_discard;
  assign walk_queue_push = row_valid && row_walk && !row_discard && (row_beat == 2'd0);
  assign walk_quiet = (walk_inflight == 3'd0) && (walk_ring == 3'd0) && (walk_address_pending == 2'd0)
                      && !queue_has_walk && (walk_outstanding == 9'd0);
  // The walk also waits for every victim's write response, so that no write-back of cache B is left open on its
  // port when lockstep is entered
  assign walk_finished = walk_active && walk_scanned && walk_revisit && (walk_deferred == '0) && walk_quiet
                         && (busy == '0);
  assign walk_response = b_valid && (b_id == 4'hF);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_done <= 1'b0;
      walk_pointer <= '0;
      walk_beat <= '0;
      walk_inflight <= '0;
      walk_ring <= '0;
      walk_address_pending <= '0;
      walk_outstanding <= '0;
      walk_deferred <= '0;
      walk_revisiting <= 1'b0;
    end
    else begin
      walk_pointer <= walk_pointer_next;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_done <= 1'b0;
        walk_beat <= '0;
        walk_deferred <= '0;
        walk_revisiting <= 1'b0;
      end
      else if (walk_finished) begin
        walk_active <= 1'b0;
        walk_done <= 1'b1;
      end
      else begin
        if (walk_read_grant) begin
          walk_beat <= walk_beat + 2'd1;
        end
        if (walk_defer) begin
          walk_deferred[walk_pointer[7:2]] <= 1'b1;
        end
        if (walk_load) begin
          walk_deferred[walk_first_deferred] <= 1'b0;
          walk_revisiting <= 1'b1;
        end
        else if (walk_pointer_next[8]) begin
          walk_revisiting <= 1'b0;
        end
      end
      walk_inflight <= walk_inflight + 3'(walk_read_grant) - 3'(row_valid && row_walk);
      walk_ring <= walk_ring + 3'(walk_push) - 3'(walk_pop);
      walk_address_pending <= walk_address_pending + 2'(walk_read_grant && (walk_beat == 2'd0))
                              - 2'(row_valid && row_walk && (row_beat == 2'd0));
      walk_outstanding <= walk_outstanding + 9'(walk_address_sent) - 9'(walk_response);
    end
  end

  // Walk rows shift in at row 3 like an entry's, and the oldest is sent first
  logic         walk_clk;
  logic [127:0] walk_rows [4];

  l1c_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (walk_push),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_rows[0] <= walk_rows[1];
    walk_rows[1] <= walk_rows[2];
    walk_rows[2] <= walk_rows[3];
    walk_rows[3] <= row_data;
  end

  // ========================================================================
  // WRITE QUEUE, AW ORDER IS W ORDER
  // ========================================================================
  logic [1:0]  queue_valid;
  logic [1:0]  queue_walk;
  logic [INDEX_BITS-1:0]  queue_index [2];
  logic [25:0] queue_line [2];
  logic [1:0]  queue_address_done;
  logic        queue_head;
  logic        queue_tail;
  logic        queue_push;
  logic        queue_push_walk;
  logic [INDEX_BITS-1:0]  queue_push_index;
  logic [25:0] queue_push_line;
  logic        queue_pop;
  logic [INDEX_BITS-1:0]  victim_index;
  logic        aw_slot;
  logic        aw_handshake;

  assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
  assign queue_has_walk = (queue_valid[0] && queue_walk[0]) || (queue_valid[1] && queue_walk[1]);
  assign queue_tail = queue_valid[queue_head] ? !queue_head : queue_head;

  always_comb begin
    victim_candidate = 1'b0;
    victim_index = '0;
    for (int k = LB - 1; k >= 0; k--) begin
      if (is_victim[k] && (rows_in[k] == 3'd4) && !queued[k]) begin
        victim_candidate = 1'b1;
        victim_index = INDEX_BITS'(k);
      end
    end
  end

  // The walk reserves queue room before it reads a line, so its push never waits
  always_comb begin
    queue_push = walk_queue_push;
    queue_push_walk = 1'b1;
    queue_push_index = '0;
    queue_push_line = row_line;
    if (!walk_queue_push) begin
      queue_push = victim_candidate && ({1'b0, queue_count} + {1'b0, walk_address_pending} < 3'd2);
      queue_push_walk = 1'b0;
      queue_push_index = victim_index;
      queue_push_line = line[victim_index];
    end
  end

  always_comb begin
    if (queue_valid[queue_head] && !queue_address_done[queue_head]) begin
      aw_slot = queue_head;
    end
    else begin
      aw_slot = !queue_head;
    end
  end

  // A WriteBack does not start while a snoop response for its line waits for its handshake, so the interconnect
  // takes the snoop's dirty data first. Once shown, the address stays valid until it is taken.
  logic aw_shown;
  logic aw_blocked;

  assign aw_blocked = snoop_cr_valid && (snoop_cr_line == queue_line[aw_slot]);
  assign awvalid = queue_valid[aw_slot] && !queue_address_done[aw_slot] && (aw_shown || !aw_blocked);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_shown <= 1'b0;
    end
    else begin
      aw_shown <= awvalid && !awready;
    end
  end
  assign awid = queue_walk[aw_slot] ? 4'hF : 4'(queue_index[aw_slot]);
  assign awaddr = {queue_line[aw_slot], 6'b0};
  assign aw_handshake = awvalid && awready;
  assign walk_address_sent = aw_handshake && queue_walk[aw_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_address_done <= '0;
    end
    else begin
      if (aw_handshake) begin
        queue_address_done[aw_slot] <= 1'b1;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= !queue_head;
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_address_done[queue_tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_walk[queue_tail] <= queue_push_walk;
      queue_index[queue_tail] <= queue_push_index;
      queue_line[queue_tail] <= queue_push_line;
    end
  end

  // ========================================================================
  // AXI WRITE DATA
  // ========================================================================
  logic         w_started;
  logic [1:0]   w_beat;
  logic         w_claim;
  logic         w_address_ready;
  logic         w_available;
  logic         w_load;
  logic         w_walk;
  logic         w_entry_read;
  logic [127:0] w_data;
  logic [25:0]  w_line;
  logic [1:0]   w_index;
  logic         w_clk;
  logic [INDEX_BITS-1:0]   read_port_entry;
  logic [1:0]   read_port_row;
  logic [127:0] read_port_data;

  assign w_walk = queue_walk[queue_head];
  assign w_available = w_walk ? (walk_ring != 3'd0) : 1'b1;
  assign w_claim = queue_valid[queue_head] && (w_started || (!snoop_data_busy && !snoop_data_want));
  assign w_address_ready = queue_address_done[queue_head] || (aw_handshake && (aw_slot == queue_head));
  assign w_load = w_claim && w_address_ready && w_available && (!wvalid || wready);
  assign w_entry_read = w_claim && !w_walk;
  assign w_data = w_walk ? walk_rows[2'(3'd4 - walk_ring)] : read_port_data;
  assign walk_pop = w_load && w_walk;
  assign queue_pop = w_load && (w_beat == 2'd3);
  assign write_data_busy = w_started || wvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid <= 1'b0;
      w_started <= 1'b0;
      w_beat <= '0;
    end
    else begin
      if (w_load) begin
        wvalid <= 1'b1;
        w_beat <= w_beat + 2'd1;
        w_started <= (w_beat != 2'd3);
      end
      else if (wready) begin
        wvalid <= 1'b0;
      end
    end
  end

  l1c_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata <= w_data;
    wlast <= (w_beat == 2'd3);
    w_line <= queue_line[queue_head];
    w_index <= w_beat;
  end

  assign write_beat_valid = wvalid && wready;
  assign write_beat_line = w_line;
  assign write_beat_index = w_index;

  // ========================================================================
  // ENTRY READ PORT
  // ========================================================================
  always_comb begin
    if (w_entry_read) begin
      read_port_entry = queue_index[queue_head];
      read_port_row = w_beat;
    end
    else if (entry_read_active) begin
      read_port_entry = entry_read_index;
      read_port_row = entry_read_beat;
    end
    else begin
      read_port_entry = fill_index;
      read_port_row = written[fill_index][1:0];
    end
  end

  assign read_port_data = rows[read_port_entry][read_port_row];
  assign port_for_fill = !w_entry_read && !entry_read_active;
  assign fill_write_data = read_port_data;
  assign fill_write_check = row_checks[fill_index][written[fill_index][1:0]];
  assign entry_read_data = read_port_data;

  // ========================================================================
  // ENTRY STATE
  // ========================================================================
  logic [LB-1:0] row_push;
  logic [LB-1:0] fill_release;

  always_comb begin
    for (int k = 0; k < LB; k++) begin
      row_push[k] = row_valid && !row_walk && !row_discard && (row_index == INDEX_BITS'(k)) && is_victim[k];
      fill_release[k] = fill_done && (fill_done_index == INDEX_BITS'(k)) && is_fill[k];
      entry_release[k] = fill_release[k] || b_release[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LB; k++) begin
      if (rst) begin
        busy[k] <= 1'b0;
        kind[k] <= KIND_FILL;
        read_pending[k] <= 1'b0;
        beats[k] <= '0;
        resp_shared[k] <= 1'b0;
        resp_dirty[k] <= 1'b0;
        resp_error[k] <= 1'b0;
        victim_wait[k] <= 1'b0;
        written[k] <= '0;
        fill_requested[k] <= 1'b0;
        reads_issued[k] <= '0;
        rows_in[k] <= '0;
        queued[k] <= 1'b0;
        poisoned[k] <= 1'b0;
        write_done[k] <= 1'b0;
      end
      else if (alloc_fill && (alloc_fill_index == INDEX_BITS'(k))) begin
        busy[k] <= 1'b1;
        kind[k] <= KIND_FILL;
        read_pending[k] <= 1'b1;
        beats[k] <= '0;
        resp_shared[k] <= 1'b0;
        resp_dirty[k] <= 1'b0;
        resp_error[k] <= 1'b0;
        victim_wait[k] <= alloc_victim;
        written[k] <= '0;
        fill_requested[k] <= 1'b0;
        rows_in[k] <= '0;
      end
      else if (alloc_victim && (alloc_victim_index == INDEX_BITS'(k))) begin
        busy[k] <= 1'b1;
        kind[k] <= KIND_VICTIM;
        beats[k] <= '0;
        reads_issued[k] <= '0;
        rows_in[k] <= '0;
        queued[k] <= 1'b0;
        poisoned[k] <= 1'b0;
        write_done[k] <= 1'b0;
      end
      else begin
        if (entry_release[k]) begin
          busy[k] <= 1'b0;
        end
        if (ar_load && (read_index == INDEX_BITS'(k))) begin
          read_pending[k] <= 1'b0;
        end
        if (r_push[k]) begin
          beats[k] <= beats[k] + 3'd1;
          resp_shared[k] <= resp_shared[k] | r_resp[3];
          resp_dirty[k] <= resp_dirty[k] | r_resp[2];
          resp_error[k] <= resp_error[k] | (r_resp[1:0] != 2'b00);
        end
        if (row_valid && !row_walk && (row_beat == 2'd3) && (partner[k] == row_index)) begin
          victim_wait[k] <= 1'b0;
        end
        if (fill_write_grant && (fill_index == INDEX_BITS'(k))) begin
          written[k] <= written[k] + 3'd1;
        end
        if (fill_op_grant && (fill_op_index == INDEX_BITS'(k))) begin
          fill_requested[k] <= 1'b1;
        end
        if (victim_read_grant && (victim_read_index == INDEX_BITS'(k))) begin
          reads_issued[k] <= reads_issued[k] + 3'd1;
        end
        if (row_push[k]) begin
          rows_in[k] <= rows_in[k] + 3'd1;
          poisoned[k] <= poisoned[k] | row_poison;
        end
        if (b_valid && (b_id == 4'(k)) && is_victim[k]) begin
          write_done[k] <= 1'b1;
        end
        if (queue_push && !queue_push_walk && (queue_push_index == INDEX_BITS'(k))) begin
          queued[k] <= 1'b1;
        end
      end
    end
  end

  // Tag check bits of a fill, encoded at allocation
  logic [5:0] alloc_tag_check;

  l1c_secded28_enc u_alloc_tag_enc (
    .data  ({2'b00, alloc_fill_line[25:6]}),
    .check (alloc_tag_check)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < LB; k++) begin
      if (alloc_fill && (alloc_fill_index == INDEX_BITS'(k))) begin
        line[k] <= alloc_fill_line;
        tag_check[k] <= alloc_tag_check;
        way[k] <= alloc_way;
        read_unique[k] <= alloc_unique;
        primary[k] <= alloc_primary;
        partner[k] <= alloc_victim_index;
      end
      else if (alloc_victim && (alloc_victim_index == INDEX_BITS'(k))) begin
        line[k] <= alloc_victim_line;
        way[k] <= alloc_way;
      end
    end
  end

  // Rows shift in at row 3, so four pushes leave them in beat order
  for (genvar k = 0; k < LB; k++) begin : g_rows
    logic entry_clk;

    l1c_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (r_push[k] || row_push[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] row_q [4];
    logic [15:0]  check_q [4];

    always_ff @(posedge entry_clk) begin
      row_q[0] <= row_q[1];
      row_q[1] <= row_q[2];
      row_q[2] <= row_q[3];
      row_q[3] <= r_push[k] ? r_data : row_data;
      check_q[0] <= check_q[1];
      check_q[1] <= check_q[2];
      check_q[2] <= check_q[3];
      check_q[3] <= r_check;
    end

    for (genvar j = 0; j < 4; j++) begin : g_row
      assign rows[k][j] = row_q[j];
      assign row_checks[k][j] = check_q[j];
    end
  end

  assign reads_idle = (is_fill == '0) && !arvalid;

endmodule
