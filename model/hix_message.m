-- cache, tracker, mover and memory port of one cache set, at message level

const
  ENTRIES: 2;
  PIPE_DEPTH: 1;

  -- rst_n and the flush are checked in separate runs to keep each run short
  WITH_RESET: false;
  WITH_FLUSH: true;
  WITH_MOVER_ERROR: false;
  WITH_FILL_ERROR: false;

  -- each fix can be turned off to replay its counterexample
  FIX_ENABLE: true;
  FIX_FLUSH_ENTRY: true;
  FIX_TRANSFER_PARK: true;
  FIX_STOP_ANSWER: true;
  FIX_STOP_ORDER: true;
  FIX_STOP_FINISHED: true;
  FIX_PROBE_ORDER: true;

type
  -- old bucket i, its destinations new[i] and new[i + 2^N], and a passed bucket of the same set
  line_t: enum { OLD, LOW, HIGH, OTHER };
  -- keys 0 and 1 split to LOW and HIGH, key 2 lives in OTHER
  key_t: 0..2;
  way_t: 0..1;
  entry_id_t: scalarset(ENTRIES);
  order_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  pipe_index_t: 0..PIPE_DEPTH-1;
  pipe_count_t: 0..PIPE_DEPTH;
  request_count_t: 0..ENTRIES+PIPE_DEPTH;
  cursor_t: 0..2;
  bucket_t: array [key_t] of boolean;

  op_t: enum { LOOKUP, INSERT, DELETE, PROBE };
  outcome_t: enum { COMPLETED, STOPPED_BUCKET, FAILED_FILL };

  request_t: record
    op: op_t;
    key: key_t;
    expect: boolean;
    line: line_t;
    before_probe: boolean;
    after_stop: boolean;
  end;

  way_state_t: enum { INVALID, VALID, PENDING };

  way_record_t: record
    state: way_state_t;
    line: line_t;
    dirty: boolean;
    data: bucket_t;
  end;

  transfer_state_t: enum { IDLE, VICTIM, COPY };

  transfer_t: record
    state: transfer_state_t;
    line: line_t;
    data: bucket_t;
    entry: entry_id_t;
  end;

  -- READY is an entry whose fill has returned and whose replay is due
  entry_state_t: enum { FREE, FILL, READY, PARKED, WRITEBACK };

  entry_t: record
    state: entry_state_t;
    order: order_t;
    line: line_t;
    victim: line_t;
    request: request_t;
  end;

  burst_state_t: enum { NONE, SENT, ANSWERED };

  burst_t: record
    state: burst_state_t;
    line: line_t;
    data: bucket_t;
  end;

  previous_state_t: enum { P_IDLE, P_PROBED, P_DONE, P_STOPPED };

  move_state_t: enum { M_IDLE, M_ISSUED, M_READING, M_COPYING, M_STAGED,
                       M_WRITE_LOW, M_WRITE_HIGH, M_DONE, M_STOPPED, M_CLAIMED };

var
  dram: array [line_t] of bucket_t;
  ways: array [way_t] of way_record_t;
  transfer: array [way_t] of transfer_t;
  entries: array [entry_id_t] of entry_t;
  used: count_t;
  pipe: array [pipe_index_t] of request_t;
  pipe_count: pipe_count_t;

  fill_read: array [entry_id_t] of burst_t;
  writeback: array [entry_id_t] of burst_t;
  flush_write: burst_t;
  mover_read: burst_t;
  mover_write: burst_t;

  cursor: cursor_t;
  previous: previous_state_t;
  move: move_state_t;
  move_data: bucket_t;
  mover_run: boolean;
  stopped: boolean;

  enable: boolean;
  flushing: boolean;
  flush_taken: boolean;
  flush_way: way_t;
  reset_taken: boolean;
  restored: boolean;
  saved_cursor: cursor_t;

  golden: array [key_t] of boolean;
  outstanding: request_count_t;

-- helpers

function destination(k: key_t): line_t;
begin
  if k = 0 then
    return LOW;
  end;
  return HIGH;
end;

function route(k: key_t): line_t;
begin
  if k = 2 then
    return OTHER;
  end;
  if cursor = 2 then
    return destination(k);
  end;
  return OLD;
end;

