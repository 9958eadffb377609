-- SIZE

const
  CLUSTERS: 2;
  LINES: 3;
  WAYS: 2;
  TRACKERS: 2;
  EVICTS: 1;
  ORDER_SLOTS: 2;                        -- ordered queue slots and credits together
  HOME_SLOTS: 1;                         -- home requests of serializations

-- A fault run sets one of these to 0, which removes the entry's own write-back or
-- its read for the requester, as the protocol had it before.
  ENTRY_WRITE_BACK: 1;
  ENTRY_HOME_READ: 1;

-- A cluster may read a line again while its eviction of that line waits: 1 with
-- RD_SHARED, 2 also with RD_UNIQUE. With CLUSTER_ORDER 0 the two requests enter on
-- two ports and either may serialize first, and that run is expected to fail.
  LATER_READS: 1;
  CLUSTER_ORDER: 1;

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
  slot_t: 0..1;                          -- a cluster's older and younger request

  cache_state_t: enum { CACHE_I, CACHE_S, CACHE_E };
  dir_state_t: enum { DIR_S, DIR_E };
  opcode_t: enum { RD_SHARED, RD_UNIQUE, CLEAN_EVICT, DIRTY_EVICT };
  order_kind_t: enum { SNP_SHARED, SNP_INV, BACK_INV };
  home_kind_t: enum { READ_SHARED, READ_UNIQUE, WRITE_BACK };
  ack_t: enum { NO_ACK, ACK, ACK_NO_DATA, ACK_DIRTY };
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
  end;

  -- Modified data that a cluster keeps until the home agent takes it
  buffer_t: record
    valid: boolean;
    fresh: boolean;
    taken: boolean;                      -- memory has a copy, kept for the waiting DIRTY_EVICT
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
    home_pending: boolean;               -- waits for the home agent
    home_request: boolean;               -- its own request, not yet taken by the home agent
    passed: boolean;                     -- an ACK or ACK_DIRTY arrived
    dirty: boolean;                      -- an ACK_DIRTY arrived
    dirty_cluster: cluster_t;
    supplied: boolean;                   -- the requester has its data
    fresh: boolean;
  end;

  evict_entry_t: record
    valid: boolean;
    line: line_t;
    pending: mask_t;
    home_pending: boolean;
    home_request: boolean;
    dirty: boolean;
    dirty_cluster: cluster_t;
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
  tracker_ack: array [tracker_t] of array [cluster_t] of ack_t;  -- responses in flight, any order
  evict_ack: array [evict_t] of array [cluster_t] of ack_t;
  tracker_done: array [tracker_t] of boolean;  -- home completions in flight
  evict_done: array [evict_t] of boolean;
  cache: array [cluster_t] of array [line_t] of copy_t;
  buffer: array [cluster_t] of array [line_t] of buffer_t;
  request: array [cluster_t] of array [slot_t] of request_t;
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

function fill_pending(c: cluster_t): boolean;
begin
  return exists t: tracker_t do tracker[t].valid & tracker[t].reads & tracker[t].requester = c end;
end;

function busy(c: cluster_t): boolean;
begin
  return request[c][0].valid | fill_pending(c);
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

function is_read(r: request_t): boolean;
begin
  return r.opcode = RD_SHARED | r.opcode = RD_UNIQUE;
end;

function dirty_evict_waits(c: cluster_t; l: line_t): boolean;
begin
  return request[c][0].valid & request[c][0].opcode = DIRTY_EVICT & request[c][0].line = l;
end;

function entry_wants_home(): boolean;
begin
  return (exists t: tracker_t do tracker[t].valid & tracker[t].home_request end)
       | (exists e: evict_t do evict[e].valid & evict[e].home_request end);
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
  tracker[index].home_request := false;
  tracker[index].passed := false;
  tracker[index].dirty := false;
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
  evict[index].home_pending := false;
  evict[index].home_request := false;
  evict[index].dirty := false;
end;

procedure free_tracker(t: tracker_t);
begin
  if tracker[t].reads then
    if !tracker[t].supplied then
      error "requester's entry freed before it had data";
    end;
    alias copy: cache[tracker[t].requester][tracker[t].line] do
      copy.state := tracker[t].grant;
      copy.dirty := false;
      copy.fresh := tracker[t].fresh;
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

