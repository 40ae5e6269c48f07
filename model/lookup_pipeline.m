const
  SET_COUNT: 1;
  WAY_COUNT: 2;
  ENTRY_COUNT: SET_COUNT * WAY_COUNT;
  ADDRESS_COUNT: 2;
  SET_ZERO_ADDRESSES: 2;        -- the other lines are in the last set
  SLOT_COUNT: 3;
  RETRY_COUNT: 2;
  PARK_COUNT: 2;
  USE_LIMIT: 2;
  TABLE_COUNT: 1;
  SNOOPS: true;
  HOST_WRITES: false;           -- host writes lines it has not granted

  -- false gives the behaviour before each fix
  FIX_PARK_CHECK: true;
  FIX_GO_HOLD_INVALID: true;
  FIX_SHARE_RECHECK: true;
  FIX_USE_SATURATION: true;
  FIX_RETRY_ORDER: true;
  FIX_FILLED: true;
  FIX_RETRY_WAKE: true;
  FIX_DISPLACED_SET_MISS: true;
  FIX_SHARE_HOLD: true;
  FIX_CANDIDATE_SETS: true;
  FIX_REFETCH: true;

type
  set_t: 0..SET_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  address_t: scalarset(ADDRESS_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  retry_index_t: 0..RETRY_COUNT-1;
  retry_count_t: 0..RETRY_COUNT;
  park_t: 0..PARK_COUNT-1;
  use_count_t: 0..USE_LIMIT;
  table_t: 0..TABLE_COUNT-1;

  line_state_t: enum { INVALID, PENDING, SHARED };
  snoop_t: enum { SNP_DATA, SNP_INV };
  kind_t: enum { NEW_READ, RETRY_READ, REFETCH, NEW_SNOOP, REPLAY, RECIRCULATION };

  -- status flops and tag macro word of one entry, with stale as checker
  -- state (memory written since the host read it for this entry). the
  -- macro word of a displaced entry is not written.
  entry_r: record
    valid: boolean;
    displaced: boolean;
    tag: address_t;
    state: line_state_t;
    go_seen: boolean;
    data_seen: boolean;
    uses: use_count_t;
    stale: boolean;
  end;

  -- displaced line, whose use count is kept by its entry
  table_r: record
    valid: boolean;
    address: address_t;
    entry: entry_t;
    state: line_state_t;
  end;

  -- T1 carries the request, T2 adds what T1 found
  stage_r: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    slot: slot_t;
    op: snoop_t;
    park: park_t;
    hit: boolean;
    free: boolean;
    entry: entry_t;
    state: line_state_t;
    table: boolean;
  end;

  go_r: record
    valid: boolean;
    entry: entry_t;
    state: line_state_t;
  end;

  snoop_r: record
    valid: boolean;
    op: snoop_t;
    address: address_t;
  end;

  park_r: record
    valid: boolean;
    op: snoop_t;
    address: address_t;
    entry: entry_t;
    wake: boolean;
    replaying: boolean;
  end;

  retry_r: record
    slot: slot_t;
    address: address_t;
    wake: boolean;
    on_entry: boolean;
    wait_entry: entry_t;
  end;

  read_r: record
    valid: boolean;
    address: address_t;
    slot: slot_t;
  end;

  -- address and too_old are checker state
  slot_r: record
    reserved: boolean;
    filled: boolean;
    entry: entry_t;
    address: address_t;
    too_old: boolean;
  end;

  landing_r: record
    valid: boolean;
    slot: slot_t;
  end;

  entry_choice_r: record
    valid: boolean;
    entry: entry_t;
  end;

var
  -- tracker
  address_set: array [address_t] of set_t;
  entries: array [entry_t] of entry_r;
  table: array [table_t] of table_r;
  candidate: entry_choice_r;
  refetch: entry_choice_r;
  t1: stage_r;
  t2: stage_r;
  go_hold: go_r;
  snoop_in: snoop_r;
  park: array [park_t] of park_r;
  recirculation: snoop_r;
  read_in: read_r;
  retry: array [retry_index_t] of retry_r;
  retry_count: retry_count_t;
  retry_in_flight: boolean;

  -- release
  slots: array [slot_t] of slot_r;
  head: slot_t;
  reserved: slot_count_t;
  order_landing: landing_r;
  release_valid: boolean;

  -- host
  go_due: array [entry_t] of boolean;
  data_due: array [entry_t] of boolean;
  go_planned: array [entry_t] of line_state_t;
  grant: array [address_t] of boolean;
  snoop_out: array [address_t] of boolean;
  quiet: boolean;

function entry_set(e: entry_t): set_t;
begin
  return e % SET_COUNT;
end;

function entry_way(e: entry_t): way_t;
begin
  return e / SET_COUNT;
end;

function entry_of(s: set_t; w: way_t): entry_t;
begin
  return w * SET_COUNT + s;
end;

function table_slot(e: entry_t): table_t;
var
  found: boolean;
  index: table_t;
begin
  found := false;
  for k: table_t do
    if table[k].valid & !found then
      if table[k].entry = e then
        found := true;
        index := k;
      end;
    end;
  end;
  assert found "displaced entry without a table slot";
  return index;
end;

function table_room(): boolean;
begin
  return exists k: table_t do !table[k].valid end;
end;

-- line held by an entry, from its macro word or its table slot
function line_address(e: entry_t): address_t;
begin
  if entries[e].displaced then
    return table[table_slot(e)].address;
  end;
  return entries[e].tag;
end;

function line_state(e: entry_t): line_state_t;
begin
  if entries[e].displaced then
    return table[table_slot(e)].state;
  end;
  return entries[e].state;
end;

procedure set_line_state(e: entry_t; state: line_state_t);
begin
  if entries[e].displaced then
    table[table_slot(e)].state := state;
  else
    entries[e].state := state;
  end;
end;

procedure clear_stage(var stage: stage_r);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.address;
  undefine stage.slot;
  undefine stage.op;
  undefine stage.park;
  undefine stage.hit;
  undefine stage.free;
  undefine stage.entry;
  undefine stage.state;
  undefine stage.table;
end;

-- a freed entry's macro word can only be read by a set lookup that ignores
-- the displaced bit, so it is kept only for that case
procedure clear_entry(e: entry_t);
var
  k: table_t;
begin
  if entries[e].displaced then
    k := table_slot(e);
    undefine table[k];
    table[k].valid := false;
  end;
  entries[e].valid := false;
  entries[e].displaced := false;
  if FIX_DISPLACED_SET_MISS then
    undefine entries[e].tag;
    undefine entries[e].state;
  end;
  undefine entries[e].go_seen;
  undefine entries[e].data_seen;
  undefine entries[e].uses;
  undefine entries[e].stale;
end;

procedure clear_snoop(var snoop: snoop_r);
begin
  snoop.valid := false;
  undefine snoop.op;
  undefine snoop.address;
end;

procedure clear_park(p: park_t);
begin
  park[p].valid := false;
  undefine park[p].op;
  undefine park[p].address;
  undefine park[p].entry;
  undefine park[p].wake;
  undefine park[p].replaying;
end;

procedure clear_go();
begin
  go_hold.valid := false;
  undefine go_hold.entry;
  undefine go_hold.state;
end;

procedure clear_choice(var choice: entry_choice_r);
begin
  choice.valid := false;
  undefine choice.entry;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].reserved := false;
  undefine slots[s].filled;
  undefine slots[s].entry;
  undefine slots[s].address;
  undefine slots[s].too_old;