function split(b: bucket_t; l: line_t): bucket_t;
var result: bucket_t;
begin
  result := b;
  if l = LOW then
    result[1] := false;
  else
    result[0] := false;
  end;
  result[2] := false;
  return result;
end;

function free_entries(): count_t;
begin
  return ENTRIES - used;
end;

function admit(): boolean;
begin
  return free_entries() >= pipe_count + 1;
end;

function mover_busy(): boolean;
begin
  return previous = P_PROBED
       | (previous = P_DONE & cursor = 0)
       | (move != M_IDLE & cursor < 2
          & !(stopped & (move = M_STOPPED | move = M_DONE | move = M_CLAIMED)));
end;

-- bucket i may still pass
function bucket_passes(): boolean;
begin
  return (move = M_WRITE_HIGH | move = M_DONE) & previous != P_STOPPED;
end;

-- buckets held by a stop
-- a probe that waits while the cursor is below bucket i can still be refused, which leaves the bucket unstarted
function bucket_stopped(): boolean;
begin
  return stopped & cursor < 2 & move != M_IDLE & !(move = M_ISSUED & cursor = 0) & !bucket_passes()
       & (FIX_STOP_FINISHED | (move != M_WRITE_HIGH & move != M_DONE));
end;

function holds_request(e: entry_id_t): boolean;
begin
  return (entries[e].state = FILL | entries[e].state = READY | entries[e].state = PARKED)
       & entries[e].request.op != PROBE;
end;

function bucket_requests_held(): boolean;
begin
  return exists e: entry_id_t do holds_request(e) & entries[e].request.key != 2 end
       | exists i: pipe_index_t do i < pipe_count & pipe[i].op != PROBE & pipe[i].key != 2 end;
end;

function fill_in_flight(l: line_t): boolean;
begin
  return exists e: entry_id_t do entries[e].state = FILL & entries[e].line = l end;
end;

function probe_parked(): boolean;
begin
  return exists e: entry_id_t do entries[e].state = PARKED & entries[e].request.op = PROBE end;
end;

function request_in_pipe(l: line_t): boolean;
begin
  return exists i: pipe_index_t do i < pipe_count & pipe[i].op != PROBE & pipe[i].line = l end;
end;

function parked_request(e: entry_id_t; l: line_t): boolean;
begin
  return entries[e].state = PARKED & entries[e].request.op != PROBE & entries[e].line = l;
end;

function stopped_entry(e: entry_id_t): boolean;
begin
  return stopped & (entries[e].state = READY | entries[e].state = PARKED)
       & entries[e].request.op != PROBE & entries[e].line = OLD & bucket_stopped();
end;

function younger_stopped_entry(e: entry_id_t): boolean;
begin
  return exists f: entry_id_t do f != e & stopped_entry(f) end;
end;

function in_window(): boolean;
begin
  return cursor < 2 & move != M_IDLE & move != M_ISSUED;
end;

function line_has_entry(l: line_t): boolean;
begin
  return exists e: entry_id_t do
    entries[e].state != FREE
    & ((!isundefined(entries[e].line) & entries[e].line = l)
       | (!isundefined(entries[e].victim) & entries[e].victim = l))
  end;
end;

-- an entry matches a line through its own line or its victim line
function older_match(l: line_t; replay: boolean; self: entry_id_t): boolean;
begin
  return exists e: entry_id_t do
    entries[e].state != FREE
    & (!replay | entries[e].order < entries[self].order)
    & ((!isundefined(entries[e].line) & entries[e].line = l)
       | (!isundefined(entries[e].victim) & entries[e].victim = l))
  end;
end;

function new_entry(): entry_id_t;
begin
  for e: entry_id_t do
    if entries[e].state = FREE then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

procedure release(e: entry_id_t);
begin
  for f: entry_id_t do
    if entries[f].state != FREE & entries[f].order > entries[e].order then
      entries[f].order := entries[f].order - 1;
    end;
  end;
  undefine entries[e];
  entries[e].state := FREE;
  used := used - 1;
end;

procedure finish(replay: boolean; self: entry_id_t);
begin
  if replay then
    if isundefined(entries[self].victim) then
      release(self);
    else
      entries[self].state := WRITEBACK;
      undefine entries[self].line;
      undefine entries[self].request;
    end;
  end;
