-- SIZE

const
  CLUSTERS: 2;
  LINES: 3;
  WAYS: 2;
  TRACKERS: 2;
  EVICTS: 1;
  ORDER_SLOTS: 2;                        -- ordered queue slots and credits together
  HOME_SLOTS: 1;

-- TYPES

type
  cluster_t: scalarset(CLUSTERS);
  line_t: scalarset(LINES);
  way_t: scalarset(WAYS);
  tracker_t: 0..TRACKERS-1;
  evict_t: 0..EVICTS-1;
  order_index_t: 0..ORDER_SLOTS-1;
  order_count_t: 0..ORDER_SLOTS;
  home_index_t: 0..HOME_SLOTS-1;
  home_count_t: 0..HOME_SLOTS;

  cache_state_t: enum { CACHE_I, CACHE_S, CACHE_E };
  dir_state_t: enum { DIR_S, DIR_E };
  opcode_t: enum { RD_SHARED, RD_UNIQUE, CLEAN_EVICT, DIRTY_EVICT };
  order_kind_t: enum { SNP_SHARED, SNP_INV, BACK_INV };
  home_kind_t: enum { READ_SHARED, READ_UNIQUE, WRITE_BACK };
  mask_t: array [cluster_t] of boolean;

  copy_t: record
    state: cache_state_t;
    dirty: boolean;
    fresh: boolean;                      -- holds the value of the last store
  end;

  request_t: record
    valid: boolean;
    opcode: opcode_t;
    line: line_t;
    holds_data: boolean;                 -- write-back buffer not yet taken by a snoop
    fresh: boolean;
  end;

  way_entry_t: record
    valid: boolean;
    line: line_t;
    state: dir_state_t;
    sharers: mask_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    reads: boolean;
    line: line_t;
    holds_way: boolean;                  -- its line is still in that way
    way: way_t;
    requester: cluster_t;
    grant: cache_state_t;
    pending: mask_t;
    home_pending: boolean;
    supplied: boolean;
    fresh: boolean;
  end;

  evict_entry_t: record
    valid: boolean;
    line: line_t;
    pending: mask_t;
  end;

  order_message_t: record
    kind: order_kind_t;
    line: line_t;
    tracker: tracker_t;
    evict: evict_t;
    destination: mask_t;
  end;

  home_message_t: record
    kind: home_kind_t;
    line: line_t;
    tracker: tracker_t;
    holds_data: boolean;
    fresh: boolean;
  end;

-- STATE

var
  directory: array [way_t] of way_entry_t;
  tracker: array [tracker_t] of tracker_entry_t;
  evict: array [evict_t] of evict_entry_t;
  order_queue: array [order_index_t] of order_message_t;
  order_count: order_count_t;
  home_queue: array [home_index_t] of home_message_t;
  home_count: home_count_t;
  tracker_ack: array [tracker_t] of mask_t;  -- responses in flight, any order
  evict_ack: array [evict_t] of mask_t;
  home_done: array [tracker_t] of boolean;
  cache: array [cluster_t] of array [line_t] of copy_t;
  request: array [cluster_t] of request_t;
  memory_fresh: array [line_t] of boolean;

-- QUERIES

function line_blocked(l: line_t): boolean;
begin
  return (exists t: tracker_t do tracker[t].valid & tracker[t].line = l end)
       | (exists e: evict_t do evict[e].valid & evict[e].line = l end);
end;

function fill_in_flight(c: cluster_t; l: line_t): boolean;
begin
  return exists t: tracker_t do
    tracker[t].valid & tracker[t].reads & tracker[t].requester = c & tracker[t].line = l
  end;
end;

function busy(c: cluster_t): boolean;
begin
  return request[c].valid
       | (exists t: tracker_t do tracker[t].valid & tracker[t].reads & tracker[t].requester = c end);
end;

function way_held(w: way_t): boolean;
begin
  return exists t: tracker_t do tracker[t].valid & tracker[t].holds_way & tracker[t].way = w end;
end;

function has_holder(w: way_t): boolean;
begin
  return exists c: cluster_t do directory[w].sharers[c] end;
end;

function present(l: line_t): boolean;
begin
  return exists w: way_t do directory[w].valid & directory[w].line = l end;
end;

function is_holder(c: cluster_t; l: line_t): boolean;
begin
  return exists w: way_t do directory[w].valid & directory[w].line = l & directory[w].sharers[c] end;
