-- one firing of the rule is one clk cycle

const
  SLICES: 2;
  BUFFER: 3;
  SHARE: 2;
  CREDITS: 2;
  TRACKER: 3;

type
  slice_t: 0..SLICES-1;
  entry_t: 0..BUFFER-1;
  choice_t: 0..SLICES;

  -- data names the read by the entry that its grant reserved
  stage_t: record
    valid: boolean;
    slice: slice_t;
    entry: entry_t;
    data: entry_t;
  end;

var
  -- 1 at WORDS_PER_PASS 16, 2 at 8
  spacing: 1..2;

  -- bst_grant to launch
  launch: array [1..2] of stage_t;

  -- return order tables
  free_list: array [0..BUFFER-1] of entry_t;
  free_count: 0..BUFFER;
  queue: array [slice_t] of array [0..BUFFER-1] of entry_t;
  queued: array [slice_t] of 0..BUFFER;
  held: array [slice_t] of 0..BUFFER;
  fill: array [0..BUFFER-1] of entry_t;
  fill_count: 0..BUFFER;
  owner: array [entry_t] of slice_t;
  filled: array [entry_t] of boolean;
  contents: array [entry_t] of entry_t;
  credits: array [slice_t] of 0..CREDITS;

  -- reads at the macro, in command order
  macro: array [0..BUFFER-1] of entry_t;
  macro_count: 0..BUFFER;

  -- capture, buffer read, return bus, spine and slice input registers
  capture: stage_t;
  buffer_read: stage_t;
  bus: stage_t;
  spine: stage_t;
  arrival: stage_t;

  -- slices
  tracker: array [slice_t] of array [0..TRACKER-1] of entry_t;
  tracked: array [slice_t] of 0..TRACKER;
  fifo_count: array [slice_t] of 0..CREDITS;
  credit_return: array [slice_t] of array [1..2] of boolean;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.slice;
  undefine x.entry;
  undefine x.data;
end;

procedure set_stage(var x: stage_t; s: slice_t; e: entry_t; d: entry_t);
begin
  x.valid := true;
  x.slice := s;
  x.entry := e;
  x.data := d;
end;

function head_filled(s: slice_t): boolean;
begin
  return queued[s] > 0 & filled[queue[s][0]];
end;

function in_queue(e: entry_t): boolean;
begin
  return exists s: slice_t do exists i: 0..BUFFER-1 do i < queued[s] & queue[s][i] = e end end;
end;

function in_free_list(e: entry_t): boolean;
begin
  return exists i: 0..BUFFER-1 do i < free_count & free_list[i] = e end;
end;

function in_fill(e: entry_t): boolean;
begin
  return exists i: 0..BUFFER-1 do i < fill_count & fill[i] = e end;
end;

function launching(): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 1..2 do
    if launch[i].valid then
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
    n := n + queued[s];
  end;
  return n;
end;

function bypass_now(): boolean;
begin
  return capture.valid & queued[capture.slice] > 0
    & queue[capture.slice][0] = capture.entry & credits[capture.slice] > 0
    & !buffer_read.valid
    & (spacing = 1 | !bus.valid | bus.slice != capture.slice);
end;

function drain_ok(t: slice_t): boolean;
begin
  return head_filled(t) & credits[t] > 0
    & (spacing = 1 | ((!buffer_read.valid | buffer_read.slice != t)
                      & !(bypass_now() & capture.slice = t)));
end;

function ready_bit(mask: 0..(1 << SLICES) - 1; t: slice_t): boolean;
begin
  return (mask >> t) % 2 = 1;
end;

function idle(): boolean;
begin
  return free_count = BUFFER & !capture.valid & !buffer_read.valid & !bus.valid
    & !spine.valid & !arrival.valid
    & forall s: slice_t do tracked[s] = 0 & fifo_count[s] = 0 & credits[s] = CREDITS end;
end;

-- remove the head of a slice's queue and return its entry to the free list
procedure release(s: slice_t);
var e: entry_t;
begin
  if credits[s] = 0 then
    error "beat sent without a return credit";
  end;
  credits[s] := credits[s] - 1;

  e := queue[s][0];
  queued[s] := queued[s] - 1;
  for i: 0..BUFFER-1 do
    if i < queued[s] then
      queue[s][i] := queue[s][i + 1];
    end;
  end;
  undefine queue[s][queued[s]];
  held[s] := held[s] - 1;
  filled[e] := false;
  undefine contents[e];
  undefine owner[e];
  free_list[free_count] := e;
  free_count := free_count + 1;
end;

ruleset pass: 1..2 do
  startstate "reset"
  begin
    spacing := pass;
    for i: 1..2 do
      clear_stage(launch[i]);
    end;
    for e: entry_t do
      free_list[e] := e;
      filled[e] := false;
    end;
    free_count := BUFFER;
    undefine queue;
    undefine fill;
    undefine owner;
    undefine contents;
    undefine macro;
    undefine tracker;
    fill_count := 0;
    macro_count := 0;
    for s: slice_t do
      queued[s] := 0;
      held[s] := 0;
      credits[s] := CREDITS;
      tracked[s] := 0;
      fifo_count[s] := 0;
      for i: 1..2 do
        credit_return[s][i] := false;
      end;
    end;
    clear_stage(capture);
    clear_stage(buffer_read);
    clear_stage(bus);
    clear_stage(spine);
    clear_stage(arrival);
  end;
end;

