import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import omb_ref  # noqa: E402
from omb_ref import (FENCE, READ, RSP_FENCE, RSP_READ, RSP_WRITE, WRITE, RegionMap,  # noqa: E402
                     Request, check_trace, prerequisites, queue_of, simulate)

# streams (1, 2) and (0, 0) share queue 0
A = (1, 2)
B = (0, 0)

# region 0 lies inside region 2, region 1 ignores address bits [23:20], region 3 is not enabled
MAP = RegionMap(0b0111, (0x1234, 0x7700, 0x1200, 0x9900),
                (0xFFFFFFFF, 0xFFFFFF0F, 0xFFFFFF00, 0xFFFFFF00))
INNER, OUTER = 0x1234_0000, 0x1200_0000
OTHER, OTHER_ALIAS, NOWHERE = 0x77F0_0000, 0x7700_0000, 0x7701_0000
DISABLED = 0x9900_0000


def capture(cycle, tag, stream, op, device=True, serialize=False, addr=0):
    return ("capture", cycle, tag, stream[0], stream[1], op, device, serialize, addr)


def credits(count, first=1):
    return [("req_credit", first + i) for i in range(count)]


def complete(cycle, tag, stream, op, data=0):
    return ("complete", cycle, queue_of(*stream), op, tag, data, 0)


def response(cycle, stream, opcode, data=0):
    return ("response", cycle, stream[0], stream[1], opcode, data, 0)


def check(events, **limits):
    limits.setdefault("window", 4)
    limits.setdefault("slots", 4)
    limits.setdefault("rsp_credits", 4)
    return check_trace(events, **limits)


def assert_rejected(events, text, **limits):
    errors = check(events, **limits)
    assert any(text in e for e in errors), errors


def test_queue_hash():
    assert queue_of(0, 0) == 0
    assert queue_of(1, 2) == 0
    assert queue_of(1, 0) == 2
    assert queue_of(127, 63) == 7
    stream = 0x55 << 6 | 0x2A
    assert queue_of(0x55, 0x2A) == (stream & 31) ^ ((stream >> 5) & 31) ^ (stream >> 10)
    assert {queue_of(c, t) for c in range(128) for t in range(64)} == set(range(32))


def test_prerequisites():
    reqs = [Request(0, *A, WRITE, device=True, region=1), Request(1, *A, WRITE, device=True, region=1),
            Request(2, *A, READ, device=True, region=1), Request(3, *A, FENCE),
            Request(4, *B, WRITE, device=False), Request(5, 1, 7, READ, serialize=True)]
    assert prerequisites(reqs, 1) == ({0}, set())
    assert prerequisites(reqs, 2) == (set(), {0, 1})
    assert prerequisites(reqs, 4) == (set(), set())
    assert prerequisites(reqs, 5) == (set(), {0, 1, 2})


def test_region_of():
    assert MAP.region_of(INNER + 0x40) == 0
    assert MAP.region_of(OUTER) == 2
    assert MAP.region_of(OTHER) == 1
    assert MAP.region_of(OTHER_ALIAS) == 1
    assert MAP.region_of(NOWHERE) is None
    assert MAP.region_of(DISABLED) is None
    assert MAP.region_of(0xABCD_1234_0000) is None
    assert RegionMap().region_of(INNER) is None
    assert RegionMap(0b0001).region_of(0xFFFF_FFFF_FFFF) == 0


@pytest.mark.parametrize("first, second, together", [
    (INNER, INNER + 0x1000, True),
    (OTHER, OTHER_ALIAS, True),
    (INNER, OUTER, False),
    (OUTER, INNER, False),
    (INNER, OTHER, False),
    (NOWHERE, NOWHERE + 0x1000, False),
    (OTHER, NOWHERE, False),
    (DISABLED, DISABLED + 0x1000, False),
], ids=["one region", "under a mask", "inner then outer", "outer then inner", "two regions",
        "no region", "region then none", "region not enabled"])
def test_prerequisites_by_region(first, second, together):
    reqs = [Request(0, *A, WRITE, addr=first, region=MAP.region_of(first)),
            Request(1, *A, WRITE, addr=second, region=MAP.region_of(second)),
            Request(2, *A, READ, addr=second, region=MAP.region_of(second))]
    assert prerequisites(reqs, 1) == (({0}, set()) if together else (set(), {0}))
    assert prerequisites(reqs, 2) == (set(), {0, 1})
    normal = [Request(0, *A, WRITE, device=False, region=MAP.region_of(first)),
              Request(1, *A, WRITE, device=False, region=MAP.region_of(first))]
    assert prerequisites(normal, 1) == (set(), {0})


def region_traffic(seed, count=120):
    rng = random.Random(seed)
    addrs = [INNER, OUTER, OTHER, OTHER_ALIAS, NOWHERE, DISABLED]
    reqs = []
    for i in range(count):
        op = rng.choice([READ, READ, WRITE, WRITE, FENCE])
        reqs.append(Request(i, rng.randrange(2), rng.choice([0, 1]), op, device=rng.random() < 0.8,
                            serialize=rng.random() < 0.05, addr=rng.choice(addrs) + 64 * i))
    return reqs


