const
  SETS: 1;
  WAYS: 2;
  BYTES: 1;
  LOADS: 1;
  ENTRIES: 2;
  CONTEXTS: 2;
  FORCE: 2;
  NOTICE: 8;
  ENABLES: (1 << BYTES) - 1;
  STORE_CHOICES: SETS*WAYS*ENABLES;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  byte_t: 0..BYTES-1;
  bit_t: 0..1;
  word_t: array[byte_t] of bit_t;
  row_t: array[way_t] of word_t;
  enable_t: array[byte_t] of boolean;
  load_index_t: 0..LOADS-1;
  entry_index_t: 0..ENTRIES-1;
  context_index_t: 0..CONTEXTS-1;
  load_age_t: 0..7;
  entry_age_t: 0..6;
  kill_age_t: 0..4;
  merge_t: 0..2;
  wait_t: 0..FORCE+3;
  notice_age_t: 0..NOTICE;

  load_choice_t: 0..SETS*WAYS*2;
  arbiter_choice_t: 0..2*CONTEXTS;
  store_choice_t: 0..STORE_CHOICES;
  kill_choice_t: 0..SETS*WAYS;
  op_kind_t: enum { OP_NONE, OP_READ, OP_WRITE };
  context_state_t: enum { CONTEXT_IDLE, CONTEXT_PENDING, CONTEXT_HELD, CONTEXT_WRITING };
  fill_state_t: enum { FILL_NONE, FILL_RMW, FILL_WRITTEN, FILL_TAG };

  load_t: record
    live: boolean;
    age: load_age_t;
    carried: boolean;
    set: set_t;
    way: way_t;
    expect: word_t;
    hit: boolean;
    data: word_t;
  end;

  entry_t: record
    live: boolean;
    age: entry_age_t;
    set: set_t;
    way: way_t;
    enable: enable_t;
    data: bit_t;
    killed: boolean;
    kill_age: kill_age_t;
    merged: merge_t;
    doomed: boolean;
  end;

  context_t: record
    state: context_state_t;
    set: set_t;
    age: 0..3;
    wait: wait_t;
    fill: boolean;
  end;

  op_t: record
    kind: op_kind_t;
    set: set_t;
    fill: boolean;
  end;

  staged_row_t: record
    live: boolean;
    row: row_t;
  end;

var
  ports_phase: boolean;

  -- array, tags and reference
  stored: array[set_t] of row_t;
  valid: array[set_t] of array[way_t] of boolean;
  reference: array[set_t] of array[way_t] of word_t;
  alive: array[set_t] of array[way_t] of boolean;
  lsu_hit: array[set_t] of array[way_t] of boolean;

  -- pipelines
  loads: array[load_index_t] of load_t;
  entries: array[entry_index_t] of entry_t;
  contexts: array[context_index_t] of context_t;
  slot: array[0..1] of op_t;
  read_stage: array[0..1] of staged_row_t;
  hold: row_t;

  -- kill, notice and fill
  kill: record
    live: boolean;
    age: kill_age_t;
    set: set_t;
    way: way_t;
  end;
  notice: record
    live: boolean;
    age: notice_age_t;
  end;
  fill: record
    state: fill_state_t;
    set: set_t;
    way: way_t;
  end;

  -- inputs of the current cycle
  tag_write_next: boolean;
  tag_write_now: boolean;
  new_load: record
    live: boolean;
    set: set_t;
    way: way_t;
    carried: boolean;
  end;
  new_op: op_t;
  new_store: record
    live: boolean;
    set: set_t;
    way: way_t;
    enable: enable_t;
    data: bit_t;
  end;
  new_kill: record
    live: boolean;
    set: set_t;
    way: way_t;
    fill: boolean;
  end;

-- HELPERS
function carried_load_now(): boolean;
begin
  return exists i: load_index_t do
    loads[i].live & loads[i].age = 1 & loads[i].carried
  endexists;
end;

-- One row is held at a time. A second read before the first write would
-- overwrite the write-hold, or read a row whose write has not landed.
function row_held(): boolean;
begin
  return exists x: context_index_t do contexts[x].state = CONTEXT_HELD endexists;