end;

function allocatable(w: way_t): boolean;
begin
  if !directory[w].valid then
    return true;
  end;
  return (forall v: way_t do directory[v].valid end) & !way_held(w);
end;

function tracker_free(): boolean;
begin
  return exists t: tracker_t do !tracker[t].valid end;
end;

function evict_free(): boolean;
begin
  return exists e: evict_t do !evict[e].valid end;
end;

function victim_needs_evict(w: way_t): boolean;
begin
  return directory[w].valid & has_holder(w);
end;

function is_read(c: cluster_t): boolean;
begin
  return request[c].opcode = RD_SHARED | request[c].opcode = RD_UNIQUE;
end;

-- MESSAGE SENDS

procedure send_order(kind: order_kind_t; l: line_t; destination: mask_t);
begin
  if !(exists c: cluster_t do destination[c] end) then
    error "ordered message with an empty mask";
  end;
  order_queue[order_count].kind := kind;
  order_queue[order_count].line := l;
  order_queue[order_count].destination := destination;
  order_count := order_count + 1;
end;

procedure send_snoop(kind: order_kind_t; l: line_t; t: tracker_t; destination: mask_t);
begin
  order_queue[order_count].tracker := t;
  send_order(kind, l, destination);
end;

procedure send_back_invalidate(l: line_t; e: evict_t; destination: mask_t);
begin
  if exists t: tracker_t do tracker[t].valid & tracker[t].reads & tracker[t].line = l end then
    error "back-invalidate of a line whose fill is in flight";
  end;
  order_queue[order_count].evict := e;
  send_order(BACK_INV, l, destination);
end;

procedure send_home(kind: home_kind_t; l: line_t; t: tracker_t);
begin
  home_queue[home_count].kind := kind;
  home_queue[home_count].line := l;
  home_queue[home_count].tracker := t;
  home_queue[home_count].holds_data := false;
  home_count := home_count + 1;
end;

-- ENTRY ALLOCATION

procedure take_tracker(var index: tracker_t);
var found: boolean;
begin
  found := false;
  for t: tracker_t do
    if !found & !tracker[t].valid then
      index := t;
      found := true;
    end;
  end;
  for c: cluster_t do
    tracker[index].pending[c] := false;
  end;
  tracker[index].valid := true;
  tracker[index].home_pending := false;
  tracker[index].supplied := false;
end;

procedure take_evict(var index: evict_t);
var found: boolean;
begin
  found := false;
  for e: evict_t do
    if !found & !evict[e].valid then
      index := e;
      found := true;
    end;
  end;
  evict[index].valid := true;
end;

procedure free_tracker(t: tracker_t);
begin
  if tracker[t].reads then
    alias copy: cache[tracker[t].requester][tracker[t].line] do
      copy.state := tracker[t].grant;
      copy.dirty := false;
      -- A hit whose holders all dropped their copies is served from memory.
      if tracker[t].supplied then
        copy.fresh := tracker[t].fresh;
      else
        cover "hit served from memory" true;
        copy.fresh := memory_fresh[tracker[t].line];
      end;
    end;
  end;
  undefine tracker[t];
  tracker[t].valid := false;
end;

procedure free_evict(e: evict_t);
begin
  undefine evict[e];
  evict[e].valid := false;
end;

-- SERIALIZATION

procedure serialize_hit(c: cluster_t; w: way_t);
var t: tracker_t;
    others: mask_t;
    any_other: boolean;
begin
  alias way: directory[w]; req: request[c] do
    any_other := false;
    for d: cluster_t do
      others[d] := way.sharers[d] & d != c;
      any_other := any_other | others[d];
    end;
    take_tracker(t);
    tracker[t].reads := true;
    tracker[t].line := req.line;
    tracker[t].holds_way := true;
    tracker[t].way := w;
    tracker[t].requester := c;

    if any_other then
      cover "snoop to two clusters"
        CLUSTERS < 3
        | exists c1: cluster_t do exists c2: cluster_t do c1 != c2 & others[c1] & others[c2] end end;
      tracker[t].pending := others;
      if req.opcode = RD_SHARED then
        tracker[t].grant := CACHE_S;
        send_snoop(SNP_SHARED, req.line, t, others);
        way.state := DIR_S;
        way.sharers[c] := true;
      else
        tracker[t].grant := CACHE_E;
        send_snoop(SNP_INV, req.line, t, others);
        way.state := DIR_E;
        for d: cluster_t do
          way.sharers[d] := d = c;
        end;
      end;
    else
      if !way.sharers[c] then
        error "hit on a way with no holder";
      end;
      cover "refill" true;
      tracker[t].home_pending := true;
      if req.opcode = RD_SHARED then
        if way.state = DIR_E then
          tracker[t].grant := CACHE_E;
        else
          tracker[t].grant := CACHE_S;
        end;
        send_home(READ_SHARED, req.line, t);
      else
        tracker[t].grant := CACHE_E;
        send_home(READ_UNIQUE, req.line, t);
        way.state := DIR_E;
      end;
    end;
  end;
