const
  CORES: 2;
  TXNS: 1;
  QUEUES: 1;
  REQUESTS: 4;
  ENTRIES: 3;
  REGIONS: 2;
  NO_REGION: REGIONS;

  MATCH_BY_AGE: false;
  STAGE2_BYPASS: true;
  CLEAR_BYPASS: true;
  OLDEST_FIRST: true;
  BYPASS_REGION: true;
  CHOICES: OLDEST_FIRST ? 1 : ENTRIES;

  UNSENT: 0;
  CAPTURED: 1;
  ISSUED: 2;
  COMPLETE: 3;

type
  core_t: 0..CORES-1;
  source_t: 0..CORES;
  txn_t: 0..TXNS-1;
  queue_t: 0..QUEUES-1;
  return_t: 0..QUEUES;
  req_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  entry_t: 0..ENTRIES-1;
  region_t: 0..REGIONS;
  op_t: enum {READ, WRITE, FENCE};
  memory_t: enum {NORMAL, DEVICE, SERIALIZED};
  dir_t: enum {RD, WR};
  phase_t: UNSENT..COMPLETE;
  row_t: array [entry_t] of boolean;

  request_t: record
    core: core_t;
    txn: txn_t;
    op: op_t;
    device: boolean;
    serialize: boolean;
    region: region_t;
    phase: phase_t;
  end;

  entry_rec_t: record
    valid: boolean;
    tag: req_t;
    issued: boolean;
    wait_done: row_t;
  end;

  stage_t: record
    valid: boolean;
    tag: req_t;
    entry: entry_t;
    wait_done: row_t;
  end;

  entry_fifo_t: record
    count: 0..ENTRIES;
    item: array [entry_t] of entry_t;
  end;

  tag_fifo_t: record
    count: 0..ENTRIES;
    item: array [entry_t] of req_t;
  end;

var
  request: array [req_t] of request_t;
  sent: count_t;

  -- allocation pipeline: receive register (row computed from it) and row register
  receive: stage_t;
  allocate: stage_t;

  -- window tables
  entry: array [entry_t] of entry_rec_t;
  older: array [entry_t] of row_t;
  issued_order: array [queue_t] of array [dir_t] of entry_fifo_t;

  fabric: array [queue_t] of array [dir_t] of tag_fifo_t;

function queue_of(r: req_t): queue_t;
begin
  return (request[r].core * TXNS + request[r].txn) % QUEUES;
end;

function dir_of(r: req_t): dir_t;
begin
  if request[r].op = READ then
    return RD;
  end;
  return WR;
end;

function same_stream(a: req_t; b: req_t): boolean;
begin
  return request[a].core = request[b].core & request[a].txn = request[b].txn;
end;

function same_core(a: req_t; b: req_t): boolean;
begin
  return request[a].core = request[b].core;
end;

function is_access(a: req_t): boolean;
begin
  return request[a].op != FENCE;
end;

function serialized(a: req_t): boolean;
begin
  return is_access(a) & request[a].serialize;
end;

function device_pair(a: req_t; b: req_t): boolean;
begin
  return same_stream(a, b) & is_access(a) & is_access(b)
       & request[a].device & request[b].device & request[a].op = request[b].op;
end;

function rule1_pair(a: req_t; b: req_t): boolean;
begin
  return device_pair(a, b) & request[a].region = request[b].region & request[a].region != NO_REGION;
end;

-- the compare against the request ahead ignores regions when BYPASS_REGION is false
function waits_for_done(a: req_t; b: req_t; ahead: boolean): boolean;
var pair: boolean;
begin
  pair := rule1_pair(a, b) | (ahead & !BYPASS_REGION & device_pair(a, b));
  if same_stream(a, b) & is_access(a) & is_access(b) & !pair then
    return true;
  end;
  return same_core(a, b) & (request[a].op = FENCE | request[b].op = FENCE
                            | serialized(a) | serialized(b));
end;

function older_core_complete(b: req_t; limit: req_t): boolean;
begin
  for x: req_t do
    if x < limit & same_core(x, b) & is_access(x) & request[x].phase < COMPLETE then
      return false;
    end;
  end;
  return true;
end;

-- ordering rules, checked at the pick, which is the AW or AR handshake here
function in_stream_order(b: req_t): boolean;
begin
  for a: req_t do
    if a < b & rule1_pair(a, b) & request[a].phase < ISSUED then
      return false;
    end;
  end;
  return true;
end;

function may_issue(b: req_t): boolean;
begin
  for a: req_t do
    if a < b then
      if same_stream(a, b) & is_access(a) & is_access(b) & !rule1_pair(a, b)
         & request[a].phase < COMPLETE then
        return false;
      end;
      if same_core(a, b) & request[a].op = FENCE & !older_core_complete(b, a) then
        return false;
      end;
      if same_core(a, b) & serialized(a) & request[a].phase < COMPLETE then
        return false;
      end;
    end;
  end;
  if serialized(b) & !older_core_complete(b, b) then
    return false;
  end;
  return true;
end;