end;

function eligible(c: context_index_t): boolean;
begin
  return (contexts[c].state = CONTEXT_PENDING & !row_held())
    | (contexts[c].state = CONTEXT_HELD & contexts[c].age >= 3);
end;

function forced(c: context_index_t): boolean;
begin
  return eligible(c) & contexts[c].wait >= FORCE;
end;

function any_forced(): boolean;
begin
  return exists c: context_index_t do forced(c) endexists;
end;

function load_count(): 0..LOADS;
var n: 0..LOADS;
begin
  n := 0;
  for i: load_index_t do
    if loads[i].live then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function entry_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: entry_index_t do
    if entries[i].live then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function context_for(s: set_t; st: context_state_t): boolean;
begin
  return exists c: context_index_t do
    contexts[c].state = st & contexts[c].set = s
  endexists;
end;

function free_contexts(): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_index_t do
    if contexts[c].state = CONTEXT_IDLE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_load(i: load_index_t);
begin
  loads[i].live := false;
  undefine loads[i].age;
  undefine loads[i].carried;
  undefine loads[i].set;
  undefine loads[i].way;
  undefine loads[i].expect;
  undefine loads[i].hit;
  undefine loads[i].data;
end;

procedure clear_entry(i: entry_index_t);
begin
  entries[i].live := false;
  undefine entries[i].age;
  undefine entries[i].set;
  undefine entries[i].way;
  undefine entries[i].enable;
  undefine entries[i].data;
  undefine entries[i].killed;
  undefine entries[i].kill_age;
  undefine entries[i].merged;
  undefine entries[i].doomed;
end;

procedure clear_context(c: context_index_t);
begin
  contexts[c].state := CONTEXT_IDLE;
  undefine contexts[c].set;
  undefine contexts[c].age;
  undefine contexts[c].wait;
  undefine contexts[c].fill;
end;

procedure clear_op(var op: op_t);
begin
  op.kind := OP_NONE;
  undefine op.set;
  undefine op.fill;
end;

procedure clear_inputs();
begin
  new_load.live := false;
  undefine new_load.set;
  undefine new_load.way;
  undefine new_load.carried;
  clear_op(new_op);
  new_store.live := false;
  undefine new_store.set;
  undefine new_store.way;
  undefine new_store.enable;
  undefine new_store.data;
  new_kill.live := false;
  undefine new_kill.set;
  undefine new_kill.way;
  undefine new_kill.fill;
end;

-- Entries stay in acceptance order, so a lower index is older.
procedure release_entry(i: entry_index_t);
begin
  for j: entry_index_t do
    if j >= i & j + 1 < ENTRIES then
      entries[j] := entries[j + 1];
    endif;
  endfor;
  clear_entry(ENTRIES - 1);
end;

function releasable(j: entry_index_t): boolean;
begin
  return entries[j].live
    & ((!isundefined(entries[j].merged) & entries[j].merged = 2)
       | (entries[j].killed & entries[j].kill_age = 4));
end;

-- FORWARD
-- An entry forwards to a load in its P4 cycle if the store was accepted before
-- the load and, once killed, only if the kill came after the load.
function forwarded(i: load_index_t): word_t;
var result: word_t; extra: 0..1;
begin
  result := loads[i].data;
  extra := (loads[i].carried ? 1 : 0);
  for j: entry_index_t do
    if entries[j].live & entries[j].set = loads[i].set & entries[j].way = loads[i].way
       & entries[j].age >= 5 + extra
       & (!entries[j].killed | entries[j].kill_age <= 3 + extra) then
      for b: byte_t do
        if entries[j].enable[b] then
          result[b] := entries[j].data;
        endif;
      endfor;
    endif;
  endfor;
  return result;
end;