end;

procedure serialize_miss(c: cluster_t; w: way_t);
var t: tracker_t;
    e: evict_t;
begin
  alias way: directory[w]; req: request[c] do
    if way.valid then
      if has_holder(w) then
        take_evict(e);
        cover "back-invalidate to two clusters"
          exists c1: cluster_t do exists c2: cluster_t do
            c1 != c2 & way.sharers[c1] & way.sharers[c2]
          end end;
        evict[e].line := way.line;
        evict[e].pending := way.sharers;
        send_back_invalidate(way.line, e, way.sharers);
      end;
    end;

    undefine way;
    way.valid := true;
    way.line := req.line;
    way.state := DIR_E;
    for d: cluster_t do
      way.sharers[d] := d = c;
    end;

    take_tracker(t);
    tracker[t].reads := true;
    tracker[t].line := req.line;
    tracker[t].holds_way := true;
    tracker[t].way := w;
    tracker[t].requester := c;
    tracker[t].grant := CACHE_E;
    tracker[t].home_pending := true;
    if req.opcode = RD_SHARED then
      send_home(READ_SHARED, req.line, t);
    else
      send_home(READ_UNIQUE, req.line, t);
    end;
  end;
end;

procedure serialize_evict(c: cluster_t);
var t: tracker_t;
    holder: boolean;
begin
  alias req: request[c] do
    holder := is_holder(c, req.line);
    cover "CLEAN_EVICT from a cluster that is no longer a holder" req.opcode = CLEAN_EVICT & !holder;
    cover "DIRTY_EVICT from a cluster that is no longer a holder" req.opcode = DIRTY_EVICT & !holder;
    cover "write-back whose data a snoop took" req.opcode = DIRTY_EVICT & holder & !req.holds_data;

    -- A non-holder gave up its data with the acknowledgement that removed it.
    if req.opcode = DIRTY_EVICT & !holder & req.holds_data then
      error "DIRTY_EVICT from a non-holder still holds dirty data";
    end;

    for w: way_t do
      if directory[w].valid & directory[w].line = req.line & directory[w].sharers[c] then
        directory[w].sharers[c] := false;
        if !has_holder(w) then
          undefine directory[w];
          directory[w].valid := false;
        end;
      end;
    end;

    if req.opcode = DIRTY_EVICT & holder then
      take_tracker(t);
      tracker[t].reads := false;
      tracker[t].line := req.line;
      tracker[t].holds_way := false;
      for w: way_t do
        if directory[w].valid & directory[w].line = req.line then
          tracker[t].holds_way := true;
          tracker[t].way := w;
        end;
      end;
      cover "write-back entry holds its way" tracker[t].holds_way;
      tracker[t].requester := c;
      tracker[t].home_pending := true;
      send_home(WRITE_BACK, req.line, t);
      if req.holds_data then
        home_queue[home_count - 1].holds_data := true;
        home_queue[home_count - 1].fresh := req.fresh;
      end;
    end;
  end;
end;

procedure clear_request(c: cluster_t);
begin
  undefine request[c];
  request[c].valid := false;
end;

-- CLUSTER SIDE

