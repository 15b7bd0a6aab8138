const
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  PORTS: 2;
  NOTICES: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  port_t: 0..PORTS-1;
  notice_index_t: 0..NOTICES-1;
  notice_count_t: 0..NOTICES;
  hit_count_t: 0..WAYS;

  row_t: record
    line: line_t;
    fresh: boolean;
  end;

  lookup_t: record
    busy: boolean;
    line: line_t;
    for_store: boolean;
    hit: boolean;
    way: way_t;
    stale: boolean;
  end;

  notice_t: record
    set: set_t;
    way: way_t;
    older: array[port_t] of boolean;
  end;

  fill_state_t: enum { FILL_IDLE, FILL_KILLED, FILL_WRITTEN };
  request_state_t: enum { REQUEST_NONE, REQUEST_ASKED, REQUEST_SENT };
  store_state_t: enum { STORE_IDLE, STORE_LOOKUP, STORE_IN_FLIGHT, STORE_PRESENTED, STORE_WAIT_FILL };

var
  -- L2
  fill_channel: record
    full: boolean;
    line: line_t;
    fresh: boolean;
  end;
  invalidate_channel: record
    full: boolean;
    line: line_t;
  end;

  -- cache
  valid: array[set_t] of array[way_t] of boolean;
  tag: array[set_t] of array[way_t] of line_t;
  row: array[set_t] of array[way_t] of row_t;
  fill: record
    state: fill_state_t;
    set: set_t;
    way: way_t;
    line: line_t;
    fresh: boolean;
    cancelled: boolean;
  end;
  notices: array[notice_index_t] of notice_t;
  notice_count: notice_count_t;

  -- load-store unit
  lookups: array[port_t] of lookup_t;
  request: record
    state: request_state_t;
    line: line_t;
  end;
  store: record
    state: store_state_t;
    line: line_t;
    way: way_t;
  end;

-- Set 0 holds three lines, one more than its ways, so that fills evict.
function set_of(l: line_t): set_t;
begin
  if l < 3 then
    return 0;
  endif;
  return 1;
end;

function notice_queued(s: set_t; w: way_t): boolean;
begin
  for i: notice_index_t do
    if i < notice_count & notices[i].set = s & notices[i].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function store_in_flight(l: line_t): boolean;
begin
  return (store.state = STORE_IN_FLIGHT | store.state = STORE_PRESENTED) & store.line = l;
end;

function invalidate_pending(l: line_t): boolean;
begin
  return invalidate_channel.full & invalidate_channel.line = l;
end;

-- KILL
-- The notice waits for every lookup that was in flight at the kill, because
-- such a lookup may still answer with a hit on the killed way.
procedure kill(s: set_t; w: way_t);
begin
  assert notice_count < NOTICES "kill notice queue overflow";
  notices[notice_count].set := s;
  notices[notice_count].way := w;
  for p: port_t do
    notices[notice_count].older[p] := lookups[p].busy;
  endfor;
  notice_count := notice_count + 1;
end;

procedure clear_way(s: set_t; w: way_t);
begin
  valid[s][w] := false;
  undefine tag[s][w];
  undefine row[s][w];
end;

-- LOOKUP
procedure lookup(p: port_t; l: line_t; for_store: boolean);
var s: set_t; hits: hit_count_t;
begin
  s := set_of(l);
  hits := 0;
  lookups[p].busy := true;
  lookups[p].line := l;
  lookups[p].for_store := for_store;
  lookups[p].hit := false;
  lookups[p].stale := false;
  undefine lookups[p].way;
  for w: way_t do
    if valid[s][w] & tag[s][w] = l then
      hits := hits + 1;
      lookups[p].hit := true;
      lookups[p].way := w;
    endif;
  endfor;
  assert hits <= 1 "line valid in two ways";
  if lookups[p].hit then
    assert row[s][lookups[p].way].line = l "hit returns another line's data";
    assert row[s][lookups[p].way].fresh | invalidate_pending(l) "hit returns stale data";
  endif;
end;

-- L2 WRITE
-- Data is kept as freshness against L2's copy. A write to L2 leaves stale
-- every copy of the line except the way that takes the same store.
procedure l2_write(l: line_t; written: boolean; s: set_t; w: way_t);
begin
  for x: set_t do
    for y: way_t do
      if !isundefined(row[x][y].line) & row[x][y].line = l then
        if !(written & x = s & y = w) then
          row[x][y].fresh := false;
        endif;
      endif;
    endfor;
  endfor;
  if fill_channel.full & fill_channel.line = l then
    fill_channel.fresh := false;
  endif;
  if fill.state != FILL_IDLE & fill.line = l then
    fill.fresh := false;
  endif;