end;

procedure pop_retry();
begin
  for i: retry_index_t do
    if i < RETRY_COUNT - 1 then
      retry[i] := retry[i + 1];
    end;
  end;
  undefine retry[RETRY_COUNT - 1];
  retry_count := retry_count - 1;
end;

-- a read entering the retry buffer looks up once more, because the release
-- it would wait for may have come while it was in T1 or T2
procedure push_retry(slot: slot_t; address: address_t; wake: boolean;
                     on_entry: boolean; wait_entry: entry_t);
begin
  assert retry_count < RETRY_COUNT "retry buffer overflow";
  retry[retry_count].slot := slot;
  retry[retry_count].address := address;
  retry[retry_count].wake := wake;
  retry[retry_count].on_entry := on_entry;
  if on_entry then
    retry[retry_count].wait_entry := wait_entry;
  end;
  retry_count := retry_count + 1;
end;

function retry_holds_set(s: set_t): boolean;
begin
  return exists i: retry_index_t do
    i < retry_count & address_set[retry[i].address] = s
  end;
end;

-- order slot written and landed, or landing this cycle
function slot_written(s: slot_t): boolean;
begin
  if slots[s].filled then
    return true;
  end;
  if order_landing.valid then
    return order_landing.slot = s;
  end;
  return false;
end;

-- host memory write, behind an answered SnpInv or to a line not granted
procedure host_write(address: address_t);
begin
  for e: entry_t do
    if entries[e].valid then
      if line_address(e) = address & !(go_due[e] & data_due[e]) then
        entries[e].stale := true;
      end;
    end;
  end;
end;

procedure host_takes_answer(address: address_t; op: snoop_t; hit: boolean);
begin
  if hit then
    assert grant[address] "answered as holding a line never granted";
  end;
  if op = SNP_INV | !hit then
    grant[address] := false;
  end;
  if op = SNP_INV then
    host_write(address);
  end;
  snoop_out[address] := false;
