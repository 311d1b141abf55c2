diff -ruN a/rtl/l1c_cache.sv b/rtl/l1c_cache.sv
--- a/rtl/l1c_cache.sv
+++ b/rtl/l1c_cache.sv
@@ -114,7 +114,10 @@
   output logic         ecc_tag_uncorrected,
   output logic         lockstep_error,
   output logic         poison_valid,
-  output logic [25:0]  poison_line
+  output logic [25:0]  poison_line,
+  output logic         write_error,
+  output logic         write_error_walk,
+  output logic [25:0]  write_error_line
 );
 
   localparam int LB = LINE_BUFFERS;
@@ -507,7 +510,11 @@
     .wlast              (wlast),
     .bvalid             (bvalid),
     .bid                (bid),
+    .bresp_error        (bresp[1]),
     .wack               (wack),
+    .write_error        (write_error),
+    .write_error_walk   (write_error_walk),
+    .write_error_line   (write_error_line),
     .entry_busy         (entry_busy),
     .entry_fill         (entry_fill),
     .entry_line         (entry_line),
diff -ruN a/rtl/l1c_line_buf.sv b/rtl/l1c_line_buf.sv
--- a/rtl/l1c_line_buf.sv
+++ b/rtl/l1c_line_buf.sv
@@ -31,7 +31,11 @@
   output logic                         wlast,
   input  logic                         bvalid,
   input  logic [3:0]                   bid,
+  input  logic                         bresp_error,          // bresp[1], SLVERR or DECERR
   output logic                         wack,
+  output logic                         write_error,          // failed WriteBack, the cycle after its B handshake
+  output logic                         write_error_walk,
+  output logic [25:0]                  write_error_line,
 
   // ENTRIES
   output logic [LINE_BUFFERS-1:0]      entry_busy,
@@ -320,6 +324,7 @@
   // ========================================================================
   logic       b_valid;
   logic [3:0] b_id;
+  logic       b_error;
   logic [LB-1:0] b_release;
 
   always_ff @(posedge clk) begin
@@ -334,11 +339,17 @@
   always_ff @(posedge clk) begin
     if (bvalid) begin
       b_id <= bid;
+      b_error <= bresp_error;
     end
   end
 
   assign wack = b_valid;
 
