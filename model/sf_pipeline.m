-- SIZE

const
  PORTS: 2;                              -- one cluster behind each port, two for round robin
  FIFO_DEPTH: 2;
  REQUESTS: 3;                           -- from all ports between two drained states
  OPCODES: 2;                            -- the first of RD_UNIQUE, DIRTY_EVICT, CLEAN_EVICT, RD_SHARED
  LINES: 3;                              -- line l is in set l mod SETS
  SETS: 2;
  BANKS: 1;                              -- set s is in bank s mod BANKS
  WAYS: 1;
  TRACKERS: 2;
  EVICTS: 1;
  ENTRIES: TRACKERS + EVICTS;            -- trackers first
  ORDER_SLOTS: 1;
  CREDITS: 1;
  HOME_SLOTS: 1;                         -- home requests of serializations, output register included
  SECOND_WAIT: 1;                        -- 0: no acknowledgement asks for the home agent

-- TYPES

type
  port_t: scalarset(PORTS);
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  budget_t: 0..REQUESTS;
  request_choice_t: 1..OPCODES*LINES;     -- opcode and line
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  order_index_t: 0..ORDER_SLOTS-1;
  order_count_t: 0..ORDER_SLOTS;
  reference_order_index_t: 0..ORDER_SLOTS;
  reference_order_count_t: 0..ORDER_SLOTS+1;
  credit_count_t: 0..CREDITS;
  home_index_t: 0..HOME_SLOTS-1;
  home_count_t: 0..HOME_SLOTS;
  reference_home_index_t: 0..HOME_SLOTS;
  reference_home_count_t: 0..HOME_SLOTS+1;

  opcode_t: enum { RD_SHARED, RD_UNIQUE, CLEAN_EVICT, DIRTY_EVICT };
  dir_state_t: enum { DIR_S, DIR_E };
  order_kind_t: enum { SNP_SHARED, SNP_INV, BACK_INV };
  home_kind_t: enum { READ_SHARED, READ_UNIQUE, WRITE_BACK };
  park_kind_t: enum { PARK_ENTRY, PARK_TRACKER, PARK_EVICT, PARK_ORDER, PARK_HOME };
  answer_t: enum { NO_ANSWER, ANSWER_FREES, ANSWER_ASKS_HOME };
  mask_t: array [port_t] of boolean;
  entry_mask_t: array [entry_t] of boolean;

  request_t: record
    opcode: opcode_t;
    line: line_t;
  end;

  -- An invalid way has every field zero, as the macro holds it.
  way_entry_t: record
    valid: boolean;
    line: line_t;
    state: dir_state_t;
    sharers: mask_t;
    nru: boolean;
  end;

  set_view_t: array [way_t] of way_entry_t;

  stage_t: record
    valid: boolean;
    port: port_t;
    request: request_t;
    view: set_view_t;                    -- stages C, E and S
    match: entry_mask_t;                 -- stages C, E and S
    held: entry_mask_t;                  -- entries holding a way of the set
    hit: boolean;                        -- stage S
    hit_way: way_t;
    victim_found: boolean;
    victim: way_t;
  end;

  order_message_t: record
    kind: order_kind_t;
    line: line_t;
    entry: entry_t;
  end;

  home_message_t: record
    kind: home_kind_t;
    line: line_t;
    entry: entry_t;
  end;

  entry_record_t: record
    valid: boolean;
    line: line_t;
    holds_way: boolean;
    way: way_t;
    waits_acks: boolean;                 -- else waits for the home agent
    wants_home: boolean;                 -- its own home request, not yet picked
    sent: boolean;                       -- its message has left, so it may be answered
    answer: answer_t;                    -- response taken, applied in the next cycle
    freeing: boolean;                    -- frees at the end of this cycle
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    view: set_view_t;
    tracker_alloc: boolean;
    tracker: entry_t;
    tracker_line: line_t;
    tracker_holds_way: boolean;
    tracker_way: way_t;
    tracker_waits_acks: boolean;
    evict_alloc: boolean;
    evict: entry_t;
    evict_line: line_t;
    order_push: boolean;
    order_message: order_message_t;
    home_push: boolean;
    home_message: home_message_t;
  end;

  park_t: record
    parked: boolean;
    kind: park_kind_t;
    entry: entry_t;
  end;

  reference_entry_t: record
    valid: boolean;
    line: line_t;
    holds_way: boolean;
    way: way_t;
  end;

-- STATE