end;

-- the host reads memory and decides the grant when it sends the first of
-- GO and data
procedure host_serves(e: entry_t; state: line_state_t);
begin
  entries[e].stale := false;
  grant[line_address(e)] := state = SHARED;
end;

-- snoops waiting for a GO or on their way to the first lookup, against the
-- park and the recirculation register
function snoop_room(): boolean;
var
  count: 0..PARK_COUNT + 4;
begin
  count := 0;
  for p: park_t do
    if park[p].valid then
      count := count + 1;
    end;
  end;
  if recirculation.valid then
    count := count + 1;
  end;
  if snoop_in.valid then
    count := count + 1;
  end;
  if t1.valid & (t1.kind = NEW_SNOOP | t1.kind = RECIRCULATION) then
    count := count + 1;
  end;
  if t2.valid & (t2.kind = NEW_SNOOP | t2.kind = RECIRCULATION) then
    count := count + 1;
  end;
  return count <= PARK_COUNT;
end;

function t2_reads(): boolean;
begin
  return t2.valid & (t2.kind = NEW_READ | t2.kind = RETRY_READ);
end;

function t2_snoops(): boolean;
begin
  return t2.valid & (t2.kind = NEW_SNOOP | t2.kind = REPLAY | t2.kind = RECIRCULATION);
end;

-- a new read that finds the retry buffer holding its set, or the set of the
-- displaced entry it would share, when it reaches T2 follows the older read
-- there instead of acting
function t2_follows_retry(): boolean;
begin
  if !(t2.valid & t2.kind = NEW_READ) then
    return false;
  end;
  if FIX_RETRY_ORDER & retry_holds_set(address_set[t2.address]) then
    return true;
  end;
  if FIX_SHARE_HOLD & t2.table then
    return retry_holds_set(entry_set(t2.entry));
  end;
  return false;
end;

function t2_table_live(): boolean;
begin
  if t2.table then
    return entries[t2.entry].valid;
  end;
  return false;
end;

-- writes planned by T2, known since the end of T1
function t2_takes_way(): boolean;
begin
  return t2_reads() & !t2.hit & !t2.table & t2.free & !t2_follows_retry();
end;

function t2_displaces(): boolean;
begin
  return t2_reads() & !t2.hit & !t2.table & !t2.free & !t2_follows_retry()
         & candidate.valid & table_room();
end;

function t2_allocates(e: entry_t): boolean;
begin
  return t2_takes_way() & t2.entry = e;
end;

function t2_invalidates(e: entry_t): boolean;
begin
  return t2_snoops() & t2.hit & t2.state = SHARED & t2.op = SNP_INV & t2.entry = e;
end;

function t2_invalidates_table(e: entry_t): boolean;
begin
  return t2_snoops() & t2_table_live() & t2.state = SHARED & t2.op = SNP_INV
         & t2.entry = e;
end;

function t2_refetches(e: entry_t): boolean;
begin
  return t2.valid & t2.kind = REFETCH & t2.entry = e;
end;

function t2_writes_way(w: way_t): boolean;
begin
  return exists e: entry_t do
    entry_way(e) = w
    & (t2_allocates(e) | t2_invalidates(e) | (t2_refetches(e) & !entries[e].displaced))
  end;
end;

-- entry as the T1 set compare sees it: macro, T2 write, then held GO.
-- take_way and displacing are the allocations planned by T2.
function seen_live(e: entry_t; take_way: boolean): boolean;
begin
  if take_way & t2.entry = e then
    return true;
  end;
  if FIX_DISPLACED_SET_MISS then
    return entries[e].valid & !entries[e].displaced;
  end;
  return entries[e].valid & !isundefined(entries[e].tag);
end;

function seen_taken(e: entry_t; take_way: boolean; displacing: boolean): boolean;
begin
  return entries[e].valid | (take_way & t2.entry = e) | (displacing & candidate.entry = e);
end;

function seen_tag(e: entry_t; take_way: boolean): address_t;
begin
  if take_way & t2.entry = e then
    return t2.address;
  end;
  return entries[e].tag;
end;

function seen_state(e: entry_t; take_way: boolean): line_state_t;
begin
  if take_way & t2.entry = e then
    return PENDING;
  end;
  if t2_invalidates(e) then
    return INVALID;
  end;
  if t2_refetches(e) & !entries[e].displaced then
    return PENDING;
  end;
  if go_hold.valid then
    if go_hold.entry = e then
      return go_hold.state;
    end;
  end;
  return entries[e].state;
end;

