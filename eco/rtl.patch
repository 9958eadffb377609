--- a/rtl/sf_rsp_in.sv
+++ b/rtl/sf_rsp_in.sv
@@ -25,7 +25,7 @@
   output logic [1:0][MATCH_BITS-1:0]    target,        // one-hot entry that the response applies to, or zero
   output logic [1:0][CLUSTERS-1:0]      clusters,
   output logic [1:0]                    passed,        // ACK or ACK_DIRTY: the clusters passed data
-  output logic [1:0]                    dirty,         // ACK_DIRTY
+  output logic [1:0]                    dirty,         // ACK_DIRTY naming a cluster
   output logic [1:0][3:0]               dirty_cluster, // lowest cluster named
 
   // STALE RESPONSES
@@ -79,6 +79,7 @@
   logic [1:0]                    passed_q;
   logic [1:0]                    dirty_q;
   logic [1:0]                    stale_now;
+  logic [1:0]                    empty;           // the mask taken with the response named no cluster
 
   assign taken[0] = rsp0_valid && rsp0_ready;
   assign taken[1] = rsp1_valid && rsp1_ready;
@@ -124,17 +125,53 @@
 
     assign target[c] = applied;
     assign passed[c] = passed_q[c];
-    assign dirty[c] = dirty_q[c];
+    assign dirty[c] = dirty_q[c] && !empty[c];
     assign dirty_cluster[c] = lowest_cluster(clusters_q[c]);
   end
 
   assign clusters = clusters_q;
 
+  // EMPTY CLUSTER MASK
+  // A zero detect of each channel's mask, taken from the pin registers' inputs
+  // and registered beside them, gate by gate as the spare cells build it. The
+  // register has no reset, since it loads every cycle and is read only with an
+  // applied response.
+  logic [1:0] mask_named;
+  logic [1:0] mask_named_q;
+
+  for (genvar c = 0; c < 2; c++) begin : g_empty
+    logic [7:0] none_of_two;
+    logic [3:0] any_of_four;
+    logic [1:0] none_of_eight;
+
+    for (genvar i = 0; i < 8; i++) begin : g_two
+      assign none_of_two[i] = !(data[c][6 + 2 * i] || data[c][7 + 2 * i]);
+    end
+
+    for (genvar i = 0; i < 4; i++) begin : g_four
+      assign any_of_four[i] = !(none_of_two[2 * i] && none_of_two[2 * i + 1]);
+    end
+
+    for (genvar i = 0; i < 2; i++) begin : g_eight
+      assign none_of_eight[i] = !(any_of_four[2 * i] || any_of_four[2 * i + 1]);
+    end
+
+    assign mask_named[c] = !(none_of_eight[0] && none_of_eight[1]);
+
+    always_ff @(posedge clk) begin
+      mask_named_q[c] <= mask_named[c];
+    end
+
+    assign empty[c] = !mask_named_q[c];
+  end
+
   // SECOND DIRTY ACKNOWLEDGEMENT
   // An applied ACK_DIRTY breaks the protocol when it names more than one
-  // cluster, when its entry already holds a dirty acknowledgement, or, on
-  // channel 1, when channel 0 applies an ACK_DIRTY to the same entry in the
-  // same cycle. The entry itself acts as before.
+  // cluster or none, when its entry already holds a dirty acknowledgement, or,
+  // on channel 1, when channel 0 applies an ACK_DIRTY to the same entry in the
+  // same cycle. An ACK_DIRTY that names no cluster reaches the entries as an
+  // ACK, so it is no dirty acknowledgement for these rules. Otherwise the entry
+  // acts as before.
   logic [1:0] multiple;
   logic [1:0] earlier;
   logic       same_cycle;
@@ -145,9 +182,9 @@
     assign earlier[c] = (target[c] & entry_dirty) != '0;
   end
 
-  assign same_cycle = dirty_q[0] && (target[0] & target[1]) != '0;
-  assign second_now[0] = dirty_q[0] && target[0] != '0 && (multiple[0] || earlier[0]);
-  assign second_now[1] = dirty_q[1] && target[1] != '0 && (multiple[1] || earlier[1] || same_cycle);
+  assign same_cycle = dirty[0] && (target[0] & target[1]) != '0;
+  assign second_now[0] = dirty_q[0] && target[0] != '0 && (multiple[0] || earlier[0] || empty[0]);
+  assign second_now[1] = dirty_q[1] && target[1] != '0 && (multiple[1] || earlier[1] || same_cycle || empty[1]);
 
   // STALE RESPONSES
   // Logged a cycle after the check, which keeps the log's counter off the
