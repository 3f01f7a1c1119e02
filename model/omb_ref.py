"""Transaction-level reference model of the ordering bridge.

Requests are named by their tag, the index of their capture. Events are tuples
whose first two fields are the kind and the cycle:

    ("capture", cycle, tag, core, txn, op, device, serialize[, addr])
    ("region_map", cycle, enable, bases, masks)
                                              REGION_EN and the four REGION_BASE
                                              and REGION_MASK values, which hold
                                              for captures from this cycle on
    ("req_credit", cycle)                     mesh_req_credit high
    ("issue", cycle, tag, axi_id)             AW or AR handshake
    ("complete", cycle, axi_id, dir, tag, data, status)
                                              R or B handshake, tag of the
                                              transaction the fabric answers
    ("response", cycle, core, txn, opcode, data, status)
                                              response flit
    ("rsp_credit", cycle)                     mesh_rsp_credit high
"""

import random
from dataclasses import dataclass

QUEUES = 32
SLOTS = 128
READ, WRITE, FENCE = 0, 1, 2
RSP_READ, RSP_WRITE, RSP_FENCE = 0, 1, 2
ISSUE_DELAY = 5


def queue_of(core, txn):
    stream = (core << 6) | txn
    return (stream & 31) ^ ((stream >> 5) & 31) ^ (stream >> 10)


def is_device(cache):
    return (cache >> 1) & 1 == 0


@dataclass
class RegionMap:
    enable: int = 0
    bases: tuple = (0, 0, 0, 0)
    masks: tuple = (0, 0, 0, 0)

    def region_of(self, addr):
        """Lowest enabled region whose base matches address bits [47:16] under
        its mask, or None."""
        upper = (addr >> 16) & 0xFFFFFFFF
        for n in range(4):
            if (self.enable >> n) & 1 and (upper ^ self.bases[n]) & self.masks[n] == 0:
                return n
        return None


@dataclass
class Request:
    tag: int
    core: int
    txn: int
    op: int
    device: bool = True
    serialize: bool = False
    addr: int = 0
    region: int = None

    @property
    def queue(self):
        return queue_of(self.core, self.txn)

    @property
    def access(self):
        return self.op != FENCE

    def same_stream(self, other):
        return (self.core, self.txn) == (other.core, other.txn)


# ordering rules

def back_to_back(older, younger):
    """Rule 1: Device requests of one stream and direction in one region."""
    return (older.same_stream(younger) and older.access and younger.access
            and older.device and younger.device and older.op == younger.op
            and older.region is not None and older.region == younger.region)


def prerequisites(requests, tag):
    """Tags that must have issued and tags that must have completed before the
    request may issue (rules 1 to 4)."""
    b = requests[tag]
    issued, completed = set(), set()
    for a in requests[:tag]:
        if a.core != b.core:
            continue
        if a.same_stream(b) and a.access and b.access:
            (issued if back_to_back(a, b) else completed).add(a.tag)
        if a.op == FENCE:
            completed |= fence_prerequisites(requests, a.tag)
        if a.access and (a.serialize or b.access and b.serialize):
            completed.add(a.tag)
    return issued, completed


def fence_prerequisites(requests, tag):
    """Reads and writes of the core captured before the request."""
    b = requests[tag]
    return {a.tag for a in requests[:tag] if a.core == b.core and a.access}


def read_data(request):
    return 0x1000 + request.tag if request.op == READ else 0


def response_opcode(op):
    return {READ: RSP_READ, WRITE: RSP_WRITE}.get(op, RSP_FENCE)


# transaction-level simulator

