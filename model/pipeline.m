const
  tag_count: 2;
  window_count: 2;
  slot_count: 2;
  queue_depth: 1;
  window_length: 2;
  max_wait: 3;
  max_events: 2;

type
  tag_id: scalarset(tag_count);
  window_id: 0..window_count-1;
  slot_id: 0..slot_count-1;
  stage_id: 3..8;
  side_t: enum {host, device};
  kind_t: enum {command, rtt, data, response};
  direction: enum {data_in, data_out};
  offset_t: 0..window_length;
  entry_id: 0..queue_depth-1;
  fill_t: 0..queue_depth;
  wait_t: 0..max_wait;
  older_t: 0..3;
  port_use_t: 0..2;

  event_t: record
    kind: kind_t;
    tag: tag_id;
    read: boolean;
    dir: direction;
    offset: offset_t;
  end;

  queued_t: record
    event: event_t;
    wait: wait_t;
    passed: boolean;
  end;

  -- open, slot held, slot, first data seen
  task_word_t: record
    open: boolean;
    has_slot: boolean;
    slot: slot_id;
    data_seen: boolean;
  end;

  window_t: record
    valid: boolean;
    tag: tag_id;
    dir: direction;
    next: offset_t;
  end;

  slot_t: record
    valid: boolean;
    tag: tag_id;
  end;

  task_write_t: record
    valid: boolean;
    tag: tag_id;
    word: task_word_t;
  end;

  clear_t: record
    valid: boolean;
    slot: slot_id;
  end;

  outcome_t: record
    unexpected: boolean;
    reused: boolean;
    untracked: boolean;
    table_full: boolean;
    window_done: boolean;
    no_slot: boolean;
    touched: boolean;
    entry: window_id;
    slot: slot_id;
  end;

  op_t: record
    valid: boolean;
    event: event_t;
    older: older_t;

    -- window cycle one
    open: boolean;
    match: array[window_id] of boolean;
    free: array[window_id] of boolean;
    sum: offset_t;

    -- sram read, then merged
    task_word: task_word_t;

    -- update
    outcome: outcome_t;
    writes_task: boolean;
    task_new: task_word_t;
    writes_rtt: boolean;
    sets_slot: boolean;
    clears_slot: boolean;
    old_slot: slot_id;

    -- what the sequential model gave at issue
    expect: outcome_t;
    expect_task: task_word_t;
  end;

  queue_t: record
    fill: fill_t;
    entry: array[entry_id] of queued_t;
  end;

  task_table_t: array[tag_id] of task_word_t;
  window_table_t: array[window_id] of window_t;
  slot_table_t: array[slot_id] of slot_t;

var
  -- issue slot on even cycles
  parity: 0..1;
  priority: side_t;
  last_grant: side_t;
  queue: array[side_t] of queue_t;
  pipe: array[stage_id] of op_t;

  -- sram and the open-task write register
  task_sram: task_table_t;
  task_write: task_write_t;
  slot_sram: slot_table_t;
  clear_pending: clear_t;

  -- flops
  open_flag: array[tag_id] of boolean;
  window: window_table_t;
  occupied: array[slot_id] of boolean;

  -- sequential model
  ref_task: task_table_t;
  ref_window: window_table_t;
  ref_slot: slot_table_t;

procedure close_word(var x: task_word_t);
begin
  undefine x;
  x.open := false;
end;

procedure free_window(var x: window_t);
begin
  undefine x;
  x.valid := false;
end;

procedure free_slot(var x: slot_t);
begin
  undefine x;
  x.valid := false;
end;

function from_host(e: event_t): boolean;
begin
  return e.kind = command | (e.kind = data & e.dir = data_out);
end;

-- one event applied in issue order, as the specification reads
procedure sequential(var x: outcome_t; e: event_t);
var
  t: tag_id;
  found: boolean;
