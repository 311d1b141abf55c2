// One 16 KB four-way write-back cache with its AXI and ACE ports.
module l1c_cache #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CORE PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_id,
  input  logic [31:0]  req_addr,
  input  logic         req_write,
  input  logic [63:0]  req_wdata,
  input  logic [7:0]   req_strb,
  output logic         rsp_valid,
  output logic [2:0]   rsp_id,
  output logic [63:0]  rsp_rdata,
  output logic         rsp_error,

  // AXI WRITE
  output logic         awvalid,
  input  logic         awready,
  output logic [3:0]   awid,
  output logic [31:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awlock,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [2:0]   awsnoop,
  output logic [1:0]   awdomain,
  output logic [1:0]   awbar,
  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  input  logic         bvalid,
  output logic         bready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,

  // AXI READ
  output logic         arvalid,
  input  logic         arready,
  output logic [3:0]   arid,
  output logic [31:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arlock,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arsnoop,
  output logic [1:0]   ardomain,
  output logic [1:0]   arbar,
  input  logic         rvalid,
  output logic         rready,
  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  input  logic [3:0]   rresp,
  input  logic         rlast,
  output logic         rack,
  output logic         wack,

  // ACE SNOOP
  input  logic         acvalid,
  output logic         acready,
  input  logic [31:0]  acaddr,
  input  logic [3:0]   acsnoop,
  input  logic [2:0]   acprot,
  output logic         crvalid,
  input  logic         crready,
  output logic [4:0]   crresp,
  output logic         cdvalid,
  input  logic         cdready,
  output logic [127:0] cddata,
  output logic         cdlast,

  // MODE CONTROL
  input  logic         lockstep,
  input  logic         hold_core,
  input  logic         hold_snoop,
  output logic         reads_idle,
  output logic         snoops_idle,
  output logic         core_idle,
  input  logic         walk_start,
  input  logic         walk_revisit,
  output logic         walk_done,
  input  logic         clear_valid,
  input  logic         flush,

  // COMPARATOR TAPS
  output logic         fill_beat_valid,
  output logic [25:0]  fill_beat_line,
  output logic [1:0]   fill_beat_index,
  output logic [127:0] fill_beat_data,
  output logic         evict_beat_valid,
  output logic [25:0]  evict_beat_line,
  output logic [1:0]   evict_beat_index,
  output logic [127:0] evict_beat_data,

  // ERROR INJECTION AND EVENTS
  input  logic         inject_arm,
  input  logic         inject_tag,
  input  logic [6:0]   inject_bit,
  output logic         inject_done,
  output logic         ecc_data_corrected,
  output logic         ecc_data_uncorrected,
  output logic         ecc_tag_corrected,
  output logic         ecc_tag_uncorrected,
  output logic         lockstep_error,
  output logic         poison_valid,
  output logic [25:0]  poison_line,
  output logic         write_error,
  output logic         write_error_walk,
  output logic [25:0]  write_error_line
);

  localparam int LB = LINE_BUFFERS;
  localparam int IB = (LINE_BUFFERS > 4) ? 3 : (LINE_BUFFERS > 2) ? 2 : 1;

  // A flush clears the control state exactly as a reset does
  logic control_rst;
  assign control_rst = rst || flush;

  // ========================================================================
  // FIXED AXI FIELDS
  // ========================================================================
  assign awlen = 8'd3;
  assign awsize = 3'd4;
  assign awburst = 2'b01;
  assign awlock = 1'b0;
  assign awcache = 4'b1111;
  assign awprot = 3'b000;
  assign awsnoop = 3'b011;
  assign awdomain = 2'b01;
  assign awbar = 2'b00;
  assign wstrb = 16'hFFFF;
  assign bready = 1'b1;
  assign arlen = 8'd3;
  assign arsize = 3'd4;
  assign arburst = 2'b01;
  assign arlock = 1'b0;
  assign arcache = 4'b1111;
  assign arprot = 3'b000;
  assign ardomain = 2'b01;
  assign arbar = 2'b00;
  assign rready = 1'b1;

  // ========================================================================
  // ARRAYS
  // ========================================================================
  logic [3:0]   data_ce;
  logic [3:0]   data_we;
  logic [31:0]  data_addr;
  logic [511:0] data_wdata;
  logic [511:0] data_rdata;
  logic         check_ren;
  logic [5:0]   check_raddr;
  logic [255:0] check_rdata;
  logic [3:0]   check_wen;
  logic [23:0]  check_waddr;
  logic [255:0] check_wdata;
  logic [255:0] check_wmask;
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [5:0]   tag_addr;
  logic [27:0]  tag_wdata;
  logic [111:0] tag_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_way
    l1c_data_ram u_data (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (data_addr[w*8 +: 8]),
      .wdata (data_wdata[w*128 +: 128]),
      .rdata (data_rdata[w*128 +: 128])
    );

    l1c_check_ram u_check (
      .clk   (clk),
      .ren   (check_ren),
      .raddr (check_raddr),
      .rdata (check_rdata[w*64 +: 64]),
      .wen   (check_wen[w]),
      .waddr (check_waddr[w*6 +: 6]),
      .wdata (check_wdata[w*64 +: 64]),
      .wmask (check_wmask[w*64 +: 64])
    );

    l1c_tag_ram u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w*28 +: 28])
    );
  end

  // ========================================================================
  // UNITS
  // ========================================================================
  logic [5:0]       state_read_set;
  logic [63:0]      state_read_select;
  logic [7:0]       state_read;
  logic [2:0]       plru_read;
  logic [3:0]       blocked_read;
  logic             state_write;
  logic             plru_write;
  logic [5:0]       state_write_set;
  logic [1:0]       state_write_way;
  logic [1:0]       state_write_value;
  logic [2:0]       plru_write_value;
  logic             state_write_cancel;
  logic             lock_valid;
  logic [5:0]       lock_set;
  logic [1:0]       lock_way;
  logic [LB-1:0]    entry_busy;
  logic [LB-1:0]    entry_fill;
  logic [LB*26-1:0] entry_line;
  logic [LB-1:0]    entry_data_started;
  logic [LB-1:0]    entry_rows_ready;
  logic [LB-1:0]    entry_poisoned;
  logic [LB-1:0]    pipe_entry_hold;
  logic [LB-1:0]    snoop_entry_hold;
  logic [LB-1:0]    entry_release;
  logic [LB*6-1:0]  reserve_set;
  logic [LB*2-1:0]  reserve_way;
  logic             free_one;
  logic             free_two;
  logic [IB-1:0]       free_first;
  logic [IB-1:0]       free_second;
  logic             alloc_fill;
  logic [IB-1:0]       alloc_fill_index;
  logic [25:0]      alloc_fill_line;
  logic [1:0]       alloc_way;
  logic             alloc_unique;
  logic [2:0]       alloc_primary;
  logic             alloc_victim;
  logic [IB-1:0]       alloc_victim_index;
  logic [25:0]      alloc_victim_line;
  logic             fill_done;
  logic [IB-1:0]       fill_done_index;
  logic             fill_op_valid;
  logic [IB-1:0]       fill_op_index;
  logic [25:0]      fill_op_line;
  logic [5:0]       fill_op_tag_check;
  logic [1:0]       fill_op_way;
  logic [1:0]       fill_op_state;
  logic             fill_op_error;
  logic [2:0]       fill_op_primary;
  logic             fill_op_grant;
  logic             victim_read_valid;
  logic [IB-1:0]       victim_read_index;
  logic [25:0]      victim_read_line;
  logic [1:0]       victim_read_way;
  logic [1:0]       victim_read_beat;
  logic             victim_read_grant;
  logic [5:0]       walk_scan_set;
  logic [7:0]       walk_state;
  logic             walk_read_valid;
  logic             walk_quiet;
  logic             replay_waiting;
  logic             walk_set_busy;
  logic [5:0]       walk_read_set;
  logic [1:0]       walk_read_way;
  logic [1:0]       walk_read_beat;
  logic             walk_read_grant;
  logic             row_valid;
  logic             row_walk;
  logic [IB-1:0]       row_index;
  logic [1:0]       row_beat;
  logic [127:0]     row_data;
  logic             row_poison;
  logic             row_discard;
  logic [25:0]      row_line;
  logic             fill_write_valid;
  logic [1:0]       fill_write_way;
  logic [5:0]       fill_write_set;
  logic [1:0]       fill_write_beat;
  logic [127:0]     fill_write_data;
  logic [15:0]      fill_write_check;
  logic             fill_write_grant;
  logic             snoop_lookup_valid;
  logic [25:0]      snoop_lookup_line;
  logic [3:0]       snoop_lookup_type;
  logic             snoop_lookup_grant;
  logic             snoop_result_valid;
  logic [1:0]       snoop_result_code;
  logic [1:0]       snoop_result_state;
  logic [IB-1:0]       snoop_result_entry;
  logic             snoop_read_valid;
  logic [1:0]       snoop_read_beat;
  logic             snoop_read_grant;
  logic             snoop_row_valid;
  logic [127:0]     snoop_row_data;
  logic             snoop_row_poison;
  logic             scrub_busy;
  logic             entry_read_active;
  logic [IB-1:0]       entry_read_index;
  logic [1:0]       entry_read_beat;
  logic [127:0]     entry_read_data;
  logic             snoop_data_busy;
  logic             snoop_data_want;
  logic             write_data_busy;
  logic             write_beat_valid;
  logic [25:0]      write_beat_line;
  logic [1:0]       write_beat_index;
  logic             snoop_beat_valid;
  logic [25:0]      snoop_beat_line;
  logic [1:0]       snoop_beat_index;
  logic [25:0]      snoop_cr_line;

  l1c_pipe #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_pipe (
    .clk                  (clk),
    .rst                  (control_rst),
    .scan_en              (scan_en),
    .lockstep             (lockstep),
    .hold_core            (hold_core),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_id               (req_id),
    .req_addr             (req_addr),
    .req_write            (req_write),
    .req_wdata            (req_wdata),
    .req_strb             (req_strb),
    .rsp_valid            (rsp_valid),
    .rsp_id               (rsp_id),
    .rsp_rdata            (rsp_rdata),
    .rsp_error            (rsp_error),
    .core_idle            (core_idle),
    .data_ce              (data_ce),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_wdata           (data_wdata),
    .data_rdata           (data_rdata),
    .check_ren            (check_ren),
    .check_raddr          (check_raddr),
    .check_rdata          (check_rdata),
    .check_wen            (check_wen),
    .check_waddr          (check_waddr),
    .check_wdata          (check_wdata),
    .check_wmask          (check_wmask),
    .tag_ce               (tag_ce),
    .tag_we               (tag_we),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .tag_rdata            (tag_rdata),
    .state_read_set       (state_read_set),
    .state_read_select    (state_read_select),
    .state_read           (state_read),
    .plru_read            (plru_read),
    .blocked_read         (blocked_read),
    .state_write          (state_write),
    .plru_write           (plru_write),
    .state_write_set      (state_write_set),
    .state_write_way      (state_write_way),
    .state_write_value    (state_write_value),
    .plru_write_value     (plru_write_value),
    .state_write_cancel   (state_write_cancel),
    .lock_valid           (lock_valid),
    .lock_set             (lock_set),
    .lock_way             (lock_way),
    .entry_busy           (entry_busy),
    .entry_fill           (entry_fill),
    .entry_line           (entry_line),
    .entry_data_started   (entry_data_started),
    .entry_rows_ready     (entry_rows_ready),
    .entry_release        (entry_release),
    .free_one             (free_one),
    .free_two             (free_two),
    .free_first           (free_first),
    .free_second          (free_second),
    .alloc_fill           (alloc_fill),
    .alloc_fill_index     (alloc_fill_index),
    .alloc_fill_line      (alloc_fill_line),
    .alloc_way            (alloc_way),
    .alloc_unique         (alloc_unique),
    .alloc_primary        (alloc_primary),
    .alloc_victim         (alloc_victim),
    .alloc_victim_index   (alloc_victim_index),
    .alloc_victim_line    (alloc_victim_line),
    .fill_done            (fill_done),
    .fill_done_index      (fill_done_index),
    .fill_op_valid        (fill_op_valid),
    .fill_op_index        (fill_op_index),
    .fill_op_line         (fill_op_line),
    .fill_op_tag_check    (fill_op_tag_check),
    .fill_op_way          (fill_op_way),
    .fill_op_state        (fill_op_state),
    .fill_op_error        (fill_op_error),
    .fill_op_primary      (fill_op_primary),
    .fill_op_grant        (fill_op_grant),
    .victim_read_valid    (victim_read_valid),
    .victim_read_index    (victim_read_index),
    .victim_read_line     (victim_read_line),
    .victim_read_way      (victim_read_way),
    .victim_read_beat     (victim_read_beat),
    .victim_read_grant    (victim_read_grant),
    .walk_read_valid      (walk_read_valid),
    .walk_read_set        (walk_read_set),
    .walk_read_way        (walk_read_way),
    .walk_read_beat       (walk_read_beat),
    .walk_read_grant      (walk_read_grant),
    .walk_quiet           (walk_quiet),
    .replay_waiting       (replay_waiting),
    .walk_scan_set        (walk_scan_set),
    .walk_set_busy        (walk_set_busy),
    .row_valid            (row_valid),
    .row_walk             (row_walk),
    .row_index            (row_index),
    .row_beat             (row_beat),
    .row_data             (row_data),
    .row_poison           (row_poison),
    .row_discard          (row_discard),
    .row_line             (row_line),
    .fill_write_valid     (fill_write_valid),
    .fill_write_way       (fill_write_way),
    .fill_write_set       (fill_write_set),
    .fill_write_beat      (fill_write_beat),
    .fill_write_data      (fill_write_data),
    .fill_write_check     (fill_write_check),
    .fill_write_grant     (fill_write_grant),
    .snoop_lookup_valid   (snoop_lookup_valid),
    .snoop_lookup_line    (snoop_lookup_line),
    .snoop_lookup_type    (snoop_lookup_type),
    .snoop_lookup_grant   (snoop_lookup_grant),
    .snoop_result_valid   (snoop_result_valid),
    .snoop_result_code    (snoop_result_code),
    .snoop_result_state   (snoop_result_state),
    .snoop_result_entry   (snoop_result_entry),
    .snoop_read_valid     (snoop_read_valid),
    .snoop_read_beat      (snoop_read_beat),
    .snoop_read_grant     (snoop_read_grant),
    .snoop_row_valid      (snoop_row_valid),
    .snoop_row_data       (snoop_row_data),
    .snoop_row_poison     (snoop_row_poison),
    .scrub_busy           (scrub_busy),
    .snoop_entry_hold     (pipe_entry_hold),
    .inject_arm           (inject_arm),
    .inject_tag           (inject_tag),
    .inject_bit           (inject_bit),
    .inject_done          (inject_done),
    .ecc_data_corrected   (ecc_data_corrected),
    .ecc_data_uncorrected (ecc_data_uncorrected),
    .ecc_tag_corrected    (ecc_tag_corrected),
    .ecc_tag_uncorrected  (ecc_tag_uncorrected),
    .lockstep_error       (lockstep_error),
    .poison_valid         (poison_valid),
    .poison_line          (poison_line)
  );

  l1c_state #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_state (
    .clk              (clk),
    .rst              (control_rst),
    .read_set         (state_read_set),
    .read_select      (state_read_select),
    .read_state       (state_read),
    .read_plru        (plru_read),
    .read_blocked     (blocked_read),
    .walk_set         (walk_scan_set),
    .walk_state       (walk_state),
    .write_state      (state_write),
    .write_plru       (plru_write),
    .write_set        (state_write_set),
    .write_way        (state_write_way),
    .write_value      (state_write_value),
    .write_plru_value (plru_write_value),
    .cancel_state     (state_write_cancel),
    .clear_valid      (clear_valid),
    .reserve_valid    (entry_fill),
    .reserve_set      (reserve_set),
    .reserve_way      (reserve_way),
    .lock_valid       (lock_valid),
    .lock_set         (lock_set),
    .lock_way         (lock_way)
  );

  l1c_line_buf #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_line_buf (
    .clk                (clk),
    .rst                (control_rst),
    .scan_en            (scan_en),
    .arvalid            (arvalid),
    .arready            (arready),
    .arid               (arid),
    .araddr             (araddr),
    .arsnoop            (arsnoop),
    .rvalid             (rvalid),
    .rid                (rid),
    .rdata              (rdata),
    .rresp              (rresp),
    .rlast              (rlast),
    .rack               (rack),
    .awvalid            (awvalid),
    .awready            (awready),
    .awid               (awid),
    .awaddr             (awaddr),
    .wvalid             (wvalid),
    .wready             (wready),
    .wdata              (wdata),
    .wlast              (wlast),
    .bvalid             (bvalid),
    .bid                (bid),
    .bresp_error        (bresp[1]),
    .wack               (wack),
    .write_error        (write_error),
    .write_error_walk   (write_error_walk),
    .write_error_line   (write_error_line),
    .entry_busy         (entry_busy),
    .entry_fill         (entry_fill),
    .entry_line         (entry_line),
    .entry_data_started (entry_data_started),
    .entry_rows_ready   (entry_rows_ready),
    .entry_poisoned     (entry_poisoned),
    .entry_release      (entry_release),
    .reserve_set        (reserve_set),
    .reserve_way        (reserve_way),
    .free_one           (free_one),
    .free_two           (free_two),
    .free_first         (free_first),
    .free_second        (free_second),
    .reads_idle         (reads_idle),
    .alloc_fill         (alloc_fill),
    .alloc_fill_index   (alloc_fill_index),
    .alloc_fill_line    (alloc_fill_line),
    .alloc_way          (alloc_way),
    .alloc_unique       (alloc_unique),
    .alloc_primary      (alloc_primary),
    .alloc_victim       (alloc_victim),
    .alloc_victim_index (alloc_victim_index),
    .alloc_victim_line  (alloc_victim_line),
    .fill_done          (fill_done),
    .fill_done_index    (fill_done_index),
    .fill_op_valid      (fill_op_valid),
    .fill_op_index      (fill_op_index),
    .fill_op_line       (fill_op_line),
    .fill_op_tag_check  (fill_op_tag_check),
    .fill_op_way        (fill_op_way),
    .fill_op_state      (fill_op_state),
    .fill_op_error      (fill_op_error),
    .fill_op_primary    (fill_op_primary),
    .fill_op_grant      (fill_op_grant),
    .fill_write_valid   (fill_write_valid),
    .fill_write_way     (fill_write_way),
    .fill_write_set     (fill_write_set),
    .fill_write_beat    (fill_write_beat),
    .fill_write_data    (fill_write_data),
    .fill_write_check   (fill_write_check),
    .fill_write_grant   (fill_write_grant),
    .victim_read_valid  (victim_read_valid),
    .victim_read_index  (victim_read_index),
    .victim_read_line   (victim_read_line),
    .victim_read_way    (victim_read_way),
    .victim_read_beat   (victim_read_beat),
    .victim_read_grant  (victim_read_grant),
    .walk_start         (walk_start),
    .walk_revisit       (walk_revisit),
    .walk_pause         (!snoops_idle || replay_waiting),
    .walk_done          (walk_done),
    .walk_quiet         (walk_quiet),
    .walk_scan_set      (walk_scan_set),
    .walk_state         (walk_state),
    .walk_set_busy      (walk_set_busy),
    .walk_read_valid    (walk_read_valid),
    .walk_read_set      (walk_read_set),
    .walk_read_way      (walk_read_way),
    .walk_read_beat     (walk_read_beat),
    .walk_read_grant    (walk_read_grant),
    .row_valid          (row_valid),
    .row_walk           (row_walk),
    .row_index          (row_index),
    .row_beat           (row_beat),
    .row_data           (row_data),
    .row_poison         (row_poison),
    .row_discard        (row_discard),
    .row_line           (row_line),
    .entry_read_active  (entry_read_active),
    .entry_read_index   (entry_read_index),
    .entry_read_beat    (entry_read_beat),
    .entry_read_data    (entry_read_data),
    .snoop_data_busy    (snoop_data_busy),
    .snoop_data_want    (snoop_data_want),
    .write_data_busy    (write_data_busy),
    .entry_hold         (pipe_entry_hold | snoop_entry_hold),
    .snoop_cr_valid     (crvalid),
    .snoop_cr_line      (snoop_cr_line),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_line     (fill_beat_line),
    .fill_beat_index    (fill_beat_index),
    .fill_beat_data     (fill_beat_data),
    .write_beat_valid   (write_beat_valid),
    .write_beat_line    (write_beat_line),
    .write_beat_index   (write_beat_index)
  );

  l1c_snoop #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_snoop (
    .clk               (clk),
    .rst               (control_rst),
    .scan_en           (scan_en),
    .hold_snoop        (hold_snoop),
    .snoops_idle       (snoops_idle),
    .acvalid           (acvalid),
    .acready           (acready),
    .acaddr            (acaddr),
    .acsnoop           (acsnoop),
    .crvalid           (crvalid),
    .crready           (crready),
    .crresp            (crresp),
    .cdvalid           (cdvalid),
    .cdready           (cdready),
    .cddata            (cddata),
    .cdlast            (cdlast),
    .lookup_valid      (snoop_lookup_valid),
    .lookup_line       (snoop_lookup_line),
    .lookup_type       (snoop_lookup_type),
    .lookup_grant      (snoop_lookup_grant),
    .result_valid      (snoop_result_valid),
    .result_code       (snoop_result_code),
    .result_state      (snoop_result_state),
    .result_entry      (snoop_result_entry),
    .read_valid        (snoop_read_valid),
    .read_beat         (snoop_read_beat),
    .read_grant        (snoop_read_grant),
    .snoop_row_valid   (snoop_row_valid),
    .snoop_row_data    (snoop_row_data),
    .snoop_row_poison  (snoop_row_poison),
    .scrub_busy        (scrub_busy),
    .entry_busy        (entry_busy),
    .entry_fill        (entry_fill),
    .entry_rows_ready  (entry_rows_ready),
    .entry_poisoned    (entry_poisoned),
    .entry_read_active (entry_read_active),
    .entry_read_index  (entry_read_index),
    .entry_read_beat   (entry_read_beat),
    .entry_read_data   (entry_read_data),
    .write_data_busy   (write_data_busy),
    .entry_hold        (snoop_entry_hold),
    .snoop_data_busy   (snoop_data_busy),
    .snoop_data_want   (snoop_data_want),
    .cr_line           (snoop_cr_line),
    .snoop_beat_valid  (snoop_beat_valid),
    .snoop_beat_line   (snoop_beat_line),
    .snoop_beat_index  (snoop_beat_index)
  );

  // ========================================================================
  // EVICT TAP, W AND CD BURSTS NEVER OVERLAP
  // ========================================================================
  assign evict_beat_valid = write_beat_valid || snoop_beat_valid;
  assign evict_beat_line = write_beat_valid ? write_beat_line : snoop_beat_line;
  assign evict_beat_index = write_beat_valid ? write_beat_index : snoop_beat_index;
  assign evict_beat_data = write_beat_valid ? wdata : cddata;

endmodule