@pytest.mark.parametrize("seed", range(6))
def test_simulated_traffic_with_regions_is_clean(seed):
    limits = dict(window=8, slots=12, rsp_credits=3, regions=MAP)
    events = simulate(region_traffic(seed), max_latency=12, seed=seed, **limits)
    assert check_trace(events, **limits) == []
    captures = {e[2]: e for e in events if e[0] == "capture"}
    issues = {e[2]: e[1] for e in events if e[0] == "issue"}
    completes = {e[4]: e[1] for e in events if e[0] == "complete"}
    ahead = [t for t in issues for o in issues
             if o < t and captures[o][3:5] == captures[t][3:5] and issues[t] <= completes[o]]
    assert ahead, "no request of a stream issued before an older one completed"


def old_back_to_back(older, younger):
    return (older.same_stream(younger) and older.access and younger.access
            and older.device and younger.device and older.op == younger.op)


@pytest.mark.parametrize("regions", [RegionMap(), MAP], ids=["after reset", "with the map"])
def test_old_rule_1_rejected(monkeypatch, regions):
    # a bridge that lets every Device pair of one stream and direction issue back to back
    with monkeypatch.context() as patch:
        patch.setattr(omb_ref, "back_to_back", old_back_to_back)
        events = simulate(region_traffic(3), max_latency=12, seed=3, window=8, slots=12,
                          rsp_credits=3, regions=regions)
    errors = check_trace(events, window=8, slots=12, rsp_credits=3, regions=regions)
    assert any("issued before request" in e and "completed" in e for e in errors), errors


@pytest.mark.parametrize("seed", range(8))
def test_simulated_traffic_is_clean(seed):
    rng = random.Random(seed)
    reqs = []
    for i in range(120):
        op = rng.choice([READ, READ, WRITE, WRITE, FENCE])
        reqs.append(Request(i, rng.randrange(3), rng.choice([0, 1, 2, 33]), op,
                            device=rng.random() < 0.6, serialize=rng.random() < 0.1))
    limits = dict(window=6, slots=9, rsp_credits=2)
    events = simulate(reqs, max_latency=rng.randint(1, 30), seed=seed, **limits)
    assert check_trace(events, **limits) == []
    assert sum(e[0] == "response" for e in events) == len(reqs)


def test_dependent_reads_with_shortest_latency_finish():
    reqs = [Request(i, *A, READ, device=False) for i in range(3)]
    events = simulate(reqs, window=4, slots=4, max_latency=1)
    assert check(events) == []


def write_then_read():
    return credits(2) + [
        capture(3, 0, A, WRITE, device=False),
        capture(4, 1, A, READ, device=False),
        ("issue", 8, 0, 0),
    ]


def test_read_after_write_waits_for_b():
    good = write_then_read() + [
        complete(12, 0, A, WRITE),
        ("issue", 13, 1, 0),
        complete(15, 1, A, READ, data=7),
        response(13, A, RSP_WRITE),
        response(16, A, RSP_READ, data=7),
    ]
    assert check(good) == []


def test_read_passing_write_rejected():
    bad = write_then_read() + [
        ("issue", 9, 1, 0),
        complete(12, 0, A, WRITE),
        complete(13, 1, A, READ),
        response(14, A, RSP_WRITE),
        response(15, A, RSP_READ),
    ]
    assert_rejected(bad, "request 1 issued before request 0 completed")


def test_read_in_cycle_of_b_rejected():
    bad = write_then_read() + [
        complete(12, 0, A, WRITE),
        ("issue", 12, 1, 0),
        complete(14, 1, A, READ),
        response(13, A, RSP_WRITE),
        response(15, A, RSP_READ),
    ]
    assert_rejected(bad, "request 1 issued before request 0 completed")


def test_fence_acknowledged_before_store_rejected():
    # store and fence of core 3 in two streams, so in queues 6 and 7
    store, fence = (3, 0), (3, 1)
    events = credits(2) + [
        capture(3, 0, store, WRITE),
        capture(4, 1, fence, FENCE),
        ("issue", 8, 0, queue_of(*store)),
        complete(12, 0, store, WRITE),
        response(13, store, RSP_WRITE),
    ]
    assert check(events + [response(13, fence, RSP_FENCE)]) == []
    assert_rejected(events + [response(9, fence, RSP_FENCE)],
                    "fence 1 acknowledged before request 0 completed")


def test_device_writes_back_to_back():
    good = credits(2) + [
        capture(3, 0, A, WRITE, addr=INNER),
        capture(4, 1, A, WRITE, addr=INNER + 0x40),
        ("issue", 8, 0, 0),
        ("issue", 9, 1, 0),
        complete(20, 0, A, WRITE),
        complete(21, 1, A, WRITE),
        response(21, A, RSP_WRITE),
        response(22, A, RSP_WRITE),
    ]
    assert check(good, regions=MAP) == []
    swapped = [("issue", 9, 0, 0) if e[:3] == ("issue", 8, 0) else
               ("issue", 8, 1, 0) if e[:3] == ("issue", 9, 1) else e for e in good]
    assert_rejected(swapped, "request 1 issued before older request 0", regions=MAP)

    # with no region enabled, as after reset, the second waits for the B of the first
    assert_rejected(good, "request 1 issued before request 0 completed")


