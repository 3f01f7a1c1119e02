const
  CORES: 2;
  TXNS: 2;
  QUEUES: 2;
  REQUESTS: 3;
  ENTRIES: 3;
  SLOTS: 3;
  RSP_CREDITS: 1;
  REQ_CREDITS: 3;
  -- with three requests only one region can hold two of them, so region 0 and none cover any map
  REGIONS: 1;
  NO_REGION: REGIONS;
  CREDITS_FROM_ENTRIES_ONLY: false;
  MATCH_BY_AGE: false;
  DEVICE_PAIR_IN_REGION: true;

  UNSENT: 0;
  CAPTURED: 1;
  ISSUED: 2;
  PERFORMED: 3;
  COMPLETE: 4;
  ANSWERED: 5;

type
  core_t: 0..CORES-1;
  txn_t: 0..TXNS-1;
  queue_t: 0..QUEUES-1;
  req_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  region_t: 0..REGIONS;
  op_t: enum {READ, WRITE, FENCE};
  dir_t: enum {RD, WR};
  phase_t: UNSENT..ANSWERED;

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
    slot: slot_t;
    issued: boolean;
    wait_issue: array [entry_t] of boolean;
    wait_done: array [entry_t] of boolean;
  end;

  slot_rec_t: record
    valid: boolean;
    tag: req_t;
    done: boolean;
    data: req_t;
  end;

  slot_fifo_t: record
    count: 0..SLOTS;
    item: array [slot_t] of slot_t;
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

  -- mesh stop
  mesh_req_credits: 0..REQ_CREDITS;
  mesh_rsp_held: 0..RSP_CREDITS;

  -- bridge
  granted: 0..REQ_CREDITS;
  rsp_owed: 0..RSP_CREDITS;
  entry: array [entry_t] of entry_rec_t;
  slot: array [slot_t] of slot_rec_t;
  response_order: array [queue_t] of slot_fifo_t;
  issued_order: array [queue_t] of array [dir_t] of entry_fifo_t;

  -- fabric, one list per AXI ID and direction
  fabric: array [queue_t] of array [dir_t] of tag_fifo_t;

function queue_of(core: core_t; txn: txn_t): queue_t;
begin
  -- three streams share queue 0, so sharing within a core and across cores both occur
  if core = 1 & txn = 1 then
    return 1;
  end;
  return 0;
end;

function dir_of(op: op_t): dir_t;
begin
  if op = READ then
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

function same_region(a: req_t; b: req_t): boolean;
begin
  return request[a].region = request[b].region & request[a].region != NO_REGION;
end;

function rule1_pair(a: req_t; b: req_t): boolean;
begin
  return same_stream(a, b) & is_access(a) & is_access(b)
       & request[a].device & request[b].device & request[a].op = request[b].op
       & (same_region(a, b) | !DEVICE_PAIR_IN_REGION);
end;

function older_core_complete(b: req_t; limit: req_t): boolean;
begin
  -- every read and write of b's core captured before limit has completed
  for x: req_t do
    if x < limit & same_core(x, b) & is_access(x) & request[x].phase < COMPLETE then
      return false;
    end;
  end;
  return true;
end;

-- ordering rules 1 to 4, checked at the AW or AR handshake of b
function may_issue(b: req_t): boolean;
begin
  for a: req_t do
    if a < b then
      if rule1_pair(a, b) & request[a].phase < ISSUED then
        return false;
      end;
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

function entries_used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function slots_used(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function min_free(): 0..REQ_CREDITS;
var entries_free: 0..ENTRIES;
var slots_free: 0..SLOTS;
begin
  entries_free := ENTRIES - entries_used();
  slots_free := SLOTS - slots_used();
  if entries_free < slots_free | CREDITS_FROM_ENTRIES_ONLY then
    return entries_free;
  end;
  return slots_free;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].tag;
  undefine entry[e].slot;
  undefine entry[e].issued;
  undefine entry[e].wait_issue;
  undefine entry[e].wait_done;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].valid := false;
  undefine slot[s].tag;
  undefine slot[s].done;
  undefine slot[s].data;