begin
  clear x;
  undefine x.entry;
  undefine x.slot;
  t := e.tag;
  if e.kind != command & !ref_task[t].open then
    x.unexpected := true;
    x.untracked := e.kind = data;
    return;
  end;

  switch e.kind
  case command:
    x.reused := ref_task[t].open;
    if x.reused then
      for w: window_id do
        if ref_window[w].valid & ref_window[w].tag = t then
          free_window(ref_window[w]);
        end;
      end;
      if ref_task[t].has_slot then
        free_slot(ref_slot[ref_task[t].slot]);
      end;
    end;
    undefine ref_task[t];
    ref_task[t].open := true;
    ref_task[t].data_seen := false;
    ref_task[t].has_slot := false;
    for s: slot_id do
      if !ref_task[t].has_slot & !ref_slot[s].valid then
        ref_slot[s].valid := true;
        ref_slot[s].tag := t;
        ref_task[t].has_slot := true;
        ref_task[t].slot := s;
        x.slot := s;
      end;
    end;
    x.no_slot := !ref_task[t].has_slot;
    if e.read then
      found := false;
      for w: window_id do
        if !found & !ref_window[w].valid then
          found := true;
          ref_window[w].valid := true;
          ref_window[w].tag := t;
          ref_window[w].dir := data_in;
          ref_window[w].next := 0;
          x.touched := true;
          x.entry := w;
        end;
      end;
      x.table_full := !found;
    end;

  case rtt:
    found := false;
    for w: window_id do
      if !found & !ref_window[w].valid then
        found := true;
        ref_window[w].valid := true;
        ref_window[w].tag := t;
        ref_window[w].dir := data_out;
        ref_window[w].next := 0;
        x.touched := true;
        x.entry := w;
      end;
    end;
    x.table_full := !found;

  case data:
    found := false;
    for w: window_id do
      if !found & ref_window[w].valid & ref_window[w].tag = t & ref_window[w].dir = e.dir & ref_window[w].next = e.offset then
        found := true;
        x.touched := true;
        x.entry := w;
        ref_window[w].next := e.offset + 1;
        if ref_window[w].next = window_length then
          x.window_done := true;
          free_window(ref_window[w]);
        end;
      end;
    end;
    x.untracked := !found;
    ref_task[t].data_seen := true;

  case response:
    for w: window_id do
      if ref_window[w].valid & ref_window[w].tag = t then
        free_window(ref_window[w]);
      end;
    end;
    if ref_task[t].has_slot then
      free_slot(ref_slot[ref_task[t].slot]);
    end;
    ref_task[t].open := false;
  end;
end;

-- 3: sram read at the edge ending the cycle, window cycle one
procedure search(var o: op_t; var reads: port_use_t);
var
  e: event_t;
begin
  e := o.event;
  reads := reads + 1;
  o.task_word := task_sram[e.tag];
  o.open := open_flag[e.tag];

  for w: window_id do
    alias x: window[w] do
      switch e.kind
      case data:
        o.match[w] := x.valid & x.tag = e.tag & x.dir = e.dir & x.next = e.offset;
      case command, response:
        o.match[w] := x.valid & x.tag = e.tag;
      else
        o.match[w] := false;
      end;
      o.free[w] := !x.valid | (e.kind = command & o.match[w]);
    end;
  end;
  if e.kind = data then
    o.sum := e.offset + 1;
  end;
  if e.kind = data & pipe[5].valid & pipe[5].outcome.touched then
    if o.match[pipe[5].outcome.entry] then
      cover "search hits the entry written by the previous op" true;
    end;
  end;
end;

-- 4: window cycle two, where allocations, frees and open bits take effect
procedure select(var o: op_t);
var
  e: event_t;
  found: boolean;
begin
  e := o.event;
  clear o.outcome;
  undefine o.outcome.entry;
  undefine o.outcome.slot;
  found := false;

  switch e.kind
  case data:
    if o.match[0] & o.match[1] then
      cover "two entries match" true;
    end;
    for w: window_id do
      if !found & o.match[w] then
        found := true;
        o.outcome.touched := true;
        o.outcome.entry := w;
        window[w].next := o.sum;
        if o.sum = window_length then
          o.outcome.window_done := true;
          free_window(window[w]);
        end;
      end;
    end;
    o.outcome.untracked := !found;

  case command, response:
    for w: window_id do
      if o.match[w] then
        free_window(window[w]);
      end;
    end;
  end;

  if e.kind = command then
    open_flag[e.tag] := true;
  end;
  if e.kind = response then
    open_flag[e.tag] := false;
  end;

  if (e.kind = command & e.read) | (e.kind = rtt & o.open) then
    for w: window_id do
      if !found & o.free[w] then
        found := true;
        o.outcome.touched := true;
        o.outcome.entry := w;
        window[w].valid := true;
        window[w].tag := e.tag;
        window[w].next := 0;
        if e.kind = rtt then
          window[w].dir := data_out;
        else
          window[w].dir := data_in;
        end;
      end;
    end;
    o.outcome.table_full := !found;
    if !found then
      cover "table full" true;
    end;
  end;

  assert o.outcome.touched = o.expect.touched "window touched differs from the sequential model";
  assert o.outcome.touched -> o.outcome.entry = o.expect.entry "window entry differs from the sequential model";
  assert o.outcome.window_done = o.expect.window_done "window_done differs from the sequential model";
  assert o.outcome.table_full = o.expect.table_full "table_full differs from the sequential model";
  undefine o.match;
  undefine o.free;
  undefine o.sum;