def device_pair(first, second):
    return credits(2) + [
        capture(3, 0, A, WRITE, addr=first),
        capture(4, 1, A, WRITE, addr=second),
        ("issue", 8, 0, 0),
        ("issue", 9, 1, 0),
        complete(20, 0, A, WRITE),
        complete(21, 1, A, WRITE),
        response(21, A, RSP_WRITE),
        response(22, A, RSP_WRITE),
    ]


@pytest.mark.parametrize("first, second", [(INNER, OUTER), (OUTER, INNER), (INNER, OTHER),
                                           (NOWHERE, NOWHERE + 0x40), (DISABLED, DISABLED + 0x40)],
                         ids=["inner then outer", "outer then inner", "two regions", "no region",
                              "region not enabled"])
def test_device_writes_across_regions_wait(first, second):
    assert_rejected(device_pair(first, second), "request 1 issued before request 0 completed",
                    regions=MAP)


def test_region_map_change():
    program = ("region_map", 2, MAP.enable, MAP.bases, MAP.masks)
    events = [program] + device_pair(INNER, INNER + 0x40)
    assert check(events) == []

    # the map is cleared with the first write still in flight
    clear = ("region_map", 10, 0, (0,) * 4, (0,) * 4)
    assert_rejected(events + [clear], "region map changed with Device request 0 in the window")

    # a map cleared before the captures leaves the pair ordered by completion
    early = ("region_map", 2, 0, (0,) * 4, (0,) * 4)
    assert_rejected([early] + device_pair(INNER, INNER + 0x40),
                    "request 1 issued before request 0 completed", regions=MAP)


def shared_queue(first, second):
    # write and read of stream A, then a read of stream B in the same queue;
    # the read of B goes first while A's read waits for A's B
    return credits(3) + [
        capture(3, 0, A, WRITE, device=False),
        capture(4, 1, A, READ, device=False),
        capture(5, 2, B, READ, device=False),
        ("issue", 8, 0, 0),
        complete(10, 0, A, WRITE),
        ("issue", 10, 2, 0),
        ("issue", 11, 1, 0),
        complete(14, 2, B, READ, data=0x22),
        complete(15, 1, A, READ, data=0x11),
        response(11, A, RSP_WRITE),
        response(16, A, RSP_READ, data=first),
        response(17, B, RSP_READ, data=second),
    ]


def test_shared_queue_issue_order_is_free():
    assert check(shared_queue(0x11, 0x22)) == []


def test_read_data_matched_by_arrival_age_rejected():
    assert_rejected(shared_queue(0x22, 0x11), "carries the data or status of another request")


def test_fabric_answering_out_of_id_order_rejected():
    events = shared_queue(0x11, 0x22)
    events = [complete(14, 1, A, READ, data=0x11) if e[0] == "complete" and e[4] == 2 else
              complete(15, 2, B, READ, data=0x22) if e[0] == "complete" and e[4] == 1 else e
              for e in events]
    assert_rejected(events, "answers 1, oldest is 2")


def test_response_order_within_queue():
    bad = credits(2) + [
        capture(3, 0, A, READ, device=False),
        capture(4, 1, B, READ, device=False),
        ("issue", 8, 0, 0),
        ("issue", 9, 1, 0),
        complete(10, 0, A, READ),
        complete(11, 1, B, READ),
        response(12, B, RSP_READ),
        response(13, A, RSP_READ),
    ]
    assert_rejected(bad, "response 1 passes request 0 of queue 0")


def test_credit_loops():
    reads = [
        capture(3, 0, A, READ),
        ("issue", 8, 0, 0),
        complete(10, 0, A, READ),
        response(11, A, RSP_READ),
    ]
    assert check(credits(1) + reads) == []
    assert_rejected(reads, "captured without a credit")
    assert_rejected(credits(5) + reads, "mesh stop holds 4 credits, 3 free")

    two = credits(2) + reads + [
        capture(4, 1, B, READ),
        ("issue", 9, 1, 0),
        complete(11, 1, B, READ),
        response(12, B, RSP_READ),
    ]
    assert_rejected(two, "sent with no response credit", rsp_credits=1)
    assert check(two + [("rsp_credit", 11)], rsp_credits=1) == []
    assert_rejected([("rsp_credit", 2)], "no response owed")


def test_credit_for_entry_whose_slot_is_held_rejected():
    # a completed fence frees its window entry but holds its slot until its
    # response is sent, so no credit may be returned for it before then
    events = credits(2) + [
        capture(3, 0, B, READ),
        capture(4, 1, (1, 0), FENCE),
        ("req_credit", 10),
    ]
    assert_rejected(events, "mesh stop holds 1 credits, 0 free", window=3, slots=2, final=False)


def test_unanswered_and_unexpected():
    assert_rejected(credits(1) + [capture(3, 0, A, READ)], "request 0 never answered")
    assert_rejected([complete(5, 0, A, READ)], "nothing in flight")
    assert_rejected([response(5, A, RSP_READ)], "not owed")