-- table slot as the T1 table compare sees it, after this cycle's updates
function seen_table_state(e: entry_t; displacing: boolean): line_state_t;
begin
  if displacing & candidate.entry = e then
    return PENDING;
  end;
  if t2_invalidates_table(e) then
    return INVALID;
  end;
  if t2_refetches(e) then
    return PENDING;
  end;
  if go_hold.valid then
    if go_hold.entry = e then
      return go_hold.state;
    end;
  end;
  return table[table_slot(e)].state;
end;

-- state of a held line as the next lookup sees it
function view_state(e: entry_t): line_state_t;
begin
  if entries[e].displaced then
    return seen_table_state(e, t2_displaces());
  end;
  return seen_state(e, t2_takes_way());
end;

function new_reads_in_flight(): retry_count_t;
var
  count: retry_count_t;
begin
  count := 0;
  if t1.valid then
    if t1.kind = NEW_READ then
      count := count + 1;
    end;
  end;
  if t2.valid then
    if t2.kind = NEW_READ then
      count := count + 1;
    end;
  end;
  return count;
end;

function refetch_busy(): boolean;
begin
  return refetch.valid | (t1.valid & t1.kind = REFETCH) | (t2.valid & t2.kind = REFETCH);
end;

-- lowest free entry outside the sets that waiting reads need, and outside
-- the set and candidate of a read now in T2
function next_candidate(): entry_choice_r;
var
  choice: entry_choice_r;
  open: boolean;
begin
  clear_choice(choice);
  for e: entry_t do
    open := !entries[e].valid & !choice.valid;
    if FIX_CANDIDATE_SETS & retry_holds_set(entry_set(e)) then
      open := false;
    end;
    if t2_reads() then
      if address_set[t2.address] = entry_set(e) then
        open := false;
      end;
      if candidate.valid then
        if candidate.entry = e then
          open := false;
        end;
      end;
    end;
    if open then
      choice.valid := true;
      choice.entry := e;
    end;
  end;
  return choice;
end;

startstate
var
  index: 0..ADDRESS_COUNT;
begin
  index := 0;
  for a: address_t do
    if index < SET_ZERO_ADDRESSES then
      address_set[a] := 0;
    else
      address_set[a] := SET_COUNT - 1;
    end;
    index := index + 1;
  end;
  for e: entry_t do
    entries[e].valid := false;
    entries[e].displaced := false;
    undefine entries[e].tag;
    undefine entries[e].state;
    undefine entries[e].go_seen;
    undefine entries[e].data_seen;
    undefine entries[e].uses;
    undefine entries[e].stale;
    go_due[e] := false;
    data_due[e] := false;
    undefine go_planned[e];
  end;
  for k: table_t do
    undefine table[k];
    table[k].valid := false;
  end;
  clear_choice(candidate);
  clear_choice(refetch);
  clear_stage(t1);
  clear_stage(t2);
  clear_go();
  clear_snoop(snoop_in);
  clear_snoop(recirculation);
  for p: park_t do
    clear_park(p);
  end;
  read_in.valid := false;
  undefine read_in.address;
  undefine read_in.slot;
  undefine retry;
  retry_count := 0;
  retry_in_flight := false;
  for s: slot_t do
    clear_slot(s);
  end;
  head := 0;
  reserved := 0;
  order_landing.valid := false;
  undefine order_landing.slot;
  release_valid := false;
  for a: address_t do
    grant[a] := false;
    snoop_out[a] := false;
  end;
  quiet := false;
end;

-- splitter, host and packet engine

ruleset address: address_t do
  rule "line read"
    !quiet & !read_in.valid & reserved < SLOT_COUNT
  ==>
  var
    slot: slot_t;
  begin
    slot := (head + reserved) % SLOT_COUNT;
    reserved := reserved + 1;
    slots[slot].reserved := true;
    slots[slot].filled := false;
    slots[slot].address := address;
    read_in.valid := true;
    read_in.address := address;
    read_in.slot := slot;
  end;
end;

ruleset op: snoop_t; address: address_t do
  rule "snoop"
    SNOOPS & !quiet & !snoop_in.valid & !snoop_out[address] & snoop_room()
  ==>
  begin
    snoop_in.valid := true;
    snoop_in.op := op;
    snoop_in.address := address;
    snoop_out[address] := true;
  end;
end;

-- without writes to lines not granted, the grant is decided with the GO
ruleset e: entry_t; state: line_state_t do
  rule "GO"
    state != PENDING & !go_hold.valid & go_due[e]
    & (data_due[e] | !HOST_WRITES | go_planned[e] = state)
  ==>
  begin
    assert entries[e].valid "GO for an entry that is not valid";
    if data_due[e] then
      host_serves(e, state);
    elsif !HOST_WRITES then
      grant[line_address(e)] := state = SHARED;
    end;
    go_hold.valid := true;
    go_hold.entry := e;
    go_hold.state := state;
    go_due[e] := false;
    undefine go_planned[e];
  end;
