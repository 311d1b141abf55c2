// Mode sequencer: drains both caches, walks the dirty lines out, clears valid state and swaps cache B's inputs.
module l1c_mode_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        mode_request,         // pulse from the register block
  input  logic        mode_target,          // 1 for lockstep

  input  logic        reads_idle_a,
  input  logic        reads_idle_b,
  input  logic        snoops_idle_a,
  input  logic        snoops_idle_b,
  input  logic        core_idle_a,
  input  logic        core_idle_b,
  input  logic        answer_idle,          // port B snoop answer in lockstep
  input  logic        walk_done_a,
  input  logic        walk_done_b,

  output logic        hold_core,
  output logic        hold_snoop,
  output logic        walk_start,
  output logic        walk_revisit,
  output logic        flush_b,
  output logic        clear_valid,
  output logic        lockstep,             // mode in force
  output logic        copy_enable,          // lockstep copies and compares run
  output logic        busy,
  output logic [15:0] mode_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN_READS,
    DRAIN_SNOOPS,
    WALK_WAIT,
    CLEAR
  } state_t;

  state_t      state;
  logic [1:0]  settle;
  logic [15:0] cycle_count;
  logic [15:0] next_count;
  logic        settled;
  logic        reads_drained;
  logic        snoops_drained;
  logic        step_done;
  logic        walk_finished;
  logic        accept;

  // STEP CONDITIONS
  // A change always enters the mode that is not in force. While lockstep is being left, cache B follows A
  // two cycles behind, and its idle flags are ignored because after a real mismatch it may wait forever on a
  // transfer that only it issued. For the same reason the clear waits at most three cycles for B's walk.
  // The idle flags are trusted only from the fourth cycle of a drain step, because a cache registers its
  // ready from the hold and can still take one transfer after the hold rises.
  assign settled = (settle == 2'd3);
  assign reads_drained = reads_idle_a & core_idle_a & (lockstep | (reads_idle_b & core_idle_b));
  assign snoops_drained = snoops_idle_a & core_idle_a & answer_idle & (lockstep | (snoops_idle_b & core_idle_b));
  assign walk_finished = walk_done_a & (walk_done_b | (lockstep & settled));
  assign accept = (state == IDLE) & mode_request & (mode_target != lockstep);
  assign step_done = settled & (((state == DRAIN_READS) & reads_drained) | ((state == DRAIN_SNOOPS) & snoops_drained));

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      lockstep <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DRAIN_READS;
          end
        end
        DRAIN_READS: begin
          if (settled & reads_drained) begin
            state <= DRAIN_SNOOPS;
          end
        end
        DRAIN_SNOOPS: begin
          if (settled & snoops_drained) begin
            state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_finished) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= IDLE;
          lockstep <= ~lockstep;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'd0;
    end else if (state == IDLE) begin
      settle <= 2'd0;
    end else if (step_done) begin
      settle <= 2'd0;
    end else if ((state == WALK_WAIT) & ~walk_done_a) begin
      settle <= 2'd0;
    end else if (~settled) begin
      settle <= settle + 2'd1;
    end
  end

  // STEP OUTPUTS
  // The walk starts as soon as the core can send nothing more, and runs beside the drain. Sets that are
  // still busy then wait for the walk's second pass, which needs the drain and the snoop hold to be complete.
  assign busy = (state != IDLE);
  assign hold_core = busy;
  assign hold_snoop = (state == DRAIN_SNOOPS) | (state == WALK_WAIT) | (state == CLEAR);
  assign walk_start = (state == DRAIN_READS) & (settle == 2'd2);
  assign walk_revisit = (state == WALK_WAIT);
  assign flush_b = (state == CLEAR) & lockstep;
  assign clear_valid = (state == CLEAR);
  assign copy_enable = lockstep & (state != CLEAR);

  // CHANGE TIME
  // Counts from the cycle that sees the request to the first cycle of the new mode.
  assign next_count = (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;

  always_ff @(posedge clk) begin
    if (accept) begin
      cycle_count <= 16'd1;
    end else if (busy) begin
      cycle_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_cycles <= '0;
    end else if (state == CLEAR) begin
      mode_cycles <= next_count;
    end
  end

endmodule