-- LAST ACKNOWLEDGEMENT
-- A dirty entry writes back from the dirty cluster, and a snoop that no cluster
-- answered with data reads for the requester. The entry keeps its line blocked.

procedure tracker_acknowledged(t: tracker_t);
begin
  alias entry: tracker[t] do
    if entry.dirty & ENTRY_WRITE_BACK = 1 then
      cover "SNP_SHARED of a modified owner writes back" entry.grant = CACHE_S;
      cover "SNP_INV of a modified owner writes back" entry.grant = CACHE_E;
      entry.home_pending := true;
      entry.home_request := true;
    elsif !entry.passed & ENTRY_HOME_READ = 1 then
      cover "snoop answered without data reads from home" true;
      entry.home_pending := true;
      entry.home_request := true;
    else
      free_tracker(t);
    end;
  end;
end;

procedure evict_acknowledged(e: evict_t);
begin
  if evict[e].dirty & ENTRY_WRITE_BACK = 1 then
    cover "eviction entry writes back a modified victim" true;
    evict[e].home_pending := true;
    evict[e].home_request := true;
  else
    free_evict(e);
  end;
end;

-- SERIALIZATION

procedure serialize_hit(c: cluster_t; q: slot_t; w: way_t);
var t: tracker_t;
    others: mask_t;
    any_other: boolean;
begin
  alias way: directory[w]; req: request[c][q] do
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

procedure serialize_miss(c: cluster_t; q: slot_t; w: way_t);
var t: tracker_t;
    e: evict_t;
begin
  alias way: directory[w]; req: request[c][q] do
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

procedure serialize_evict(c: cluster_t; q: slot_t);
var t: tracker_t;
    holder: boolean;
begin
  alias req: request[c][q] do
    holder := is_holder(c, req.line);
    cover "CLEAN_EVICT from a cluster that is no longer a holder" req.opcode = CLEAN_EVICT & !holder;
    cover "DIRTY_EVICT from a cluster that is no longer a holder" req.opcode = DIRTY_EVICT & !holder;
    cover "DIRTY_EVICT that misses" req.opcode = DIRTY_EVICT & !present(req.line);
    cover "CLEAN_EVICT ahead of its cluster's read"
      req.opcode = CLEAN_EVICT & holder & request[c][1].valid;
    cover "DIRTY_EVICT ahead of its cluster's read"
      req.opcode = DIRTY_EVICT & holder & request[c][1].valid;
    cover "DIRTY_EVICT after SNP_SHARED writes the same data back again"
      req.opcode = DIRTY_EVICT & holder & buffer[c][req.line].valid & buffer[c][req.line].taken;

    -- A non-holder answered with ACK_DIRTY, and the entry that removed it wrote the data back.
    if req.opcode = DIRTY_EVICT & !holder & buffer[c][req.line].valid then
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
    end;
  end;
end;

procedure clear_request(c: cluster_t; q: slot_t);
begin
  if q = 0 & request[c][1].valid then
    request[c][0] := request[c][1];
  else
    undefine request[c][q];
    request[c][q].valid := false;
  end;
  undefine request[c][1];
  request[c][1].valid := false;
end;

-- CLUSTER SIDE

procedure answer(c: cluster_t; i: order_index_t);
var l: line_t;
    ack: ack_t;
    fresh: boolean;