end;

procedure clear_column(e: entry_t; issue_only: boolean);
begin
  for x: entry_t do
    if entry[x].valid then
      entry[x].wait_issue[e] := false;
      if !issue_only then
        entry[x].wait_done[e] := false;
      end;
    end;
  end;
end;

procedure capture(n: req_t);
var e: entry_t;
var s: slot_t;
var found: boolean;
var a: req_t;
begin
  if granted = 0 then
    error "flit captured without a request credit";
  end;
  granted := granted - 1;

  -- lowest free entry and slot
  found := false;
  for x: entry_t do
    if !found & !entry[x].valid then
      e := x;
      found := true;
    end;
  end;
  if !found then
    error "flit captured with no free window entry";
  end;
  found := false;
  for x: slot_t do
    if !found & !slot[x].valid then
      s := x;
      found := true;
    end;
  end;
  if !found then
    error "flit captured with no free slot";
  end;

  -- dependency row against the window
  entry[e].valid := true;
  entry[e].tag := n;
  entry[e].slot := s;
  entry[e].issued := false;
  for x: entry_t do
    entry[e].wait_issue[x] := false;
    entry[e].wait_done[x] := false;
    if x != e & entry[x].valid then
      a := entry[x].tag;
      if rule1_pair(a, n) then
        entry[e].wait_issue[x] := !entry[x].issued;
      elsif same_stream(a, n) & is_access(a) & is_access(n) then
        entry[e].wait_done[x] := true;
      end;
      if same_core(a, n) & (request[a].op = FENCE | request[n].op = FENCE
                            | serialized(a) | serialized(n)) then
        entry[e].wait_done[x] := true;
      end;
    end;
  end;

  slot[s].valid := true;
  slot[s].tag := n;
  slot[s].done := false;

  alias fifo: response_order[queue_of(request[n].core, request[n].txn)] do
    fifo.item[fifo.count] := s;
    fifo.count := fifo.count + 1;
  end;

  request[n].phase := CAPTURED;
end;

startstate "reset"
begin
  for r: req_t do
    undefine request[r];
    request[r].phase := UNSENT;
  end;
  sent := 0;
  mesh_req_credits := 0;
  mesh_rsp_held := 0;
  granted := 0;
  rsp_owed := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  for q: queue_t do
    response_order[q].count := 0;
    undefine response_order[q].item;
    for d: dir_t do
      issued_order[q][d].count := 0;
      undefine issued_order[q][d].item;
      fabric[q][d].count := 0;
      undefine fabric[q][d].item;
    end;
  end;
end;

-- request credits

rule "bridge returns a request credit"
  granted < min_free()
==>
begin
  granted := granted + 1;
  if mesh_req_credits = REQ_CREDITS then
    error "request credit beyond the window";
  end;
  mesh_req_credits := mesh_req_credits + 1;
end;

-- requests

-- a serialized request is ordered against its whole core, so its type is fixed to Device
-- The region of a Normal or serialized request orders nothing. Only Device requests of stream (0, 0)
-- get one, which keeps the model within its time.
ruleset core: core_t; txn: txn_t; op: op_t; device: boolean; serialize: boolean; region: region_t do
  rule "mesh stop sends a read or write"
    op != FENCE & (device | !serialize)
    & ((core = 0 & txn = 0 & device & !serialize) | region = NO_REGION)
    & sent < REQUESTS & mesh_req_credits > 0
  ==>
  begin
    mesh_req_credits := mesh_req_credits - 1;
    request[sent].core := core;
    request[sent].txn := txn;
    request[sent].op := op;
    request[sent].device := device;
    request[sent].serialize := serialize;
    request[sent].region := region;
    capture(sent);
    sent := sent + 1;
  end;
end;