end;

ruleset e: entry_t; state: line_state_t do
  rule "data"
    state != PENDING & data_due[e] & (state = SHARED | (HOST_WRITES & go_due[e]))
  ==>
  begin
    assert entries[e].valid "data for an entry that is not valid";
    assert !entries[e].data_seen "data the entry does not expect";
    if go_due[e] then
      if HOST_WRITES then
        host_serves(e, state);
        go_planned[e] := state;
      else
        entries[e].stale := false;
      end;
    end;
    entries[e].data_seen := true;
    data_due[e] := false;
  end;
end;

-- the host may write a line it has not granted at any time
ruleset address: address_t do
  rule "host writes line not granted"
    HOST_WRITES & !quiet & !grant[address] & !snoop_out[address]
  ==>
  begin
    host_write(address);
  end;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "clock"
  true
==>
var
  lookup: stage_r;
  request: stage_r;
  set: set_t;
  found: boolean;
  read_head: boolean;
  go_write: boolean;
  go_entry: entry_t;
  releasing: boolean;
  refetching: boolean;
  release_entry: entry_t;
  slot_freed: boolean;
  sharing: boolean;
  share_entry: entry_t;
  parked_before: array [park_t] of boolean;
  parked: park_t;
  replay_index: park_t;
  replay_found: boolean;
  park_free: boolean;
  read_from_retry: boolean;
  read_room: boolean;
  join_retry: boolean;
  new_read_goes: boolean;
  landed: landing_r;
  chosen: entry_choice_r;
  take_way: boolean;
  displacing: boolean;
  up: boolean;
  down: boolean;
  next_uses: use_count_t;
  pending: boolean;
  live: boolean;
  e: entry_t;
  k: table_t;