-- WRITE OF THE HELD ROW
-- The kill reaches the partition's input register in K+2. A write in K+1 may
-- still carry a killed store into the old line's row, which is harmless
-- because the way is invalid and the fill rewrites it later.
procedure write_row(op: op_t);
var new_row: row_t;
begin
  new_row := hold;
  undefine hold;
  for j: entry_index_t do
    if entries[j].live & entries[j].age >= 3 & entries[j].set = op.set & !entries[j].killed
       & isundefined(entries[j].merged)
       & !(kill.live & kill.age = 2 & kill.set = op.set & kill.way = entries[j].way) then
      assert !(entries[j].doomed & kill.live & kill.age >= 2) "killed store written";
      for b: byte_t do
        if entries[j].enable[b] then
          new_row[entries[j].way][b] := entries[j].data;
        endif;
      endfor;
      entries[j].merged := 1;
    endif;
  endfor;
  if op.fill then
    assert fill.state = FILL_RMW & fill.set = op.set "fill write without a fill";
    for b: byte_t do
      new_row[fill.way][b] := 0;
    endfor;
    fill.state := FILL_WRITTEN;
  endif;
  stored[op.set] := new_row;
end;

startstate
begin
  ports_phase := false;
  for s: set_t do
    for w: way_t do
      for b: byte_t do
        stored[s][w][b] := 0;
        reference[s][w][b] := 0;
      endfor;
      valid[s][w] := true;
      alive[s][w] := true;
      lsu_hit[s][w] := true;
    endfor;
  endfor;
  for i: load_index_t do
    clear_load(i);
  endfor;
  for i: entry_index_t do
    clear_entry(i);
  endfor;
  for c: context_index_t do
    clear_context(c);
  endfor;
  clear_op(slot[0]);
  clear_op(slot[1]);
  for k: 0..1 do
    read_stage[k].live := false;
    undefine read_stage[k].row;
  endfor;
  undefine hold;
  kill.live := false;
  undefine kill.age;
  undefine kill.set;
  undefine kill.way;
  notice.live := false;
  undefine notice.age;
  fill.state := FILL_NONE;
  undefine fill.set;
  undefine fill.way;
  tag_write_next := false;
  tag_write_now := false;
  clear_inputs();
end;

