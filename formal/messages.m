const
  SLICES: 2;
  BUFFER: 3;
  SHARE: 2;
  -- reserve: a slice holding FLOOR or more entries needs more than this free
  BACKLOG: 1;
  -- 0 gives the first rule, in which only a slice with returned bursts waiting
  -- in the buffer needs more than BACKLOG free
  FLOOR: 1;
  QUEUE: 2;
  SKID: 2;
  CREDITS: 1;
  BURSTS: 3;
  ADDRESSES: 1;

type
  slice_t: scalarset(SLICES);
  entry_t: scalarset(BUFFER);
  kind_t: enum { WRITE, READ, EMPTY };
  address_t: 0..ADDRESSES-1;
  index_t: 0..BURSTS-1;

  -- a write's data is its index in the slice's burst order
  expect_t: record
    written: boolean;
    index: index_t;
  end;

  value_t: record
    written: boolean;
    writer: slice_t;
    index: index_t;
  end;

  burst_t: record
    kind: kind_t;
    address: address_t;
    index: index_t;
    expect: expect_t;
  end;

  command_t: record
    slice: slice_t;
    kind: kind_t;
    address: address_t;
    index: index_t;
  end;

  grant_t: record
    slice: slice_t;
    write: boolean;
  end;

  beat_t: record
    slice: slice_t;
    index: index_t;
    value: value_t;
  end;

  entry_state_t: record
    owner: slice_t;
    filled: boolean;
    beat: beat_t;
  end;

var
  -- slices
  issued: array [slice_t] of 0..BURSTS;
  queue: array [slice_t] of array [0..QUEUE-1] of burst_t;
  queued: array [slice_t] of 0..QUEUE;
  own_write: array [slice_t] of array [address_t] of expect_t;
  tracker: array [slice_t] of array [0..BURSTS-1] of burst_t;
  tracked: array [slice_t] of 0..BURSTS;
  fifo_count: array [slice_t] of 0..CREDITS;
  dead: array [slice_t] of boolean;

  -- messages in flight
  grants: array [0..SKID-1] of grant_t;
  granted: 0..SKID;
  skid: array [0..SKID-1] of command_t;
  skidded: 0..SKID;

  -- arbiter and return order
  types: array [slice_t] of array [0..QUEUE-1] of boolean;
  typed: array [slice_t] of 0..QUEUE;
  free_list: array [0..BUFFER-1] of entry_t;
  free_count: 0..BUFFER;
  entries: array [slice_t] of array [0..BUFFER-1] of entry_t;
  entry_count: array [slice_t] of 0..BUFFER;
  held: array [slice_t] of 0..BUFFER;
  fill: array [0..BUFFER-1] of entry_t;
  fill_count: 0..BUFFER;
  entry: array [entry_t] of entry_state_t;
  credits: array [slice_t] of 0..CREDITS;

  -- macro
  memory: array [address_t] of value_t;
  reading: array [0..BUFFER-1] of beat_t;
  read_count: 0..BUFFER;
  executed: array [slice_t] of 0..BURSTS;

function done(s: slice_t): boolean;
begin
  return issued[s] = BURSTS & queued[s] = 0 & tracked[s] = 0 & fifo_count[s] = 0;
end;