+  // The victim entry still holds its line in this cycle. Walk write-backs all use id 4'hF and keep no line.
+  assign write_error = b_valid && b_error;
+  assign write_error_walk = (b_id == 4'hF);
+  assign write_error_line = write_error_walk ? 26'd0 : line[b_id[INDEX_BITS-1:0]];
+
   always_comb begin
     for (int k = 0; k < LB; k++) begin
       b_release[k] = is_victim[k] && (write_done[k] || (b_valid && (b_id == 4'(k)))) && !entry_hold[k];
diff -ruN a/rtl/l1c_lockstep.sv b/rtl/l1c_lockstep.sv
--- a/rtl/l1c_lockstep.sv
+++ b/rtl/l1c_lockstep.sv
@@ -83,6 +83,12 @@
   input  logic [6:0]   b_channels,
   input  logic         b_lockstep_error,
 
+  // FAILED WRITE-BACKS
+  input  logic         a_write_error,
+  input  logic         b_write_error,
+  output logic         b_write_error_own,    // B's failure, from its own port
+  output logic         write_error_pulse,    // two cycles after the failure, beside the mismatch flop
+
   output logic         mismatch,
   output logic [25:0]  mismatch_line
 );
@@ -449,4 +455,25 @@
     end
   end
 
+  // WRITE-BACK FAILURE PULSE
+  // Cache B's response in lockstep is A's copy, which A has already reported. The source is taken from the cycle of
+  // B's handshake, so a failure on port B just before the swap into lockstep still counts, and a copy still in the
+  // delay line when lockstep ends does not. The pulse bypasses the mismatch records.
+  logic b_own_port;
+  logic write_error_stage;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      b_own_port <= 1'b1;
+      write_error_stage <= 1'b0;
+      write_error_pulse <= 1'b0;
+    end else begin
+      b_own_port <= ~lockstep;
+      write_error_stage <= a_write_error | b_write_error_own;
+      write_error_pulse <= write_error_stage;
+    end
+  end
+
+  assign b_write_error_own = b_write_error & b_own_port;
+
 endmodule
diff -ruN a/rtl/l1c_pair.sv b/rtl/l1c_pair.sv
--- a/rtl/l1c_pair.sv
+++ b/rtl/l1c_pair.sv
@@ -242,6 +242,9 @@
   logic         lockstep_error_a;
   logic         poison_valid_a;
   logic [25:0]  poison_line_a;
+  logic         write_error_a;
+  logic         write_error_walk_a;
+  logic [25:0]  write_error_line_a;
 
   // CACHE B WIRES
   logic         b_req_valid;
@@ -302,6 +305,11 @@
   logic         lockstep_error_b;
   logic         poison_valid_b;
   logic [25:0]  poison_line_b;
+  logic         write_error_b;
+  logic         write_error_own_b;
+  logic         write_error_pulse;
+  logic         write_error_walk_b;
+  logic [25:0]  write_error_line_b;
 
   // SHARED INJECTION AND COMPARATOR WIRES
   logic         inject_tag;
@@ -417,7 +425,10 @@
     .ecc_tag_uncorrected  (ecc_events_a[3]),
     .lockstep_error       (lockstep_error_a),
     .poison_valid         (poison_valid_a),
-    .poison_line          (poison_line_a)
+    .poison_line          (poison_line_a),
+    .write_error          (write_error_a),
+    .write_error_walk     (write_error_walk_a),
+    .write_error_line     (write_error_line_a)
   );
 
   // CACHE B
@@ -459,7 +470,7 @@
     .bvalid               (b_bvalid),
     .bready               (cache_b_bready),
     .bid                  (b_bid),
-    .bresp                (b_bresp),
+    .bresp                (axi_b_bresp),            // cache B records failures of its own port only
     .arvalid              (cache_b_arvalid),
     .arready              (b_arready),
     .arid                 (axi_b_arid),
@@ -522,7 +533,10 @@
     .ecc_tag_uncorrected  (ecc_events_b[3]),
     .lockstep_error       (lockstep_error_b),
     .poison_valid         (poison_valid_b),
-    .poison_line          (poison_line_b)
+    .poison_line          (poison_line_b),
+    .write_error          (write_error_b),
+    .write_error_walk     (write_error_walk_b),
+    .write_error_line     (write_error_line_b)
   );
 
   // LOCKSTEP COPY AND COMPARATOR
@@ -596,6 +610,10 @@
     .b_evict_data       (evict_data_b),
     .b_channels         ({cache_b_arvalid, cache_b_awvalid, cache_b_wvalid, cache_b_crvalid, cache_b_cdvalid, cache_b_rack, cache_b_wack}),
     .b_lockstep_error   (lockstep_error_b),
+    .a_write_error      (write_error_a),
+    .b_write_error      (write_error_b),
+    .b_write_error_own  (write_error_own_b),
+    .write_error_pulse  (write_error_pulse),
     .mismatch           (compare_mismatch),
     .mismatch_line      (mismatch_line)
   );
@@ -652,6 +670,12 @@
     .poison_line_a    (poison_line_a),
     .poison_valid_b   (poison_valid_b),
     .poison_line_b    (poison_line_b),
+    .write_error_a      (write_error_a),
+    .write_error_walk_a (write_error_walk_a),
+    .write_error_line_a (write_error_line_a),
+    .write_error_b      (write_error_own_b),
+    .write_error_walk_b (write_error_walk_b),
+    .write_error_line_b (write_error_line_b),
     .mode_request     (mode_request),
     .mode_target      (mode_target),
     .inject_fill_arm  (inject_fill_arm),
@@ -697,7 +721,7 @@
   assign ace_b_cdvalid = cache_b_cdvalid & ~lockstep & core_rst_n;
 
   // SAFETY AND RING OUTPUTS
