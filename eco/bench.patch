--- a/tb/sf_bench.sv
+++ b/tb/sf_bench.sv
@@ -1273,17 +1273,30 @@
     endfunction
 
     function void take_responses(sample_t s);
+      bit [1:0] taken;
+      bit [23:0] data [2];
+      sf_alloc named [2];
+      bit [15:0] pending_masks [2];
+      int results [2];
       for (int ch = 0; ch < 2; ch++) begin
-        if (s.rsp_valid[ch] && s.rsp_ready[ch]) begin
-          bit [23:0] d = s.rsp_data[ch];
-          sf_alloc a = model.entries[int'(d[5:0])];
-          bit [15:0] pending_mask = (a != null) ? a.pending : '0;
-          int freed = model.respond(d[23:22], int'(d[5:0]), d[21:6], cyc + 1);
+        taken[ch] = s.rsp_valid[ch] && s.rsp_ready[ch];
+        data[ch] = s.rsp_data[ch];
+        named[ch] = taken[ch] ? model.entries[int'(data[ch][5:0])] : null;
+        pending_masks[ch] = (named[ch] != null) ? named[ch].pending : '0;
+      end
+      model.respond_cycle(taken, data, cyc + 1, results);
+      for (int ch = 0; ch < 2; ch++) begin
+        if (taken[ch]) begin
+          bit [23:0] d = data[ch];
+          sf_alloc a = named[ch];
+          bit [15:0] pending_mask = pending_masks[ch];
+          int freed = results[ch];
           if (trace) $display("%0d response ch%0d %06h freed %0d", cyc, ch, d, freed);
           response_log.push_back('{taken: cyc + 1, data: d});
           if (a != null && freed != -2) begin
-            if (d[23:22] == HOME_DONE) home_done(a);
-            else begin
+            if (d[23:22] == HOME_DONE) begin
+              if (freed >= 0) home_done(a);
+            end else begin
               for (int c = 0; c < CLUSTERS; c++) begin
                 if (d[6 + c] && pending_mask[c] && a.answer[c] != ACK_NO_DATA && a.answer_version[c] > a.data_version)
                   a.data_version = a.answer_version[c];
@@ -2015,10 +2028,7 @@
           model.ecc_uncorr = 0;
           model.ecc_uncorr_info = '0;
         end
-        REG_PROTO_ERR: begin
-          model.proto_err = 0;
-          model.proto_err_info = '0;
-        end
+        REG_PROTO_ERR: model.clear_proto_err();
         REG_INJ_LO: model.inj_lo = (model.inj_lo & ~bytes) | (data & bytes);
         REG_INJ_HI: model.inj_hi = (model.inj_hi & ~bytes) | (data & bytes);
         REG_INJ_CTRL: begin
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -373,6 +373,7 @@
     // Acknowledgements
     bit dirty;                             // a cluster answered ACK_DIRTY
     int dirty_cluster = -1;
+    longint dirty_edge = -1;               // edge of the last ACK_DIRTY applied
     bit passed;                            // a cluster answered ACK or ACK_DIRTY
 
     // Home request, from the serialization or after the acknowledgements
@@ -411,6 +412,8 @@
     bit [31:0] ecc_uncorr_info = '0;
     int proto_err = 0;
     bit [31:0] proto_err_info = '0;
+    longint log_edge = -1;                 // edge whose events PROTO_ERR_INFO holds, -1 unknown
+    int log_rank = 0;
     bit [31:0] inj_lo = '0;
     bit [31:0] inj_hi = '0;
     bit [1:0] inj_way = '0;
@@ -424,8 +427,7 @@
       ecc_corr_info = '0;
       ecc_uncorr = 0;
       ecc_uncorr_info = '0;
-      proto_err = 0;
-      proto_err_info = '0;
+      clear_proto_err();
       inj_lo = '0;
       inj_hi = '0;
       inj_way = '0;
@@ -470,33 +472,69 @@
       return entry >= 0 && entry < tracker_entries;
     endfunction
 
-    // Applies one response accepted at edge t. Returns the entry freed, -1 for none, -2 for a stale response and
-    // -3 when the entry now wants the home port.
-    function int respond(bit [1:0] kind, int entry, bit [15:0] mask, longint t);
-      sf_alloc a = entries[entry];
-      bit stale = (a == null);
-      if (!stale) stale = (kind == HOME_DONE) ? !a.home : a.home;
-      if (stale) begin
-        proto_err++;
-        proto_err_info = {1'b1, 13'd0, 2'd2, 2'd0, 6'(entry), 8'd0};
-        return -2;
+    // Applies the responses accepted at edge t, channel 0 first. Both see their entries as they were before the
+    // edge, so channel 0 emptying a pending mask does not make channel 1's response to that entry stale. Each result
+    // is the entry freed, -1 for none, -2 for a stale response and -3 when the entry now wants the home port. An
+    // entry named on both channels reports its change on channel 1.
+    function void respond_cycle(bit [1:0] valid, bit [23:0] data [2], longint t, output int result [2]);
+      sf_alloc named [2];
+
+      // Stale against the entries before the edge
+      for (int ch = 0; ch < 2; ch++) begin
+        bit [1:0] kind = data[ch][23:22];
+        int entry = int'(data[ch][5:0]);
+        sf_alloc a = entries[entry];
+        named[ch] = null;
+        result[ch] = -1;
+        if (!valid[ch]) continue;
+        if (a == null || ((kind == HOME_DONE) ? !a.home : a.home)) begin
+          result[ch] = -2;
+          log_event(1 + ch, 2'd2, entry, t);
+        end else named[ch] = a;
       end
-      if (kind == HOME_DONE) begin
-        a.free_cycle = t + 2;
-        entries[entry] = null;
-        return entry;
+
+      // Masks and types
+      for (int ch = 0; ch < 2; ch++) begin
+        sf_alloc a = named[ch];
+        bit [1:0] kind = data[ch][23:22];
+        bit [15:0] mask = data[ch][21:6];
+        if (a == null) continue;
+        if (kind == HOME_DONE) begin
+          if (a.free_cycle == NEVER) begin
+            a.free_cycle = t + 2;
+            entries[a.entry] = null;
+            result[ch] = a.entry;
+          end
+          continue;
+        end
+        if (kind != ACK_NO_DATA) a.passed = 1;
+        if (kind == ACK_DIRTY) dirty_ack(a, ch, mask, t);
+        a.pending = a.pending & ~mask;
       end
 
-      // The type counts whichever clusters the response names, and a write-back names the lowest of an ACK_DIRTY
-      if (kind != ACK_NO_DATA) a.passed = 1;
-      if (kind == ACK_DIRTY && !a.dirty) begin
-        a.dirty = 1;
+      // Last acknowledgements
+      for (int ch = 0; ch < 2; ch++) begin
+        sf_alloc a = named[ch];
+        if (a == null || data[ch][23:22] == HOME_DONE || a.pending != 0) continue;
+        if (ch == 0 && named[1] == a) continue;
+        result[ch] = last_ack(a, t);
+      end
+    endfunction
+
+    // An ACK_DIRTY that names several clusters, or follows one applied to the entry in an earlier cycle or on channel
+    // 0 in this one, is a second dirty acknowledgement. The write-back names the lowest cluster of the last one, of
+    // channel 0's in a cycle with both.
+    function void dirty_ack(sf_alloc a, int ch, bit [15:0] mask, longint t);
+      if (a.dirty || $countones(mask) > 1) log_event(3 + ch, 2'd3, a.entry, t);
+      if (!(a.dirty && a.dirty_edge == t)) begin
         for (int c = CLUSTERS - 1; c >= 0; c--) if (mask[c]) a.dirty_cluster = c;
       end
-      a.pending = a.pending & ~mask;
-      if (a.pending != 0) return -1;
+      a.dirty = 1;
+      a.dirty_edge = t;
+    endfunction
 
-      // Last acknowledgement: a write-back of dirty data, a read for a requester that got no copy, or free
+    // A write-back of dirty data, a read for a requester that got no copy, or free
+    function int last_ack(sf_alloc a, longint t);
       if (a.dirty) begin
         a.home_type = WRITE_BACK;
         a.home_cluster = 4'(a.dirty_cluster);
@@ -507,8 +545,8 @@
         a.home_tag = a.request.tag;
       end else begin
         a.free_cycle = t + 2;
-        entries[entry] = null;
-        return entry;
+        entries[a.entry] = null;
+        return a.entry;
       end
       a.home = 1;
       a.second = 1;
@@ -516,9 +554,27 @@
       return -3;
     endfunction
 
+    // One protocol error of a response accepted at edge t. PROTO_ERR_INFO keeps the first by rank of the latest
+    // edge: stale on channel 0, stale on channel 1, second dirty acknowledgement on channel 0, then on channel 1.
+    function void log_event(int rank, bit [1:0] kind, int entry, longint t);
+      proto_err++;
+      if (t == log_edge && rank >= log_rank) return;
+      proto_err_info = {1'b1, 13'd0, kind, 2'd0, 6'(entry), 8'd0};
+      log_edge = t;
+      log_rank = rank;
+    endfunction
+
+    function void clear_proto_err();
+      proto_err = 0;
+      proto_err_info = '0;
+      log_edge = -1;
+    endfunction
+
+    // The bench knows only a window for an illegal opcode's cycle, so a response logged later still replaces it
     function void log_illegal(int port);
       proto_err++;
       proto_err_info = {1'b1, 13'd0, 2'd1, 14'd0, 2'(port)};
+      log_edge = -1;
     endfunction
 
     function void log_ecc(int set, outcome_t outcome);
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -2024,6 +2024,357 @@
     settle_traffic();
   endtask
 
+  // SECOND DIRTY ACKNOWLEDGEMENTS
+
+  // Responses of one case, in the order pushed: channel, type, mask and cycle from the first. A stale one names a
+  // free tracker entry instead of the case's entry.
+  int plan_channel [$];
+  bit [1:0] plan_kind [$];
+  bit [15:0] plan_mask [$];
+  int plan_offset [$];
+  bit plan_stale [$];
+
+  function automatic void plan_add(int channel, bit [1:0] kind, bit [15:0] mask, int offset, bit stale = 0);
+    plan_channel.push_back(channel);
+    plan_kind.push_back(kind);
+    plan_mask.push_back(mask);
+    plan_offset.push_back(offset);
+    plan_stale.push_back(stale);
+  endfunction
+
+  // Each form with its holders, responses, the PROTO_ERR count and PROTO_ERR_INFO it leaves, and the cluster that
+  // the write-back names
+  function automatic string dirty_plan(input int form, output bit [15:0] holders, output int errors,
+                                       output bit [1:0] kind, output bit stale_logged, output int cluster);
+    plan_channel.delete();
+    plan_kind.delete();
+    plan_mask.delete();
+    plan_offset.delete();
+    plan_stale.delete();
+    holders = 16'h0018;
+    errors = 1;
+    kind = 2'd3;
+    stale_logged = 0;
+    cluster = 3;
+    case (form)
+      0: begin
+        holders = 16'h0008;
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        errors = 0;
+        kind = 2'd0;
+        return "one ACK_DIRTY";
+      end
+      1: begin
+        plan_add(0, ACK_DIRTY, 16'h0018, 0);
+        return "one response naming two clusters";
+      end
+      2: begin
+        holders = 16'h0030;
+        plan_add(1, ACK_DIRTY, 16'h0230, 0);
+        cluster = 4;
+        return "one response naming three clusters";
+      end
+      3: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK_DIRTY, 16'h0008, 1);
+        plan_add(0, ACK, 16'h0010, 4);
+        return "the same cluster in the next cycle";
+      end
+      4: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(0, ACK_DIRTY, 16'h0010, 3);
+        cluster = 4;
+        return "another cluster in a later cycle";
+      end
+      5: begin
+        holders = 16'h0038;
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK_DIRTY, 16'h0020, 3);
+        plan_add(0, ACK_DIRTY, 16'h0010, 6);
+        errors = 2;
+        cluster = 4;
+        return "three responses in three cycles";
+      end
+      6: begin
+        plan_add(0, ACK_DIRTY, 16'h0010, 0);
+        plan_add(1, ACK_DIRTY, 16'h0008, 0);
+        cluster = 4;
+        return "both channels in one cycle";
+      end
+      7: begin
+        holders = 16'h0008;
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(1, ACK_DIRTY, 16'h0008, 0);
+        return "both channels in one cycle, channel 0 ending the acknowledgements";
+      end
+      8: begin
+        holders = 16'h0038;
+        plan_add(0, ACK_DIRTY, 16'h0020, 0);
+        plan_add(0, ACK_DIRTY, 16'h0010, 3);
+        plan_add(1, ACK_DIRTY, 16'h0008, 3);
+        errors = 2;
+        cluster = 4;
+        return "both channels in a cycle after an earlier one";
+      end
+      9: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(0, ACK, 16'h0002, 3, 1);
+        plan_add(1, ACK_DIRTY, 16'h0010, 3);
+        errors = 2;
+        kind = 2'd2;
+        stale_logged = 1;
+        cluster = 4;
+        return "a stale response on channel 0 in the same cycle";
+      end
+      default: begin
+        plan_add(0, ACK_DIRTY, 16'h0008, 0);
+        plan_add(0, ACK_DIRTY, 16'h0010, 3);
+        plan_add(1, HOME_DONE, 16'h0000, 3, 1);
+        errors = 2;
+        kind = 2'd2;
+        stale_logged = 1;
+        cluster = 4;
+        return "a stale response on channel 1 in the same cycle";
+      end
+    endcase
+  endfunction
+
+  localparam int DIRTY_FORMS = 11;
+
+  // The holders of line L get a snoop (SNP_SHARED from cluster 7) or a back-invalidate (from cluster 11's miss in
+  // L's full set), and the case's responses replace the bench's own answers. Clusters that claim modified data
+  // without holding the line keep memory's version, so that the data check follows the write-back. Cluster 6's
+  // RD_UNIQUE of L waits for the entry, and cluster 13 reads another line meanwhile.
+  task automatic second_dirty_case(input int set, input bit evict, input int form);
+    bit [45:0] l = line_at(set, 0);
+    bit [45:0] miss = line_at(set, 4);
+    bit [15:0] holders;
+    int want_errors;
+    bit [1:0] want_kind;
+    bit stale_logged;
+    int want_cluster;
+    string name = dirty_plan(form, holders, want_errors, want_kind, stale_logged, want_cluster);
+    string what = $sformatf("%s to %s entry", name, evict ? "an eviction" : "a tracker");
+    int stale_entry = bench.model.tracker_entries - 1;
+    int log_first = bench.response_log.size();
+    longint taken [$];
+    int used [$];
+    longint start;
+    longint base;
+    longint done;
+    bit [31:0] data;
+    bit [1:0] response;
+    int entry;
+    int count;
+    int i;
+    int j;
+
+    // Holders, and for a back-invalidate three more lines that leave L the victim
+    for (int c = 0; c < CLUSTERS; c++) begin
+      if (holders[c]) begin
+        send(c % 4, RD_SHARED, c, l);
+        settle_traffic();
+      end
+    end
+    if (evict) begin
+      for (int w = 1; w < 4; w++) send(w - 1, RD_SHARED, 7 + w, line_at(set, w));
+      settle_traffic();
+    end
+    reg_check(REG_PROTO_ERR);
+    reg_check(REG_PROTO_ERR_INFO);
+    reg_write(REG_PROTO_ERR, 32'h0);
+
+    // The entry, its own answers dropped
+    start = bench.cyc;
+    if (evict) begin
+      bench.hold_back_inv_acks = 1;
+      send(3, RD_SHARED, 11, miss);
+      wait_entry(l, 1, 0, entry);
+      for (int k = 0; k < 200 && bench.entry_of(miss, 0) >= 0; k++) wait_cycles(1);
+    end else begin
+      bench.hold_acks = 1;
+      send(3, RD_SHARED, 7, l);
+      wait_entry(l, 0, 0, entry);
+    end
+    @(negedge clk);
+    drop_answers(entry);
+    foreach (plan_mask[k]) begin
+      if (plan_kind[k] != ACK_DIRTY) continue;
+      for (int c = 0; c < CLUSTERS; c++)
+        if (plan_mask[k][c] && !bench.clusters.holds[c].exists(l)) bench.clusters.kept[c][l] = bench.clusters.memory_version(l);
+    end
+    base = bench.cyc + 2;
+    foreach (plan_kind[k])
+      bench.push_response(plan_channel[k], plan_kind[k], plan_stale[k] ? stale_entry : entry, plan_mask[k],
+                          base + plan_offset[k]);
+    bench.hold_acks = 0;
+    bench.hold_back_inv_acks = 0;
+    send(2, RD_UNIQUE, 6, l);
+    send(1, RD_SHARED, 13, line_at(set + 1, 0));
+    settle_traffic();
+    foreach (bench.clusters.kept[c]) bench.clusters.kept[c].delete(l);
+
+    // The responses went in the cycles planned
+    foreach (plan_kind[k]) begin
+      bit [23:0] sent = {plan_kind[k], plan_mask[k], 6'(plan_stale[k] ? stale_entry : entry)};
+      longint seen = NEVER;
+      for (int n = log_first; n < bench.response_log.size() && seen == NEVER; n++) begin
+        if (bench.response_log[n].data == sent && !(n inside {used})) begin
+          seen = bench.response_log[n].taken;
+          used.push_back(n);
+        end
+      end
+      taken.push_back(seen);
+      if (seen == NEVER || seen - taken[0] != plan_offset[k] - plan_offset[0])
+        bench.fail($sformatf("%s: response %0d taken at edge %0d, not %0d cycles after the first", what, k, seen,
+                             plan_offset[k] - plan_offset[0]));
+    end
+
+    // One write-back, from the entry, naming the cluster that the form gives
+    count = 0;
+    foreach (bench.home_log[n]) if (bench.home_log[n].cycle >= start && bench.home_log[n].data[45:0] == l &&
+                                    bench.home_log[n].data[53:52] == WRITE_BACK) count++;
+    i = bench.find_home(l, WRITE_BACK, start);
+    if (count != 1 || i < 0) begin
+      bench.fail($sformatf("%s: %0d write-backs of line %012h, expected one", what, count, l));
+      return;
+    end
+    if (!bench.home_log[i].from_entry || int'(bench.home_log[i].data[51:46]) != entry ||
+        int'(bench.home_log[i].data[57:54]) != want_cluster || bench.home_log[i].data[61:58] != 0)
+      bench.fail($sformatf("%s: write-back %016h, expected one from entry %0d naming cluster %0d", what,
+                           bench.home_log[i].data, entry, want_cluster));
+    if (bench.home_log[i].cycle < taken[$] + 3)
+      bench.fail($sformatf("%s: write-back in cycle %0d, before the last response at edge %0d was applied", what,
+                           bench.home_log[i].cycle, taken[$]));
+
+    // The entry frees on the write-back's completion, and cluster 6's RD_UNIQUE serializes after it
+    done = bench.find_response(entry, HOME_DONE, bench.home_log[i].cycle);
+    if (done == NEVER) bench.fail($sformatf("%s: no completion of entry %0d", what, entry));
+    j = evict ? bench.find_home(l, READ_UNIQUE, start) : bench.find_ord(l, SNP_INV, start);
+    if (j < 0) begin
+      bench.fail($sformatf("%s: cluster 6's RD_UNIQUE of line %012h sent nothing", what, l));
+    end else begin
+      longint sent_cycle = evict ? bench.home_log[j].cycle : bench.ord_log[j].cycle;
+      if (sent_cycle < done + 4)
+        bench.fail($sformatf("%s: cluster 6's RD_UNIQUE left in cycle %0d, before entry %0d freed at edge %0d", what,
+                             sent_cycle, entry, done));
+      if (!evict && bench.ord_log[j].data[87:72] != (holders | 16'h0080))
+        bench.fail($sformatf("%s: SNP_INV %022h, expected clusters %04h", what, bench.ord_log[j].data,
+                             holders | 16'h0080));
+    end
+    if (bench.find_home(line_at(set + 1, 0), READ_SHARED, start) < 0)
+      bench.fail($sformatf("%s: no home read of another line meanwhile", what));
+
+    // Counted once per response, and logged with the entry, or with the stale response that ranks above it
+    axi_read(REG_PROTO_ERR, data, response);
+    if (data != 32'(want_errors))
+      bench.fail($sformatf("%s: PROTO_ERR reads %0d, expected %0d", what, data, want_errors));
+    axi_read(REG_PROTO_ERR_INFO, data, response);
+    if (want_errors == 0 && data != 0)
+      bench.fail($sformatf("%s: PROTO_ERR_INFO reads %08h with no error", what, data));
+    if (want_errors != 0 && (!data[31] || data[17:16] != want_kind ||
+                             int'(data[13:8]) != (stale_logged ? stale_entry : entry)))
+      bench.fail($sformatf("%s: PROTO_ERR_INFO reads %08h, expected kind %0d and entry %0d", what, data, want_kind,
+                           stale_logged ? stale_entry : entry));
+    reg_check(REG_PROTO_ERR);
+    reg_check(REG_PROTO_ERR_INFO);
+  endtask
+
+  // Second dirty acknowledgements to two entries in one cycle, the higher entry on channel 0: both count, and the log
+  // keeps channel 0's
+  task automatic dirty_two_entries_case(input int set);
+    bit [45:0] lines [2] = '{line_at(set, 0), line_at(set + 1, 0)};
+    int entries [2];
+    bit [31:0] data;
+    bit [1:0] response;
+    longint start = bench.cyc;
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
+    foreach (entries[n]) drop_answers(entries[n]);
+    bench.push_response(0, ACK_DIRTY, entries[1], 16'h0018, bench.cyc + 2);
+    bench.push_response(1, ACK_DIRTY, entries[0], 16'h0018, bench.cyc + 2);
+    bench.hold_acks = 0;
+    settle_traffic();
+    if (bench.find_response(entries[0], ACK_DIRTY, start) != bench.find_response(entries[1], ACK_DIRTY, start))
+      bench.fail("the two ACK_DIRTY responses were not taken in one cycle");
+    axi_read(REG_PROTO_ERR, data, response);
+    if (data != 2) bench.fail($sformatf("second dirty acknowledgements to two entries: PROTO_ERR reads %0d, expected 2", data));
+    axi_read(REG_PROTO_ERR_INFO, data, response);
+    if (data != {1'b1, 13'd0, 2'd3, 2'd0, 6'(entries[1]), 8'd0})
+      bench.fail($sformatf("second dirty acknowledgements to two entries: PROTO_ERR_INFO reads %08h, expected channel 0's entry %0d",
+                           data, entries[1]));
+    reg_check(REG_PROTO_ERR);
+    reg_check(REG_PROTO_ERR_INFO);
+  endtask
+
+  // An illegal opcode on port 1 and a response logged in a cycle that moves, one cycle per trial, from before the
+  // opcode's to after it. The interface does not give the opcode's cycle, so a stale response finds it: the log
+  // keeps the opcode up to the trial in which the response's cycle passes the opcode's. A second dirty
+  // acknowledgement is logged in the stale responses' cycle and ranks below the opcode too, so it must pass at the
+  // same trial.
+  task automatic illegal_dirty_sweep();
+    int stale_entry = bench.model.tracker_entries - 1;
+    int passed_at [2];
+    for (int dirty = 0; dirty < 2; dirty++) begin
+      passed_at[dirty] = -1;
+      for (int d = 0; d < 13; d++) begin
+        bit [45:0] l = line_at(860 + d, 0);
+        bit [31:0] data;
+        bit [1:0] response;
+        int entry = stale_entry;
+        if (dirty) begin
+          send(3, RD_SHARED, 3, l);
+          settle_traffic();
+          send(0, RD_SHARED, 4, l);
+          settle_traffic();
+          bench.hold_acks = 1;
+          send(3, RD_SHARED, 7, l);
+          wait_entry(l, 0, 0, entry);
+        end
+        reg_write(REG_PROTO_ERR, 32'h0);
+        @(negedge clk);
+        drop_answers(entry);
+        send(1, 4'hF, 5, line_at(880, d));
+        bench.push_response(0, dirty ? ACK_DIRTY : ACK, entry, dirty ? 16'h0018 : 16'h0002, bench.cyc + 2 + d);
+        bench.hold_acks = 0;
+        settle_traffic();
+        axi_read(REG_PROTO_ERR, data, response);
+        if (data != 2) bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: PROTO_ERR reads %0d, expected 2",
+                                            dirty ? "second dirty" : "stale", d, data));
+        reg_check(REG_PROTO_ERR);
+        axi_read(REG_PROTO_ERR_INFO, data, response);
+        if (data == 32'h8001_0001) begin
+          if (passed_at[dirty] >= 0)
+            bench.fail($sformatf("PROTO_ERR_INFO went back to the illegal opcode at trial %0d", d));
+        end else if (data == {1'b1, 13'd0, dirty ? 2'd3 : 2'd2, 2'd0, 6'(entry), 8'd0}) begin
+          if (passed_at[dirty] < 0) passed_at[dirty] = d;
+        end else begin
+          bench.fail($sformatf("illegal opcode and %s response %0d cycles apart: PROTO_ERR_INFO reads %08h",
+                               dirty ? "second dirty" : "stale", d, data));
+        end
+        reg_write(REG_PROTO_ERR, 32'h0);
+      end
+    end
+    $display("responses logged after the illegal opcode from trial %0d (stale) and %0d (second dirty)", passed_at[0],
+             passed_at[1]);
+    if (passed_at[0] <= 0 || passed_at[1] <= 0)
+      bench.fail($sformatf("the log never kept the illegal opcode, or never passed it: trials %0d and %0d", passed_at[0],
+                           passed_at[1]));
+    else if (passed_at[1] != passed_at[0])
+      bench.fail($sformatf("a second dirty acknowledgement passed the illegal opcode's log at trial %0d, a stale response at %0d",
+                           passed_at[1], passed_at[0]));
+  endtask
+
   // ARBITRATION TURN
 
   int turn_set = 0;                        // sets of the turn cases, one per request
@@ -2219,6 +2570,11 @@
     stray_ack_case(440);
     dirty_pair_case(450);
 
+    // Second dirty acknowledgements, to a snoop's and to a back-invalidate's entry
+    for (int k = 0; k < 2 * DIRTY_FORMS; k++) second_dirty_case(730 + 3 * k, k % 2, k / 2);
+    dirty_two_entries_case(796);
+    illegal_dirty_sweep();
+
     // R5
     core_reset_case(500);
 