end;

procedure release_lookup(p: port_t);
begin
  lookups[p].busy := false;
  undefine lookups[p].line;
  undefine lookups[p].for_store;
  undefine lookups[p].hit;
  undefine lookups[p].way;
  undefine lookups[p].stale;
end;

procedure store_done();
begin
  store.state := STORE_IDLE;
  undefine store.line;
  undefine store.way;
end;

startstate
begin
  fill_channel.full := false;
  undefine fill_channel.line;
  undefine fill_channel.fresh;
  invalidate_channel.full := false;
  undefine invalidate_channel.line;
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
      undefine tag[s][w];
      undefine row[s][w];
    endfor;
  endfor;
  fill.state := FILL_IDLE;
  undefine fill.set;
  undefine fill.way;
  undefine fill.line;
  undefine fill.fresh;
  undefine fill.cancelled;
  undefine notices;
  notice_count := 0;
  for p: port_t do
    release_lookup(p);
  endfor;
  request.state := REQUEST_NONE;
  undefine request.line;
  store_done();
end;

-- LSU LOADS AND STORES
ruleset p: port_t; l: line_t do
  rule "load"
    !lookups[p].busy
  ==>
  begin
    lookup(p, l, false);
  end;
endruleset;

ruleset l: line_t do
  rule "store begins"
    store.state = STORE_IDLE
  ==>
  begin
    store.state := STORE_LOOKUP;
    store.line := l;
  end;
endruleset;

ruleset p: port_t do
  rule "store lookup"
    store.state = STORE_LOOKUP & !lookups[p].busy
  ==>
  begin
    lookup(p, store.line, true);
    store.state := STORE_IN_FLIGHT;
  end;
endruleset;

-- A miss that left the pipe after fill_done of its line is replayed, because
-- the line may be valid by now and a second fill would duplicate it. A miss
-- request also waits while a store to its line is between its lookup and its
-- acceptance, because L2 takes that store only when the cache accepts it.
ruleset p: port_t do
  rule "response"
    lookups[p].busy
  ==>
  var l: line_t;
  begin
    l := lookups[p].line;
    for i: notice_index_t do
      if i < notice_count then
        notices[i].older[p] := false;
      endif;
    endfor;
    if lookups[p].for_store then
      if store.state != STORE_IN_FLIGHT then
        error "store lookup response without a store";
      endif;
      if lookups[p].hit then
        store.state := STORE_PRESENTED;
        store.way := lookups[p].way;
      elsif lookups[p].stale then
        store.state := STORE_LOOKUP;
      elsif request.state != REQUEST_NONE & request.line = l then
        store.state := STORE_WAIT_FILL;
      else
        l2_write(l, false, 0, 0);
        store_done();
      endif;
    else
      if !lookups[p].hit & !lookups[p].stale & request.state = REQUEST_NONE
         & !store_in_flight(l) then
        request.state := REQUEST_ASKED;
        request.line := l;
      endif;
    endif;
    release_lookup(p);
  end;
endruleset;

-- Every store reaches L2, and the cache writes it unless its way is killed.
rule "store accepted"
  store.state = STORE_PRESENTED
==>
var s: set_t; w: way_t;
begin
  s := set_of(store.line);
  w := store.way;
  if !notice_queued(s, w) then
    if !(valid[s][w] & tag[s][w] = store.line) then
      error "store written into a way that does not hold its line";
    endif;
    l2_write(store.line, true, s, w);
  else
    l2_write(store.line, false, 0, 0);
  endif;
  store_done();
end;

rule "kill notice"
  notice_count > 0 & forall p: port_t do !notices[0].older[p] endforall
==>
begin
  if store.state = STORE_PRESENTED & set_of(store.line) = notices[0].set & store.way = notices[0].way then
    store.state := STORE_LOOKUP;
    undefine store.way;
  endif;
  for i: notice_index_t do
    if i + 1 < notice_count then
      notices[i] := notices[i + 1];
    endif;
  endfor;
  notice_count := notice_count - 1;
  undefine notices[notice_count];
end;

-- L2
rule "L2 sends fill"
  request.state = REQUEST_ASKED & !fill_channel.full