var
  fifo: array [port_t] of array [fifo_index_t] of request_t;
  fifo_count: array [port_t] of fifo_count_t;
  issued: array [port_t] of fifo_count_t;   -- head entries already in the pipeline
  park: array [port_t] of park_t;
  woken: array [port_t] of boolean;
  last_served: port_t;                       -- round robin serves the other port first
  budget: budget_t;

  stage_r: stage_t;
  stage_c: stage_t;
  stage_e: stage_t;
  stage_s: stage_t;
  stage_w: write_t;

  directory: array [set_t] of set_view_t;   -- the macros
  entries: array [entry_t] of entry_record_t;

  order_queue: array [order_index_t] of order_message_t;
  order_count: order_count_t;
  credits: credit_count_t;
  home_queue: array [home_index_t] of home_message_t;
  home_count: home_count_t;
  home_entry_held: boolean;                 -- an entry's request in its own register
  home_entry: home_message_t;
  home_last_pick: entry_t;                  -- round robin starts after this entry
  home_queue_turn: boolean;                 -- an entry's request went while the queue waited
  home_out_valid: boolean;                  -- the output register, presented to the home agent
  home_out_from_entry: boolean;
  home_out: home_message_t;

  -- Sequential model, applied in serialization order
  reference_directory: array [set_t] of set_view_t;
  reference_entries: array [entry_t] of reference_entry_t;
  reference_order: array [reference_order_index_t] of order_message_t;
  reference_order_count: reference_order_count_t;
  reference_home: array [reference_home_index_t] of home_message_t;
  reference_home_count: reference_home_count_t;

-- GEOMETRY

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function bank_of(s: set_t): set_t;
begin
  return s % BANKS;
end;

function is_tracker(k: entry_t): boolean;
begin
  return k < TRACKERS;
end;

-- WAYS AND SETS

procedure clear_way(var way: way_entry_t);
begin
  way.valid := false;
  way.line := 0;
  way.state := DIR_S;
  for p: port_t do
    way.sharers[p] := false;
  end;
  way.nru := false;
end;

function same_set(a: set_view_t; b: set_view_t): boolean;
begin
  for w: way_t do
    if a[w].valid != b[w].valid | a[w].line != b[w].line | a[w].state != b[w].state | a[w].nru != b[w].nru then
      return false;
    end;
    for p: port_t do
      if a[w].sharers[p] != b[w].sharers[p] then
        return false;
      end;
    end;
  end;
  return true;
end;

function has_holder(way: way_entry_t): boolean;
begin
  return exists p: port_t do way.sharers[p] end;
end;

-- A used way gets its nru bit, and the others lose theirs once all are set.
procedure touch(var view: set_view_t; w: way_t);
begin
  view[w].nru := true;
  if forall v: way_t do view[v].nru end then
    for v: way_t do
      if v != w then
        view[v].nru := false;
      end;
    end;
  end;
end;

-- PER-STAGE VECTOR UPDATE
-- Entries that free in this cycle are cleared first, then allocations in W are added.
-- Stage S keeps the bits of entries that free in its cycle, so a blocked port parks on
-- such an entry and wakes in the next cycle.

procedure update_vectors(var stage: stage_t; in_s: boolean);
begin
  if !in_s then
    for k: entry_t do
      if entries[k].freeing then
        cover "request in flight loses an entry that frees" stage.match[k];
        stage.match[k] := false;
        stage.held[k] := false;
      end;
    end;
  end;
  if stage_w.valid & stage_w.tracker_alloc then
    if stage_w.tracker_line = stage.request.line then
      cover "request in flight gains an allocation of its line from W" true;
      stage.match[stage_w.tracker] := true;
    end;
    if stage_w.tracker_holds_way & set_of(stage_w.tracker_line) = set_of(stage.request.line) then
      stage.held[stage_w.tracker] := true;
    end;
  end;
  if stage_w.valid & stage_w.evict_alloc then
    if stage_w.evict_line = stage.request.line then
      stage.match[stage_w.evict] := true;
    end;
  end;
end;

procedure merge_from_w(var stage: stage_t; in_e: boolean);
begin
  if stage_w.valid then
    if stage_w.set = set_of(stage.request.line) then
      cover "set merged from W in stage C" !in_e & !same_set(stage.view, stage_w.view);
      cover "set merged from W in stage E" in_e & !same_set(stage.view, stage_w.view);
      stage.view := stage_w.view;
    else
      cover "W holds another set of the bank" true;
    end;
  end;
end;

function held_way(stage: stage_t; w: way_t): boolean;
begin
  return exists k: entry_t do
    stage.held[k] & is_tracker(k) & entries[k].valid & entries[k].holds_way & entries[k].way = w
  end
  | (stage_w.valid & stage_w.tracker_alloc & stage_w.tracker_holds_way & stage_w.tracker_way = w
     & set_of(stage_w.tracker_line) = set_of(stage.request.line));
end;

-- STAGE E: TAG COMPARE AND VICTIM CHOICE

procedure compare_and_choose(var stage: stage_t);
var found_invalid: boolean;
    found_clear: boolean;
    found_any: boolean;
    first_invalid: way_t;
    first_clear: way_t;
    first_any: way_t;