end;

-- 5 and 6: the sram read misses the writes of the two operations ahead, and the write
-- register holds the older one in stage 5 and the newer one in stage 6
procedure bypass(var o: op_t; late: boolean);
var
  t: tag_id;
begin
  t := o.event.tag;
  if task_write.valid & task_write.tag = t then
    if late & o.task_word != task_write.word then
      cover "open-task word served late" true;
    end;
    if !late & o.task_word != task_write.word then
      cover "open-task word served early" true;
    end;
    o.task_word := task_write.word;
  end;
  if late then
    assert o.open = o.expect_task.open "open flag differs from the sequential model";
    if o.open then
      assert o.task_word = o.expect_task "open-task word seen differs from the sequential model";
    else
      -- a closed tag's word is stale, so any read of it past here is an error
      undefine o.task_word;
    end;
    undefine o.expect_task;
  end;
end;

-- 7: update, write registers loaded at the edge ending the cycle
procedure update(var o: op_t);
var
  e: event_t;
  word: task_word_t;
begin
  e := o.event;
  word := o.task_word;
  o.outcome.unexpected := e.kind != command & !o.open;
  o.outcome.untracked := o.outcome.untracked | (e.kind = data & o.outcome.unexpected);
  o.outcome.reused := e.kind = command & o.open;
  o.writes_task := e.kind = command | (o.open & e.kind = data);
  o.writes_rtt := e.kind = command | (o.open & e.kind = rtt);
  o.sets_slot := false;
  o.clears_slot := false;
  o.task_new := word;

  switch e.kind
  case command:
    if o.outcome.reused & word.has_slot then
      occupied[word.slot] := false;
      o.clears_slot := true;
      o.old_slot := word.slot;
    end;
    undefine o.task_new;
    o.task_new.open := true;
    o.task_new.data_seen := false;
    o.task_new.has_slot := false;
    for s: slot_id do
      if !o.task_new.has_slot & !occupied[s] then
        occupied[s] := true;
        o.task_new.has_slot := true;
        o.task_new.slot := s;
        o.outcome.slot := s;
        o.sets_slot := true;
      end;
    end;
    o.outcome.no_slot := !o.task_new.has_slot;
  case data:
    o.task_new.data_seen := true;
  case response:
    if o.open & word.has_slot then
      occupied[word.slot] := false;
      o.clears_slot := true;
      o.old_slot := word.slot;
    end;
  end;

  -- only a command, which rewrites all of it, may use a closed tag's word
  if !o.open & e.kind != command then
    assert !o.writes_task & !o.clears_slot "closed tag's open-task word used by other than a command";
  end;

  if o.writes_task then
    task_write.valid := true;
    task_write.tag := e.tag;
    task_write.word := o.task_new;
  else
    undefine o.task_new;
  end;

  assert o.outcome.untracked = o.expect.untracked "untracked differs from the sequential model";
  assert o.outcome.unexpected = o.expect.unexpected "unexpected differs from the sequential model";
  assert o.outcome.reused = o.expect.reused "reused differs from the sequential model";
  assert o.outcome.no_slot = o.expect.no_slot "no_slot differs from the sequential model";
  assert o.sets_slot -> o.outcome.slot = o.expect.slot "slot differs from the sequential model";
  undefine o.open;
  undefine o.task_word;
  undefine o.expect;
end;

-- 8: sram writes at the edge ending the cycle, trace buffer write
procedure write_back(var o: op_t; var task_writes: port_use_t; var rtt_writes: port_use_t; var slot_writes: port_use_t);
var
  t: tag_id;
