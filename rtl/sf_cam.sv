// Line match and held-way vectors of each request from stage R to stage S.
module sf_cam
  import sf_pkg::*;
(
  input  logic                                     clk,

  // LINES OF THE REQUESTS IN FLIGHT
  input  logic [LINE_BITS-1:0]                     r_line,
  input  logic [LINE_BITS-1:0]                     c_line,
  input  logic [LINE_BITS-1:0]                     e_line,
  input  logic [LINE_BITS-1:0]                     s_line,
  input  logic [LINE_BITS-1:0]                     s_victim_line,

  // ENTRIES
  input  logic [MATCH_BITS-1:0]                    entry_valid,
  input  logic [MATCH_BITS-1:0][LINE_BITS-1:0]     entry_line,
  input  logic [TRACKER_MAX-1:0]                   entry_holds,
  input  logic [TRACKER_MAX-1:0][1:0]              entry_way,
  input  logic [MATCH_BITS-1:0]                    entry_free,     // valid now, free from the next cycle

  // ALLOCATIONS IN STAGE W
  input  logic                                     w_tracker_alloc,
  input  logic [4:0]                               w_tracker_entry,
  input  logic [LINE_BITS-1:0]                     w_tracker_line,
  input  logic                                     w_tracker_holds,
  input  logic [1:0]                               w_tracker_way,
  input  logic                                     w_evict_alloc,
  input  logic [2:0]                               w_evict_entry,
  input  logic [LINE_BITS-1:0]                     w_evict_line,

  // RESULTS
  output logic [WAYS-1:0]                          e_held_ways,
  output logic [MATCH_BITS-1:0]                    s_match,
  output logic [TRACKER_MAX-1:0]                   s_held
);

  // ALLOCATIONS IN W AS ENTRY VECTORS
  logic [MATCH_BITS-1:0]  w_tracker_bit;
  logic [MATCH_BITS-1:0]  w_evict_bit;
  logic [TRACKER_MAX-1:0] w_held_bit;

  assign w_tracker_bit = {MATCH_BITS{w_tracker_alloc}} & (MATCH_BITS'(1) << w_tracker_entry);
  assign w_evict_bit = {MATCH_BITS{w_evict_alloc}} & (MATCH_BITS'(1) << (EVICT_BASE + int'(w_evict_entry)));
  assign w_held_bit = {TRACKER_MAX{w_tracker_holds}} & w_tracker_bit[TRACKER_MAX-1:0];

  // STAGE R COMPARE FROM REGISTERED ENTRIES
  logic [MATCH_BITS-1:0]  r_match;
  logic [TRACKER_MAX-1:0] r_held;

  for (genvar i = 0; i < MATCH_BITS; i++) begin : g_compare
    assign r_match[i] = entry_valid[i] && entry_line[i] == r_line;
  end

  for (genvar i = 0; i < TRACKER_MAX; i++) begin : g_held
    assign r_held[i] = entry_valid[i] && entry_holds[i] && entry_line[i][SET_BITS-1:0] == r_line[SET_BITS-1:0];
  end

  // UPDATE IN EVERY STAGE
  // Entries that free in this cycle are cleared and allocations in W on the
  // same line (or set, for held ways) are added, so a request in flight sees
  // an entry that frees and is then taken again for its line.
  logic [MATCH_BITS-1:0]  r_match_next;
  logic [MATCH_BITS-1:0]  c_match_next;
  logic [MATCH_BITS-1:0]  e_match_next;
  logic [TRACKER_MAX-1:0] r_held_next;
  logic [TRACKER_MAX-1:0] c_held_next;
  logic [TRACKER_MAX-1:0] e_held_next;
  logic [MATCH_BITS-1:0]  c_match_q;
  logic [MATCH_BITS-1:0]  e_match_q;
  logic [MATCH_BITS-1:0]  s_match_q;
  logic [TRACKER_MAX-1:0] c_held_q;
  logic [TRACKER_MAX-1:0] e_held_q;
  logic [TRACKER_MAX-1:0] s_held_q;

  assign r_match_next = r_match & ~entry_free | {MATCH_BITS{r_line == w_tracker_line}} & w_tracker_bit | {MATCH_BITS{r_line == w_evict_line}} & w_evict_bit;
  assign c_match_next = c_match_q & ~entry_free | {MATCH_BITS{c_line == w_tracker_line}} & w_tracker_bit | {MATCH_BITS{c_line == w_evict_line}} & w_evict_bit;
  assign e_match_next = e_match_q & ~entry_free | {MATCH_BITS{e_line == w_tracker_line}} & w_tracker_bit | {MATCH_BITS{e_line == w_evict_line}} & w_evict_bit;

  assign r_held_next = r_held & ~entry_free[TRACKER_MAX-1:0] | {TRACKER_MAX{r_line[SET_BITS-1:0] == w_tracker_line[SET_BITS-1:0]}} & w_held_bit;
  assign c_held_next = c_held_q & ~entry_free[TRACKER_MAX-1:0] | {TRACKER_MAX{c_line[SET_BITS-1:0] == w_tracker_line[SET_BITS-1:0]}} & w_held_bit;
  assign e_held_next = e_held_q & ~entry_free[TRACKER_MAX-1:0] | {TRACKER_MAX{e_line[SET_BITS-1:0] == w_tracker_line[SET_BITS-1:0]}} & w_held_bit;

  // STAGE REGISTERS
  // The request in E is compared with the one in S, which reaches W as the
  // request moves to S, so S adds those allocations without a compare of its
  // own and only ORs its vector.
  logic s_same_line_q;
  logic s_same_victim_q;

  always_ff @(posedge clk) begin
    c_match_q <= r_match_next;
    e_match_q <= c_match_next;
    s_match_q <= e_match_next;
    c_held_q <= r_held_next;
    e_held_q <= c_held_next;
    s_held_q <= e_held_next;
    s_same_line_q <= e_line == s_line;
    s_same_victim_q <= e_line == s_victim_line;
  end

  assign s_match = s_match_q | {MATCH_BITS{s_same_line_q}} & w_tracker_bit | {MATCH_BITS{s_same_victim_q}} & w_evict_bit;
  assign s_held = s_held_q;

  // HELD WAYS FOR THE VICTIM CHOICE IN E
  // Taken after this cycle's update, so the choice sees the set as stage S
  // will. The way of an allocation in W is not in the table yet.
  logic [TRACKER_MAX-1:0] e_held_kept;
  logic                   e_held_by_w;

  assign e_held_kept = e_held_q & ~entry_free[TRACKER_MAX-1:0];
  assign e_held_by_w = w_tracker_alloc && w_tracker_holds && e_line[SET_BITS-1:0] == w_tracker_line[SET_BITS-1:0];

  always_comb begin
    e_held_ways = {WAYS{e_held_by_w}} & (WAYS'(1) << w_tracker_way);
    for (int i = 0; i < TRACKER_MAX; i++) begin
      e_held_ways |= {WAYS{e_held_kept[i]}} & (WAYS'(1) << entry_way[i]);
    end
  end

endmodule
