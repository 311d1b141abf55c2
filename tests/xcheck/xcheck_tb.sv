// Four-state check: no control output of l1c_pair is unknown once reset has been applied.
`timescale 1ps/1ps
module xcheck_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int RING_PERIOD = 5000;
  localparam int TIMEOUT_CYCLES = 3000;

  // PORTS
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_ring_in;
  logic scan_ring_out;
  logic core_a_req_valid;
  logic core_a_req_ready;
  logic [2:0] core_a_req_id;
  logic [31:0] core_a_req_addr;
  logic core_a_req_write;
  logic [63:0] core_a_req_wdata;
  logic [7:0] core_a_req_strb;
  logic core_a_rsp_valid;
  logic [2:0] core_a_rsp_id;
  logic [63:0] core_a_rsp_rdata;
  logic core_a_rsp_error;
  logic core_b_req_valid;
  logic core_b_req_ready;
  logic [2:0] core_b_req_id;
  logic [31:0] core_b_req_addr;
  logic core_b_req_write;
  logic [63:0] core_b_req_wdata;
  logic [7:0] core_b_req_strb;
  logic core_b_rsp_valid;
  logic [2:0] core_b_rsp_id;
  logic [63:0] core_b_rsp_rdata;
  logic core_b_rsp_error;
  logic axi_a_awvalid;
  logic axi_a_awready;
  logic [3:0] axi_a_awid;
  logic [31:0] axi_a_awaddr;
  logic [7:0] axi_a_awlen;
  logic [2:0] axi_a_awsize;
  logic [1:0] axi_a_awburst;
  logic axi_a_awlock;
  logic [3:0] axi_a_awcache;
  logic [2:0] axi_a_awprot;
  logic [2:0] axi_a_awsnoop;
  logic [1:0] axi_a_awdomain;
  logic [1:0] axi_a_awbar;
  logic axi_a_wvalid;
  logic axi_a_wready;
  logic [127:0] axi_a_wdata;
  logic [15:0] axi_a_wstrb;
  logic axi_a_wlast;
  logic axi_a_bvalid;
  logic axi_a_bready;
  logic [3:0] axi_a_bid;
  logic [1:0] axi_a_bresp;
  logic axi_a_arvalid;
  logic axi_a_arready;
  logic [3:0] axi_a_arid;
  logic [31:0] axi_a_araddr;
  logic [7:0] axi_a_arlen;
  logic [2:0] axi_a_arsize;
  logic [1:0] axi_a_arburst;
  logic axi_a_arlock;
  logic [3:0] axi_a_arcache;
  logic [2:0] axi_a_arprot;
  logic [3:0] axi_a_arsnoop;
  logic [1:0] axi_a_ardomain;
  logic [1:0] axi_a_arbar;
  logic axi_a_rvalid;
  logic axi_a_rready;
  logic [3:0] axi_a_rid;
  logic [127:0] axi_a_rdata;
  logic [3:0] axi_a_rresp;
  logic axi_a_rlast;
  logic axi_a_rack;
  logic axi_a_wack;
  logic ace_a_acvalid;
  logic ace_a_acready;
  logic [31:0] ace_a_acaddr;
  logic [3:0] ace_a_acsnoop;
  logic [2:0] ace_a_acprot;
  logic ace_a_crvalid;
  logic ace_a_crready;
  logic [4:0] ace_a_crresp;
  logic ace_a_cdvalid;
  logic ace_a_cdready;
  logic [127:0] ace_a_cddata;
  logic ace_a_cdlast;
  logic axi_b_awvalid;
  logic axi_b_awready;
  logic [3:0] axi_b_awid;
  logic [31:0] axi_b_awaddr;
  logic [7:0] axi_b_awlen;
  logic [2:0] axi_b_awsize;
  logic [1:0] axi_b_awburst;
  logic axi_b_awlock;
  logic [3:0] axi_b_awcache;
  logic [2:0] axi_b_awprot;
  logic [2:0] axi_b_awsnoop;
  logic [1:0] axi_b_awdomain;
  logic [1:0] axi_b_awbar;
  logic axi_b_wvalid;
  logic axi_b_wready;
  logic [127:0] axi_b_wdata;
  logic [15:0] axi_b_wstrb;
  logic axi_b_wlast;
  logic axi_b_bvalid;
  logic axi_b_bready;
  logic [3:0] axi_b_bid;
  logic [1:0] axi_b_bresp;
  logic axi_b_arvalid;
  logic axi_b_arready;
  logic [3:0] axi_b_arid;
  logic [31:0] axi_b_araddr;
  logic [7:0] axi_b_arlen;
  logic [2:0] axi_b_arsize;
  logic [1:0] axi_b_arburst;
  logic axi_b_arlock;
  logic [3:0] axi_b_arcache;
  logic [2:0] axi_b_arprot;
  logic [3:0] axi_b_arsnoop;
  logic [1:0] axi_b_ardomain;
  logic [1:0] axi_b_arbar;
  logic axi_b_rvalid;
  logic axi_b_rready;
  logic [3:0] axi_b_rid;
  logic [127:0] axi_b_rdata;
  logic [3:0] axi_b_rresp;
  logic axi_b_rlast;
  logic axi_b_rack;
  logic axi_b_wack;
  logic ace_b_acvalid;
  logic ace_b_acready;
  logic [31:0] ace_b_acaddr;
  logic [3:0] ace_b_acsnoop;
  logic [2:0] ace_b_acprot;
  logic ace_b_crvalid;
  logic ace_b_crready;
  logic [4:0] ace_b_crresp;
  logic ace_b_cdvalid;
  logic ace_b_cdready;
  logic [127:0] ace_b_cddata;
  logic ace_b_cdlast;
  logic mismatch;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  l1c_pair dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // The core-first order starts the ring clock late, so that the core domain leaves its reset before the ring
  // clock's first edge has cleared anything in the ring domain.
  logic core_first;

  initial begin
    core_first = $test$plusargs("core_first");
    ring_clk = 1'b0;
    if (core_first) begin
      #(RING_PERIOD / 2);
    end else begin
      #1370;
    end
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // FABRIC
  logic snoop_a_start = 1'b0;
  logic [31:0] snoop_a_addr = '0;
  logic [3:0] snoop_a_code = '0;
  int snoops_a_answered;
  int snoops_b_answered;

  xcheck_fabric u_fabric_a (
    .clk (clk), .snoop_start (snoop_a_start), .snoop_addr (snoop_a_addr), .snoop_code (snoop_a_code),
    .snoops_answered (snoops_a_answered),
    .awvalid (axi_a_awvalid), .awready (axi_a_awready), .awid (axi_a_awid),
    .wvalid (axi_a_wvalid), .wready (axi_a_wready), .wlast (axi_a_wlast),
    .bvalid (axi_a_bvalid), .bready (axi_a_bready), .bid (axi_a_bid), .bresp (axi_a_bresp),
    .arvalid (axi_a_arvalid), .arready (axi_a_arready), .arid (axi_a_arid), .araddr (axi_a_araddr),
    .rvalid (axi_a_rvalid), .rready (axi_a_rready), .rid (axi_a_rid), .rdata (axi_a_rdata),
    .rresp (axi_a_rresp), .rlast (axi_a_rlast),
    .acvalid (ace_a_acvalid), .acready (ace_a_acready), .acaddr (ace_a_acaddr), .acsnoop (ace_a_acsnoop),
    .acprot (ace_a_acprot), .crvalid (ace_a_crvalid), .crready (ace_a_crready),
    .cdvalid (ace_a_cdvalid), .cdready (ace_a_cdready)
  );

  xcheck_fabric u_fabric_b (
    .clk (clk), .snoop_start (1'b0), .snoop_addr (32'd0), .snoop_code (4'd0),
    .snoops_answered (snoops_b_answered),
    .awvalid (axi_b_awvalid), .awready (axi_b_awready), .awid (axi_b_awid),
    .wvalid (axi_b_wvalid), .wready (axi_b_wready), .wlast (axi_b_wlast),
    .bvalid (axi_b_bvalid), .bready (axi_b_bready), .bid (axi_b_bid), .bresp (axi_b_bresp),
    .arvalid (axi_b_arvalid), .arready (axi_b_arready), .arid (axi_b_arid), .araddr (axi_b_araddr),
    .rvalid (axi_b_rvalid), .rready (axi_b_rready), .rid (axi_b_rid), .rdata (axi_b_rdata),
    .rresp (axi_b_rresp), .rlast (axi_b_rlast),
    .acvalid (ace_b_acvalid), .acready (ace_b_acready), .acaddr (ace_b_acaddr), .acsnoop (ace_b_acsnoop),
    .acprot (ace_b_acprot), .crvalid (ace_b_crvalid), .crready (ace_b_crready),
    .cdvalid (ace_b_cdvalid), .cdready (ace_b_cdready)
  );

  // CHECKS
  logic checking = 1'b0;
  int unknowns = 0;
  int cycles_checked = 0;

  task automatic expect_known(input string name, input logic [127:0] value);
    if (^value === 1'bx) begin
      unknowns++;
      if (unknowns <= 100000) begin
        $display("XCHECK X at %0t ps: %s = %0h", $time, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      expect_known("core_a_req_ready", core_a_req_ready);
      expect_known("core_a_rsp_valid", core_a_rsp_valid);
      expect_known("core_a_rsp_error", core_a_rsp_error);
      expect_known("core_b_req_ready", core_b_req_ready);
      expect_known("core_b_rsp_valid", core_b_rsp_valid);
      expect_known("core_b_rsp_error", core_b_rsp_error);
      expect_known("axi_a_awvalid", axi_a_awvalid);
      expect_known("axi_a_wvalid", axi_a_wvalid);
      expect_known("axi_a_bready", axi_a_bready);
      expect_known("axi_a_arvalid", axi_a_arvalid);
      expect_known("axi_a_rready", axi_a_rready);
      expect_known("axi_a_rack", axi_a_rack);
      expect_known("axi_a_wack", axi_a_wack);
      expect_known("ace_a_acready", ace_a_acready);
      expect_known("ace_a_crvalid", ace_a_crvalid);
      expect_known("ace_a_cdvalid", ace_a_cdvalid);
      expect_known("axi_b_awvalid", axi_b_awvalid);
      expect_known("axi_b_wvalid", axi_b_wvalid);
      expect_known("axi_b_bready", axi_b_bready);
      expect_known("axi_b_arvalid", axi_b_arvalid);
      expect_known("axi_b_rready", axi_b_rready);
      expect_known("axi_b_rack", axi_b_rack);
      expect_known("axi_b_wack", axi_b_wack);
      expect_known("ace_b_acready", ace_b_acready);
      expect_known("ace_b_crvalid", ace_b_crvalid);
      expect_known("ace_b_cdvalid", ace_b_cdvalid);
      expect_known("mismatch", mismatch);
      expect_known("scan_out", scan_out);
      expect_known("scan_ring_out", scan_ring_out);

      // The ring registers take an unknown command strobe as no command, which hides it from every output, so
      // the strobe itself is checked. A real part would perform a random command there.
      expect_known("u_ring.u_regs.access", dut.u_ring.u_regs.access);

      // fields qualified by their valid
      if (core_a_rsp_valid === 1'b1) begin
        expect_known("core_a_rsp_id", core_a_rsp_id);
        expect_known("core_a_rsp_rdata", core_a_rsp_rdata);
      end
      if (core_b_rsp_valid === 1'b1) begin
        expect_known("core_b_rsp_id", core_b_rsp_id);
        expect_known("core_b_rsp_rdata", core_b_rsp_rdata);
      end
      if (axi_a_arvalid === 1'b1) begin
        expect_known("axi_a_ar fields", {axi_a_arid, axi_a_araddr, axi_a_arlen, axi_a_arsize, axi_a_arburst,
                                          axi_a_arsnoop, axi_a_ardomain});
      end
      if (axi_b_arvalid === 1'b1) begin
        expect_known("axi_b_ar fields", {axi_b_arid, axi_b_araddr, axi_b_arlen, axi_b_arsize, axi_b_arburst,
                                          axi_b_arsnoop, axi_b_ardomain});
      end
      if (axi_a_awvalid === 1'b1) begin
        expect_known("axi_a_aw fields", {axi_a_awid, axi_a_awaddr, axi_a_awlen, axi_a_awsize, axi_a_awburst,
                                          axi_a_awsnoop, axi_a_awdomain});
      end
      if (axi_b_awvalid === 1'b1) begin
        expect_known("axi_b_aw fields", {axi_b_awid, axi_b_awaddr, axi_b_awlen, axi_b_awsize, axi_b_awburst,
                                          axi_b_awsnoop, axi_b_awdomain});
      end
      if (axi_a_wvalid === 1'b1) begin
        expect_known("axi_a_wlast", axi_a_wlast);
        expect_known("axi_a_wdata", axi_a_wdata);
      end
      if (axi_b_wvalid === 1'b1) begin
        expect_known("axi_b_wlast", axi_b_wlast);
        expect_known("axi_b_wdata", axi_b_wdata);
      end
      if (ace_a_crvalid === 1'b1) begin
        expect_known("ace_a_crresp", ace_a_crresp);
      end
      if (ace_b_crvalid === 1'b1) begin
        expect_known("ace_b_crresp", ace_b_crresp);
      end
      if (ace_a_cdvalid === 1'b1) begin
        expect_known("ace_a_cdlast", ace_a_cdlast);
        expect_known("ace_a_cddata", ace_a_cddata);
      end
      if (ace_b_cdvalid === 1'b1) begin
        expect_known("ace_b_cdlast", ace_b_cdlast);
        expect_known("ace_b_cddata", ace_b_cddata);
      end
    end
  end

  int ring_frames = 0;
  logic ring_out_valid_before = 1'b0;

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data);
      end
      if (ring_out_valid === 1'b1 && ring_out_valid_before !== 1'b1) begin
        ring_frames++;
      end
      ring_out_valid_before = ring_out_valid;
    end
  end

  // CORE REQUESTS
  int responses_a = 0;
  int responses_b = 0;

  always @(posedge clk) begin
    if (core_a_rsp_valid === 1'b1) responses_a++;
    if (core_b_rsp_valid === 1'b1) responses_b++;
  end

  task automatic core_request(input logic port_b, input logic [2:0] id, input logic [31:0] addr,
                              input logic write, input logic [63:0] wdata);
    int waited;
    @(negedge clk);
    if (port_b) begin
      core_b_req_valid = 1'b1;
      core_b_req_id = id;
      core_b_req_addr = addr;
      core_b_req_write = write;
      core_b_req_wdata = wdata;
      core_b_req_strb = 8'hff;
    end else begin
      core_a_req_valid = 1'b1;
      core_a_req_id = id;
      core_a_req_addr = addr;
      core_a_req_write = write;
      core_a_req_wdata = wdata;
      core_a_req_strb = 8'hff;
    end
    waited = 0;
    @(posedge clk);
    while ((port_b ? core_b_req_ready : core_a_req_ready) !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      waited++;
      @(posedge clk);
    end
    if (waited == TIMEOUT_CYCLES) begin
      $display("XCHECK note: request %0d on port %s was not accepted", id, port_b ? "b" : "a");
    end
    @(negedge clk);
    core_a_req_valid = 1'b0;
    core_b_req_valid = 1'b0;
  endtask

  task automatic wait_responses(input int count_a, input int count_b);
    int waited;
    waited = 0;
    while ((responses_a < count_a || responses_b < count_b) && waited < TIMEOUT_CYCLES) begin
      waited++;
      @(posedge clk);
    end
    if (waited == TIMEOUT_CYCLES) begin
      $display("XCHECK note: %0d of %0d responses on port a, %0d of %0d on port b", responses_a, count_a,
               responses_b, count_b);
    end
  endtask

  // RING FRAMES
  task automatic ring_frame(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] frame [0:5];
    frame[0] = {command, 6'd1};
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    core_a_req_valid = 1'b0;
    core_a_req_id = '0;
    core_a_req_addr = '0;
    core_a_req_write = 1'b0;
    core_a_req_wdata = '0;
    core_a_req_strb = '0;
    core_b_req_valid = 1'b0;
    core_b_req_id = '0;
    core_b_req_addr = '0;
    core_b_req_write = 1'b0;
    core_b_req_wdata = '0;
    core_b_req_strb = '0;

    // both resets, released in either order
    repeat (2) @(negedge clk);
    checking = 1'b1;
    if (core_first) begin
      #100;
      rst_n = 1'b1;
      repeat (2) @(posedge ring_clk);
      #100;
      ring_rst_n = 1'b1;
    end else begin
      repeat (16) @(negedge clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (5) @(negedge clk);
      rst_n = 1'b1;
    end

    // idle
    repeat (300) @(negedge clk);

    // split mode traffic
    core_request(1'b0, 3'd1, 32'h0000_1000, 1'b0, 64'd0);
    core_request(1'b1, 3'd2, 32'h0000_2040, 1'b1, 64'h1111_2222_3333_4444);
    core_request(1'b0, 3'd3, 32'h0000_1008, 1'b1, 64'h5555_6666_7777_8888);
    core_request(1'b0, 3'd4, 32'h0000_1008, 1'b0, 64'd0);
    core_request(1'b1, 3'd5, 32'h0000_2040, 1'b0, 64'd0);
    wait_responses(3, 2);

    @(negedge clk);
    snoop_a_addr = 32'h0000_1000;
    snoop_a_code = 4'b0001;
    snoop_a_start = 1'b1;
    @(negedge clk);
    snoop_a_start = 1'b0;
    repeat (40) @(negedge clk);

    ring_frame(2'b00, 8'h02, 32'd0);
    repeat (200) @(negedge clk);

    // lockstep
    ring_frame(2'b01, 8'h01, 32'd1);
    repeat (1500) @(negedge clk);
    core_request(1'b0, 3'd6, 32'h0000_3000, 1'b0, 64'd0);
    core_request(1'b0, 3'd7, 32'h0000_1000, 1'b0, 64'd0);
    wait_responses(5, 2);
    repeat (100) @(negedge clk);

    $display("XCHECK %0d core cycles checked, %0d and %0d responses, %0d snoop answers, %0d ring frames",
             cycles_checked, responses_a, responses_b, snoops_a_answered, ring_frames);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown values", unknowns);
    end
    $finish;
  end

endmodule