ruleset core: core_t; txn: txn_t do
  rule "mesh stop sends a fence"
    sent < REQUESTS & mesh_req_credits > 0
  ==>
  begin
    mesh_req_credits := mesh_req_credits - 1;
    request[sent].core := core;
    request[sent].txn := txn;
    request[sent].op := FENCE;
    request[sent].region := NO_REGION;
    capture(sent);
    sent := sent + 1;
  end;
end;

-- issue

ruleset e: entry_t do
  rule "bridge picks an entry"
    entry[e].valid & !entry[e].issued
    & forall x: entry_t do !entry[e].wait_issue[x] & !entry[e].wait_done[x] endforall
  ==>
  var n: req_t;
  var q: queue_t;
  var d: dir_t;
  var s: slot_t;
  begin
    n := entry[e].tag;
    q := queue_of(request[n].core, request[n].txn);
    if request[n].op = FENCE then
      assert older_core_complete(n, n) "fence completes before an older request of its core";
      s := entry[e].slot;
      slot[s].done := true;
      clear_column(e, false);
      clear_entry(e);
      request[n].phase := COMPLETE;
    else
      assert may_issue(n) "request issued against the ordering rules";
      d := dir_of(request[n].op);
      entry[e].issued := true;
      clear_column(e, true);
      alias list: issued_order[q][d] do
        list.item[list.count] := e;
        list.count := list.count + 1;
      end;
      alias f: fabric[q][d] do
        f.item[f.count] := n;
        f.count := f.count + 1;
      end;
      request[n].phase := ISSUED;
    end;
  end;
end;

-- fabric reaches the target of a request
-- Device requests of one ID and direction in one region reach it in issue order, and all else in any
-- order. Any other request can only be ordered after an older request of its stream by that
-- request's completion, so it reaches its target at its R or B, which is the latest it could.

function own_step(r: req_t): boolean;
begin
  return request[r].device & request[r].region != NO_REGION;
end;

function target_free(q: queue_t; d: dir_t; r: req_t): boolean;
var ahead: boolean;
begin
  ahead := true;
  for i: entry_t do
    if i < fabric[q][d].count & ahead then
      alias a: fabric[q][d].item[i] do
        if a = r then
          ahead := false;
        elsif own_step(a) & request[a].region = request[r].region & request[a].phase = ISSUED then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure reach_target(r: req_t);
begin
  for a: req_t do
    if a < r & same_stream(a, r) & is_access(a) & request[a].phase < PERFORMED then
      error "request reaches its target ahead of an older one of its stream";
    end;
  end;
  request[r].phase := PERFORMED;
end;

ruleset q: queue_t; d: dir_t; i: entry_t do
  rule "fabric reaches the target of a Device request in a region"
    i < fabric[q][d].count & request[fabric[q][d].item[i]].phase = ISSUED
    & own_step(fabric[q][d].item[i]) & target_free(q, d, fabric[q][d].item[i])
  ==>
  begin
    reach_target(fabric[q][d].item[i]);
  end;
end;

-- fabric returns R or B, in order within one ID and direction

ruleset q: queue_t; d: dir_t do
  rule "fabric returns R or B"
    fabric[q][d].count > 0
    & (request[fabric[q][d].item[0]].phase = PERFORMED | !own_step(fabric[q][d].item[0]))
  ==>
  var tag: req_t;
  var e: entry_t;
  var s: slot_t;
  begin
    alias f: fabric[q][d] do
      tag := f.item[0];
      if request[tag].phase = ISSUED then
        reach_target(tag);
      end;
      for i: entry_t do
        if i + 1 < f.count then
          f.item[i] := f.item[i + 1];
        end;
      end;
      f.count := f.count - 1;
      undefine f.item[f.count];
    end;

    alias list: issued_order[q][d] do
      if list.count = 0 then
        error "R or B with no issued request of its ID";
      end;
      e := list.item[0];
      if MATCH_BY_AGE then
        -- oldest issued entry of the ID and direction by capture order
        for x: entry_t do
          if entry[x].valid & entry[x].issued
             & queue_of(request[entry[x].tag].core, request[entry[x].tag].txn) = q
             & dir_of(request[entry[x].tag].op) = d & entry[x].tag < entry[e].tag then
            e := x;
          end;
        end;
      end;
      for i: entry_t do
        if i + 1 < list.count then
          list.item[i] := list.item[i + 1];
        end;
      end;
      list.count := list.count - 1;
      undefine list.item[list.count];
    end;

    assert entry[e].valid & entry[e].issued "R or B matched to an idle entry";
    assert entry[e].tag = tag "R or B matched to another request";
    s := entry[e].slot;
    slot[s].done := true;
    if d = RD then
      slot[s].data := tag;
    end;
    clear_column(e, false);
    clear_entry(e);
    request[tag].phase := COMPLETE;
  end;