-- CYCLE
procedure execute();
var op: op_t; merged_word: word_t; placed: boolean; read_row: staged_row_t;
begin
  -- tag write of step 3
  if tag_write_now then
    for i: load_index_t do
      if loads[i].live then
        assert loads[i].age != (loads[i].carried ? 2 : 1) "lookup reads a tag macro during its write";
      endif;
    endfor;
    for b: byte_t do
      reference[fill.set][fill.way][b] := 0;
    endfor;
    alive[fill.set][fill.way] := true;
  endif;

  -- macro access of the slot decided two cycles ago
  op := slot[1];
  if op.kind = OP_READ then
    read_row.live := true;
    read_row.row := stored[op.set];
  else
    read_row.live := false;
    undefine read_row.row;
  endif;
  for i: load_index_t do
    if loads[i].live & loads[i].age = (loads[i].carried ? 3 : 2) then
      assert op.kind = OP_NONE "load shares its slot with an RMW";
      loads[i].hit := valid[loads[i].set][loads[i].way];
      loads[i].data := stored[loads[i].set][loads[i].way];
      if loads[i].hit & isundefined(loads[i].expect[0]) then
        error "load hits a way that was killed before it";
      endif;
    endif;
  endfor;
  if op.kind = OP_WRITE then
    write_row(op);
  endif;

  -- load P4: correction, way select and forwarding
  for i: load_index_t do
    if loads[i].live & loads[i].age = (loads[i].carried ? 5 : 4) & loads[i].hit then
      merged_word := forwarded(i);
      assert merged_word = loads[i].expect "load data differs from the stores accepted before it";
    endif;
    if loads[i].live & loads[i].age = (loads[i].carried ? 5 : 4) then
      undefine loads[i].expect;
      undefine loads[i].data;
    endif;
  endfor;

  -- new load, expected data taken before this cycle's store
  if new_load.live then
    placed := false;
    for i: load_index_t do
      if !placed & !loads[i].live then
        loads[i].live := true;
        loads[i].age := 0;
        loads[i].carried := new_load.carried;
        loads[i].set := new_load.set;
        loads[i].way := new_load.way;
        if alive[new_load.set][new_load.way] then
          loads[i].expect := reference[new_load.set][new_load.way];
        endif;
        placed := true;
      endif;
    endfor;
  endif;

  -- responses
  for i: load_index_t do
    if loads[i].live & loads[i].age = (loads[i].carried ? 7 : 6) then
      if loads[i].hit then
        lsu_hit[loads[i].set][loads[i].way] := true;
      endif;
      clear_load(i);
    endif;
  endfor;

  -- new store, dropped while a notice of its (set, way) is queued
  if new_store.live then
    if !(notice.live & kill.set = new_store.set & kill.way = new_store.way) then
      assert alive[new_store.set][new_store.way] "store accepted after its way's notice";
      placed := false;
      for i: entry_index_t do
        if !placed & !entries[i].live then
          entries[i].live := true;
          entries[i].age := 0;
          entries[i].set := new_store.set;
          entries[i].way := new_store.way;
          entries[i].enable := new_store.enable;
          entries[i].data := new_store.data;
          entries[i].killed := false;
          entries[i].doomed := false;
          placed := true;
        endif;
      endfor;
      for b: byte_t do
        if new_store.enable[b] then
          reference[new_store.set][new_store.way][b] := new_store.data;
        endif;
      endfor;
      if !context_for(new_store.set, CONTEXT_HELD) & !context_for(new_store.set, CONTEXT_PENDING) then
        placed := false;
        for c: context_index_t do
          if !placed & contexts[c].state = CONTEXT_IDLE then
            contexts[c].state := CONTEXT_PENDING;
            contexts[c].set := new_store.set;
            contexts[c].wait := 0;
            contexts[c].fill := false;
            placed := true;
          endif;
        endfor;
        assert placed "no RMW context for a store";
      endif;
    endif;
  endif;

  -- notice
  if notice.live then
    if notice.age = NOTICE then
      lsu_hit[kill.set][kill.way] := false;
      notice.live := false;
      undefine notice.age;
    else
      notice.age := notice.age + 1;
    endif;
  endif;

  -- kill pipeline in the partition
  if kill.live then
    if kill.age = 2 then
      for j: entry_index_t do
        if entries[j].live & entries[j].age >= 2 & entries[j].set = kill.set & entries[j].way = kill.way
           & !entries[j].killed then
          entries[j].killed := true;
          entries[j].kill_age := 2;
        endif;
      endfor;
    endif;
    if kill.age < 4 then
      kill.age := kill.age + 1;
    elsif !notice.live then
      kill.live := false;
      undefine kill.age;
      undefine kill.set;
      undefine kill.way;
    endif;
  endif;

  -- new kill
  if new_kill.live then
    kill.live := true;
    kill.age := 1;
    kill.set := new_kill.set;
    kill.way := new_kill.way;
    notice.live := true;
    notice.age := 1;
    valid[new_kill.set][new_kill.way] := false;
    alive[new_kill.set][new_kill.way] := false;
    undefine stored[new_kill.set][new_kill.way];
    undefine reference[new_kill.set][new_kill.way];
    for j: entry_index_t do
      if entries[j].live & entries[j].set = new_kill.set & entries[j].way = new_kill.way then
        entries[j].doomed := true;
      endif;
    endfor;
    if new_kill.fill then
      fill.state := FILL_RMW;
      fill.set := new_kill.set;
      fill.way := new_kill.way;
      placed := false;
      for c: context_index_t do
        if !placed & contexts[c].state = CONTEXT_IDLE then
          contexts[c].state := CONTEXT_PENDING;
          contexts[c].set := new_kill.set;
          contexts[c].wait := 0;
          contexts[c].fill := true;
          placed := true;
        endif;
      endfor;
      assert placed "no RMW context for a fill";
    endif;
  endif;

  -- step 3 lands
  if tag_write_now then
    valid[fill.set][fill.way] := true;
    fill.state := FILL_NONE;
    undefine fill.set;
    undefine fill.way;
  endif;
  tag_write_now := tag_write_next;
  tag_write_next := false;

  -- PSQ release, after the last load that can use an entry
  for k: entry_index_t do
    for j: entry_index_t do
      if releasable(j) then
        release_entry(j);
      endif;
    endfor;
  endfor;

  -- ages
  for i: load_index_t do
    if loads[i].live then
      loads[i].age := loads[i].age + 1;
    endif;
  endfor;
  for j: entry_index_t do
    if entries[j].live then
      if entries[j].age < 6 then
        entries[j].age := entries[j].age + 1;
      endif;
      if entries[j].killed & entries[j].kill_age < 4 then
        entries[j].kill_age := entries[j].kill_age + 1;
      endif;
      if !isundefined(entries[j].merged) & entries[j].merged < 2 then
        entries[j].merged := entries[j].merged + 1;
      endif;
    endif;
  endfor;

  -- contexts
  for c: context_index_t do
    switch contexts[c].state
    case CONTEXT_PENDING:
      if eligible(c) & contexts[c].wait < FORCE + 3 then
        contexts[c].wait := contexts[c].wait + 1;
      endif;
    case CONTEXT_HELD:
      if contexts[c].age < 3 then
        contexts[c].age := contexts[c].age + 1;
      elsif contexts[c].wait < FORCE + 3 then
        contexts[c].wait := contexts[c].wait + 1;
      endif;
    case CONTEXT_WRITING:
      if contexts[c].age = 2 then
        clear_context(c);
      else
        contexts[c].age := contexts[c].age + 1;
      endif;
    endswitch;
  endfor;

  -- row register and write-hold
  if read_stage[1].live then
    hold := read_stage[1].row;
  endif;
  read_stage[1] := read_stage[0];
  read_stage[0] := read_row;

  -- slot pipeline
  slot[1] := slot[0];
  slot[0] := new_op;

  clear_inputs();