end;

procedure park(r: request_t; replay: boolean; var self: entry_id_t);
begin
  if !replay then
    self := new_entry();
    entries[self].order := used;
    used := used + 1;
  end;
  entries[self].state := PARKED;
  entries[self].line := r.line;
  entries[self].request := r;
end;

procedure check(r: request_t; b: bucket_t);
begin
  assert b[r.key] = r.expect "request saw a bucket out of order or an update was lost";
end;

procedure apply(r: request_t; var b: bucket_t);
begin
  check(r, b);
  if r.op = INSERT then
    b[r.key] := true;
  elsif r.op = DELETE then
    b[r.key] := false;
  end;
end;

function effect(o: op_t; present: boolean): boolean;
begin
  if o = INSERT then
    return true;
  elsif o = DELETE then
    return false;
  end;
  return present;
end;

-- one bucket is one line, or one key across a cursor step
function older_request(r: request_t; replay: boolean; self: entry_id_t): boolean;
begin
  return exists f: entry_id_t do
    holds_request(f)
    & (!replay | entries[f].order < entries[self].order)
    & (entries[f].line = r.line | entries[f].request.key = r.key)
  end;
end;

-- the reference drops a request answered ERROR, because the answer writes nothing
procedure forget(r: request_t; self: entry_id_t);
var present: boolean;
begin
  present := r.expect;
  for o: order_t do
    for f: entry_id_t do
      if holds_request(f) & entries[f].order = o & o > entries[self].order
         & entries[f].request.key = r.key then
        entries[f].request.expect := present;
        present := effect(entries[f].request.op, present);
      end;
    end;
  end;
  for i: pipe_index_t do
    if i < pipe_count & pipe[i].op != PROBE & pipe[i].key = r.key then
      pipe[i].expect := present;
      present := effect(pipe[i].op, present);
    end;
  end;
  golden[r.key] := present;
end;

-- response of a request
procedure answer(r: request_t; replay: boolean; self: entry_id_t; outcome: outcome_t);
begin
  assert !older_request(r, replay, self) "answer ahead of an older request of its bucket";
  if outcome = COMPLETED then
    assert !r.after_stop "request accepted on a stopped bucket answered without ERROR";
    cover stopped & !bucket_stopped() & r.line = OLD "request on an unstarted bucket answered after a stop";
  else
    assert outcome != STOPPED_BUCKET | (r.line = OLD & bucket_stopped())
      "ERROR answer on a bucket that is not stopped";
    cover outcome = STOPPED_BUCKET & r.after_stop "ERROR answer to a request accepted on a stopped bucket";
    forget(r, self);
  end;
  outstanding := outstanding - 1;
end;

-- resolve of one operation, as at S5
procedure resolve(r0: request_t; replay: boolean; var self: entry_id_t; prefer: way_t);
var
  r: request_t;
  hit: boolean;
  w: way_t;
  found: boolean;
  e: entry_id_t;
