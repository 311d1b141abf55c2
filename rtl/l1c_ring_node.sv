// Register ring node: frames on ring_clk, register access in the core domain through a four-phase handshake.
module l1c_ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,

  // RING
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // STATUS
  input  logic        lockstep,
  input  logic        mode_busy,
  input  logic [15:0] mode_cycles,
  input  logic        mismatch,
  input  logic [25:0] mismatch_line,
  input  logic [3:0]  ecc_events_a,
  input  logic [3:0]  ecc_events_b,
  input  logic        poison_valid_a,
  input  logic [25:0] poison_line_a,
  input  logic        poison_valid_b,
  input  logic [25:0] poison_line_b,
  input  logic        write_error_a,
  input  logic        write_error_walk_a,
  input  logic [25:0] write_error_line_a,
  input  logic        write_error_b,
  input  logic        write_error_walk_b,
  input  logic [25:0] write_error_line_b,

  // CONTROL
  output logic        mode_request,
  output logic        mode_target,
  output logic        inject_fill_arm,
  output logic [6:0]  inject_fill_bit,
  input  logic        inject_fill_done,
  output logic        inject_arm_a,
  output logic        inject_arm_b,
  output logic        inject_tag,
  output logic [6:0]  inject_bit,
  input  logic        inject_done_a,
  input  logic        inject_done_b
);

  localparam logic [7:0] ADDR_CTRL = 8'h01;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t      state;
  logic        request;
  logic        request_out;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] core_rdata;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        ctrl_mode;

  // FRAME TRACKING
  logic [2:0] in_index;
  logic       frame_start;
  logic       frame_end;
  logic       node_request;
  logic       frame_passing;
  logic       frame_taken;
  logic       pass_now;
  logic       intake;

  assign frame_start = ring_in_valid & (in_index == 3'd0);
  assign frame_end = ring_in_valid & (in_index == 3'd5);
  assign node_request = ~ring_in_data[7] & (ring_in_data[5:0] == RING_NODE);
  assign pass_now = ring_in_valid & (frame_start ? ~node_request : frame_passing);
  assign intake = ring_in_valid & (frame_start ? (node_request & (state == IDLE)) : frame_taken);

  always_ff @(posedge ring_clk) begin
    if (ring_rst | ~ring_in_valid | frame_end) begin
      in_index <= 3'd0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  // A request that arrives while another is in progress is taken off the ring and dropped.
  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      frame_passing <= ~node_request;
      frame_taken <= node_request & (state == IDLE);
    end
  end

  // REQUEST FIELDS AND RESPONSE DATA
  always_ff @(posedge ring_clk) begin
    if (intake) begin
      case (in_index)
        3'd0: command_write <= ring_in_data[6];
        3'd1: command_address <= ring_in_data;
        3'd2: command_data[7:0] <= ring_in_data;
        3'd3: command_data[15:8] <= ring_in_data;
        3'd4: command_data[23:16] <= ring_in_data;
        default: command_data[31:24] <= ring_in_data;
      endcase
    end else if ((state == WAIT_ACK) & acknowledge_sync & ~command_write) begin
      command_data <= (command_address == ADDR_CTRL) ? {31'd0, ctrl_mode} : core_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_mode <= 1'b0;
    end else if ((state == WAIT_ACK) & acknowledge_sync & command_write & (command_address == ADDR_CTRL)) begin
      ctrl_mode <= command_data[0];
    end
  end

  // HANDSHAKE
  // The request only rises once the acknowledge of an earlier request is low again, which matters
  // after a ring reset that dropped a request the core domain had already taken.
  logic [2:0] send_index;
  logic       emit;
  logic       send_last;

  assign emit = (state == RESPOND) & ((send_index != 3'd0) | ~ring_in_valid);
  assign send_last = emit & (send_index == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_end & frame_taken & acknowledge_sync) begin
            state <= REQUEST;
          end else if (frame_end & frame_taken) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (~acknowledge_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            state <= RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (send_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  l1c_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The ring reset withdraws the request at once, because the flop clears only at a ring_clk edge and the core
  // domain may already be running. The reset is released only after an edge has cleared the flop, so the gate
  // never raises the synchronizer's input by itself.
  assign request_out = request & ~ring_rst;

  // RESPONSE FRAME
  // The frame waits for a gap on ring_in. Nothing can arrive to pass while it is sent, because only one
  // request is outstanding on the ring.
  logic [7:0] response_byte;

  always_comb begin
    case (send_index)
      3'd0: response_byte = {1'b1, command_write, RING_NODE};
      3'd1: response_byte = command_address;
      3'd2: response_byte = command_data[7:0];
      3'd3: response_byte = command_data[15:8];
      3'd4: response_byte = command_data[23:16];
      default: response_byte = command_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | send_last) begin
      send_index <= 3'd0;
    end else if (emit) begin
      send_index <= send_index + 3'd1;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= emit | pass_now;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= emit ? response_byte : ring_in_data;
  end

  // CORE-DOMAIN REGISTERS
  l1c_ring_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .ring_request     (request_out),
    .ring_write       (command_write),
    .ring_address     (command_address),
    .ring_wdata       ({command_data[10:8], command_data[6:0]}),
    .acknowledge      (acknowledge),
    .rdata            (core_rdata),
    .lockstep         (lockstep),
    .mode_busy        (mode_busy),
    .mode_cycles      (mode_cycles),
    .mismatch         (mismatch),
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
    .write_error_b      (write_error_b),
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

endmodule
