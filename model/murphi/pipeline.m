-- Buffer pipeline

const
  CHANNELS: 2;
  BANKS: 2;
  LINES: 5;
  LOW_BANK_LINES: 2;
  MAX_LINES: 3;
  LATE_DEPTH: 3;
  ISSUE_DEPTH: 2;
  SEQUENCES: LINES;
  NEW_HEADS: 0;
  RETURNED_HEADS: 1;

type
  channel_t: scalarset(CHANNELS);
  bank_t: 0..BANKS-1;
  line_t: scalarset(LINES);
  length_t: 1..MAX_LINES;
  position_t: 0..MAX_LINES-1;
  line_count_t: 0..MAX_LINES;
  sequence_t: 0..SEQUENCES-1;
  late_slot_t: 0..LATE_DEPTH-1;
  late_count_t: 0..LATE_DEPTH;
  issue_slot_t: 0..ISSUE_DEPTH-1;
  issue_count_t: 0..ISSUE_DEPTH;
  packet_count_t: 0..LINES;
  macro_t: 0..1;

  descriptor_t: record
    first: line_t;
    length: length_t;
    last: line_t;
  end;

  entry_kind_t: enum { pair, successor };

  -- A pair entry holds the next two lines, a successor entry the channel's next descriptor
  entry_t: record
    kind: entry_kind_t;
    second: line_t;
    third_valid: boolean;
    third: line_t;
    descriptor: descriptor_t;
  end;

  late_write_t: record
    line: line_t;
    entry: entry_t;
  end;

  late_queue_t: record
    count: late_count_t;
    slots: array [late_slot_t] of late_write_t;
  end;

  context_t: record
    open: boolean;
    count: line_count_t;
    first: line_t;
    previous: line_t;
    before_previous: line_t;
    sequence: sequence_t;
  end;

  returned_head_t: record
    valid: boolean;
    chan: channel_t;
    descriptor: descriptor_t;
  end;

  stage_t: record
    valid: boolean;
    fresh: boolean;
    chan: channel_t;
    descriptor: descriptor_t;
  end;

  granted_t: record
    chan: channel_t;
    descriptor: descriptor_t;
  end;

  issue_queue_t: record
    count: issue_count_t;
    slots: array [issue_slot_t] of granted_t;
  end;

  walk_t: record
    active: boolean;
    chan: channel_t;
    descriptor: descriptor_t;
    position: position_t;
    line: line_t;
    next: line_t;
    sequence: sequence_t;
  end;

  -- What the RX layer wrote into a line, so that a walk can tell whose line it reads
  line_data_t: record
    chan: channel_t;
    sequence: sequence_t;
    position: position_t;
    last: boolean;
  end;

  state_t: record
    context: array [channel_t] of context_t;
    rx_sequence: array [channel_t] of sequence_t;
    tail_last: array [channel_t] of line_t;
    home: array [line_t] of bank_t;
    free: array [line_t] of boolean;
    data: array [line_t] of line_data_t;
    link: array [line_t] of entry_t;
    late: array [bank_t] of late_queue_t;
    count: array [channel_t] of packet_count_t;
    head: array [macro_t] of array [channel_t] of descriptor_t;
    newest: array [channel_t] of macro_t;
    stage: stage_t;
    install: returned_head_t;
    issue: issue_queue_t;
    walk: walk_t;
  end;

var
  s: state_t;

-- Banks

-- Lines are a scalarset, so that the checker treats lines of one bank alike
function bank_of(l: line_t): bank_t;
begin
  return s.home[l];
end;

-- Keep a free line for every packet left open, since the model has no discard
function leaves_room(var now: state_t; c: channel_t; eop: boolean): boolean;
var
  free_after: 0..LINES;
  open_after: 0..CHANNELS;
begin
  free_after := 0;
  for l: line_t do
    if now.free[l] then
      free_after := free_after + 1;
    end;
  end;
  free_after := free_after - 1;
  open_after := 0;
  for d: channel_t do
    if (d = c ? !eop : now.context[d].open) then
      open_after := open_after + 1;
    end;
  end;
  return free_after >= open_after;