begin
  r := r0;

  -- stale route
  if r.op != PROBE & r.line = OLD & cursor = 2 then
    cover true "stale route takes an entry on its destination";
    r.line := destination(r.key);
    park(r, replay, self);
    return;
  end;

  if older_match(r.line, replay, self) then
    cover r.op = PROBE "probe parks behind an entry";
    cover exists e: entry_id_t do
      entries[e].state != FREE & !isundefined(entries[e].victim) & entries[e].victim = r.line
    end "request parks behind a victim line";
    park(r, replay, self);
    return;
  end;

  hit := false;
  for v: way_t do
    if ways[v].state != INVALID & ways[v].line = r.line then
      assert ways[v].state = VALID "pending way without a tracker entry";
      hit := true;
      w := v;
    end;
  end;

  -- mover window
  -- a request older than the probe has always resolved before the probe
  -- a claimed bucket keeps the line that its refused probe did not take
  assert !(r.op != PROBE & r.line = OLD & in_window() & move != M_CLAIMED & r.before_probe)
    "request older than the probe meets the window";
  if r.op != PROBE & r.line = OLD & in_window() & !r.before_probe & (r.op != LOOKUP | !hit) then
    cover true "request parks in the mover window";
    park(r, replay, self);
    return;
  end;

  if hit then
    if r.op = PROBE then
      if transfer[w].state != IDLE then
        cover true "probe parks on a busy transfer register";
        if FIX_TRANSFER_PARK then
          park(r, replay, self);
          return;
        end;
      end;
      cover stopped & ways[w].dirty "probe of a stopped bucket takes a dirty line";
      transfer[w].state := COPY;
      transfer[w].line := OLD;
      transfer[w].data := ways[w].data;
      undefine transfer[w].entry;
      undefine ways[w];
      ways[w].state := INVALID;
      move := M_COPYING;
    else
      apply(r, ways[w].data);
      if r.op != LOOKUP then
        ways[w].dirty := true;
      end;
      answer(r, replay, self, COMPLETED);
    end;
    finish(replay, self);
    return;
  end;

  if r.op = PROBE then
    cover stopped "probe accepted after a stop reads bucket i";
    assert mover_read.state = NONE "second mover read on one ID";
    mover_read.state := SENT;
    mover_read.line := OLD;
    undefine mover_read.data;
    move := M_READING;
    finish(replay, self);
    return;
  end;

  -- victim: neither pending nor holding a line with entries
  -- the victim choice is left free, in place of the LRU bit
  found := false;
  for v: way_t do
    if !found & ways[v].state = INVALID then
      found := true;
      w := v;
    end;
  end;
  if !found & ways[prefer].state = VALID & !line_has_entry(ways[prefer].line) then
    found := true;
    w := prefer;
  end;
  if !found then
    for v: way_t do
      if !found & ways[v].state = VALID & !line_has_entry(ways[v].line) then
        found := true;
        w := v;
      end;
    end;
  end;
  if !found then
    cover true "miss parks with no way free";
    park(r, replay, self);
    return;
  end;

  if ways[w].state = VALID & ways[w].dirty & transfer[w].state != IDLE then
    if FIX_TRANSFER_PARK then
      park(r, replay, self);
      return;
    end;
  end;

  if !replay then
    self := new_entry();
    entries[self].order := used;
    used := used + 1;
  else
    assert isundefined(entries[self].victim) "entry already carries a write-back";
  end;
  e := self;
  entries[e].state := FILL;
  entries[e].line := r.line;
  entries[e].request := r;
  undefine entries[e].victim;

  if ways[w].state = VALID & ways[w].dirty then
    cover true "miss evicts a dirty victim";
    entries[e].victim := ways[w].line;
    transfer[w].state := VICTIM;
    transfer[w].line := ways[w].line;
    transfer[w].data := ways[w].data;
    transfer[w].entry := e;
  end;

  ways[w].state := PENDING;
  ways[w].line := r.line;
  ways[w].dirty := false;
  undefine ways[w].data;

  assert fill_read[e].state = NONE "second fill read on one ID";
  fill_read[e].state := SENT;
  fill_read[e].line := r.line;
  undefine fill_read[e].data;
end;

procedure clear_engine();
begin
  for v: way_t do
    undefine ways[v];
    ways[v].state := INVALID;
    undefine transfer[v];
    transfer[v].state := IDLE;
  end;
  for e: entry_id_t do
    undefine entries[e];
    entries[e].state := FREE;
    undefine fill_read[e];
    fill_read[e].state := NONE;
    undefine writeback[e];
    writeback[e].state := NONE;
  end;
  used := 0;
  undefine pipe;
  pipe_count := 0;
  undefine flush_write;
  flush_write.state := NONE;
  undefine mover_read;
  mover_read.state := NONE;
  undefine mover_write;
  mover_write.state := NONE;
  previous := P_IDLE;
  move := M_IDLE;
  undefine move_data;
  mover_run := false;
  stopped := false;
  outstanding := 0;
  flushing := false;
  undefine flush_way;
  cursor := 0;
end;

procedure stage(data: bucket_t);
begin
  if stopped then
    undefine move_data;
    move := M_STOPPED;
  else
    move_data := data;
    move := M_STAGED;
  end;
end;

-- stop on a mover error
procedure stop();
begin
  cover previous = P_PROBED "stop with the lower bucket in flight";
  cover move != M_IDLE & fill_in_flight(OLD) "stop with a fill in flight on the line of bucket i";
  cover probe_parked() "stop with the probe parked";
  cover move != M_IDLE & request_in_pipe(OLD) "stop with a request on bucket i in the pipeline";
  stopped := true;
  if move = M_STAGED then
    undefine move_data;
    move := M_STOPPED;
  end;
