`timescale 1ns/1ps

package sf_bench_pkg;
  import sf_ref_model_pkg::*;

  // PORT VALUES OF ONE CYCLE
  // Inputs carry random values whenever their valid is low, so nothing may depend on them then.
  typedef struct {
    bit rst_n;
    bit [3:0] req_valid;
    bit [3:0] req_ready;
    bit [63:0] req_data [4];
    bit ord_valid;
    bit [87:0] ord_data;
    bit ord_credit;
    bit [1:0] rsp_valid;
    bit [1:0] rsp_ready;
    bit [23:0] rsp_data [2];
    bit home_valid;
    bit home_ready;
    bit [63:0] home_data;
  } sample_t;

  typedef struct {
    bit [3:0] req_valid;
    bit [63:0] req_data [4];
    bit ord_credit;
    bit [1:0] rsp_valid;
    bit [23:0] rsp_data [2];
    bit home_ready;
  } drive_t;

  // RANDOM NUMBERS
  // Our own generator, so that both simulators draw the same stimulus from one seed
  class sf_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    // xorshift64*, whose high bits are far less correlated from draw to draw than the state's low bits
    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'((next() >> 32) % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // CLUSTER CACHES AND DATA
  // Which lines each cluster holds as the messages show it, independent of the reference model. Every store makes
  // a new version of its line, so the bench knows where the latest data is: in memory, in a cluster's modified
  // copy, in the write-back buffer of a waiting DIRTY_EVICT, or kept by a cluster after ACK_DIRTY until the
  // slice's write-back of it completes.
  class sf_clusters;
    int holds [CLUSTERS][bit [45:0]];      // 1 shared, 2 unique
    bit [45:0] lines [CLUSTERS][$];
    int busy [CLUSTERS][bit [45:0]];       // requests of the cluster on the line not yet finished
    int version [CLUSTERS][bit [45:0]];    // version of each copy held
    int buffer [CLUSTERS][bit [45:0]];     // write-back buffer of a waiting DIRTY_EVICT
    int kept [CLUSTERS][bit [45:0]];       // answered ACK_DIRTY, kept for the slice's write-back
    int memory [bit [45:0]];
    int latest [bit [45:0]];
    int next_version = 1;

    function void clear();
      foreach (holds[c]) begin
        holds[c].delete();
        lines[c].delete();
        busy[c].delete();
        version[c].delete();
        buffer[c].delete();
        kept[c].delete();
      end
      memory.delete();
      latest.delete();
    endfunction

    function bit [15:0] holders(bit [45:0] line);
      bit [15:0] mask = '0;
      for (int c = 0; c < CLUSTERS; c++) if (holds[c].exists(line)) mask[c] = 1'b1;
      return mask;
    endfunction

    function bit [15:0] unique_holders(bit [45:0] line);
      bit [15:0] mask = '0;
      for (int c = 0; c < CLUSTERS; c++) if (holds[c].exists(line) && holds[c][line] == 2) mask[c] = 1'b1;
      return mask;
    endfunction

    function int memory_version(bit [45:0] line);
      return memory.exists(line) ? memory[line] : 0;
    endfunction

    function int latest_version(bit [45:0] line);
      return latest.exists(line) ? latest[line] : 0;
    endfunction

    function bit current(bit [45:0] line);
      return memory_version(line) == latest_version(line);
    endfunction

    function bit modified(int c, bit [45:0] line);
      return holds[c].exists(line) && version[c][line] > memory_version(line);
    endfunction

    // Version the cluster could pass on: its copy, else its write-back buffer; -1 when it has neither
    function int copy_version(int c, bit [45:0] line);
      if (holds[c].exists(line)) return version[c][line];
      if (buffer[c].exists(line)) return buffer[c][line];
      return -1;
    endfunction

    // Answer to a snoop or back-invalidate, by what the cluster holds when the message reaches it
    function bit [1:0] answer(int c, bit [45:0] line);
      int v = copy_version(c, line);
      if (v < 0) return ACK_NO_DATA;
      return (v > memory_version(line)) ? ACK_DIRTY : ACK;
    endfunction

    function void gain(int c, bit [45:0] line, bit is_unique, int data_version);
      if (!holds[c].exists(line)) lines[c].push_back(line);
      holds[c][line] = is_unique ? 2 : 1;
      version[c][line] = data_version;
    endfunction

    function void store(int c, bit [45:0] line);
      if (!holds[c].exists(line) || holds[c][line] != 2) return;
      version[c][line] = next_version;
      latest[line] = next_version;
      next_version++;
    endfunction

    function void drop(int c, bit [45:0] line);
      if (!holds[c].exists(line)) return;
      holds[c].delete(line);
      version[c].delete(line);
      foreach (lines[c][i]) begin
        if (lines[c][i] == line) begin
          lines[c].delete(i);
          break;
        end
      end
    endfunction

    // A DIRTY_EVICT moves the copy into the write-back buffer, where it stays until the eviction is done
    function void evict(int c, bit [45:0] line, bit [3:0] op);
      if (op == DIRTY_EVICT && holds[c].exists(line)) buffer[c][line] = version[c][line];
      drop(c, line);
    endfunction

    function void downgrade(int c, bit [45:0] line);
      if (holds[c].exists(line)) holds[c][line] = 1;
    endfunction

    function bit is_busy(int c, bit [45:0] line);
      return busy[c].exists(line) && busy[c][line] > 0;
    endfunction

    function void start(int c, bit [45:0] line);
      if (busy[c].exists(line)) busy[c][line]++;
      else busy[c][line] = 1;
    endfunction

    function void finish(int c, bit [45:0] line);
      if (busy[c].exists(line)) begin
        busy[c][line]--;
        if (busy[c][line] <= 0) busy[c].delete(line);
      end
    endfunction

    // A line whose directory record is lost: its holders and their data are given up, and memory counts as current
    function void forget(bit [45:0] line);
      for (int c = 0; c < CLUSTERS; c++) begin
        drop(c, line);
        buffer[c].delete(line);
        kept[c].delete(line);
      end
      memory[line] = latest_version(line);
    endfunction
  endclass

  // ONE ACCEPTED REQUEST
  class sf_req;
    request_t r;
    bit [63:0] data;
    longint accept;                        // edge that took it, and the first cycle it sits in its FIFO
    longint lo;                            // serialization cycle window
    longint hi = NEVER;
    bit silent;                            // sends nothing: CLEAN_EVICT, illegal, or a DIRTY_EVICT found silent
    bit observed;
    bit done;                              // applied to the directory
    bit exact;
    bit ord;
    bit [87:0] ord_data;
    longint message_cycle;
    bit home;
    bit [63:0] home_data;
    longint home_taken = NEVER;            // edge that took its home request
    bit entry_waited;                      // shown after an entry's request while another entry's waited
    longint entry_before;                  // cycle in which that entry's request was shown
    bit measured;                          // its wait counts towards the slow home agent's figures
    bit wait_checked;
    sf_alloc alloc;
  endclass

  // A back-invalidate seen but not yet tied to its miss
  class sf_back_inv;
    bit [87:0] data;
    longint cycle;
    longint s_lo;
    longint s_hi;
    bit exact;
  endclass

  // A response waiting on its channel
  typedef struct {
    longint due;
    bit [23:0] data;
  } response_t;

  // Messages and responses as the ports showed them, for directed tests
  typedef struct {
    longint cycle;
    bit [63:0] data;
    bit from_entry;
  } home_event_t;

  typedef struct {
    longint cycle;
    bit [87:0] data;
  } ord_event_t;

  typedef struct {
    longint taken;                         // edge that took it
    bit [23:0] data;
  } response_event_t;

  typedef struct {
    longint from_cycle;                    // the new mask may apply from here
    longint until_cycle;                   // and applies from here
    bit [3:0] old_mask;
    bit [3:0] new_mask;
  } mask_change_t;

  class sf_bench;
    sf_ref_model model;
    sf_clusters clusters;
    sf_random rng;                         // drawn only by the cycle step
    sf_random test_rng;                    // by the directed tests
    sf_random axi_rng;                     // by the AXI master
    longint cyc = -1;                      // cycle of the values being checked
    int errors = 0;
    int max_errors = 20;                   // a run stops at this many
    string test = "";

    // STIMULUS SETTINGS
    bit generate_on = 0;
    int lines_per_set = 5;
    int set_count = SETS;
    bit port_sets = 0;                     // each port keeps to its own sets
    int pct_shared = 70;
    int pct_unique = 20;
    int pct_evict = 10;
    int pct_illegal = 0;
    int pct_idle = 0;
    bit [35:0] tag_base = 36'h0_5A5A_0000;
    bit [3:0] port_enable = 4'hF;
    int avoid_bank = -1;                   // generated requests keep out of this bank
    int pct_store = 100;                   // a cluster given a line unique stores to it at once
    int pct_silent_drop = 0;               // a cluster drops a clean line without an eviction

    // CLUSTER PORTS
    // The chip's mesh brings every request of a cluster through one port, so port order keeps a cluster's eviction
    // ahead of its later read. Directed runs use cluster mod 4, random runs a mapping drawn from the seed.
    int cluster_port [CLUSTERS];
    bit fault_port = 0;                    // one generated request enters through another port

    // RESPONDER SETTINGS
    int response_delay = 24;
    int response_jitter = 0;
    bit split_responses = 0;
    int split_spread = 7;                  // cycles over which the parts of one answer spread
    bit hold_acks = 0;
    bit hold_back_inv_acks = 0;
    bit hold_home_done = 0;
    int hold_entry = -1;                   // responses to this entry are held
    bit hold_list [int];                   // and to these
    int last_entry = -1;                   // tracker entry named by the latest message
    int ring_delay = 2;
    bit ring_stall = 0;
    bit credit_probe = 0;
    longint probe_due = NEVER;
    int pct_home_stall = 0;
    bit home_stall = 0;
    int pct_extra_clusters = 0;
    int home_period = 0;                   // home_ready high one cycle in this many, when not zero

    // SLOW HOME AGENT TRAFFIC
    // Port 3 takes migratory lines from each other's clusters, port 0 misses on new lines, and ports 1 and 2 read
    // and evict lines of their own sets held modified. Every miss finds its set full and evicts.
    bit slow_home_mix = 0;
    bit [45:0] migratory [$];
    int fresh_lines = 0;
    int band_sets = 64;
    int band_lines = 6;

    // Responder faults that show the data check fail: ACK where ACK_DIRTY or ACK_NO_DATA is due
    bit fault_ack_for_dirty = 0;
    bit fault_ack_for_no_data = 0;

    // Arms of an injection chain that no directory write has taken yet. The chain writes INJ_CTRL straight to the
    // AXI port, each arm timed to land between two of its writes, and the next write takes the oldest.
    int chain_arms = 0;

    // CHECKING SETTINGS
    bit check_latency = 0;
    bit check_wake = 0;                    // a parked request serializes four cycles after its wake at the latest
    bit [45:0] wake_line = '1;             // only requests on this line, all lines when every bit is set
    bit trace = 0;                         // print every message and response
    int trace_set = -1;                    // print every serialization applied to this set
    int worst_snoop_latency = 0;
    int worst_home_latency = 0;
    bit ready_checks = 1;

    // RESET STATE
    int reset_lag = 2;                     // edges of the reset pipelines, none in test mode
    bit in_reset = 1;
    longint reset_edge = 0;                // first edge that sampled rst_n low
    longint release_edge = NEVER;          // first edge that sampled rst_n high
    longint ctrl_settle = 0;               // port enables are known from this cycle
    bit [3:0] ctrl_seen = 4'hF;
    bit prev_rst_n = 0;

    // PORTS
    sf_req ports [4][$];
    longint port_last_lo [4];
    request_t pending [4][$];              // waiting to be offered
    int idle [4];
    drive_t drive;
    int accepted_total = 0;
    int serialized_total = 0;

    // ORDERING STATE
    sf_req waiting [$];
    sf_req floating [int][$];
    sf_back_inv pool [$];
    longint last_set_lo [int];
    int last_set_port [int];
    longint last_set_hi [int];
    longint last_set_exact [int];          // cycle of the set's last serialization, when exact
    bit last_set_on_ord [int];             // and the channel and cycle of its message
    longint last_set_message [int];
    sf_alloc line_allocs [bit [45:0]][$];
    sf_alloc last_of_entry [64];
    mask_change_t mask_changes [$];
    int exact_owner [longint];

    // CHANNEL STATE
    int credits = ORD_CREDITS;
    bit prev_ord_valid = 0;
    bit prev_ord_exact = 0;
    longint prev_ord_lo = 0;
    bit prev_credit = 0;
    bit prev_credit_ok = 1;
    longint ord_complete = -1;
    bit prev_home_valid = 0;
    bit prev_home_ready = 0;
    bit [63:0] prev_home_data;
    bit prev_home_exact = 0;
    longint home_first = 0;
    longint home_idle = 0;                 // last cycle with home_valid low
    int home_entry = -1;                   // entry of the home request on the port, until it is taken
    bit prev_first_entry = 0;              // the request first shown at home_first came from an entry
    int home_shown = 0;                    // home requests shown since the core reset
    longint home_takes [$];                // edges that took a home request
    int last_chosen = EVICT_BASE + EVICT_ENTRIES - 1;
    longint last_entry_shown = 0;          // cycle in which the last entry's request was first shown
    longint prev_ser_lo = 0;
    longint home_complete = -1;
    bit [87:0] last_ord_data;              // payloads hold between messages
    bit ord_data_known = 0;
    bit [63:0] last_home_data;
    bit home_data_known = 0;

    // ENTRY HOME REQUESTS
    // With the port free, an entry's request is presented three cycles after the edge that took its last
    // acknowledgement.
    int entry_home_min = 3;
    int entry_home_max = 3;
    int worst_entry_home = 0;
    int second_reads = 0;
    int second_write_backs = 0;
    home_event_t home_log [$];
    ord_event_t ord_log [$];
    response_event_t response_log [$];

    // RESPONDER STATE
    response_t responses [2][$];
    int offered [2];                       // index of the response on each channel
    longint ring [$];
    int next_channel = 0;

    // HOME PORT WAITS
    // From the serialization, or from an entry's last acknowledgement, to the edge that takes the home request.
    // A serialization's cycle is known exactly once a message of the same serialization pins it, and is otherwise
    // taken as the last cycle its window allows, which makes the wait a lower estimate.
    bit measure_home = 0;
    longint queue_bound = NEVER;
    longint entry_bound = NEVER;
    sf_req home_request_of [64];
    int worst_queue_wait = 0;
    int worst_exact_queue_wait = 0;
    int exact_queue_waits = 0;
    int worst_read_wait = 0;               // acceptance edge of a read to the edge that takes its home request
    int worst_entry_wait [64];
    int entry_home_requests [64];
    longint wait_sum = 0;
    int waits_counted = 0;

    // MEASUREMENT
    longint window_start = NEVER;
    longint window_end = NEVER;
    int window_serialized = 0;
    int window_evictions = 0;
    int window_dirty_victims = 0;          // back-invalidates answered ACK_DIRTY
    int window_second_waits = 0;           // entries that send a home request after their acknowledgements
    int messages = 0;
    int open_orders = 0;                   // requests with an eviction of another port that may have come first
    int split_states = 0;                  // requests after which more than one set state fitted
    int silent_write_backs = 0;            // DIRTY_EVICTs from clusters that were no longer holders
    longint last_message = 0;
    int back_invs = 0;
    longint last_progress = 0;

    function new(longint seed);
      model = new();
      clusters = new();
      // The processes that draw run at the same instants in an order the simulator chooses, so each has a generator
      // of its own and no draw of one shifts another's sequence
      rng = new(seed);
      test_rng = new(seed ^ 64'h0000_7E57_0000_0001);
      axi_rng = new(seed ^ 64'h0000_0A11_0000_0002);
      foreach (idle[i]) idle[i] = 0;
      foreach (offered[i]) offered[i] = 0;
      foreach (port_last_lo[i]) port_last_lo[i] = 0;
      foreach (cluster_port[c]) cluster_port[c] = c % 4;
      foreach (worst_entry_wait[e]) begin
        worst_entry_wait[e] = 0;
        entry_home_requests[e] = 0;
      end
      drive = '{default: 0};
      drive.home_ready = 1;
    endfunction

    // REPORTING

    function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cyc, text);
      if (errors >= max_errors) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    function string request_text(sf_req q);
      return $sformatf("port %0d request %0d (op %0d cluster %0d tag %0d line %012h, accepted %0d, window %0d..%0d)",
                       q.r.port, q.r.id, q.r.op, q.r.cluster, q.r.tag, q.r.line, q.accept, q.lo,
                       q.hi == NEVER ? -1 : q.hi);
    endfunction

    // STIMULUS

    // Four clusters per port, in a random order, drawn by the test that calls it
    function void shuffle_cluster_ports();
      int order [CLUSTERS];
      foreach (order[i]) order[i] = i;
      for (int i = CLUSTERS - 1; i > 0; i--) begin
        int j = test_rng.below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) cluster_port[order[i]] = i / 4;
    endfunction

    // The k-th cluster, by number, that enters through a port
    function int port_cluster(int port, int k);
      int n = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (cluster_port[c] == port) begin
          if (n == k % 4) return c;
          n++;
        end
      end
      return 0;
    endfunction

    // Line 0 of a set has tag zero, as an invalid way does, so a lookup that ignored the state would hit it
    function bit [45:0] line_of(int set, int index);
      bit [35:0] tag = (index == 0) ? '0 : tag_base + 36'(index * 36'h1_0001);
      return {tag, 10'(set)};
    endfunction

    function int pick_set(int port);
      int set = rng.below(set_count);
      if (port_sets) set = {set[9:4], 2'(port), set[1:0]};
      if (avoid_bank >= 0 && set[1:0] == avoid_bank) set = set ^ 1;
      return set;
    endfunction

    function request_t make_request(int port, bit [3:0] op, int cluster, bit [45:0] line, sf_random source = null);
      request_t r;
      if (source == null) source = rng;
      r.id = 0;
      r.port = port;
      r.op = op;
      r.cluster = 4'(cluster);
      r.tag = {2'(source.below(4)), 2'(port)};
      r.line = line;
      return r;
    endfunction

    // A cluster never has two requests on one line in flight, nor reads a line it holds modified, as a cache would
    // not. Modified lines leave by DIRTY_EVICT, clean ones by CLEAN_EVICT or, in some runs, silently.
    function request_t random_request(int port);
      int roll = rng.below(100);
      int pick = rng.below(4);
      int cluster = port_cluster(port, pick);
      bit [45:0] line = line_of(pick_set(port), rng.below(lines_per_set));
      if (fault_port && accepted_total >= 100) begin
        fault_port = 0;
        return make_request(port, RD_SHARED, port_cluster((port + 1) % 4, pick), line);
      end
      if (rng.chance(pct_silent_drop) && clusters.lines[cluster].size() != 0) begin
        bit [45:0] held = clusters.lines[cluster][rng.below(clusters.lines[cluster].size())];
        if (!clusters.modified(cluster, held) && !clusters.is_busy(cluster, held)) clusters.drop(cluster, held);
      end
      if (roll < pct_illegal) return make_request(port, 4'(rng.range(4, 15)), cluster, line);
      roll = rng.below(100);
      if (roll < pct_evict) begin
        for (int k = 0; k < 4; k++) begin
          int c = port_cluster(port, pick + k);
          if (clusters.lines[c].size() != 0) begin
            bit [45:0] held = clusters.lines[c][rng.below(clusters.lines[c].size())];
            bit [3:0] op = clusters.modified(c, held) ? DIRTY_EVICT : CLEAN_EVICT;
            if ((!port_sets || held[3:2] == 2'(port)) && (avoid_bank < 0 || held[1:0] != 2'(avoid_bank)) &&
                !clusters.is_busy(c, held)) begin
              clusters.evict(c, held, op);
              clusters.start(c, held);
              return make_request(port, op, c, held);
            end
          end
        end
      end

      // Another cluster of the port, or another line when all four are busy with this one
      for (int attempt = 0; attempt < 8; attempt++) begin
        bit found = 0;
        for (int k = 0; k < 4 && !found; k++) begin
          cluster = port_cluster(port, pick + k);
          found = !clusters.is_busy(cluster, line) && !clusters.modified(cluster, line);
        end
        if (found) break;
        line = line_of(pick_set(port), rng.below(lines_per_set));
      end
      clusters.start(cluster, line);
      if (roll < pct_evict + pct_unique) return make_request(port, RD_UNIQUE, cluster, line);
      return make_request(port, RD_SHARED, cluster, line);
    endfunction

    function bit slow_home_request(int port, output request_t r);
      int pick = rng.below(4);

      // An RD_UNIQUE of a migratory line with no request in flight, by a cluster of port 3 that does not hold it, so
      // that the port's head seldom waits for a line
      if (port == 3) begin
        int first = rng.below(migratory.size());
        for (int i = 0; i < migratory.size(); i++) begin
          bit [45:0] line = migratory[(first + i) % migratory.size()];
          bit free = 1;
          for (int k = 0; k < 4; k++) if (clusters.is_busy(port_cluster(3, k), line)) free = 0;
          for (int k = 0; k < 4 && free; k++) begin
            int c = port_cluster(3, pick + k);
            if (!clusters.holds[c].exists(line)) begin
              clusters.start(c, line);
              r = make_request(3, RD_UNIQUE, c, line);
              return 1;
            end
          end
        end
        return 0;
      end

      // A new line in one of port 0's sets
      if (port == 0) begin
        bit [45:0] line = {36'h7_0000_0000 + 36'(fresh_lines / band_sets), 10'(fresh_lines % band_sets)};
        int c = port_cluster(0, pick);
        fresh_lines++;
        clusters.start(c, line);
        r = make_request(0, RD_SHARED, c, line);
        return 1;
      end

      // A DIRTY_EVICT of a modified line, or an RD_UNIQUE in the port's own sets
      for (int attempt = 0; attempt < 8; attempt++) begin
        int c = port_cluster(port, pick + attempt);
        bit [45:0] line = line_of(512 + 64 * (port - 1) + rng.below(band_sets), rng.range(1, band_lines));
        if (rng.chance(15) && clusters.lines[c].size() != 0) begin
          bit [45:0] held = clusters.lines[c][rng.below(clusters.lines[c].size())];
          if (clusters.modified(c, held) && !clusters.is_busy(c, held)) begin
            clusters.evict(c, held, DIRTY_EVICT);
            clusters.start(c, held);
            r = make_request(port, DIRTY_EVICT, c, held);
            return 1;
          end
        end
        if (!clusters.holds[c].exists(line) && !clusters.is_busy(c, line)) begin
          clusters.start(c, line);
          r = make_request(port, RD_UNIQUE, c, line);
          return 1;
        end
      end
      return 0;
    endfunction

    function void offer(request_t r);
      pending[r.port].push_back(r);
    endfunction

    function bit ports_idle();
      foreach (pending[p]) if (pending[p].size() != 0) return 0;
      return accepted_idle();
    endfunction

    // Every accepted request has finished, whatever still waits to be offered
    function bit accepted_idle();
      foreach (ports[p]) foreach (ports[p][i]) begin
        sf_req q = ports[p][i];
        if (!q.done && ((!q.silent && q.r.op != DIRTY_EVICT) || q.accept > cyc - 20)) return 0;
      end
      foreach (model.entries[e]) if (model.entries[e] != null) return 0;
      if (responses[0].size() != 0 || responses[1].size() != 0 || ring.size() != 0) return 0;
      if (prev_home_valid) return 0;
      return 1;
    endfunction

    function int in_use(bit evict);
      int count = 0;
      foreach (model.entries[e]) if (model.entries[e] != null && model.entries[e].evict == evict) count++;
      return count;
    endfunction

    // A response the bench sends on purpose, such as a stale one
    function void push_response(int channel, bit [1:0] kind, int entry, bit [15:0] mask, longint due);
      response_t r;
      r.due = due;
      r.data = {kind, mask, 6'(entry)};
      responses[channel].push_back(r);
    endfunction

    function bit network_drained();
      return responses[0].size() == 0 && responses[1].size() == 0 && ring.size() == 0;
    endfunction

    // WAY MASK HISTORY

    function void way_mask_write(longint from_cycle, longint response_cycle, bit [3:0] new_mask);
      mask_change_t change;
      change.from_cycle = from_cycle;
      change.until_cycle = (response_cycle == NEVER) ? NEVER : response_cycle + 4;
      change.old_mask = model.way_mask;
      change.new_mask = new_mask;
      mask_changes.push_back(change);
      model.way_mask = new_mask;
    endfunction

    function automatic void masks_between(longint lo, longint hi, ref bit [3:0] masks [$]);
      bit [3:0] current = model.way_mask;
      masks.delete();
      for (int i = mask_changes.size() - 1; i >= 0; i--) begin
        if (mask_changes[i].from_cycle > hi) current = mask_changes[i].old_mask;
      end
      masks.push_back(current);
      foreach (mask_changes[i]) begin
        mask_change_t change = mask_changes[i];
        if (change.from_cycle <= hi && change.until_cycle > lo) begin
          if (!(change.old_mask inside {masks})) masks.push_back(change.old_mask);
          if (!(change.new_mask inside {masks})) masks.push_back(change.new_mask);
        end
      end
    endfunction

    // CORE RESET

    function void clear_core();
      model.reset_core();
      ctrl_seen = model.ctrl;
      clusters.clear();
      foreach (ports[p]) ports[p].delete();
      waiting.delete();
      floating.delete();
      pool.delete();
      last_set_lo.delete();
      last_set_port.delete();
      last_set_hi.delete();
      last_set_exact.delete();
      last_set_on_ord.delete();
      last_set_message.delete();
      line_allocs.delete();
      foreach (last_of_entry[i]) last_of_entry[i] = null;
      mask_changes.delete();
      exact_owner.delete();
      credits = ORD_CREDITS;
      ord_complete = cyc;
      home_complete = cyc;
      home_entry = -1;
      prev_first_entry = 0;
      home_shown = 0;
      last_chosen = EVICT_BASE + EVICT_ENTRIES - 1;
      foreach (home_request_of[e]) home_request_of[e] = null;
      prev_home_valid = 0;
      prev_ord_valid = 0;
      prev_ord_exact = 0;
      prev_home_exact = 0;
      ord_data_known = 0;
      home_data_known = 0;
    endfunction

    // ONE CYCLE
    // Checks the values of cycle cyc and returns what to drive in the next cycle.

    function drive_t step(sample_t s);
      cyc++;
      track_reset(s);
      if (in_reset && cyc >= reset_edge + reset_lag) begin
        ord_data_known = 0;
        home_data_known = 0;
      end
      take_requests(s);
      take_responses(s);
      take_ord(s);
      take_home(s);
      if (in_reset && cyc == reset_edge + 1) clear_core();
      if (!in_reset) process();
      check_readies(s);
      drive_ports(s);
      drive_responses(s);
      drive_ring(s);
      drive_home(s);
      watchdog();
      return drive;
    endfunction

    function void track_reset(sample_t s);
      if (!s.rst_n && prev_rst_n) begin
        in_reset = 1;
        reset_edge = cyc + 1;
        release_edge = NEVER;
      end
      if (s.rst_n && !prev_rst_n) release_edge = cyc + 1;
      if (release_edge != NEVER && cyc + 1 >= release_edge + reset_lag + INIT_CYCLES) begin
        if (in_reset) begin
          in_reset = 0;
          ord_complete = cyc;
          home_complete = cyc;
          last_progress = cyc;
        end
      end
      prev_rst_n = s.rst_n;
    endfunction

    // REQUESTS

    function void take_requests(sample_t s);
      for (int p = 0; p < 4; p++) begin
        if (s.req_valid[p] && s.req_ready[p]) begin
          sf_req q = new();
          q.data = s.req_data[p];
          q.r.id = accepted_total++;
          q.r.port = p;
          q.r.line = s.req_data[p][51:6];
          q.r.op = s.req_data[p][55:52];
          q.r.cluster = s.req_data[p][59:56];
          q.r.tag = s.req_data[p][63:60];
          q.accept = cyc + 1;
          q.lo = q.accept + 4;
          if (ports[p].size() != 0 && ports[p][$].lo + 1 > q.lo) q.lo = ports[p][$].lo + 1;
          if (ports[p].size() == 0 && port_last_lo[p] + 1 > q.lo) q.lo = port_last_lo[p] + 1;
          q.silent = (q.r.op != RD_SHARED && q.r.op != RD_UNIQUE && q.r.op != DIRTY_EVICT);
          if (cluster_port[q.r.cluster] != p)
            fail($sformatf("%s: cluster %0d enters through port %0d", request_text(q), q.r.cluster,
                           cluster_port[q.r.cluster]));
          ports[p].push_back(q);
          if (q.r.op == CLEAN_EVICT || q.r.op == DIRTY_EVICT) floating[int'(q.r.line[9:0])].push_back(q);
          last_progress = cyc;
        end
      end
    endfunction

    // Finds the oldest unobserved request of a port that a message names
    function sf_req identify(int port, bit [3:0] op, bit [3:0] cluster, bit [3:0] tag, bit [45:0] line);
      foreach (ports[port][i]) begin
        sf_req q = ports[port][i];
        if (!q.observed && !q.silent && q.r.op == op && q.r.cluster == cluster && q.r.tag == tag && q.r.line == line)
          return q;
      end
      return null;
    endfunction

    // Narrows serialization windows along a port after one request's window moved
    function void propagate(int port);
      for (int i = 1; i < ports[port].size(); i++) begin
        if (ports[port][i].lo < ports[port][i - 1].lo + 1) ports[port][i].lo = ports[port][i - 1].lo + 1;
      end
      for (int i = ports[port].size() - 2; i >= 0; i--) begin
        if (ports[port][i + 1].hi != NEVER && ports[port][i].hi > ports[port][i + 1].hi - 1)
          ports[port][i].hi = ports[port][i + 1].hi - 1;
      end
      foreach (ports[port][i]) begin
        if (ports[port][i].lo > ports[port][i].hi)
          fail($sformatf("serialization window empty for %s", request_text(ports[port][i])));
      end
    endfunction

    function void observed(sf_req q, longint s_lo, longint s_hi, bit exact);
      q.observed = 1;
      q.exact = exact;
      if (q.lo > s_hi) fail($sformatf("message too early for %s, serialized by cycle %0d", request_text(q), s_hi));
      if (s_lo > q.lo) q.lo = s_lo;
      if (s_hi < q.hi) q.hi = s_hi;

      // One serialization per cycle, so a window loses the cycles of exactly placed ones
      while (q.lo < q.hi && exact_owner.exists(q.lo) && exact_owner[q.lo] != q.r.id) q.lo++;
      while (q.lo < q.hi && exact_owner.exists(q.hi) && exact_owner[q.hi] != q.r.id) q.hi--;
      propagate(q.r.port);
      if (q.lo == q.hi) q.exact = 1;
      if (q.exact) begin
        if (exact_owner.exists(q.hi) && exact_owner[q.hi] != q.r.id)
          fail($sformatf("two requests serialized in cycle %0d", q.hi));
        exact_owner[q.hi] = q.r.id;
      end
      waiting.push_back(q);
      serialized_total++;
      if (s_hi >= window_start && s_hi < window_end) window_serialized++;
      last_progress = cyc;
    endfunction

    function sf_alloc new_entry(int entry, bit evict, bit home, bit [15:0] pending, bit [45:0] line,
                                request_t r, longint s_lo, longint s_hi);
      sf_alloc a;
      if (!model.entry_in_range(entry, evict))
        fail($sformatf("entry %0d out of range for a %s", entry, evict ? "back-invalidate" : "tracker entry"));
      else if (model.entries[entry] != null)
        fail($sformatf("entry %0d named while still in use for line %012h", entry, model.entries[entry].line));
      else if (last_of_entry[entry] != null && last_of_entry[entry].free_cycle > s_hi)
        fail($sformatf("entry %0d reused in cycle %0d before it was free in cycle %0d", entry, s_hi,
                       last_of_entry[entry].free_cycle));
      a = model.allocate(entry, evict, home, pending, line, r, s_lo, s_hi);
      last_of_entry[entry] = a;
      if (!evict) last_entry = entry;

      // Allocations that freed before the oldest request in the ports was accepted can fail no check. They are
      // dropped, because a line with a long run of requests would otherwise make each look through all of them.
      while (line_allocs.exists(line) && line_allocs[line].size() != 0 &&
             line_allocs[line][0].free_cycle < oldest_accepted())
        void'(line_allocs[line].pop_front());
      line_allocs[line].push_back(a);
      return a;
    endfunction

    function longint oldest_accepted();
      longint oldest = cyc;
      foreach (ports[p]) if (ports[p].size() != 0 && ports[p][0].accept < oldest) oldest = ports[p][0].accept;
      return oldest;
    endfunction

    // ORDERED NETWORK

    function void take_ord(sample_t s);
      bit [87:0] d = s.ord_data;
      bit exact;
      longint s_lo;
      longint s_hi = cyc - 2;
      bit credit_ok = credits >= 1;

      // In test mode the core reset acts at once, so no message of an earlier serialization follows it
      if (in_reset && cyc >= reset_edge + reset_lag && cyc < reset_edge + 2 && (s.ord_valid || s.home_valid))
        fail($sformatf("ord_valid %0d and home_valid %0d in cycle %0d, after the core reset acted at edge %0d",
                       s.ord_valid, s.home_valid, cyc, reset_edge + reset_lag));

      // Credits
      if (s.ord_valid && !credit_ok) fail("ord_valid without a credit");
      credits = credits - int'(s.ord_valid) + int'(prev_credit);
      if (credits > ORD_CREDITS) credits = ORD_CREDITS;
      prev_credit = s.ord_credit;

      // A message that could have left a cycle earlier was serialized two cycles ago
      exact = (!prev_ord_valid && prev_credit_ok) || (prev_ord_valid && prev_ord_exact);
      if (!s.ord_valid && ord_data_known && s.ord_data != last_ord_data)
        fail($sformatf("ord_data changed to %022h with no message", s.ord_data));
      if (s.ord_valid) begin
        last_ord_data = s.ord_data;
        ord_data_known = 1;
      end
      s_lo = exact ? s_hi : prev_ord_lo + 1;
      prev_credit_ok = credit_ok;
      prev_ord_valid = s.ord_valid;
      if (cyc == probe_due && !s.ord_valid) fail("a returned credit did not carry the waiting message two cycles later");
      if (cyc >= probe_due) probe_due = NEVER;
      if (!s.ord_valid) begin
        if (credit_ok) ord_complete = cyc - 2;
        return;
      end
      prev_ord_exact = exact;
      prev_ord_lo = s_lo;
      if (exact) ord_complete = cyc - 2;
      if (trace) $display("%0d ord %022h exact %0d", cyc, d, exact);
      ord_log.push_back('{cycle: cyc, data: d});
      messages++;
      last_message = cyc;

      // Ring stop
      if (ring.size() >= ORD_CREDITS) fail("ring-stop buffer overflow");
      ring.push_back(cyc + ring_delay);

      // Format
      if (d[5:0] != 0) fail($sformatf("ord_data[5:0] not zero: %022h", d));
      if (d[87:72] == 0) fail($sformatf("empty destination mask: %022h", d));
      if (d[71:70] == BACK_INV) begin
        sf_back_inv b = new();
        request_t none = '{default: 0};
        if (d[63:56] != 0) fail($sformatf("back-invalidate with requester fields: %022h", d));
        b.data = d;
        b.cycle = cyc;
        b.s_lo = s_lo;
        b.s_hi = s_hi;
        b.exact = exact;
        pool.push_back(b);
        back_invs++;
        if (s_hi >= window_start && s_hi < window_end) window_evictions++;
        if ((clusters.holders(d[51:6]) & ~d[87:72]) != 0)
          fail($sformatf("back-invalidate of line %012h misses holders %04h", d[51:6], clusters.holders(d[51:6])));
        none.op = d[55:52];
        answer_message(new_entry(int'(d[69:64]), 1, 0, d[87:72], d[51:6], none, s_lo, s_hi), BACK_INV);
      end else if (d[71:70] == 2'd3) begin
        fail($sformatf("unknown ordered-network type: %022h", d));
      end else begin
        sf_req q = identify(int'(d[61:60]), d[55:52], d[59:56], d[63:60], d[51:6]);
        bit [15:0] requester = 16'd1 << d[59:56];
        if (q == null) begin
          fail($sformatf("ordered-network message matches no request: %022h", d));
          return;
        end
        q.ord = 1;
        q.ord_data = d;
        q.message_cycle = cyc;
        observed(q, s_lo, s_hi, exact);
        if (check_latency) begin
          int latency = int'(cyc + 1 - q.accept);
          if (latency > worst_snoop_latency) worst_snoop_latency = latency;
          if (latency != 7) fail($sformatf("snoop of %s after %0d cycles", request_text(q), latency));
        end
        if ((clusters.holders(d[51:6]) & ~requester & ~d[87:72]) != 0)
          fail($sformatf("snoop of line %012h misses holders %04h", d[51:6], clusters.holders(d[51:6])));
        if (d[87:72] & requester) fail($sformatf("snoop sent to its own requester: %022h", d));
        q.alloc = new_entry(int'(d[69:64]), 0, 0, d[87:72], d[51:6], q.r, q.lo, q.hi);
        answer_message(q.alloc, d[71:70]);
      end
    endfunction

    // Each named cluster answers by what it holds as the message reaches it, and acts on the message at once.
    // A cluster that answers ACK_DIRTY keeps its data until the slice's write-back of it completes.
    function void answer_message(sf_alloc a, bit [1:0] kind);
      bit [15:0] groups [4];
      foreach (groups[k]) groups[k] = '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (a.pending[c]) begin
          bit [1:0] answer = clusters.answer(c, a.line);
          a.answer[c] = answer;
          a.answer_version[c] = clusters.copy_version(c, a.line);
          if (answer == ACK_DIRTY) clusters.kept[c][a.line] = a.answer_version[c];
          if (kind == SNP_SHARED) clusters.downgrade(c, a.line);
          else clusters.drop(c, a.line);
          if ((answer == ACK_DIRTY && fault_ack_for_dirty) || (answer == ACK_NO_DATA && fault_ack_for_no_data))
            answer = ACK;
          groups[answer][c] = 1'b1;
        end
      end
      if (trace) $display("%0d answers to entry %0d: ack %04h no data %04h dirty %04h", cyc, a.entry, groups[ACK],
                          groups[ACK_NO_DATA], groups[ACK_DIRTY]);
      foreach (groups[k]) if (groups[k] != 0) respond_later(2'(k), a.entry, groups[k], cyc);
      if (a.s_hi >= window_start && a.s_hi < window_end) begin
        if (kind == BACK_INV && groups[ACK_DIRTY] != 0) window_dirty_victims++;
        if (groups[ACK_DIRTY] != 0 || (kind != BACK_INV && groups[ACK] == 0)) window_second_waits++;
      end
    endfunction

    // HOME PORT

    function void take_home(sample_t s);
      bit first;
      bit exact;
      bit [63:0] d = s.home_data;
      bit [3:0] op;
      sf_req q;
      longint s_hi = cyc - 2;
      longint s_lo;
      bit entry_waited;
      bit after_entry;

      // A serialization's request is taken by the ninth transfer from two cycles after it, so every serialization
      // up to two cycles before the ninth latest transfer has shown its request
      if (s.home_valid && s.home_ready) begin
        home_takes.push_back(cyc + 1);
        if (home_takes.size() >= 9 && home_takes[home_takes.size() - 9] - 2 > home_complete &&
            home_takes[home_takes.size() - 9] > reset_edge + 2)
          home_complete = home_takes[home_takes.size() - 9] - 2;
      end
      if (prev_home_valid && !prev_home_ready) begin
        if (!s.home_valid) fail("home_valid fell before the request was taken");
        else if (s.home_data != prev_home_data) fail("home_data changed while waiting");
      end
      first = s.home_valid && (!prev_home_valid || prev_home_ready);
      if (!s.home_valid && home_data_known && s.home_data != last_home_data)
        fail($sformatf("home_data changed to %016h with no request", s.home_data));
      if (s.home_valid) begin
        last_home_data = s.home_data;
        home_data_known = 1;
      end
      exact = !prev_home_valid || (prev_home_exact && home_first == cyc - 1 && !prev_first_entry);
      if (!s.home_valid) home_idle = cyc;
      prev_home_valid = s.home_valid;
      prev_home_ready = s.home_ready;
      prev_home_data = s.home_data;
      if (!s.home_valid) begin
        home_complete = cyc - 2;
        foreach (model.entries[e]) begin
          sf_alloc w = model.entries[e];
          if (w != null && w.second && !w.home_sent && cyc >= w.want_edge + entry_home_max)
            fail($sformatf("entry %0d has wanted the idle home port since edge %0d", e, w.want_edge));
        end
      end
      if (!first) begin
        if (s.home_valid && s.home_ready && home_entry >= 0) begin
          home_taken(home_entry, cyc + 1);
          respond_later(HOME_DONE, home_entry, 16'(rng.next()), cyc);
          home_entry = -1;
        end
        return;
      end

      home_first = cyc;
      home_entry = -1;
      home_shown++;
      messages++;
      last_message = cyc;
      if (d[63:62] != 0) fail($sformatf("home_data[63:62] not zero: %016h", d));
      case (d[53:52])
        READ_SHARED: op = RD_SHARED;
        READ_UNIQUE: op = RD_UNIQUE;
        WRITE_BACK: op = DIRTY_EVICT;
        default: begin
          fail($sformatf("unknown home type: %016h", d));
          return;
        end
      endcase
      home_log.push_back('{cycle: cyc, data: d, from_entry: 0});
      if (op != DIRTY_EVICT && !clusters.current(d[45:0]))
        fail($sformatf("home read of line %012h while its latest data is not in memory (%s)", d[45:0],
                       data_text(d[45:0])));

      // A request from an entry after its acknowledgements
      begin
        sf_alloc w = model.entries[int'(d[51:46])];
        if (w != null && w.second && !w.home_sent) begin
          take_entry_home(w, d);
          home_log[$].from_entry = 1;
          prev_first_entry = 1;
          if (s.home_ready) begin
            home_taken(w.entry, cyc + 1);
            respond_later(HOME_DONE, w.entry, 16'(rng.next()), cyc);
          end else home_entry = w.entry;
          return;
        end
      end

      // A request from a serialization. An entry's request in its register goes first, unless the last request
      // shown was an entry's that went while a serialization's waited. The register holds one from two cycles after
      // the last acknowledgement once the previous entry's request has left it.
      entry_waited = 0;
      foreach (model.entries[e]) begin
        sf_alloc w = model.entries[e];
        if (w != null && w.second && !w.home_sent && w.want_edge <= cyc - 4 && last_entry_shown <= cyc - 3) begin
          if (home_shown > 1 && !prev_first_entry)
            fail($sformatf("home request %016h followed another of a serialization while entry %0d waited since edge %0d",
                           d, e, w.want_edge));
          entry_waited = 1;
        end
      end
      after_entry = prev_first_entry && home_shown > 1;
      prev_first_entry = 0;

      // Nothing waited while the port was idle, so a request was not yet loadable then
      s_lo = exact ? s_hi : prev_ser_lo + 1;
      if (s_lo < home_idle - 1) s_lo = home_idle - 1;
      prev_home_exact = exact;
      prev_ser_lo = s_lo;
      if (exact) home_complete = cyc - 2;
      q = identify(int'(d[59:58]), op, d[57:54], d[61:58], d[45:0]);
      if (trace) $display("%0d home %016h exact %0d", cyc, d, exact);
      if (q == null) begin
        fail($sformatf("home request matches no request: %016h", d));
        return;
      end
      q.home = 1;
      q.home_data = d;
      q.message_cycle = cyc;
      q.entry_waited = entry_waited && after_entry;
      q.entry_before = last_entry_shown;
      observed(q, s_lo, s_hi, exact);
      if (op == DIRTY_EVICT) unfloat(q);
      if (check_latency) begin
        int latency = int'(cyc + 1 - q.accept);
        if (latency > worst_home_latency) worst_home_latency = latency;
        if (latency != 7) fail($sformatf("home request of %s after %0d cycles", request_text(q), latency));
      end
      if (op != DIRTY_EVICT && (clusters.holders(d[45:0]) & ~(16'd1 << d[57:54])) != 0)
        fail($sformatf("home read of line %012h while clusters %04h hold it", d[45:0], clusters.holders(d[45:0])));
      q.alloc = new_entry(int'(d[51:46]), 0, 1, '0, d[45:0], q.r, q.lo, q.hi);
      q.alloc.home_sent = 1;
      q.alloc.home_cycle = cyc;
      q.alloc.home_type = d[53:52];
      q.alloc.home_cluster = d[57:54];
      q.alloc.home_tag = d[61:58];
      home_request_of[int'(d[51:46])] = q;
      if (s.home_ready) begin
        home_taken(int'(d[51:46]), cyc + 1);
        respond_later(HOME_DONE, int'(d[51:46]), 16'(rng.next()), cyc);
      end else home_entry = int'(d[51:46]);
    endfunction

    // The request an entry sends once its acknowledgements are in: the fields the reference model expects, not
    // before the last acknowledgement, and in its round-robin turn. An entry between the one chosen last and this
    // one that already waited when this one could first be chosen would have gone first.
    function void take_entry_home(sf_alloc w, bit [63:0] d);
      bit [63:0] want = {2'b00, w.home_tag, w.home_cluster, w.home_type, 6'(w.entry), w.line};
      int span = EVICT_BASE + EVICT_ENTRIES;
      longint chosen_from = (home_shown > 1 && last_entry_shown > w.want_edge + 2) ? last_entry_shown : w.want_edge + 2;
      if (trace) $display("%0d home %016h from entry %0d, %0d cycles after its last acknowledgement", cyc, d, w.entry,
                          cyc - w.want_edge);
      if (d != want) fail($sformatf("entry %0d sent home request %016h, expected %016h", w.entry, d, want));
      if (cyc < w.want_edge + entry_home_min)
        fail($sformatf("entry %0d sent its home request in cycle %0d, after its last acknowledgement at edge %0d",
                       w.entry, cyc, w.want_edge));
      if (cyc - w.want_edge > worst_entry_home) worst_entry_home = int'(cyc - w.want_edge);
      foreach (model.entries[e]) begin
        sf_alloc o = model.entries[e];
        if (o != null && o != w && o.second && !o.home_sent && o.want_edge <= chosen_from - 3 &&
            (e - last_chosen - 1 + span) % span < (w.entry - last_chosen - 1 + span) % span)
          fail($sformatf("entry %0d sent its home request before entry %0d, which waited since edge %0d and comes first after entry %0d",
                         w.entry, e, o.want_edge, last_chosen));
      end
      last_chosen = w.entry;
      last_entry_shown = cyc;
      w.home_sent = 1;
      w.home_cycle = cyc;
      if (w.home_type == READ_SHARED || w.home_type == READ_UNIQUE) second_reads++;
      else second_write_backs++;
    endfunction

    // Transfers at edges from one edge to another, both included
    function int takes_between(longint from, longint to);
      int count = 0;
      for (int i = home_takes.size() - 1; i >= 0 && home_takes[i] >= from; i--) if (home_takes[i] <= to) count++;
      return count;
    endfunction

    // The home request of an entry is taken at an edge. An entry's own request waits from the cycle after its last
    // acknowledgement, and a serialization's from the cycle after it, and each is taken within a bounded number of
    // transfers counted from then, whatever the home agent does.
    function void home_taken(int entry, longint taken);
      sf_alloc a = model.entries[entry];
      if (a == null) return;
      if (a.second) begin
        int waited = int'(taken - a.want_edge);
        int bound = 2 * (model.tracker_entries + EVICT_ENTRIES) + 1;
        int transfers = takes_between(a.want_edge + 2, taken);
        if (transfers > bound)
          fail($sformatf("home request of entry %0d taken by transfer %0d after its last acknowledgement at edge %0d, over %0d",
                         entry, transfers, a.want_edge, bound));
        if (taken > a.want_edge + entry_bound)
          fail($sformatf("home request of entry %0d taken at edge %0d, %0d cycles after its last acknowledgement",
                         entry, taken, waited));
        if (!measure_home) return;
        entry_home_requests[entry]++;
        if (waited > worst_entry_wait[entry]) worst_entry_wait[entry] = waited;
        wait_sum += waited;
        waits_counted++;
      end else if (home_request_of[entry] != null) begin
        sf_req q = home_request_of[entry];
        home_request_of[entry] = null;
        q.home_taken = taken;
        q.measured = measure_home;
        if (q.done) queue_wait(q);
      end
    endfunction

    // Once both its home request is taken and its serialization placed. The window's last cycle gives a lower
    // estimate of the wait, exact when the serialization's cycle is known.
    function void queue_wait(sf_req q);
      int waited = int'(q.home_taken - q.hi);
      int transfers = takes_between(q.hi + 2, q.home_taken);
      if (q.wait_checked) return;
      q.wait_checked = 1;
      if (transfers > 9)
        fail($sformatf("home request of %s taken by transfer %0d after it serialized", request_text(q), transfers));
      if (q.home_taken > q.hi + queue_bound)
        fail($sformatf("home request of %s taken at edge %0d, %0d cycles after it serialized", request_text(q),
                       q.home_taken, waited));

      // While it waited, an entry's request that went was followed by a serialization's. And when it followed an
      // entry's that went before it waited, the other entry's request should have gone first.
      if (q.exact) begin
        for (int i = home_log.size() - 1; i > 0 && home_log[i - 1].cycle >= q.hi + 3; i--) begin
          if (home_log[i].cycle < q.message_cycle && home_log[i].from_entry && home_log[i - 1].from_entry)
            fail($sformatf("entry requests in cycles %0d and %0d in a row while %s waited from cycle %0d",
                           home_log[i - 1].cycle, home_log[i].cycle, request_text(q), q.hi + 1));
        end
        if (q.entry_waited && q.hi >= q.entry_before)
          fail($sformatf("%s went ahead of a waiting entry's request after the entry request of cycle %0d, which went before it waited",
                         request_text(q), q.entry_before));
      end

      if (!q.measured) return;
      if (q.r.op != DIRTY_EVICT && q.home_taken - q.accept > worst_read_wait)
        worst_read_wait = int'(q.home_taken - q.accept);
      if (waited > worst_queue_wait) worst_queue_wait = waited;
      if (q.exact) begin
        exact_queue_waits++;
        if (waited > worst_exact_queue_wait) worst_exact_queue_wait = waited;
      end
      wait_sum += waited;
      waits_counted++;
    endfunction

    // RESPONSES

    function void respond_later(bit [1:0] kind, int entry, bit [15:0] mask, longint issue);
      longint due = issue + response_delay + rng.below(response_jitter + 1);
      if (split_responses && kind != HOME_DONE) begin
        int channel = rng.below(2);
        for (int c = 0; c < CLUSTERS; c++) begin
          if (mask[c]) begin
            response_t part;
            part.due = due + rng.below(split_spread + 1);
            part.data = {kind, 16'd1 << c, 6'(entry)};
            channel = split_spread == 0 ? 1 - channel : rng.below(2);
            responses[channel].push_back(part);
          end
        end
      end else begin
        response_t whole;
        whole.due = due;
        // Extra clusters never name one that answers otherwise, and an ACK_DIRTY names its cluster alone
        if ((kind == ACK || kind == ACK_NO_DATA) && model.entries[entry] != null && rng.chance(pct_extra_clusters))
          mask = mask | (16'(rng.next()) & ~model.entries[entry].pending);
        whole.data = {kind, mask, 6'(entry)};
        responses[next_channel].push_back(whole);
        next_channel = 1 - next_channel;
      end
    endfunction

    function void take_responses(sample_t s);
      bit [1:0] taken;
      bit [23:0] data [2];
      sf_alloc named [2];
      bit [15:0] pending_masks [2];
      int results [2];
      for (int ch = 0; ch < 2; ch++) begin
        taken[ch] = s.rsp_valid[ch] && s.rsp_ready[ch];
        data[ch] = s.rsp_data[ch];
        named[ch] = taken[ch] ? model.entries[int'(data[ch][5:0])] : null;
        pending_masks[ch] = (named[ch] != null) ? named[ch].pending : '0;
      end
      model.respond_cycle(taken, data, cyc + 1, results);
      for (int ch = 0; ch < 2; ch++) begin
        if (taken[ch]) begin
          bit [23:0] d = data[ch];
          sf_alloc a = named[ch];
          bit [15:0] pending_mask = pending_masks[ch];
          int freed = results[ch];
          if (trace) $display("%0d response ch%0d %06h freed %0d", cyc, ch, d, freed);
          response_log.push_back('{taken: cyc + 1, data: d});
          if (a != null && freed != -2) begin
            if (d[23:22] == HOME_DONE) begin
              if (freed >= 0) home_done(a);
            end else begin
              for (int c = 0; c < CLUSTERS; c++) begin
                if (d[6 + c] && pending_mask[c] && a.answer[c] != ACK_NO_DATA && a.answer_version[c] > a.data_version)
                  a.data_version = a.answer_version[c];
              end

              // An ACK that names no pending cluster claims a copy that the bench never gave, so the requester
              // is taken to hold the latest data
              if (d[23:22] != ACK_NO_DATA && (d[21:6] & pending_mask) == 0)
                a.data_version = clusters.latest_version(a.line);
            end
          end
          if (freed >= 0 && !a.evict) clusters.finish(a.request.cluster, a.line);
          if (freed >= 0 && (a.request.op == RD_SHARED || a.request.op == RD_UNIQUE) && !a.evict) begin
            if (a.request.op == RD_UNIQUE && (clusters.holders(a.line) & ~(16'd1 << a.request.cluster)) != 0)
              fail($sformatf("line %012h given unique to cluster %0d while clusters %04h hold it", a.line,
                             a.request.cluster, clusters.holders(a.line)));
            if (a.request.op == RD_SHARED && (clusters.unique_holders(a.line) & ~(16'd1 << a.request.cluster)) != 0)
              fail($sformatf("line %012h shared while cluster %04h holds it unique", a.line,
                             clusters.unique_holders(a.line)));
            if (a.data_version < 0)
              fail($sformatf("entry %0d freed before cluster %0d received line %012h from a copy or a home read",
                             a.entry, a.request.cluster, a.line));
            else if (a.data_version != clusters.latest_version(a.line))
              fail($sformatf("entry %0d gave cluster %0d version %0d of line %012h, whose latest is %0d", a.entry,
                             a.request.cluster, a.data_version, a.line, clusters.latest_version(a.line)));
            clusters.gain(a.request.cluster, a.line, a.request.op == RD_UNIQUE, a.data_version);
            if (a.request.op == RD_UNIQUE && rng.chance(pct_store)) clusters.store(a.request.cluster, a.line);
          end
          last_progress = cyc;
        end
      end
    endfunction

    // A home completion: a read delivers memory's data, a write-back takes the named cluster's data into memory
    function void home_done(sf_alloc a);
      int c = a.home_cluster;
      bit [45:0] line = a.line;
      int source;
      if (!a.home_sent) begin
        fail($sformatf("completion of entry %0d before its home request", a.entry));
        return;
      end
      if (a.home_type != WRITE_BACK) begin
        a.data_version = clusters.memory_version(line);
        return;
      end
      if (clusters.kept[c].exists(line)) source = clusters.kept[c][line];
      else if (clusters.buffer[c].exists(line)) source = clusters.buffer[c][line];
      else if (clusters.holds[c].exists(line)) source = clusters.version[c][line];
      else begin
        fail($sformatf("write-back of line %012h by entry %0d names cluster %0d, which has no data of it", line,
                       a.entry, c));
        return;
      end
      if (source < clusters.memory_version(line))
        fail($sformatf("write-back of line %012h from cluster %0d put version %0d over version %0d", line, c, source,
                       clusters.memory_version(line)));
      else clusters.memory[line] = source;
      clusters.kept[c].delete(line);
      if (!a.evict && !a.second && a.request.op == DIRTY_EVICT) clusters.buffer[c].delete(line);
    endfunction

    // A DIRTY_EVICT that sent nothing empties its buffer, whose data must have reached memory by another write-back
    function void release_buffer(int c, bit [45:0] line);
      if (!clusters.buffer[c].exists(line)) return;
      if (clusters.buffer[c][line] > clusters.memory_version(line))
        fail($sformatf("cluster %0d dropped version %0d of line %012h, which never reached memory (%s)", c,
                       clusters.buffer[c][line], line, data_text(line)));
      clusters.buffer[c].delete(line);
    endfunction

    function string data_text(bit [45:0] line);
      string text = $sformatf("memory %0d, latest %0d", clusters.memory_version(line), clusters.latest_version(line));
      for (int c = 0; c < CLUSTERS; c++) begin
        if (clusters.holds[c].exists(line))
          text = {text, $sformatf(", cluster %0d copy %0d", c, clusters.version[c][line])};
        if (clusters.buffer[c].exists(line))
          text = {text, $sformatf(", cluster %0d buffer %0d", c, clusters.buffer[c][line])};
        if (clusters.kept[c].exists(line))
          text = {text, $sformatf(", cluster %0d kept %0d", c, clusters.kept[c][line])};
      end
      return text;
    endfunction

    // Everything drained: no cluster still waits for a write-back of data it gave up
    function void check_data();
      for (int c = 0; c < CLUSTERS; c++) begin
        foreach (clusters.kept[c][line])
          fail($sformatf("cluster %0d answered ACK_DIRTY for line %012h, and no write-back of it came (%s)", c, line,
                         data_text(line)));
        foreach (clusters.buffer[c][line])
          fail($sformatf("cluster %0d still holds line %012h in its write-back buffer (%s)", c, line, data_text(line)));
      end
    endfunction

    // A channel offers its oldest response that is due and not held, and keeps offering it until taken
    function void drive_responses(sample_t s);
      for (int ch = 0; ch < 2; ch++) begin
        if (drive.rsp_valid[ch] && s.rsp_ready[ch]) responses[ch].delete(offered[ch]);
        if (!(drive.rsp_valid[ch] && !s.rsp_ready[ch])) begin
          drive.rsp_valid[ch] = 0;
          drive.rsp_data[ch] = 24'(rng.next());
          foreach (responses[ch][i]) begin
            if (responses[ch][i].due <= cyc + 1 && !held(responses[ch][i].data)) begin
              drive.rsp_valid[ch] = 1;
              drive.rsp_data[ch] = responses[ch][i].data;
              offered[ch] = i;
              break;
            end
          end
        end
      end
    endfunction

    function bit held(bit [23:0] data);
      bit evict = data[5:0] >= EVICT_BASE;
      bit ack = data[23:22] != HOME_DONE;
      return (ack && !evict && hold_acks) || (ack && evict && hold_back_inv_acks) || (!ack && hold_home_done) ||
             int'(data[5:0]) == hold_entry || hold_list.exists(int'(data[5:0]));
    endfunction

    // A probe returns one credit during a stall and expects the next message exactly two cycles later
    function void drive_ring(sample_t s);
      drive.ord_credit = 0;
      if ((!ring_stall || credit_probe) && ring.size() != 0 && ring[0] <= cyc + 1) begin
        void'(ring.pop_front());
        drive.ord_credit = 1;
        if (credit_probe) probe_due = cyc + 3;
        credit_probe = 0;
      end
    endfunction

    function void drive_home(sample_t s);
      if (home_period != 0) drive.home_ready = (cyc + 1) % home_period == 0;
      else drive.home_ready = !home_stall && !rng.chance(pct_home_stall);
    endfunction

    function void drive_ports(sample_t s);
      for (int p = 0; p < 4; p++) begin
        if (drive.req_valid[p] && s.req_ready[p]) void'(pending[p].pop_front());
        if (generate_on && port_enable[p] && pending[p].size() == 0) begin
          request_t r;
          if (!slow_home_mix) pending[p].push_back(random_request(p));
          else if (slow_home_request(p, r)) pending[p].push_back(r);
        end
        drive.req_valid[p] = 0;
        drive.req_data[p] = rng.next();
        if (idle[p] > 0) idle[p]--;
        else if (pending[p].size() != 0) begin
          if (pct_idle != 0 && rng.chance(pct_idle)) idle[p] = rng.range(1, 6);
          else begin
            request_t r = pending[p][0];
            drive.req_valid[p] = 1;
            drive.req_data[p] = {r.tag, r.cluster, r.op, r.line, 6'(rng.next())};
          end
        end
      end
    endfunction

    function void watchdog();
      if (!in_reset && cyc - last_progress > 3000 && !ports_idle() && !hold_acks && !hold_back_inv_acks &&
          !hold_home_done && !ring_stall && !home_stall) begin
        fail("no progress for 3000 cycles");
        dump_state();
        last_progress = cyc;
      end
    endfunction

    function void dump_state();
      for (int p = 0; p < 4; p++) begin
        foreach (ports[p][i]) if (!ports[p][i].done) $display("  pending %s", request_text(ports[p][i]));
      end
      foreach (model.entries[e]) begin
        if (model.entries[e] != null)
          $display("  entry %0d line %012h pending %04h", e, model.entries[e].line, model.entries[e].pending);
      end
    endfunction

    // ORDERING
    // Requests that send something are applied to the directory in serialization order as their messages
    // show it: exactly where a message could not have left earlier, otherwise within a window. A
    // CLEAN_EVICT, and a DIRTY_EVICT from a cluster that is no longer a holder, send nothing. Each set
    // therefore keeps candidate states, each with the evictions it has applied, and every observation
    // drops the candidates that disagree with it. Runs that stall the outputs keep each set to one port.

    function void process();
      longint horizon = (ord_complete < home_complete) ? ord_complete : home_complete;
      bit progress = 1;
      // The earliest window goes first, because an entry's home request can delay a serialization's
      while (progress) begin
        int best = -1;
        progress = 0;
        foreach (waiting[i]) begin
          if (can_apply(waiting[i], horizon) && (best < 0 || waiting[i].lo < waiting[best].lo) &&
              !channel_earlier(waiting[i]))
            best = i;
        end
        if (best >= 0) begin
          sf_req q = waiting[best];
          waiting.delete(best);
          apply(q);
          progress = 1;
        end
      end
      sweep(horizon);
      retire_ports();
    endfunction

    // Whether a waiting request of q's set went out earlier on q's channel, and so serialized first
    function bit channel_earlier(sf_req q);
      foreach (waiting[i]) begin
        sf_req r = waiting[i];
        if (r != q && r.r.line[9:0] == q.r.line[9:0] && r.ord == q.ord && r.message_cycle < q.message_cycle) return 1;
      end
      return 0;
    endfunction

    function bit can_apply(sf_req q, longint horizon);
      if (q.hi > horizon) return 0;
      foreach (ports[q.r.port][i]) begin
        sf_req z = ports[q.r.port][i];
        if (z.r.id >= q.r.id) break;
        if (!z.silent && !z.done && z.r.line[9:0] == q.r.line[9:0]) return 0;
      end
      return 1;
    endfunction

    // Whether an eviction's port has shown every older request that sends something. A DIRTY_EVICT not yet
    // seen may have sent nothing, so it does not hold the eviction back.
    function bit older_seen(sf_req c);
      foreach (ports[c.r.port][i]) begin
        sf_req z = ports[c.r.port][i];
        if (z.r.id >= c.r.id) return 1;
        if (!z.silent && !z.observed && z.r.op != DIRTY_EVICT) return 0;
      end
      return 1;
    endfunction

    function automatic void held_between(sf_set_state h, longint lo, longint hi, ref bit [3:0] list [$]);
      longint times [$];
      list.delete();
      times.push_back(lo);
      for (int w = 0; w < WAYS; w++) begin
        if (h.alloc[w] >= 0) begin
          longint t = model.allocs[h.alloc[w]].free_cycle;
          if (t > lo && t <= hi) times.push_back(t);
        end
      end
      foreach (times[i]) begin
        bit [3:0] held = '0;
        for (int w = 0; w < WAYS; w++) begin
          if (h.alloc[w] >= 0 && model.allocs[h.alloc[w]].free_cycle > times[i]) held[w] = 1'b1;
        end
        if (!(held inside {list})) list.push_back(held);
      end
    endfunction

    // Whether every tracker entry was taken in some cycle of the window, which lets a woken request block again
    function bit tracker_full_between(longint lo, longint hi);
      for (longint t = lo; t <= hi; t++) begin
        int busy = 0;
        foreach (model.allocs[id]) begin
          sf_alloc a = model.allocs[id];
          if (!a.evict && a.s_hi < t && a.free_cycle > t) busy++;
        end
        if (busy >= model.tracker_entries) return 1;
      end
      return 0;
    endfunction

    function bit listed(sf_req list [$], sf_req q);
      foreach (list[i]) if (list[i] == q) return 1;
      return 0;
    endfunction

    // Candidate states with the evictions that must have come first, and any choice of those that may have,
    // applied in every order their ports and windows allow
    function void extend(sf_set_state base, int set, sf_req musts [$], sf_req options [$], ref sf_set_state out [$]);
      for (int subset = 0; subset < (1 << options.size()); subset++) begin
        sf_req todo [$];
        bit ok = 1;
        foreach (musts[i]) if (!base.has_applied(musts[i].r.id)) todo.push_back(musts[i]);
        foreach (options[j]) begin
          if (subset[j]) begin
            if (base.has_applied(options[j].r.id)) ok = 0;
            else todo.push_back(options[j]);
          end
        end
        foreach (todo[i]) begin
          foreach (floating[set][f]) begin
            sf_req older = floating[set][f];
            if (older.r.port == todo[i].r.port && older.r.id < todo[i].r.id && !base.has_applied(older.r.id) &&
                !listed(todo, older))
              ok = 0;
          end
        end
        if (ok) apply_orders(base, todo, out);
      end
    endfunction

    // Candidate states with the given evictions applied, in every order that their ports and windows allow.
    // Evictions do not commute, because each one that leaves its way valid sets the way's nru bit.
    function void apply_orders(sf_set_state base, sf_req todo [$], ref sf_set_state out [$]);
      if (todo.size() == 0) begin
        foreach (out[n]) if (out[n].same(base)) return;
        out.push_back(base);
        return;
      end
      if (out.size() > 256) begin
        fail("too many orders of evictions that sent nothing");
        return;
      end
      foreach (todo[i]) begin
        bit may_lead = 1;
        foreach (todo[j]) begin
          if (j != i && ((todo[j].r.port == todo[i].r.port && todo[j].r.id < todo[i].r.id) || todo[j].hi < todo[i].lo))
            may_lead = 0;
        end
        if (may_lead) begin
          sf_set_state next = base.copy();
          sf_req rest [$] = todo;
          rest.delete(i);
          if (apply_floating(next, todo[i])) apply_orders(next, rest, out);
        end
      end
    endfunction

    // Applies an eviction that sent nothing; false when the candidate state would have made it send
    function bit apply_floating(sf_set_state h, sf_req c);
      env_t env = '{default: 0};
      outcome_t o;
      env.way_mask = 4'hF;
      o = serialize(h, c.r, env, -1);
      if (o.home) return 0;
      if (trace && int'(c.r.line[9:0]) == trace_set) $display("%0d set %03h floating %s -> %s", cyc, trace_set, request_text(c), outcome_text(o));
      if (o.corrected != 0 || o.poisoned != 0) fail("error correction at an eviction that sent nothing");
      h.applied.push_back(c.r.id);
      return 1;
    endfunction

    function bit outcome_fits(sf_req q, outcome_t o, sf_back_inv b);
      if (o.blocked || !o.legal) return 0;
      if (q.ord) begin
        return o.ord && !o.home && !o.evict && o.ord_type == q.ord_data[71:70] && o.ord_mask == q.ord_data[87:72];
      end
      if (!o.home || o.ord || o.home_type != q.home_data[53:52]) return 0;
      if (o.evict) begin
        return b != null && b.data[51:6] == o.victim_line && b.data[55:52] == q.r.op && b.data[87:72] == o.victim_mask;
      end
      return !(b != null && b.exact && q.exact && b.s_hi == q.hi);
    endfunction

    function void apply(sf_req q);
      int set = int'(q.r.line[9:0]);
      sf_set_state candidates [$];
      sf_set_state survivors [$];
      outcome_t kept [$];
      sf_req musts [$];
      sf_req options [$];
      sf_set_state firsts [$];
      sf_back_inv b = null;
      int b_index = -1;
      string tried = "";
      bit [3:0] masks [$];

      // Requests of its own port that came first
      foreach (ports[q.r.port][i]) begin
        sf_req z = ports[q.r.port][i];
        if (z.r.id >= q.r.id) break;
        if (!z.silent && !z.observed && z.r.op != DIRTY_EVICT)
          fail($sformatf("%s sent nothing before %s", request_text(z), request_text(q)));
      end

      // Its back-invalidate, if it sent one. One placed exactly in its window, in a cycle that no other read of the
      // set can have taken, places this request exactly too.
      foreach (pool[i]) begin
        if (pool[i].data[15:6] == q.r.line[9:0] && pool[i].s_lo <= q.hi && pool[i].s_hi >= q.lo) begin
          b = pool[i];
          b_index = i;
          break;
        end
      end
      if (b != null && b.exact && !q.exact && !other_owner(q, b.s_hi)) begin
        q.lo = b.s_hi;
        q.hi = b.s_hi;
        q.exact = 1;
        exact_owner[q.hi] = q.r.id;
        propagate(q.r.port);
      end

      // Two serializations of one set are at least two cycles apart, because the arbiter skips the set in stage R
      if (!q.exact && last_set_exact.exists(set)) begin
        longint t = last_set_exact[set];
        if (q.lo >= t - 1 && q.lo < t + 2) q.lo = t + 2;
        if (q.hi <= t + 1 && q.hi > t - 2) q.hi = t - 2;
        propagate(q.r.port);
        if (q.lo == q.hi) begin
          q.exact = 1;
          exact_owner[q.hi] = q.r.id;
        end
      end

      // Two ports on one set need exact serialization cycles to be ordered, unless both messages went out on one
      // channel, which keeps serialization order. Serializations of one set are at least two cycles apart.
      if (last_set_port.exists(set) && last_set_port[set] != q.r.port && last_set_hi[set] >= q.lo + 2 && !q.exact &&
          !(last_set_on_ord[set] == q.ord && last_set_message[set] < q.message_cycle))
        fail($sformatf("bench cannot order %s against port %0d on set %03h", request_text(q), last_set_port[set], set));

      // Entries on its line that serialized earlier must have freed
      if (line_allocs.exists(q.r.line)) begin
        foreach (line_allocs[q.r.line][i]) begin
          sf_alloc a = line_allocs[q.r.line][i];
          if (a != q.alloc && a.s_hi < q.lo && a.free_cycle > q.hi)
            fail($sformatf("%s serialized while entry %0d held its line (free from cycle %0d)", request_text(q),
                           a.entry, a.free_cycle));
          if (check_wake && (wake_line == '1 || q.r.line == wake_line) && a != q.alloc && a.s_hi < q.lo &&
              a.free_cycle > q.accept + 4 && q.hi > ((a.free_cycle > q.accept + 6) ? a.free_cycle : q.accept + 6) + 4 &&
              !tracker_full_between(a.free_cycle, q.hi))
            fail($sformatf("%s serialized %0d cycles after entry %0d freed", request_text(q), q.hi - a.free_cycle,
                           a.entry));
          if (trace && a != q.alloc && a.s_hi < q.lo && a.free_cycle > q.accept + 4)
            $display("%0d wake: %s serialized %0d cycles after entry %0d freed", cyc, request_text(q),
                     q.hi - a.free_cycle, a.entry);
        end
      end

      // Evictions that sent nothing and came first, or may have
      if (floating.exists(set)) begin
        foreach (floating[set][i]) begin
          sf_req c = floating[set][i];
          if ((c.r.port == q.r.port && c.r.id < q.r.id) || c.hi < q.lo) musts.push_back(c);
          else if (c.r.port != q.r.port && c.lo < q.hi && older_seen(c)) options.push_back(c);
        end
      end
      if (options.size() > 6) fail("too many evictions in flight on one set");
      if (options.size() != 0) open_orders++;

      model.candidates(set, candidates);
      masks_between(q.lo, q.hi, masks);
      foreach (candidates[k]) begin
        firsts.delete();
        extend(candidates[k], set, musts, options, firsts);
        foreach (firsts[f]) begin
          bit [3:0] helds [$];
          held_between(firsts[f], q.lo, q.hi, helds);
          foreach (masks[m]) begin
            foreach (helds[h]) begin
              sf_set_state next = firsts[f].copy();
              env_t env = '{default: 0};
              outcome_t o;
              env.way_mask = masks[m];
              env.held = helds[h];
              env.inject = model.inj_armed || chain_arms != 0;
              env.inject_way = model.inj_way;
              env.inject_flip = {model.inj_hi, model.inj_lo};
              o = serialize(next, q.r, env, q.alloc.id);
              if (outcome_fits(q, o, b)) begin
                bit duplicate = 0;
                foreach (survivors[n]) if (survivors[n].same(next)) duplicate = 1;
                if (!duplicate) begin
                  survivors.push_back(next);
                  kept.push_back(o);
                end
              end else begin
                tried = {tried, $sformatf("\n    model: %s (mask %h, held %b)", outcome_text(o), masks[m], helds[h])};
              end
            end
          end
        end
      end

      if (survivors.size() == 0) begin
        fail($sformatf("%s: %s %s matches no outcome the directory allows%s", request_text(q),
                       q.ord ? "ordered-network message" : "home request",
                       q.ord ? $sformatf("%022h", q.ord_data) : $sformatf("%016h", q.home_data), tried));
        if (b != null) $display("    back-invalidate seen: %022h", b.data);
        foreach (candidates[k]) begin
          for (int w = 0; w < WAYS; w++) $display("    way %0d: %s", w, way_text(candidates[k].way(w)));
        end
        q.done = 1;
        return;
      end

      // Everything the candidates must agree on
      foreach (kept[n]) begin
        if (kept[n].evict != kept[0].evict || kept[n].corrected_ways != kept[0].corrected_ways ||
            kept[n].poisoned_ways != kept[0].poisoned_ways || kept[n].injected != kept[0].injected)
          fail($sformatf("bench cannot decide the outcome of %s", request_text(q)));
      end
      if (kept[0].evict) pool.delete(b_index);
      if (kept[0].injected && !model.inj_armed) chain_arms--;
      model.log_ecc(set, kept[0]);
      model.sets[set] = survivors;
      if (survivors.size() > 1) split_states++;
      if (trace && set == trace_set) begin
        $display("%0d set %03h %s -> %s, %0d candidates, masks %p", cyc, set, request_text(q), outcome_text(kept[0]),
                 survivors.size(), masks);
        for (int w = 0; w < WAYS; w++) $display("    way %0d: %s", w, way_text(survivors[0].way(w)));
      end
      q.done = 1;
      if (q.home && q.home_taken != NEVER) queue_wait(q);
      if (!last_set_lo.exists(set) || q.lo > last_set_lo[set]) last_set_lo[set] = q.lo;
      last_set_port[set] = q.r.port;
      last_set_hi[set] = q.hi;
      if (q.exact) last_set_exact[set] = q.hi;
      else last_set_exact.delete(set);
      last_set_on_ord[set] = q.ord;
      last_set_message[set] = q.message_cycle;
    endfunction

    // Whether a request other than q may have serialized in cycle t as a read of q's set. Every read serialized by
    // then has shown its message, so only those seen and not yet applied count.
    function bit other_owner(sf_req q, longint t);
      if (exact_owner.exists(t) && exact_owner[t] != q.r.id) return 1;
      foreach (ports[p]) foreach (ports[p][i]) begin
        sf_req z = ports[p][i];
        if (z != q && z.observed && !z.done && (z.r.op == RD_SHARED || z.r.op == RD_UNIQUE) &&
            z.r.line[9:0] == q.r.line[9:0] &&
            z.lo <= t && z.hi >= t)
          return 1;
      end
      return 0;
    endfunction

    // Applies evictions known to have serialized and sent nothing, and drops candidates that contradict their windows
    function void sweep(longint horizon);
      int sets [$];
      foreach (floating[set]) sets.push_back(set);
      foreach (sets[k]) begin
        int set = sets[k];
        sf_set_state candidates [$];
        sf_set_state next [$];
        model.candidates(set, candidates);
        foreach (candidates[n]) begin
          sf_req due [$];
          sf_req options [$];
          longint latest = 0;
          bit dead = 0;
          foreach (floating[set][i]) begin
            sf_req c = floating[set][i];
            if (!candidates[n].has_applied(c.r.id)) begin
              if (last_set_lo.exists(set) && c.hi <= last_set_lo[set]) dead = 1;
              else if (c.hi != NEVER && c.hi < horizon && older_done(c)) begin
                due.push_back(c);
                if (c.hi > latest) latest = c.hi;
              end
            end
          end
          foreach (floating[set][i]) begin
            sf_req c = floating[set][i];
            if (due.size() != 0 && !candidates[n].has_applied(c.r.id) && !listed(due, c) && c.lo < latest &&
                older_seen(c))
              options.push_back(c);
          end
          if (!dead) extend(candidates[n], set, due, options, next);
        end
        if (next.size() == 0) begin
          fail($sformatf("no order of the evictions on set %03h fits its other requests", set));
          foreach (floating[set][i]) $display("    %s", request_text(floating[set][i]));
          foreach (candidates[n]) $display("    candidate %0d has applied %p", n, candidates[n].applied);
          $display("    last lo %0d horizon %0d", last_set_lo.exists(set) ? last_set_lo[set] : -1, horizon);
          next = candidates;
        end

        // Evictions that every candidate has applied are settled
        for (int i = 0; i < floating[set].size(); i++) begin
          sf_req c = floating[set][i];
          bit all_applied = 1;
          foreach (next[n]) if (!next[n].has_applied(c.r.id)) all_applied = 0;
          if (!all_applied) continue;
          foreach (next[n]) begin
            foreach (next[n].applied[m]) begin
              if (next[n].applied[m] == c.r.id) begin
                next[n].applied.delete(m);
                break;
              end
            end
          end
          c.done = 1;
          if (!c.observed) begin
            if (c.r.op == DIRTY_EVICT) begin
              silent_write_backs++;
              release_buffer(c.r.cluster, c.r.line);
            end
            c.silent = 1;
            c.observed = 1;
            serialized_total++;
            if (c.hi >= window_start && c.hi < window_end) window_serialized++;
          end
          clusters.finish(c.r.cluster, c.r.line);
          floating[set].delete(i);
          i--;
        end
        begin
          sf_set_state unique_states [$];
          foreach (next[n]) begin
            bit duplicate = 0;
            foreach (unique_states[m]) if (unique_states[m].same(next[n])) duplicate = 1;
            if (!duplicate) unique_states.push_back(next[n]);
          end
          model.sets[set] = unique_states;
        end
        if (floating[set].size() == 0) floating.delete(set);
      end
    endfunction

    // A DIRTY_EVICT that sent its write-back is no longer a candidate for having sent nothing
    function void unfloat(sf_req q);
      int set = int'(q.r.line[9:0]);
      sf_set_state candidates [$];
      sf_set_state kept [$];
      if (!floating.exists(set)) return;
      foreach (floating[set][i]) begin
        if (floating[set][i] == q) begin
          floating[set].delete(i);
          break;
        end
      end
      model.candidates(set, candidates);
      foreach (candidates[n]) if (!candidates[n].has_applied(q.r.id)) kept.push_back(candidates[n]);
      if (kept.size() == 0) fail($sformatf("write-back of %s, which every candidate state took as silent", request_text(q)));
      else model.sets[set] = kept;
    endfunction

    function bit older_done(sf_req c);
      foreach (ports[c.r.port][i]) begin
        sf_req z = ports[c.r.port][i];
        if (z.r.id >= c.r.id) return 1;
        if (!z.silent && !z.done && z.r.line[9:0] == c.r.line[9:0]) return 0;
      end
      return 1;
    endfunction

    // Drops requests from their port once they are settled, and counts the silent ones
    function void retire_ports();
      for (int p = 0; p < 4; p++) begin
        foreach (ports[p][i]) begin
          sf_req q = ports[p][i];
          if (q.silent && !q.observed && q.hi != NEVER) begin
            q.observed = 1;
            serialized_total++;
            if (q.hi >= window_start && q.hi < window_end) window_serialized++;
            if (q.r.op != CLEAN_EVICT) begin
              model.log_illegal(p);
              q.done = 1;
            end
          end
        end
        while (ports[p].size() != 0 && ports[p][0].observed && ports[p][0].hi <= cyc - 3 &&
               (ports[p][0].done || ports[p][0].silent)) begin
          port_last_lo[p] = ports[p][0].lo;
          void'(ports[p].pop_front());
        end
      end
    endfunction

    // Settles the silent requests at the end of a run, once everything else has drained
    function void settle();
      for (int p = 0; p < 4; p++) begin
        foreach (ports[p][i]) begin
          if (ports[p][i].hi == NEVER) ports[p][i].hi = cyc - 10;
        end
      end
      retire_ports();
      sweep(cyc);
      foreach (waiting[i]) fail($sformatf("%s never applied", request_text(waiting[i])));
      foreach (pool[i]) fail($sformatf("back-invalidate %022h belongs to no miss", pool[i].data));
      pool.delete();
    endfunction

    // Every line a cluster holds is in the directory with that cluster among its sharers
    function void check_inclusion();
      for (int c = 0; c < CLUSTERS; c++) begin
        foreach (clusters.lines[c][i]) begin
          bit [45:0] line = clusters.lines[c][i];
          sf_set_state candidates [$];
          model.candidates(int'(line[9:0]), candidates);
          foreach (candidates[n]) begin
            bit found = 0;
            for (int w = 0; w < WAYS; w++) begin
              way_t way = candidates[n].way(w);
              if ((way.state == ST_S || way.state == ST_E) && way.tag == line[45:10] && way.sharers[c]) found = 1;
            end
            if (!found) fail($sformatf("cluster %0d holds line %012h, which the directory does not give it", c, line));
          end
        end
      end
    endfunction

    // REGISTER COPIES

    // A new enable or way mask may act from the moment its write is offered. Returns whether the mask moves.
    function bit register_write_start(bit [11:0] address, bit [31:0] data, bit [3:0] strobes, longint now);
      bit [31:0] bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      bit [3:0] new_mask = 4'((32'(model.way_mask) & ~bytes) | (data & bytes));
      bit mask_moves = {address[11:2], 2'b00} == REG_WAY_MASK && new_mask != 0 && new_mask != model.way_mask;
      if ({address[11:2], 2'b00} == REG_CTRL) ctrl_settle = NEVER;
      if (mask_moves) way_mask_write(now, NEVER, new_mask);
      return mask_moves;
    endfunction

    function void register_write_done(bit [11:0] address, bit [31:0] data, bit [3:0] strobes, bit mask_moves,
                                      bit [1:0] response, longint response_edge, longint data_edge);
      bit [31:0] bytes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      bit [31:0] current;
      if (mask_moves) mask_changes[$].until_cycle = response_edge + 4;
      if (response != (model.mapped(address) ? 2'b00 : 2'b10))
        fail($sformatf("write to %03h answered %0d", address, response));
      if (!model.mapped(address)) return;
      case ({address[11:2], 2'b00})
        REG_CTRL: begin
          current = (32'(model.ctrl) & ~bytes) | (data & bytes);
          model.ctrl = current[3:0];
          ctrl_seen = current[3:0];
          ctrl_settle = response_edge + 8;
          if (trace) $display("%0d CTRL write %h response edge %0d", cyc, current[3:0], response_edge);
        end
        REG_WAY_MASK: begin
          current = (32'(model.way_mask) & ~bytes) | (data & bytes);
          if (current[3:0] == 0) model.mask_err = 1;
          if (trace) $display("%0d WAY_MASK write %h data edge %0d response edge %0d", cyc, current[3:0], data_edge,
                              response_edge);
        end
        REG_STATUS: if (strobes[0] && data[1]) model.mask_err = 0;
        REG_ECC_CORR: begin
          model.ecc_corr = 0;
          model.ecc_corr_info = '0;
        end
        REG_ECC_UNCORR: begin
          model.ecc_uncorr = 0;
          model.ecc_uncorr_info = '0;
        end
        REG_PROTO_ERR: model.clear_proto_err();
        REG_INJ_LO: model.inj_lo = (model.inj_lo & ~bytes) | (data & bytes);
        REG_INJ_HI: model.inj_hi = (model.inj_hi & ~bytes) | (data & bytes);
        REG_INJ_CTRL: begin
          if (strobes[0]) model.inj_way = data[1:0];
          if (strobes[1] && data[8]) model.inj_armed = 1;
        end
        default: ;
      endcase
    endfunction

    // Expected register value as the model holds it
    function bit [31:0] expected_register(bit [11:0] address, bit core_busy);
      case ({address[11:2], 2'b00})
        REG_ID: return model.id_value();
        REG_CTRL: return 32'(model.ctrl);
        REG_WAY_MASK: return 32'(model.way_mask);
        REG_STATUS: return model.status(core_busy);
        REG_ECC_CORR: return 32'(model.ecc_corr > 65535 ? 65535 : model.ecc_corr);
        REG_ECC_CORR_INFO: return model.ecc_corr_info;
        REG_ECC_UNCORR: return 32'(model.ecc_uncorr > 65535 ? 65535 : model.ecc_uncorr);
        REG_ECC_UNCORR_INFO: return model.ecc_uncorr_info;
        REG_PROTO_ERR: return 32'(model.proto_err > 65535 ? 65535 : model.proto_err);
        REG_PROTO_ERR_INFO: return model.proto_err_info;
        REG_INJ_LO: return model.inj_lo;
        REG_INJ_HI: return model.inj_hi;
        REG_INJ_CTRL: return {23'd0, model.inj_armed, 6'd0, model.inj_way};
        default: return '0;
      endcase
    endfunction

    function void register_read(bit [11:0] address, bit core_busy, bit [31:0] care, bit [31:0] data,
                                bit [1:0] response);
      bit [31:0] want = expected_register(address, core_busy);
      if (response != (model.mapped(address) ? 2'b00 : 2'b10))
        fail($sformatf("read of %03h answered %0d", address, response));
      else if (model.mapped(address) && ((data ^ want) & care) != 0)
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, want));
    endfunction

    // LOOK-UPS FOR DIRECTED TESTS

    // First logged home request of a line and type shown in or after a cycle, -1 when none
    function int find_home(bit [45:0] line, bit [1:0] kind, longint after);
      foreach (home_log[i]) begin
        bit [63:0] d = home_log[i].data;
        if (home_log[i].cycle >= after && d[45:0] == line && d[53:52] == kind) return i;
      end
      return -1;
    endfunction

    function int find_ord(bit [45:0] line, bit [1:0] kind, longint after);
      foreach (ord_log[i]) begin
        bit [87:0] d = ord_log[i].data;
        if (ord_log[i].cycle >= after && d[51:6] == line && d[71:70] == kind) return i;
      end
      return -1;
    endfunction

    // Messages of either port on a line in or after a cycle
    function int count_messages(bit [45:0] line, longint after);
      int count = 0;
      foreach (home_log[i]) if (home_log[i].cycle >= after && home_log[i].data[45:0] == line) count++;
      foreach (ord_log[i]) if (ord_log[i].cycle >= after && ord_log[i].data[51:6] == line) count++;
      return count;
    endfunction

    // Edge of the first response of a type to an entry at or after an edge, NEVER when none
    function longint find_response(int entry, bit [1:0] kind, longint after);
      foreach (response_log[i]) begin
        bit [23:0] d = response_log[i].data;
        if (response_log[i].taken >= after && int'(d[5:0]) == entry && d[23:22] == kind) return response_log[i].taken;
      end
      return NEVER;
    endfunction

    // Valid entry of a line, and with second set only once it has sent its own home request; -1 when none
    function int entry_of(bit [45:0] line, bit evict, bit second = 0);
      foreach (model.entries[e]) begin
        sf_alloc a = model.entries[e];
        if (a != null && a.line == line && a.evict == evict && (!second || (a.second && a.home_sent))) return e;
      end
      return -1;
    endfunction

    // READIES
    // In test mode the pin is the reset that the registers see, so the readies fall in the cycle in which the pin
    // does, and the core leaves reset at the first edge that samples it high.

    function void check_readies(sample_t s);
      longint x = cyc;
      longint down_from = (reset_lag == 0) ? reset_edge - 1 : reset_edge;
      bit core_down = x >= down_from && (release_edge == NEVER || x < release_edge + reset_lag);
      bit initializing = x >= down_from && (release_edge == NEVER || x < release_edge + reset_lag + INIT_CYCLES);
      for (int ch = 0; ch < 2; ch++) begin
        if (s.rsp_ready[ch] == core_down)
          fail($sformatf("rsp%0d_ready is %0d %s", ch, s.rsp_ready[ch], core_down ? "in reset" : "out of reset"));
      end
      for (int p = 0; p < 4; p++) begin
        int occupancy_max = 0;
        int occupancy_min = 0;
        if (initializing) begin
          if (s.req_ready[p]) fail($sformatf("req%0d_ready high during reset or initialization", p));
          continue;
        end
        if (x < ctrl_settle || !ready_checks) continue;
        if (!ctrl_seen[p]) begin
          if (s.req_ready[p]) fail($sformatf("req%0d_ready high while the port is disabled", p));
          continue;
        end
        foreach (ports[p][i]) begin
          sf_req q = ports[p][i];
          if (q.accept <= x) begin
            if (!(q.hi <= x - 2)) occupancy_max++;
            if (q.lo > x - 1) occupancy_min++;
          end
        end
        if (occupancy_min >= FIFO_DEPTH && s.req_ready[p])
          fail($sformatf("req%0d_ready high with %0d requests in its FIFO", p, occupancy_min));
        if (occupancy_max < FIFO_DEPTH && !s.req_ready[p])
          fail($sformatf("req%0d_ready low with at most %0d requests in its FIFO", p, occupancy_max));
      end
    endfunction
  endclass

endpackage