function live_links(): 0..SLICES;
var n: 0..SLICES;
begin
  n := 0;
  for s: slice_t do
    if !dead[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_total(): 0..SLICES*BUFFER;
var n: 0..SLICES*BUFFER;
begin
  n := 0;
  for s: slice_t do
    n := n + entry_count[s];
  end;
  return n;
end;

function backlog(s: slice_t): boolean;
begin
  return exists i: 0..BUFFER-1 do i < entry_count[s] & entry[entries[s][i]].filled end;
end;

function eligible(s: slice_t): boolean;
begin
  if typed[s] = 0 | granted + skidded >= SKID then
    return false;
  end;
  if types[s][0] then
    return true;
  end;
  if free_count = 0 | held[s] >= SHARE then
    return false;
  end;
  if FLOOR = 0 then
    return !backlog(s) | free_count > BACKLOG;
  end;
  return held[s] < FLOOR | free_count > BACKLOG;
end;

procedure free_entry(s: slice_t);
var e: entry_t;
begin
  e := entries[s][0];
  entry_count[s] := entry_count[s] - 1;
  for i: 0..BUFFER-1 do
    if i < entry_count[s] then
      entries[s][i] := entries[s][i + 1];
    end;
  end;
  undefine entries[s][entry_count[s]];
  held[s] := held[s] - 1;
  undefine entry[e];
  free_list[free_count] := e;
  free_count := free_count + 1;
end;

-- a beat is delivered to the slice in the step that sends it, and so is its
-- ret_credit later, because no other party can see either while in flight
procedure send_beat(s: slice_t; b: beat_t);
var t: burst_t;
begin
  if credits[s] = 0 then
    error "beat sent without a return credit";
  end;
  credits[s] := credits[s] - 1;

  if tracked[s] = 0 then
    error "return with no outstanding read";
  end;
  if b.slice != s then
    error "return on another slice's link";
  end;
  t := tracker[s][0];
  if b.index != t.index then
    error "returns out of order";
  end;
  if t.kind = READ then
    if t.expect.written then
      if !b.value.written | (b.value.writer = s & b.value.index != t.expect.index) then
        error "read misses its own earlier write";
      end;
    else
      if b.value.written & b.value.writer = s then
        error "read sees its own later write";
      end;
    end;
  end;
  tracked[s] := tracked[s] - 1;
  for i: 0..BURSTS-1 do
    if i < tracked[s] then
      tracker[s][i] := tracker[s][i + 1];
    end;
  end;
  undefine tracker[s][tracked[s]];

  if fifo_count[s] = CREDITS then
    error "return FIFO overflow";
  end;
  fifo_count[s] := fifo_count[s] + 1;
end;

startstate "reset"
var n: 0..BUFFER;
begin
  undefine queue;
  undefine own_write;
  undefine tracker;
  undefine grants;
  undefine skid;
  undefine types;
  undefine free_list;
  undefine entries;
  undefine fill;
  undefine entry;
  undefine memory;
  undefine reading;

  for s: slice_t do
    issued[s] := 0;
    queued[s] := 0;
    for a: address_t do
      own_write[s][a].written := false;
    end;
    tracked[s] := 0;
    fifo_count[s] := 0;
    dead[s] := false;
    typed[s] := 0;
    entry_count[s] := 0;
    held[s] := 0;
    credits[s] := CREDITS;
    executed[s] := 0;
  end;

  n := 0;
  for e: entry_t do
    free_list[n] := e;
    n := n + 1;
  end;
  free_count := BUFFER;

  granted := 0;
  skidded := 0;
  fill_count := 0;
  read_count := 0;
  for a: address_t do
    memory[a].written := false;
  end;
end;

-- slice: a burst enters the output queue and is reported
ruleset s: slice_t; k: kind_t; a: address_t do
  rule "slice queues a burst"
    issued[s] < BURSTS & queued[s] < QUEUE & (k != EMPTY | a = 0)
  ==>
  var b: burst_t;
  begin
    undefine b;
    b.kind := k;
    b.address := a;
    b.index := issued[s];
    if k = WRITE then
      own_write[s][a].written := true;
      own_write[s][a].index := issued[s];
    elsif k = READ then
      b.expect := own_write[s][a];
    end;
    queue[s][queued[s]] := b;
    queued[s] := queued[s] + 1;
    issued[s] := issued[s] + 1;

    -- bst_want and bst_want_write, in the arbiter's type queue in this step
    if typed[s] = QUEUE then
      error "want for a full type queue";
    end;
    types[s][typed[s]] := (k = WRITE);
    typed[s] := typed[s] + 1;
  end;
end;

-- arbiter: grant the oldest reported burst, reserving an entry for a read
ruleset s: slice_t do
  rule "arbiter grants"
    eligible(s)
  ==>
  var write: boolean;
      e: entry_t;
  begin
    write := types[s][0];
    typed[s] := typed[s] - 1;
    for i: 0..QUEUE-1 do
      if i < typed[s] then
        types[s][i] := types[s][i + 1];
      end;
    end;
    undefine types[s][typed[s]];

    if !write then
      e := free_list[0];
      free_count := free_count - 1;
      for i: 0..BUFFER-1 do
        if i < free_count then
          free_list[i] := free_list[i + 1];
        end;
      end;
      undefine free_list[free_count];

      entry[e].owner := s;
      entry[e].filled := false;
      entries[s][entry_count[s]] := e;
      entry_count[s] := entry_count[s] + 1;
      held[s] := held[s] + 1;
      fill[fill_count] := e;
      fill_count := fill_count + 1;
    end;

    grants[granted].slice := s;
    grants[granted].write := write;
    granted := granted + 1;
  end;
end;

-- slice: bst_grant launches the oldest queued burst
ruleset s: slice_t do
  rule "slice launches"
    granted > 0 & grants[0].slice = s
  ==>
  var b: burst_t;
      c: command_t;
  begin
    if queued[s] = 0 then
      error "grant with no queued burst";
    end;
    b := queue[s][0];
    if grants[0].write != (b.kind = WRITE) then
      error "grant for a burst of the other type";
    end;

    queued[s] := queued[s] - 1;
    for i: 0..QUEUE-1 do
      if i < queued[s] then
        queue[s][i] := queue[s][i + 1];
      end;
    end;
    undefine queue[s][queued[s]];

    granted := granted - 1;
    for i: 0..SKID-1 do
      if i < granted then
        grants[i] := grants[i + 1];
      end;
    end;
    undefine grants[granted];

    if b.kind != WRITE then
      tracker[s][tracked[s]] := b;
      tracked[s] := tracked[s] + 1;
    end;

    c.slice := s;
    c.kind := b.kind;
    c.address := b.address;
    c.index := b.index;
    skid[skidded] := c;
    skidded := skidded + 1;
  end;
end;

-- macro: takes the skid head while cmd_ready is high, and executes in order
rule "macro accepts"
  skidded > 0
==>
var c: command_t;
    b: beat_t;
begin
  c := skid[0];
  skidded := skidded - 1;
  for i: 0..SKID-1 do
    if i < skidded then
      skid[i] := skid[i + 1];
    end;
  end;
  undefine skid[skidded];

  if c.index != executed[c.slice] then
    error "slice bursts reach the macro out of order";
  end;
  executed[c.slice] := executed[c.slice] + 1;

  if c.kind = WRITE then
    memory[c.address].written := true;
    memory[c.address].writer := c.slice;
    memory[c.address].index := c.index;
  else
    b.slice := c.slice;
    b.index := c.index;
    b.value := memory[c.address];
    reading[read_count] := b;
    read_count := read_count + 1;
  end;
end;

-- return order: rd_valid fills the oldest reserved entry, or bypasses it
rule "read data captured"
  read_count > 0
==>
var b: beat_t;
    e: entry_t;
    s: slice_t;
begin
  b := reading[0];
  read_count := read_count - 1;
  for i: 0..BUFFER-1 do
    if i < read_count then
      reading[i] := reading[i + 1];
    end;
  end;
  undefine reading[read_count];

  if fill_count = 0 then
    error "read data with no reserved entry";
  end;
  e := fill[0];
  fill_count := fill_count - 1;
  for i: 0..BUFFER-1 do
    if i < fill_count then
      fill[i] := fill[i + 1];
    end;
  end;
  undefine fill[fill_count];

  s := entry[e].owner;
  if s != b.slice then
    error "read data fill another slice's entry";
  end;

  if entries[s][0] = e & credits[s] > 0 then
    free_entry(s);
    send_beat(s, b);
  else
    entry[e].filled := true;
    entry[e].beat := b;
  end;
end;

-- return order: drain the head of a slice's queue on a return credit
ruleset s: slice_t do
  rule "buffer drains"
    entry_count[s] > 0 & credits[s] > 0 & entry[entries[s][0]].filled
  ==>
  var b: beat_t;
  begin
    b := entry[entries[s][0]].beat;
    free_entry(s);
    send_beat(s, b);
  end;
end;

-- return link: the network takes a beat, or the link stalls for good
-- (a stall that ends is a delay, which interleaving already covers)
ruleset s: slice_t do
  rule "link accepts"
    !dead[s] & fifo_count[s] > 0
  ==>
  begin
    fifo_count[s] := fifo_count[s] - 1;

    if credits[s] = CREDITS then
      error "credit beyond the return FIFO";
    end;
    credits[s] := credits[s] + 1;
  end;

  rule "link stops"
    !dead[s] & live_links() > 1
  ==>
  begin
    dead[s] := true;
  end;
end;

-- the only rule once every slice is done or stalled, so that the checker
-- reports any other state without a successor as a deadlock
rule "finished"
  forall s: slice_t do done(s) | dead[s] end
==>
begin
end;

invariant "share bound"
  forall s: slice_t do held[s] <= SHARE end;

invariant "held count matches the slice queue"
  forall s: slice_t do held[s] = entry_count[s] end;

invariant "every entry free or held once"
  free_count + held_total() = BUFFER
  & forall e: entry_t do
      (exists i: 0..BUFFER-1 do i < free_count & free_list[i] = e end)
      != (exists s: slice_t do exists i: 0..BUFFER-1 do i < entry_count[s] & entries[s][i] = e end end)
    end;

invariant "skid within its depth"
  granted + skidded <= SKID;

invariant "a waiting write is never held back"
  forall s: slice_t do
    (typed[s] > 0 & types[s][0] & granted + skidded < SKID) -> eligible(s)
  end;