end;

startstate
begin
  for l: line_t do
    for k: key_t do
      dram[l][k] := false;
    end;
  end;
  clear_engine();
  enable := true;
  reset_taken := false;
  flush_taken := false;
  restored := true;
  undefine saved_cursor;
  for k: key_t do
    golden[k] := false;
  end;
end;

-- requests

ruleset o: op_t; k: key_t do
  rule "accept request"
    o != PROBE & enable & pipe_count < PIPE_DEPTH & admit()
  ==>
  var r: request_t;
  begin
    r.op := o;
    r.key := k;
    r.expect := golden[k];
    r.line := route(k);
    r.before_probe := move = M_IDLE;
    r.after_stop := bucket_stopped() & k != 2;
    pipe[pipe_count] := r;
    pipe_count := pipe_count + 1;
    outstanding := outstanding + 1;
    if o = INSERT then
      golden[k] := true;
    elsif o = DELETE then
      golden[k] := false;
    end;
  end;
endruleset;

ruleset prefer: way_t do
rule "resolve head of pipeline"
  pipe_count > 0
==>
var
  self: entry_id_t;
  r: request_t;
begin
  r := pipe[0];
  for i: pipe_index_t do
    if i < pipe_count - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
  resolve(r, false, self, prefer);
end;
endruleset;

-- an entry parked on a stopped bucket is answered and not replayed
ruleset e: entry_id_t; prefer: way_t do
  rule "replay parked entry"
    (entries[e].state = READY | entries[e].state = PARKED) & !older_match(entries[e].line, true, e)
    & !(FIX_STOP_ANSWER & stopped & entries[e].state = PARKED & stopped_entry(e))
  ==>
  var self: entry_id_t;
  begin
    self := e;
    resolve(entries[e].request, true, self, prefer);
  end;
endruleset;

-- ERROR answers, oldest first
ruleset e: entry_id_t do
  rule "tracker answers ERROR on a stopped bucket"
    FIX_STOP_ANSWER & stopped & stopped_entry(e) & (!FIX_STOP_ORDER | !older_match(OLD, true, e))
  ==>
  begin
    cover younger_stopped_entry(e) "ERROR answer with a younger request on a stopped line";
    cover move = M_DONE "ERROR answer on a stopped bucket whose move finished";
    answer(entries[e].request, true, e, STOPPED_BUCKET);
    finish(true, e);
  end;
endruleset;

-- memory port

ruleset e: entry_id_t do
  rule "memory answers fill read"
    fill_read[e].state = SENT
  ==>
  begin
    fill_read[e].state := ANSWERED;
    fill_read[e].data := dram[fill_read[e].line];
  end;

  rule "fill data reaches the cache"
    fill_read[e].state = ANSWERED
  ==>
  var found: boolean;
  begin
    if entries[e].state != FILL | entries[e].line != fill_read[e].line then
      error "fill data that no entry expects";
    end;
    found := false;
    for v: way_t do
      if ways[v].state = PENDING & ways[v].line = fill_read[e].line then
        found := true;
        ways[v].state := VALID;
        ways[v].dirty := false;
        ways[v].data := fill_read[e].data;
      end;
    end;
    assert found "fill data without a pending way";
    -- READY differs from PARKED only once a stop can meet the replay, and the runs without errors merge them
    if WITH_MOVER_ERROR then
      entries[e].state := READY;
    else
      entries[e].state := PARKED;
    end;
    undefine fill_read[e];
    fill_read[e].state := NONE;
  end;

  -- failed fill
  rule "memory answers fill read with an error"
    WITH_FILL_ERROR & fill_read[e].state = SENT
  ==>
  var
    found: boolean;
    l: line_t;
  begin
    l := fill_read[e].line;
    if entries[e].state != FILL | entries[e].line != l then
      error "fill error that no entry expects";
    end;
    found := false;
    for v: way_t do
      if ways[v].state = PENDING & ways[v].line = l then
        found := true;
        undefine ways[v];
        ways[v].state := INVALID;
      end;
    end;
    assert found "fill error without a pending way";
    cover exists f: entry_id_t do parked_request(f, l) end "fill error answers a parked request";
    undefine fill_read[e];
    fill_read[e].state := NONE;
    answer(entries[e].request, true, e, FAILED_FILL);
    finish(true, e);
    for pass: order_t do
      for f: entry_id_t do
        if parked_request(f, l)
           & !exists g: entry_id_t do parked_request(g, l) & entries[g].order < entries[f].order end then
          answer(entries[f].request, true, f, FAILED_FILL);
          finish(true, f);
        end;
      end;
    end;
  end;

  rule "memory performs write-back and answers"
    writeback[e].state = SENT
  ==>
  begin
    dram[writeback[e].line] := writeback[e].data;
    if entries[e].state = FREE | isundefined(entries[e].victim)
       | entries[e].victim != writeback[e].line then
      error "write response that no entry expects";
    end;
    undefine entries[e].victim;
    if entries[e].state = WRITEBACK then
      release(e);
    end;
    undefine writeback[e];
    writeback[e].state := NONE;
  end;