end;

-- responses

ruleset q: queue_t do
  rule "bridge sends a response"
    response_order[q].count > 0 & slot[response_order[q].item[0]].done
    & rsp_owed < RSP_CREDITS
  ==>
  var s: slot_t;
  var n: req_t;
  begin
    alias fifo: response_order[q] do
      s := fifo.item[0];
      for i: slot_t do
        if i + 1 < fifo.count then
          fifo.item[i] := fifo.item[i + 1];
        end;
      end;
      fifo.count := fifo.count - 1;
      undefine fifo.item[fifo.count];
    end;
    n := slot[s].tag;
    rsp_owed := rsp_owed + 1;

    -- mesh stop checks the flit
    if request[n].phase != COMPLETE then
      error "response for a request that is not complete";
    end;
    for a: req_t do
      if a < n & request[a].phase != UNSENT & request[a].phase != ANSWERED
         & queue_of(request[a].core, request[a].txn) = q then
        error "response passes an older request of its queue";
      end;
    end;
    if request[n].op = READ then
      assert slot[s].data = n "read data of another request";
    end;
    if request[n].op = FENCE then
      assert older_core_complete(n, n) "fence acknowledged before an older request";
    end;
    if mesh_rsp_held = RSP_CREDITS then
      error "response flit beyond the response credits";
    end;
    mesh_rsp_held := mesh_rsp_held + 1;
    request[n].phase := ANSWERED;
    clear_slot(s);
  end;
end;

rule "mesh stop returns a response credit"
  mesh_rsp_held > 0
==>
begin
  mesh_rsp_held := mesh_rsp_held - 1;
  if rsp_owed = 0 then
    error "response credit with no response owed";
  end;
  rsp_owed := rsp_owed - 1;
end;

-- end of traffic

function all_done(): boolean;
begin
  return sent = REQUESTS
       & (forall r: req_t do request[r].phase = ANSWERED endforall)
       & mesh_req_credits = REQ_CREDITS & rsp_owed = 0;
end;

rule "idle"
  all_done()
==>
begin
end;

-- ownership

invariant "request credits match free resources"
  granted = mesh_req_credits
  & granted + entries_used() <= ENTRIES
  & granted + slots_used() <= SLOTS;

invariant "response credits never over-used"
  rsp_owed = mesh_rsp_held;

invariant "window entries held from capture to completion"
  forall r: req_t do
    (request[r].phase = CAPTURED | request[r].phase = ISSUED | request[r].phase = PERFORMED)
    = (exists e: entry_t do entry[e].valid & entry[e].tag = r endexists)
  endforall;

invariant "slots held from capture to response"
  forall r: req_t do
    (request[r].phase != UNSENT & request[r].phase != ANSWERED)
    = (exists s: slot_t do slot[s].valid & slot[s].tag = r endexists)
  endforall;

invariant "no entry or slot shared"
  forall x: entry_t do forall y: entry_t do
    (x != y & entry[x].valid & entry[y].valid) -> entry[x].tag != entry[y].tag
  endforall endforall
  & forall x: slot_t do forall y: slot_t do
    (x != y & slot[x].valid & slot[y].valid) -> slot[x].tag != slot[y].tag
  endforall endforall;
