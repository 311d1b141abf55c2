// Coherence state and tree pseudo-LRU bits of every line, held in flops.
module l1c_state #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  // READ PORT
  input  logic [5:0]                  read_set,
  input  logic [63:0]                 read_select,    // read_set decoded, registered beside it
  output logic [7:0]                  read_state,     // two bits per way, way 0 in [1:0]
  output logic [2:0]                  read_plru,
  output logic [3:0]                  read_blocked,   // ways of read_set that no miss may take
  input  logic [5:0]                  walk_set,
  output logic [7:0]                  walk_state,

  // WRITE PORT
  input  logic                        write_state,
  input  logic                        write_plru,
  input  logic [5:0]                  write_set,
  input  logic [1:0]                  write_way,
  input  logic [1:0]                  write_value,
  input  logic [2:0]                  write_plru_value,
  input  logic                        cancel_state,   // drops the pending state write before it lands
  input  logic                        clear_valid,

  // RESERVATIONS
  input  logic [LINE_BUFFERS-1:0]     reserve_valid,
  input  logic [LINE_BUFFERS*6-1:0]   reserve_set,
  input  logic [LINE_BUFFERS*2-1:0]   reserve_way,
  input  logic                        lock_valid,
  input  logic [5:0]                  lock_set,
  input  logic [1:0]                  lock_way
);

  logic [1:0] way_state [4][64];
  logic [2:0] set_plru [64];

  // WRITE REGISTER
  // A write lands one cycle after the T stage asks for it, so the T-stage decision does not drive the
  // decoders of 768 flops. Reads of the set in the meantime take the pending value, unless the D stage cancels
  // the write in that cycle.
  logic       pending_state;
  logic       pending_plru;
  logic [5:0] pending_set;
  logic [1:0] pending_way;
  logic [1:0] pending_value;
  logic [2:0] pending_plru_value;
  logic       pending_lands;

  always_ff @(posedge clk) begin
    if (rst || clear_valid) begin
      pending_state <= 1'b0;
      pending_plru <= 1'b0;
    end
    else begin
      pending_state <= write_state;
      pending_plru <= write_plru;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= write_set;
    pending_way <= write_way;
    pending_value <= write_value;
    pending_plru_value <= write_plru_value;
  end

  assign pending_lands = pending_state && !cancel_state;

  // STATE FLOPS
  // One array per way, written whole, so no tool has to resolve a part-select with a variable index.
  for (genvar way = 0; way < 4; way++) begin : g_way
    always_ff @(posedge clk) begin
      if (rst || clear_valid) begin
        for (int s = 0; s < 64; s++) begin
          way_state[way][s] <= '0;
        end
      end
      else if (pending_lands && (pending_way == way)) begin
        way_state[way][pending_set] <= pending_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 64; s++) begin
        set_plru[s] <= '0;
      end
    end
    else if (pending_plru) begin
      set_plru[pending_set] <= pending_plru_value;
    end
  end

  // READ PORTS
  logic pending_hit;

  assign pending_hit = (pending_set == read_set);

  // The read port selects its set by the one-hot read_select, an AND-OR tree in which each select bit drives only
  // the flops of its own set. Selecting by read_set drove every flop's multiplexer from the six index bits, and that
  // fanout across the placed state flops cost about 400 ps at the slow corner.
  logic [1:0] selected_state [4];
  logic [2:0] selected_plru;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      selected_state[way] = '0;
      for (int s = 0; s < 64; s++) begin
        selected_state[way] = selected_state[way] | ({2{read_select[s]}} & way_state[way][s]);
      end
    end
    selected_plru = '0;
    for (int s = 0; s < 64; s++) begin
      selected_plru = selected_plru | ({3{read_select[s]}} & set_plru[s]);
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_read
    assign read_state[way*2 +: 2] = (pending_lands && pending_hit && (pending_way == way)) ? pending_value : selected_state[way];
    assign walk_state[way*2 +: 2] = way_state[way][walk_set];
  end

  assign read_plru = (pending_plru && pending_hit) ? pending_plru_value : selected_plru;

  // BLOCKED WAYS
  always_comb begin
    read_blocked = '0;
    for (int k = 0; k < LINE_BUFFERS; k++) begin
      if (reserve_valid[k] && (reserve_set[k*6 +: 6] == read_set)) begin
        read_blocked[reserve_way[k*2 +: 2]] = 1'b1;
      end
    end
    if (lock_valid && (lock_set == read_set)) begin
      read_blocked[lock_way] = 1'b1;
    end
  end

endmodule