endruleset;

-- transfer registers

ruleset w: way_t do
  rule "victim leaves transfer register"
    transfer[w].state = VICTIM
  ==>
  begin
    if writeback[transfer[w].entry].state != NONE then
      error "second write-back on one ID";
    end;
    writeback[transfer[w].entry].state := SENT;
    writeback[transfer[w].entry].line := transfer[w].line;
    writeback[transfer[w].entry].data := transfer[w].data;
    undefine transfer[w];
    transfer[w].state := IDLE;
  end;

  rule "mover copy leaves transfer register"
    transfer[w].state = COPY
  ==>
  begin
    if move != M_COPYING then
      error "mover copy that the mover does not expect";
    end;
    stage(transfer[w].data);
    undefine transfer[w];
    transfer[w].state := IDLE;
  end;
endruleset;

rule "memory performs flush write and answers"
  flush_write.state = SENT
==>
begin
  dram[flush_write.line] := flush_write.data;
  undefine flush_write;
  flush_write.state := NONE;
end;

-- mover

rule "mover probes previous bucket"
  mover_run & !stopped & previous = P_IDLE & cursor = 0
==>
begin
  previous := P_PROBED;
end;

-- after a stop, the lower bucket passes if it had finished, or is held
rule "cursor passes previous bucket"
  cursor = 0 & previous = P_PROBED
==>
begin
  cover stopped "cursor passes the lower bucket after a stop";
  previous := P_DONE;
  cursor := 1;
end;

rule "stop holds previous bucket"
  stopped & previous = P_PROBED
==>
begin
  previous := P_STOPPED;
end;

-- errors of the lower bucket and of a bucket above i
rule "memory answers a transfer of the previous bucket with an error"
  WITH_MOVER_ERROR & !stopped & previous = P_PROBED
==>
begin
  cover move != M_IDLE "lower bucket error stops bucket i";
  previous := P_STOPPED;
  stop();
end;

-- probes are accepted in bucket order, so a higher bucket has a transfer out only once the probe of bucket i is accepted
rule "memory answers a transfer of a higher bucket with an error"
  WITH_MOVER_ERROR & !stopped & move != M_IDLE & (move != M_ISSUED | !FIX_PROBE_ORDER) & cursor < 2
==>
begin
  cover bucket_passes() "higher bucket error lets bucket i pass";
  stop();
end;

rule "mover issues probe"
  mover_run & !stopped & move = M_IDLE & previous != P_IDLE & cursor < 2
  & pipe_count < PIPE_DEPTH & admit()
==>
var r: request_t;
begin
  r.op := PROBE;
  undefine r.key;
  undefine r.expect;
  r.line := OLD;
  r.before_probe := false;
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
  move := M_ISSUED;
end;

rule "memory answers mover read"
  mover_read.state = SENT
==>
begin
  mover_read.state := ANSWERED;
  mover_read.data := dram[mover_read.line];
end;

rule "mover read data"
  mover_read.state = ANSWERED
==>
begin
  if move != M_READING then
    error "mover read data that the mover does not expect";
  end;
  stage(mover_read.data);
  undefine mover_read;
  mover_read.state := NONE;
end;

rule "memory answers mover read with an error"
  WITH_MOVER_ERROR & mover_read.state = SENT