-  assign mismatch = compare_mismatch & core_rst_n;
+  assign mismatch = (compare_mismatch | write_error_pulse) & core_rst_n;
   assign ring_out_valid = ring_out_valid_node & ring_rst_n_sync;
 
 endmodule
diff -ruN a/rtl/l1c_ring_node.sv b/rtl/l1c_ring_node.sv
--- a/rtl/l1c_ring_node.sv
+++ b/rtl/l1c_ring_node.sv
@@ -25,6 +25,12 @@
   input  logic [25:0] poison_line_a,
   input  logic        poison_valid_b,
   input  logic [25:0] poison_line_b,
+  input  logic        write_error_a,
+  input  logic        write_error_walk_a,
+  input  logic [25:0] write_error_line_a,
+  input  logic        write_error_b,
+  input  logic        write_error_walk_b,
+  input  logic [25:0] write_error_line_b,
 
   // CONTROL
   output logic        mode_request,
@@ -224,6 +230,12 @@
     .poison_line_a    (poison_line_a),
     .poison_valid_b   (poison_valid_b),
     .poison_line_b    (poison_line_b),
+    .write_error_a      (write_error_a),
+    .write_error_walk_a (write_error_walk_a),
+    .write_error_line_a (write_error_line_a),
+    .write_error_b      (write_error_b),
+    .write_error_walk_b (write_error_walk_b),
+    .write_error_line_b (write_error_line_b),
     .mode_request     (mode_request),
     .mode_target      (mode_target),
     .inject_fill_arm  (inject_fill_arm),
diff -ruN a/rtl/l1c_ring_regs.sv b/rtl/l1c_ring_regs.sv
--- a/rtl/l1c_ring_regs.sv
+++ b/rtl/l1c_ring_regs.sv
@@ -23,6 +23,12 @@
   input  logic [25:0] poison_line_a,
   input  logic        poison_valid_b,
   input  logic [25:0] poison_line_b,
+  input  logic        write_error_a,        // failed WriteBack
+  input  logic        write_error_walk_a,
+  input  logic [25:0] write_error_line_a,
+  input  logic        write_error_b,
+  input  logic        write_error_walk_b,
+  input  logic [25:0] write_error_line_b,
 
   // CONTROL
   output logic        mode_request,
@@ -50,7 +56,11 @@
   localparam logic [7:0] ADDR_INJECT_FILL = 8'h09;
   localparam logic [7:0] ADDR_INJECT_ARRAY = 8'h0A;
   localparam logic [7:0] ADDR_MODE_CYCLES = 8'h0B;
-  localparam logic [31:0] BLOCK_ID = 32'h4C314301;
+  localparam logic [7:0] ADDR_WB_ERROR_A = 8'h0C;
+  localparam logic [7:0] ADDR_WB_LINE_A = 8'h0D;
+  localparam logic [7:0] ADDR_WB_ERROR_B = 8'h0E;
+  localparam logic [7:0] ADDR_WB_LINE_B = 8'h0F;
+  localparam logic [31:0] BLOCK_ID = 32'h4C314302;
 
   // REQUEST CROSSING
   logic        request_sync;
@@ -110,6 +120,8 @@
   logic clear_poison_b;
   logic write_inject_fill;
   logic write_inject_array;
+  logic clear_write_error_a;
+  logic clear_write_error_b;
 
   assign write_strobe = access & command_write;
   assign write_ctrl = write_strobe & (command_address == ADDR_CTRL);
@@ -190,6 +202,71 @@
     end
   end
 