begin
  l := order_queue[i].line;
  if fill_in_flight(c, l) then
    error "snoop or back-invalidate reached a cluster whose fill is in flight";
  end;

  alias copy: cache[c][l]; kept: buffer[c][l]; msg: order_queue[i] do
    -- Modified data stays with the cluster until the home agent takes it.
    if copy.dirty then
      if kept.valid then
        error "write-back buffer of the line already in use";
      end;
      ack := ACK_DIRTY;
      fresh := copy.fresh;
      kept.valid := true;
      kept.fresh := copy.fresh;
      kept.taken := false;
      copy.dirty := false;
    elsif copy.state != CACHE_I then
      ack := ACK;
      fresh := copy.fresh;
    elsif kept.valid then
      cover "snoop answered from a write-back buffer" msg.kind != BACK_INV;
      cover "back-invalidate answered from a write-back buffer" msg.kind = BACK_INV;
      ack := ACK_DIRTY;
      fresh := kept.fresh;
    else
      cover "snoop answered without data while the CLEAN_EVICT waits"
        msg.kind != BACK_INV & request[c][0].valid & request[c][0].opcode = CLEAN_EVICT
        & request[c][0].line = l;
      ack := ACK_NO_DATA;
    end;
    if msg.kind != BACK_INV & ack != ACK_NO_DATA then
      tracker[msg.tracker].supplied := true;
      tracker[msg.tracker].fresh := fresh;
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
      evict_ack[msg.evict][c] := ack;
    else
      tracker_ack[msg.tracker][c] := ack;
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
      tracker_done[t] := false;
      for c: cluster_t do
        tracker_ack[t][c] := NO_ACK;
      end;
    end;
    for e: evict_t do
      undefine evict[e];
      evict[e].valid := false;
      evict_done[e] := false;
      for c: cluster_t do
        evict_ack[e][c] := NO_ACK;
      end;
    end;
    undefine order_queue;
    order_count := 0;
    undefine home_queue;
    home_count := 0;
    for c: cluster_t do
      for q: slot_t do
        undefine request[c][q];
        request[c][q].valid := false;
      end;
      for l: line_t do
        undefine cache[c][l];
        cache[c][l].state := CACHE_I;
        cache[c][l].dirty := false;
        undefine buffer[c][l];
        buffer[c][l].valid := false;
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
      request[c][0].valid := true;
      request[c][0].opcode := RD_SHARED;
      request[c][0].line := l;
    end;

    rule "issue RD_UNIQUE"
      !busy(c) & copy.state != CACHE_E
    ==>
    begin
      request[c][0].valid := true;
      request[c][0].opcode := RD_UNIQUE;
      request[c][0].line := l;
    end;

    rule "issue CLEAN_EVICT"
      !busy(c) & copy.state != CACHE_I & !copy.dirty
    ==>
    begin
      undefine copy;
      copy.state := CACHE_I;
      copy.dirty := false;
      request[c][0].valid := true;
      request[c][0].opcode := CLEAN_EVICT;
      request[c][0].line := l;
    end;

    rule "issue DIRTY_EVICT"
      !busy(c) & copy.dirty
    ==>
    begin
      if buffer[c][l].valid then
        error "write-back buffer of the line already in use";
      end;
      buffer[c][l].valid := true;
      buffer[c][l].fresh := copy.fresh;
      buffer[c][l].taken := false;
      request[c][0].valid := true;
      request[c][0].opcode := DIRTY_EVICT;
      request[c][0].line := l;
      undefine copy;
      copy.state := CACHE_I;
      copy.dirty := false;
    end;

    rule "issue RD_SHARED behind its eviction"
      request[c][0].valid & !is_read(request[c][0]) & request[c][0].line = l
      & !request[c][1].valid & !fill_pending(c) & copy.state = CACHE_I
    ==>
    begin
      request[c][1].valid := true;
      request[c][1].opcode := RD_SHARED;
      request[c][1].line := l;
    end;

    rule "issue RD_UNIQUE behind its eviction"
      LATER_READS = 2
      & request[c][0].valid & !is_read(request[c][0]) & request[c][0].line = l
      & !request[c][1].valid & !fill_pending(c) & copy.state = CACHE_I
    ==>
    begin
      request[c][1].valid := true;
      request[c][1].opcode := RD_UNIQUE;
      request[c][1].line := l;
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
        if d != c & buffer[d][l].valid then
          buffer[d][l].fresh := false;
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

-- A cluster's requests serialize in order, unless the order is switched off.

ruleset c: cluster_t; q: slot_t do
  alias req: request[c][q] do

    rule "serialize hit"
      req.valid & (q = 0 | CLUSTER_ORDER = 0)
      & is_read(req) & present(req.line) & !line_blocked(req.line)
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
          serialize_hit(c, q, w);
        end;
      end;
      clear_request(c, q);
    end;

    ruleset w: way_t do
      rule "serialize miss"
        req.valid & (q = 0 | CLUSTER_ORDER = 0)
        & is_read(req) & !present(req.line) & !line_blocked(req.line)
        & allocatable(w) & tracker_free() & home_count < HOME_SLOTS
        & (victim_needs_evict(w) -> (evict_free() & order_count < ORDER_SLOTS))
      ==>
      begin
        serialize_miss(c, q, w);
        clear_request(c, q);
      end;
    end;

    rule "serialize evict"
      req.valid & (q = 0 | CLUSTER_ORDER = 0)
      & !is_read(req) & !line_blocked(req.line)
      & ((req.opcode = DIRTY_EVICT & is_holder(c, req.line)) -> (tracker_free() & home_count < HOME_SLOTS))
    ==>
    begin
      serialize_evict(c, q);
      clear_request(c, q);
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
-- It takes the entries' own requests and the queue's head in any order, which
-- includes the port's priority for the entries.

