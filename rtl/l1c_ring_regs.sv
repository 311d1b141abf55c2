// Core-domain side of the register ring: handshake, control and status registers, error injection.
module l1c_ring_regs (
  input  logic        clk,
  input  logic        rst,

  // RING NODE HANDSHAKE
  input  logic        ring_request,         // ring_clk domain, the fields below held while it is high
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [9:0]  ring_wdata,           // write data bits 10..8 and 6..0
  output logic        acknowledge,          // read data held while it is high
  output logic [31:0] rdata,

  // STATUS
  input  logic        lockstep,
  input  logic        mode_busy,
  input  logic [15:0] mode_cycles,
  input  logic        mismatch,
  input  logic [25:0] mismatch_line,
  input  logic [3:0]  ecc_events_a,         // {tag uncorrected, tag corrected, data uncorrected, data corrected}
  input  logic [3:0]  ecc_events_b,
  input  logic        poison_valid_a,
  input  logic [25:0] poison_line_a,
  input  logic        poison_valid_b,
  input  logic [25:0] poison_line_b,
  input  logic        write_error_a,        // failed WriteBack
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

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_MISMATCH_COUNT = 8'h03;
  localparam logic [7:0] ADDR_MISMATCH_ADDR = 8'h04;
  localparam logic [7:0] ADDR_ECC_A = 8'h05;
  localparam logic [7:0] ADDR_ECC_B = 8'h06;
  localparam logic [7:0] ADDR_POISON_A = 8'h07;
  localparam logic [7:0] ADDR_POISON_B = 8'h08;
  localparam logic [7:0] ADDR_INJECT_FILL = 8'h09;
  localparam logic [7:0] ADDR_INJECT_ARRAY = 8'h0A;
  localparam logic [7:0] ADDR_MODE_CYCLES = 8'h0B;
  localparam logic [7:0] ADDR_WB_ERROR_A = 8'h0C;
  localparam logic [7:0] ADDR_WB_LINE_A = 8'h0D;
  localparam logic [7:0] ADDR_WB_ERROR_B = 8'h0E;
  localparam logic [7:0] ADDR_WB_LINE_B = 8'h0F;
  localparam logic [31:0] BLOCK_ID = 32'h4C314302;

  // REQUEST CROSSING
  logic        request_sync;
  logic        request_seen;
  logic        capture;
  logic        access;
  logic        command_write;
  logic [7:0]  command_address;
  logic [6:0]  command_bit;
  logic        command_arm;
  logic        command_tag;
  logic        command_cache;

  l1c_sync u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // The ring fields are sampled once, on the rising edge of the synchronized request.
  assign capture = request_sync & ~request_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      command_write <= ring_write;
      command_address <= ring_address;
      command_bit <= ring_wdata[6:0];
      command_arm <= ring_wdata[7];
      command_tag <= ring_wdata[8];
      command_cache <= ring_wdata[9];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access <= capture;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // WRITE DECODE
  logic write_strobe;
  logic write_ctrl;
  logic clear_mismatch;
  logic clear_ecc_a;
  logic clear_ecc_b;
  logic clear_poison_a;
  logic clear_poison_b;
  logic write_inject_fill;
  logic write_inject_array;
  logic clear_write_error_a;
  logic clear_write_error_b;

  assign write_strobe = access & command_write;
  assign write_ctrl = write_strobe & (command_address == ADDR_CTRL);
  assign clear_mismatch = write_strobe & (command_address == ADDR_MISMATCH_COUNT);
  assign clear_ecc_a = write_strobe & (command_address == ADDR_ECC_A);
  assign clear_ecc_b = write_strobe & (command_address == ADDR_ECC_B);
  assign clear_poison_a = write_strobe & (command_address == ADDR_POISON_A);
  assign clear_poison_b = write_strobe & (command_address == ADDR_POISON_B);
  assign write_inject_fill = write_strobe & (command_address == ADDR_INJECT_FILL);
  assign write_inject_array = write_strobe & (command_address == ADDR_INJECT_ARRAY);

  // MODE REQUEST
  assign mode_request = write_ctrl;
  assign mode_target = command_bit[0];

  // MISMATCH RECORD
  logic        mismatch_sticky;
  logic [15:0] mismatch_count;
  logic [25:0] mismatch_first_line;

  always_ff @(posedge clk) begin
    if (rst | clear_mismatch) begin
      mismatch_sticky <= 1'b0;
      mismatch_count <= '0;
      mismatch_first_line <= '0;
    end else if (mismatch) begin
      mismatch_sticky <= 1'b1;
      if (mismatch_count != 16'hFFFF) begin
        mismatch_count <= mismatch_count + 16'd1;
      end
      if (~mismatch_sticky) begin
        mismatch_first_line <= mismatch_line;
      end
    end
  end

  // ECC COUNTERS
  logic [7:0] ecc_events;
  logic [7:0] ecc_clear;
  logic [7:0] ecc_count [8];

  assign ecc_events = {ecc_events_b, ecc_events_a};
  assign ecc_clear = {{4{clear_ecc_b}}, {4{clear_ecc_a}}};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 8; counter++) begin
      if (rst | ecc_clear[counter]) begin
        ecc_count[counter] <= '0;
      end else if (ecc_events[counter] & (ecc_count[counter] != 8'hFF)) begin
        ecc_count[counter] <= ecc_count[counter] + 8'd1;
      end
    end
  end

  // POISON RECORD
  logic        poison_seen_a;
  logic        poison_seen_b;
  logic [25:0] poison_last_a;
  logic [25:0] poison_last_b;

  always_ff @(posedge clk) begin
    if (rst | clear_poison_a) begin
      poison_seen_a <= 1'b0;
      poison_last_a <= '0;
    end else if (poison_valid_a) begin
      poison_seen_a <= 1'b1;
      poison_last_a <= poison_line_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_poison_b) begin
      poison_seen_b <= 1'b0;
      poison_last_b <= '0;
    end else if (poison_valid_b) begin
      poison_seen_b <= 1'b1;
      poison_last_b <= poison_line_b;
    end
  end

  // WRITE-BACK ERROR RECORDS
  // A failure in the cycle of a clear is recorded after the clear, so that no failed WriteBack goes unreported.
  logic        write_error_seen_a;
  logic        write_error_seen_b;
  logic [6:0]  write_error_count_a;
  logic [6:0]  write_error_count_b;
  logic        write_error_first_walk_a;
  logic        write_error_first_walk_b;
  logic [25:0] write_error_first_line_a;
  logic [25:0] write_error_first_line_b;

  // A clear must carry the count it clears, so failures after software's read survive its clear.
  assign clear_write_error_a = write_strobe & (command_address == ADDR_WB_ERROR_A) & (command_bit == write_error_count_a);
  assign clear_write_error_b = write_strobe & (command_address == ADDR_WB_ERROR_B) & (command_bit == write_error_count_b);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_error_seen_a <= 1'b0;
      write_error_count_a <= '0;
      write_error_first_walk_a <= 1'b0;
      write_error_first_line_a <= '0;
    end else if (write_error_a) begin
      write_error_seen_a <= 1'b1;
      if (clear_write_error_a) begin
        write_error_count_a <= 7'd1;
      end else if (write_error_count_a != 7'h7F) begin
        write_error_count_a <= write_error_count_a + 7'd1;
      end
      if (~write_error_seen_a | clear_write_error_a) begin
        write_error_first_walk_a <= write_error_walk_a;
        write_error_first_line_a <= write_error_line_a;
      end
    end else if (clear_write_error_a) begin
      write_error_seen_a <= 1'b0;
      write_error_count_a <= '0;
      write_error_first_walk_a <= 1'b0;
      write_error_first_line_a <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_error_seen_b <= 1'b0;
      write_error_count_b <= '0;
      write_error_first_walk_b <= 1'b0;
      write_error_first_line_b <= '0;
    end else if (write_error_b) begin
      write_error_seen_b <= 1'b1;
      if (clear_write_error_b) begin
        write_error_count_b <= 7'd1;
      end else if (write_error_count_b != 7'h7F) begin
        write_error_count_b <= write_error_count_b + 7'd1;
      end
      if (~write_error_seen_b | clear_write_error_b) begin
        write_error_first_walk_b <= write_error_walk_b;
        write_error_first_line_b <= write_error_line_b;
      end
    end else if (clear_write_error_b) begin
      write_error_seen_b <= 1'b0;
      write_error_count_b <= '0;
      write_error_first_walk_b <= 1'b0;
      write_error_first_line_b <= '0;
    end
  end

  // FILL INJECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_fill_arm <= 1'b0;
      inject_fill_bit <= '0;
    end else if (write_inject_fill) begin
      inject_fill_arm <= command_arm;
      inject_fill_bit <= command_bit;
    end else if (inject_fill_done) begin
      inject_fill_arm <= 1'b0;
    end
  end

  // ARRAY INJECTION
  logic inject_array_arm;
  logic inject_cache_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_array_arm <= 1'b0;
      inject_tag <= 1'b0;
      inject_cache_b <= 1'b0;
      inject_bit <= '0;
    end else if (write_inject_array) begin
      inject_array_arm <= command_arm;
      inject_tag <= command_tag;
      inject_cache_b <= command_cache;
      inject_bit <= command_bit;
    end else if (inject_cache_b ? inject_done_b : inject_done_a) begin
      inject_array_arm <= 1'b0;
    end
  end

  assign inject_arm_a = inject_array_arm & ~inject_cache_b;
  assign inject_arm_b = inject_array_arm & inject_cache_b;

  // READ DATA
  // CTRL reads zero here, because the ring node answers it from its own copy.
  always_ff @(posedge clk) begin
    if (access) begin
      case (command_address)
        ADDR_ID: rdata <= BLOCK_ID;
        ADDR_STATUS: rdata <= {27'd0, write_error_seen_b, write_error_seen_a, mismatch_sticky, mode_busy, lockstep};
        ADDR_MISMATCH_COUNT: rdata <= {16'd0, mismatch_count};
        ADDR_MISMATCH_ADDR: rdata <= {mismatch_first_line, 6'd0};
        ADDR_ECC_A: rdata <= {ecc_count[3], ecc_count[2], ecc_count[1], ecc_count[0]};
        ADDR_ECC_B: rdata <= {ecc_count[7], ecc_count[6], ecc_count[5], ecc_count[4]};
        ADDR_POISON_A: rdata <= {poison_last_a, 5'd0, poison_seen_a};
        ADDR_POISON_B: rdata <= {poison_last_b, 5'd0, poison_seen_b};
        ADDR_INJECT_FILL: rdata <= {23'd0, inject_fill_arm, 1'b0, inject_fill_bit};
        ADDR_INJECT_ARRAY: rdata <= {21'd0, inject_cache_b, inject_tag, inject_array_arm, 1'b0, inject_bit};
        ADDR_MODE_CYCLES: rdata <= {16'd0, mode_cycles};
        ADDR_WB_ERROR_A: rdata <= {25'd0, write_error_count_a};
        ADDR_WB_LINE_A: rdata <= {write_error_first_line_a, 4'd0, write_error_first_walk_a, write_error_seen_a};
        ADDR_WB_ERROR_B: rdata <= {25'd0, write_error_count_b};
        ADDR_WB_LINE_B: rdata <= {write_error_first_line_b, 4'd0, write_error_first_walk_b, write_error_seen_b};
        default: rdata <= '0;
      endcase
    end
  end

endmodule