end;

-- Late-write queue

function queued(var now: state_t; l: line_t): boolean;
begin
  return exists k: late_slot_t do
    k < now.late[bank_of(l)].count & now.late[bank_of(l)].slots[k].line = l
  end;
end;

-- Read an entry, taking a queued write in place of the RAM word
function lookup(var now: state_t; l: line_t): entry_t;
var
  b: bank_t;
begin
  b := bank_of(l);
  for k: late_slot_t do
    if k < now.late[b].count & now.late[b].slots[k].line = l then
      return now.late[b].slots[k].entry;
    end;
  end;
  return now.link[l];
end;

-- An entry is undefined from its line's free until its one write
function ever_written(var now: state_t; l: line_t): boolean;
begin
  return queued(now, l) | !isundefined(now.link[l].kind);
end;

procedure post(var q: late_queue_t; l: line_t; e: entry_t);
begin
  assert q.count < LATE_DEPTH "late-write queue overflow";
  q.slots[q.count].line := l;
  q.slots[q.count].entry := e;
  q.count := q.count + 1;
end;

procedure pop(var q: late_queue_t);
begin
  for k: late_slot_t do
    if k + 1 < q.count then
      q.slots[k] := q.slots[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slots[q.count];
end;

-- Drop every queued write to a freed line
procedure retire(var q: late_queue_t; l: line_t);
var
  kept: late_queue_t;
begin
  undefine kept;
  kept.count := 0;
  for k: late_slot_t do
    if k < q.count & q.slots[k].line != l then
      kept.slots[kept.count] := q.slots[k];
      kept.count := kept.count + 1;
    end;
  end;
  q := kept;
end;

-- Count a channel's packets from the one that the walk starts, so that the numbers stay small
procedure renumber(var now: state_t; c: channel_t);
begin
  for l: line_t do
    if !now.free[l] & now.data[l].chan = c then
      now.data[l].sequence := (now.data[l].sequence + SEQUENCES - 1) % SEQUENCES;
    end;
  end;
  if now.context[c].open then
    now.context[c].sequence := (now.context[c].sequence + SEQUENCES - 1) % SEQUENCES;
  end;
  now.rx_sequence[c] := (now.rx_sequence[c] + SEQUENCES - 1) % SEQUENCES;
end;

-- Start state

startstate "reset"
var n: 0..LINES;
begin
  undefine s;
  n := 0;
  for l: line_t do
    s.home[l] := (n < LOW_BANK_LINES ? 0 : 1);
    n := n + 1;
  end;
  for c: channel_t do
    s.context[c].open := false;
    s.rx_sequence[c] := 0;
    s.count[c] := 0;
  end;
  for l: line_t do
    s.free[l] := true;
  end;
  for b: bank_t do
    s.late[b].count := 0;
  end;
  s.stage.valid := false;
  s.install.valid := false;
  s.issue.count := 0;
  s.walk.active := false;
end;

-- One clock cycle

-- taking: the reassembly takes a line
-- input: channel of the line that the reassembly takes
-- slot: free line that the reassembly takes, in the bank that it picks
-- offering: the scheduler offers a grant
-- grant: channel that the scheduler offers
-- advance: npu_ready at 1 and no read_hold, so the walk may read a line
procedure cycle(taking: boolean; var input: channel_t; eop: boolean; var slot: line_t;
                offering: boolean; var grant: channel_t; advance: boolean);
var
  now: state_t;
  c: channel_t;
  l: line_t;
  q: position_t;
  head: descriptor_t;
  read_heads: array [macro_t] of descriptor_t;
  install_taken: boolean;
  installing: boolean;
  dequeue_entry: entry_t;
  walk_entry: entry_t;
  posted: entry_t;
  dequeue_read: boolean;
  dequeue_line: line_t;
  dequeue_accept: boolean;
  walk_go: boolean;
  walk_new: boolean;
  walk_line: line_t;
  walk_position: position_t;
  walk_descriptor: descriptor_t;
  walk_chan: channel_t;
  walk_sequence: sequence_t;
  walk_link: boolean;
  walk_accept: boolean;
  drain: array [bank_t] of boolean;
  stage_done: boolean;
  granting: boolean;
  enqueue: boolean;
  enqueue_descriptor: descriptor_t;
  head_write: boolean;
  freed: boolean;
  freed_line: line_t;
begin
  now := s;
  undefine head;
  undefine dequeue_entry;
  undefine walk_entry;
  undefine walk_line;
  undefine walk_position;
  undefine walk_descriptor;
  undefine walk_chan;
  undefine walk_sequence;
  undefine dequeue_line;
  undefine freed_line;
  dequeue_read := false;
  dequeue_accept := false;
  walk_go := false;
  walk_new := false;
  walk_link := false;
  walk_accept := false;
  freed := false;
  enqueue := false;
  install_taken := false;

  -- Find the dequeue stage's head, taking the returned head of this cycle first
  if now.stage.valid then
    c := now.stage.chan;
    if now.stage.fresh then
      if now.install.valid & now.install.chan = c then
        head := now.install.descriptor;
        install_taken := true;
      else
        -- Read both macros and keep the one that the flag names.
        -- The other macro's head is undefined, so a wrong choice reads an undefined head.
        assert !isundefined(now.newest[c]) "dequeue of a channel whose head was never written";
        for m: macro_t do
          read_heads[m] := now.head[m][c];
        end;
        head := read_heads[now.newest[c]];
        assert !isundefined(head.first) "dequeue of a head that was never written or was replaced";
      end;
      dequeue_read := now.count[c] > 0;
    else
      head := now.stage.descriptor;
      dequeue_read := true;
    end;
    if dequeue_read then
      dequeue_line := head.last;
    end;
  end;

  -- Find the walk's line and link request
  if advance then
    if now.walk.active then
      walk_go := true;
      walk_chan := now.walk.chan;
      walk_descriptor := now.walk.descriptor;
      walk_position := now.walk.position;
      walk_line := now.walk.line;
      walk_sequence := now.walk.sequence;
    elsif now.issue.count > 0 then
      walk_go := true;
      walk_new := true;
      walk_chan := now.issue.slots[0].chan;
      walk_descriptor := now.issue.slots[0].descriptor;
      walk_position := 0;
      walk_line := walk_descriptor.first;
      walk_sequence := 0;
    end;
    if walk_go then
      walk_link := walk_position % 2 = 0 & walk_position + 1 < walk_descriptor.length;
    end;
  end;

  -- Arbitrate each link RAM
  for b: bank_t do
    drain[b] := false;
    if now.late[b].count >= LATE_DEPTH - 1 then
      drain[b] := true;
    elsif walk_link & bank_of(walk_line) = b then
      walk_accept := true;
    elsif dequeue_read & bank_of(dequeue_line) = b then
      dequeue_accept := true;
    elsif now.late[b].count > 0 then
      drain[b] := true;
    end;
  end;

  -- Read link entries
  if walk_link & walk_accept then
    walk_entry := lookup(now, walk_line);
    assert !isundefined(walk_entry.kind) "walk read of an entry that was never written";
    assert walk_entry.kind = pair "walk read a descriptor in place of a pair";
  end;
  if dequeue_read & dequeue_accept then
    dequeue_entry := lookup(now, dequeue_line);
    assert !isundefined(dequeue_entry.kind) "dequeue read of an entry that was never written";
    assert dequeue_entry.kind = successor "dequeue read a pair in place of a descriptor";
  end;

  -- Walk one line and free it
  if walk_go & (!walk_link | walk_accept) then
    if walk_new then
      renumber(s, walk_chan);
      for k: issue_slot_t do
        if k + 1 < now.issue.count then
          s.issue.slots[k] := now.issue.slots[k + 1];
        end;
      end;
      s.issue.count := now.issue.count - 1;
      undefine s.issue.slots[s.issue.count];
    end;

    l := walk_line;
    assert !now.free[l] "walk of a free line";
    assert now.data[l].chan = walk_chan "walk of another channel's line";
    assert now.data[l].sequence = walk_sequence "walk of another packet's line, or out of order";
    assert now.data[l].position = walk_position "walk of a line out of place";
    assert now.data[l].last = (walk_position + 1 = walk_descriptor.length) "walk ends elsewhere than the packet";
    freed := true;
    freed_line := l;

    if walk_position + 1 = walk_descriptor.length then
      undefine s.walk;
      s.walk.active := false;
    else
      s.walk.active := true;
      s.walk.chan := walk_chan;
      s.walk.descriptor := walk_descriptor;
      s.walk.sequence := s.data[l].sequence;
      s.walk.position := walk_position + 1;
      if walk_link then
        s.walk.line := walk_entry.second;
        if walk_entry.third_valid then
          s.walk.next := walk_entry.third;
        else
          undefine s.walk.next;
        end;
      else
        s.walk.line := now.walk.next;
        undefine s.walk.next;
      end;
    end;
  end;

  -- Complete or hold the dequeue stage
  stage_done := !now.stage.valid | !dequeue_read | dequeue_accept;
  undefine s.install;
  s.install.valid := false;
  if now.stage.valid then
    if stage_done then
      assert s.issue.count < ISSUE_DEPTH "issue queue overflow";
      s.issue.slots[s.issue.count].chan := now.stage.chan;
      s.issue.slots[s.issue.count].descriptor := head;
      s.issue.count := s.issue.count + 1;
      undefine s.stage;
      s.stage.valid := false;
    else
      s.stage.fresh := false;
      s.stage.descriptor := head;
    end;
    if dequeue_read & dequeue_accept then
      s.install.valid := true;
      s.install.chan := now.stage.chan;
      s.install.descriptor := dequeue_entry.descriptor;
    end;
  end;

  -- Grant, when the dequeue stage is free next cycle and a credit is left
  granting := offering & stage_done
            & now.issue.count + (now.stage.valid ? 1 : 0) < ISSUE_DEPTH;
  if granting then
    s.stage.valid := true;
    s.stage.fresh := true;
    s.stage.chan := grant;
    undefine s.stage.descriptor;
    s.count[grant] := s.count[grant] - 1;
  end;

  -- Drain the late-write queues
  for b: bank_t do
    if drain[b] then
      s.link[now.late[b].slots[0].line] := now.late[b].slots[0].entry;
      pop(s.late[b]);
    end;
  end;

  -- Take the input line
  if taking then
    c := input;
    l := slot;
    assert !queued(now, l) "line reallocated with a write pending";
    if !now.context[c].open then
      s.context[c].open := true;
      s.context[c].count := 0;
      s.context[c].first := l;
      s.context[c].sequence := s.rx_sequence[c];
      s.rx_sequence[c] := (s.rx_sequence[c] + 1) % SEQUENCES;
    end;
    q := s.context[c].count;
    s.free[l] := false;
    s.data[l].chan := c;
    s.data[l].sequence := s.context[c].sequence;
    s.data[l].position := q;
    s.data[l].last := eop;

    -- Post the pair entry of the line two places back
    undefine posted;
    if q >= 2 & q % 2 = 0 then
      posted.kind := pair;
      posted.second := s.context[c].previous;
      posted.third_valid := true;
      posted.third := l;
      assert !ever_written(s, s.context[c].before_previous) "entry written twice";
      post(s.late[bank_of(s.context[c].before_previous)], s.context[c].before_previous, posted);
    elsif eop & q % 2 = 1 then
      posted.kind := pair;
      posted.second := l;
      posted.third_valid := false;
      assert !ever_written(s, s.context[c].previous) "entry written twice";
      post(s.late[bank_of(s.context[c].previous)], s.context[c].previous, posted);
    end;

    if q > 0 then
      s.context[c].before_previous := s.context[c].previous;
    end;
    s.context[c].previous := l;
    s.context[c].count := q + 1;

    if eop then
      enqueue := true;
      enqueue_descriptor.first := s.context[c].first;
      enqueue_descriptor.length := q + 1;
      enqueue_descriptor.last := l;
      undefine s.context[c];
      s.context[c].open := false;
    end;
  end;

  -- Enqueue behind the tail, or as the head of an empty queue
  head_write := false;
  if enqueue then
    if now.count[c] > 0 then
      l := now.tail_last[c];
      assert !s.free[l] & s.data[l].chan = c & s.data[l].last "descriptor posted to a line that is no tail";
      assert !ever_written(s, l) "entry written twice";
      undefine posted;
      posted.kind := successor;
      posted.descriptor := enqueue_descriptor;
      post(s.late[bank_of(l)], l, posted);
    else
      head_write := true;
    end;
    s.tail_last[c] := enqueue_descriptor.last;
    s.count[c] := s.count[c] + 1;
  end;

  -- Write a returned head that the dequeue stage did not take to macro 1
  installing := now.install.valid & !install_taken;
  if installing then
    s.head[RETURNED_HEADS][now.install.chan] := now.install.descriptor;
    undefine s.head[NEW_HEADS][now.install.chan];
    s.newest[now.install.chan] := RETURNED_HEADS;
  end;

  -- Write a new head to macro 0
  if head_write then
    assert !(installing & now.install.chan = c) "new head and returned head of one channel in one cycle";
    s.head[NEW_HEADS][c] := enqueue_descriptor;
    undefine s.head[RETURNED_HEADS][c];
    s.newest[c] := NEW_HEADS;
  end;

  -- Free the walked line and retire its pending writes
  if freed then
    assert !s.free[freed_line] "line freed twice";
    s.free[freed_line] := true;
    undefine s.data[freed_line];
    undefine s.link[freed_line];
    retire(s.late[bank_of(freed_line)], freed_line);
  end;

  -- Forget dead values
  for d: channel_t do
    if s.count[d] = 0 then
      undefine s.tail_last[d];
      if !(s.stage.valid & s.stage.fresh & s.stage.chan = d) then
        for m: macro_t do
          undefine s.head[m][d];
        end;
        undefine s.newest[d];
      end;
    end;
  end;
end;

ruleset eop: boolean; advance: boolean do

  ruleset input: channel_t; slot: line_t do

    ruleset grant: channel_t do
    rule "cycle with a line and a grant"
      s.free[slot]
      & leaves_room(s, input, eop)
      & (s.context[input].open & s.context[input].count = MAX_LINES - 1 -> eop)
      & s.count[grant] > 0
    ==>
    var chan: channel_t;
    var line: line_t;
    var granted: channel_t;
    begin
      chan := input;
      line := slot;
      granted := grant;
      cycle(true, chan, eop, line, true, granted, advance);
    end;
    end;

    rule "cycle with a line"
      s.free[slot]
      & leaves_room(s, input, eop)
      & (s.context[input].open & s.context[input].count = MAX_LINES - 1 -> eop)
    ==>
    var chan: channel_t;
    var line: line_t;
    var granted: channel_t;
    begin
      chan := input;
      line := slot;
      undefine granted;
      cycle(true, chan, eop, line, false, granted, advance);
    end;

  end;

  ruleset grant: channel_t do
  rule "cycle with a grant"
    !eop & s.count[grant] > 0
  ==>
  var chan: channel_t;
  var line: line_t;
  var granted: channel_t;
  begin
    undefine chan;
    undefine line;
    granted := grant;
    cycle(false, chan, false, line, true, granted, advance);
  end;
  end;

  rule "idle cycle"
    !eop
  ==>
  var chan: channel_t;
  var line: line_t;
  var granted: channel_t;
  begin
    undefine chan;
    undefine line;
    undefine granted;
    cycle(false, chan, false, line, false, granted, advance);
  end;

end;

-- Line ownership

invariant "a free line holds nothing"
  forall l: line_t do
    s.free[l] -> (isundefined(s.data[l].chan) & !queued(s, l))
  end;

-- Drain

liveness "buffer drains"
  forall l: line_t do s.free[l] end;