==>
begin
  if move != M_READING then
    error "mover read error that the mover does not expect";
  end;
  cover true "mover read error stops bucket i";
  undefine mover_read;
  mover_read.state := NONE;
  move := M_STOPPED;
  stop();
end;

rule "mover writes low destination"
  move = M_STAGED & !stopped
==>
begin
  assert mover_write.state = NONE "second mover write on one ID";
  mover_write.state := SENT;
  mover_write.line := LOW;
  mover_write.data := split(move_data, LOW);
  move := M_WRITE_LOW;
end;

rule "memory performs mover write and answers"
  mover_write.state = SENT
==>
begin
  dram[mover_write.line] := mover_write.data;
  if move = M_WRITE_LOW & mover_write.line = LOW & stopped then
    undefine mover_write;
    mover_write.state := NONE;
    undefine move_data;
    move := M_STOPPED;
  elsif move = M_WRITE_LOW & mover_write.line = LOW then
    mover_write.state := SENT;
    mover_write.line := HIGH;
    mover_write.data := split(move_data, HIGH);
    move := M_WRITE_HIGH;
  elsif move = M_WRITE_HIGH & mover_write.line = HIGH then
    undefine mover_write;
    mover_write.state := NONE;
    undefine move_data;
    move := M_DONE;
  else
    error "mover write response that the mover does not expect";
  end;
end;

-- a failed write is taken as not landed, because a destination is written again before the cursor passes
rule "memory answers mover write with an error"
  WITH_MOVER_ERROR & mover_write.state = SENT
==>
begin
  if !(move = M_WRITE_LOW & mover_write.line = LOW) & !(move = M_WRITE_HIGH & mover_write.line = HIGH) then
    error "mover write error that the mover does not expect";
  end;
  cover true "mover write error stops bucket i";
  undefine mover_write;
  mover_write.state := NONE;
  undefine move_data;
  move := M_STOPPED;
  stop();
end;

-- a probe parked at a stop is not issued again, which leaves the cursor's bucket claimed only without probe order
ruleset e: entry_id_t do
  rule "stop drops a parked probe"
    stopped & entries[e].state = PARKED & entries[e].request.op = PROBE
  ==>
  begin
    release(e);
    if cursor = 1 then
      move := M_CLAIMED;
    else
      move := M_IDLE;
    end;
  end;
endruleset;

rule "cursor passes bucket"
  cursor = 1 & move = M_DONE
==>
begin
  assert !bucket_stopped() "cursor passes a stopped bucket";
  cover stopped "cursor passes bucket i after a stop";
  cursor := 2;
  for e: entry_id_t do
    if (entries[e].state = READY | entries[e].state = PARKED) & entries[e].line = OLD then
      assert entries[e].request.op != PROBE "probe still parked at cursor step";
      cover true "parked entry moves to its destination line";
      entries[e].line := destination(entries[e].request.key);
      entries[e].request.line := entries[e].line;
    end;
  end;
end;

-- software

rule "software starts mover"
  !mover_run & cursor < 2 & restored
==>
begin
  mover_run := true;
end;

-- MOVER_RUN is taken as cleared once the cursor has passed the bucket
rule "software flushes"
  WITH_FLUSH & !flushing & !flush_taken & !mover_busy() & (!mover_run | cursor = 2)
==>
begin
  flushing := true;
  flush_taken := true;
  flush_way := 0;
end;

-- a way whose line has entries or a fill in flight is flushed later
rule "flush walk step"
  flushing
==>
var e: entry_id_t;
begin
  alias way: ways[flush_way] do
    if way.state = VALID & line_has_entry(way.line) then
      return;
    end;
    if way.state = VALID & way.dirty then
      if FIX_FLUSH_ENTRY then
        if transfer[flush_way].state != IDLE | !admit() then
          return;
        end;
        e := new_entry();
        entries[e].state := WRITEBACK;
        entries[e].order := used;
        used := used + 1;
        entries[e].victim := way.line;
        transfer[flush_way].state := VICTIM;
        transfer[flush_way].line := way.line;
        transfer[flush_way].data := way.data;
        transfer[flush_way].entry := e;
      else
        if flush_write.state != NONE then
          return;
        end;
        flush_write.state := SENT;
        flush_write.line := way.line;
        flush_write.data := way.data;
      end;
    end;
    if way.state = VALID then
      undefine way;
      way.state := INVALID;
    end;
  end;
  if flush_way = 1 then
    flushing := false;
    undefine flush_way;
  else
    flush_way := 1;
  end;
