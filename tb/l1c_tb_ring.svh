  // RING MASTER
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MISMATCH_COUNT = 8'h03;
  localparam logic [7:0] REG_MISMATCH_ADDR = 8'h04;
  localparam logic [7:0] REG_ECC_A = 8'h05;
  localparam logic [7:0] REG_ECC_B = 8'h06;
  localparam logic [7:0] REG_POISON_A = 8'h07;
  localparam logic [7:0] REG_POISON_B = 8'h08;
  localparam logic [7:0] REG_INJECT_FILL = 8'h09;
  localparam logic [7:0] REG_INJECT_ARRAY = 8'h0A;
  localparam logic [7:0] REG_MODE_CYCLES = 8'h0B;

  typedef struct packed {
    logic [47:0] bytes;
    logic        marked;
    logic        foreign;
  } ring_frame_t;

  ring_frame_t ring_tx_queue [$];
  ring_frame_t ring_tx_frame;
  int          ring_tx_index;
  int          ring_tx_gap;
  int          ring_gap_max;
  longint      ring_cycle;
  logic [47:0] ring_pass_frames [$];
  longint      ring_pass_start [$];
  logic [47:0] ring_rx_frame;
  int          ring_rx_count;
  longint      ring_rx_start;
  bit          ring_pending;
  bit          ring_pending_write;
  logic [7:0]  ring_pending_address;
  logic [31:0] ring_pending_data;
  bit          ring_response_ready;
  logic [31:0] ring_response_data;
  realtime     ctrl_frame_end;
  bit          ctrl_frame_ended;
  int          ring_responses;
  int          ring_passed;
  int          ring_timeout;
  int          ring_epoch;

  function automatic logic [47:0] ring_frame(logic [1:0] command, logic [5:0] node, logic [7:0] address, logic [31:0] data);
    return {data, address, command, node};
  endfunction

  task automatic ring_init();
    ring_tx_queue = {};
    ring_tx_index = -1;
    ring_tx_gap = 0;
    ring_gap_max = 3;
    ring_cycle = 0;
    ring_pass_frames = {};
    ring_pass_start = {};
    ring_rx_count = 0;
    ring_pending = 1'b0;
    ring_response_ready = 1'b0;
    ctrl_frame_ended = 1'b0;
    ring_responses = 0;
    ring_passed = 0;
    ring_timeout = 4000;
    ring_epoch = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      ring_sample();
      @(negedge ring_clk);
      ring_drive();
    end
  end

  task automatic ring_sample();
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      ring_rx_count = 0;
      return;
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_rx_count == 0)
        ring_rx_start = ring_cycle;
      ring_rx_frame[ring_rx_count*8 +: 8] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 6) begin
        ring_rx_count = 0;
        ring_receive(ring_rx_frame, ring_rx_start);
      end
    end else begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid unknown");
      if (ring_rx_count != 0)
        fail($sformatf("ring frame of %0d bytes on ring_out", ring_rx_count));
      ring_rx_count = 0;
    end
  endtask

  task automatic ring_receive(logic [47:0] frame, longint start);
    logic [1:0]  command;
    logic [5:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
    node = frame[5:0];
    command = frame[7:6];
    address = frame[15:8];
    data = frame[47:16];
    if (ring_pass_frames.size() != 0 && ring_pass_frames[0] === frame) begin
      if (start != ring_pass_start[0])
        fail($sformatf("ring frame %h passed after %0d cycles, expected one", frame, start - ring_pass_start[0] + 1));
      void'(ring_pass_frames.pop_front());
      void'(ring_pass_start.pop_front());
      ring_passed++;
      return;
    end
    if (ring_pending && node == 6'(RING_NODE) && command == {1'b1, ring_pending_write} && address == ring_pending_address) begin
      if (ring_pending_write && data !== ring_pending_data)
        fail($sformatf("ring write response for %h carries %h, written %h", address, data, ring_pending_data));
      ring_response_data = data;
      ring_response_ready = 1'b1;
      ring_pending = 1'b0;
      ring_responses++;
      return;
    end
    fail($sformatf("unexpected ring frame %h (pending %b, expected pass-through %0d)", frame, ring_pending, ring_pass_frames.size()));
  endtask

  task automatic ring_drive();
    if (ring_tx_index < 0 && ring_tx_gap > 0) begin
      ring_tx_gap--;
    end else if (ring_tx_index < 0 && ring_tx_queue.size() != 0) begin
      ring_tx_frame = ring_tx_queue.pop_front();
      ring_tx_index = 0;
      if (ring_tx_frame.foreign && ring_rst_n) begin
        ring_pass_frames.push_back(ring_tx_frame.bytes);
        ring_pass_start.push_back(ring_cycle + 2);
      end
    end
    if (ring_tx_index >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_frame.bytes[ring_tx_index*8 +: 8];
      ring_tx_index++;
      if (ring_tx_index == 6) begin
        ring_tx_index = -1;
        ring_tx_gap = random_below(ring_gap_max + 1);
        // The frame ends at the next rising edge, which takes this byte.
        if (ring_tx_frame.marked) begin
          ring_tx_gap = 1;
          ctrl_frame_end = $realtime + 2.5;
          ctrl_frame_ended = 1'b1;
        end
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  function automatic void ring_abandon();
    ring_epoch++;
    ring_pending = 1'b0;
    ring_pass_frames = {};
    ring_pass_start = {};
    ring_rx_count = 0;
  endfunction

  // REGISTER ACCESS
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] value, bit marked, output logic [31:0] result);
    /*verilator no_inline_task*/
    ring_frame_t frame;
    int          waited;
    int          epoch;
    waited = 0;
    while (ring_pending && waited < ring_timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    frame.bytes = ring_frame({1'b0, write}, 6'(RING_NODE), address, write ? value : 32'($urandom));
    frame.marked = marked;
    frame.foreign = 1'b0;
    ring_pending = 1'b1;
    ring_pending_write = write;
    ring_pending_address = address;
    ring_pending_data = value;
    ring_response_ready = 1'b0;
    ring_tx_queue.push_back(frame);
    epoch = ring_epoch;
    waited = 0;
    while (!ring_response_ready && waited < ring_timeout && epoch == ring_epoch) begin
      @(posedge ring_clk);
      waited++;
    end
    if (epoch != ring_epoch) begin
      result = 'x;
    end else if (!ring_response_ready) begin
      fail($sformatf("no ring response for %s of register %h", write ? "write" : "read", address));
      ring_pending = 1'b0;
      result = 'x;
    end else begin
      result = ring_response_data;
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'd0, 1'b0, value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] ignored;
    ring_access(1'b1, address, value, 1'b0, ignored);
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", address, what, value, expected, mask));
  endtask

  task automatic ring_foreign(logic [47:0] bytes);
    ring_frame_t frame;
    frame.bytes = bytes;
    frame.marked = 1'b0;
    frame.foreign = 1'b1;
    ring_tx_queue.push_back(frame);
  endtask

  task automatic ring_wait_sent();
    while (ring_tx_queue.size() != 0 || ring_tx_index >= 0 || ring_pending)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask
