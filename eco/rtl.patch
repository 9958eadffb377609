--- a/rtl/sf_csr.sv
+++ b/rtl/sf_csr.sv
@@ -51,6 +51,7 @@
   input  logic [1:0]  proto_stale,
   input  logic [5:0]  proto_entry0,
   input  logic [5:0]  proto_entry1,
+  input  logic [1:0]  proto_dirty,
 
   // ERROR INJECTION
   output logic        inj_armed,
@@ -79,6 +80,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] KIND_OPCODE = 2'd1;
   localparam logic [1:0] KIND_STALE = 2'd2;
+  localparam logic [1:0] KIND_DIRTY = 2'd3;
 
   // MAPPED WORDS
   function automatic logic word_mapped(logic [9:0] word);
@@ -363,7 +365,8 @@
 
   // PROTOCOL ERRORS
   // Of several errors in one cycle the log keeps the illegal opcode, then
-  // the stale response on channel 0, then channel 1.
+  // the stale response on channel 0, then channel 1, then the second dirty
+  // acknowledgement on channel 0, then channel 1.
   always_ff @(posedge clk) begin
     if (rst) begin
       proto_err_q <= '0;
@@ -372,7 +375,7 @@
       proto_entry_q <= '0;
       proto_port_q <= '0;
     end else begin
-      proto_err_q <= saturating_add(clear_proto_err ? 16'd0 : proto_err_q, 3'(proto_opcode) + 3'(proto_stale[0]) + 3'(proto_stale[1]));
+      proto_err_q <= saturating_add(clear_proto_err ? 16'd0 : proto_err_q, 3'(proto_opcode) + 3'(proto_stale[0]) + 3'(proto_stale[1]) + 3'(proto_dirty[0]) + 3'(proto_dirty[1]));
       if (proto_opcode) begin
         proto_valid_q <= 1'b1;
         proto_kind_q <= KIND_OPCODE;
@@ -388,6 +391,16 @@
         proto_kind_q <= KIND_STALE;
         proto_entry_q <= proto_entry1;
         proto_port_q <= '0;
+      end else if (proto_dirty[0]) begin
+        proto_valid_q <= 1'b1;
+        proto_kind_q <= KIND_DIRTY;
+        proto_entry_q <= proto_entry0;
+        proto_port_q <= '0;
+      end else if (proto_dirty[1]) begin
+        proto_valid_q <= 1'b1;
+        proto_kind_q <= KIND_DIRTY;
+        proto_entry_q <= proto_entry1;
+        proto_port_q <= '0;
       end else if (clear_proto_err) begin
         proto_valid_q <= 1'b0;
         proto_kind_q <= '0;
--- a/rtl/sf_evict_buf.sv
+++ b/rtl/sf_evict_buf.sv
@@ -27,7 +27,8 @@
   output logic [EVICT_ENTRIES-1:0]               valid,
   output logic [EVICT_ENTRIES-1:0]               free,       // valid now, free from the next cycle
   output logic [EVICT_ENTRIES-1:0][LINE_BITS-1:0] line,
-  output logic [EVICT_ENTRIES-1:0]               home        // waits for a home completion
+  output logic [EVICT_ENTRIES-1:0]               home,       // waits for a home completion
+  output logic [EVICT_ENTRIES-1:0]               dirty       // an ACK_DIRTY has named the entry
 );
 
   for (genvar i = 0; i < EVICT_ENTRIES; i++) begin : g_entry
@@ -120,6 +121,7 @@
     assign valid[i] = valid_q;
     assign line[i] = line_q;
     assign home[i] = home_q;
+    assign dirty[i] = dirty_q;
   end
 
 endmodule
--- a/rtl/sf_rsp_in.sv
+++ b/rtl/sf_rsp_in.sv
@@ -19,6 +19,7 @@
   // ENTRY STATE
   input  logic [MATCH_BITS-1:0]         entry_valid,
   input  logic [MATCH_BITS-1:0]         entry_home,    // waits for a home completion
+  input  logic [MATCH_BITS-1:0]         entry_dirty,   // an ACK_DIRTY has named the entry
 
   // RESPONSES TO APPLY
   output logic [1:0][MATCH_BITS-1:0]    target,        // one-hot entry that the response applies to, or zero
@@ -30,7 +31,10 @@
   // STALE RESPONSES
   output logic [1:0]                    stale,
   output logic [ENTRY_ID_BITS-1:0]      stale_entry0,
-  output logic [ENTRY_ID_BITS-1:0]      stale_entry1
+  output logic [ENTRY_ID_BITS-1:0]      stale_entry1,
+
+  // SECOND DIRTY ACKNOWLEDGEMENTS
+  output logic [1:0]                    second_dirty   // logged with the stale responses' entries
 );
 
   localparam logic [MATCH_BITS-1:0] IMPLEMENTED = {{EVICT_ENTRIES{1'b1}}, TRACKER_MAX'((64'd1 << TRACKER_ENTRIES) - 64'd1)};
@@ -126,17 +130,39 @@
 
   assign clusters = clusters_q;
 
+  // SECOND DIRTY ACKNOWLEDGEMENT
+  // An applied ACK_DIRTY breaks the protocol when it names more than one
+  // cluster, when its entry already holds a dirty acknowledgement, or, on
+  // channel 1, when channel 0 applies an ACK_DIRTY to the same entry in the
+  // same cycle. The entry itself acts as before.
+  logic [1:0] multiple;
+  logic [1:0] earlier;
+  logic       same_cycle;
+  logic [1:0] second_now;
+
+  for (genvar c = 0; c < 2; c++) begin : g_second
+    assign multiple[c] = (clusters_q[c] & (clusters_q[c] - CLUSTERS'(1))) != '0;
+    assign earlier[c] = (target[c] & entry_dirty) != '0;
+  end
+
+  assign same_cycle = dirty_q[0] && (target[0] & target[1]) != '0;
+  assign second_now[0] = dirty_q[0] && target[0] != '0 && (multiple[0] || earlier[0]);
+  assign second_now[1] = dirty_q[1] && target[1] != '0 && (multiple[1] || earlier[1] || same_cycle);
+
   // STALE RESPONSES
   // Logged a cycle after the check, which keeps the log's counter off the
   // entry check's path.
   logic [1:0]                    stale_q;
   logic [1:0][ENTRY_ID_BITS-1:0] stale_entry_q;
+  logic [1:0]                    second_dirty_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       stale_q <= '0;
+      second_dirty_q <= '0;
     end else begin
       stale_q <= stale_now;
+      second_dirty_q <= second_now;
     end
   end
 
@@ -147,5 +173,6 @@
   assign stale = stale_q;
   assign stale_entry0 = stale_entry_q[0];
   assign stale_entry1 = stale_entry_q[1];
+  assign second_dirty = second_dirty_q;
 
 endmodule
--- a/rtl/sf_slice.sv
+++ b/rtl/sf_slice.sv
@@ -190,6 +190,9 @@
   logic [EVICT_ENTRIES-1:0]             evict_free;
   logic [EVICT_ENTRIES-1:0][LINE_BITS-1:0] evict_lines;
   logic [EVICT_ENTRIES-1:0]             evict_homes;
+  logic [TRACKER_MAX-1:0]               tracker_dirty;
+  logic [EVICT_ENTRIES-1:0]             evict_dirty;
+  logic [1:0]                           rsp_second_dirty;
   logic [MATCH_BITS-1:0]                entry_valid;
   logic [TRACKER_MAX-1:0]               tracker_want;
   logic [TRACKER_MAX-1:0][63:0]         tracker_request;
@@ -514,7 +517,8 @@
     .line(tracker_lines),
     .holds(tracker_holding),
     .way(tracker_ways),
-    .home(tracker_homes)
+    .home(tracker_homes),
+    .dirty(tracker_dirty)
   );
 
   sf_evict_buf u_evict (
@@ -535,7 +539,8 @@
     .valid(evict_valid),
     .free(evict_free),
     .line(evict_lines),
-    .home(evict_homes)
+    .home(evict_homes),
+    .dirty(evict_dirty)
   );
 
   // RESPONSE CHANNELS
@@ -553,6 +558,7 @@
     .rsp1_data(rsp1_data),
     .entry_valid(entry_valid),
     .entry_home({evict_homes, tracker_homes}),
+    .entry_dirty({evict_dirty, tracker_dirty}),
     .target(rsp_target),
     .clusters(rsp_clusters),
     .passed(rsp_passed),
@@ -560,7 +566,8 @@
     .dirty_cluster(rsp_dirty_cluster),
     .stale(rsp_stale),
     .stale_entry0(stale_entry0),
-    .stale_entry1(stale_entry1)
+    .stale_entry1(stale_entry1),
+    .second_dirty(rsp_second_dirty)
   );
 
   // ORDERED NETWORK AND HOME PORT
@@ -633,6 +640,7 @@
     .proto_stale(rsp_stale),
     .proto_entry0(stale_entry0),
     .proto_entry1(stale_entry1),
+    .proto_dirty(rsp_second_dirty),
     .inj_armed(inj_armed),
     .inj_mask(inj_mask),
     .inj_way(inj_way),
--- a/rtl/sf_tracker.sv
+++ b/rtl/sf_tracker.sv
@@ -38,7 +38,8 @@
   output logic [TRACKER_MAX-1:0][LINE_BITS-1:0] line,
   output logic [TRACKER_MAX-1:0]               holds,
   output logic [TRACKER_MAX-1:0][1:0]          way,
-  output logic [TRACKER_MAX-1:0]               home
+  output logic [TRACKER_MAX-1:0]               home,
+  output logic [TRACKER_MAX-1:0]               dirty           // an ACK_DIRTY has named the entry
 );
 
   for (genvar i = 0; i < TRACKER_MAX; i++) begin : g_entry
@@ -154,6 +155,7 @@
       assign holds[i] = holds_q;
       assign way[i] = way_q;
       assign home[i] = home_q;
+      assign dirty[i] = dirty_q;
     end else begin : g_absent
       assign home_want[i] = 1'b0;
       assign home_request[i] = '0;
@@ -163,6 +165,7 @@
       assign holds[i] = 1'b0;
       assign way[i] = '0;
       assign home[i] = 1'b0;
+      assign dirty[i] = 1'b0;
     end
   end
 