begin
  landed := order_landing;
  for p: park_t do
    parked_before[p] := park[p].valid;
  end;
  take_way := t2_takes_way();
  displacing := t2_displaces();
  if SET_COUNT > 1 then
    chosen := next_candidate();
  else
    clear_choice(chosen);
  end;

  -- release reads the head slot once it is filled
  read_head := false;
  if !release_valid & reserved > 0 then
    if FIX_FILLED then
      read_head := slots[head].filled;
    else
      -- without the filled bit the head is read once a later slot is written
      read_head := exists s: slot_t do slots[s].reserved & slot_written(s) end;
    end;
    if read_head then
      assert slot_written(head) "release read an order slot not yet written";
    end;
  end;

  -- T1 compare of the ways of one set and of the table against the
  -- bypassed view
  clear_stage(lookup);
  if t1.valid then
    lookup := t1;
    lookup.hit := false;
    lookup.free := false;
    lookup.table := false;
    if t1.kind != REFETCH then
      set := address_set[t1.address];
      for v: way_t do
        e := entry_of(set, (v + set) % WAY_COUNT);
        if seen_live(e, take_way) & !lookup.hit then
          if seen_tag(e, take_way) = t1.address
             & (t1.kind = NEW_READ | t1.kind = RETRY_READ | seen_state(e, take_way) != INVALID) then
            lookup.hit := true;
            lookup.entry := e;
            lookup.state := seen_state(e, take_way);
          end;
        end;
        if !seen_taken(e, take_way, displacing) & !lookup.free & !lookup.hit then
          lookup.free := true;
          lookup.entry := e;
        end;
      end;
      if lookup.hit then
        lookup.free := false;
      end;
      if !lookup.hit & !lookup.free then
        undefine lookup.entry;
      end;
      if !lookup.hit then
        undefine lookup.state;
      end;

      -- a set hit is kept over a table hit, so that a double hit is seen
      for j: table_t do
        if table[j].valid then
          if table[j].address = t1.address then
            assert !lookup.table "two table slots hold one line";
            lookup.table := true;
            if !lookup.hit then
              lookup.entry := table[j].entry;
            end;
          end;
        end;
      end;
      if displacing then
        if t2.address = t1.address then
          assert !lookup.table "two table slots hold one line";
          lookup.table := true;
          if !lookup.hit then
            lookup.entry := candidate.entry;
          end;
        end;
      end;
      if lookup.table & !lookup.hit then
        lookup.free := false;
        lookup.state := seen_table_state(lookup.entry, displacing);
      end;
    end;
  end;

  -- T0 arbiter: replay, new snoop, retry, line fetched again, new read
  clear_stage(request);
  replay_found := false;
  for p: park_t do
    if park[p].valid & !replay_found then
      if park[p].wake & !park[p].replaying then
        replay_found := true;
        replay_index := p;
      end;
    end;
  end;
  park_free := exists p: park_t do !park[p].valid end;
  read_room := retry_count + new_reads_in_flight() < RETRY_COUNT;
  read_from_retry := retry_count > 0 & !retry_in_flight;
  if read_from_retry then
    read_from_retry := retry[0].wake;
  end;
  new_read_goes := read_in.valid & read_room & !refetch.valid;
  join_retry := false;
  if FIX_RETRY_ORDER & new_read_goes then
    if retry_holds_set(address_set[read_in.address]) then
      new_read_goes := false;
      join_retry := true;
    end;
  end;

  if replay_found then
    request.valid := true;
    request.kind := REPLAY;
    request.op := park[replay_index].op;
    request.address := park[replay_index].address;
    request.park := replay_index;
    park[replay_index].wake := false;
    park[replay_index].replaying := true;
  elsif recirculation.valid & park_free then
    request.valid := true;
    request.kind := RECIRCULATION;
    request.op := recirculation.op;
    request.address := recirculation.address;
    clear_snoop(recirculation);
  elsif snoop_in.valid then
    request.valid := true;
    request.kind := NEW_SNOOP;
    request.op := snoop_in.op;
    request.address := snoop_in.address;
    clear_snoop(snoop_in);
  elsif read_from_retry & (FIX_RETRY_ORDER | !new_read_goes) then
    -- without FIX_RETRY_ORDER a new read goes ahead of the retry buffer
    request.valid := true;
    request.kind := RETRY_READ;
    request.address := retry[0].address;
    request.slot := retry[0].slot;
    retry[0].wake := false;
    retry_in_flight := true;
  elsif refetch.valid then
    request.valid := true;
    request.kind := REFETCH;
    request.entry := refetch.entry;
    request.address := line_address(refetch.entry);
    clear_choice(refetch);
  elsif new_read_goes then
    request.valid := true;
    request.kind := NEW_READ;
    request.address := read_in.address;
    request.slot := read_in.slot;
    read_in.valid := false;
  end;

  -- GO write waits while T0 reads its set or T2 writes its way, except for
  -- a displaced entry, which has no macro word
  go_write := false;
  if go_hold.valid then
    go_entry := go_hold.entry;
    if entries[go_entry].displaced then
      go_write := true;
    else
      go_write := !t2_writes_way(entry_way(go_entry));
      -- a line fetched again reads the set of its own entry
      if request.valid then
        if request.kind = REFETCH then
          set := entry_set(request.entry);
        else
          set := address_set[request.address];
        end;
        if set = entry_set(go_entry) then
          go_write := false;
        end;
      end;
    end;
  end;

  -- release of the head slot, which fetches a line held Invalid again for
  -- the uses left, one such release at a time
  releasing := false;
  refetching := false;
  if release_valid then
    release_entry := slots[head].entry;
    if entries[release_entry].valid then
      releasing := entries[release_entry].go_seen & entries[release_entry].data_seen;
      refetching := FIX_REFETCH & line_state(release_entry) = INVALID
                    & entries[release_entry].uses > 1;
    end;
  end;
  if refetching & refetch_busy() then
    releasing := false;
  end;
  refetching := releasing & refetching;
  if releasing then
    assert line_address(release_entry) = slots[head].address "line released from another address";
    assert !slots[head].too_old "line data older than its read";
  end;

  -- T2 action
  sharing := false;
  order_landing.valid := false;
  undefine order_landing.slot;
  if t2.valid then
    switch t2.kind
    case NEW_READ, RETRY_READ:
      if t2_follows_retry() then
        push_retry(t2.slot, t2.address, FIX_RETRY_WAKE, t2.table, t2.entry);
      elsif (t2.hit | t2.table) & t2.state != INVALID then
        e := t2.entry;
        if t2.hit then
          live := entries[e].valid | !FIX_SHARE_RECHECK;
        else
          live := entries[e].valid;
        end;
        if !live then
          -- freed between T1 and T2: look up again
          if t2.kind = NEW_READ then
            push_retry(t2.slot, t2.address, true, t2.table, t2.entry);
          else
            retry[0].wake := true;
          end;
        elsif FIX_USE_SATURATION & entries[e].valid & entries[e].uses = USE_LIMIT then
          if t2.kind = NEW_READ then
            push_retry(t2.slot, t2.address, FIX_RETRY_WAKE, t2.table, t2.entry);
          end;
        else
          sharing := true;
          share_entry := e;
          slots[t2.slot].entry := e;
          slots[t2.slot].too_old := false;
          if entries[e].valid then
            slots[t2.slot].too_old := !(go_due[e] & data_due[e]) & entries[e].stale;
          end;
          order_landing.valid := true;
          order_landing.slot := t2.slot;
          if t2.kind = RETRY_READ then
            pop_retry();
          end;
        end;
      elsif take_way | displacing then
        if take_way then
          e := t2.entry;
        else
          e := candidate.entry;
        end;
        assert !entries[e].valid "allocation of an entry in use";
        assert !(go_hold.valid & go_hold.entry = e) "held GO would land on a new allocation";
        entries[e].valid := true;
        entries[e].go_seen := false;
        entries[e].data_seen := false;
        entries[e].uses := 1;
        entries[e].stale := false;
        if take_way then
          entries[e].displaced := false;
          entries[e].tag := t2.address;
          entries[e].state := PENDING;
        else
          found := false;
          for j: table_t do
            if !table[j].valid & !found then
              found := true;
              k := j;
            end;
          end;
          entries[e].displaced := true;
          table[k].valid := true;
          table[k].address := t2.address;
          table[k].entry := e;
          table[k].state := PENDING;
        end;
        go_due[e] := true;
        data_due[e] := true;
        slots[t2.slot].entry := e;
        slots[t2.slot].too_old := false;
        order_landing.valid := true;
        order_landing.slot := t2.slot;
        if t2.kind = RETRY_READ then
          pop_retry();
        end;
      elsif t2.kind = NEW_READ then
        -- line held Invalid, no free way and no displacement
        push_retry(t2.slot, t2.address, FIX_RETRY_WAKE, t2.table, t2.entry);
      end;
      if t2.kind = RETRY_READ then
        retry_in_flight := false;
        -- a read that stays renews the entry it waits on
        if !order_landing.valid then
          retry[0].on_entry := t2.table;
          if t2.table then
            retry[0].wait_entry := t2.entry;
          else
            undefine retry[0].wait_entry;
          end;
        end;
      end;

    case REFETCH:
      e := t2.entry;
      assert entries[e].valid & line_state(e) = INVALID & !entries[e].go_seen
             "line fetched again from an entry not held Invalid";
      set_line_state(e, PENDING);
      entries[e].data_seen := false;
      entries[e].stale := false;
      go_due[e] := true;
      data_due[e] := true;
      -- the uses left are served by the new read, so none is too old
      for s: slot_t do
        if slots[s].reserved then
          if !isundefined(slots[s].entry) then
            if slots[s].entry = e then
              slots[s].too_old := false;
            end;
          end;
        end;
      end;
      -- wake the reads waiting for the set or the entry
      for i: retry_index_t do
        if i < retry_count then
          if address_set[retry[i].address] = entry_set(e) then
            retry[i].wake := true;
          end;
          if retry[i].on_entry then
            if retry[i].wait_entry = e then
              retry[i].wake := true;
            end;
          end;
        end;
      end;

    case NEW_SNOOP, REPLAY, RECIRCULATION:
      pending := (t2.hit | t2_table_live()) & t2.state = PENDING;
      if pending then
        -- a replayed snoop keeps its park entry, others take a free one
        found := t2.kind = REPLAY;
        if found then
          parked := t2.park;
        else
          for p: park_t do
            if !park[p].valid & !found then
              found := true;
              parked := p;
            end;
          end;
        end;
        e := t2.entry;
        if found then
          if t2.kind != REPLAY then
            park[parked].valid := true;
            park[parked].op := t2.op;
            park[parked].address := t2.address;
            park[parked].wake := false;
          end;
          park[parked].entry := e;
          park[parked].replaying := false;
          -- without FIX_PARK_CHECK only a later GO write wakes the snoop
          if FIX_PARK_CHECK then
            if entries[e].go_seen then
              park[parked].wake := true;
            end;
            if go_write then
              if go_entry = e then
                park[parked].wake := true;
              end;
            end;
          end;
        else
          assert !recirculation.valid "parked snoop has no place to wait";
          recirculation.valid := true;
          recirculation.op := t2.op;
          recirculation.address := t2.address;
        end;
      else
        if t2.kind = REPLAY then
          clear_park(t2.park);
        end;
        if t2.hit then
          if t2.op = SNP_INV then
            entries[t2.entry].state := INVALID;
            if FIX_GO_HOLD_INVALID & go_hold.valid then
              if go_hold.entry = t2.entry then
                go_hold.state := INVALID;
              end;
            end;
          end;
          host_takes_answer(t2.address, t2.op, true);
        elsif t2_table_live() & t2.state != INVALID then
          if t2.op = SNP_INV then
            set_line_state(t2.entry, INVALID);
          end;
          host_takes_answer(t2.address, t2.op, true);
        else
          host_takes_answer(t2.address, t2.op, false);
        end;
      end;
    end;
  end;

  -- use count: a share and a release of one entry in one cycle cancel
  slot_freed := false;
  for v: entry_t do
    up := sharing & share_entry = v;
    down := releasing & release_entry = v;
    if FIX_SHARE_RECHECK then
      if up & !down then
        -- without saturation the count wraps as the design's two bits would
        next_uses := (entries[v].uses + 1) % (USE_LIMIT + 1);
        if next_uses = 0 then
          slot_freed := slot_freed | entries[v].displaced;
          clear_entry(v);
        else
          entries[v].uses := next_uses;
        end;
      elsif down & !up then
        if entries[v].uses = 1 then
          slot_freed := slot_freed | entries[v].displaced;
          clear_entry(v);
        else
          entries[v].uses := entries[v].uses - 1;
        end;
      end;
    else
      if down then
        if entries[v].uses = 1 then
          slot_freed := slot_freed | entries[v].displaced;
          clear_entry(v);
        else
          entries[v].uses := entries[v].uses - 1;
        end;
      end;
      if up & entries[v].valid then
        entries[v].uses := (entries[v].uses + 1) % (USE_LIMIT + 1);
      end;
    end;
  end;

  -- release stage: read the head slot, then wait for GO and data
  if releasing then
    clear_slot(head);
    head := (head + 1) % SLOT_COUNT;
    reserved := reserved - 1;
    release_valid := false;
    if refetching then
      entries[release_entry].go_seen := false;
      refetch.valid := true;
      refetch.entry := release_entry;
    end;
    for i: retry_index_t do
      if i < retry_count then
        if address_set[retry[i].address] = entry_set(release_entry) | slot_freed then
          retry[i].wake := true;
        end;
        if retry[i].on_entry then
          if retry[i].wait_entry = release_entry then
            retry[i].wake := true;
          end;
        end;
      end;
    end;
  elsif read_head then
    release_valid := true;
  end;

  -- GO lands in the tag macro or table slot and wakes the snoops parked
  -- before this cycle
  if go_write then
    assert entries[go_entry].valid & !entries[go_entry].go_seen "GO the entry does not expect";
    set_line_state(go_entry, go_hold.state);
    entries[go_entry].go_seen := true;
    for p: park_t do
      if parked_before[p] & park[p].valid then
        if park[p].entry = go_entry then
          park[p].wake := true;
        end;
      end;
    end;
    clear_go();
  end;

  -- filled one cycle after the order write lands
  if landed.valid then
    slots[landed.slot].filled := true;
  end;

  if join_retry then
    push_retry(read_in.slot, read_in.address, FIX_RETRY_WAKE, false, 0);
    read_in.valid := false;
  end;
  if !read_in.valid then
    undefine read_in.address;
    undefine read_in.slot;
  end;

  candidate := chosen;
  t2 := lookup;
  t1 := request;
