// Lookup pipeline of one cache, with its store buffer and replay slots.
module l1c_pipe #(
  parameter int LINE_BUFFERS = 4,
  localparam int INDEX_BITS = (LINE_BUFFERS > 4) ? 3 : (LINE_BUFFERS > 2) ? 2 : 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         lockstep,
  input  logic                         hold_core,

  // CORE PORT
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [2:0]                   req_id,
  input  logic [31:0]                  req_addr,
  input  logic                         req_write,
  input  logic [63:0]                  req_wdata,
  input  logic [7:0]                   req_strb,
  output logic                         rsp_valid,
  output logic [2:0]                   rsp_id,
  output logic [63:0]                  rsp_rdata,
  output logic                         rsp_error,
  output logic                         core_idle,

  // ARRAYS
  output logic [3:0]                   data_ce,
  output logic [3:0]                   data_we,
  output logic [31:0]                  data_addr,
  output logic [511:0]                 data_wdata,          // one row per way
  input  logic [511:0]                 data_rdata,
  output logic                         check_ren,
  output logic [5:0]                   check_raddr,
  input  logic [255:0]                 check_rdata,
  output logic [3:0]                   check_wen,
  output logic [23:0]                  check_waddr,         // one set per way
  output logic [255:0]                 check_wdata,
  output logic [255:0]                 check_wmask,
  output logic [3:0]                   tag_ce,
  output logic [3:0]                   tag_we,
  output logic [5:0]                   tag_addr,
  output logic [27:0]                  tag_wdata,
  input  logic [111:0]                 tag_rdata,

  // STATE ARRAY
  output logic [5:0]                   state_read_set,
  output logic [63:0]                  state_read_select,   // state_read_set decoded, one bit per set
  input  logic [7:0]                   state_read,
  input  logic [2:0]                   plru_read,
  input  logic [3:0]                   blocked_read,
  output logic                         state_write,
  output logic                         plru_write,
  output logic [5:0]                   state_write_set,
  output logic [1:0]                   state_write_way,
  output logic [1:0]                   state_write_value,
  output logic [2:0]                   plru_write_value,
  output logic                         state_write_cancel,
  output logic                         lock_valid,
  output logic [5:0]                   lock_set,
  output logic [1:0]                   lock_way,

  // LINE BUFFER
  input  logic [LINE_BUFFERS-1:0]      entry_busy,
  input  logic [LINE_BUFFERS-1:0]      entry_fill,
  input  logic [LINE_BUFFERS*26-1:0]   entry_line,
  input  logic [LINE_BUFFERS-1:0]      entry_data_started,
  input  logic [LINE_BUFFERS-1:0]      entry_rows_ready,
  input  logic [LINE_BUFFERS-1:0]      entry_release,
  input  logic                         free_one,
  input  logic                         free_two,
  input  logic [INDEX_BITS-1:0]                   free_first,
  input  logic [INDEX_BITS-1:0]                   free_second,
  output logic                         alloc_fill,
  output logic [INDEX_BITS-1:0]                   alloc_fill_index,
  output logic [25:0]                  alloc_fill_line,
  output logic [1:0]                   alloc_way,
  output logic                         alloc_unique,
  output logic [2:0]                   alloc_primary,
  output logic                         alloc_victim,
  output logic [INDEX_BITS-1:0]                   alloc_victim_index,
  output logic [25:0]                  alloc_victim_line,
  output logic                         fill_done,
  output logic [INDEX_BITS-1:0]                   fill_done_index,
  input  logic                         fill_op_valid,
  input  logic [INDEX_BITS-1:0]                   fill_op_index,
  input  logic [25:0]                  fill_op_line,
  input  logic [5:0]                   fill_op_tag_check,
  input  logic [1:0]                   fill_op_way,
  input  logic [1:0]                   fill_op_state,
  input  logic                         fill_op_error,
  input  logic [2:0]                   fill_op_primary,
  output logic                         fill_op_grant,
  input  logic                         victim_read_valid,
  input  logic [INDEX_BITS-1:0]                   victim_read_index,
  input  logic [25:0]                  victim_read_line,
  input  logic [1:0]                   victim_read_way,
  input  logic [1:0]                   victim_read_beat,
  output logic                         victim_read_grant,
  input  logic                         walk_read_valid,
  input  logic [5:0]                   walk_read_set,
  input  logic [1:0]                   walk_read_way,
  input  logic [1:0]                   walk_read_beat,
  output logic                         walk_read_grant,
  input  logic                         walk_quiet,
  output logic                         replay_waiting,
  input  logic [5:0]                   walk_scan_set,
  output logic                         walk_set_busy,
  output logic                         row_valid,
  output logic                         row_walk,
  output logic [INDEX_BITS-1:0]                   row_index,
  output logic [1:0]                   row_beat,
  output logic [127:0]                 row_data,
  output logic                         row_poison,
  output logic                         row_discard,
  output logic [25:0]                  row_line,
  input  logic                         fill_write_valid,
  input  logic [1:0]                   fill_write_way,
  input  logic [5:0]                   fill_write_set,
  input  logic [1:0]                   fill_write_beat,
  input  logic [127:0]                 fill_write_data,
  input  logic [15:0]                  fill_write_check,
  output logic                         fill_write_grant,

  // SNOOP CONTROL
  input  logic                         snoop_lookup_valid,
  input  logic [25:0]                  snoop_lookup_line,
  input  logic [3:0]                   snoop_lookup_type,
  output logic                         snoop_lookup_grant,
  output logic                         snoop_result_valid,
  output logic [1:0]                   snoop_result_code,
  output logic [1:0]                   snoop_result_state,
  output logic [INDEX_BITS-1:0]                   snoop_result_entry,
  input  logic                         snoop_read_valid,
  input  logic [1:0]                   snoop_read_beat,
  output logic                         snoop_read_grant,
  output logic                         snoop_row_valid,
  output logic [127:0]                 snoop_row_data,
  output logic                         snoop_row_poison,
  output logic                         scrub_busy,
  output logic [LINE_BUFFERS-1:0]      snoop_entry_hold,

  // ERRORS
  input  logic                         inject_arm,
  input  logic                         inject_tag,
  input  logic [6:0]                   inject_bit,
  output logic                         inject_done,
  output logic                         ecc_data_corrected,
  output logic                         ecc_data_uncorrected,
  output logic                         ecc_tag_corrected,
  output logic                         ecc_tag_uncorrected,
  output logic                         lockstep_error,
  output logic                         poison_valid,
  output logic [25:0]                  poison_line
);

  localparam int LB = LINE_BUFFERS;
  localparam int ROWS = 3;                // store buffer rows

  localparam logic [2:0] OP_LOOKUP      = 3'd0;
  localparam logic [2:0] OP_ERROR       = 3'd1;
  localparam logic [2:0] OP_FILL        = 3'd2;
  localparam logic [2:0] OP_SCRUB       = 3'd3;
  localparam logic [2:0] OP_VICTIM_READ = 3'd4;
  localparam logic [2:0] OP_WALK        = 3'd5;
  localparam logic [2:0] OP_SNOOP       = 3'd6;
  localparam logic [2:0] OP_SNOOP_READ  = 3'd7;

  localparam logic [1:0] ST_I  = 2'b00;
  localparam logic [1:0] ST_SC = 2'b01;
  localparam logic [1:0] ST_UC = 2'b10;
  localparam logic [1:0] ST_UD = 2'b11;

  localparam logic [1:0] SNOOP_ARRAY      = 2'd0;
  localparam logic [1:0] SNOOP_ENTRY      = 2'd1;
  localparam logic [1:0] SNOOP_WAIT_ENTRY = 2'd2;
  localparam logic [1:0] SNOOP_WAIT_SCRUB = 2'd3;

  // Next state of a snooped line
  function automatic logic [1:0] snoop_next_state(input logic [3:0] kind, input logic [1:0] state);
    logic [1:0] next;
    next = state;
    case (kind)
      4'b0001, 4'b0010, 4'b0011: next = (state == ST_I) ? ST_I : ST_SC;
      4'b0111, 4'b1001, 4'b1101: next = ST_I;
      4'b1000: next = (state == ST_UD) ? ST_UC : state;
      default: next = state;
    endcase
    return next;
  endfunction

  // Whether the snoop takes the line's data
  function automatic logic snoop_takes_data(input logic [3:0] kind, input logic [1:0] state);
    logic take;
    take = 1'b0;
    case (kind)
      4'b0000, 4'b0001, 4'b0010, 4'b0011: take = (state != ST_I);
      4'b0111, 4'b1001, 4'b1000: take = (state == ST_UD);
      default: take = 1'b0;
    endcase
    return take;
  endfunction

  // Tree pseudo-LRU, bit 0 picks the half and bits 1 and 2 the way inside it
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end
    else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  // ========================================================================
  // PORT REGISTER
  // ========================================================================
  logic        port_valid;
  logic [2:0]  port_id;
  logic [28:0] port_address;              // address bits 31 to 3
  logic        port_write;
  logic [63:0] port_wdata;
  logic [7:0]  port_strb;
  logic        accept;
  logic        port_clk;

  assign accept = req_valid && req_ready;

  l1c_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_id <= req_id;
    port_address <= req_addr[31:3];
    port_write <= req_write;
    port_wdata <= req_wdata;
    port_strb <= req_strb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= accept;
    end
  end

  // ========================================================================
  // REPLAY SLOTS, ONE PER CORE ID
  // ========================================================================
  logic [7:0]    slot_valid;
  logic [7:0]    slot_in_flight;
  logic [7:0]    slot_snoop_wait;
  logic [7:0]    slot_scrub_wait;
  logic [7:0]    slot_error;
  logic [7:0]    slot_older [8];          // slots parked before this one
  logic [7:0]    slot_same_line [8];
  logic [7:0]    slot_fetched;            // a fill has installed the slot's line, and the slot has not replayed since
  logic [1:0]    slot_fetched_way [8];
  logic [7:0]    slot_way_wait;           // parked on finding no way, with a fetched line among them
  logic [7:0]    slot_ahead [8];          // slots that replay first when both are ready
  logic [LB-1:0] slot_entry_wait [8];
  logic [28:0]   slot_address [8];
  logic          slot_write [8];
  logic [63:0]   slot_wdata [8];
  logic [7:0]    slot_strb [8];
  logic [7:0]    slot_ready;
  logic          replay_valid;
  logic [2:0]    replay_slot;
  logic [7:0]    replay_pick;
  logic          snoop_line_held;         // a snoop waits for the replays of its fetched line

  // Requests to one line replay in the order in which they were accepted
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_ready[i] = slot_valid[i] && !slot_in_flight[i] && !slot_snoop_wait[i] && !slot_scrub_wait[i]
                      && (slot_entry_wait[i] == '0)
                      && ((slot_older[i] & slot_same_line[i] & slot_valid) == 8'b0);
    end
  end

  // The lowest id goes first, except that a miss that found no way because fetched lines hold some goes after all
  // others. Such a miss is ready again every third cycle while any entry is free, and three of them would otherwise
  // take every replay cycle from the requests that must use those lines before a way can free. A miss that waits
  // for a second free entry does the same, so while a snoop waits for fetched lines, the requests that their fills
  // served replay first. That choice is registered, and a cycle late it only puts a slot already in flight first.
  logic [7:0] slot_first;
  logic [7:0] slot_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_first <= '0;
    end
    else begin
      slot_first <= (snoop_lookup_valid && snoop_line_held) ? slot_fetched : 8'b0;
    end
  end

  assign slot_last = slot_way_wait & ~slot_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (slot_first[i]) begin
        slot_ahead[i] = ((8'd1 << i) - 8'd1) & slot_first;
      end
      else if (slot_last[i]) begin
        slot_ahead[i] = ((8'd1 << i) - 8'd1) | ~slot_last;
      end
      else begin
        slot_ahead[i] = slot_first | (((8'd1 << i) - 8'd1) & ~slot_last);
      end
    end
  end

  always_comb begin
    replay_valid = |slot_ready;
    replay_slot = '0;
    for (int i = 0; i < 8; i++) begin
      replay_pick[i] = slot_ready[i] && ((slot_ready & slot_ahead[i]) == 8'b0);
      replay_slot = replay_slot | ({3{replay_pick[i]}} & 3'(i));
    end
  end

  // The mode walk starts no line while a request waits to replay, so the drain goes on beside the walk
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_waiting <= 1'b0;
    end
    else begin
      replay_waiting <= replay_valid;
    end
  end

  // ========================================================================
  // Q STAGE
  // ========================================================================
  logic        store_buffer_full;
  logic        fill_starved;
  logic        q_free;
  logic        grant_scrub;
  logic        grant_snoop;
  logic        grant_replay;
  logic        q_valid;
  logic        q_fresh;
  logic [2:0]  q_kind;
  logic [2:0]  q_id;
  logic [28:0] q_address;
  logic        q_write;
  logic [63:0] q_wdata;
  logic [7:0]  q_strb;
  logic [1:0]  q_way;
  logic [INDEX_BITS-1:0] q_entry;
  logic [3:0]  q_aux;
  logic        q_reads_tag;

  logic        scrub_valid;
  logic [5:0]  scrub_set;
  logic [1:0]  scrub_way;
  logic [27:0] scrub_word;
  logic        scrub_bad;

  assign q_free = !port_valid && !store_buffer_full && !fill_starved;

  // A snoop looks its line up only once every walk line has its write response, so that no WriteBack of
  // the walk is still in flight for a line whose ownership the snoop moves
  logic snoop_lookup_ready;

  assign snoop_lookup_ready = snoop_lookup_valid && walk_quiet && !snoop_line_held;

  assign fill_op_grant = q_free && fill_op_valid;
  assign grant_scrub = q_free && !fill_op_valid && scrub_valid;
  assign victim_read_grant = q_free && !fill_op_valid && !scrub_valid && victim_read_valid;
  assign walk_read_grant = q_free && !fill_op_valid && !scrub_valid && !victim_read_valid && walk_read_valid;
  assign grant_snoop = q_free && !fill_op_valid && !scrub_valid && !victim_read_valid && !walk_read_valid
                       && snoop_lookup_ready;
  assign snoop_read_grant = q_free && !fill_op_valid && !scrub_valid && !victim_read_valid && !walk_read_valid
                            && !snoop_lookup_ready && snoop_read_valid;
  assign grant_replay = q_free && !fill_op_valid && !scrub_valid && !victim_read_valid && !walk_read_valid
                        && !snoop_lookup_ready && !snoop_read_valid && replay_valid;
  assign snoop_lookup_grant = grant_snoop;

  logic [25:0] lock_line;

  // Replayed request, selected by its one-hot pick
  logic [28:0] replay_address;
  logic        replay_write;
  logic [63:0] replay_wdata;
  logic [7:0]  replay_strb;
  logic        replay_error;

  always_comb begin
    replay_address = '0;
    replay_write = 1'b0;
    replay_wdata = '0;
    replay_strb = '0;
    replay_error = 1'b0;
    for (int i = 0; i < 8; i++) begin
      replay_address = replay_address | ({29{replay_pick[i]}} & slot_address[i]);
      replay_write = replay_write | (replay_pick[i] && slot_write[i]);
      replay_wdata = replay_wdata | ({64{replay_pick[i]}} & slot_wdata[i]);
      replay_strb = replay_strb | ({8{replay_pick[i]}} & slot_strb[i]);
      replay_error = replay_error | (replay_pick[i] && slot_error[i]);
    end
  end

  // The grants are one-hot, so every Q field is an AND-OR of its sources
  logic replay_lookup;

  assign replay_lookup = grant_replay && !replay_error;
  assign q_valid = port_valid || fill_op_grant || grant_scrub || victim_read_grant || walk_read_grant || grant_snoop
                   || snoop_read_grant || grant_replay;

  always_comb begin
    q_kind = ({3{fill_op_grant}} & OP_FILL)
             | ({3{grant_scrub}} & OP_SCRUB)
             | ({3{victim_read_grant}} & OP_VICTIM_READ)
             | ({3{walk_read_grant}} & OP_WALK)
             | ({3{grant_snoop}} & OP_SNOOP)
             | ({3{snoop_read_grant}} & OP_SNOOP_READ)
             | ({3{grant_replay && replay_error}} & OP_ERROR);
    q_id = ({3{port_valid}} & port_id)
           | ({3{fill_op_grant}} & fill_op_primary)
           | ({3{grant_replay}} & replay_slot);
    q_address = ({29{port_valid}} & port_address)
                | ({29{fill_op_grant}} & {fill_op_line, 3'b000})
                | ({29{grant_scrub}} & {20'b0, scrub_set, 3'b000})
                | ({29{victim_read_grant}} & {victim_read_line, victim_read_beat, 1'b0})
                | ({29{walk_read_grant}} & {20'b0, walk_read_set, walk_read_beat, 1'b0})
                | ({29{grant_snoop}} & {snoop_lookup_line, 3'b000})
                | ({29{snoop_read_grant}} & {lock_line, snoop_read_beat, 1'b0})
                | ({29{grant_replay}} & replay_address);
    q_write = (port_valid && port_write) || (grant_replay && replay_write);
    q_wdata = ({64{port_valid}} & port_wdata) | ({64{grant_replay}} & replay_wdata);
    q_strb = ({8{port_valid}} & port_strb) | ({8{grant_replay}} & replay_strb);
    q_way = ({2{fill_op_grant}} & fill_op_way)
            | ({2{grant_scrub}} & scrub_way)
            | ({2{victim_read_grant}} & victim_read_way)
            | ({2{walk_read_grant}} & walk_read_way)
            | ({2{snoop_read_grant}} & lock_way);
    q_entry = ({INDEX_BITS{fill_op_grant}} & fill_op_index)
              | ({INDEX_BITS{victim_read_grant}} & victim_read_index);
    q_aux = ({4{fill_op_grant}} & {1'b0, fill_op_error, fill_op_state})
            | ({4{grant_scrub}} & {3'b000, scrub_bad})
            | ({4{grant_snoop}} & snoop_lookup_type);
  end

  assign q_fresh = port_valid;
  assign q_reads_tag = port_valid || grant_snoop || walk_read_grant || replay_lookup;

  // Tag read
  logic [27:0] tag_word;
  logic        tag_write;
  logic        inject_pending;
  logic [27:0] tag_flip;

  assign tag_write = (fill_op_grant && !fill_op_error) || (grant_scrub && !scrub_bad);
  assign tag_word = fill_op_grant ? {fill_op_tag_check, 2'b00, fill_op_line[25:6]} : scrub_word;
  // Bit 6 of the injected bit number inverts a second, adjacent tag bit, so one tag write can carry a double error
  assign tag_flip = (inject_pending && inject_tag) ? ((28'b1 << inject_bit[4:0]) | (28'(inject_bit[6]) << (inject_bit[4:0] + 5'd1)))
                                                   : '0;
  assign tag_addr = q_address[8:3];
  assign tag_wdata = tag_word ^ tag_flip;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_we[w] = tag_write && (q_way == 2'(w));
      tag_ce[w] = q_reads_tag || tag_we[w];
    end
  end

  // ========================================================================
  // T STAGE REGISTER
  // ========================================================================
  logic        t_valid;
  logic        t_fresh;
  logic [2:0]  t_kind;
  logic [2:0]  t_id;
  logic [28:0] t_address;
  logic [63:0] t_set_select;              // t_address[8:3] decoded in Q, for the state read
  logic        t_write;
  logic [63:0] t_wdata;
  logic [7:0]  t_strb;
  logic [1:0]  t_way;
  logic [INDEX_BITS-1:0] t_entry;
  logic [3:0]  t_aux;
  logic        t_clk;

  l1c_clock_gate u_gate_t (
    .clk         (clk),
    .enable      (q_valid),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_fresh <= q_fresh;
    t_kind <= q_kind;
    t_id <= q_id;
    t_address <= q_address;
    t_set_select <= 64'(1) << q_address[8:3];
    t_write <= q_write;
    t_wdata <= q_wdata;
    t_strb <= q_strb;
    t_way <= q_way;
    t_entry <= q_entry;
    t_aux <= q_aux;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end
    else begin
      t_valid <= q_valid;
    end
  end

  // D stage register, read by the T stage for forwarding
  logic          d_valid;
  logic          d_fresh;
  logic [7:0]    d_slot_match;
  logic [2:0]    d_kind;
  logic [2:0]    d_id;
  logic          d_write;
  logic [63:0]   d_wdata;
  logic [7:0]    d_strb;
  logic [INDEX_BITS-1:0] d_entry;
  logic          d_respond;
  logic          d_park;
  logic [LB-1:0] d_entry_wait;
  logic          d_snoop_wait;
  logic          d_scrub_wait;
  logic          d_forward;
  logic [ROWS-1:0] d_forward_rows;        // one-hot buffer row
  logic [7:0][4+ROWS-1:0] d_slice_select; // one-hot row source in D per 16-bit slice: ways 0 to 3, then buffer rows
  logic          d_tag_error;
  logic [1:0]    d_tag_way;
  logic [27:0]   d_tag_word;
  logic [1:0]    d_state;
  logic [1:0]    d_snoop_code;
  logic [INDEX_BITS-1:0] d_snoop_entry;
  logic          d_clk;

  // ========================================================================
  // T STAGE
  // ========================================================================
  logic [19:0] t_tag;
  logic [5:0]  t_set;
  logic [1:0]  t_beat;
  logic [25:0] t_line;
  logic        t_lookup;
  logic        t_snoop;
  logic        t_reads_row;

  assign t_tag = t_address[28:9];
  assign t_set = t_address[8:3];
  assign t_beat = t_address[2:1];
  assign t_line = t_address[28:3];
  assign t_lookup = t_valid && (t_kind == OP_LOOKUP);
  assign t_snoop = t_valid && (t_kind == OP_SNOOP);
  assign t_reads_row = t_valid && ((t_kind == OP_VICTIM_READ) || (t_kind == OP_WALK) || (t_kind == OP_SNOOP_READ));

  assign state_read_set = t_set;
  assign state_read_select = t_set_select;

  // The check rows are read on the data macros' edge, so no array write can fall between the two reads of one access
  assign check_ren = t_lookup || t_reads_row;
  assign check_raddr = t_set;

  // Tag compare
  logic [27:0] tag_stored [4];
  logic [3:0]  tag_bad;
  logic [3:0]  way_valid;
  logic [3:0]  way_hit;
  logic [3:0]  way_tag_error;
  logic        hit;
  logic [1:0]  hit_way;
  logic [1:0]  hit_state;
  logic        tag_error;
  logic [1:0]  tag_error_way;

  for (genvar w = 0; w < 4; w++) begin : g_tag
    logic [27:0] unused_word;
    logic        unused_correctable;
    logic        unused_uncorrectable;

    assign tag_stored[w] = tag_rdata[w*28 +: 28];

    l1c_secded28_dec u_tag_dec (
      .word_in       (tag_stored[w]),
      .word_out      (unused_word),
      .error         (tag_bad[w]),
      .correctable   (unused_correctable),
      .uncorrectable (unused_uncorrectable)
    );

    assign way_valid[w] = (state_read[w*2 +: 2] != ST_I);
    assign way_hit[w] = way_valid[w] && (tag_stored[w][19:0] == t_tag) && !tag_bad[w];
    assign way_tag_error[w] = way_valid[w] && tag_bad[w];
  end

  assign hit = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign hit_state = state_read[hit_way*2 +: 2];
  assign tag_error = |way_tag_error;
  assign tag_error_way = way_tag_error[0] ? 2'd0 : way_tag_error[1] ? 2'd1 : way_tag_error[2] ? 2'd2 : 2'd3;

  // Line buffer entries holding the line
  logic [LB-1:0] entry_match;
  logic          entry_hit;
  logic [INDEX_BITS-1:0] entry_hit_index;

  always_comb begin
    entry_hit_index = '0;
    for (int k = 0; k < LB; k++) begin
      entry_match[k] = entry_busy[k] && (entry_line[k*26 +: 26] == t_line);
    end
    for (int k = LB - 1; k >= 0; k--) begin
      if (entry_match[k]) begin
        entry_hit_index = INDEX_BITS'(k);
      end
    end
  end

  assign entry_hit = |entry_match;

  logic lock_match;
  assign lock_match = lock_valid && (lock_line == t_line);

  // Victim choice
  logic [3:0] way_allowed;
  logic [3:0] way_free;
  logic       victim_ok;
  logic [1:0] victim_way;
  logic [1:0] plru_way;
  logic       victim_dirty;
  logic       victim_valid;

  // Ways of the set whose new line still waits for the requests that fetched it
  logic [3:0] way_fetched;
  logic       t_way_wait;

  always_comb begin
    way_fetched = '0;
    for (int i = 0; i < 8; i++) begin
      if (slot_fetched[i] && (slot_address[i][8:3] == t_set)) begin
        way_fetched[slot_fetched_way[i]] = 1'b1;
      end
    end
  end

  assign way_allowed = ~blocked_read & ~way_fetched;
  assign way_free = way_allowed & ~way_valid;
  assign victim_ok = |way_allowed;
  assign t_way_wait = !victim_ok && !hit && (way_fetched != 4'b0);
  assign plru_way = plru_read[0] ? {1'b1, plru_read[2]} : {1'b0, plru_read[1]};

  always_comb begin
    if (way_free != 4'b0) begin
      victim_way = way_free[0] ? 2'd0 : way_free[1] ? 2'd1 : way_free[2] ? 2'd2 : 2'd3;
    end
    else if (way_allowed[plru_way]) begin
      victim_way = plru_way;
    end
    else begin
      victim_way = way_allowed[0] ? 2'd0 : way_allowed[1] ? 2'd1 : way_allowed[2] ? 2'd2 : 2'd3;
    end
  end

  assign victim_dirty = (state_read[victim_way*2 +: 2] == ST_UD);
  assign victim_valid = (state_read[victim_way*2 +: 2] != ST_I);

  // Store buffer match, resolved per way before the hit is known
  logic [ROWS-1:0] row_valid_q;
  logic [1:0]      row_way_q [ROWS];
  logic [5:0]      row_set_q [ROWS];
  logic [1:0]      row_beat_q [ROWS];
  logic            d_row_write;
  logic [ROWS-1:0] d_row_target;           // one-hot
  logic            d_store_row;
  logic            d_may_write;
  logic [1:0]      d_way;
  logic [28:0]     d_address;
  logic [3:0]      buffer_match;
  logic [3:0]      buffer_match_d;
  logic [3:0]      buffer_match_row [ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_row_match
    assign buffer_match_row[i] = {4{row_valid_q[i] && (row_set_q[i] == t_set) && (row_beat_q[i] == t_beat)}}
                                 & (4'b0001 << row_way_q[i]);
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      buffer_match_d[w] = d_store_row && (d_address[8:1] == t_address[8:1]) && (d_way == 2'(w));
    end
    buffer_match = buffer_match_d;
    for (int i = 0; i < ROWS; i++) begin
      buffer_match = buffer_match | buffer_match_row[i];
    end
  end

  // Parked requests for the same line
  logic [7:0] slot_match;
  logic       d_parks;
  logic       order_wait;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_match[i] = (slot_valid[i] && (slot_address[i][28:3] == t_line))
                      || (d_parks && (d_id == 3'(i)) && (d_address[28:3] == t_line));
    end
  end

  assign order_wait = t_fresh && (slot_match != 8'b0);

  // Outcome of a core lookup
  logic          t_respond;
  logic          t_park;
  logic [LB-1:0] t_entry_wait;
  logic          t_snoop_wait;
  logic          t_scrub_wait;
  logic          t_alloc_fill;
  logic          t_alloc_victim;
  logic [1:0]    t_alloc_way;
  logic          t_store_shared;

  assign t_store_shared = t_write && hit && (hit_state == ST_SC);

  always_comb begin
    t_respond = 1'b0;
    t_park = 1'b0;
    t_entry_wait = '0;
    t_snoop_wait = 1'b0;
    t_scrub_wait = 1'b0;
    t_alloc_fill = 1'b0;
    t_alloc_victim = 1'b0;
    t_alloc_way = victim_way;
    if (order_wait) begin
      t_park = 1'b1;
    end
    else if (tag_error) begin
      t_park = 1'b1;
      t_scrub_wait = 1'b1;
    end
    else if (entry_hit) begin
      t_park = 1'b1;
      t_entry_wait = LB'(1) << entry_hit_index;
    end
    else if (t_write && lock_match) begin
      t_park = 1'b1;
      t_snoop_wait = 1'b1;
    end
    else if (hit && !t_store_shared) begin
      t_respond = 1'b1;
    end
    else if (t_store_shared) begin
      t_park = 1'b1;
      t_alloc_way = hit_way;
      if (free_one) begin
        t_alloc_fill = 1'b1;
        t_entry_wait = LB'(1) << free_first;
      end
      else begin
        t_entry_wait = '1;
      end
    end
    else begin
      t_park = 1'b1;
      if (victim_ok && (free_two || (free_one && !victim_dirty))) begin
        t_alloc_fill = 1'b1;
        t_alloc_victim = victim_dirty;
        t_entry_wait = LB'(1) << free_first;
      end
      else begin
        t_entry_wait = '1;
      end
    end
  end

  assign alloc_fill = t_lookup && t_alloc_fill;
  assign alloc_fill_index = free_first;
  assign alloc_fill_line = t_line;
  assign alloc_way = t_alloc_way;
  assign alloc_unique = t_write;
  assign alloc_primary = t_id;
  assign alloc_victim = t_lookup && t_alloc_victim;
  assign alloc_victim_index = free_second;
  assign alloc_victim_line = {tag_stored[victim_way][19:0], t_set};

  // Outcome of a snoop lookup
  logic [1:0] t_snoop_code;
  logic       t_snoop_hit;

  always_comb begin
    t_snoop_code = SNOOP_ARRAY;
    if (tag_error) begin
      t_snoop_code = SNOOP_WAIT_SCRUB;
    end
    else if (entry_hit) begin
      if (entry_fill[entry_hit_index]) begin
        t_snoop_code = entry_data_started[entry_hit_index] ? SNOOP_WAIT_ENTRY : SNOOP_ARRAY;
      end
      else if (t_aux[3:2] == 2'b00) begin
        t_snoop_code = entry_rows_ready[entry_hit_index] ? SNOOP_ENTRY : SNOOP_WAIT_ENTRY;
      end
      else begin
        // Invalidating and cleaning snoops wait for the write response, so the WriteBack reaches memory first
        t_snoop_code = SNOOP_WAIT_ENTRY;
      end
    end
  end

  assign t_snoop_hit = hit && (t_snoop_code == SNOOP_ARRAY);

  // A write-back entry answering a snoop stays until its rows are sent, even after its write response
  always_comb begin
    for (int k = 0; k < LB; k++) begin
      snoop_entry_hold[k] = (t_snoop && (t_snoop_code == SNOOP_ENTRY) && (entry_hit_index == INDEX_BITS'(k)))
                            || (d_valid && (d_kind == OP_SNOOP) && (d_snoop_code == SNOOP_ENTRY)
                                && (d_entry == INDEX_BITS'(k)));
    end
  end

  // State update, written in T only
  logic t_fill_ok;
  logic t_scrub_bad;

  assign t_fill_ok = t_valid && (t_kind == OP_FILL) && !t_aux[2];
  assign t_scrub_bad = t_valid && (t_kind == OP_SCRUB) && t_aux[0];

  always_comb begin
    state_write = 1'b0;
    plru_write = 1'b0;
    state_write_set = t_set;
    state_write_way = hit_way;
    state_write_value = ST_I;
    plru_write_value = plru_touch(plru_read, hit_way);
    if (t_lookup && t_respond) begin
      plru_write = 1'b1;
      state_write = t_write;
      state_write_value = ST_UD;
    end
    else if (t_lookup && t_alloc_fill) begin
      state_write = victim_valid || t_store_shared;
      state_write_way = t_alloc_way;
      state_write_value = ST_I;
    end
    else if (t_snoop && t_snoop_hit) begin
      state_write = 1'b1;
      state_write_value = snoop_next_state(t_aux, hit_state);
    end
    else if (t_fill_ok) begin
      state_write = 1'b1;
      plru_write = 1'b1;
      state_write_way = t_way;
      state_write_value = t_aux[1:0];
      plru_write_value = plru_touch(plru_read, t_way);
    end
    else if (t_scrub_bad) begin
      state_write = 1'b1;
      state_write_way = t_way;
      state_write_value = ST_I;
    end
  end

  assign fill_done = t_valid && (t_kind == OP_FILL);
  assign fill_done_index = t_entry;

  // Snoop lock on a line whose rows are still to be read
  logic lock_set_now;
  logic lock_release;

  assign lock_set_now = t_snoop && t_snoop_hit && snoop_takes_data(t_aux, hit_state);
  assign lock_release = t_valid && (t_kind == OP_SNOOP_READ) && (t_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_valid <= 1'b0;
    end
    else if (lock_set_now) begin
      lock_valid <= 1'b1;
    end
    else if (lock_release) begin
      lock_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lock_set_now) begin
      lock_line <= t_line;
      lock_way <= hit_way;
    end
  end

  assign lock_set = lock_line[5:0];

  // Scrub completion
  logic scrub_done;
  assign scrub_done = t_valid && (t_kind == OP_SCRUB);

  // Final way and the data read
  logic [1:0] t_final_way;
  logic [3:0] data_read;

  assign t_final_way = t_reads_row ? t_way : hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      data_read[w] = (t_lookup && way_hit[w] && !buffer_match[w])
                     || (t_reads_row && (t_way == 2'(w)) && !buffer_match[w]);
    end
  end

  // Row source in D: the way read, or the buffer row that T matched
  logic              t_forward;
  logic [ROWS-1:0]   t_forward_rows;     // one-hot
  logic [4+ROWS-1:0] t_select;

  assign t_forward = buffer_match[t_final_way];

  for (genvar i = 0; i < ROWS; i++) begin : g_forward
    assign t_forward_rows[i] = buffer_match_d[t_final_way] ? d_row_target[i] : buffer_match_row[i][t_final_way];
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      t_select[w] = !t_forward && (t_final_way == 2'(w));
    end
    t_select[4 +: ROWS] = t_forward_rows;
  end

  // ========================================================================
  // ARRAY WRITES, STORE BUFFER DRAIN OR FILL ROW
  // ========================================================================
  logic [127:0]    row_data_q [ROWS];
  logic [15:0]     row_check_q [ROWS];
  logic [1:0]      row_dirty_q [ROWS];
  logic [1:0]      row_poison_q [ROWS];
  logic [ROWS-1:0] row_usable;
  logic [ROWS-1:0] row_older [ROWS];      // rows buffered before this one
  logic [ROWS-1:0] drain_done;
  logic            drain_candidate;
  logic            fill_pick;
  logic [3:0]      data_write;
  logic            write_done;
  logic            fill_conflict;
  logic [15:0]     check_new [ROWS];
  logic [127:0]    data_flip;

  // A row is not written back in the cycle in which the store in D merges into it
  assign row_usable = row_valid_q & ~({ROWS{d_may_write}} & d_row_target);

  always_comb begin
    fill_conflict = d_may_write && (d_address[8:3] == fill_write_set) && (d_way == fill_write_way);
    for (int i = 0; i < ROWS; i++) begin
      if (row_valid_q[i] && (row_set_q[i] == fill_write_set) && (row_way_q[i] == fill_write_way)) begin
        fill_conflict = 1'b1;
      end
    end
  end

  assign drain_candidate = |row_usable;
  assign fill_pick = !drain_candidate && fill_write_valid && !fill_conflict;

  // Check bytes of every buffered row, encoded ahead of the drain choice
  for (genvar i = 0; i < ROWS; i++) begin : g_row_check
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [7:0] encoded;

      l1c_secded72_enc u_enc (
        .data  (row_data_q[i][h*64 +: 64]),
        .check (encoded)
      );

      // A doubleword stored over an uncorrectable one keeps a check byte that decodes as uncorrectable
      always_comb begin
        if (!row_dirty_q[i][h]) begin
          check_new[i][h*8 +: 8] = row_check_q[i][h*8 +: 8];
        end
        else if (row_poison_q[i][h]) begin
          check_new[i][h*8 +: 8] = encoded ^ 8'h03;
        end
        else begin
          check_new[i][h*8 +: 8] = encoded;
        end
      end
    end
  end

  // Two write paths, chosen from flops: the oldest usable row (or the fill row while no row waits), and the oldest
  // usable row of another way. Each way takes the first path if the oldest row is its own, and only the enables
  // wait for the tag compare. Oldest first keeps every row of a stream whose consecutive stores go to different ways
  // within two cycles, which the lowest row first does not.
  logic [ROWS-1:0] first_pick;
  logic [ROWS-1:0] second_pick;
  logic [ROWS-1:0] other_way;
  logic [127:0]    first_data;
  logic [127:0]    second_data;
  logic [15:0]     first_check;
  logic [15:0]     second_check;
  logic [9:0]      first_place;            // {way, set, beat}
  logic [9:0]      second_place;
  logic            second_valid;

  // A picked row's data, check bytes and place, by its one-hot pick
  function automatic logic [153:0] picked_row(input logic [ROWS-1:0] pick);
    logic [153:0] word;
    word = '0;
    for (int i = 0; i < ROWS; i++) begin
      word = word | ({154{pick[i]}} & {row_data_q[i], check_new[i], row_way_q[i], row_set_q[i], row_beat_q[i]});
    end
    return word;
  endfunction

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      first_pick[i] = row_usable[i] && ((row_older[i] & row_usable) == '0);
    end
    {first_data, first_check, first_place} = picked_row(first_pick);
    for (int i = 0; i < ROWS; i++) begin
      other_way[i] = row_usable[i] && (row_way_q[i] != first_place[9:8]);
    end
    for (int i = 0; i < ROWS; i++) begin
      second_pick[i] = other_way[i] && ((row_older[i] & other_way) == '0);
    end
    {second_data, second_check, second_place} = picked_row(second_pick);
    second_valid = |second_pick;
  end

  // The fill row and an armed data injection go on the first path before it fans out to the ways, so that two buses
  // reach the data macros
  logic [3:0]   first_sel;
  logic [3:0]   second_sel;
  logic [3:0]   fill_sel;
  logic [127:0] first_bus;
  logic [15:0]  first_bus_check;

  assign data_flip = (inject_pending && !inject_tag) ? (128'b1 << inject_bit) : '0;
  assign first_bus = (drain_candidate ? first_data : fill_write_data) ^ data_flip;
  assign first_bus_check = drain_candidate ? first_check : fill_write_check;

  for (genvar w = 0; w < 4; w++) begin : g_write
    logic [5:0] write_set;
    logic [1:0] write_beat;
    logic [15:0] write_check;

    assign first_sel[w] = drain_candidate && (first_place[9:8] == 2'(w));
    assign second_sel[w] = second_valid && (second_place[9:8] == 2'(w));
    assign fill_sel[w] = fill_pick && (fill_write_way == 2'(w));
    assign write_set = ({6{first_sel[w]}} & first_place[7:2]) | ({6{second_sel[w]}} & second_place[7:2])
                       | ({6{fill_sel[w]}} & fill_write_set);
    assign write_beat = ({2{first_sel[w]}} & first_place[1:0]) | ({2{second_sel[w]}} & second_place[1:0])
                        | ({2{fill_sel[w]}} & fill_write_beat);
    assign write_check = (first_sel[w] || fill_sel[w]) ? first_bus_check : second_check;
    assign data_write[w] = (first_sel[w] || second_sel[w] || fill_sel[w]) && !data_read[w];

    assign data_ce[w] = data_read[w] || data_write[w];
    assign data_we[w] = data_write[w];
    assign data_addr[w*8 +: 8] = data_read[w] ? {t_set, t_beat} : {write_set, write_beat};
    assign data_wdata[w*128 +: 128] = (first_sel[w] || fill_sel[w]) ? first_bus : second_data;
    assign check_wen[w] = data_write[w];
    assign check_waddr[w*6 +: 6] = write_set;
    assign check_wdata[w*64 +: 64] = {4{write_check}};
    assign check_wmask[w*64 +: 64] = 64'hFFFF << (write_beat * 16);
  end

  assign drain_done = ({ROWS{|(first_sel & data_write)}} & first_pick)
                      | ({ROWS{|(second_sel & data_write)}} & second_pick);
  assign write_done = |((first_sel | fill_sel) & data_write);
  assign fill_write_grant = fill_pick && write_done;

  // Error injection on the next array write of the chosen kind
  logic inject_applied;
  logic inject_now;

  assign inject_pending = inject_arm && !inject_applied;
  assign inject_now = inject_pending && (inject_tag ? (tag_write && q_free) : write_done);

  always_ff @(posedge clk) begin
    if (rst || !inject_arm) begin
      inject_applied <= 1'b0;
    end
    else if (inject_now) begin
      inject_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_done <= 1'b0;
    end
    else begin
      inject_done <= inject_now;
    end
  end

  // Fill rows kept out of the data arrays for too long force an idle slot
  logic [2:0] fill_wait_count;

  always_ff @(posedge clk) begin
    if (rst || !fill_write_valid || fill_write_grant) begin
      fill_wait_count <= '0;
    end
    else if (fill_wait_count != 3'd4) begin
      fill_wait_count <= fill_wait_count + 3'd1;
    end
  end

  assign fill_starved = (fill_wait_count == 3'd4);

  // ========================================================================
  // D STAGE REGISTER
  // ========================================================================

  l1c_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_fresh <= t_fresh;
    d_slot_match <= slot_match;
    d_kind <= t_kind;
    d_id <= t_id;
    d_address <= t_address;
    d_write <= t_write;
    d_wdata <= t_wdata;
    d_strb <= t_strb;
    d_entry <= (t_kind == OP_SNOOP) ? entry_hit_index : t_entry;
    d_way <= t_final_way;
    d_respond <= t_respond;
    d_park <= t_park;
    d_entry_wait <= t_entry_wait;
    d_snoop_wait <= t_snoop_wait;
    d_scrub_wait <= t_scrub_wait;
    d_forward <= t_forward;
    d_forward_rows <= t_forward_rows;
    d_tag_error <= tag_error && (t_lookup || t_snoop);
    d_tag_way <= (t_kind == OP_WALK) ? t_way : tag_error_way;
    d_tag_word <= (t_kind == OP_WALK) ? tag_stored[t_way] : tag_stored[tag_error_way];
    d_state <= t_snoop_hit ? hit_state : ST_I;
    d_snoop_code <= t_snoop_code;
  end

  assign d_snoop_entry = d_entry;

  // The row select is copied once per 16-bit slice of the row and its two check bits, to cut its fan-out from 144
  // loads to 18. Keep stops synthesis from merging the equal copies back into one flop.
  (* keep *)
  always_ff @(posedge d_clk) begin
    for (int s = 0; s < 8; s++) begin
      d_slice_select[s] <= t_select;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end
    else begin
      d_valid <= t_valid;
    end
  end

  // ========================================================================
  // D STAGE
  // ========================================================================
  logic [5:0]   d_set;
  logic [1:0]   d_beat;
  logic         d_doubleword;
  logic         d_lookup;
  logic         d_reads_row;
  logic         d_row_read;
  logic [127:0] corrected_row;
  logic [1:0]   dw_correctable;
  logic [1:0]   dw_uncorrectable;

  assign d_set = d_address[8:3];
  assign d_beat = d_address[2:1];
  assign d_doubleword = d_address[0];
  assign d_lookup = d_valid && (d_kind == OP_LOOKUP);
  assign d_reads_row = d_valid && ((d_kind == OP_VICTIM_READ) || (d_kind == OP_WALK) || (d_kind == OP_SNOOP_READ));
  assign d_row_read = (d_lookup && d_respond) || d_reads_row;

  // Check bytes of the row in every way, read beside its data
  logic [15:0] check_pair [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      check_pair[w] = check_rdata[w*64 + d_beat*16 +: 16];
    end
  end

  // Buffered rows pass the decoders too, except the doublewords written by stores
  logic [127:0] decode_data;
  logic [15:0]  decode_check;
  logic [1:0]   buffer_dirty;
  logic [1:0]   buffer_poison;

  // The row source is decoded in T, so each slice's select in D starts from its own flops. The copies feed the terms
  // directly, because synthesis would name the flops after any wire that merely repeats them. Icarus rejects a bit
  // select of a loop-indexed element inside a procedure, so each slice's copy passes a local variable first.
  always_comb begin
    logic [4+ROWS-1:0] slice_select;
    for (int s = 0; s < 8; s++) begin
      slice_select = d_slice_select[s];
      decode_data[s*16 +: 16] = '0;
      decode_check[s*2 +: 2] = '0;
      for (int i = 0; i < ROWS; i++) begin
        decode_data[s*16 +: 16] = decode_data[s*16 +: 16] | ({16{slice_select[4 + i]}} & row_data_q[i][s*16 +: 16]);
        decode_check[s*2 +: 2] = decode_check[s*2 +: 2] | ({2{slice_select[4 + i]}} & row_check_q[i][s*2 +: 2]);
      end
      for (int w = 0; w < 4; w++) begin
        decode_data[s*16 +: 16] = decode_data[s*16 +: 16] | ({16{slice_select[w]}} & data_rdata[w*128 + s*16 +: 16]);
        decode_check[s*2 +: 2] = decode_check[s*2 +: 2] | ({2{slice_select[w]}} & check_pair[w][s*2 +: 2]);
      end
    end
  end

  always_comb begin
    buffer_dirty = '0;
    buffer_poison = '0;
    for (int i = 0; i < ROWS; i++) begin
      buffer_dirty = buffer_dirty | ({2{d_forward_rows[i]}} & row_dirty_q[i]);
      buffer_poison = buffer_poison | ({2{d_forward_rows[i]}} & row_poison_q[i]);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_data_dec
    l1c_secded72_dec u_dec (
      .data_in       (decode_data[h*64 +: 64]),
      .check_in      (decode_check[h*8 +: 8]),
      .data_out      (corrected_row[h*64 +: 64]),
      .correctable   (dw_correctable[h]),
      .uncorrectable (dw_uncorrectable[h])
    );
  end

  logic [127:0] source_data;
  logic [1:0]   source_bad;
  logic [1:0]   source_fixed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      source_data[h*64 +: 64] = buffer_dirty[h] ? decode_data[h*64 +: 64] : corrected_row[h*64 +: 64];
      source_bad[h] = buffer_dirty[h] ? buffer_poison[h] : dw_uncorrectable[h];
      source_fixed[h] = !buffer_dirty[h] && dw_correctable[h];
    end
  end

  // A store merges its doubleword and a split-mode load writes its corrected doublewords back.
  // Any other doubleword keeps the word and check byte as read.
  logic         d_scrub;
  logic [63:0]  merge_word;
  logic [127:0] merged_data;
  logic [1:0]   merged_dirty;
  logic [1:0]   merged_poison;

  always_comb begin
    merge_word = source_data[d_doubleword*64 +: 64];
    for (int b = 0; b < 8; b++) begin
      if (d_strb[b]) begin
        merge_word[b*8 +: 8] = d_wdata[b*8 +: 8];
      end
    end
    merged_data = decode_data;
    merged_dirty = buffer_dirty;
    merged_poison = buffer_poison;
    for (int h = 0; h < 2; h++) begin
      if (d_write && (d_doubleword == 1'(h))) begin
        merged_data[h*64 +: 64] = merge_word;
        merged_dirty[h] = 1'b1;
        merged_poison[h] = source_bad[h] && (d_strb != 8'hFF);
      end
      else if (d_scrub && source_fixed[h]) begin
        merged_data[h*64 +: 64] = corrected_row[h*64 +: 64];
        merged_dirty[h] = 1'b1;
      end
    end
  end

  // Buffer row for a store hit or a split-mode correction
  logic            d_free_row;
  logic [ROWS-1:0] d_free_rows;           // the lowest free row, one-hot
  logic            d_scrub_row;
  logic            d_scrub_may;
  logic            d_store_parks;

  assign d_free_row = !(&row_valid_q);
  assign d_free_rows = ~row_valid_q & (row_valid_q + 1'b1);
  assign d_scrub = d_lookup && d_respond && !d_write && !lockstep && (|source_fixed);
  assign d_store_row = d_lookup && d_respond && d_write && (d_forward || d_free_row);
  // A correction is not written back when the next lookup uses the same row, so that no row is buffered twice
  assign d_scrub_may = d_lookup && d_respond && !d_write && !lockstep && (d_forward || d_free_row)
                       && !(t_valid && (t_address[8:1] == d_address[8:1]));
  assign d_scrub_row = d_scrub_may && (|source_fixed);
  assign d_may_write = d_lookup && d_respond && (d_write || !lockstep);
  assign d_row_write = d_store_row || d_scrub_row;
  assign d_row_target = d_forward ? d_forward_rows : d_free_rows;
  assign d_store_parks = d_lookup && d_respond && d_write && !d_store_row;

  // The UD that T wrote for a store hit is still pending in D, so a store that parks withdraws it. The line then keeps
  // its state until the replayed store takes a buffer row.
  assign state_write_cancel = d_store_parks;

  // ========================================================================
  // STORE BUFFER
  // ========================================================================
  logic [ROWS-1:0] row_write;
  logic [ROWS-1:0] row_clock_enable;
  logic [ROWS-1:0] row_clk;

  // The decoders decide a correction too late for a clock gate's enable, so the target row is clocked for every load
  // that could write one back and only its valid bit waits for the decision. A row clocked for nothing is free, or is
  // the matched row and takes its own contents again.
  assign row_write = {ROWS{d_row_write}} & d_row_target;
  assign row_clock_enable = {ROWS{d_store_row || d_scrub_may}} & d_row_target;

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    l1c_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (row_clock_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    logic [127:0] data_q;
    logic [15:0]  check_q;
    logic [1:0]   dirty_q;
    logic [1:0]   poison_q;
    logic [1:0]   way_q;
    logic [5:0]   set_q;
    logic [1:0]   beat_q;

    always_ff @(posedge row_clk[i]) begin
      data_q <= merged_data;
      check_q <= decode_check;
      dirty_q <= merged_dirty;
      poison_q <= merged_poison;
      way_q <= d_way;
      set_q <= d_set;
      beat_q <= d_beat;
    end

    assign row_data_q[i] = data_q;
    assign row_check_q[i] = check_q;
    assign row_dirty_q[i] = dirty_q;
    assign row_poison_q[i] = poison_q;
    assign row_way_q[i] = way_q;
    assign row_set_q[i] = set_q;
    assign row_beat_q[i] = beat_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_valid_q[i] <= 1'b0;
      end
      else if (row_write[i]) begin
        row_valid_q[i] <= 1'b1;
      end
      else if (drain_done[i]) begin
        row_valid_q[i] <= 1'b0;
      end
    end
  end

  // Buffer order, so that the oldest row is written back first
  logic [ROWS-1:0] row_new;

  assign row_new = row_write & ~row_valid_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (rst) begin
        row_older[i] <= '0;
      end
      else if (row_new[i]) begin
        row_older[i] <= row_valid_q;
      end
      else begin
        row_older[i] <= row_older[i] & ~row_new;
      end
    end
  end

  assign store_buffer_full = &row_valid_q;

  // ========================================================================
  // RESPONSE
  // ========================================================================
  logic        respond_now;
  logic        respond_error;
  logic [63:0] respond_data;
  logic        response_clk;

  assign respond_now = (d_lookup && d_respond && !d_store_parks) || (d_valid && (d_kind == OP_ERROR));
  assign respond_data = source_data[d_doubleword*64 +: 64];
  assign respond_error = (d_kind == OP_ERROR) || (!d_write && source_bad[d_doubleword]);

  l1c_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (respond_now),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_id <= d_id;
    rsp_rdata <= respond_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end
    else begin
      rsp_valid <= respond_now;
      rsp_error <= respond_now && respond_error;
    end
  end

  // ========================================================================
  // REPLAY SLOT UPDATE
  // ========================================================================
  logic          park_now;
  logic [LB-1:0] park_entry_wait;
  logic          park_snoop_wait;
  logic          park_scrub_wait;
  logic          scrub_push;
  logic          scrub_pending;
  logic          scrub_meets_d;
  logic          fill_error_now;

  assign park_now = (d_lookup && d_park) || d_store_parks;
  assign park_entry_wait = (|(d_entry_wait & (entry_release | ~entry_busy))) ? '0 : d_entry_wait;
  assign park_snoop_wait = d_snoop_wait && lock_valid && !lock_release;
  assign scrub_pending = scrub_valid || (q_valid && (q_kind == OP_SCRUB));
  assign park_scrub_wait = d_scrub_wait && (scrub_pending || scrub_push);
  assign fill_error_now = t_valid && (t_kind == OP_FILL) && t_aux[2];

  logic replay_done;

  assign d_parks = park_now;
  assign replay_done = respond_now && !d_fresh;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        slot_valid[i] <= 1'b0;
        slot_in_flight[i] <= 1'b0;
        slot_entry_wait[i] <= '0;
        slot_snoop_wait[i] <= 1'b0;
        slot_scrub_wait[i] <= 1'b0;
        slot_error[i] <= 1'b0;
      end
      else if (park_now && (d_id == 3'(i))) begin
        slot_valid[i] <= 1'b1;
        slot_in_flight[i] <= 1'b0;
        slot_entry_wait[i] <= park_entry_wait;
        slot_snoop_wait[i] <= park_snoop_wait;
        slot_scrub_wait[i] <= park_scrub_wait;
        slot_error[i] <= (slot_error[i] && !d_fresh) || (d_scrub_wait && scrub_meets_d && t_aux[0]);
      end
      else begin
        if (replay_done && (d_id == 3'(i))) begin
          slot_valid[i] <= 1'b0;
        end
        if (grant_replay && (replay_slot == 3'(i))) begin
          slot_in_flight[i] <= 1'b1;
        end
        if (|(slot_entry_wait[i] & entry_release)) begin
          slot_entry_wait[i] <= '0;
        end
        if (lock_release) begin
          slot_snoop_wait[i] <= 1'b0;
        end
        if (scrub_done) begin
          slot_scrub_wait[i] <= 1'b0;
        end
        if (scrub_done && t_aux[0] && slot_scrub_wait[i] && (slot_address[i][8:3] == t_set)) begin
          slot_error[i] <= 1'b1;
        end
        if (fill_error_now && (t_id == 3'(i))) begin
          slot_error[i] <= 1'b1;
        end
      end
    end
  end

  // A fill that installs its line marks every request waiting on its entry alone, including one that parks on
  // the entry in this cycle. The mark holds the way until the request's replay is granted.
  logic [LB-1:0] fill_entry_select;
  logic [7:0]    fetched_now;

  assign fill_entry_select = LB'(1) << t_entry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (park_now && (d_id == 3'(i))) begin
        fetched_now[i] = t_fill_ok && (d_entry_wait == fill_entry_select);
      end
      else begin
        fetched_now[i] = t_fill_ok && (slot_entry_wait[i] == fill_entry_select);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        slot_fetched[i] <= 1'b0;
      end
      else if (fetched_now[i]) begin
        slot_fetched[i] <= 1'b1;
      end
      else if (grant_replay && replay_pick[i]) begin
        slot_fetched[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (fetched_now[i]) begin
        slot_fetched_way[i] <= t_way;
      end
    end
  end

  // A snoop of a line that a fill has installed waits until every request marked by the fill has been granted its
  // replay. The hold is registered to keep the line compares out of the Q grants, so it is set from the fill op in
  // Q and in T, before the marks exist, and it clears a cycle after the last grant.
  logic snoop_line_fetched;

  always_comb begin
    snoop_line_fetched = (fill_op_valid && (fill_op_line == snoop_lookup_line))
                         || (t_fill_ok && (t_line == snoop_lookup_line));
    for (int i = 0; i < 8; i++) begin
      snoop_line_fetched = snoop_line_fetched || (slot_fetched[i] && (slot_address[i][28:3] == snoop_lookup_line));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_line_held <= 1'b0;
    end
    else begin
      snoop_line_held <= snoop_line_fetched;
    end
  end

  // A miss that found no way with a fetched line among them, decided again at every park
  logic d_way_wait;

  always_ff @(posedge d_clk) begin
    d_way_wait <= t_way_wait;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        slot_way_wait[i] <= 1'b0;
      end
      else if (park_now && (d_id == 3'(i))) begin
        slot_way_wait[i] <= d_way_wait && (d_entry_wait == '1);
      end
    end
  end

  // Age and same-line bits are set when a request first parks and kept across its replays
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (park_now && d_fresh && (d_id == 3'(i))) begin
        slot_older[i] <= slot_valid;
        slot_same_line[i] <= d_slot_match;
      end
      else if (park_now && d_fresh) begin
        slot_older[i][d_id] <= 1'b0;
        slot_same_line[i][d_id] <= d_slot_match[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (park_now && (d_id == 3'(i))) begin
        slot_address[i] <= d_address;
        slot_write[i] <= d_write;
        slot_wdata[i] <= d_wdata;
        slot_strb[i] <= d_strb;
      end
    end
  end

  // ========================================================================
  // TAG SCRUB QUEUE
  // ========================================================================
  logic [27:0] scrub_corrected;
  logic        scrub_correctable;
  logic        scrub_uncorrectable;
  logic        unused_scrub_error;

  l1c_secded28_dec u_scrub_dec (
    .word_in       (d_tag_word),
    .word_out      (scrub_corrected),
    .error         (unused_scrub_error),
    .correctable   (scrub_correctable),
    .uncorrectable (scrub_uncorrectable)
  );

  // A lookup whose Q stage came in the cycle before the scrub's read the tag as it was, and reaches D with the scrub
  // in T. It takes the scrub's outcome instead of scheduling that way again.
  assign scrub_meets_d = scrub_done && (t_set == d_set);
  assign scrub_push = d_valid && d_tag_error && !scrub_valid && !(scrub_meets_d && (t_way == d_tag_way));

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_valid <= 1'b0;
    end
    else if (scrub_push) begin
      scrub_valid <= 1'b1;
    end
    else if (grant_scrub) begin
      scrub_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_push) begin
      scrub_set <= d_set;
      scrub_way <= d_tag_way;
      scrub_word <= scrub_corrected;
      scrub_bad <= !scrub_correctable;
    end
  end

  assign scrub_busy = scrub_pending || (t_valid && (t_kind == OP_SCRUB));

  // ========================================================================
  // ROW DELIVERY
  // ========================================================================
  logic [1:0] row_poison_bits;

  assign row_poison_bits = source_bad;
  assign row_valid = d_valid && ((d_kind == OP_VICTIM_READ) || (d_kind == OP_WALK));
  assign row_walk = (d_kind == OP_WALK);
  assign row_index = d_entry;
  assign row_beat = d_beat;
  assign row_data = source_data;
  assign row_poison = |row_poison_bits;
  assign row_discard = (d_kind == OP_WALK) && scrub_uncorrectable;
  assign row_line = (d_kind == OP_WALK) ? {scrub_corrected[19:0], d_set} : d_address[28:3];

  assign snoop_row_valid = d_valid && (d_kind == OP_SNOOP_READ);
  assign snoop_row_data = source_data;
  assign snoop_row_poison = |row_poison_bits;

  assign snoop_result_valid = d_valid && (d_kind == OP_SNOOP);
  assign snoop_result_code = d_snoop_code;
  assign snoop_result_state = d_state;
  assign snoop_result_entry = d_snoop_entry;

  // ========================================================================
  // ERROR EVENTS
  // ========================================================================
  logic walk_tag_event;

  assign walk_tag_event = d_valid && (d_kind == OP_WALK) && (d_beat == 2'd0) && unused_scrub_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_data_corrected <= 1'b0;
      ecc_data_uncorrected <= 1'b0;
      ecc_tag_corrected <= 1'b0;
      ecc_tag_uncorrected <= 1'b0;
      lockstep_error <= 1'b0;
      poison_valid <= 1'b0;
    end
    else begin
      ecc_data_corrected <= d_row_read && (|source_fixed);
      ecc_data_uncorrected <= d_row_read && (|(dw_uncorrectable & ~buffer_dirty));
      ecc_tag_corrected <= (scrub_done && !t_aux[0]) || (walk_tag_event && scrub_correctable);
      ecc_tag_uncorrected <= (scrub_done && t_aux[0]) || (walk_tag_event && scrub_uncorrectable);
      lockstep_error <= lockstep && ((d_valid && d_tag_error) || walk_tag_event
                                     || (d_row_read && (|(dw_uncorrectable & ~buffer_dirty))));
      poison_valid <= d_reads_row && (|row_poison_bits);
    end
  end

  // The line of every row read is kept, so that the late poison flag selects it instead of enabling the capture
  logic [25:0] read_line;
  logic [25:0] poison_line_held;

  always_ff @(posedge clk) begin
    if (d_reads_row) begin
      read_line <= row_line;
    end
    if (poison_valid) begin
      poison_line_held <= read_line;
    end
  end

  assign poison_line = poison_valid ? read_line : poison_line_held;

  // ========================================================================
  // READY AND IDLE
  // ========================================================================
  logic internal_request;
  logic ready_next;

  assign internal_request = fill_op_valid || scrub_valid || victim_read_valid || walk_read_valid
                            || snoop_lookup_valid || snoop_read_valid || replay_valid;
  assign ready_next = !hold_core && !store_buffer_full && !fill_starved && !internal_request && free_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end
    else begin
      req_ready <= ready_next;
    end
  end

  // Requests that may still change the state of the set that the mode walk reads next
  always_comb begin
    walk_set_busy = (port_valid && (port_address[8:3] == walk_scan_set))
                    || (t_valid && (t_kind != OP_WALK) && (t_set == walk_scan_set))
                    || (d_valid && (d_kind != OP_WALK) && (d_set == walk_scan_set))
                    || (scrub_valid && (scrub_set == walk_scan_set));
    for (int i = 0; i < 8; i++) begin
      walk_set_busy = walk_set_busy || (slot_valid[i] && (slot_address[i][8:3] == walk_scan_set));
    end
  end

  assign core_idle = !port_valid && (slot_valid == '0) && (row_valid_q == '0)
                     && !(t_valid && ((t_kind == OP_LOOKUP) || (t_kind == OP_ERROR)))
                     && !(d_valid && ((d_kind == OP_LOOKUP) || (d_kind == OP_ERROR)));

endmodule
