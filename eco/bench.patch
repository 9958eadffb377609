--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -521,11 +521,13 @@
       end
     endfunction
 
-    // An ACK_DIRTY that names several clusters, or follows one applied to the entry in an earlier cycle or on channel
-    // 0 in this one, is a second dirty acknowledgement. The write-back names the lowest cluster of the last one, of
-    // channel 0's in a cycle with both.
+    // An ACK_DIRTY that names several clusters or none, or follows one applied to the entry in an earlier cycle or
+    // on channel 0 in this one, is a second dirty acknowledgement. One that names no cluster then acts as an ACK with
+    // an empty mask, so it marks nothing dirty. The write-back names the lowest cluster of the last one that names
+    // any, of channel 0's in a cycle with both.
     function void dirty_ack(sf_alloc a, int ch, bit [15:0] mask, longint t);
-      if (a.dirty || $countones(mask) > 1) log_event(3 + ch, 2'd3, a.entry, t);
+      if (a.dirty || $countones(mask) != 1) log_event(3 + ch, 2'd3, a.entry, t);
+      if (mask == '0) return;
       if (!(a.dirty && a.dirty_edge == t)) begin
         for (int c = CLUSTERS - 1; c >= 0; c--) if (mask[c]) a.dirty_cluster = c;
       end
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -2027,14 +2027,24 @@
   // SECOND DIRTY ACKNOWLEDGEMENTS
 
   // Responses of one case, in the order pushed: channel, type, mask and cycle from the first. A stale one names a
-  // free tracker entry instead of the case's entry.
+  // free tracker entry instead of the case's entry (STALE_FREE), or the case's entry once it waits for its
+  // completion (STALE_PHASE).
   int plan_channel [$];
   bit [1:0] plan_kind [$];
   bit [15:0] plan_mask [$];
   int plan_offset [$];
-  bit plan_stale [$];
+  int plan_stale [$];
+  bit plan_read;                           // the tracker entry reads for its requester instead
+  bit plan_empty_done;                     // the completion comes with an empty mask
 
-  function automatic void plan_add(int channel, bit [1:0] kind, bit [15:0] mask, int offset, bit stale = 0);
+  localparam int STALE_FREE = 1;
+  localparam int STALE_PHASE = 2;
+  localparam int DIRTY_FORMS = 11;
+  localparam int EMPTY_FORMS = 17;
+  localparam int NAMED_FORMS = 2 * CLUSTERS;
+  localparam int DIRTY_CASES = 2 * (DIRTY_FORMS + EMPTY_FORMS) + NAMED_FORMS;
+
+  function automatic void plan_add(int channel, bit [1:0] kind, bit [15:0] mask, int offset, int stale = 0);
     plan_channel.push_back(channel);
     plan_kind.push_back(kind);
     plan_mask.push_back(mask);
@@ -2043,7 +2053,7 @@
   endfunction
 
   // Each form with its holders, responses, the PROTO_ERR count and PROTO_ERR_INFO it leaves, and the cluster that
-  // the write-back names
+  // the write-back names (-1 for no write-back)
   function automatic string dirty_plan(input int form, output bit [15:0] holders, output int errors,
                                        output bit [1:0] kind, output bit stale_logged, output int cluster);
     plan_channel.delete();
@@ -2051,6 +2061,8 @@
     plan_mask.delete();
     plan_offset.delete();
     plan_stale.delete();
+    plan_read = 0;
+    plan_empty_done = 0;
     holders = 16'h0018;
     errors = 1;
     kind = 2'd3;
@@ -2118,7 +2130,7 @@
       end
       9: begin
         plan_add(0, ACK_DIRTY, 16'h0008, 0);
-        plan_add(0, ACK, 16'h0002, 3, 1);
+        plan_add(0, ACK, 16'h0002, 3, STALE_FREE);
         plan_add(1, ACK_DIRTY, 16'h0010, 3);
         errors = 2;
         kind = 2'd2;
@@ -2126,25 +2138,209 @@
         cluster = 4;
         return "a stale response on channel 0 in the same cycle";
       end
-      default: begin
+      10: begin
         plan_add(0, ACK_DIRTY, 16'h0008, 0);
         plan_add(0, ACK_DIRTY, 16'h0010, 3);
-        plan_add(1, HOME_DONE, 16'h0000, 3, 1);
+        plan_add(1, HOME_DONE, 16'h0000, 3, STALE_FREE);
         errors = 2;
         kind = 2'd2;
         stale_logged = 1;
         cluster = 4;
         return "a stale response on channel 1 in the same cycle";
       end
+
+      // An ACK_DIRTY that names no cluster is counted, and otherwise acts as an ACK with an empty mask. The first
+      // form, to an eviction entry, is cluster 5's clean victim.
+      11: begin
+        holders = 16'h0020;
+        plan_add(0, ACK_DIRTY, 16'h0000, 0);
+        plan_add(0, ACK, 16'h0020, 3);
+        cluster = -1;
+        return "an empty ACK_DIRTY, then ACK";
+      end
+      12: begin
+        plan_add(1, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK_NO_DATA, 16'h0018, 3);
+        cluster = -1;
+        return "an empty ACK_DIRTY on channel 1, then ACK_NO_DATA";
+      end
+      13: begin
+        plan_add(0, ACK, 16'h0018, 0);
+        plan_add(1, ACK_DIRTY, 16'h0000, 0);
+        cluster = -1;
+        return "an empty ACK_DIRTY on channel 1 beside the last ACK";
+      end
+      14: begin
+        plan_add(0, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK_DIRTY, 16'h0008, 0);
+        plan_add(0, ACK, 16'h0010, 3);
+        return "an empty ACK_DIRTY on channel 0 beside one naming cluster 3 on channel 1";
+      end
+      15: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK, 16'h0010, 3);
+        return "an ACK_DIRTY naming cluster 3 on channel 0 beside an empty one on channel 1";
+      end
+      16: begin
+        plan_add(0, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK_DIRTY, 16'h0000, 0);
+        plan_add(0, ACK, 16'h0018, 3);
+        errors = 2;
+        cluster = -1;
+        return "empty ACK_DIRTY responses on both channels in one cycle";
+      end
+      17: begin
+        plan_add(0, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK_DIRTY, 16'h0008, 3);
+        plan_add(0, ACK, 16'h0010, 6);
+        return "an empty ACK_DIRTY before one naming cluster 3";
+      end
+      18: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK_DIRTY, 16'h0000, 3);
+        plan_add(0, ACK, 16'h0010, 6);
+        return "an empty ACK_DIRTY after one naming cluster 3";
+      end
+      19: begin
+        plan_add(1, ACK_DIRTY, 16'h0008, 0);
+        plan_add(0, ACK_DIRTY, 16'h0000, 3);
+        plan_add(1, ACK_DIRTY, 16'h0010, 3);
+        errors = 2;
+        cluster = 4;
+        return "an empty ACK_DIRTY beside a second one, both after one naming cluster 3";
+      end
+      20: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK_DIRTY, 16'h0000, 0, STALE_FREE);
+        plan_add(0, ACK, 16'h0010, 3);
+        errors = 1;
+        kind = 2'd2;
+        stale_logged = 1;
+        return "a stale empty ACK_DIRTY on channel 1 beside one naming cluster 3";
+      end
+      21: begin
+        plan_add(0, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK, 16'h0002, 0, STALE_FREE);
+        plan_add(0, ACK, 16'h0018, 3);
+        errors = 2;
+        kind = 2'd2;
+        stale_logged = 1;
+        cluster = -1;
+        return "an empty ACK_DIRTY on channel 0 beside a stale response on channel 1";
+      end
+      22: begin
+        plan_add(0, ACK_DIRTY, 16'h0000, 0, STALE_FREE);
+        plan_add(1, ACK_DIRTY, 16'h0000, 0);
+        plan_add(1, ACK, 16'h0018, 3);
+        errors = 2;
+        kind = 2'd2;
+        stale_logged = 1;
+        cluster = -1;
+        return "a stale empty ACK_DIRTY on channel 0 beside an empty one on channel 1";
+      end
+      23: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK, 16'h0010, 0);
+        plan_add(0, ACK_DIRTY, 16'h0000, 4, STALE_PHASE);
+        kind = 2'd2;
+        return "an empty ACK_DIRTY to the entry while it waits for its write-back";
+      end
+
+      // ACK, ACK_NO_DATA and HOME_DONE with an empty mask are not counted
+      24: begin
+        plan_add(0, ACK, 16'h0000, 0);
+        plan_add(1, ACK, 16'h0018, 3);
+        errors = 0;
+        kind = 2'd0;
+        cluster = -1;
+        return "an empty ACK, then ACK";
+      end
+      25: begin
+        plan_add(1, ACK_NO_DATA, 16'h0000, 0);
+        plan_add(0, ACK_NO_DATA, 16'h0018, 3);
+        errors = 0;
+        kind = 2'd0;
+        cluster = -1;
+        plan_read = 1;
+        return "an empty ACK_NO_DATA, then ACK_NO_DATA";
+      end
+      26: begin
+        plan_add(0, ACK, 16'h0000, 0);
+        plan_add(0, ACK_NO_DATA, 16'h0018, 3);
+        errors = 0;
+        kind = 2'd0;
+        cluster = -1;
+        return "an empty ACK, then ACK_NO_DATA";
+      end
+      27: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK, 16'h0010, 0);
+        errors = 0;
+        kind = 2'd0;
+        plan_empty_done = 1;
+        return "a completion with an empty mask";
+      end
+
+      // One ACK_DIRTY naming each cluster on each channel, which the zero detect must pass. Cluster 3, the holder,
+      // answers ACK on the other channel in the same cycle.
+      default: begin
+        int named = (form - DIRTY_FORMS - EMPTY_FORMS) % CLUSTERS;
+        int channel = (form - DIRTY_FORMS - EMPTY_FORMS) / CLUSTERS;
+        holders = 16'h0008;
+        plan_add(channel, ACK_DIRTY, 16'd1 << named, 0);
+        if (named != 3) plan_add(1 - channel, ACK, 16'h0008, 0);
+        errors = 0;
+        kind = 2'd0;
+        cluster = named;
+        return $sformatf("one ACK_DIRTY naming cluster %0d on channel %0d", named, channel);
+      end
     endcase
   endfunction
 
-  localparam int DIRTY_FORMS = 11;
+  // Case k: the forms that name clusters at sets 730 on, and those with empty masks at sets 940 on, each to a
+  // tracker and to an eviction entry, then the named clusters to tracker entries at sets 200 on
+  function automatic void dirty_case_of(input int k, output int set, output bit evict, output int form);
+    int n;
+    if (k < 2 * DIRTY_FORMS) begin
+      set = 730 + 3 * k;
+      evict = k % 2;
+      form = k / 2;
+    end else if (k < 2 * (DIRTY_FORMS + EMPTY_FORMS)) begin
+      n = k - 2 * DIRTY_FORMS;
+      set = 940 + 2 * n;
+      evict = n % 2;
+      form = DIRTY_FORMS + n / 2;
+    end else begin
+      n = k - 2 * (DIRTY_FORMS + EMPTY_FORMS);
+      set = 200 + 2 * n;
+      evict = 0;
+      form = DIRTY_FORMS + EMPTY_FORMS + n;
+    end
+  endfunction
+
+  // Clears the mask of the bench's own completion of an entry once it is queued, well before it is due
+  task automatic empty_completion(input int entry);
+    for (int k = 0; k < 400; k++) begin
+      for (int ch = 0; ch < 2; ch++) begin
+        foreach (bench.responses[ch][i]) begin
+          response_t r = bench.responses[ch][i];
+          if (r.data[23:22] == HOME_DONE && int'(r.data[5:0]) == entry) begin
+            r.data[21:6] = '0;
+            bench.responses[ch][i] = r;
+            return;
+          end
+        end
+      end
+      wait_cycles(1);
+    end
+    bench.fail($sformatf("no completion of entry %0d was queued", entry));
+  endtask
 
   // The holders of line L get a snoop (SNP_SHARED from cluster 7) or a back-invalidate (from cluster 11's miss in
   // L's full set), and the case's responses replace the bench's own answers. Clusters that claim modified data
   // without holding the line keep memory's version, so that the data check follows the write-back. Cluster 6's
-  // RD_UNIQUE of L waits for the entry, and cluster 13 reads another line meanwhile.
+  // RD_UNIQUE of L is parked on the entry before the responses come, and cluster 13 reads another line meanwhile.
   task automatic second_dirty_case(input int set, input bit evict, input int form);
     bit [45:0] l = line_at(set, 0);
     bit [45:0] miss = line_at(set, 4);
@@ -2162,6 +2358,8 @@
     longint start;
     longint base;
     longint done;
+    longint last_ack = 0;
+    longint free_edge;
     bit [31:0] data;
     bit [1:0] response;
     int entry;
@@ -2203,20 +2401,21 @@
       for (int c = 0; c < CLUSTERS; c++)
         if (plan_mask[k][c] && !bench.clusters.holds[c].exists(l)) bench.clusters.kept[c][l] = bench.clusters.memory_version(l);
     end
-    base = bench.cyc + 2;
+    base = bench.cyc + 12;
     foreach (plan_kind[k])
-      bench.push_response(plan_channel[k], plan_kind[k], plan_stale[k] ? stale_entry : entry, plan_mask[k],
-                          base + plan_offset[k]);
+      bench.push_response(plan_channel[k], plan_kind[k], plan_stale[k] == STALE_FREE ? stale_entry : entry,
+                          plan_mask[k], base + plan_offset[k]);
     bench.hold_acks = 0;
     bench.hold_back_inv_acks = 0;
     send(2, RD_UNIQUE, 6, l);
     send(1, RD_SHARED, 13, line_at(set + 1, 0));
+    if (plan_empty_done) empty_completion(entry);
     settle_traffic();
     foreach (bench.clusters.kept[c]) bench.clusters.kept[c].delete(l);
 
     // The responses went in the cycles planned
     foreach (plan_kind[k]) begin
-      bit [23:0] sent = {plan_kind[k], plan_mask[k], 6'(plan_stale[k] ? stale_entry : entry)};
+      bit [23:0] sent = {plan_kind[k], plan_mask[k], 6'(plan_stale[k] == STALE_FREE ? stale_entry : entry)};
       longint seen = NEVER;
       for (int n = log_first; n < bench.response_log.size() && seen == NEVER; n++) begin
         if (bench.response_log[n].data == sent && !(n inside {used})) begin
@@ -2228,36 +2427,58 @@
       if (seen == NEVER || seen - taken[0] != plan_offset[k] - plan_offset[0])
         bench.fail($sformatf("%s: response %0d taken at edge %0d, not %0d cycles after the first", what, k, seen,
                              plan_offset[k] - plan_offset[0]));
+      if (plan_stale[k] == 0 && plan_kind[k] != HOME_DONE && seen != NEVER && seen > last_ack) last_ack = seen;
     end
 
-    // One write-back, from the entry, naming the cluster that the form gives
+    // The entry's own home request: one write-back naming the cluster that the form gives, the requester's read, or
+    // none. Without one the entry frees two edges after its last acknowledgement, else two after its completion.
     count = 0;
     foreach (bench.home_log[n]) if (bench.home_log[n].cycle >= start && bench.home_log[n].data[45:0] == l &&
-                                    bench.home_log[n].data[53:52] == WRITE_BACK) count++;
-    i = bench.find_home(l, WRITE_BACK, start);
-    if (count != 1 || i < 0) begin
-      bench.fail($sformatf("%s: %0d write-backs of line %012h, expected one", what, count, l));
+                                    (bench.home_log[n].data[53:52] == WRITE_BACK || bench.home_log[n].from_entry))
+      count++;
+    i = -1;
+    if (want_cluster >= 0) begin
+      i = bench.find_home(l, WRITE_BACK, start);
+      if (count != 1 || i < 0) begin
+        bench.fail($sformatf("%s: %0d write-backs or entry requests of line %012h, expected one write-back", what,
+                             count, l));
+        return;
+      end
+      if (!bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
+          int'(bench.home_log[i].data[57:54]) != want_cluster || bench.home_log[i].data[61:58] != 0)
+        bench.fail($sformatf("%s: write-back %016h, expected one from entry %0d naming cluster %0d", what,
+                             bench.home_log[i].data, entry, want_cluster));
+    end else if (plan_read && !evict) begin
+      i = bench.find_home(l, READ_SHARED, start);
+      if (count != 1 || i < 0 || !bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
+          bench.home_log[i].data[57:54] != 7) begin
+        bench.fail($sformatf("%s: %0d write-backs or entry requests of line %012h, expected entry %0d's read for cluster 7",
+                             what, count, l, entry));
+        return;
+      end
+    end else if (count != 0) begin
+      bench.fail($sformatf("%s: %0d write-backs or entry requests of line %012h, expected none", what, count, l));
       return;
     end
-    if (!bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
-        int'(bench.home_log[i].data[57:54]) != want_cluster || bench.home_log[i].data[61:58] != 0)
-      bench.fail($sformatf("%s: write-back %016h, expected one from entry %0d naming cluster %0d", what,
-                           bench.home_log[i].data, entry, want_cluster));
-    if (bench.home_log[i].cycle < taken[$] + 3)
-      bench.fail($sformatf("%s: write-back in cycle %0d, before the last response at edge %0d was applied", what,
-                           bench.home_log[i].cycle, taken[$]));
-
-    // The entry frees on the write-back's completion, and cluster 6's RD_UNIQUE serializes after it
-    done = bench.find_response(entry, HOME_DONE, bench.home_log[i].cycle);
-    if (done == NEVER) bench.fail($sformatf("%s: no completion of entry %0d", what, entry));
+    if (i >= 0) begin
+      if (bench.home_log[i].cycle < last_ack + 3)
+        bench.fail($sformatf("%s: entry request in cycle %0d, before the last acknowledgement at edge %0d was applied",
+                             what, bench.home_log[i].cycle, last_ack));
+      done = bench.find_response(entry, HOME_DONE, bench.home_log[i].cycle);
+      if (done == NEVER) bench.fail($sformatf("%s: no completion of entry %0d", what, entry));
+      free_edge = done + 2;
+    end else free_edge = last_ack + 2;
+
+    // Cluster 6's RD_UNIQUE, parked on the entry, serializes in the cycle in which the entry frees or at most four
+    // after it, and leaves two cycles after it serializes
     j = evict ? bench.find_home(l, READ_UNIQUE, start) : bench.find_ord(l, SNP_INV, start);
     if (j < 0) begin
       bench.fail($sformatf("%s: cluster 6's RD_UNIQUE of line %012h sent nothing", what, l));
     end else begin
       longint sent_cycle = evict ? bench.home_log[j].cycle : bench.ord_log[j].cycle;
-      if (sent_cycle < done + 4)
-        bench.fail($sformatf("%s: cluster 6's RD_UNIQUE left in cycle %0d, before entry %0d freed at edge %0d", what,
-                             sent_cycle, entry, done));
+      if (sent_cycle < free_edge + 2 || sent_cycle > free_edge + 6)
+        bench.fail($sformatf("%s: cluster 6's RD_UNIQUE left in cycle %0d, expected %0d to %0d as entry %0d frees at edge %0d",
+                             what, sent_cycle, free_edge + 2, free_edge + 6, entry, free_edge));
       if (!evict && bench.ord_log[j].data[87:72] != (holders | 16'h0080))
         bench.fail($sformatf("%s: SNP_INV %022h, expected clusters %04h", what, bench.ord_log[j].data,
                              holders | 16'h0080));
@@ -2281,13 +2502,16 @@
   endtask
 
   // Second dirty acknowledgements to two entries in one cycle, the higher entry on channel 0: both count, and the log
-  // keeps channel 0's
+  // keeps channel 0's. The lines are assigned one by one, because the two-state simulator leaves the second element of
+  // an initializer of two function results zero.
   task automatic dirty_two_entries_case(input int set);
-    bit [45:0] lines [2] = '{line_at(set, 0), line_at(set + 1, 0)};
+    bit [45:0] lines [2];
     int entries [2];
     bit [31:0] data;
     bit [1:0] response;
     longint start = bench.cyc;
+    lines[0] = line_at(set, 0);
+    lines[1] = line_at(set + 1, 0);
     foreach (lines[n]) begin
       send(3, RD_SHARED, 3, lines[n]);
       send(0, RD_SHARED, 4, lines[n]);
@@ -2317,22 +2541,100 @@
     reg_check(REG_PROTO_ERR_INFO);
   endtask
 
+  // Two entries in one cycle, the higher on channel 0, where at least one response is an ACK_DIRTY that names no
+  // cluster: both count, and the log keeps channel 0's. An entry whose only ACK_DIRTY was empty gets ACK from both
+  // holders later, on channel 1 four cycles after channel 0 so that the two entries never free together, and sends
+  // no write-back. An RD_UNIQUE of each line, from clusters 6 and 9, is parked on its entry.
+  task automatic empty_two_entries_case(input int set, input int form);
+    bit [45:0] lines [2];
+    bit [15:0] masks [2];                  // channel 0's, to the higher entry, and channel 1's
+    int entries [2];
+    int ordered [2];
+    string what;
+    bit [31:0] data;
+    bit [1:0] response;
+    longint start = bench.cyc;
+    longint base;
+    case (form)
+      0: masks = '{16'h0000, 16'h0000};
+      1: masks = '{16'h0018, 16'h0000};
+      default: masks = '{16'h0000, 16'h0018};
+    endcase
+    what = $sformatf("ACK_DIRTY %04h on channel 0 and %04h on channel 1 to two entries", masks[0], masks[1]);
+    lines[0] = line_at(set, 0);
+    lines[1] = line_at(set + 1, 0);
+    foreach (lines[n]) begin
+      send(3, RD_SHARED, 3, lines[n]);
+      send(0, RD_SHARED, 4, lines[n]);
+    end
+    settle_traffic();
+    reg_write(REG_PROTO_ERR, 32'h0);
+    bench.hold_acks = 1;
+    foreach (lines[n]) begin
+      send(3, RD_SHARED, 7, lines[n]);
+      wait_entry(lines[n], 0, 0, entries[n]);
+    end
+    @(negedge clk);
+    ordered[0] = (entries[0] > entries[1]) ? entries[0] : entries[1];
+    ordered[1] = (entries[0] > entries[1]) ? entries[1] : entries[0];
+    foreach (entries[n]) drop_answers(entries[n]);
+    base = bench.cyc + 12;
+    for (int ch = 0; ch < 2; ch++) begin
+      bench.push_response(ch, ACK_DIRTY, ordered[ch], masks[ch], base);
+      if (masks[ch] == 0) bench.push_response(ch, ACK, ordered[ch], 16'h0018, base + 3 + 4 * ch);
+    end
+    bench.hold_acks = 0;
+    send(2, RD_UNIQUE, 6, lines[0]);
+    send(1, RD_UNIQUE, 9, lines[1]);
+    settle_traffic();
+    if (bench.find_response(ordered[0], ACK_DIRTY, start) != bench.find_response(ordered[1], ACK_DIRTY, start))
+      bench.fail($sformatf("%s: the two were not taken in one cycle", what));
+    axi_read(REG_PROTO_ERR, data, response);
+    if (data != 2) bench.fail($sformatf("%s: PROTO_ERR reads %0d, expected 2", what, data));
+    axi_read(REG_PROTO_ERR_INFO, data, response);
+    if (data != {1'b1, 13'd0, 2'd3, 2'd0, 6'(ordered[0]), 8'd0})
+      bench.fail($sformatf("%s: PROTO_ERR_INFO reads %08h, expected channel 0's entry %0d", what, data, ordered[0]));
+
+    // Each entry frees two edges after its last acknowledgement, or after the completion of its write-back, and the
+    // parked RD_UNIQUE of its line leaves two to six cycles after that
+    for (int ch = 0; ch < 2; ch++) begin
+      bit [45:0] l = lines[ordered[ch] == entries[0] ? 0 : 1];
+      int k = bench.find_home(l, WRITE_BACK, start);
+      int j = bench.find_ord(l, SNP_INV, start);
+      longint free_edge = NEVER;
+      if (masks[ch] == 0 && k >= 0)
+        bench.fail($sformatf("%s: write-back %016h after an empty ACK_DIRTY", what, bench.home_log[k].data));
+      if (masks[ch] != 0 && (k < 0 || bench.home_log[k].data[57:54] != 3 || int'(bench.home_log[k].data[51:46]) != ordered[ch]))
+        bench.fail($sformatf("%s: no write-back of line %012h from entry %0d naming cluster 3", what, l, ordered[ch]));
+      else if (masks[ch] != 0) free_edge = bench.find_response(ordered[ch], HOME_DONE, bench.home_log[k].cycle) + 2;
+      else free_edge = bench.find_response(ordered[ch], ACK, base) + 2;
+      if (j < 0 || free_edge >= NEVER || bench.ord_log[j].cycle < free_edge + 2 || bench.ord_log[j].cycle > free_edge + 6)
+        bench.fail($sformatf("%s: the RD_UNIQUE parked on entry %0d left in cycle %0d, expected two to six cycles after edge %0d",
+                             what, ordered[ch], j < 0 ? NEVER : bench.ord_log[j].cycle, free_edge));
+    end
+    reg_check(REG_PROTO_ERR);
+    reg_check(REG_PROTO_ERR_INFO);
+  endtask
+
   // An illegal opcode on port 1 and a response logged in a cycle that moves, one cycle per trial, from before the
   // opcode's to after it. The interface does not give the opcode's cycle, so a stale response finds it: the log
   // keeps the opcode up to the trial in which the response's cycle passes the opcode's. A second dirty
-  // acknowledgement is logged in the stale responses' cycle and ranks below the opcode too, so it must pass at the
-  // same trial.
+  // acknowledgement, one naming two clusters or none, is logged in the stale responses' cycle and ranks below the
+  // opcode too, so it must pass at the same trial. The holders answer an empty one with ACK three cycles later.
   task automatic illegal_dirty_sweep();
+    string names [3] = '{"stale", "second dirty", "empty ACK_DIRTY"};
+    bit [15:0] masks [3] = '{16'h0002, 16'h0018, 16'h0000};
     int stale_entry = bench.model.tracker_entries - 1;
-    int passed_at [2];
-    for (int dirty = 0; dirty < 2; dirty++) begin
-      passed_at[dirty] = -1;
+    int passed_at [3];
+    for (int form = 0; form < 3; form++) begin
+      passed_at[form] = -1;
       for (int d = 0; d < 13; d++) begin
-        bit [45:0] l = line_at(860 + d, 0);
+        bit [45:0] l = line_at(860 + d, form / 2);
+        longint trial_start = bench.cyc;
         bit [31:0] data;
         bit [1:0] response;
         int entry = stale_entry;
-        if (dirty) begin
+        if (form != 0) begin
           send(3, RD_SHARED, 3, l);
           settle_traffic();
           send(0, RD_SHARED, 4, l);
@@ -2345,34 +2647,40 @@
         @(negedge clk);
         drop_answers(entry);
         send(1, 4'hF, 5, line_at(880, d));
-        bench.push_response(0, dirty ? ACK_DIRTY : ACK, entry, dirty ? 16'h0018 : 16'h0002, bench.cyc + 2 + d);
+        bench.push_response(0, form != 0 ? ACK_DIRTY : ACK, entry, masks[form], bench.cyc + 2 + d);
+        if (form == 2) bench.push_response(0, ACK, entry, 16'h0018, bench.cyc + 5 + d);
         bench.hold_acks = 0;
         settle_traffic();
+        if (form == 2 && (bench.find_home(l, WRITE_BACK, trial_start) >= 0 || bench.entry_of(l, 0) >= 0))
+          bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: a write-back of line %012h, or its entry did not free",
+                               names[form], d, l));
         axi_read(REG_PROTO_ERR, data, response);
         if (data != 2) bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: PROTO_ERR reads %0d, expected 2",
-                                            dirty ? "second dirty" : "stale", d, data));
+                                            names[form], d, data));
         reg_check(REG_PROTO_ERR);
         axi_read(REG_PROTO_ERR_INFO, data, response);
         if (data == 32'h8001_0001) begin
-          if (passed_at[dirty] >= 0)
+          if (passed_at[form] >= 0)
             bench.fail($sformatf("PROTO_ERR_INFO went back to the illegal opcode at trial %0d", d));
-        end else if (data == {1'b1, 13'd0, dirty ? 2'd3 : 2'd2, 2'd0, 6'(entry), 8'd0}) begin
-          if (passed_at[dirty] < 0) passed_at[dirty] = d;
+        end else if (data == {1'b1, 13'd0, form != 0 ? 2'd3 : 2'd2, 2'd0, 6'(entry), 8'd0}) begin
+          if (passed_at[form] < 0) passed_at[form] = d;
         end else begin
           bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: PROTO_ERR_INFO reads %08h",
-                               dirty ? "second dirty" : "stale", d, data));
+                               names[form], d, data));
         end
         reg_write(REG_PROTO_ERR, 32'h0);
       end
     end
-    $display("responses logged after the illegal opcode from trial %0d (stale) and %0d (second dirty)", passed_at[0],
-             passed_at[1]);
-    if (passed_at[0] <= 0 || passed_at[1] <= 0)
-      bench.fail($sformatf("the log never kept the illegal opcode, or never passed it: trials %0d and %0d", passed_at[0],
-                           passed_at[1]));
-    else if (passed_at[1] != passed_at[0])
-      bench.fail($sformatf("a second dirty acknowledgement passed the illegal opcode's log at trial %0d, a stale response at %0d",
-                           passed_at[1], passed_at[0]));
+    $display("responses logged after the illegal opcode from trial %0d (stale), %0d (second dirty) and %0d (empty ACK_DIRTY)",
+             passed_at[0], passed_at[1], passed_at[2]);
+    if (passed_at[0] <= 0 || passed_at[1] <= 0 || passed_at[2] <= 0)
+      bench.fail($sformatf("the log never kept the illegal opcode, or never passed it: trials %0d, %0d and %0d",
+                           passed_at[0], passed_at[1], passed_at[2]));
+    for (int form = 1; form < 3; form++) begin
+      if (passed_at[form] != passed_at[0])
+        bench.fail($sformatf("the %s response passed the illegal opcode's log at trial %0d, a stale response at %0d",
+                             names[form], passed_at[form], passed_at[0]));
+    end
   endtask
 
   // MACRO WRITES
@@ -2620,9 +2928,16 @@
     stray_ack_case(440);
     dirty_pair_case(450);
 
-    // Second dirty acknowledgements, to a snoop's and to a back-invalidate's entry
-    for (int k = 0; k < 2 * DIRTY_FORMS; k++) second_dirty_case(730 + 3 * k, k % 2, k / 2);
+    // Second dirty acknowledgements and empty masks, to a snoop's and to a back-invalidate's entry
+    for (int k = 0; k < DIRTY_CASES; k++) begin
+      int set;
+      bit evict;
+      int form;
+      dirty_case_of(k, set, evict, form);
+      second_dirty_case(set, evict, form);
+    end
     dirty_two_entries_case(796);
+    for (int k = 0; k < 3; k++) empty_two_entries_case(1010 + 2 * k, k);
     illegal_dirty_sweep();
 
     // G3 and R6: an injection stored in the macro whose ways do not change, and a corrected or poisoned way written