begin
  stage.hit := false;
  for w: way_t do
    if stage.view[w].valid & stage.view[w].line = stage.request.line then
      stage.hit := true;
      stage.hit_way := w;
    end;
  end;

  found_invalid := false;
  found_clear := false;
  found_any := false;
  for w: way_t do
    if !held_way(stage, w) then
      if !stage.view[w].valid & !found_invalid then
        found_invalid := true;
        first_invalid := w;
      end;
      if !stage.view[w].nru & !found_clear then
        found_clear := true;
        first_clear := w;
      end;
      if !found_any then
        found_any := true;
        first_any := w;
      end;
    end;
  end;
  stage.victim_found := found_any;
  if found_invalid then
    stage.victim := first_invalid;
  elsif found_clear then
    stage.victim := first_clear;
  elsif found_any then
    stage.victim := first_any;
  end;
end;

-- SEQUENTIAL MODEL CHECKS AT SERIALIZATION

function reference_match(k: entry_t; l: line_t): boolean;
begin
  return reference_entries[k].valid & reference_entries[k].line = l;
end;

procedure check_against_reference(stage: stage_t);
begin
  if !same_set(stage.view, reference_directory[set_of(stage.request.line)]) then
    error "stage S sees a set that differs from the sequential directory";
  end;
  for k: entry_t do
    if stage.match[k] != reference_match(k, stage.request.line) then
      error "stage S match vector differs from the entries";
    end;
  end;
end;

-- QUEUES

procedure push_reference_order(kind: order_kind_t; l: line_t; k: entry_t);
begin
  reference_order[reference_order_count].kind := kind;
  reference_order[reference_order_count].line := l;
  reference_order[reference_order_count].entry := k;
  reference_order_count := reference_order_count + 1;
end;

procedure push_reference_home(kind: home_kind_t; l: line_t; k: entry_t);
begin
  reference_home[reference_home_count].kind := kind;
  reference_home[reference_home_count].line := l;
  reference_home[reference_home_count].entry := k;
  reference_home_count := reference_home_count + 1;
end;

procedure pop_reference_order();
begin
  for j: reference_order_index_t do
    if j < reference_order_count - 1 then
      reference_order[j] := reference_order[j + 1];
    end;
  end;
  undefine reference_order[reference_order_count - 1];
  reference_order_count := reference_order_count - 1;
end;

procedure pop_reference_home();
begin
  for j: reference_home_index_t do
    if j < reference_home_count - 1 then
      reference_home[j] := reference_home[j + 1];
    end;
  end;
  undefine reference_home[reference_home_count - 1];
  reference_home_count := reference_home_count - 1;
end;

function same_order_message(a: order_message_t; b: order_message_t): boolean;
begin
  return a.kind = b.kind & a.line = b.line & a.entry = b.entry;
end;

function same_home_message(a: home_message_t; b: home_message_t): boolean;
begin
  return a.kind = b.kind & a.line = b.line & a.entry = b.entry;
end;

-- Requests of serializations count in the queue and in the output register.
function serialization_home_count(): home_count_t;
begin
  return home_count + (home_out_valid & !home_out_from_entry ? 1 : 0);
end;

-- STAGE S: SERIALIZATION
-- Fills next_w and reports the park cause of a blocked request.

procedure serialize(var next_w: write_t; var blocked: boolean; var cause: park_t);
var requester: port_t;
    l: line_t;
    s: set_t;
    view: set_view_t;
    others: boolean;
    reads: boolean;
    miss: boolean;
    snoop: boolean;
    refill: boolean;
    dirty_writes: boolean;
    evicts: boolean;
    need_tracker: boolean;
    need_order: boolean;
    need_home: boolean;
    tracker_found: boolean;
    evict_found: boolean;
    tracker: entry_t;
    evict: entry_t;
    order_free: boolean;
    home_free: boolean;
    any_match: boolean;
