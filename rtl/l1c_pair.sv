// Split-lock pair of L1 data caches with lockstep comparator, mode sequencer and register ring node.
module l1c_pair #(
  parameter int          LINE_BUFFERS = 2,
  parameter logic [5:0]  RING_NODE = 6'd1
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out,

  // CORE A
  input  logic         core_a_req_valid,
  output logic         core_a_req_ready,
  input  logic [2:0]   core_a_req_id,
  input  logic [31:0]  core_a_req_addr,
  input  logic         core_a_req_write,
  input  logic [63:0]  core_a_req_wdata,
  input  logic [7:0]   core_a_req_strb,
  output logic         core_a_rsp_valid,
  output logic [2:0]   core_a_rsp_id,
  output logic [63:0]  core_a_rsp_rdata,
  output logic         core_a_rsp_error,

  // CORE B
  input  logic         core_b_req_valid,
  output logic         core_b_req_ready,
  input  logic [2:0]   core_b_req_id,
  input  logic [31:0]  core_b_req_addr,
  input  logic         core_b_req_write,
  input  logic [63:0]  core_b_req_wdata,
  input  logic [7:0]   core_b_req_strb,
  output logic         core_b_rsp_valid,
  output logic [2:0]   core_b_rsp_id,
  output logic [63:0]  core_b_rsp_rdata,
  output logic         core_b_rsp_error,

  // AXI A
  output logic         axi_a_awvalid,
  input  logic         axi_a_awready,
  output logic [3:0]   axi_a_awid,
  output logic [31:0]  axi_a_awaddr,
  output logic [7:0]   axi_a_awlen,
  output logic [2:0]   axi_a_awsize,
  output logic [1:0]   axi_a_awburst,
  output logic         axi_a_awlock,
  output logic [3:0]   axi_a_awcache,
  output logic [2:0]   axi_a_awprot,
  output logic [2:0]   axi_a_awsnoop,
  output logic [1:0]   axi_a_awdomain,
  output logic [1:0]   axi_a_awbar,
  output logic         axi_a_wvalid,
  input  logic         axi_a_wready,
  output logic [127:0] axi_a_wdata,
  output logic [15:0]  axi_a_wstrb,
  output logic         axi_a_wlast,
  input  logic         axi_a_bvalid,
  output logic         axi_a_bready,
  input  logic [3:0]   axi_a_bid,
  input  logic [1:0]   axi_a_bresp,
  output logic         axi_a_arvalid,
  input  logic         axi_a_arready,
  output logic [3:0]   axi_a_arid,
  output logic [31:0]  axi_a_araddr,
  output logic [7:0]   axi_a_arlen,
  output logic [2:0]   axi_a_arsize,
  output logic [1:0]   axi_a_arburst,
  output logic         axi_a_arlock,
  output logic [3:0]   axi_a_arcache,
  output logic [2:0]   axi_a_arprot,
  output logic [3:0]   axi_a_arsnoop,
  output logic [1:0]   axi_a_ardomain,
  output logic [1:0]   axi_a_arbar,
  input  logic         axi_a_rvalid,
  output logic         axi_a_rready,
  input  logic [3:0]   axi_a_rid,
  input  logic [127:0] axi_a_rdata,
  input  logic [3:0]   axi_a_rresp,
  input  logic         axi_a_rlast,
  output logic         axi_a_rack,
  output logic         axi_a_wack,

  // ACE A
  input  logic         ace_a_acvalid,
  output logic         ace_a_acready,
  input  logic [31:0]  ace_a_acaddr,
  input  logic [3:0]   ace_a_acsnoop,
  input  logic [2:0]   ace_a_acprot,
  output logic         ace_a_crvalid,
  input  logic         ace_a_crready,
  output logic [4:0]   ace_a_crresp,
  output logic         ace_a_cdvalid,
  input  logic         ace_a_cdready,
  output logic [127:0] ace_a_cddata,
  output logic         ace_a_cdlast,

  // AXI B
  output logic         axi_b_awvalid,
  input  logic         axi_b_awready,
  output logic [3:0]   axi_b_awid,
  output logic [31:0]  axi_b_awaddr,
  output logic [7:0]   axi_b_awlen,
  output logic [2:0]   axi_b_awsize,
  output logic [1:0]   axi_b_awburst,
  output logic         axi_b_awlock,
  output logic [3:0]   axi_b_awcache,
  output logic [2:0]   axi_b_awprot,
  output logic [2:0]   axi_b_awsnoop,
  output logic [1:0]   axi_b_awdomain,
  output logic [1:0]   axi_b_awbar,
  output logic         axi_b_wvalid,
  input  logic         axi_b_wready,
  output logic [127:0] axi_b_wdata,
  output logic [15:0]  axi_b_wstrb,
  output logic         axi_b_wlast,
  input  logic         axi_b_bvalid,
  output logic         axi_b_bready,
  input  logic [3:0]   axi_b_bid,
  input  logic [1:0]   axi_b_bresp,
  output logic         axi_b_arvalid,
  input  logic         axi_b_arready,
  output logic [3:0]   axi_b_arid,
  output logic [31:0]  axi_b_araddr,
  output logic [7:0]   axi_b_arlen,
  output logic [2:0]   axi_b_arsize,
  output logic [1:0]   axi_b_arburst,
  output logic         axi_b_arlock,
  output logic [3:0]   axi_b_arcache,
  output logic [2:0]   axi_b_arprot,
  output logic [3:0]   axi_b_arsnoop,
  output logic [1:0]   axi_b_ardomain,
  output logic [1:0]   axi_b_arbar,
  input  logic         axi_b_rvalid,
  output logic         axi_b_rready,
  input  logic [3:0]   axi_b_rid,
  input  logic [127:0] axi_b_rdata,
  input  logic [3:0]   axi_b_rresp,
  input  logic         axi_b_rlast,
  output logic         axi_b_rack,
  output logic         axi_b_wack,

  // ACE B
  input  logic         ace_b_acvalid,
  output logic         ace_b_acready,
  input  logic [31:0]  ace_b_acaddr,
  input  logic [3:0]   ace_b_acsnoop,
  input  logic [2:0]   ace_b_acprot,
  output logic         ace_b_crvalid,
  input  logic         ace_b_crready,
  output logic [4:0]   ace_b_crresp,
  output logic         ace_b_cdvalid,
  input  logic         ace_b_cdready,
  output logic [127:0] ace_b_cddata,
  output logic         ace_b_cdlast,

  // SAFETY
  output logic         mismatch,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // RESETS
  // The asynchronous outputs of the reset synchronizers force every valid and ready output low at once.
  // No port then takes a transfer while the logic behind it still waits for a clock edge to clear.
  logic core_rst_n;
  logic core_rst;
  logic ring_rst_n_sync;
  logic ring_rst;

  l1c_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n),
    .rst_out   (core_rst)
  );

  l1c_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_n_sync),
    .rst_out   (ring_rst)
  );

  // SCAN
  // The chains are stitched after placement and replace these ties.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  // MODE CONTROL
  logic        lockstep;
  logic        copy_enable;
  logic        hold_core;
  logic        hold_snoop;
  logic        walk_start;
  logic        walk_revisit;
  logic        flush_b;
  logic        clear_valid;
  logic        mode_busy;
  logic [15:0] mode_cycles;
  logic        mode_request;
  logic        mode_target;

  // CACHE A WIRES
  logic         cache_a_req_ready;
  logic         cache_a_rsp_valid;
  logic         cache_a_awvalid;
  logic         cache_a_wvalid;
  logic         cache_a_bready;
  logic         cache_a_arvalid;
  logic         cache_a_rready;
  logic         cache_a_rack;
  logic         cache_a_wack;
  logic         cache_a_acready;
  logic         cache_a_crvalid;
  logic         cache_a_cdvalid;
  logic         reads_idle_a;
  logic         snoops_idle_a;
  logic         core_idle_a;
  logic         walk_done_a;
  logic         fill_valid_a;
  logic [25:0]  fill_line_a;
  logic [1:0]   fill_index_a;
  logic [127:0] fill_data_a;
  logic         evict_valid_a;
  logic [25:0]  evict_line_a;
  logic [1:0]   evict_index_a;
  logic [127:0] evict_data_a;
  logic         inject_arm_a;
  logic         inject_done_a;
  logic [3:0]   ecc_events_a;
  logic         lockstep_error_a;
  logic         poison_valid_a;
  logic [25:0]  poison_line_a;
  logic         write_error_a;
  logic         write_error_walk_a;
  logic [25:0]  write_error_line_a;

  // CACHE B WIRES
  logic         b_req_valid;
  logic [2:0]   b_req_id;
  logic [31:0]  b_req_addr;
  logic         b_req_write;
  logic [63:0]  b_req_wdata;
  logic [7:0]   b_req_strb;
  logic         b_awready;
  logic         b_wready;
  logic         b_bvalid;
  logic [3:0]   b_bid;
  logic [1:0]   b_bresp;
  logic         b_arready;
  logic         b_rvalid;
  logic [3:0]   b_rid;
  logic [127:0] b_rdata;
  logic [3:0]   b_rresp;
  logic         b_rlast;
  logic         b_acvalid;
  logic [31:0]  b_acaddr;
  logic [3:0]   b_acsnoop;
  logic [2:0]   b_acprot;
  logic         b_crready;
  logic         b_cdready;
  logic         b_hold_core;
  logic         b_hold_snoop;
  logic         b_walk_start;
  logic         b_walk_revisit;
  logic         cache_b_req_ready;
  logic         cache_b_rsp_valid;
  logic         cache_b_awvalid;
  logic         cache_b_wvalid;
  logic         cache_b_bready;
  logic         cache_b_arvalid;
  logic         cache_b_rready;
  logic         cache_b_rack;
  logic         cache_b_wack;
  logic         cache_b_acready;
  logic         cache_b_crvalid;
  logic [4:0]   cache_b_crresp;
  logic         cache_b_cdvalid;
  logic         reads_idle_b;
  logic         snoops_idle_b;
  logic         core_idle_b;
  logic         walk_done_b;
  logic         fill_valid_b;
  logic [25:0]  fill_line_b;
  logic [1:0]   fill_index_b;
  logic [127:0] fill_data_b;
  logic         evict_valid_b;
  logic [25:0]  evict_line_b;
  logic [1:0]   evict_index_b;
  logic [127:0] evict_data_b;
  logic         inject_arm_b;
  logic         inject_done_b;
  logic [3:0]   ecc_events_b;
  logic         lockstep_error_b;
  logic         poison_valid_b;
  logic [25:0]  poison_line_b;
  logic         write_error_b;
  logic         write_error_own_b;
  logic         write_error_pulse;
  logic         write_error_walk_b;
  logic [25:0]  write_error_line_b;

  // SHARED INJECTION AND COMPARATOR WIRES
  logic         inject_tag;
  logic [6:0]   inject_bit;
  logic         inject_fill_arm;
  logic [6:0]   inject_fill_bit;
  logic         inject_fill_done;
  logic         answer_acready;
  logic         answer_crvalid;
  logic         answer_idle;
  logic         compare_mismatch;
  logic [25:0]  mismatch_line;

  // CACHE A
  l1c_cache #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_cache_a (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .req_valid            (core_a_req_valid),
    .req_ready            (cache_a_req_ready),
    .req_id               (core_a_req_id),
    .req_addr             (core_a_req_addr),
    .req_write            (core_a_req_write),
    .req_wdata            (core_a_req_wdata),
    .req_strb             (core_a_req_strb),
    .rsp_valid            (cache_a_rsp_valid),
    .rsp_id               (core_a_rsp_id),
    .rsp_rdata            (core_a_rsp_rdata),
    .rsp_error            (core_a_rsp_error),
    .awvalid              (cache_a_awvalid),
    .awready              (axi_a_awready),
    .awid                 (axi_a_awid),
    .awaddr               (axi_a_awaddr),
    .awlen                (axi_a_awlen),
    .awsize               (axi_a_awsize),
    .awburst              (axi_a_awburst),
    .awlock               (axi_a_awlock),
    .awcache              (axi_a_awcache),
    .awprot               (axi_a_awprot),
    .awsnoop              (axi_a_awsnoop),
    .awdomain             (axi_a_awdomain),
    .awbar                (axi_a_awbar),
    .wvalid               (cache_a_wvalid),
    .wready               (axi_a_wready),
    .wdata                (axi_a_wdata),
    .wstrb                (axi_a_wstrb),
    .wlast                (axi_a_wlast),
    .bvalid               (axi_a_bvalid),
    .bready               (cache_a_bready),
    .bid                  (axi_a_bid),
    .bresp                (axi_a_bresp),
    .arvalid              (cache_a_arvalid),
    .arready              (axi_a_arready),
    .arid                 (axi_a_arid),
    .araddr               (axi_a_araddr),
    .arlen                (axi_a_arlen),
    .arsize               (axi_a_arsize),
    .arburst              (axi_a_arburst),
    .arlock               (axi_a_arlock),
    .arcache              (axi_a_arcache),
    .arprot               (axi_a_arprot),
    .arsnoop              (axi_a_arsnoop),
    .ardomain             (axi_a_ardomain),
    .arbar                (axi_a_arbar),
    .rvalid               (axi_a_rvalid),
    .rready               (cache_a_rready),
    .rid                  (axi_a_rid),
    .rdata                (axi_a_rdata),
    .rresp                (axi_a_rresp),
    .rlast                (axi_a_rlast),
    .rack                 (cache_a_rack),
    .wack                 (cache_a_wack),
    .acvalid              (ace_a_acvalid),
    .acready              (cache_a_acready),
    .acaddr               (ace_a_acaddr),
    .acsnoop              (ace_a_acsnoop),
    .acprot               (ace_a_acprot),
    .crvalid              (cache_a_crvalid),
    .crready              (ace_a_crready),
    .crresp               (ace_a_crresp),
    .cdvalid              (cache_a_cdvalid),
    .cdready              (ace_a_cdready),
    .cddata               (ace_a_cddata),
    .cdlast               (ace_a_cdlast),
    .lockstep             (lockstep),
    .hold_core            (hold_core),
    .hold_snoop           (hold_snoop),
    .reads_idle           (reads_idle_a),
    .snoops_idle          (snoops_idle_a),
    .core_idle            (core_idle_a),
    .walk_start           (walk_start),
    .walk_revisit         (walk_revisit),
    .walk_done            (walk_done_a),
    .clear_valid          (clear_valid),
    .flush                (1'b0),
    .fill_beat_valid      (fill_valid_a),
    .fill_beat_line       (fill_line_a),
    .fill_beat_index      (fill_index_a),
    .fill_beat_data       (fill_data_a),
    .evict_beat_valid     (evict_valid_a),
    .evict_beat_line      (evict_line_a),
    .evict_beat_index     (evict_index_a),
    .evict_beat_data      (evict_data_a),
    .inject_arm           (inject_arm_a),
    .inject_tag           (inject_tag),
    .inject_bit           (inject_bit),
    .inject_done          (inject_done_a),
    .ecc_data_corrected   (ecc_events_a[0]),
    .ecc_data_uncorrected (ecc_events_a[1]),
    .ecc_tag_corrected    (ecc_events_a[2]),
    .ecc_tag_uncorrected  (ecc_events_a[3]),
    .lockstep_error       (lockstep_error_a),
    .poison_valid         (poison_valid_a),
    .poison_line          (poison_line_a),
    .write_error          (write_error_a),
    .write_error_walk     (write_error_walk_a),
    .write_error_line     (write_error_line_a)
  );

  // CACHE B
  l1c_cache #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_cache_b (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .req_valid            (b_req_valid),
    .req_ready            (cache_b_req_ready),
    .req_id               (b_req_id),
    .req_addr             (b_req_addr),
    .req_write            (b_req_write),
    .req_wdata            (b_req_wdata),
    .req_strb             (b_req_strb),
    .rsp_valid            (cache_b_rsp_valid),
    .rsp_id               (core_b_rsp_id),
    .rsp_rdata            (core_b_rsp_rdata),
    .rsp_error            (core_b_rsp_error),
    .awvalid              (cache_b_awvalid),
    .awready              (b_awready),
    .awid                 (axi_b_awid),
    .awaddr               (axi_b_awaddr),
    .awlen                (axi_b_awlen),
    .awsize               (axi_b_awsize),
    .awburst              (axi_b_awburst),
    .awlock               (axi_b_awlock),
    .awcache              (axi_b_awcache),
    .awprot               (axi_b_awprot),
    .awsnoop              (axi_b_awsnoop),
    .awdomain             (axi_b_awdomain),
    .awbar                (axi_b_awbar),
    .wvalid               (cache_b_wvalid),
    .wready               (b_wready),
    .wdata                (axi_b_wdata),
    .wstrb                (axi_b_wstrb),
    .wlast                (axi_b_wlast),
    .bvalid               (b_bvalid),
    .bready               (cache_b_bready),
    .bid                  (b_bid),
    .bresp                (axi_b_bresp),            // cache B records failures of its own port only
    .arvalid              (cache_b_arvalid),
    .arready              (b_arready),
    .arid                 (axi_b_arid),
    .araddr               (axi_b_araddr),
    .arlen                (axi_b_arlen),
    .arsize               (axi_b_arsize),
    .arburst              (axi_b_arburst),
    .arlock               (axi_b_arlock),
    .arcache              (axi_b_arcache),
    .arprot               (axi_b_arprot),
    .arsnoop              (axi_b_arsnoop),
    .ardomain             (axi_b_ardomain),
    .arbar                (axi_b_arbar),
    .rvalid               (b_rvalid),
    .rready               (cache_b_rready),
    .rid                  (b_rid),
    .rdata                (b_rdata),
    .rresp                (b_rresp),
    .rlast                (b_rlast),
    .rack                 (cache_b_rack),
    .wack                 (cache_b_wack),
    .acvalid              (b_acvalid),
    .acready              (cache_b_acready),
    .acaddr               (b_acaddr),
    .acsnoop              (b_acsnoop),
    .acprot               (b_acprot),
    .crvalid              (cache_b_crvalid),
    .crready              (b_crready),
    .crresp               (cache_b_crresp),
    .cdvalid              (cache_b_cdvalid),
    .cdready              (b_cdready),
    .cddata               (ace_b_cddata),
    .cdlast               (ace_b_cdlast),
    .lockstep             (lockstep),
    .hold_core            (b_hold_core),
    .hold_snoop           (b_hold_snoop),
    .reads_idle           (reads_idle_b),
    .snoops_idle          (snoops_idle_b),
    .core_idle            (core_idle_b),
    .walk_start           (b_walk_start),
    .walk_revisit         (b_walk_revisit),
    .walk_done            (walk_done_b),
    .clear_valid          (clear_valid),
    .flush                (flush_b),
    .fill_beat_valid      (fill_valid_b),
    .fill_beat_line       (fill_line_b),
    .fill_beat_index      (fill_index_b),
    .fill_beat_data       (fill_data_b),
    .evict_beat_valid     (evict_valid_b),
    .evict_beat_line      (evict_line_b),
    .evict_beat_index     (evict_index_b),
    .evict_beat_data      (evict_data_b),
    .inject_arm           (inject_arm_b),
    .inject_tag           (inject_tag),
    .inject_bit           (inject_bit),
    .inject_done          (inject_done_b),
    .ecc_data_corrected   (ecc_events_b[0]),
    .ecc_data_uncorrected (ecc_events_b[1]),
    .ecc_tag_corrected    (ecc_events_b[2]),
    .ecc_tag_uncorrected  (ecc_events_b[3]),
    .lockstep_error       (lockstep_error_b),
    .poison_valid         (poison_valid_b),
    .poison_line          (poison_line_b),
    .write_error          (write_error_b),
    .write_error_walk     (write_error_walk_b),
    .write_error_line     (write_error_line_b)
  );

  // LOCKSTEP COPY AND COMPARATOR
  l1c_lockstep u_lockstep (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .lockstep           (lockstep),
    .copy_enable        (copy_enable),
    .hold_core          (hold_core),
    .hold_snoop         (hold_snoop),
    .walk_start         (walk_start),
    .walk_revisit       (walk_revisit),
    .port_a_req_valid   (core_a_req_valid),
    .port_a_req_fields  ({core_a_req_id, core_a_req_addr, core_a_req_write, core_a_req_wdata, core_a_req_strb}),
    .port_a_rvalid      (axi_a_rvalid),
    .port_a_rdata       (axi_a_rdata),
    .port_a_r_fields    ({axi_a_rid, axi_a_rresp, axi_a_rlast}),
    .port_a_bvalid      (axi_a_bvalid),
    .port_a_b_fields    ({axi_a_bid, axi_a_bresp}),
    .port_a_acvalid     (ace_a_acvalid),
    .port_a_ac_fields   ({ace_a_acaddr, ace_a_acsnoop, ace_a_acprot}),
    .port_a_readies     ({axi_a_awready, axi_a_wready, axi_a_arready, ace_a_crready, ace_a_cdready}),
    .port_b_req_valid   (core_b_req_valid),
    .port_b_req_fields  ({core_b_req_id, core_b_req_addr, core_b_req_write, core_b_req_wdata, core_b_req_strb}),
    .port_b_rvalid      (axi_b_rvalid),
    .port_b_rdata       (axi_b_rdata),
    .port_b_r_fields    ({axi_b_rid, axi_b_rresp, axi_b_rlast}),
    .port_b_bvalid      (axi_b_bvalid),
    .port_b_b_fields    ({axi_b_bid, axi_b_bresp}),
    .port_b_acvalid     (ace_b_acvalid),
    .port_b_ac_fields   ({ace_b_acaddr, ace_b_acsnoop, ace_b_acprot}),
    .port_b_readies     ({axi_b_awready, axi_b_wready, axi_b_arready, ace_b_crready, ace_b_cdready}),
    .cache_b_req_valid  (b_req_valid),
    .cache_b_req_fields ({b_req_id, b_req_addr, b_req_write, b_req_wdata, b_req_strb}),
    .cache_b_rvalid     (b_rvalid),
    .cache_b_rdata      (b_rdata),
    .cache_b_r_fields   ({b_rid, b_rresp, b_rlast}),
    .cache_b_bvalid     (b_bvalid),
    .cache_b_b_fields   ({b_bid, b_bresp}),
    .cache_b_acvalid    (b_acvalid),
    .cache_b_ac_fields  ({b_acaddr, b_acsnoop, b_acprot}),
    .cache_b_readies    ({b_awready, b_wready, b_arready, b_crready, b_cdready}),
    .cache_b_hold_core  (b_hold_core),
    .cache_b_hold_snoop (b_hold_snoop),
    .cache_b_walk_start (b_walk_start),
    .cache_b_revisit    (b_walk_revisit),
    .answer_acready     (answer_acready),
    .answer_crvalid     (answer_crvalid),
    .answer_idle        (answer_idle),
    .inject_fill_arm    (inject_fill_arm),
    .inject_fill_bit    (inject_fill_bit),
    .inject_fill_done   (inject_fill_done),
    .a_fill_valid       (fill_valid_a),
    .a_fill_line        (fill_line_a),
    .a_fill_index       (fill_index_a),
    .a_fill_data        (fill_data_a),
    .a_evict_valid      (evict_valid_a),
    .a_evict_line       (evict_line_a),
    .a_evict_index      (evict_index_a),
    .a_evict_data       (evict_data_a),
    .a_channels         ({cache_a_arvalid, cache_a_awvalid, cache_a_wvalid, cache_a_crvalid, cache_a_cdvalid, cache_a_rack, cache_a_wack}),
    .a_lockstep_error   (lockstep_error_a),
    .b_fill_valid       (fill_valid_b),
    .b_fill_line        (fill_line_b),
    .b_fill_index       (fill_index_b),
    .b_fill_data        (fill_data_b),
    .b_evict_valid      (evict_valid_b),
    .b_evict_line       (evict_line_b),
    .b_evict_index      (evict_index_b),
    .b_evict_data       (evict_data_b),
    .b_channels         ({cache_b_arvalid, cache_b_awvalid, cache_b_wvalid, cache_b_crvalid, cache_b_cdvalid, cache_b_rack, cache_b_wack}),
    .b_lockstep_error   (lockstep_error_b),
    .a_write_error      (write_error_a),
    .b_write_error      (write_error_b),
    .b_write_error_own  (write_error_own_b),
    .write_error_pulse  (write_error_pulse),
    .mismatch           (compare_mismatch),
    .mismatch_line      (mismatch_line)
  );

  // MODE SEQUENCER
  l1c_mode_seq u_mode (
    .clk           (clk),
    .rst           (core_rst),
    .mode_request  (mode_request),
    .mode_target   (mode_target),
    .reads_idle_a  (reads_idle_a),
    .reads_idle_b  (reads_idle_b),
    .snoops_idle_a (snoops_idle_a),
    .snoops_idle_b (snoops_idle_b),
    .core_idle_a   (core_idle_a),
    .core_idle_b   (core_idle_b),
    .answer_idle   (answer_idle),
    .walk_done_a   (walk_done_a),
    .walk_done_b   (walk_done_b),
    .hold_core     (hold_core),
    .hold_snoop    (hold_snoop),
    .walk_start    (walk_start),
    .walk_revisit  (walk_revisit),
    .flush_b       (flush_b),
    .clear_valid   (clear_valid),
    .lockstep      (lockstep),
    .copy_enable   (copy_enable),
    .busy          (mode_busy),
    .mode_cycles   (mode_cycles)
  );

  // REGISTER RING
  logic ring_out_valid_node;

  l1c_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .clk              (clk),
    .rst              (core_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid_node),
    .ring_out_data    (ring_out_data),
    .lockstep         (lockstep),
    .mode_busy        (mode_busy),
    .mode_cycles      (mode_cycles),
    .mismatch         (compare_mismatch),
    .mismatch_line    (mismatch_line),
    .ecc_events_a     (ecc_events_a),
    .ecc_events_b     (ecc_events_b),
    .poison_valid_a   (poison_valid_a),
    .poison_line_a    (poison_line_a),
    .poison_valid_b   (poison_valid_b),
    .poison_line_b    (poison_line_b),
    .write_error_a      (write_error_a),
    .write_error_walk_a (write_error_walk_a),
    .write_error_line_a (write_error_line_a),
    .write_error_b      (write_error_own_b),
    .write_error_walk_b (write_error_walk_b),
    .write_error_line_b (write_error_line_b),
    .mode_request     (mode_request),
    .mode_target      (mode_target),
    .inject_fill_arm  (inject_fill_arm),
    .inject_fill_bit  (inject_fill_bit),
    .inject_fill_done (inject_fill_done),
    .inject_arm_a     (inject_arm_a),
    .inject_arm_b     (inject_arm_b),
    .inject_tag       (inject_tag),
    .inject_bit       (inject_bit),
    .inject_done_a    (inject_done_a),
    .inject_done_b    (inject_done_b)
  );

  // PORT A HANDSHAKE OUTPUTS
  assign core_a_req_ready = cache_a_req_ready & core_rst_n;
  assign core_a_rsp_valid = cache_a_rsp_valid & core_rst_n;
  assign axi_a_awvalid = cache_a_awvalid & core_rst_n;
  assign axi_a_wvalid = cache_a_wvalid & core_rst_n;
  assign axi_a_bready = cache_a_bready & core_rst_n;
  assign axi_a_arvalid = cache_a_arvalid & core_rst_n;
  assign axi_a_rready = cache_a_rready & core_rst_n;
  assign axi_a_rack = cache_a_rack & core_rst_n;
  assign axi_a_wack = cache_a_wack & core_rst_n;
  assign ace_a_acready = cache_a_acready & core_rst_n;
  assign ace_a_crvalid = cache_a_crvalid & core_rst_n;
  assign ace_a_cdvalid = cache_a_cdvalid & core_rst_n;

  // PORT B HANDSHAKE OUTPUTS
  // Cache B runs on copies of A's inputs in lockstep. Its fabric requests stay inside the block, and
  // port B only answers snoops with CRRESP 0.
  assign core_b_req_ready = cache_b_req_ready & core_rst_n;
  assign core_b_rsp_valid = cache_b_rsp_valid & core_rst_n;
  assign axi_b_awvalid = cache_b_awvalid & ~lockstep & core_rst_n;
  assign axi_b_wvalid = cache_b_wvalid & ~lockstep & core_rst_n;
  assign axi_b_bready = cache_b_bready & ~lockstep & core_rst_n;
  assign axi_b_arvalid = cache_b_arvalid & ~lockstep & core_rst_n;
  assign axi_b_rready = cache_b_rready & ~lockstep & core_rst_n;
  assign axi_b_rack = cache_b_rack & ~lockstep & core_rst_n;
  assign axi_b_wack = cache_b_wack & ~lockstep & core_rst_n;
  assign ace_b_acready = (lockstep ? answer_acready : cache_b_acready) & core_rst_n;
  assign ace_b_crvalid = (lockstep ? answer_crvalid : cache_b_crvalid) & core_rst_n;
  assign ace_b_crresp = lockstep ? 5'd0 : cache_b_crresp;
  assign ace_b_cdvalid = cache_b_cdvalid & ~lockstep & core_rst_n;

  // SAFETY AND RING OUTPUTS
  assign mismatch = (compare_mismatch | write_error_pulse) & core_rst_n;
  assign ring_out_valid = ring_out_valid_node & ring_rst_n_sync;

endmodule