end;

function old_line_differs(): boolean;
begin
  return dram[OLD][0] != golden[0] | dram[OLD][1] != golden[1];
end;

-- rst_n keeps DRAM and loses what the engine holds, including writes in flight
rule "core reset"
  WITH_RESET & !reset_taken
==>
begin
  cover exists e: entry_id_t do stopped_entry(e) end "reset with an ERROR answer on a stopped bucket pending";
  cover bucket_stopped() & !bucket_requests_held() & old_line_differs() "reset loses an update of a stopped bucket";
  saved_cursor := cursor;
  clear_engine();
  reset_taken := true;
  restored := false;
  enable := !FIX_ENABLE;
  for k: key_t do
    if k = 2 then
      golden[k] := dram[OTHER][k];
    elsif saved_cursor = 2 then
      golden[k] := dram[destination(k)][k];
    else
      golden[k] := dram[OLD][k];
    end;
  end;
end;

rule "software restores cursor"
  !restored
==>
begin
  cursor := saved_cursor;
  if cursor > 0 then
    previous := P_DONE;
  end;
  if cursor = 2 then
    move := M_DONE;
  end;
  restored := true;
  undefine saved_cursor;
end;

rule "software enables requests"
  !enable & restored
==>
begin
  enable := true;
end;

function owners(l: line_t): 0..6;
var n: 0..6;
begin
  n := 0;
  for v: way_t do
    if ways[v].state = VALID & ways[v].dirty & ways[v].line = l then
      n := n + 1;
    end;
    if transfer[v].state = VICTIM & transfer[v].line = l then
      n := n + 1;
    end;
  end;
  for e: entry_id_t do
    if writeback[e].state = SENT & writeback[e].line = l then
      n := n + 1;
    end;
  end;
  if flush_write.state = SENT & flush_write.line = l then
    n := n + 1;
  end;
  return n;
end;

function held_requests(): request_count_t;
var n: request_count_t;
begin
  n := 0;
  for i: pipe_index_t do
    if i < pipe_count & pipe[i].op != PROBE then
      n := n + 1;
    end;
  end;
  for e: entry_id_t do
    if holds_request(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_id_t do
    if entries[e].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- properties

invariant "one way for each line"
  !(ways[0].state != INVALID & ways[1].state != INVALID & ways[0].line = ways[1].line);

invariant "a clean line equals memory"
  forall v: way_t do
    (ways[v].state = VALID & !ways[v].dirty) -> ways[v].data = dram[ways[v].line]
  end;

invariant "one owner of each line's data"
  forall l: line_t do owners(l) <= 1 end;

invariant "new lines untouched before the cursor passes"
  cursor < 2 ->
    forall v: way_t do ways[v].state = INVALID | (ways[v].line != LOW & ways[v].line != HIGH) end
    & forall e: entry_id_t do
        entries[e].state = FREE | isundefined(entries[e].line)
        | (entries[e].line != LOW & entries[e].line != HIGH)
      end;

-- A claim forms only while no mover transfer at or above the cursor is out, and never after a stop, as the RTL
-- asserts. A stop with the cursor at bucket i therefore finds its probe accepted, and no fill of a stopped line.
invariant "no claim at a stop"
  (stopped & cursor = 1 -> move != M_IDLE & move != M_ISSUED & move != M_CLAIMED)
  & (bucket_stopped() -> forall e: entry_id_t do
       (entries[e].state != FILL & entries[e].state != READY) | entries[e].line != OLD end);

invariant "old line uncached in the window"
  in_window() & move != M_CLAIMED -> forall v: way_t do ways[v].state = INVALID | ways[v].line != OLD end;

invariant "entry count"
  used = held_entries();

-- a request leaves the engine only with its answer
invariant "one answer for each request"
  outstanding = held_requests();

liveness "engine drains"
  pipe_count = 0 & used = 0 & !mover_busy() & !flushing
  & forall v: way_t do ways[v].state != PENDING & transfer[v].state = IDLE end;