begin
  t := o.event.tag;
  if o.writes_task then
    task_writes := task_writes + 1;
    task_sram[t] := o.task_new;
  end;
  if o.writes_rtt then
    rtt_writes := rtt_writes + 1;
  end;

  -- the new slot first; a reused tag's old slot in the next cycle, unless it is the new one
  if o.sets_slot then
    slot_writes := slot_writes + 1;
    slot_sram[o.task_new.slot].valid := true;
    slot_sram[o.task_new.slot].tag := t;
    if o.clears_slot & o.old_slot != o.task_new.slot then
      cover "old slot cleared in the next cycle" true;
      clear_pending.valid := true;
      clear_pending.slot := o.old_slot;
    end;
  elsif o.clears_slot then
    slot_writes := slot_writes + 1;
    free_slot(slot_sram[o.old_slot]);
  end;
end;

procedure trace(var o: op_t);
begin
  assert o.older = 0 "record written ahead of an older one";
  for s: stage_id do
    if s < 8 & pipe[s].valid then
      pipe[s].older := pipe[s].older - 1;
    end;
  end;
  undefine o;
  o.valid := false;
end;

procedure issue();
var
  side: side_t;
  opposite: side_t;
  head: queued_t;
  o: op_t;
  older: older_t;
begin
  if queue[host].fill = 0 & queue[device].fill = 0 then
    return;
  end;
  if queue[priority].fill > 0 then
    side := priority;
  elsif priority = host then
    side := device;
  else
    side := host;
  end;
  if side = host then
    opposite := device;
  else
    opposite := host;
  end;
  if queue[host].fill > 0 & queue[device].fill > 0 then
    assert side != last_grant "round robin passed over a waiting side twice";
  end;
  last_grant := side;
  priority := opposite;

  head := queue[side].entry[0];
  for i: entry_id do
    if i < queue_depth - 1 then
      queue[side].entry[i] := queue[side].entry[i + 1];
    end;
  end;
  undefine queue[side].entry[queue_depth - 1];
  queue[side].fill := queue[side].fill - 1;
  for d: side_t do
    for i: entry_id do
      if i < queue[d].fill then
        queue[d].entry[i].passed := true;
      end;
    end;
  end;

  -- cycles from stage 1, which registers the event, to the trace buffer write
  assert head.passed | head.wait + 8 <= 9 "uncontended event slower than 9 cycles";
  if head.wait = max_wait then
    cover "longest wait" true;
  end;

  if pipe[5].valid & pipe[5].event.tag = head.event.tag & from_host(pipe[5].event) != from_host(head.event) then
    cover "one tag from both sides in adjacent slots" true;
  end;

  older := 0;
  for s: stage_id do
    if pipe[s].valid then
      older := older + 1;
    end;
  end;
  undefine o;
  o.valid := true;
  o.event := head.event;
  o.older := older;
  o.expect_task := ref_task[o.event.tag];
  sequential(o.expect, o.event);
  pipe[3] := o;
end;

-- events in the queues and the pipeline
function in_system(): 0..8;
var
  n: 0..8;
