`timescale 1ns/1ps

package sf_ref_model_pkg;

  // SIZES
  localparam int SETS = 1024;
  localparam int WAYS = 4;
  localparam int CLUSTERS = 16;
  localparam int EVICT_ENTRIES = 8;
  localparam int EVICT_BASE = 32;
  localparam int ORD_CREDITS = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int INIT_CYCLES = 256;

  // REQUEST OPCODES
  localparam bit [3:0] RD_SHARED = 4'd0;
  localparam bit [3:0] RD_UNIQUE = 4'd1;
  localparam bit [3:0] CLEAN_EVICT = 4'd2;
  localparam bit [3:0] DIRTY_EVICT = 4'd3;

  // DIRECTORY STATES
  localparam bit [1:0] ST_I = 2'd0;
  localparam bit [1:0] ST_S = 2'd1;
  localparam bit [1:0] ST_E = 2'd2;
  localparam bit [1:0] ST_POISON = 2'd3;

  // MESSAGE AND RESPONSE TYPES
  localparam bit [1:0] SNP_SHARED = 2'd0;
  localparam bit [1:0] SNP_INV = 2'd1;
  localparam bit [1:0] BACK_INV = 2'd2;
  localparam bit [1:0] READ_SHARED = 2'd0;
  localparam bit [1:0] READ_UNIQUE = 2'd1;
  localparam bit [1:0] WRITE_BACK = 2'd2;
  localparam bit [1:0] ACK = 2'd0;
  localparam bit [1:0] ACK_NO_DATA = 2'd1;
  localparam bit [1:0] HOME_DONE = 2'd2;
  localparam bit [1:0] ACK_DIRTY = 2'd3;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_WAY_MASK = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_ECC_CORR = 12'h010;
  localparam bit [11:0] REG_ECC_CORR_INFO = 12'h014;
  localparam bit [11:0] REG_ECC_UNCORR = 12'h018;
  localparam bit [11:0] REG_ECC_UNCORR_INFO = 12'h01C;
  localparam bit [11:0] REG_PROTO_ERR = 12'h020;
  localparam bit [11:0] REG_PROTO_ERR_INFO = 12'h024;
  localparam bit [11:0] REG_INJ_LO = 12'h030;
  localparam bit [11:0] REG_INJ_HI = 12'h034;
  localparam bit [11:0] REG_INJ_CTRL = 12'h038;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    bit [1:0] reserved;
    bit [15:0] sharers;
    bit nru;
    bit [1:0] state;
    bit [35:0] tag;
  } way_t;

  typedef struct {
    int id;
    int port;
    bit [45:0] line;
    bit [3:0] op;
    bit [3:0] cluster;
    bit [3:0] tag;
  } request_t;

  // Conditions of one serialization that the directory does not hold
  typedef struct {
    bit [3:0] way_mask;
    bit [3:0] held;
    bit inject;
    bit [1:0] inject_way;
    bit [63:0] inject_flip;
  } env_t;

  typedef struct {
    bit legal;
    bit blocked;
    bit hit;
    int way;
    bit ord;
    bit [1:0] ord_type;
    bit [15:0] ord_mask;
    bit home;
    bit [1:0] home_type;
    bit evict;
    bit [45:0] victim_line;
    bit [15:0] victim_mask;
    bit entry;
    bit entry_home;
    bit [15:0] pending;
    bit holds;
    int corrected;
    int poisoned;
    bit [3:0] corrected_ways;
    bit [3:0] poisoned_ways;
    bit write;
    bit injected;
  } outcome_t;

  // ERROR CORRECTION

  function automatic bit [56:0] check_mask(int j);
    bit [56:0] mask = '0;
    int i = 0;
    for (int n = 3; n < 64; n++) begin
      if ((n & (n - 1)) != 0) begin
        mask[i] = n[j];
        i++;
      end
    end
    return mask;
  endfunction

  localparam bit [56:0] CHECK_MASK_0 = check_mask(0);
  localparam bit [56:0] CHECK_MASK_1 = check_mask(1);
  localparam bit [56:0] CHECK_MASK_2 = check_mask(2);
  localparam bit [56:0] CHECK_MASK_3 = check_mask(3);
  localparam bit [56:0] CHECK_MASK_4 = check_mask(4);
  localparam bit [56:0] CHECK_MASK_5 = check_mask(5);

  function automatic bit [5:0] check_bits(bit [56:0] data);
    return {^(data & CHECK_MASK_5), ^(data & CHECK_MASK_4), ^(data & CHECK_MASK_3),
            ^(data & CHECK_MASK_2), ^(data & CHECK_MASK_1), ^(data & CHECK_MASK_0)};
  endfunction

  function automatic bit [63:0] ecc_encode(bit [56:0] data);
    bit [5:0] check = check_bits(data);
    return {^{data, check}, check, data};
  endfunction

  // Data bit whose column is the syndrome: columns skip the powers of two
  function automatic int syndrome_bit(bit [5:0] syndrome);
    int powers = 0;
    for (int j = 0; j < 6; j++) begin
      if ((1 << j) <= syndrome) powers++;
    end
    return syndrome - powers - 1;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_decode(input bit [63:0] word, output bit [56:0] data);
    bit [5:0] syndrome = check_bits(word[56:0]) ^ word[62:57];
    bit parity = ^word;
    data = word[56:0];
    if (parity) begin
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) data[syndrome_bit(syndrome)] ^= 1'b1;
      return 1;
    end
    return (syndrome == 0) ? 0 : 2;
  endfunction

  // ONE SET, ONE CANDIDATE STATE
  class sf_set_state;
    bit [63:0] word [WAYS];                // stored codewords
    int alloc [WAYS];                      // allocation holding the way, -1 none
    int applied [$];                       // floating requests already applied

    function new();
      foreach (word[i]) begin
        word[i] = '0;
        alloc[i] = -1;
      end
    endfunction

    function sf_set_state copy();
      sf_set_state other = new();
      other.word = word;
      other.alloc = alloc;
      other.applied = applied;
      return other;
    endfunction

    function bit has_applied(int id);
      foreach (applied[i]) if (applied[i] == id) return 1;
      return 0;
    endfunction

    function bit same(sf_set_state other);
      if (word != other.word || alloc != other.alloc || applied.size() != other.applied.size()) return 0;
      foreach (applied[i]) if (!other.has_applied(applied[i])) return 0;
      return 1;
    endfunction

    function way_t way(int i);
      bit [56:0] data;
      void'(ecc_decode(word[i], data));
      return way_t'(data);
    endfunction
  endclass

  // SERIALIZATION

  function automatic void touch(ref way_t ways [WAYS], input int k);
    ways[k].nru = 1'b1;
    if (ways[0].nru && ways[1].nru && ways[2].nru && ways[3].nru) begin
      for (int i = 0; i < WAYS; i++) if (i != k) ways[i].nru = 1'b0;
    end
  endfunction

  // Applies one serialization to a candidate set state. The state is left unchanged when the request is blocked.
  function automatic outcome_t serialize(sf_set_state set_state, request_t request, env_t env, int alloc_id);
    outcome_t outcome;
    way_t ways [WAYS];
    bit [3:0] poisoned_now = '0;
    bit [3:0] allocatable;
    bit [15:0] requester = 16'd1 << request.cluster;
    bit [35:0] tag = request.line[45:10];
    int hit_way = -1;
    int way = -1;

    outcome = '{default: 0};
    outcome.way = -1;
    outcome.legal = (request.op <= DIRTY_EVICT);
    if (!outcome.legal) return outcome;

    // Correction
    for (int i = 0; i < WAYS; i++) begin
      bit [56:0] data;
      int status = ecc_decode(set_state.word[i], data);
      ways[i] = way_t'(data);
      if (status == 1) begin
        outcome.corrected++;
        outcome.corrected_ways[i] = 1'b1;
      end else if (status == 2) begin
        ways[i] = '0;
        ways[i].state = ST_POISON;
        outcome.poisoned++;
        outcome.poisoned_ways[i] = 1'b1;
      end
      if (ways[i].state == ST_POISON) poisoned_now[i] = 1'b1;
    end

    // Lookup
    for (int i = WAYS - 1; i >= 0; i--) begin
      if ((ways[i].state == ST_S || ways[i].state == ST_E) && ways[i].tag == tag) hit_way = i;
    end
    outcome.hit = (hit_way >= 0);

    // Outcome
    case (request.op)
      RD_SHARED, RD_UNIQUE: begin
        outcome.entry = 1'b1;
        outcome.holds = 1'b1;
        if (outcome.hit) begin
          bit [15:0] others = ways[hit_way].sharers & ~requester;
          way = hit_way;
          if (others != 0) begin
            outcome.ord = 1'b1;
            outcome.ord_type = (request.op == RD_SHARED) ? SNP_SHARED : SNP_INV;
            outcome.ord_mask = others;
            outcome.pending = others;
            if (request.op == RD_SHARED) begin
              ways[way].state = ST_S;
              ways[way].sharers = ways[way].sharers | requester;
            end else begin
              ways[way].state = ST_E;
              ways[way].sharers = requester;
            end
          end else begin
            outcome.home = 1'b1;
            outcome.entry_home = 1'b1;
            outcome.home_type = (request.op == RD_SHARED) ? READ_SHARED : READ_UNIQUE;
            if (request.op == RD_UNIQUE) begin
              ways[way].state = ST_E;
              ways[way].sharers = requester;
            end
          end
        end else begin
          allocatable = env.way_mask & ~env.held & ~poisoned_now;
          if (allocatable == 0) begin
            outcome.blocked = 1'b1;
            return outcome;
          end
          for (int i = WAYS - 1; i >= 0; i--) if (allocatable[i] && ways[i].nru == 1'b0) way = i;
          if (way < 0) begin
            for (int i = WAYS - 1; i >= 0; i--) if (allocatable[i]) way = i;
          end
          for (int i = WAYS - 1; i >= 0; i--) if (allocatable[i] && ways[i].state == ST_I) way = i;
          if (ways[way].state != ST_I && ways[way].sharers != 0) begin
            outcome.evict = 1'b1;
            outcome.victim_line = {ways[way].tag, request.line[9:0]};
            outcome.victim_mask = ways[way].sharers;
          end
          ways[way] = '0;
          ways[way].tag = tag;
          ways[way].state = ST_E;
          ways[way].sharers = requester;
          outcome.home = 1'b1;
          outcome.entry_home = 1'b1;
          outcome.home_type = (request.op == RD_SHARED) ? READ_SHARED : READ_UNIQUE;
        end
        touch(ways, way);
      end

      // An eviction from a cluster that is not a holder sends nothing, because a snoop already took its data
      CLEAN_EVICT, DIRTY_EVICT: begin
        if (outcome.hit) begin
          way = hit_way;
          if (request.op == DIRTY_EVICT && (ways[way].sharers & requester) != 0) begin
            outcome.home = 1'b1;
            outcome.home_type = WRITE_BACK;
            outcome.entry = 1'b1;
            outcome.entry_home = 1'b1;
          end
          ways[way].sharers = ways[way].sharers & ~requester;
          if (ways[way].sharers == 0) begin
            ways[way] = '0;
          end else begin
            touch(ways, way);
            outcome.holds = outcome.entry;
          end
        end
      end

      default: ;
    endcase
    outcome.way = way;

    // Write back
    for (int i = 0; i < WAYS; i++) begin
      bit [63:0] word = ecc_encode(ways[i]);
      if (word != set_state.word[i]) outcome.write = 1'b1;
    end
    if (outcome.write) begin
      for (int i = 0; i < WAYS; i++) set_state.word[i] = ecc_encode(ways[i]);
      if (env.inject) begin
        set_state.word[env.inject_way] ^= env.inject_flip;
        outcome.injected = 1'b1;
      end
    end
    if (way >= 0) set_state.alloc[way] = outcome.holds ? alloc_id : -1;
    return outcome;
  endfunction

  // Way format as a string, for reports
  function automatic string way_text(way_t w);
    return $sformatf("tag %09h state %0d nru %0d sharers %04h", w.tag, w.state, w.nru, w.sharers);
  endfunction

  function automatic string outcome_text(outcome_t o);
    string text = "";
    if (!o.legal) return "illegal";
    if (o.blocked) return "blocked";
    text = $sformatf("%s way %0d", o.hit ? "hit" : "miss", o.way);
    if (o.ord) text = {text, $sformatf(" ord type %0d mask %04h", o.ord_type, o.ord_mask)};
    if (o.home) text = {text, $sformatf(" home type %0d", o.home_type)};
    if (o.evict) text = {text, $sformatf(" back-invalidate line %012h mask %04h", o.victim_line, o.victim_mask)};
    if (o.corrected != 0) text = {text, $sformatf(" corrected %b", o.corrected_ways)};
    if (o.poisoned != 0) text = {text, $sformatf(" poisoned %b", o.poisoned_ways)};
    return text;
  endfunction

  // TRACKER AND EVICTION ENTRIES
  class sf_alloc;
    int id;
    int entry;
    bit evict;
    bit home;                              // waits for a home completion
    bit [15:0] pending;
    bit [45:0] line;
    request_t request;
    longint s_lo;                          // serialization cycle window
    longint s_hi;
    longint free_cycle = NEVER;            // first cycle in which the entry is free

    // Acknowledgements
    bit dirty;                             // a cluster answered ACK_DIRTY
    int dirty_cluster = -1;
    longint dirty_edge = -1;               // edge of the last ACK_DIRTY applied
    bit passed;                            // a cluster answered ACK or ACK_DIRTY

    // Home request, from the serialization or after the acknowledgements
    bit second;                            // waits for the home agent after its acknowledgements
    longint want_edge = NEVER;             // edge of the last acknowledgement
    bit home_sent;
    longint home_cycle = NEVER;
    bit [1:0] home_type;
    bit [3:0] home_cluster;
    bit [3:0] home_tag;

    // Data, kept by the bench
    bit [1:0] answer [CLUSTERS];
    int answer_version [CLUSTERS];
    int data_version = -1;                 // version the requester receives, -1 none yet
  endclass

  // REGISTERS, LOGS AND ENTRIES
  class sf_ref_model;
    int tracker_entries = 32;
    sf_set_state sets [int][$];
    sf_alloc entries [64];
    sf_alloc allocs [int];
    int next_alloc = 0;

    // axi_clk domain
    bit [3:0] ctrl = 4'h0;
    bit [3:0] way_mask = 4'hF;
    bit mask_err = 0;

    // core domain
    bit fatal = 0;
    int ecc_corr = 0;
    bit [31:0] ecc_corr_info = '0;
    int ecc_uncorr = 0;
    bit [31:0] ecc_uncorr_info = '0;
    int proto_err = 0;
    bit [31:0] proto_err_info = '0;
    longint log_edge = -1;                 // edge whose events PROTO_ERR_INFO holds, -1 unknown
    int log_rank = 0;
    bit [31:0] inj_lo = '0;
    bit [31:0] inj_hi = '0;
    bit [1:0] inj_way = '0;
    bit inj_armed = 0;

    function void reset_core();
      sets.delete();
      foreach (entries[i]) entries[i] = null;
      fatal = 0;
      ecc_corr = 0;
      ecc_corr_info = '0;
      ecc_uncorr = 0;
      ecc_uncorr_info = '0;
      clear_proto_err();
      inj_lo = '0;
      inj_hi = '0;
      inj_way = '0;
      inj_armed = 0;
      ctrl = 4'h0;
    endfunction

    function void reset_axi();
      ctrl = 4'h0;
      way_mask = 4'hF;
      mask_err = 0;
    endfunction

    function automatic void candidates(int set, ref sf_set_state list [$]);
      if (!sets.exists(set)) begin
        sf_set_state initial_state = new();
        sets[set].push_back(initial_state);
      end
      list = sets[set];
    endfunction

    function sf_alloc allocate(int entry, bit evict, bit home, bit [15:0] pending, bit [45:0] line,
                               request_t request, longint s_lo, longint s_hi);
      sf_alloc a = new();
      a.id = next_alloc++;
      a.entry = entry;
      a.evict = evict;
      a.home = home;
      a.pending = pending;
      a.line = line;
      a.request = request;
      a.s_lo = s_lo;
      a.s_hi = s_hi;
      allocs[a.id] = a;
      entries[entry] = a;
      return a;
    endfunction

    // Whether an entry number may be named by a new message of this kind
    function bit entry_in_range(int entry, bit evict);
      if (evict) return entry >= EVICT_BASE && entry < EVICT_BASE + EVICT_ENTRIES;
      return entry >= 0 && entry < tracker_entries;
    endfunction

    // Applies the responses accepted at edge t, channel 0 first. Both see their entries as they were before the
    // edge, so channel 0 emptying a pending mask does not make channel 1's response to that entry stale. Each result
    // is the entry freed, -1 for none, -2 for a stale response and -3 when the entry now wants the home port. An
    // entry named on both channels reports its change on channel 1.
    function void respond_cycle(bit [1:0] valid, bit [23:0] data [2], longint t, output int result [2]);
      sf_alloc named [2];

      // Stale against the entries before the edge
      for (int ch = 0; ch < 2; ch++) begin
        bit [1:0] kind = data[ch][23:22];
        int entry = int'(data[ch][5:0]);
        sf_alloc a = entries[entry];
        named[ch] = null;
        result[ch] = -1;
        if (!valid[ch]) continue;
        if (a == null || ((kind == HOME_DONE) ? !a.home : a.home)) begin
          result[ch] = -2;
          log_event(1 + ch, 2'd2, entry, t);
        end else named[ch] = a;
      end

      // Masks and types
      for (int ch = 0; ch < 2; ch++) begin
        sf_alloc a = named[ch];
        bit [1:0] kind = data[ch][23:22];
        bit [15:0] mask = data[ch][21:6];
        if (a == null) continue;
        if (kind == HOME_DONE) begin
          if (a.free_cycle == NEVER) begin
            a.free_cycle = t + 2;
            entries[a.entry] = null;
            result[ch] = a.entry;
          end
          continue;
        end
        if (kind != ACK_NO_DATA) a.passed = 1;
        if (kind == ACK_DIRTY) dirty_ack(a, ch, mask, t);
        a.pending = a.pending & ~mask;
      end

      // Last acknowledgements
      for (int ch = 0; ch < 2; ch++) begin
        sf_alloc a = named[ch];
        if (a == null || data[ch][23:22] == HOME_DONE || a.pending != 0) continue;
        if (ch == 0 && named[1] == a) continue;
        result[ch] = last_ack(a, t);
      end
    endfunction

    // An ACK_DIRTY that names several clusters or none, or follows one applied to the entry in an earlier cycle or
    // on channel 0 in this one, is a second dirty acknowledgement. One that names no cluster then acts as an ACK with
    // an empty mask, so it marks nothing dirty. The write-back names the lowest cluster of the last one that names
    // any, of channel 0's in a cycle with both.
    function void dirty_ack(sf_alloc a, int ch, bit [15:0] mask, longint t);
      if (a.dirty || $countones(mask) != 1) log_event(3 + ch, 2'd3, a.entry, t);
      if (mask == '0) return;
      if (!(a.dirty && a.dirty_edge == t)) begin
        for (int c = CLUSTERS - 1; c >= 0; c--) if (mask[c]) a.dirty_cluster = c;
      end
      a.dirty = 1;
      a.dirty_edge = t;
    endfunction

    // A write-back of dirty data, a read for a requester that got no copy, or free
    function int last_ack(sf_alloc a, longint t);
      if (a.dirty) begin
        a.home_type = WRITE_BACK;
        a.home_cluster = 4'(a.dirty_cluster);
        a.home_tag = 4'd0;
      end else if (!a.evict && !a.passed) begin
        a.home_type = (a.request.op == RD_UNIQUE) ? READ_UNIQUE : READ_SHARED;
        a.home_cluster = a.request.cluster;
        a.home_tag = a.request.tag;
      end else begin
        a.free_cycle = t + 2;
        entries[a.entry] = null;
        return a.entry;
      end
      a.home = 1;
      a.second = 1;
      a.want_edge = t;
      return -3;
    endfunction

    // One protocol error of a response accepted at edge t. PROTO_ERR_INFO keeps the first by rank of the latest
    // edge: stale on channel 0, stale on channel 1, second dirty acknowledgement on channel 0, then on channel 1.
    function void log_event(int rank, bit [1:0] kind, int entry, longint t);
      proto_err++;
      if (t == log_edge && rank >= log_rank) return;
      proto_err_info = {1'b1, 13'd0, kind, 2'd0, 6'(entry), 8'd0};
      log_edge = t;
      log_rank = rank;
    endfunction

    function void clear_proto_err();
      proto_err = 0;
      proto_err_info = '0;
      log_edge = -1;
    endfunction

    // The bench knows only a window for an illegal opcode's cycle, so a response logged later still replaces it
    function void log_illegal(int port);
      proto_err++;
      proto_err_info = {1'b1, 13'd0, 2'd1, 14'd0, 2'(port)};
      log_edge = -1;
    endfunction

    function void log_ecc(int set, outcome_t outcome);
      for (int i = 0; i < WAYS; i++) begin
        if (outcome.corrected_ways[i]) begin
          ecc_corr++;
          ecc_corr_info = {1'b1, 5'd0, 2'(i), 14'd0, 10'(set)};
        end
        if (outcome.poisoned_ways[i]) begin
          ecc_uncorr++;
          ecc_uncorr_info = {1'b1, 5'd0, 2'(i), 14'd0, 10'(set)};
          fatal = 1;
        end
      end
      if (outcome.injected) inj_armed = 0;
    endfunction

    function bit [31:0] status(bit core_busy);
      return {28'd0, inj_armed, core_busy, mask_err, fatal};
    endfunction

    function bit [31:0] id_value();
      return {16'h5F51, 8'(ORD_CREDITS), 8'(tracker_entries)};
    endfunction

    function bit mapped(bit [11:0] address);
      bit [11:0] a = {address[11:2], 2'b00};
      return (a <= REG_PROTO_ERR_INFO) || (a >= REG_INJ_LO && a <= REG_INJ_CTRL);
    endfunction
  endclass

endpackage