def simulate(requests, window=48, slots=SLOTS, rsp_credits=16, max_latency=20,
             credit_delay=3, seed=0, regions=None):
    rng = random.Random(seed)
    regions = regions or RegionMap()
    requests = [Request(i, r.core, r.txn, r.op, r.device, r.serialize, r.addr,
                        regions.region_of(r.addr) if r.op != FENCE else None)
                for i, r in enumerate(requests)]
    events = []
    captured, issued, completed, answered = {}, {}, {}, set()
    busy = {READ: set(), WRITE: set()}
    last_done = {}
    mesh_credits = granted = owed = 0
    credit_returns = []
    cycle = 0

    def ready(cycle, tags, when):
        return all(t in when and when[t] < cycle for t in tags)

    while len(answered) < len(requests):
        cycle += 1
        if cycle > 100000:
            raise RuntimeError("simulation does not finish")

        # capture
        if mesh_credits and len(captured) < len(requests):
            r = requests[len(captured)]
            mesh_credits -= 1
            granted -= 1
            captured[r.tag] = cycle
            events.append(("capture", cycle, r.tag, r.core, r.txn, r.op, r.device,
                           r.serialize, r.addr))

        # request credit
        entries_used = sum(1 for t in captured
                           if t not in completed or completed[t] >= cycle)
        slots_used = len(captured) - len(answered)
        if granted < min(window - entries_used, slots - slots_used):
            granted += 1
            mesh_credits += 1
            events.append(("req_credit", cycle))

        # fences complete as soon as their core is done
        for t, c in captured.items():
            r = requests[t]
            if r.op == FENCE and t not in completed and cycle >= c + ISSUE_DELAY \
                    and ready(cycle, fence_prerequisites(requests, t), completed):
                completed[t] = cycle

        # oldest-ready select, one AXI transaction per cycle
        for t in sorted(captured):
            r = requests[t]
            if not r.access or t in issued or cycle < captured[t] + ISSUE_DELAY:
                continue
            need_issue, need_done = prerequisites(requests, t)
            if ready(cycle, need_issue, issued) and ready(cycle, need_done, completed):
                issued[t] = cycle
                events.append(("issue", cycle, t, r.queue))
                key = (r.queue, r.op)
                done = max(cycle + rng.randint(1, max_latency), last_done.get(key, 0) + 1)
                while done in busy[r.op]:
                    done += 1
                busy[r.op].add(done)
                last_done[key] = done
                completed[t] = done
                break

        for t, c in completed.items():
            r = requests[t]
            if c == cycle and r.access:
                events.append(("complete", cycle, r.queue, r.op, t, read_data(r), 0))

        # response drain, capture order within each queue
        for q in sorted({r.queue for r in requests}, key=lambda q: rng.random()):
            heads = [t for t in sorted(captured)
                     if requests[t].queue == q and t not in answered]
            if not heads or owed >= rsp_credits:
                continue
            t = heads[0]
            if t in completed and completed[t] < cycle:
                r = requests[t]
                events.append(("response", cycle, r.core, r.txn, response_opcode(r.op),
                               read_data(r), 0))
                answered.add(t)
                owed += 1
                credit_returns.append(cycle + credit_delay)
                break

        if credit_returns and credit_returns[0] <= cycle:
            credit_returns.pop(0)
            owed -= 1
            events.append(("rsp_credit", cycle))

    return events


# trace checker