+  // WRITE-BACK ERROR RECORDS
+  // A failure in the cycle of a clear is recorded after the clear, so that no failed WriteBack goes unreported.
+  logic        write_error_seen_a;
+  logic        write_error_seen_b;
+  logic [6:0]  write_error_count_a;
+  logic [6:0]  write_error_count_b;
+  logic        write_error_first_walk_a;
+  logic        write_error_first_walk_b;
+  logic [25:0] write_error_first_line_a;
+  logic [25:0] write_error_first_line_b;
+
+  // A clear must carry the count it clears, so failures after software's read survive its clear.
+  assign clear_write_error_a = write_strobe & (command_address == ADDR_WB_ERROR_A) & (command_bit == write_error_count_a);
+  assign clear_write_error_b = write_strobe & (command_address == ADDR_WB_ERROR_B) & (command_bit == write_error_count_b);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_error_seen_a <= 1'b0;
+      write_error_count_a <= '0;
+      write_error_first_walk_a <= 1'b0;
+      write_error_first_line_a <= '0;
+    end else if (write_error_a) begin
+      write_error_seen_a <= 1'b1;
+      if (clear_write_error_a) begin
+        write_error_count_a <= 7'd1;
+      end else if (write_error_count_a != 7'h7F) begin
+        write_error_count_a <= write_error_count_a + 7'd1;
+      end
+      if (~write_error_seen_a | clear_write_error_a) begin
+        write_error_first_walk_a <= write_error_walk_a;
+        write_error_first_line_a <= write_error_line_a;
+      end
+    end else if (clear_write_error_a) begin
+      write_error_seen_a <= 1'b0;
+      write_error_count_a <= '0;
+      write_error_first_walk_a <= 1'b0;
+      write_error_first_line_a <= '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_error_seen_b <= 1'b0;
+      write_error_count_b <= '0;
+      write_error_first_walk_b <= 1'b0;
+      write_error_first_line_b <= '0;
+    end else if (write_error_b) begin
+      write_error_seen_b <= 1'b1;
+      if (clear_write_error_b) begin
+        write_error_count_b <= 7'd1;
+      end else if (write_error_count_b != 7'h7F) begin
+        write_error_count_b <= write_error_count_b + 7'd1;
+      end
+      if (~write_error_seen_b | clear_write_error_b) begin
+        write_error_first_walk_b <= write_error_walk_b;
+        write_error_first_line_b <= write_error_line_b;
+      end
+    end else if (clear_write_error_b) begin
+      write_error_seen_b <= 1'b0;
+      write_error_count_b <= '0;
+      write_error_first_walk_b <= 1'b0;
+      write_error_first_line_b <= '0;
+    end
+  end
+
   // FILL INJECTION
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -232,7 +309,7 @@
     if (access) begin
       case (command_address)
         ADDR_ID: rdata <= BLOCK_ID;
-        ADDR_STATUS: rdata <= {29'd0, mismatch_sticky, mode_busy, lockstep};
+        ADDR_STATUS: rdata <= {27'd0, write_error_seen_b, write_error_seen_a, mismatch_sticky, mode_busy, lockstep};
         ADDR_MISMATCH_COUNT: rdata <= {16'd0, mismatch_count};
         ADDR_MISMATCH_ADDR: rdata <= {mismatch_first_line, 6'd0};
         ADDR_ECC_A: rdata <= {ecc_count[3], ecc_count[2], ecc_count[1], ecc_count[0]};
@@ -242,6 +319,10 @@
         ADDR_INJECT_FILL: rdata <= {23'd0, inject_fill_arm, 1'b0, inject_fill_bit};
         ADDR_INJECT_ARRAY: rdata <= {21'd0, inject_cache_b, inject_tag, inject_array_arm, 1'b0, inject_bit};
         ADDR_MODE_CYCLES: rdata <= {16'd0, mode_cycles};
+        ADDR_WB_ERROR_A: rdata <= {25'd0, write_error_count_a};
+        ADDR_WB_LINE_A: rdata <= {write_error_first_line_a, 4'd0, write_error_first_walk_a, write_error_seen_a};
+        ADDR_WB_ERROR_B: rdata <= {25'd0, write_error_count_b};
+        ADDR_WB_LINE_B: rdata <= {write_error_first_line_b, 4'd0, write_error_first_walk_b, write_error_seen_b};
         default: rdata <= '0;
       endcase
     end