begin
  alias st: stage_s do
    requester := st.port;
    l := st.request.line;
    s := set_of(l);
    view := st.view;
    reads := st.request.opcode = RD_SHARED | st.request.opcode = RD_UNIQUE;

    others := false;
    if st.hit then
      for p: port_t do
        if p != requester & view[st.hit_way].sharers[p] then
          others := true;
        end;
      end;
    end;
    miss := reads & !st.hit;
    snoop := reads & st.hit & others;
    refill := reads & st.hit & !others;
    dirty_writes := false;
    if st.request.opcode = DIRTY_EVICT & st.hit then
      dirty_writes := view[st.hit_way].sharers[requester];
    end;
    evicts := miss & st.victim_found;
    if evicts then
      evicts := view[st.victim].valid & has_holder(view[st.victim]);
    end;

    -- Resources as S sees them include the allocations in W.
    tracker_found := false;
    evict_found := false;
    for k: entry_t do
      if !entries[k].valid
         & !(stage_w.valid & stage_w.tracker_alloc & stage_w.tracker = k)
         & !(stage_w.valid & stage_w.evict_alloc & stage_w.evict = k) then
        if is_tracker(k) & !tracker_found then
          tracker_found := true;
          tracker := k;
        elsif !is_tracker(k) & !evict_found then
          evict_found := true;
          evict := k;
        end;
      end;
    end;
    order_free := order_count + (stage_w.valid & stage_w.order_push ? 1 : 0) < ORDER_SLOTS;
    home_free := serialization_home_count() + (stage_w.valid & stage_w.home_push ? 1 : 0) < HOME_SLOTS;

    need_tracker := reads | dirty_writes;
    need_order := snoop | evicts;
    need_home := miss | refill | dirty_writes;

    any_match := exists k: entry_t do st.match[k] end;

    -- BLOCK CHECK, first cause parks the port
    blocked := true;
    cause.parked := true;
    if any_match then
      cause.kind := PARK_ENTRY;
      for k: entry_t do
        if st.match[ENTRIES - 1 - k] then
          cause.entry := ENTRIES - 1 - k;
        end;
      end;
    elsif miss & !st.victim_found then
      cause.kind := PARK_ENTRY;
      for k: entry_t do
        if st.held[ENTRIES - 1 - k] then
          cause.entry := ENTRIES - 1 - k;
        end;
      end;
    elsif need_tracker & !tracker_found then
      cause.kind := PARK_TRACKER;
    elsif evicts & !evict_found then
      cause.kind := PARK_EVICT;
    elsif need_order & !order_free then
      cause.kind := PARK_ORDER;
    elsif need_home & !home_free then
      cause.kind := PARK_HOME;
    else
      blocked := false;
      cause.parked := false;
    end;

    if !blocked then
      if tracker_found & need_tracker & reference_entries[tracker].valid then
        error "stage S took a tracker entry that is still in use";
      end;
      if evicts & reference_entries[evict].valid then
        error "stage S took an eviction entry that is still in use";
      end;
      if miss then
        if exists k: entry_t do
             reference_entries[k].valid & !entries[k].freeing & reference_entries[k].holds_way
             & set_of(reference_entries[k].line) = s & reference_entries[k].way = st.victim
           end then
          error "victim way is held by an entry";
        end;
      end;

      next_w.valid := true;
      next_w.set := s;
      next_w.tracker_alloc := false;
      next_w.evict_alloc := false;
      next_w.order_push := false;
      next_w.home_push := false;

      -- OUTCOME
      cover "DIRTY_EVICT from a port that is not a holder"
        OPCODES < 2 | (st.request.opcode = DIRTY_EVICT & !dirty_writes);
      if miss then
        if evicts then
          cover "miss evicts a victim with holders" true;
          next_w.evict_alloc := true;
          next_w.evict := evict;
          next_w.evict_line := view[st.victim].line;
          next_w.order_push := true;
          next_w.order_message.kind := BACK_INV;
          next_w.order_message.line := view[st.victim].line;
          next_w.order_message.entry := evict;
        end;
        view[st.victim].valid := true;
        view[st.victim].line := l;
        view[st.victim].state := DIR_E;
        for p: port_t do
          view[st.victim].sharers[p] := p = requester;
        end;
        touch(view, st.victim);
        next_w.home_push := true;
        next_w.home_message.kind := (st.request.opcode = RD_SHARED ? READ_SHARED : READ_UNIQUE);
        next_w.home_message.line := l;
        next_w.home_message.entry := tracker;
      elsif snoop then
        next_w.order_push := true;
        next_w.order_message.kind := (st.request.opcode = RD_SHARED ? SNP_SHARED : SNP_INV);
        next_w.order_message.line := l;
        next_w.order_message.entry := tracker;
        if st.request.opcode = RD_SHARED then
          view[st.hit_way].state := DIR_S;
          view[st.hit_way].sharers[requester] := true;
        else
          view[st.hit_way].state := DIR_E;
          for p: port_t do
            view[st.hit_way].sharers[p] := p = requester;
          end;
        end;
        touch(view, st.hit_way);
      elsif refill then
        if st.request.opcode = RD_UNIQUE then
          view[st.hit_way].state := DIR_E;
        end;
        touch(view, st.hit_way);
        next_w.home_push := true;
        next_w.home_message.kind := (st.request.opcode = RD_SHARED ? READ_SHARED : READ_UNIQUE);
        next_w.home_message.line := l;
        next_w.home_message.entry := tracker;
      else
        if st.hit then
          if view[st.hit_way].sharers[requester] then
            view[st.hit_way].sharers[requester] := false;
            if !has_holder(view[st.hit_way]) then
              clear_way(view[st.hit_way]);
            end;
          end;
          if view[st.hit_way].valid then
            touch(view, st.hit_way);
          end;
        end;
        if dirty_writes then
          next_w.home_push := true;
          next_w.home_message.kind := WRITE_BACK;
          next_w.home_message.line := l;
          next_w.home_message.entry := tracker;
        end;
      end;

      if need_tracker then
        next_w.tracker_alloc := true;
        next_w.tracker := tracker;
        next_w.tracker_line := l;
        next_w.tracker_waits_acks := snoop;
        next_w.tracker_holds_way := false;
        if miss then
          next_w.tracker_holds_way := true;
          next_w.tracker_way := st.victim;
        elsif st.hit then
          if view[st.hit_way].valid then
            next_w.tracker_holds_way := true;
            next_w.tracker_way := st.hit_way;
          end;
        end;
      end;
      next_w.view := view;

      -- SEQUENTIAL MODEL
      reference_directory[s] := view;
      if next_w.tracker_alloc then
        reference_entries[tracker].valid := true;
        reference_entries[tracker].line := l;
        reference_entries[tracker].holds_way := next_w.tracker_holds_way;
        if next_w.tracker_holds_way then
          reference_entries[tracker].way := next_w.tracker_way;
        end;
      end;
      if next_w.evict_alloc then
        reference_entries[evict].valid := true;
        reference_entries[evict].line := next_w.evict_line;
        reference_entries[evict].holds_way := false;
      end;
      if next_w.order_push then
        push_reference_order(next_w.order_message.kind, next_w.order_message.line, next_w.order_message.entry);
      end;
      if next_w.home_push then
        push_reference_home(next_w.home_message.kind, next_w.home_message.line, next_w.home_message.entry);
      end;
    end;
  end;