-- inputs of one cycle: a read grant (SLICES for none), rd_valid, rsp_ready of
-- each slice, and the slice whose queue head is read from the buffer
ruleset grant: choice_t; rd_valid: boolean; ready_mask: 0..(1 << SLICES) - 1; drain: choice_t do
  rule "clk"
    (grant = SLICES | (free_count > 0 & held[grant] < SHARE))
    & (!rd_valid | macro_count > launching())
    & ((drain = SLICES) = !(exists t: slice_t do drain_ok(t) end))
    & (drain = SLICES | drain_ok(drain))
  ==>
  var bypass: boolean;
      s: slice_t;
      e: entry_t;
      ready: array [slice_t] of boolean;
      next_capture: stage_t;
      next_buffer_read: stage_t;
      next_bus: stage_t;
  begin
    bypass := bypass_now();
    for t: slice_t do
      ready[t] := ready_bit(ready_mask, t);
    end;
    clear_stage(next_capture);
    clear_stage(next_buffer_read);
    clear_stage(next_bus);

    -- slices: read reorder pops the tracker, beats wait for rsp_ready
    if arrival.valid then
      s := arrival.slice;
      if tracked[s] = 0 then
        error "return with no outstanding read";
      end;
      if tracker[s][0] != arrival.data then
        error "returns out of order";
      end;
      tracked[s] := tracked[s] - 1;
      for i: 0..TRACKER-1 do
        if i < tracked[s] then
          tracker[s][i] := tracker[s][i + 1];
        end;
      end;
      undefine tracker[s][tracked[s]];
    end;

    for t: slice_t do
      if credit_return[t][2] then
        if credits[t] = CREDITS then
          error "credit beyond the return FIFO";
        end;
        credits[t] := credits[t] + 1;
      end;
      credit_return[t][2] := credit_return[t][1];
      credit_return[t][1] := ready[t] & fifo_count[t] > 0;
      if ready[t] & fifo_count[t] > 0 then
        fifo_count[t] := fifo_count[t] - 1;
      end;
    end;

    if arrival.valid then
      if fifo_count[arrival.slice] = CREDITS then
        error "return FIFO overflow";
      end;
      fifo_count[arrival.slice] := fifo_count[arrival.slice] + 1;
    end;

    if launch[2].valid then
      s := launch[2].slice;
      if tracked[s] = TRACKER then
        error "read tracker overflow";
      end;
      tracker[s][tracked[s]] := launch[2].data;
      tracked[s] := tracked[s] + 1;
    end;

    -- capture register: straight onto the return bus, or into the buffer
    if capture.valid then
      s := capture.slice;
      e := capture.entry;
      if !in_queue(e) | filled[e] | owner[e] != s then
        error "write to an entry that is free or already filled";
      end;
      if bypass then
        if queue[s][0] != e then
          error "bypass overtakes an older entry";
        end;
        set_stage(next_bus, s, e, capture.data);
        release(s);
      else
        filled[e] := true;
        contents[e] := capture.data;
      end;
    end;

    -- buffer read of one slice's queue head, on the bus two cycles later
    if drain != SLICES then
      s := drain;
      e := queue[s][0];
      if !filled[e] then
        error "buffer read of an entry that is not filled";
      end;
      set_stage(next_buffer_read, s, e, contents[e]);
      release(s);
    end;

    -- return bus, spine and slice input registers
    if buffer_read.valid then
      if next_bus.valid then
        error "two beats on the return bus in one cycle";
      end;
      next_bus := buffer_read;
    end;
    if spacing = 2 & next_bus.valid & bus.valid & next_bus.slice = bus.slice then
      error "bursts closer than the slice's spacing";
    end;
    arrival := spine;
    spine := bus;
    bus := next_bus;
    buffer_read := next_buffer_read;

    -- rd_valid fills the oldest reserved entry in command order
    if rd_valid then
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
      set_stage(next_capture, owner[e], e, macro[0]);
      macro_count := macro_count - 1;
      for i: 0..BUFFER-1 do
        if i < macro_count then
          macro[i] := macro[i + 1];
        end;
      end;
      undefine macro[macro_count];
    end;
    capture := next_capture;

    -- arbiter: a read grant reserves an entry
    launch[2] := launch[1];
    clear_stage(launch[1]);
    if grant != SLICES then
      e := free_list[0];
      free_count := free_count - 1;
      for i: 0..BUFFER-1 do
        if i < free_count then
          free_list[i] := free_list[i + 1];
        end;
      end;
      undefine free_list[free_count];
      owner[e] := grant;
      queue[grant][queued[grant]] := e;
      queued[grant] := queued[grant] + 1;
      held[grant] := held[grant] + 1;
      fill[fill_count] := e;
      fill_count := fill_count + 1;
      macro[macro_count] := e;
      macro_count := macro_count + 1;
      set_stage(launch[1], grant, e, e);
    end;
  end;
end;

invariant "share bound"
  forall s: slice_t do held[s] <= SHARE end;

invariant "held count matches the slice queue"
  forall s: slice_t do held[s] = queued[s] end;

invariant "every entry free or held once"
  free_count + held_total() = BUFFER
  & forall e: entry_t do in_free_list(e) != in_queue(e) end;

invariant "fill order holds reserved entries that are not filled"
  forall e: entry_t do in_fill(e) -> (in_queue(e) & !filled[e]) end;

liveness "every read returns"
  idle();