end;

-- checks

-- T2 writes only Pending and Invalid, so the macro word or table slot and
-- the held GO cover every Shared state that a lookup can see
invariant "held line granted by the host"
  forall v: entry_t do
    entries[v].valid & !grant[line_address(v)]
    -> line_state(v) != SHARED
       & !(go_hold.valid & go_hold.entry = v & go_hold.state = SHARED)
  end;

invariant "written order slot points to a valid entry"
  forall s: slot_t do
    slots[s].reserved & slot_written(s) -> entries[slots[s].entry].valid
  end;

invariant "parked snoop waits for a pending line"
  forall p: park_t do
    park[p].valid & !park[p].wake & !park[p].replaying
    -> entries[park[p].entry].valid & line_address(park[p].entry) = park[p].address
       & !entries[park[p].entry].go_seen
  end;

invariant "two entries never hold one line"
  forall v: entry_t do
    forall w: entry_t do
      v < w & entries[v].valid & entries[w].valid
      -> line_address(v) != line_address(w)
    end
  end;

-- the set compare of a read or snoop in T2 names the entry holding its line
invariant "displaced entry never hits through its set"
  (t2_reads() | t2_snoops()) & t2.hit
  -> !entries[t2.entry].valid
     | (!entries[t2.entry].displaced & entries[t2.entry].tag = t2.address);

invariant "table hit and set hit never both"
  (t2_reads() | t2_snoops()) -> !(t2.hit & t2.table);

-- the oldest unreleased read, when it waits for a retry, must find a way it
-- can take or a line it can share once it is looked up again
invariant "oldest read never waits for younger reads"
  forall i: retry_index_t do
    i < retry_count & reserved > 0 & retry[i].slot = head
    -> exists v: entry_t do
         (entry_set(v) = address_set[retry[i].address] & !entries[v].valid)
         | (entries[v].valid & line_address(v) = retry[i].address
            & view_state(v) != INVALID & entries[v].uses < USE_LIMIT)
       end
  end;

liveness "every read and snoop completes once traffic stops"
  !quiet | (reserved = 0 & forall a: address_t do !snoop_out[a] end);