==>
begin
  fill_channel.full := true;
  fill_channel.line := request.line;
  fill_channel.fresh := true;
  request.state := REQUEST_SENT;
end;

-- Another core writes the line. L2 holds the invalidate back while a fill of
-- the line waits for acceptance, because that fill carries the old data.
ruleset l: line_t do
  rule "remote write"
    !invalidate_channel.full & !(fill_channel.full & fill_channel.line = l)
  ==>
  begin
    l2_write(l, false, 0, 0);
    invalidate_channel.full := true;
    invalidate_channel.line := l;
  end;
endruleset;

-- FILL
-- The victim is any way of the set, so the model holds for every victim rule, with or without
-- fenced ways. Fills come one at a time, so the victim is never a way being filled.
ruleset v: way_t do
  rule "fill step 1"
    fill_channel.full & fill.state = FILL_IDLE & notice_count < NOTICES
  ==>
  var s: set_t;
  begin
    s := set_of(fill_channel.line);
    for w: way_t do
      if valid[s][w] & tag[s][w] = fill_channel.line then
        error "fill of a line that is valid";
      endif;
    endfor;
    clear_way(s, v);
    kill(s, v);
    fill.state := FILL_KILLED;
    fill.set := s;
    fill.way := v;
    fill.line := fill_channel.line;
    fill.fresh := fill_channel.fresh;
    fill.cancelled := false;
    fill_channel.full := false;
    undefine fill_channel.line;
    undefine fill_channel.fresh;
  end;
endruleset;

rule "fill step 2"
  fill.state = FILL_KILLED
==>
begin
  row[fill.set][fill.way].line := fill.line;
  row[fill.set][fill.way].fresh := fill.fresh;
  fill.state := FILL_WRITTEN;
end;

rule "fill step 3"
  fill.state = FILL_WRITTEN & !notice_queued(fill.set, fill.way)
==>
begin
  if fill.cancelled then
    undefine row[fill.set][fill.way];
  else
    valid[fill.set][fill.way] := true;
    tag[fill.set][fill.way] := fill.line;
  endif;

  -- fill_done_valid
  if request.state != REQUEST_SENT | request.line != fill.line then
    error "fill_done without a request";
  endif;
  request.state := REQUEST_NONE;
  undefine request.line;
  for p: port_t do
    if lookups[p].busy & lookups[p].line = fill.line then
      lookups[p].stale := true;
    endif;
  endfor;
  if store.state = STORE_WAIT_FILL & store.line = fill.line then
    store.state := STORE_LOOKUP;
  endif;

  fill.state := FILL_IDLE;
  undefine fill.set;
  undefine fill.way;
  undefine fill.line;
  undefine fill.fresh;
  undefine fill.cancelled;
end;

-- CROSS-INVALIDATE
rule "invalidate"
  invalidate_channel.full & notice_count + WAYS <= NOTICES
==>
var l: line_t; s: set_t;
begin
  l := invalidate_channel.line;
  s := set_of(l);
  for w: way_t do
    if valid[s][w] & tag[s][w] = l then
      clear_way(s, w);
      kill(s, w);
    endif;
  endfor;
  if fill.state != FILL_IDLE & fill.line = l then
    fill.cancelled := true;
  endif;
  invalidate_channel.full := false;
  undefine invalidate_channel.line;
end;

-- OWNERSHIP
invariant "a line is valid in at most one way"
  forall s: set_t do forall x: way_t do forall y: way_t do
    (x < y & valid[s][x] & valid[s][y]) -> tag[s][x] != tag[s][y]
  endforall endforall endforall;

invariant "a valid way holds the line its tag names"
  forall s: set_t do forall w: way_t do
    valid[s][w] -> (set_of(tag[s][w]) = s & row[s][w].line = tag[s][w])
  endforall endforall;

-- DATA
invariant "a valid way equals L2 unless an invalidate is on its way"
  forall s: set_t do forall w: way_t do
    valid[s][w] -> (row[s][w].fresh | invalidate_pending(tag[s][w]))
  endforall endforall;

-- ORDER
invariant "a killed way stays invalid until its notice is out"
  forall i: notice_index_t do
    i < notice_count -> !valid[notices[i].set][notices[i].way]
  endforall;

-- PROGRESS
liveness "every lookup responds"
  forall p: port_t do !lookups[p].busy endforall;

liveness "every fill ends"
  request.state = REQUEST_NONE & fill.state = FILL_IDLE & !fill_channel.full;

liveness "every store completes"
  store.state = STORE_IDLE;