procedure answer(c: cluster_t; i: order_index_t);
var l: line_t;
begin
  l := order_queue[i].line;
  if fill_in_flight(c, l) then
    error "snoop or back-invalidate reached a cluster whose fill is in flight";
  end;

  alias copy: cache[c][l]; msg: order_queue[i] do
    -- Dirty data goes to memory before the acknowledgement.
    if copy.state != CACHE_I then
      if msg.kind != BACK_INV then
        tracker[msg.tracker].supplied := true;
        tracker[msg.tracker].fresh := copy.fresh;
      end;
      if copy.dirty then
        memory_fresh[l] := copy.fresh;
        copy.dirty := false;
      end;
    elsif request[c].valid & request[c].opcode = DIRTY_EVICT & request[c].line = l then
      if request[c].holds_data then
        cover "snoop answered from a write-back buffer" msg.kind != BACK_INV;
        cover "back-invalidate answered from a write-back buffer" msg.kind = BACK_INV;
        if msg.kind != BACK_INV then
          tracker[msg.tracker].supplied := true;
          tracker[msg.tracker].fresh := request[c].fresh;
        end;
        memory_fresh[l] := request[c].fresh;
        request[c].holds_data := false;
        undefine request[c].fresh;
      end;
    end;

    if msg.kind = SNP_SHARED then
      if copy.state = CACHE_E then
        copy.state := CACHE_S;
      end;
    else
      undefine copy;
      copy.state := CACHE_I;
      copy.dirty := false;
    end;

    if msg.kind = BACK_INV then
      evict_ack[msg.evict][c] := true;
    else
      tracker_ack[msg.tracker][c] := true;
    end;
    msg.destination[c] := false;
  end;

  if !(exists d: cluster_t do order_queue[i].destination[d] end) then
    for j: order_index_t do
      if j >= i & j < order_count - 1 then
        order_queue[j] := order_queue[j + 1];
      end;
    end;
    undefine order_queue[order_count - 1];
    order_count := order_count - 1;
  end;
end;

-- START

startstate "empty"
  begin
    for w: way_t do
      undefine directory[w];
      directory[w].valid := false;
    end;
    for t: tracker_t do
      undefine tracker[t];
      tracker[t].valid := false;
      home_done[t] := false;
      for c: cluster_t do
        tracker_ack[t][c] := false;
      end;
    end;
    for e: evict_t do
      undefine evict[e];
      evict[e].valid := false;
      for c: cluster_t do
        evict_ack[e][c] := false;
      end;
    end;
    undefine order_queue;
    order_count := 0;
    undefine home_queue;
    home_count := 0;
    for c: cluster_t do
      undefine request[c];
      request[c].valid := false;
      for l: line_t do
        undefine cache[c][l];
        cache[c][l].state := CACHE_I;
        cache[c][l].dirty := false;
      end;
    end;
    for l: line_t do
      memory_fresh[l] := true;
    end;
  end;

-- CLUSTER REQUESTS

ruleset c: cluster_t; l: line_t do
  alias copy: cache[c][l] do

    rule "issue RD_SHARED"
      !busy(c) & copy.state = CACHE_I
    ==>
    begin
      request[c].valid := true;
      request[c].opcode := RD_SHARED;
      request[c].line := l;
    end;

    rule "issue RD_UNIQUE"
      !busy(c) & copy.state != CACHE_E
    ==>
    begin
      request[c].valid := true;
      request[c].opcode := RD_UNIQUE;
      request[c].line := l;
    end;

    rule "issue CLEAN_EVICT"
      !busy(c) & copy.state != CACHE_I & !copy.dirty
    ==>
    begin
      undefine copy;
      copy.state := CACHE_I;
      copy.dirty := false;
      request[c].valid := true;
      request[c].opcode := CLEAN_EVICT;
      request[c].line := l;
    end;

    rule "issue DIRTY_EVICT"
      !busy(c) & copy.dirty
    ==>
    begin
      request[c].valid := true;
      request[c].opcode := DIRTY_EVICT;
      request[c].line := l;
      request[c].holds_data := true;
      request[c].fresh := copy.fresh;
      undefine copy;
      copy.state := CACHE_I;
      copy.dirty := false;
    end;

    rule "drop clean copy"
      copy.state != CACHE_I & !copy.dirty
    ==>
    begin
      undefine copy;
      copy.state := CACHE_I;
      copy.dirty := false;
    end;

    -- A store makes every other copy of the line stale.
    rule "store"
      copy.state = CACHE_E & !copy.dirty
    ==>
    begin
      copy.dirty := true;
      memory_fresh[l] := false;
      for d: cluster_t do
        if d != c & cache[d][l].state != CACHE_I then
          cache[d][l].fresh := false;
        end;
        if request[d].valid & request[d].opcode = DIRTY_EVICT & request[d].line = l & request[d].holds_data then
          request[d].fresh := false;
        end;
      end;
      for j: home_index_t do
        if j < home_count then
          if home_queue[j].line = l & home_queue[j].holds_data then
            home_queue[j].fresh := false;
          end;
        end;
      end;
      for t: tracker_t do
        if tracker[t].valid then
          if tracker[t].line = l & tracker[t].supplied then
            tracker[t].fresh := false;
          end;
        end;
      end;
    end;

  end;