def check_trace(events, window=48, slots=SLOTS, rsp_credits=16, final=True, regions=None):
    """Violations of the interface rules in a list of port events."""
    errors = []
    regions = regions or RegionMap()
    requests, captured, issued, completed, answered = [], {}, {}, {}, {}
    returned = {}
    in_flight = {}
    mesh_credits = owed = 0

    def error(cycle, text):
        errors.append(f"cycle {cycle}: {text}")

    def entries_used(cycle):
        # a fence is counted until the earliest cycle in which it can complete
        used = 0
        for r in requests:
            if r.access:
                used += r.tag not in completed
            elif r.tag not in answered:
                used += not all(t in completed and completed[t] < cycle
                                for t in fence_prerequisites(requests, r.tag))
        return used

    for event in sorted(events, key=lambda e: e[1]):
        kind, cycle = event[0], event[1]

        if kind == "req_credit":
            mesh_credits += 1
            limit = min(window - entries_used(cycle), slots - len(captured) + len(answered))
            if mesh_credits > limit:
                error(cycle, f"mesh stop holds {mesh_credits} credits, {limit} free")

        elif kind == "capture":
            tag, core, txn, op, device, serialize = event[2:8]
            addr = event[8] if len(event) > 8 else 0
            if tag != len(requests):
                error(cycle, f"capture tag {tag} out of order")
            if mesh_credits == 0:
                error(cycle, f"request {tag} captured without a credit")
            mesh_credits = max(mesh_credits - 1, 0)
            op = FENCE if op == 3 else op
            region = regions.region_of(addr) if op != FENCE else None
            requests.append(Request(len(requests), core, txn, op, device, serialize, addr, region))
            captured[tag] = cycle

        elif kind == "region_map":
            enable, bases, masks = event[2:]
            for r in requests:
                if r.access and r.device and r.tag not in completed:
                    error(cycle, f"region map changed with Device request {r.tag} in the window")
            regions = RegionMap(enable, tuple(bases), tuple(masks))

        elif kind == "issue":
            tag, axi_id = event[2:]
            if tag >= len(requests):
                error(cycle, f"request {tag} issued before its capture")
                continue
            r = requests[tag]
            if not r.access or tag in issued:
                error(cycle, f"request {tag} issued twice or as a fence")
                continue
            if axi_id != r.queue:
                error(cycle, f"request {tag} issued with ID {axi_id}, queue {r.queue}")
            need_issue, need_done = prerequisites(requests, tag)
            for t in sorted(need_issue):
                if not (t in issued and issued[t] < cycle):
                    error(cycle, f"request {tag} issued before older request {t}")
            for t in sorted(need_done):
                if not (t in completed and completed[t] < cycle):
                    error(cycle, f"request {tag} issued before request {t} completed")
            issued[tag] = cycle
            in_flight.setdefault((axi_id, r.op), []).append(tag)

        elif kind == "complete":
            axi_id, direction, tag, data, status = event[2:]
            pending = in_flight.get((axi_id, direction), [])
            if not pending:
                error(cycle, f"R or B for ID {axi_id} with nothing in flight")
                continue
            if pending[0] != tag:
                error(cycle, f"R or B for ID {axi_id} answers {tag}, oldest is {pending[0]}")
            if tag in pending:
                pending.remove(tag)
            completed[tag] = cycle
            returned[tag] = (data, status)

        elif kind == "response":
            core, txn, opcode, data, status = event[2:]
            owing = [r for r in requests
                     if (r.core, r.txn) == (core, txn) and r.tag not in answered]
            if not owing:
                error(cycle, f"response for stream ({core}, {txn}) not owed")
                continue
            r = owing[0]
            tag = r.tag
            if opcode != response_opcode(r.op):
                error(cycle, f"response {tag} with opcode {opcode}")
            if r.op == FENCE:
                if (data, status) != (0, 0):
                    error(cycle, f"fence {tag} acknowledged with data or status")
                for t in sorted(fence_prerequisites(requests, tag)):
                    if not (t in completed and completed[t] < cycle):
                        error(cycle, f"fence {tag} acknowledged before request {t} completed")
            elif not (tag in completed and completed[tag] < cycle):
                error(cycle, f"response for request {tag} before its R or B")
            elif returned[tag] != (data, status):
                error(cycle, f"response {tag} carries the data or status of another request")
            for older in requests[:tag]:
                if older.queue == r.queue and older.tag not in answered:
                    error(cycle, f"response {tag} passes request {older.tag} of queue {r.queue}")
            if owed >= rsp_credits:
                error(cycle, f"response {tag} sent with no response credit")
            owed += 1
            answered[tag] = cycle

        elif kind == "rsp_credit":
            if owed == 0:
                error(cycle, "response credit with no response owed")
            owed = max(owed - 1, 0)

        else:
            error(cycle, f"unknown event {kind}")

    if final:
        for r in requests:
            if r.tag not in answered:
                errors.append(f"request {r.tag} never answered")
    return errors