end;

-- CHOICES OF ONE CYCLE
-- Each cycle picks the tag slot, the load port, the arbiter's use of the
-- sub-bank slot, the store port and the kill port, in that order of priority.
function slot_taken(load: load_choice_t): boolean;
begin
  return carried_load_now() | load != 0;
end;

function legal_slot(tag_slot: boolean; load: load_choice_t; arbiter: arbiter_choice_t): boolean;
var s: set_t; w: way_t; c: context_index_t; k: 0..SETS*WAYS*2;
begin
  -- tag write slot: both load ports hold ready low in X-1, and no load
  -- may be carried into X-1, because its lookup would read the tags in X
  if tag_slot & !(fill.state = FILL_WRITTEN & !notice.live & !carried_load_now()) then
    return false;
  endif;

  -- load port. A load that lost arbitration to the other port is carried,
  -- and its port holds ready low in the next cycle.
  if load != 0 then
    k := load - 1;
    s := k / (WAYS * 2);
    w := (k / 2) % WAYS;
    if tag_slot | carried_load_now() | any_forced() | !valid[s][w] | load_count() >= LOADS then
      return false;
    endif;
  endif;

  -- arbiter
  if arbiter = 0 then
    if !slot_taken(load) & any_forced() then
      return false;
    endif;
  elsif arbiter <= CONTEXTS then
    c := arbiter - 1;
    if slot_taken(load) | contexts[c].state != CONTEXT_PENDING | row_held()
       | (any_forced() & !forced(c)) then
      return false;
    endif;
  else
    c := arbiter - CONTEXTS - 1;
    if slot_taken(load) | contexts[c].state != CONTEXT_HELD | contexts[c].age < 3
       | (any_forced() & !forced(c)) then
      return false;
    endif;
  endif;
  return true;
end;