end;

-- SERIALIZATION RULES

ruleset c: cluster_t do
  alias req: request[c] do

    rule "serialize hit"
      req.valid & is_read(c) & present(req.line) & !line_blocked(req.line)
      & tracker_free()
      & (exists w: way_t do
           directory[w].valid & directory[w].line = req.line
           & ((exists d: cluster_t do directory[w].sharers[d] & d != c end) -> order_count < ORDER_SLOTS)
           & (!(exists d: cluster_t do directory[w].sharers[d] & d != c end) -> home_count < HOME_SLOTS)
         end)
    ==>
    begin
      for w: way_t do
        if directory[w].valid & directory[w].line = req.line then
          serialize_hit(c, w);
        end;
      end;
      clear_request(c);
    end;

    ruleset w: way_t do
      rule "serialize miss"
        req.valid & is_read(c) & !present(req.line) & !line_blocked(req.line)
        & allocatable(w) & tracker_free() & home_count < HOME_SLOTS
        & (victim_needs_evict(w) -> (evict_free() & order_count < ORDER_SLOTS))
      ==>
      begin
        serialize_miss(c, w);
        clear_request(c);
      end;
    end;

    rule "serialize evict"
      req.valid & !is_read(c) & !line_blocked(req.line)
      & ((req.opcode = DIRTY_EVICT & is_holder(c, req.line)) -> (tracker_free() & home_count < HOME_SLOTS))
    ==>
    begin
      serialize_evict(c);
      clear_request(c);
    end;

  end;
end;

-- ORDERED NETWORK DELIVERY

ruleset c: cluster_t do
  rule "receive ordered message"
    exists i: order_index_t do i < order_count & order_queue[i].destination[c] end
  ==>
  var found: boolean;
  begin
    found := false;
    for i: order_index_t do
      if !found & i < order_count then
        if order_queue[i].destination[c] then
          found := true;
          answer(c, i);
        end;
      end;
    end;
  end;
end;

-- HOME AGENT

rule "home agent"
  home_count > 0
==>
begin
  alias msg: home_queue[0] do
    if !tracker[msg.tracker].valid | !tracker[msg.tracker].home_pending | tracker[msg.tracker].line != msg.line then
      error "home request for an entry that does not wait for it";
    end;
    if msg.kind = WRITE_BACK then
      if msg.holds_data then
        memory_fresh[msg.line] := msg.fresh;
      end;
    else
      tracker[msg.tracker].supplied := true;
      tracker[msg.tracker].fresh := memory_fresh[msg.line];
    end;
    home_done[msg.tracker] := true;
  end;
  for j: home_index_t do
    if j < home_count - 1 then
      home_queue[j] := home_queue[j + 1];
    end;
  end;
  undefine home_queue[home_count - 1];
  home_count := home_count - 1;
end;

-- RESPONSE CHANNELS

ruleset t: tracker_t; c: cluster_t do
  rule "snoop response"
    tracker_ack[t][c]
  ==>
  begin
    tracker_ack[t][c] := false;
    if !tracker[t].valid then
      error "snoop response to a free entry";
    end;
    if !tracker[t].pending[c] then
      error "snoop response from a cluster that was not snooped";
    end;
    tracker[t].pending[c] := false;
    if !tracker[t].home_pending & !(exists d: cluster_t do tracker[t].pending[d] end) then
      free_tracker(t);
    end;
  end;
end;

ruleset t: tracker_t do
  rule "home completion"
    home_done[t]
  ==>
  begin
    home_done[t] := false;
    if !tracker[t].valid then
      error "home completion to a free entry";
    end;
    if !tracker[t].home_pending then
      error "home completion to an entry that does not wait for one";
    end;
    tracker[t].home_pending := false;
    if !(exists d: cluster_t do tracker[t].pending[d] end) then
      free_tracker(t);
    end;
  end;
end;

