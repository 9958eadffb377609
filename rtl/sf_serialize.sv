// Serialization: block check, outcome, directory update, entries and messages.
module sf_serialize
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst,

  // STAGE E RESULTS
  input  logic                     e_valid,
  input  logic [1:0]               e_port,
  input  request_t                 e_request,
  input  way_t [WAYS-1:0]          e_ways,             // corrected
  input  logic [WAYS-1:0]          e_corrected,
  input  logic [WAYS-1:0]          e_uncorrectable,
  input  logic [WAYS-1:0]          e_hit,              // one-hot or zero
  input  logic [WAYS-1:0]          e_victim,           // one-hot, zero when no way is allocatable

  // LINE MATCH AND HELD WAYS IN STAGE S
  input  logic [MATCH_BITS-1:0]    s_match,
  input  logic [TRACKER_MAX-1:0]   s_held,

  // RESOURCES
  input  logic [TRACKER_MAX-1:0]   tracker_valid,
  input  logic [EVICT_ENTRIES-1:0] evict_valid,
  input  logic [2:0]               ord_free_slots,
  input  logic [2:0]               home_free_slots,
  input  logic [WAYS-1:0]          way_mask,
  output logic                     tracker_busy,      // every entry valid, for parked ports
  output logic                     evict_busy,
  output logic                     ord_busy,
  output logic                     home_busy,

  // STAGE S TO THE ARBITER AND THE CAM
  output logic                     s_valid,
  output logic [SET_BITS-1:0]      s_set,
  output logic [LINE_BITS-1:0]     s_line,
  output logic [LINE_BITS-1:0]     s_victim_line,

  // CANCEL, POP AND PARK
  output logic                     kill,
  output logic [1:0]               kill_port,
  output logic [2:0]               park_kind,
  output logic [ENTRY_ID_BITS-1:0] park_entry,
  output logic                     pop,
  output logic [1:0]               pop_port,

  // DIRECTORY WRITE
  output logic                     dir_write,
  output logic [1:0]               dir_macros,
  output logic [SET_BITS-1:0]      dir_set,
  output logic [WAYS-1:0][63:0]    dir_codes,
  input  logic                     inj_armed,
  input  logic [63:0]              inj_mask,
  input  logic [1:0]               inj_way,
  output logic                     inj_used,

  // ENTRY ALLOCATION
  output logic                     tracker_alloc,
  output logic [4:0]               tracker_entry,
  output logic [LINE_BITS-1:0]     tracker_line,
  output logic [1:0]               tracker_way,
  output logic                     tracker_holds,
  output logic                     tracker_home,
  output logic [CLUSTERS-1:0]      tracker_pending,
  output logic [3:0]               tracker_cluster,
  output logic [3:0]               tracker_rtag,
  output logic                     tracker_unique,
  output logic                     evict_alloc,
  output logic [2:0]               evict_entry,
  output logic [LINE_BITS-1:0]     evict_line,
  output logic [CLUSTERS-1:0]      evict_pending,

  // MESSAGES
  output logic                     ord_push,
  output logic [87:0]              ord_data,
  output logic                     home_push,
  output logic [63:0]              home_data,

  // ERROR EVENTS
  output logic [2:0]               ecc_corr_count,
  output logic [1:0]               ecc_corr_way,
  output logic [2:0]               ecc_uncorr_count,
  output logic [1:0]               ecc_uncorr_way,
  output logic                     proto_opcode,
  output logic [1:0]               proto_port
);

  localparam logic [TRACKER_MAX-1:0] TRACKER_IMPLEMENTED = TRACKER_MAX'((64'd1 << TRACKER_ENTRIES) - 64'd1);
  localparam way_t POISONED_WAY = '{reserved: '0, sharers: '0, nru: 1'b0, state: ST_POISON, tag: '0};

  // LOWEST SET BIT
  function automatic logic [5:0] lowest_set(logic [MATCH_BITS-1:0] bits);
    lowest_set = '0;
    for (int i = MATCH_BITS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 6'(i);
      end
    end
  endfunction

  function automatic logic [1:0] way_index(logic [WAYS-1:0] onehot);
    way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_index |= {2{onehot[w]}} & 2'(w);
    end
  endfunction

  // STAGE S REGISTER
  logic                     s_valid_q;
  logic [1:0]               s_port_q;
  request_t                 s_request_q;
  way_t [WAYS-1:0]          s_ways_q;
  logic [WAYS-1:0]          s_corrected_q;
  logic [WAYS-1:0]          s_uncorrectable_q;
  logic [WAYS-1:0]          s_hit_q;
  logic [WAYS-1:0]          s_victim_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid_q <= 1'b0;
    end else begin
      s_valid_q <= e_valid && !(kill && kill_port == e_port);
    end
  end

  always_ff @(posedge clk) begin
    s_port_q <= e_port;
    s_request_q <= e_request;
    s_ways_q <= e_ways;
    s_corrected_q <= e_corrected;
    s_uncorrectable_q <= e_uncorrectable;
    s_hit_q <= e_hit;
    s_victim_q <= e_victim;
  end

  assign s_set = s_request_q.line[SET_BITS-1:0];
  assign s_line = s_request_q.line;

  // REQUEST DECODE
  // A request whose port blocked in the cycle before is younger than the
  // blocked one, so it is cancelled here.
  logic                live;
  logic                legal;
  logic                is_read;
  logic                is_unique;
  logic                is_evict;
  logic                is_dirty;
  logic [CLUSTERS-1:0] requester;

  assign live = s_valid_q && !(kill && kill_port == s_port_q);

  // The arbiter's bank rule sees no request that the block in W cancels.
  assign s_valid = live;

  assign legal = s_request_q.opcode[3:2] == 2'b00;
  assign is_read = legal && !s_request_q.opcode[1];
  assign is_unique = s_request_q.opcode == OP_RD_UNIQUE;
  assign is_evict = legal && s_request_q.opcode[1];
  assign is_dirty = s_request_q.opcode == OP_DIRTY_EVICT;
  assign requester = CLUSTERS'(1) << s_request_q.cluster;

  // HIT WAY AND VICTIM WAY
  logic                hit;
  logic [1:0]          hit_state;
  logic [CLUSTERS-1:0] holders;
  logic [1:0]          victim_state;
  logic [CLUSTERS-1:0] victim_holders;
  logic [TAG_BITS-1:0] victim_tag;

  always_comb begin
    hit_state = '0;
    holders = '0;
    victim_state = '0;
    victim_holders = '0;
    victim_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state |= {2{s_hit_q[w]}} & s_ways_q[w].state;
      holders |= {CLUSTERS{s_hit_q[w]}} & s_ways_q[w].sharers;
      victim_state |= {2{s_victim_q[w]}} & s_ways_q[w].state;
      victim_holders |= {CLUSTERS{s_victim_q[w]}} & s_ways_q[w].sharers;
      victim_tag |= {TAG_BITS{s_victim_q[w]}} & s_ways_q[w].tag;
    end
  end

  assign hit = |s_hit_q;
  assign s_victim_line = {victim_tag, s_request_q.line[SET_BITS-1:0]};

  // OUTCOME
  // A victim is never poisoned, so a victim in any state but I is valid.
  logic                others_hold;
  logic [CLUSTERS-1:0] others;
  logic                miss;
  logic                snoop;
  logic                refill;
  logic                evict_clears;
  logic                way_empties;
  logic                dirty_writes;
  logic                evicts;

  assign others = holders & ~requester;
  assign others_hold = |others;
  assign miss = is_read && !hit;
  assign snoop = is_read && hit && others_hold;
  assign refill = is_read && hit && !others_hold;
  assign evict_clears = is_evict && hit && |(holders & requester);
  assign way_empties = evict_clears && !others_hold;
  assign dirty_writes = is_dirty && evict_clears;
  assign evicts = miss && victim_state != ST_I && |victim_holders;

  // RESOURCES
  // An allocation in W is not yet in the entry tables, so it is taken off
  // what is free; a free in this cycle counts only from the next one.
  logic [TRACKER_MAX-1:0]   tracker_taken;
  logic [TRACKER_MAX-1:0]   tracker_free;
  logic [EVICT_ENTRIES-1:0] evict_taken;
  logic [EVICT_ENTRIES-1:0] evict_free;
  logic                     ord_available;
  logic                     home_available;

  assign tracker_free = TRACKER_IMPLEMENTED & ~tracker_valid & ~tracker_taken;
  assign evict_free = ~evict_valid & ~evict_taken;
  assign ord_available = ord_free_slots > {2'b00, ord_push};
  assign home_available = home_free_slots > {2'b00, home_push};

  logic tracker_full;
  logic evict_full;
  logic ord_full;
  logic home_full;

  assign tracker_full = tracker_free == '0;
  assign evict_full = evict_free == '0;
  assign ord_full = !ord_available;
  assign home_full = !home_available;

  // Parked ports test the tables and queues without W's allocation, which
  // keeps their level test short; a port woken a cycle early only replays.
  assign tracker_busy = (TRACKER_IMPLEMENTED & ~tracker_valid) == '0;
  assign evict_busy = evict_valid == '1;
  assign ord_busy = ord_free_slots == '0;
  assign home_busy = home_free_slots == '0;

  // BLOCK CHECK
  logic need_tracker;
  logic need_ord;
  logic need_home;
  logic block_line;
  logic block_way;
  logic block_tracker;
  logic block_evict;
  logic block_ord;
  logic block_home;
  logic block;
  logic serial;

  // A DIRTY_EVICT from a cluster that no longer holds the line writes nothing
  // back, because that cluster gave up its data with the acknowledgement that
  // removed it, and a late write-back could overwrite newer data.
  assign need_tracker = is_read || dirty_writes;
  assign need_ord = snoop || evicts;
  assign need_home = miss || refill || dirty_writes;

  assign block_line = legal && |s_match;
  assign block_way = miss && !(|(s_victim_q & way_mask));
  assign block_tracker = need_tracker && tracker_full;
  assign block_evict = evicts && evict_full;
  assign block_ord = need_ord && ord_full;
  assign block_home = need_home && home_full;
  assign block = block_line || block_way || block_tracker || block_evict || block_ord || block_home;
  assign serial = live && !block;

  // PARK CAUSE
  // With no way left the port waits for the lowest entry holding a way of the
  // set. A victim that the current way mask disables, or a set with no
  // enabled way and none held, only replays.
  logic [2:0]               cause_kind;
  logic [ENTRY_ID_BITS-1:0] cause_entry;
  logic                     wait_held;

  assign wait_held = s_victim_q == '0 && s_held != '0;

  always_comb begin
    cause_entry = lowest_set(s_match);
    if (block_line) begin
      cause_kind = PARK_ENTRY;
    end else if (block_way) begin
      cause_kind = wait_held ? PARK_ENTRY : PARK_NONE;
      cause_entry = lowest_set({{EVICT_ENTRIES{1'b0}}, s_held});
    end else if (block_tracker) begin
      cause_kind = PARK_TRACKER;
    end else if (block_evict) begin
      cause_kind = PARK_EVICT;
    end else if (block_ord) begin
      cause_kind = PARK_ORD;
    end else begin
      cause_kind = PARK_HOME;
    end
  end

  // NEW WAYS
  // The way that a read uses (hit or allocation), and the way that an eviction
  // leaves valid, is marked recently used; when that marks all four, the other
  // three are cleared. A way left without a holder is written invalid.
  logic [1:0]          new_state;
  logic [CLUSTERS-1:0] new_sharers;
  logic [WAYS-1:0]     used;
  logic [WAYS-1:0]     nru_raised;
  way_t [WAYS-1:0]     new_ways;
  logic [WAYS-1:0]     way_changed;

  always_comb begin
    new_state = hit_state;
    new_sharers = holders;
    if (snoop) begin
      new_state = ST_S;
      new_sharers = holders | requester;
    end
    if (is_unique) begin
      new_state = ST_E;
      new_sharers = requester;
    end
    if (evict_clears) begin
      new_sharers = others;
    end
  end

  assign used = miss ? s_victim_q : {WAYS{legal && !way_empties}} & s_hit_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    way_t updated;

    always_comb begin
      updated = s_uncorrectable_q[w] ? POISONED_WAY : s_ways_q[w];
      if (miss && s_victim_q[w]) begin
        updated.tag = s_request_q.line[LINE_BITS-1:SET_BITS];
        updated.state = ST_E;
        updated.sharers = requester;
      end
      if (legal && s_hit_q[w]) begin
        updated.state = new_state;
        updated.sharers = new_sharers;
      end
      if (way_empties && s_hit_q[w]) begin
        updated = '0;
      end
    end

    assign nru_raised[w] = updated.nru | used[w];

    always_comb begin
      new_ways[w] = updated;
      new_ways[w].nru = &nru_raised ? used[w] : nru_raised[w];
    end

    assign way_changed[w] = new_ways[w] != s_ways_q[w];
  end

  // CHECK BITS
  logic [WAYS-1:0][63:0] new_codes;

  for (genvar w = 0; w < WAYS; w++) begin : g_encode
    sf_ecc_enc u_enc (
      .data(new_ways[w]),
      .code(new_codes[w])
    );
  end

  // STAGE W REGISTER
  logic                     w_serial_q;
  logic                     w_block_q;
  logic                     w_write_q;
  logic [1:0]               w_macros_q;
  logic                     w_tracker_q;
  logic                     w_evict_q;
  logic                     w_ord_q;
  logic                     w_home_q;
  logic                     w_illegal_q;
  logic [WAYS-1:0]          w_corrected_q;
  logic [WAYS-1:0]          w_uncorrectable_q;
  logic [1:0]               w_port_q;
  logic [2:0]               w_park_kind_q;
  logic [ENTRY_ID_BITS-1:0] w_park_entry_q;
  request_t                 w_request_q;
  logic [WAYS-1:0][63:0]    w_codes_q;
  logic                     w_snoop_q;
  logic [4:0]               w_tracker_entry_q;
  logic [1:0]               w_way_q;
  logic                     w_holds_q;
  logic [CLUSTERS-1:0]      w_others_q;
  logic [2:0]               w_evict_entry_q;
  logic [LINE_BITS-1:0]     w_victim_line_q;
  logic [CLUSTERS-1:0]      w_victim_holders_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_serial_q <= 1'b0;
      w_block_q <= 1'b0;
      w_write_q <= 1'b0;
      w_macros_q <= '0;
      w_tracker_q <= 1'b0;
      w_evict_q <= 1'b0;
      w_ord_q <= 1'b0;
      w_home_q <= 1'b0;
      w_illegal_q <= 1'b0;
      w_corrected_q <= '0;
      w_uncorrectable_q <= '0;
    end else begin
      w_serial_q <= serial;
      w_block_q <= live && block;
      w_write_q <= serial && legal && (way_changed != '0 || s_corrected_q != '0 || s_uncorrectable_q != '0);
      w_macros_q[0] <= serial && legal && (way_changed[1:0] != '0 || s_corrected_q[1:0] != '0 || s_uncorrectable_q[1:0] != '0);
      w_macros_q[1] <= serial && legal && (way_changed[3:2] != '0 || s_corrected_q[3:2] != '0 || s_uncorrectable_q[3:2] != '0);
      w_tracker_q <= serial && need_tracker;
      w_evict_q <= serial && evicts;
      w_ord_q <= serial && need_ord;
      w_home_q <= serial && need_home;
      w_illegal_q <= serial && !legal;
      w_corrected_q <= {WAYS{serial && legal}} & s_corrected_q;
      w_uncorrectable_q <= {WAYS{serial && legal}} & s_uncorrectable_q;
    end
  end

  always_ff @(posedge clk) begin
    w_port_q <= s_port_q;
    w_park_kind_q <= cause_kind;
    w_park_entry_q <= cause_entry;
    w_request_q <= s_request_q;
    w_codes_q <= new_codes;
    w_snoop_q <= snoop;
    w_tracker_entry_q <= 5'(lowest_set({{EVICT_ENTRIES{1'b0}}, tracker_free}));
    w_way_q <= way_index(miss ? s_victim_q : s_hit_q);
    w_holds_q <= is_read || (hit && !way_empties);
    w_others_q <= others;
    w_evict_entry_q <= 3'(lowest_set({{TRACKER_MAX{1'b0}}, evict_free}));
    w_victim_line_q <= s_victim_line;
    w_victim_holders_q <= victim_holders;
  end

  // ENTRIES TAKEN IN W
  assign tracker_taken = {TRACKER_MAX{w_tracker_q}} & (TRACKER_MAX'(1) << w_tracker_entry_q);
  assign evict_taken = {EVICT_ENTRIES{w_evict_q}} & (EVICT_ENTRIES'(1) << w_evict_entry_q);

  // CANCEL, POP AND PARK
  assign kill = w_block_q;
  assign kill_port = w_port_q;
  assign park_kind = w_park_kind_q;
  assign park_entry = w_park_entry_q;
  assign pop = w_serial_q;
  assign pop_port = w_port_q;

  // DIRECTORY WRITE WITH INJECTION
  // Each macro is written only when one of its ways changes, was corrected or
  // was poisoned. An armed injection also writes the macro of its way, so that
  // it is used up only where its flipped bits are stored.
  assign dir_write = w_write_q;
  assign dir_set = w_request_q.line[SET_BITS-1:0];
  assign inj_used = inj_armed && w_write_q;
  assign dir_macros = w_macros_q | ({2{inj_used}} & {inj_way[1], !inj_way[1]});

  for (genvar w = 0; w < WAYS; w++) begin : g_inject
    assign dir_codes[w] = w_codes_q[w] ^ ({64{inj_used && inj_way == 2'(w)}} & inj_mask);
  end

  // ENTRY ALLOCATION
  assign tracker_alloc = w_tracker_q;
  assign tracker_entry = w_tracker_entry_q;
  assign tracker_line = w_request_q.line;
  assign tracker_way = w_way_q;
  assign tracker_holds = w_holds_q;
  assign tracker_home = !w_snoop_q;
  assign tracker_pending = w_others_q;
  assign tracker_cluster = w_request_q.cluster;
  assign tracker_rtag = w_request_q.rtag;
  assign tracker_unique = w_request_q.opcode == OP_RD_UNIQUE;
  assign evict_alloc = w_evict_q;
  assign evict_entry = w_evict_entry_q;
  assign evict_line = w_victim_line_q;
  assign evict_pending = w_victim_holders_q;

  // ORDERED NETWORK MESSAGE
  // A snoop answers to the tracker entry, a back-invalidate to the eviction
  // entry and names the victim's line.
  assign ord_push = w_ord_q;
  assign ord_data[5:0] = '0;
  assign ord_data[51:6] = w_snoop_q ? w_request_q.line : w_victim_line_q;
  assign ord_data[55:52] = w_request_q.opcode;
  assign ord_data[59:56] = w_snoop_q ? w_request_q.cluster : 4'd0;
  assign ord_data[63:60] = w_snoop_q ? w_request_q.rtag : 4'd0;
  assign ord_data[69:64] = w_snoop_q ? {1'b0, w_tracker_entry_q} : {3'b100, w_evict_entry_q};
  assign ord_data[71:70] = w_snoop_q ? {1'b0, w_request_q.opcode[0]} : ORD_BACK_INV;
  assign ord_data[87:72] = w_snoop_q ? w_others_q : w_victim_holders_q;

  // HOME REQUEST
  assign home_push = w_home_q;
  assign home_data[45:0] = w_request_q.line;
  assign home_data[51:46] = {1'b0, w_tracker_entry_q};
  assign home_data[53:52] = w_request_q.opcode[1] ? HOME_WRITE_BACK : {1'b0, w_request_q.opcode[0]};
  assign home_data[57:54] = w_request_q.cluster;
  assign home_data[61:58] = w_request_q.rtag;
  assign home_data[63:62] = '0;

  // ERROR EVENTS
  // The way logged is the highest one corrected or poisoned in the cycle.
  assign ecc_corr_count = 3'(w_corrected_q[0]) + 3'(w_corrected_q[1]) + 3'(w_corrected_q[2]) + 3'(w_corrected_q[3]);
  assign ecc_corr_way = w_corrected_q[3] ? 2'd3 : w_corrected_q[2] ? 2'd2 : {1'b0, w_corrected_q[1]};
  assign ecc_uncorr_count = 3'(w_uncorrectable_q[0]) + 3'(w_uncorrectable_q[1]) + 3'(w_uncorrectable_q[2]) + 3'(w_uncorrectable_q[3]);
  assign ecc_uncorr_way = w_uncorrectable_q[3] ? 2'd3 : w_uncorrectable_q[2] ? 2'd2 : {1'b0, w_uncorrectable_q[1]};
  assign proto_opcode = w_illegal_q;
  assign proto_port = w_port_q;

endmodule