-- A store to a set whose write was scheduled in this cycle or earlier needs an
-- RMW of its own.
function legal_ports(store: store_choice_t; victim: kill_choice_t): boolean;
var s: set_t; w: way_t; k: 0..STORE_CHOICES; free, needed: 0..CONTEXTS;
begin
  -- store port, only for a (set, way) that one of the LSU's loads hit
  free := free_contexts();
  needed := 0;
  if store != 0 then
    k := store - 1;
    s := k / (WAYS * ENABLES);
    w := (k / ENABLES) % WAYS;
    if !lsu_hit[s][w] | entry_count() >= ENTRIES then
      return false;
    endif;
    if !exists x: context_index_t do
         (contexts[x].state = CONTEXT_HELD | contexts[x].state = CONTEXT_PENDING) & contexts[x].set = s
       endexists then
      needed := 1;
    endif;
    if free < needed then
      return false;
    endif;
  endif;

  -- kill port: the first step of a fill, one notice outstanding at a time
  if victim != 0 then
    k := victim - 1;
    s := k / WAYS;
    w := k % WAYS;
    if !valid[s][w] | notice.live | kill.live | fill.state != FILL_NONE | free <= needed then
      return false;
    endif;
  endif;
  return true;
end;

ruleset tag_slot: boolean; load: load_choice_t; arbiter: arbiter_choice_t do
  rule "slot"
    !ports_phase & legal_slot(tag_slot, load, arbiter)
  ==>
  var k: 0..SETS*WAYS*2; c: context_index_t;
  begin
    if tag_slot then
      tag_write_next := true;
      fill.state := FILL_TAG;
    endif;

    if load != 0 then
      k := load - 1;
      new_load.live := true;
      new_load.set := k / (WAYS * 2);
      new_load.way := (k / 2) % WAYS;
      new_load.carried := (k % 2 = 1);
    endif;

    if arbiter != 0 & arbiter <= CONTEXTS then
      c := arbiter - 1;
      new_op.kind := OP_READ;
      new_op.set := contexts[c].set;
      new_op.fill := false;
      contexts[c].state := CONTEXT_HELD;
      contexts[c].age := 0;
      contexts[c].wait := 0;
    elsif arbiter > CONTEXTS then
      c := arbiter - CONTEXTS - 1;
      new_op.kind := OP_WRITE;
      new_op.set := contexts[c].set;
      new_op.fill := contexts[c].fill;
      contexts[c].state := CONTEXT_WRITING;
      contexts[c].age := 0;
      undefine contexts[c].wait;
    endif;
    ports_phase := true;
  end;
endruleset;

ruleset store: store_choice_t; victim: kill_choice_t do
  rule "ports and cycle"
    ports_phase & legal_ports(store, victim)
  ==>
  var k: 0..STORE_CHOICES;
  begin
    if store != 0 then
      k := store - 1;
      new_store.live := true;
      new_store.set := k / (WAYS * ENABLES);
      new_store.way := (k / ENABLES) % WAYS;
      for b: byte_t do
        new_store.enable[b] := (((k % ENABLES + 1) >> b) & 1) = 1;
      endfor;
      -- Stores write ones over rows that reset and fills leave at zero, so a
      -- lost or early store shows as a wrong bit.
      new_store.data := 1;
    endif;

    if victim != 0 then
      k := victim - 1;
      new_kill.live := true;
      new_kill.set := k / WAYS;
      new_kill.way := k % WAYS;
      new_kill.fill := true;
    endif;

    execute();
    ports_phase := false;
  end;
endruleset;

-- CHECKS
invariant "every RMW issues within its forced-slot bound"
  forall c: context_index_t do
    !isundefined(contexts[c].wait) -> contexts[c].wait <= FORCE + CONTEXTS
  endforall;

invariant "drained array equals the stores accepted"
  (forall j: entry_index_t do !entries[j].live endforall
   & forall c: context_index_t do contexts[c].state = CONTEXT_IDLE endforall
   & slot[0].kind = OP_NONE & slot[1].kind = OP_NONE & !ports_phase)
  -> forall s: set_t do forall w: way_t do
       (alive[s][w] & valid[s][w]) -> stored[s][w] = reference[s][w]
     endforall endforall;

liveness "every store is written"
  forall j: entry_index_t do !entries[j].live endforall
  & forall c: context_index_t do contexts[c].state = CONTEXT_IDLE endforall;