-- After an SNP_SHARED the cluster stays a holder, and its waiting DIRTY_EVICT will write
-- the same data back again. The snoop's write-back then leaves the buffer full.

procedure home_write_back(w: cluster_t; l: line_t; own: boolean);
begin
  if !buffer[w][l].valid then
    error "write-back names a cluster that holds no data";
  end;
  if memory_fresh[l] & !buffer[w][l].fresh then
    error "write-back overwrites newer data in memory";
  end;
  cover "second write-back of the same data" own & buffer[w][l].taken;
  memory_fresh[l] := buffer[w][l].fresh;
  if own | !dirty_evict_waits(w, l) | !is_holder(w, l) then
    undefine buffer[w][l];
    buffer[w][l].valid := false;
  else
    buffer[w][l].taken := true;
  end;
end;

procedure home_read(t: tracker_t);
begin
  if !memory_fresh[tracker[t].line] then
    error "home read finds memory stale";
  end;
  tracker[t].supplied := true;
  tracker[t].fresh := true;
end;

rule "home agent takes a serialization's request"
  home_count > 0
==>
begin
  alias msg: home_queue[0] do
    if !tracker[msg.tracker].valid | !tracker[msg.tracker].home_pending | tracker[msg.tracker].line != msg.line then
      error "home request for an entry that does not wait for it";
    end;
    if msg.kind = WRITE_BACK then
      home_write_back(tracker[msg.tracker].requester, msg.line, true);
    else
      home_read(msg.tracker);
    end;
    tracker_done[msg.tracker] := true;
  end;
  for j: home_index_t do
    if j < home_count - 1 then
      home_queue[j] := home_queue[j + 1];
    end;
  end;
  undefine home_queue[home_count - 1];
  home_count := home_count - 1;
end;

ruleset t: tracker_t do
  rule "home agent takes a tracker entry's request"
    tracker[t].valid & tracker[t].home_request
  ==>
  begin
    tracker[t].home_request := false;
    if tracker[t].dirty then
      home_write_back(tracker[t].dirty_cluster, tracker[t].line, false);
    else
      home_read(t);
    end;
    tracker_done[t] := true;
  end;
end;

ruleset e: evict_t do
  rule "home agent takes an eviction entry's request"
    evict[e].valid & evict[e].home_request
  ==>
  begin
    evict[e].home_request := false;
    home_write_back(evict[e].dirty_cluster, evict[e].line, false);
    evict_done[e] := true;
  end;
end;

-- RESPONSE CHANNELS

ruleset t: tracker_t; c: cluster_t do
  rule "acknowledgement to a tracker entry"
    tracker_ack[t][c] != NO_ACK
  ==>
  var ack: ack_t;
  begin
    ack := tracker_ack[t][c];
    tracker_ack[t][c] := NO_ACK;
    if !tracker[t].valid then
      error "acknowledgement to a free entry";
    end;
    if tracker[t].home_pending then
      error "acknowledgement to an entry that waits for the home agent";
    end;
    if !tracker[t].pending[c] then
      error "acknowledgement from a cluster that was not snooped";
    end;
    tracker[t].pending[c] := false;
    if ack = ACK_DIRTY then
      if tracker[t].dirty then
        error "second ACK_DIRTY for one entry";
      end;
      tracker[t].dirty := true;
      tracker[t].dirty_cluster := c;
    end;
    if ack != ACK_NO_DATA then
      tracker[t].passed := true;
    end;
    if !(exists d: cluster_t do tracker[t].pending[d] end) then
      tracker_acknowledged(t);
    end;
  end;
end;