end;

-- CLOCK

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_write(var stage: write_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure cancel_port(var stage: stage_t; p: port_t);
begin
  if stage.valid then
    if stage.port = p then
      clear_stage(stage);
    end;
  end;
end;

procedure pop_fifo(p: port_t);
begin
  for i: fifo_index_t do
    if i < fifo_count[p] - 1 then
      fifo[p][i] := fifo[p][i + 1];
    end;
  end;
  undefine fifo[p][fifo_count[p] - 1];
  fifo_count[p] := fifo_count[p] - 1;
end;

function condition_holds(p: port_t): boolean;
begin
  switch park[p].kind
  case PARK_ENTRY:
    return entries[park[p].entry].valid;
  case PARK_TRACKER:
    return forall k: entry_t do !is_tracker(k) | entries[k].valid end;
  case PARK_EVICT:
    return forall k: entry_t do is_tracker(k) | entries[k].valid end;
  case PARK_ORDER:
    return order_count = ORDER_SLOTS;
  case PARK_HOME:
    return serialization_home_count() = HOME_SLOTS;
  end;
  return true;
end;

function eligible(p: port_t): boolean;
var s: set_t;
begin
  if park[p].parked | issued[p] >= fifo_count[p] then
    return false;
  end;
  s := set_of(fifo[p][issued[p]].line);
  if stage_r.valid then
    if set_of(stage_r.request.line) = s then
      return false;
    end;
  end;
  if stage_s.valid then
    if bank_of(set_of(stage_s.request.line)) = bank_of(s) then
      return false;
    end;
  end;
  return true;
end;

procedure clock();
var next_r: stage_t;
    next_c: stage_t;
    next_e: stage_t;
    next_s: stage_t;
    next_w: write_t;
    winner_found: boolean;
    winner: port_t;
    blocked: boolean;
    cause: park_t;
    woken_any: boolean;
    home_bypass: boolean;
    home_taken: boolean;
    queue_waiting: boolean;
    serve_entry: boolean;
    pick_found: boolean;
    pick: entry_t;
    entry_passes: boolean;
    queue_turn_taken: boolean;
    pick_passes: boolean;
begin
  -- PARKED PORTS, tested as a level every cycle
  for p: port_t do
    if park[p].parked then
      if !condition_holds(p) then
        undefine park[p];
        park[p].parked := false;
        woken[p] := true;
      end;
    end;
  end;

  -- STAGE A: woken ports first, then round robin
  woken_any := exists p: port_t do woken[p] & eligible(p) end;
  -- A round starts drained, so a port blocks only on another request of its round. A woken
  -- port that meets a waiting one then needs three requests in the round.
  cover "woken port served before a waiting one"
    REQUESTS < 3
    | (woken_any & exists p: port_t do !woken[p] & eligible(p) end);
  cover "head skipped for the set in R"
    exists p: port_t do
      !park[p].parked & issued[p] < fifo_count[p] & stage_r.valid
      & set_of(stage_r.request.line) = set_of(fifo[p][issued[p]].line)
    end;
  cover "head skipped for another set of the bank in S"
    exists p: port_t do
      !park[p].parked & issued[p] < fifo_count[p] & stage_s.valid
      & set_of(stage_s.request.line) != set_of(fifo[p][issued[p]].line)
    end;
  winner_found := false;
  for p: port_t do
    if eligible(p) & (woken[p] | !woken_any) then
      if !winner_found | p != last_served then
        winner_found := true;
        winner := p;
      end;
    end;
  end;

  -- STAGE R: macro read, compare against registered entries
  next_c := stage_r;
  if stage_r.valid then
    if stage_w.valid then
      if bank_of(stage_w.set) = bank_of(set_of(stage_r.request.line)) then
        error "one bank is read and written in the same cycle";
      end;
    end;
    next_c.view := directory[set_of(stage_r.request.line)];
    for k: entry_t do
      next_c.match[k] := entries[k].valid & entries[k].line = stage_r.request.line;
      next_c.held[k] := is_tracker(k) & entries[k].valid & entries[k].holds_way
                        & set_of(entries[k].line) = set_of(stage_r.request.line);
    end;
    update_vectors(next_c, false);
  end;

  -- STAGE C: merge from W
  next_e := stage_c;
  if stage_c.valid then
    merge_from_w(next_e, false);
    update_vectors(next_e, false);
  end;

  -- STAGE E: merge from W, compare, victim
  next_s := stage_e;
  if stage_e.valid then
    merge_from_w(next_s, true);
    update_vectors(next_s, false);
    compare_and_choose(next_s);
  end;

  -- STAGE S: serialization or rewind
  undefine next_w;
  next_w.valid := false;
  if stage_s.valid then
    update_vectors(stage_s, true);
    check_against_reference(stage_s);
    serialize(next_w, blocked, cause);
    if blocked then
      cover "port parks on a line match" cause.kind = PARK_ENTRY & exists k: entry_t do stage_s.match[k] end;
      cover "port parks with every way held" cause.kind = PARK_ENTRY & !exists k: entry_t do stage_s.match[k] end;
      cover "port parks on a matching entry that frees in the blocking cycle"
        cause.kind = PARK_ENTRY & entries[cause.entry].freeing & exists k: entry_t do stage_s.match[k] end;
      cover "port parks on a held entry that frees in the blocking cycle"
        cause.kind = PARK_ENTRY & entries[cause.entry].freeing & !exists k: entry_t do stage_s.match[k] end;
      -- With reads alone every tracker entry holds a way, and two of them hold both sets.
      cover "port parks on the tracker" OPCODES < 2 | cause.kind = PARK_TRACKER;
      -- The eviction in flight and the waiting miss need two sets with two lines each.
      cover "port parks on the eviction buffer" LINES < 2 * SETS | cause.kind = PARK_EVICT;
      cover "port parks on the eviction buffer while its entry waits for the home agent"
        LINES < 2 * SETS | SECOND_WAIT = 0
        | (cause.kind = PARK_EVICT
           & exists k: entry_t do !is_tracker(k) & entries[k].valid & !entries[k].waits_acks end);
      cover "port parks on the ordered queue" REQUESTS <= ORDER_SLOTS | cause.kind = PARK_ORDER;
      -- Each home request of a serialization holds a tracker entry, so the queue fills only when
      -- it is the smaller.
      cover "port parks on the home queue" HOME_SLOTS >= TRACKERS | cause.kind = PARK_HOME;
      cover "port parks on the home queue while an entry's request goes first"
        HOME_SLOTS >= TRACKERS | SECOND_WAIT = 0
        | (cause.kind = PARK_HOME & home_out_valid & home_out_from_entry & home_count > 0);
      cover "rewind cancels a younger request"
        REQUESTS < 3
        | (next_c.valid & next_c.port = stage_s.port)
        | (next_e.valid & next_e.port = stage_s.port)
        | (next_s.valid & next_s.port = stage_s.port);
      park[stage_s.port] := cause;
      woken[stage_s.port] := false;
      issued[stage_s.port] := 0;
      cancel_port(next_c, stage_s.port);
      cancel_port(next_e, stage_s.port);
      cancel_port(next_s, stage_s.port);
      if winner_found then
        if winner = stage_s.port then
          winner_found := false;
        end;
      end;
    else
      pop_fifo(stage_s.port);
      issued[stage_s.port] := issued[stage_s.port] - 1;
    end;
  end;

  -- ISSUE
  clear_stage(next_r);
  if winner_found then
    next_r.valid := true;
    next_r.port := winner;
    next_r.request := fifo[winner][issued[winner]];
    issued[winner] := issued[winner] + 1;
    woken[winner] := false;
    last_served := winner;
  end;

  -- STAGE O: the oldest queued message leaves when a credit is held
  if order_count > 0 & credits > 0 then
    if reference_order_count = 0 then
      error "a message left that no serialization sent";
    end;
    if !same_order_message(order_queue[0], reference_order[0]) then
      error "ordered network order differs from serialization order";
    end;
    pop_reference_order();
    entries[order_queue[0].entry].sent := true;
    for j: order_index_t do
      if j < order_count - 1 then
        order_queue[j] := order_queue[j + 1];
      end;
    end;
    undefine order_queue[order_count - 1];
    order_count := order_count - 1;
    credits := credits - 1;
  end;

  -- HOME PORT
  -- The output register takes the entry's request first, but after one that went while
  -- the queue waited, the queue's head goes next. W's request counts as waiting, and goes
  -- straight to the output register on the queue's turn when the queue is empty.
  home_bypass := false;
  home_taken := false;
  entry_passes := false;
  queue_turn_taken := false;
  pick_passes := false;
  queue_waiting := home_count > 0 | (stage_w.valid & stage_w.home_push);
  serve_entry := home_entry_held & (!queue_waiting | !home_queue_turn);
  if !home_out_valid then
    if serve_entry then
      entry_passes := queue_waiting;
      home_out := home_entry;
      home_out_from_entry := true;
      home_out_valid := true;
      home_taken := true;
      home_queue_turn := queue_waiting;
    elsif queue_waiting then
      queue_turn_taken := home_entry_held;
      home_out_from_entry := false;
      home_out_valid := true;
      home_queue_turn := false;
      if home_count > 0 then
        home_out := home_queue[0];
        for j: home_index_t do
          if j < home_count - 1 then
            home_queue[j] := home_queue[j + 1];
          end;
        end;
        undefine home_queue[home_count - 1];
        home_count := home_count - 1;
      else
        home_out := stage_w.home_message;
        home_bypass := true;
      end;
    end;
  end;

  -- ENTRY PICK, round robin from the entry after the one picked last
  if !home_entry_held | home_taken then
    undefine home_entry;
    home_entry_held := false;
    pick_found := false;
    for k: entry_t do
      if !pick_found & k > home_last_pick & entries[k].wants_home then
        pick_found := true;
        pick := k;
      end;
    end;
    for k: entry_t do
      if !pick_found & entries[k].wants_home then
        pick_found := true;
        pick := k;
      end;
    end;
    if pick_found then
      pick_passes := exists k: entry_t do k < pick & entries[k].wants_home end;
      entries[pick].wants_home := false;
      home_entry.kind := WRITE_BACK;
      home_entry.line := entries[pick].line;
      home_entry.entry := pick;
      home_entry_held := true;
      home_last_pick := pick;
    end;
  end;
  cover "entry's request passes a queued request of a serialization" SECOND_WAIT = 0 | entry_passes;
  cover "serialization's request takes its turn before a waiting entry's request"
    SECOND_WAIT = 0 | queue_turn_taken;
  cover "round robin passes a lower entry that wants the port" SECOND_WAIT = 0 | pick_passes;

  -- ENTRIES: free, apply responses
  -- An entry whose acknowledgements ask for the home agent wants the port from the next cycle.
  for k: entry_t do
    if entries[k].freeing then
      undefine entries[k];
      entries[k].valid := false;
      entries[k].waits_acks := false;
      entries[k].wants_home := false;
      entries[k].sent := false;
      entries[k].answer := NO_ANSWER;
      entries[k].freeing := false;
      undefine reference_entries[k];
      reference_entries[k].valid := false;
    elsif entries[k].answer = ANSWER_FREES then
      entries[k].answer := NO_ANSWER;
      entries[k].freeing := true;
    elsif entries[k].answer = ANSWER_ASKS_HOME then
      entries[k].answer := NO_ANSWER;
      entries[k].waits_acks := false;
      entries[k].sent := false;
      entries[k].wants_home := true;
    end;
  end;

  -- STAGE W: macro write, entry write, queue write
  if stage_w.valid then
    directory[stage_w.set] := stage_w.view;
    if stage_w.tracker_alloc then
      alias entry: entries[stage_w.tracker] do
        if entry.valid then
          error "W writes over a valid tracker entry";
        end;
        entry.valid := true;
        entry.line := stage_w.tracker_line;
        entry.waits_acks := stage_w.tracker_waits_acks;
        entry.holds_way := stage_w.tracker_holds_way;
        if stage_w.tracker_holds_way then
          entry.way := stage_w.tracker_way;
        end;
      end;
    end;
    if stage_w.evict_alloc then
      alias entry: entries[stage_w.evict] do
        if entry.valid then
          error "W writes over a valid eviction entry";
        end;
        entry.valid := true;
        entry.line := stage_w.evict_line;
        entry.waits_acks := true;
        entry.holds_way := false;
      end;
    end;
    if stage_w.order_push then
      order_queue[order_count] := stage_w.order_message;
      order_count := order_count + 1;
    end;
    if stage_w.home_push & !home_bypass then
      home_queue[home_count] := stage_w.home_message;
      home_count := home_count + 1;
    end;
  end;

  stage_r := next_r;
  stage_c := next_c;
  stage_e := next_e;
  stage_s := next_s;
  stage_w := next_w;
end;

-- START

ruleset first: port_t do
startstate "reset"
begin
  for p: port_t do
    undefine fifo[p];
    fifo_count[p] := 0;
    issued[p] := 0;
    undefine park[p];
    park[p].parked := false;
    woken[p] := false;
  end;
  budget := REQUESTS;
  last_served := first;
  clear_stage(stage_r);
  clear_stage(stage_c);
  clear_stage(stage_e);
  clear_stage(stage_s);
  clear_write(stage_w);
  for s: set_t do
    for w: way_t do
      clear_way(directory[s][w]);
    end;
    reference_directory[s] := directory[s];
  end;
  for k: entry_t do
    undefine entries[k];
    entries[k].valid := false;
    entries[k].waits_acks := false;
    entries[k].wants_home := false;
    entries[k].sent := false;
    entries[k].answer := NO_ANSWER;
    entries[k].freeing := false;
    undefine reference_entries[k];
    reference_entries[k].valid := false;
  end;
  undefine order_queue;
  order_count := 0;
  credits := CREDITS;
  undefine home_queue;
  home_count := 0;
  undefine home_entry;
  home_entry_held := false;
  home_last_pick := ENTRIES - 1;
  home_queue_turn := false;
  undefine home_out;
  home_out_valid := false;
  home_out_from_entry := false;
  undefine reference_order;
  reference_order_count := 0;
  undefine reference_home;
  reference_home_count := 0;
end;
end;

-- ENVIRONMENT INPUTS

function drained(): boolean;
begin
  return (forall p: port_t do fifo_count[p] = 0 end)
       & !stage_s.valid & !stage_w.valid
       & (forall k: entry_t do !entries[k].valid end);
end;

function opcode_of(choice: request_choice_t): opcode_t;
begin
  switch (choice - 1) / LINES
  case 0: return RD_UNIQUE;
  case 1: return DIRTY_EVICT;
  case 2: return CLEAN_EVICT;
  else return RD_SHARED;
  end;
end;


procedure home_agent_takes();
begin
  if home_out_from_entry then
    alias entry: entries[home_out.entry] do
      if !entry.valid | entry.waits_acks | entry.sent | entry.line != home_out.line then
        error "an entry's home request for an entry that does not wait for it";
      end;
    end;
  else
    if reference_home_count = 0 then
      error "a home request left that no serialization sent";
    end;
    if !same_home_message(home_out, reference_home[0]) then
      error "home port order differs from serialization order";
    end;
    pop_reference_home();
  end;
  entries[home_out.entry].sent := true;
  undefine home_out;
  home_out_valid := false;
  home_out_from_entry := false;
end;

-- RULES
-- Inputs arrive between two clock rules and take effect at the next edge.

rule "clock"
  true
==>
begin
  clock();
end;

ruleset p: port_t; choice: request_choice_t do
  rule "request"
    budget > 0 & fifo_count[p] < FIFO_DEPTH
  ==>
  begin
    fifo[p][fifo_count[p]].opcode := opcode_of(choice);
    fifo[p][fifo_count[p]].line := (choice - 1) % LINES;
    fifo_count[p] := fifo_count[p] + 1;
    budget := budget - 1;
  end;
end;

ruleset k: entry_t do
  rule "response"
    entries[k].valid & entries[k].sent & entries[k].answer = NO_ANSWER & !entries[k].freeing
  ==>
  begin
    entries[k].answer := ANSWER_FREES;
  end;

  -- An ACK_DIRTY, or ACK_NO_DATA alone on a snoop
  rule "acknowledgements that ask for the home agent"
    SECOND_WAIT = 1 & entries[k].valid & entries[k].waits_acks & entries[k].sent
    & entries[k].answer = NO_ANSWER & !entries[k].freeing
  ==>
  begin
    entries[k].answer := ANSWER_ASKS_HOME;
  end;
end;

rule "credit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;

rule "home agent takes a request"
  home_out_valid
==>
begin
  home_agent_takes();
end;

-- Requests come in rounds, so the directory ages over any number of rounds.
rule "next round"
  drained() & budget = 0
==>
begin
  budget := REQUESTS;
end;

-- INVARIANTS

invariant "macros hold the sequential directory"
  forall s: set_t do
    (stage_w.valid & stage_w.set = s) | same_set(directory[s], reference_directory[s])
  end;

invariant "home queue never exceeds its size"
  home_count + (home_out_valid & !home_out_from_entry ? 1 : 0) <= HOME_SLOTS;

invariant "queue's turn only while the queue holds a request"
  home_queue_turn -> home_count > 0;

invariant "a line is in one way"
  forall s: set_t do
    forall w: way_t do
      forall v: way_t do
        (w != v & reference_directory[s][w].valid & reference_directory[s][v].valid)
        -> reference_directory[s][w].line != reference_directory[s][v].line
      end
    end
  end;

invariant "single owner"
  forall s: set_t do
    forall w: way_t do
      (reference_directory[s][w].valid & reference_directory[s][w].state = DIR_E) ->
        forall p: port_t do
          forall q: port_t do
            (reference_directory[s][w].sharers[p] & reference_directory[s][w].sharers[q]) -> p = q
          end
        end
    end
  end;

invariant "valid way has a holder"
  forall s: set_t do
    forall w: way_t do
      directory[s][w].valid -> has_holder(directory[s][w])
    end
  end;

-- Every state can drain, so a parked port always wakes.
liveness "drains"
  drained();