ruleset e: evict_t; c: cluster_t do
  rule "back-invalidate response"
    evict_ack[e][c]
  ==>
  begin
    evict_ack[e][c] := false;
    if !evict[e].valid then
      error "back-invalidate response to a free entry";
    end;
    if !evict[e].pending[c] then
      error "back-invalidate response from a cluster that was not asked";
    end;
    evict[e].pending[c] := false;
    if !(exists d: cluster_t do evict[e].pending[d] end) then
      free_evict(e);
    end;
  end;
end;

-- INVARIANTS

invariant "single owner"
  forall l: line_t do
    forall c: cluster_t do
      cache[c][l].state = CACHE_E ->
        forall d: cluster_t do d = c | cache[d][l].state = CACHE_I end
    end
  end;

invariant "dirty only when exclusive"
  forall l: line_t do
    forall c: cluster_t do
      cache[c][l].dirty -> cache[c][l].state = CACHE_E
    end
  end;

-- A holder leaves the sharer set at serialization, while its invalidation is still on the way.
invariant "inclusion"
  forall l: line_t do
    forall c: cluster_t do
      cache[c][l].state != CACHE_I ->
        (exists w: way_t do
           directory[w].valid & directory[w].line = l & directory[w].sharers[c]
         end)
        | (exists i: order_index_t do
             i < order_count & order_queue[i].line = l & order_queue[i].destination[c]
             & order_queue[i].kind != SNP_SHARED
           end)
    end
  end;

invariant "valid way has a holder"
  forall w: way_t do
    directory[w].valid -> has_holder(w)
  end;

invariant "exclusive way has one holder"
  forall w: way_t do
    (directory[w].valid & directory[w].state = DIR_E) ->
      forall c: cluster_t do
        forall d: cluster_t do
          (directory[w].sharers[c] & directory[w].sharers[d]) -> c = d
        end
      end
  end;

invariant "line in one way"
  forall w: way_t do
    forall v: way_t do
      (w != v & directory[w].valid & directory[v].valid) -> directory[w].line != directory[v].line
    end
  end;

invariant "copies hold the latest data"
  forall l: line_t do
    forall c: cluster_t do
      cache[c][l].state != CACHE_I -> cache[c][l].fresh
    end
  end;

invariant "memory holds the latest data when no cluster has it dirty"
  forall l: line_t do
    ((forall c: cluster_t do !cache[c][l].dirty end)
     & (forall c: cluster_t do
          !(request[c].valid & request[c].opcode = DIRTY_EVICT & request[c].line = l & request[c].holds_data)
        end)
     & (forall j: home_index_t do
          !(j < home_count & home_queue[j].line = l & home_queue[j].holds_data)
        end))
    -> memory_fresh[l]
  end;

-- COVERAGE

cover "request waits on a matching entry"
  exists c: cluster_t do request[c].valid & line_blocked(request[c].line) end;

-- Each held way has a cluster waiting for its fill, so this needs more clusters than ways.
cover "miss waits with every way held"
  CLUSTERS <= WAYS
  | exists c: cluster_t do
    request[c].valid & is_read(c) & !present(request[c].line) & !line_blocked(request[c].line)
    & (forall w: way_t do directory[w].valid & way_held(w) end)
  end;

-- With two lines every third request waits on a matching entry first.
cover "request waits for a tracker entry"
  LINES <= TRACKERS
  | exists c: cluster_t do
    request[c].valid & (is_read(c) | (request[c].opcode = DIRTY_EVICT & is_holder(c, request[c].line)))
    & !line_blocked(request[c].line) & !tracker_free()
  end;

-- A second miss with a valid victim needs two more lines than ways.
cover "miss waits for the eviction entry"
  LINES <= WAYS + 1
  | exists c: cluster_t do
      request[c].valid & is_read(c) & !present(request[c].line) & !line_blocked(request[c].line)
      & (forall w: way_t do directory[w].valid end) & !evict_free()
    end;

cover "ordered queue full" order_count = ORDER_SLOTS;

cover "home queue full" home_count = HOME_SLOTS;

-- Every state can drain, so no request or entry waits forever.
liveness "drains"
  order_count = 0 & home_count = 0
  & (forall c: cluster_t do !request[c].valid end)
  & (forall t: tracker_t do !tracker[t].valid end)
  & (forall e: evict_t do !evict[e].valid end);