ruleset e: evict_t; c: cluster_t do
  rule "acknowledgement to an eviction entry"
    evict_ack[e][c] != NO_ACK
  ==>
  var ack: ack_t;
  begin
    ack := evict_ack[e][c];
    evict_ack[e][c] := NO_ACK;
    if !evict[e].valid then
      error "back-invalidate response to a free entry";
    end;
    if evict[e].home_pending then
      error "acknowledgement to an entry that waits for the home agent";
    end;
    if !evict[e].pending[c] then
      error "back-invalidate response from a cluster that was not asked";
    end;
    evict[e].pending[c] := false;
    if ack = ACK_DIRTY then
      if evict[e].dirty then
        error "second ACK_DIRTY for one entry";
      end;
      evict[e].dirty := true;
      evict[e].dirty_cluster := c;
    end;
    if !(exists d: cluster_t do evict[e].pending[d] end) then
      evict_acknowledged(e);
    end;
  end;
end;

ruleset t: tracker_t do
  rule "home completion to a tracker entry"
    tracker_done[t]
  ==>
  begin
    tracker_done[t] := false;
    if !tracker[t].valid then
      error "home completion to a free entry";
    end;
    if !tracker[t].home_pending | tracker[t].home_request then
      error "home completion to an entry that does not wait for one";
    end;
    free_tracker(t);
  end;
end;

ruleset e: evict_t do
  rule "home completion to an eviction entry"
    evict_done[e]
  ==>
  begin
    evict_done[e] := false;
    if !evict[e].valid then
      error "home completion to a free entry";
    end;
    if !evict[e].home_pending | evict[e].home_request then
      error "home completion to an entry that does not wait for one";
    end;
    free_evict(e);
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
    (forall c: cluster_t do !cache[c][l].dirty & (!buffer[c][l].valid | buffer[c][l].taken) end)
    -> memory_fresh[l]
  end;

-- COVERAGE

cover "request waits on a matching entry"
  exists c: cluster_t do request[c][0].valid & line_blocked(request[c][0].line) end;

-- Each held way has a cluster waiting for its fill, so this needs more clusters than ways.
cover "miss waits with every way held"
  CLUSTERS <= WAYS
  | exists c: cluster_t do
    request[c][0].valid & is_read(request[c][0]) & !present(request[c][0].line)
    & !line_blocked(request[c][0].line)
    & (forall w: way_t do directory[w].valid & way_held(w) end)
  end;

-- With two lines every third request waits on a matching entry first.
cover "request waits for a tracker entry"
  LINES <= TRACKERS
  | exists c: cluster_t do
    request[c][0].valid
    & (is_read(request[c][0]) | (request[c][0].opcode = DIRTY_EVICT & is_holder(c, request[c][0].line)))
    & !line_blocked(request[c][0].line) & !tracker_free()
  end;

-- A second miss with a valid victim needs two more lines than ways.
cover "miss waits for the eviction entry"
  LINES <= WAYS + 1
  | exists c: cluster_t do
      request[c][0].valid & is_read(request[c][0]) & !present(request[c][0].line)
      & !line_blocked(request[c][0].line)
      & (forall w: way_t do directory[w].valid end) & !evict_free()
    end;

-- A read of a modified victim's line waits until the write-back has completed.
cover "read waits on an eviction entry's write-back"
  exists c: cluster_t do
    request[c][0].valid & is_read(request[c][0])
    & exists e: evict_t do
        evict[e].valid & evict[e].home_pending & evict[e].line = request[c][0].line
      end
  end;

-- A cluster's read behind its own eviction
cover "read waits behind its cluster's eviction"
  exists c: cluster_t do request[c][1].valid end;

cover "read waits for its cluster's DIRTY_EVICT to write back"
  exists c: cluster_t do
    request[c][0].valid & is_read(request[c][0])
    & exists t: tracker_t do
        tracker[t].valid & !tracker[t].reads & tracker[t].requester = c
        & tracker[t].line = request[c][0].line
      end
  end;

-- The home agent may then take the entry's request first.
cover "entry's request waits beside a serialization's"
  entry_wants_home() & home_count > 0;

cover "ordered queue full" order_count = ORDER_SLOTS;

cover "home queue full" home_count = HOME_SLOTS;

-- Every state can drain, so no request or entry waits forever and modified data reaches memory.
liveness "drains"
  order_count = 0 & home_count = 0
  & (forall c: cluster_t do !request[c][0].valid & forall l: line_t do !buffer[c][l].valid end end)
  & (forall t: tracker_t do !tracker[t].valid end)
  & (forall e: evict_t do !evict[e].valid end);