begin
  n := queue[host].fill + queue[device].fill;
  for s: stage_id do
    if pipe[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function can_arrive(side: side_t): boolean;
begin
  return queue[side].fill = queue_depth | in_system() < max_events;
end;

procedure arrive(side: side_t; e: event_t);
begin
  if queue[side].fill = queue_depth then
    cover "header dropped" true;
    return;
  end;
  if in_system() >= max_events then
    return;
  end;
  alias x: queue[side].entry[queue[side].fill] do
    x.event := e;
    x.wait := 0;
    x.passed := false;
  end;
  queue[side].fill := queue[side].fill + 1;
end;

function drained(): boolean;
begin
  return !clear_pending.valid & forall s: stage_id do !pipe[s].valid end;
end;

procedure forget_writes();
begin
  if task_write.valid then
    assert task_sram[task_write.tag] = task_write.word "open-task write register differs from its sram word";
  end;
  undefine task_write;
  task_write.valid := false;
end;

procedure cycle(side: side_t; arrival: boolean; e: event_t);
var
  reads: port_use_t;
  task_writes: port_use_t;
  rtt_writes: port_use_t;
  slot_writes: port_use_t;
begin
  reads := 0;
  task_writes := 0;
  rtt_writes := 0;
  slot_writes := 0;

  if clear_pending.valid then
    slot_writes := slot_writes + 1;
    free_slot(slot_sram[clear_pending.slot]);
    undefine clear_pending;
    clear_pending.valid := false;
  end;

  -- each stage sees flops and sram as they were at the last edge
  if pipe[3].valid then
    assert !pipe[4].valid "search reads window state older than the previous update";
    search(pipe[3], reads);
  end;
  if pipe[4].valid then
    select(pipe[4]);
  end;
  if pipe[5].valid then
    bypass(pipe[5], false);
  end;
  if pipe[6].valid then
    bypass(pipe[6], true);
  end;
  if pipe[7].valid then
    update(pipe[7]);
  end;
  if pipe[8].valid then
    write_back(pipe[8], task_writes, rtt_writes, slot_writes);
    trace(pipe[8]);
  end;
  assert reads + task_writes <= 1 "open-task sram port used twice in one cycle";
  assert reads + rtt_writes <= 1 "rtt history sram port used twice in one cycle";
  assert slot_writes <= 1 "lun queue sram port used twice in one cycle";

  -- edge
  for s := 8 to 4 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  undefine pipe[3];
  pipe[3].valid := false;

  if parity = 0 then
    issue();
  end;

  for d: side_t do
    for i: entry_id do
      if i < queue[d].fill then
        assert queue[d].entry[i].wait < max_wait "event waits too long";
        queue[d].entry[i].wait := queue[d].entry[i].wait + 1;
      end;
    end;
  end;
  if arrival then
    arrive(side, e);
  end;
  parity := 1 - parity;

  -- once no read in flight can miss a landed write, its register only repeats the sram,
  -- so the model forgets it
  if forall s: stage_id do !pipe[s].valid | s = 7 end then
    forget_writes();
  end;
end;

startstate
begin
  parity := 0;
  priority := host;
  last_grant := device;
  for side: side_t do
    undefine queue[side];
    queue[side].fill := 0;
  end;
  for s: stage_id do
    undefine pipe[s];
    pipe[s].valid := false;
  end;

  -- as left by the initialization sweep
  for t: tag_id do
    open_flag[t] := false;
    close_word(task_sram[t]);
    close_word(ref_task[t]);
  end;
  undefine task_write;
  task_write.valid := false;
  undefine clear_pending;
  clear_pending.valid := false;
  for w: window_id do
    free_window(window[w]);
    free_window(ref_window[w]);
  end;
  for s: slot_id do
    free_slot(slot_sram[s]);
    free_slot(ref_slot[s]);
    occupied[s] := false;
  end;
end;

rule "no header"
var
  e: event_t;
begin
  undefine e;
  cycle(host, false, e);
end;

ruleset t: tag_id; read: boolean do
  rule "command"
    can_arrive(host)
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := command;
    e.tag := t;
    e.read := read;
    cycle(host, true, e);
  end;
end;

ruleset t: tag_id; side: side_t; offset: 0..1 do
  rule "data"
    can_arrive(side)
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := data;
    e.tag := t;
    e.offset := offset;
    if side = host then
      e.dir := data_out;
    else
      e.dir := data_in;
    end;
    cycle(side, true, e);
  end;
end;

ruleset t: tag_id; kind: kind_t do
  rule "device"
    (kind = rtt | kind = response) & can_arrive(device)
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.kind := kind;
    e.tag := t;
    cycle(device, true, e);
  end;
end;

invariant "drained pipeline holds the sequential model's windows"
  drained() -> window = ref_window;

invariant "drained pipeline holds the sequential model's open-task table"
  drained() -> forall t: tag_id do
    open_flag[t] = ref_task[t].open & (ref_task[t].open -> task_sram[t] = ref_task[t])
  end;

invariant "drained pipeline holds the sequential model's lun queue"
  drained() -> slot_sram = ref_slot & forall s: slot_id do occupied[s] = ref_slot[s].valid end;

invariant "window owned by an open task"
  forall w: window_id do
    (ref_window[w].valid -> ref_task[ref_window[w].tag].open) & (window[w].valid -> open_flag[window[w].tag])
  end;

invariant "slot owned by the open task that records it"
  forall s: slot_id do
    ref_slot[s].valid -> ref_task[ref_slot[s].tag].open & ref_task[ref_slot[s].tag].has_slot & ref_task[ref_slot[s].tag].slot = s
  end;
