// Snoop control of one cache, from AC intake to the CR and CD responses.
module l1c_snoop #(
  parameter int LINE_BUFFERS = 4,
  localparam int INDEX_BITS = (LINE_BUFFERS > 4) ? 3 : (LINE_BUFFERS > 2) ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    hold_snoop,
  output logic                    snoops_idle,

  // ACE SNOOP CHANNELS
  input  logic                    acvalid,
  output logic                    acready,
  input  logic [31:0]             acaddr,
  input  logic [3:0]              acsnoop,
  output logic                    crvalid,
  input  logic                    crready,
  output logic [4:0]              crresp,
  output logic                    cdvalid,
  input  logic                    cdready,
  output logic [127:0]            cddata,
  output logic                    cdlast,

  // PIPELINE
  output logic                    lookup_valid,
  output logic [25:0]             lookup_line,
  output logic [3:0]              lookup_type,
  input  logic                    lookup_grant,
  input  logic                    result_valid,
  input  logic [1:0]              result_code,
  input  logic [1:0]              result_state,
  input  logic [INDEX_BITS-1:0]              result_entry,
  output logic                    read_valid,
  output logic [1:0]              read_beat,
  input  logic                    read_grant,
  input  logic                    snoop_row_valid,
  input  logic [127:0]            snoop_row_data,
  input  logic                    snoop_row_poison,
  input  logic                    scrub_busy,

  // LINE BUFFER
  input  logic [LINE_BUFFERS-1:0] entry_busy,
  input  logic [LINE_BUFFERS-1:0] entry_fill,
  input  logic [LINE_BUFFERS-1:0] entry_rows_ready,
  input  logic [LINE_BUFFERS-1:0] entry_poisoned,
  output logic                    entry_read_active,
  output logic [INDEX_BITS-1:0]              entry_read_index,
  output logic [1:0]              entry_read_beat,
  input  logic [127:0]            entry_read_data,
  input  logic                    write_data_busy,
  output logic [LINE_BUFFERS-1:0] entry_hold,
  output logic                    snoop_data_busy,
  output logic                    snoop_data_want,

  // BEAT TAP
  output logic [25:0]             cr_line,
  output logic                    snoop_beat_valid,
  output logic [25:0]             snoop_beat_line,
  output logic [1:0]              snoop_beat_index
);

  localparam logic [1:0] ST_I  = 2'b00;
  localparam logic [1:0] ST_UC = 2'b10;
  localparam logic [1:0] ST_UD = 2'b11;

  localparam logic [1:0] SNOOP_ENTRY      = 2'd1;
  localparam logic [1:0] SNOOP_WAIT_ENTRY = 2'd2;
  localparam logic [1:0] SNOOP_WAIT_SCRUB = 2'd3;

  // CRRESP bits
  localparam int WAS_UNIQUE = 4;
  localparam int IS_SHARED = 3;
  localparam int PASS_DIRTY = 2;
  localparam int ERROR = 1;
  localparam int DATA_TRANSFER = 0;

  // Response of a line held in the array
  function automatic logic [4:0] array_response(input logic [3:0] kind, input logic [1:0] state);
    logic [4:0] response;
    logic       unique_state;
    response = '0;
    unique_state = (state == ST_UC) || (state == ST_UD);
    if (state != ST_I) begin
      case (kind)
        4'b0000: begin
          response[DATA_TRANSFER] = 1'b1;
          response[IS_SHARED] = 1'b1;
          response[WAS_UNIQUE] = unique_state;
        end
        4'b0001, 4'b0010, 4'b0011: begin
          response[DATA_TRANSFER] = 1'b1;
          response[IS_SHARED] = 1'b1;
          response[WAS_UNIQUE] = unique_state;
          response[PASS_DIRTY] = (state == ST_UD);
        end
        4'b0111, 4'b1001: begin
          response[DATA_TRANSFER] = (state == ST_UD);
          response[PASS_DIRTY] = (state == ST_UD);
          response[WAS_UNIQUE] = unique_state;
        end
        4'b1000: begin
          response[DATA_TRANSFER] = (state == ST_UD);
          response[PASS_DIRTY] = (state == ST_UD);
          response[IS_SHARED] = 1'b1;
          response[WAS_UNIQUE] = unique_state;
        end
        4'b1101: begin
          response[WAS_UNIQUE] = unique_state;
        end
        default: response = '0;
      endcase
    end
    return response;
  endfunction

  // Snoop kinds that look the line up, while DVM and reserved codes are answered at once
  function automatic logic looked_up(input logic [3:0] kind);
    logic known;
    case (kind)
      4'b0000, 4'b0001, 4'b0010, 4'b0011, 4'b0111, 4'b1000, 4'b1001, 4'b1101: known = 1'b1;
      default: known = 1'b0;
    endcase
    return known;
  endfunction

  // ========================================================================
  // AC INTAKE QUEUE
  // ========================================================================
  logic [1:0]  queue_valid;
  logic [25:0] queue_line [2];
  logic [3:0]  queue_type [2];
  logic        queue_pop;
  logic        accept;
  logic [1:0]  queue_count_next;

  assign accept = acvalid && acready;
  assign queue_count_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(accept) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end
    else if (queue_pop && accept) begin
      queue_valid <= {queue_valid[1], 1'b1};
    end
    else if (queue_pop) begin
      queue_valid <= {1'b0, queue_valid[1]};
    end
    else if (accept) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && accept && queue_valid[1]) begin
      queue_line[0] <= queue_line[1];
      queue_type[0] <= queue_type[1];
      queue_line[1] <= acaddr[31:6];
      queue_type[1] <= acsnoop;
    end
    else if (queue_pop && accept) begin
      queue_line[0] <= acaddr[31:6];
      queue_type[0] <= acsnoop;
    end
    else if (queue_pop) begin
      queue_line[0] <= queue_line[1];
      queue_type[0] <= queue_type[1];
    end
    else if (accept && queue_valid[0]) begin
      queue_line[1] <= acaddr[31:6];
      queue_type[1] <= acsnoop;
    end
    else if (accept) begin
      queue_line[0] <= acaddr[31:6];
      queue_type[0] <= acsnoop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acready <= 1'b0;
    end
    else begin
      acready <= !hold_snoop && (queue_count_next < 2'd2);
    end
  end

  // ========================================================================
  // SNOOP SEQUENCE, ONE AT A TIME
  // ========================================================================
  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    RESULT,
    WAIT_ENTRY,
    WAIT_SCRUB,
    DATA,
    RESPOND
  } step_t;

  step_t       step;
  logic [3:0]  snoop_type;
  logic [25:0] snoop_line;
  logic [INDEX_BITS-1:0] wait_entry;
  logic        from_entry;
  logic [INDEX_BITS-1:0] data_entry;
  logic [2:0]  reads_done;
  logic        read_pending;
  logic [2:0]  beats_loaded;
  logic        poison_seen;
  logic        data_started;
  logic [4:0]  response;
  logic [4:0]  table_response;
  logic        entry_moved;
  logic        reading;
  logic        cd_load_array;
  logic        cd_load_entry;
  logic        cd_load;
  logic        finished;
  logic        cd_clk;

  assign snoop_type = queue_type[0];
  assign snoop_line = queue_line[0];
  assign lookup_valid = (step == LOOKUP);
  assign lookup_line = snoop_line;
  assign lookup_type = snoop_type;
  assign table_response = array_response(snoop_type, result_state);
  assign reading = (snoop_type[3:2] == 2'b00);
  assign entry_moved = !entry_busy[wait_entry] || (reading && !entry_fill[wait_entry] && entry_rows_ready[wait_entry]);

  // Entry data are read through the line buffer port, array data one row at a time through the pipeline
  assign snoop_data_want = (step == DATA) && !data_started;
  assign snoop_data_busy = data_started;
  assign read_valid = (step == DATA) && data_started && !from_entry && !read_pending && !cdvalid
                      && (reads_done != 3'd4);
  assign read_beat = reads_done[1:0];
  assign entry_read_active = (step == DATA) && data_started && from_entry && (beats_loaded != 3'd4);
  assign entry_read_index = data_entry;
  assign entry_read_beat = beats_loaded[1:0];
  assign cd_load_entry = entry_read_active && (!cdvalid || cdready);
  assign cd_load_array = snoop_row_valid;
  assign cd_load = cd_load_array || cd_load_entry;
  assign finished = (step == RESPOND) && !crvalid && !cdvalid;
  assign queue_pop = finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
      wait_entry <= '0;
      from_entry <= 1'b0;
      data_entry <= '0;
      reads_done <= '0;
      read_pending <= 1'b0;
      beats_loaded <= '0;
      poison_seen <= 1'b0;
      data_started <= 1'b0;
      response <= '0;
      crvalid <= 1'b0;
      cdvalid <= 1'b0;
    end
    else begin
      if (crvalid && crready) begin
        crvalid <= 1'b0;
      end
      if (cd_load) begin
        cdvalid <= 1'b1;
        beats_loaded <= beats_loaded + 3'd1;
      end
      else if (cdready) begin
        cdvalid <= 1'b0;
      end
      case (step)
        IDLE: begin
          reads_done <= '0;
          read_pending <= 1'b0;
          beats_loaded <= '0;
          poison_seen <= 1'b0;
          data_started <= 1'b0;
          from_entry <= 1'b0;
          if (queue_valid[0]) begin
            if (looked_up(snoop_type)) begin
              step <= LOOKUP;
            end
            else begin
              response <= '0;
              crvalid <= 1'b1;
              step <= RESPOND;
            end
          end
        end
        LOOKUP: begin
          if (lookup_grant) begin
            step <= RESULT;
          end
        end
        RESULT: begin
          if (result_valid) begin
            case (result_code)
              // An entry already free was released in the lookup's cycle, and a new miss can take it in the next
              // one. Look up again rather than wait on an entry that may then hold another transaction.
              SNOOP_WAIT_ENTRY: begin
                wait_entry <= result_entry;
                if (entry_busy[result_entry]) begin
                  step <= WAIT_ENTRY;
                end
                else begin
                  step <= LOOKUP;
                end
              end
              SNOOP_WAIT_SCRUB: begin
                step <= WAIT_SCRUB;
              end
              SNOOP_ENTRY: begin
                // Only reading snoops get here. The WriteBack in flight carries the dirty data, so the entry
                // answers clean and shared, and never as unique because an earlier answer may have shared the line.
                from_entry <= 1'b1;
                data_entry <= result_entry;
                crvalid <= 1'b1;
                response <= {1'b0, 1'b1, 1'b0, entry_poisoned[result_entry], 1'b1};
                step <= DATA;
              end
              default: begin
                response <= table_response;
                if (table_response[DATA_TRANSFER]) begin
                  step <= DATA;
                end
                else begin
                  crvalid <= 1'b1;
                  step <= RESPOND;
                end
              end
            endcase
          end
        end
        WAIT_ENTRY: begin
          if (entry_moved) begin
            step <= LOOKUP;
          end
        end
        WAIT_SCRUB: begin
          if (!scrub_busy) begin
            step <= LOOKUP;
          end
        end
        DATA: begin
          if (!data_started && !write_data_busy) begin
            data_started <= 1'b1;
          end
          if (read_grant) begin
            read_pending <= 1'b1;
            reads_done <= reads_done + 3'd1;
          end
          if (snoop_row_valid) begin
            read_pending <= 1'b0;
            poison_seen <= poison_seen | snoop_row_poison;
          end
          if (!from_entry && snoop_row_valid && (beats_loaded == 3'd3)) begin
            response[ERROR] <= poison_seen | snoop_row_poison;
            crvalid <= 1'b1;
            step <= RESPOND;
          end
          if (from_entry && cd_load_entry && (beats_loaded == 3'd3)) begin
            step <= RESPOND;
          end
        end
        RESPOND: begin
          if (finished) begin
            step <= IDLE;
          end
        end
        default: step <= IDLE;
      endcase
    end
  end

  assign crresp = response;
  assign cr_line = snoop_line;

  always_comb begin
    for (int k = 0; k < LINE_BUFFERS; k++) begin
      entry_hold[k] = from_entry && ((step == DATA) || (step == RESPOND)) && (data_entry == INDEX_BITS'(k));
    end
  end

  // CD REGISTER
  logic [1:0] cd_index;

  l1c_clock_gate u_gate_cd (
    .clk         (clk),
    .enable      (cd_load),
    .test_enable (scan_en),
    .gated_clk   (cd_clk)
  );

  always_ff @(posedge cd_clk) begin
    cddata <= cd_load_array ? snoop_row_data : entry_read_data;
    cdlast <= (beats_loaded == 3'd3);
    cd_index <= beats_loaded[1:0];
  end

  assign snoop_beat_valid = cdvalid && cdready;
  assign snoop_beat_line = snoop_line;
  assign snoop_beat_index = cd_index;

  assign snoops_idle = (queue_valid == '0) && (step == IDLE) && !crvalid && !cdvalid;

endmodule