function released(e: entry_t): boolean;
begin
  return entry[e].valid & !entry[e].issued
       & forall x: entry_t do !entry[e].wait_done[x] endforall;
end;

function ready(e: entry_t; read_ok: boolean; write_ok: boolean): boolean;
begin
  if !released(e) then
    return false;
  end;
  switch request[entry[e].tag].op
    case READ: return read_ok;
    case WRITE: return write_ok;
  end;
  return true;
end;

function entries_free(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].valid & !(allocate.valid & allocate.entry = e) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pop_tag(var f: tag_fifo_t; var tag: req_t);
begin
  tag := f.item[0];
  for i: entry_t do
    if i + 1 < f.count then
      f.item[i] := f.item[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

procedure remove_entry(var list: entry_fifo_t; e: entry_t);
var k: 0..ENTRIES;
begin
  k := 0;
  for i: entry_t do
    if i < list.count & list.item[i] != e then
      list.item[k] := list.item[i];
      k := k + 1;
    end;
  end;
  assert k + 1 = list.count "retired entry missing from its issue list";
  list.count := k;
  undefine list.item[k];
end;

-- the entry that an R or B of queue q and direction d retires
function match(q: queue_t; d: dir_t): entry_t;
var e: entry_t;
var found: boolean;
begin
  if issued_order[q][d].count = 0 then
    error "R or B with no issued request of its ID";
  end;
  e := issued_order[q][d].item[0];
  if MATCH_BY_AGE then
    found := false;
    for x: entry_t do
      if entry[x].valid & entry[x].issued & queue_of(entry[x].tag) = q
         & dir_of(entry[x].tag) = d then
        if !found | older[x][e] then
          e := x;
          found := true;
        end;
      end;
    end;
  end;
  return e;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.entry;
  undefine stage.wait_done;
end;

startstate "reset"
begin
  for r: req_t do
    undefine request[r];
    request[r].phase := UNSENT;
  end;
  sent := 0;
  clear_stage(receive);
  clear_stage(allocate);
  for e: entry_t do
    entry[e].valid := false;
    undefine entry[e].tag;
    undefine entry[e].issued;
    undefine entry[e].wait_done;
    undefine older[e];
  end;
  for q: queue_t do
    for d: dir_t do
      issued_order[q][d].count := 0;
      undefine issued_order[q][d].item;
      fabric[q][d].count := 0;
      undefine fabric[q][d].item;
    end;
  end;
end;

-- A Device request in no region pairs with nothing, which makes it here the same as a Normal
-- request, so every Device request gets a region, region 0 at capture.

-- one clock cycle; the ruleset chooses the flit on the request link (CORES means none), the
-- room on the AR and AW channels, the R and B handshakes (QUEUES means none) and, without the
-- oldest-first select, the ready entry taken
-- room is withheld only from a channel that a released entry could use, to avoid firing the
-- same cycle twice
ruleset core: source_t; txn: txn_t; op: op_t; memory: memory_t; read_ok: boolean;
        write_ok: boolean; r_queue: return_t; b_queue: return_t; choice: 0..CHOICES-1 do
  rule "cycle"
    (core = CORES -> (txn = 0 & op = READ))
    & ((core = CORES | op = FENCE) -> memory = NORMAL)
    & (r_queue < QUEUES -> fabric[r_queue][RD].count > 0)
    & (b_queue < QUEUES -> fabric[b_queue][WR].count > 0)
    & (core < CORES -> (sent < REQUESTS & entries_free() > (receive.valid ? 1 : 0)))
    & (!read_ok -> exists x: entry_t do released(x) & request[entry[x].tag].op = READ endexists)
    & (!write_ok -> exists x: entry_t do released(x) & request[entry[x].tag].op = WRITE endexists)
    & (!OLDEST_FIRST -> (ready(choice, read_ok, write_ok)
                         | (choice = 0 & !exists x: entry_t do ready(x, read_ok, write_ok) endexists)))
  ==>
  var pick: entry_t;
  var picked: boolean;
  var done_clear: row_t;
  var tag: req_t;
  var e: entry_t;
  var n: req_t;
  var found: boolean;
  var next: stage_t;
  begin
    for x: entry_t do
      done_clear[x] := false;
    end;

    -- oldest-ready select
    picked := false;
    if OLDEST_FIRST then
      for x: entry_t do
        if ready(x, read_ok, write_ok)
           & forall y: entry_t do (y != x & ready(y, read_ok, write_ok)) -> older[x][y] endforall then
          assert !picked "two oldest ready entries";
          pick := x;
          picked := true;
        end;
      end;
    elsif ready(choice, read_ok, write_ok) then
      pick := choice;
      picked := true;
    end;
    if picked then
      n := entry[pick].tag;
      assert in_stream_order(n) "Device request issued ahead of an older one of its stream";
      if request[n].op = FENCE then
        assert older_core_complete(n, n) "fence completes before an older request of its core";
        done_clear[pick] := true;
      else
        assert may_issue(n) "request issued against the ordering rules";
        alias list: issued_order[queue_of(n)][dir_of(n)] do
          list.item[list.count] := pick;
          list.count := list.count + 1;
        end;
        alias f: fabric[queue_of(n)][dir_of(n)] do
          f.item[f.count] := n;
          f.count := f.count + 1;
        end;
      end;
    end;

    -- R and B matched to entries
    if r_queue < QUEUES then
      pop_tag(fabric[r_queue][RD], tag);
      e := match(r_queue, RD);
      assert entry[e].valid & entry[e].issued & entry[e].tag = tag "R matched to another request";
      done_clear[e] := true;
    end;
    if b_queue < QUEUES then
      pop_tag(fabric[b_queue][WR], tag);
      e := match(b_queue, WR);
      assert entry[e].valid & entry[e].issued & entry[e].tag = tag "B matched to another request";
      done_clear[e] := true;
    end;

    -- stage 1 row of the request in the receive register
    clear_stage(next);
    if receive.valid then
      n := receive.tag;
      next.valid := true;
      next.tag := n;
      found := false;
      for x: entry_t do
        if !found & !entry[x].valid & !(allocate.valid & allocate.entry = x) then
          next.entry := x;
          found := true;
        end;
      end;
      assert found "request with no free window entry";
      for x: entry_t do
        next.wait_done[x] := false;
        if entry[x].valid then
          next.wait_done[x] := waits_for_done(entry[x].tag, n, false);
        end;
        if STAGE2_BYPASS & allocate.valid & allocate.entry = x then
          next.wait_done[x] := waits_for_done(allocate.tag, n, true);
        end;
        if CLEAR_BYPASS then
          next.wait_done[x] := next.wait_done[x] & !done_clear[x];
        end;
      end;
    end;

    -- column clears and retirement in the window
    for x: entry_t do
      if entry[x].valid then
        for y: entry_t do
          entry[x].wait_done[y] := entry[x].wait_done[y] & !done_clear[y];
        end;
      end;
    end;
    if picked then
      entry[pick].issued := true;
      request[entry[pick].tag].phase := ISSUED;
    end;
    for x: entry_t do
      if done_clear[x] then
        request[entry[x].tag].phase := COMPLETE;
        if !(picked & pick = x) then
          remove_entry(issued_order[queue_of(entry[x].tag)][dir_of(entry[x].tag)], x);
        end;
        entry[x].valid := false;
        undefine entry[x].tag;
        undefine entry[x].issued;
        undefine entry[x].wait_done;
        undefine older[x];
        for y: entry_t do
          undefine older[y][x];
        end;
      end;
    end;

    -- stage 2 entry write
    if allocate.valid then
      e := allocate.entry;
      assert !entry[e].valid "window entry allocated twice";
      entry[e].valid := true;
      entry[e].tag := allocate.tag;
      entry[e].issued := false;
      for y: entry_t do
        if CLEAR_BYPASS then
          entry[e].wait_done[y] := allocate.wait_done[y] & !done_clear[y];
        else
          entry[e].wait_done[y] := allocate.wait_done[y];
        end;
        if y != e & entry[y].valid then
          older[y][e] := true;
          older[e][y] := false;
        end;
      end;
    end;

    -- pipeline advance and capture
    allocate := next;
    clear_stage(receive);
    if core < CORES then
      request[sent].core := core;
      request[sent].txn := txn;
      request[sent].op := op;
      if op != FENCE then
        request[sent].device := memory != NORMAL;
        request[sent].serialize := memory = SERIALIZED;
      end;
      if memory = DEVICE then
        request[sent].region := 0;
      else
        request[sent].region := NO_REGION;
      end;
      request[sent].phase := CAPTURED;
      receive.valid := true;
      receive.tag := sent;
      sent := sent + 1;
    end;
  end;
end;

-- The flit in the receive register may move to region 1, which is the same as its capture there,
-- since no row has been computed from it yet. Regions are alike and pair only requests of one
-- direction, so region 1 is used only after region 0 in that direction, and only by core 0, which
-- keeps the model within its time.
rule "flit in the receive register lies in region 1"
  receive.valid & request[receive.tag].core = 0 & request[receive.tag].region = 0
  & exists r: req_t do
      r < receive.tag & request[r].core = 0 & request[r].op = request[receive.tag].op
      & request[r].region = 0
    endexists
==>
begin
  request[receive.tag].region := 1;
end;

-- tables

invariant "dependencies point to valid, older, pending entries"
  forall x: entry_t do forall y: entry_t do
    (entry[x].valid & entry[x].wait_done[y]) -> (entry[y].valid & older[y][x])
  endforall endforall;

invariant "window entries held from capture to completion"
  forall r: req_t do
    (request[r].phase = ISSUED | request[r].phase = CAPTURED)
    = ((exists e: entry_t do entry[e].valid & entry[e].tag = r endexists)
       | (receive.valid & receive.tag = r) | (allocate.valid & allocate.tag = r))
  endforall;

invariant "no window deadlock"
  (!receive.valid & !allocate.valid
   & forall q: queue_t do fabric[q][RD].count = 0 & fabric[q][WR].count = 0 endforall
   & !exists e: entry_t do released(e) endexists)
  -> forall e: entry_t do !entry[e].valid endforall;
