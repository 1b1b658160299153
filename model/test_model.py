"""Checks of the reference model against the rules of the specification."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import (CASES_DIR, build_tree, case_fourthbest,  # noqa: E402
                       contending_queries, duplicate_slots, plane_tie_query, random_points,
                       random_query, tile_beats)
from knn_model import (MAX_DISTANCE, AhbRecord, Bench, FabricDomain, arbitrate,  # noqa: E402
                       pack_point, pack_result, unpack_point, unpack_result)

RESET = [(0, 8888, 3)]
SNAPSHOT_READS = [0x020 + 4 * index for index in range(8)]
CASE_NAMES = ["workload", "idle", "twolane", "elision", "empty", "config", "backpressure",
              "loaderr", "fourthbest", "resets", "resetsweep", "regs", "approximate"]
CASE_FILES = ["query", "load", "ahb", "reset", "expect", "ready"]
RATINGS = [("", 741), ("_1500", 667)]


def descend(nodes, coords):
    """Home bucket and plane differences, computed from the node list."""
    node = 0
    planes = []
    for _level in range(8):
        split, dimension = nodes[node]
        planes.append(coords[dimension] - split)
        node = 2 * node + 2 if coords[dimension] >= split else 2 * node + 1
    return node - 255, planes


def address(bucket, slot):
    return bucket * 8 + (bucket + slot) % 8


def loads_of(beats, earliest=0):
    return [(earliest, 1 if index == len(beats) - 1 else 0, data)
            for index, data in enumerate(beats)]


def make_tile(seed, mixed):
    rng = random.Random(seed)
    nodes, buckets = build_tree(random_points(rng, 2048), rng)
    fills = None
    if mixed:
        fills = []
        for bucket in range(256):
            size = rng.choice([0, 1, 3, 5, 8, 8, 8])
            buckets[bucket] = buckets[bucket][:size]
            fills.append(12 if size == 8 and rng.random() < 0.3 else size)
    return nodes, buckets, tile_beats(nodes, buckets, rng, fills), rng


def configure(mask=0xFF, bound=2, limit=15):
    return [AhbRecord(4, AhbRecord.WRITE, 0x000, mask),
            AhbRecord(5, AhbRecord.WRITE, 0x004, bound),
            AhbRecord(6, AhbRecord.WRITE, 0x008, limit)]


def snapshot(at):
    records = [AhbRecord(at, AhbRecord.WRITE, 0x010, 1)]
    records += [AhbRecord(at + 30, AhbRecord.READ, address) for address in SNAPSHOT_READS]
    return records


def scans_by_id(bench):
    scans = {}
    for lane in bench.compute.lanes:
        for scan in lane.finished:
            assert scan.ident not in scans
            scans[scan.ident] = scan
    return scans


@pytest.fixture(scope="module")
def mixed_run():
    """Random queries on a tile with mixed fills, deferral limit 3 and long
    stretches of result backpressure."""
    nodes, buckets, beats, rng = make_tile(7, mixed=True)
    queries = [(0, random_query(rng, index)) for index in range(500)]
    ready = []
    for _word in range(120):
        word = 0 if rng.random() < 0.3 else rng.getrandbits(32) | rng.getrandbits(32)
        ready.append(word)
    bench = Bench(clk_first=333, hclk_first=2000)
    records = configure(limit=3) + snapshot(2200)
    results = bench.run(7000, queries, loads_of(beats), records, RESET, ready)
    assert bench.left == {"queries": 0, "loads": 0, "ahb": 0}
    return {"nodes": nodes, "buckets": buckets, "bench": bench, "results": results,
            "queries": dict((data & 0xFFFF, data) for _earliest, data in queries),
            "records": records}


def test_every_query_returns_once(mixed_run):
    idents = [unpack_result(word)["id"] for _cycle, word in mixed_run["results"]]
    assert sorted(idents) == sorted(mixed_run["queries"])


def check_results(nodes, buckets, bench, results, queries):
    """Checks every result against the tile, and returns the elisions."""
    scans = scans_by_id(bench)
    elided_total = 0
    for _cycle, word in results:
        result = unpack_result(word)
        scan = scans[result["id"]]
        query = queries[result["id"]]
        coords = [((query >> shift) & 0xFFFF) - (((query >> shift) & 0x8000) << 1)
                  for shift in (16, 32, 48)]

        # buckets: the home bucket first, then candidates in order
        home, planes = descend(nodes, coords)
        order = sorted(range(8), key=lambda level: (abs(planes[level]), level))[:2]
        candidates = [home ^ (1 << (7 - level)) for level in order]
        assert result["visited"] == len(scan.visited_buckets)

        # A candidate is visited when its plane distance is below the
        # fourth-best of the query's own points decided eight or more cycles
        # before the decision.
        own = [(cycle, sum((p - q) ** 2 for p, q in zip(buckets[bucket][slot][1:], coords)),
                address(bucket, slot))
               for cycle, bucket, slot, granted in scan.decisions if granted]

        def fourth_best(decision_cycle):
            if decision_cycle is None:
                return MAX_DISTANCE
            settled = sorted((d, a) for c, d, a in own if c <= decision_cycle - 8)
            return settled[3][0] if len(settled) >= 4 else MAX_DISTANCE

        def last_decision(bucket):
            cycles = [cycle for cycle, b, _s, _g in scan.decisions if b == bucket]
            return cycles[-1] if cycles else None

        expected = [home]
        decision_cycle = last_decision(home)
        for rank, bucket in enumerate(candidates, start=1):
            if planes[order[rank - 1]] ** 2 < fourth_best(decision_cycle):
                expected.append(bucket)
                if buckets[bucket]:
                    decision_cycle = last_decision(bucket)
        assert scan.visited_buckets == expected

        # every slot of every visited bucket is decided once, in order
        expected_slots = [(bucket, slot) for bucket in scan.visited_buckets
                          for slot in range(len(buckets[bucket]))]
        assert [(bucket, slot) for _c, bucket, slot, _g in scan.decisions] == expected_slots
        evaluated = [(bucket, slot) for _c, bucket, slot, granted in scan.decisions if granted]
        assert result["points"] == len(evaluated)
        assert result["elided"] == len(expected_slots) - len(evaluated)
        elided_total += result["elided"]

        ranked = sorted(
            (sum((p - q) ** 2 for p, q in zip(buckets[bucket][slot][1:], coords)),
             address(bucket, slot), buckets[bucket][slot][0])
            for bucket, slot in evaluated)[:4]
        assert result["count"] == len(ranked)
        assert result["neighbours"] == [(ident, distance) for distance, _a, ident in ranked]
    return elided_total


def test_neighbours_are_the_nearest_of_the_visited_buckets(mixed_run):
    elided = check_results(mixed_run["nodes"], mixed_run["buckets"], mixed_run["bench"],
                           mixed_run["results"], mixed_run["queries"])
    assert elided > 0


def test_small_home_bucket_after_a_close_fourth_best():
    case = case_fourthbest()
    nodes, buckets = case.tree
    queries = dict((data & 0xFFFF, data) for _earliest, data in case.queries)
    check_results(nodes, buckets, case.bench, case.results, queries)
    words = dict((unpack_result(word)["id"], unpack_result(word)) for _c, word in case.results)
    assert len(case.pairs) == 40
    for ident in range(1, 80, 2):
        assert words[ident]["visited"] >= 2


def test_counters_equal_sums_over_results(mixed_run):
    words = [unpack_result(word) for _cycle, word in mixed_run["results"]]
    reads = [record.read for record in mixed_run["records"] if record.kind == AhbRecord.READ]
    queries, results, points, elided, point_deferrals, node_deferrals, active, errors = reads
    assert queries == results == len(words)
    assert points == sum(word["points"] for word in words)
    assert elided == sum(word["elided"] for word in words)
    assert point_deferrals >= elided > 0
    assert node_deferrals > 0
    assert 0 < active < 7000
    assert errors == 0


def test_results_leave_in_completion_order(mixed_run):
    moves = sorted(move for lane in mixed_run["bench"].compute.lanes for move in lane.moves)
    idents = [unpack_result(word)["id"] for _cycle, word in mixed_run["results"]]
    assert [ident for _cycle, _lane, ident in moves] == idents


def test_results_carry_the_serving_lane(mixed_run):
    moves = sorted(move for lane in mixed_run["bench"].compute.lanes for move in lane.moves)
    words = [unpack_result(word) for _cycle, word in mixed_run["results"]]
    assert [lane for _cycle, lane, _ident in moves] == [word["lane"] for word in words]
    assert {word["lane"] for word in words} == set(range(8))


def check_flag_and_zero_bits(word):
    elided = (word >> 24) & 31
    assert (word >> 46) & 1 == (1 if elided else 0)
    assert (word >> 47) & 1 == 0
    assert (word >> 37) & 7 == 0


@pytest.mark.parametrize("elided", [0, 1, 24])
def test_approximate_flag_follows_the_elided_count(elided):
    # Every other field is at its widest, to show that none of them spills into the zero bits.
    entries = [(MAX_DISTANCE, 2047, 0xFFFF)] * 4
    word = pack_result(0xFFFF, entries, elided, 31, 3, 15)
    assert (word >> 24) & 31 == elided
    check_flag_and_zero_bits(word)


def test_approximate_flag_on_random_queries(mixed_run):
    flags = []
    for _cycle, word in mixed_run["results"]:
        check_flag_and_zero_bits(word)
        flags.append((word >> 46) & 1)
    assert 0 < sum(flags) < len(flags)


def test_approximate_flag_under_contention():
    """Contending queries at deferral limit 0 give words with none, one and
    all 24 of their point reads elided."""
    nodes, _buckets, beats, rng = make_tile(1, mixed=False)
    queries = [(0, data) for data in contending_queries(nodes, rng, 16)]
    bench = Bench()
    results = bench.run(1600, queries, loads_of(beats), configure(limit=0), RESET)
    assert len(results) == 16
    assert {0, 1, 24} <= {(word >> 24) & 31 for _cycle, word in results}
    for _cycle, word in results:
        check_flag_and_zero_bits(word)


def heavy_traffic(lanes, limit, cycles=2600):
    _nodes, _buckets, beats, rng = make_tile(11, mixed=False)
    queries = [(0, random_query(rng, index)) for index in range(2000)]
    bench = Bench(lanes=lanes)
    records = configure(mask=(1 << lanes) - 1, limit=limit)
    results = bench.run(cycles, queries, loads_of(beats), records, RESET)
    return sum(unpack_result(word)["elided"] for _cycle, word in results), len(results)


@pytest.mark.parametrize("lanes", [4, 8])
def test_elision_only_below_lanes_minus_one(lanes):
    elided, count = heavy_traffic(lanes, lanes - 1)
    assert count > 100 and elided == 0
    elided, count = heavy_traffic(lanes, 15)
    assert count > 100 and elided == 0
    elided, count = heavy_traffic(lanes, 0)
    assert count > 100 and elided > 0


def test_round_robin_grants():
    assert arbitrate([1, 5, 6], 3, 8) == 5
    assert arbitrate([0, 2], 7, 8) == 0
    assert arbitrate([4], 4, 8) == 4
    pointer = 0
    order = []
    for _cycle in range(10):
        winner = arbitrate(list(range(8)), pointer, 8)
        order.append(winner)
        pointer = (winner + 1) % 8
    assert order == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]


def test_every_grant_follows_the_pointers():
    _nodes, _buckets, beats, rng = make_tile(19, mixed=True)
    queries = [(0, random_query(rng, index)) for index in range(800)]
    pointers = [0] * 12
    pending = []
    checked = [0]

    def observe(bench, cycle):
        compute = bench.compute
        if pending:
            for bank, requesters in enumerate(pending.pop()):
                if requesters:
                    winner = arbitrate(requesters, pointers[bank], 8)
                    pointers[bank] = (winner + 1) % 8
                    checked[0] += len(requesters) > 1
                else:
                    winner = None
                assert compute.winners[bank] == winner
        if compute.in_reset():
            return
        requests = [[] for _ in range(12)]
        for lane in compute.lanes:
            if lane.point_bank() is not None:
                requests[lane.point_bank()].append(lane.index)
            if lane.node_bank() is not None:
                requests[8 + lane.node_bank()].append(lane.index)
        pending.append(requests)

    bench = Bench()
    bench.run(3000, queries, loads_of(beats), configure(limit=2), RESET, observe=observe)
    assert checked[0] > 500


def test_equal_distances_go_to_the_lower_address():
    """Buckets whose eight points share one position: every distance ties,
    and the four lowest memory addresses must win."""
    rng = random.Random(23)
    nodes, buckets = build_tree(random_points(rng, 2048), rng)
    chosen = list(range(0, 256, 9))
    for bucket in chosen:
        anchor = buckets[bucket][0]
        buckets[bucket] = [(anchor[0] + slot,) + anchor[1:] for slot in range(8)]
    beats = tile_beats(nodes, buckets, rng)
    queries = [(0, pack_point(bucket, buckets[bucket][0][1] + 3, *buckets[bucket][0][2:]))
               for bucket in chosen]
    bench = Bench()
    results = bench.run(2600, queries, loads_of(beats), [], RESET)
    assert len(results) == len(chosen)
    for _cycle, word in results:
        result = unpack_result(word)
        bucket = result["id"]
        lowest = sorted(range(8), key=lambda slot: address(bucket, slot))[:4]
        assert result["neighbours"] == [(buckets[bucket][slot][0], 9) for slot in lowest]


def test_tied_slots_around_far_points():
    """Slots 4 and 6 keep their own points while the other six share one
    position. A query on that position gets four neighbours at distance 0,
    the tied slots of the four lowest memory addresses."""
    rng = random.Random(29)
    nodes, buckets = build_tree(random_points(rng, 2048), rng)
    chosen = list(range(3, 256, 11))
    anchors = duplicate_slots(buckets, chosen)
    beats = tile_beats(nodes, buckets, rng)
    queries = [(0, pack_point(bucket, *anchor)) for bucket, anchor in zip(chosen, anchors)]
    bench = Bench()
    results = bench.run(2600, queries, loads_of(beats), [], RESET)
    assert len(results) == len(chosen)
    for _cycle, word in results:
        result = unpack_result(word)
        bucket = result["id"]
        tied = [slot for slot in range(8) if slot not in (4, 6)]
        lowest = sorted(tied, key=lambda slot: address(bucket, slot))[:4]
        assert result["neighbours"] == [(buckets[bucket][slot][0], 0) for slot in lowest]


def test_plane_ties_go_to_the_lower_level():
    """Queries whose second and third smallest plane differences are equal
    or one apart. Candidate 2 is the lower level of a tie, else the smaller
    difference, and it is visited."""
    rng = random.Random(31)
    nodes, buckets = build_tree(random_points(rng, 2048), rng)
    beats = tile_beats(nodes, buckets, rng)
    queries = [(0, plane_tie_query(nodes, rng, ident)) for ident in range(80)]
    bench = Bench()
    bench.run(3000, queries, loads_of(beats), [], RESET)
    scans = scans_by_id(bench)
    ties = 0
    for _earliest, data in queries:
        ident, *coords = unpack_point(data)
        home, planes = descend(nodes, coords)
        gaps = sorted((abs(value), level) for level, value in enumerate(planes))
        (second_gap, second), (third_gap, third) = gaps[1], gaps[2]
        assert third_gap - second_gap in (0, 1)
        if second_gap == third_gap:
            ties += 1
            assert second < third
        scan = scans[ident]
        assert scan.buckets[2] == home ^ (1 << (7 - second))
        assert scan.buckets[2] in scan.visited_buckets
    assert ties > 20


def test_conflict_on_one_bank_goes_to_lane_zero_after_reset():
    """Lanes 0 and 1 scan home buckets one bank apart, one cycle apart, so
    that they meet on one bank in every cycle. With every pointer at lane 0,
    lane 0 wins each time and lane 1 loses its home reads."""
    nodes, buckets, beats, _rng = make_tile(5, mixed=False)
    first_points = {}
    for bucket in range(256):
        first_points[bucket] = buckets[bucket][0]
    matched = 0
    for bucket in range(0, 256, 29):
        queries = [(0, pack_point(1, *first_points[bucket][1:])),
                   (0, pack_point(2, *first_points[(bucket + 1) % 256][1:]))]
        bench = Bench()
        bench.run(1300, queries, loads_of(beats), configure(mask=0x03, limit=0), RESET)
        scans = scans_by_id(bench)
        lead, follower = scans[1], scans[2]
        start = lead.decisions[0][0]
        if follower.decisions[0][0] != start + 1:
            continue
        matched += 1
        assert [granted for _c, _b, _s, granted in lead.decisions[:8]] == [True] * 8
        home = [entry for entry in follower.decisions if entry[1] == follower.visited_buckets[0]]
        assert [(cycle, granted) for cycle, _b, _s, granted in home[:7]] == [
            (start + 1 + slot, False) for slot in range(7)]
    assert matched >= 3


def test_lone_query_timing():
    nodes, buckets, beats, rng = make_tile(3, mixed=False)
    queries = [(1200 + 150 * index, random_query(rng, index)) for index in range(12)]
    bench = Bench()
    results = bench.run(3200, queries, loads_of(beats), [], RESET)
    assert len(results) == 12
    for accepted, (cycle, word) in zip(bench.query_transfers, results):
        result = unpack_result(word)
        query = queries[result["id"]][1]
        coords = [((query >> shift) & 0xFFFF) - (((query >> shift) & 0x8000) << 1)
                  for shift in (16, 32, 48)]
        _home, planes = descend(nodes, coords)
        levels = sorted(range(8), key=lambda level: (abs(planes[level]), level))[:2]
        fill_reads = sum(1 for level in levels if level != 7)
        done = accepted + 3 + 12 + 4 + (1 if fill_reads == 2 else 0)
        assert cycle == done + 8 * result["visited"] + 9


def test_configuration_lands_on_third_clk_edge():
    seen = []

    def observe(bench, cycle):
        seen.append((cycle + 1, bench.fabric.config_request, bench.compute.mask))

    for clk_first, hclk_first in ((100, 100), (300, 1000), (700, 50)):
        bench = Bench(clk_first=clk_first, hclk_first=hclk_first)
        seen.clear()
        writes = [AhbRecord(10 + 40 * index, AhbRecord.WRITE, 0x000, mask)
                  for index, mask in enumerate((0x0F, 0x33, 0x81))]
        bench.run(600, ahb=writes, resets=RESET, observe=observe)
        changes = 0
        for index in range(1, len(seen)):
            if seen[index][2] != seen[index - 1][2]:
                changes += 1
                # the request rose before the edge three edges earlier and
                # after the one before that
                assert seen[index - 3][1] == 1 and seen[index - 4][1] == 0
        assert changes == 3


def test_read_after_write_waits_one_cycle():
    fabric = FabricDomain(8)
    compute = {"config_ack": 0, "snapshot_ack": 0, "snapshot_held": [0] * 8,
               "tile_valid": 0, "busy": 0, "load_error": 0, "in_reset": 0}
    idle = {"hsel": 0, "htrans": 0, "hwrite": 0, "hsize": 2, "haddr": 0, "hwdata": 0}
    write = dict(idle, hsel=1, htrans=2, hwrite=1, haddr=0x008)
    read = dict(idle, hsel=1, htrans=2, haddr=0x008)
    trace = []
    for bus in (write, dict(read, hwdata=0x6), idle, idle, read, idle):
        fabric.clock(bus, 1, compute)
        trace.append((fabric.hreadyout, fabric.hrdata))
    assert trace[1][0] == 0
    assert trace[2] == (1, 6)
    assert trace[4] == (1, 6)


def test_status_read_after_a_write_shows_its_pending_flag():
    compute = {"config_ack": 0, "snapshot_ack": 0, "snapshot_held": [0] * 8,
               "tile_valid": 0, "busy": 0, "load_error": 0, "in_reset": 0}
    idle = {"hsel": 0, "htrans": 0, "hwrite": 0, "hsize": 2, "haddr": 0, "hwdata": 0}
    for register, data, bit in ((0x000, 0x0F, 4), (0x004, 1, 4), (0x008, 7, 4), (0x010, 1, 5)):
        write = dict(idle, hsel=1, htrans=2, hwrite=1, haddr=register)
        for gap in (0, 1):
            fabric = FabricDomain(8)
            for _ in range(4):
                fabric.clock(idle, 1, compute)
            # a fabric side with nothing pending
            fabric.dirty = 0
            fabric.config_request = 0
            fabric.snapshot_pending = 0
            bus = [write] + [dict(idle, hwdata=data)] * gap
            bus += [dict(idle, hsel=1, htrans=2, haddr=0x00C, hwdata=0 if gap else data), idle, idle]
            trace = []
            for cycle in bus:
                fabric.clock(cycle, 1, compute)
                trace.append((fabric.hreadyout, fabric.hrdata))
            # the read's data is loaded at the edge where the write lands
            assert trace[2] == (1, 1 << bit), (register, gap, trace)
    # SNAPSHOT reads the same flag
    fabric = FabricDomain(8)
    fabric.snapshot_pending = 0
    write = dict(idle, hsel=1, htrans=2, hwrite=1, haddr=0x010)
    for cycle in (write, dict(idle, hsel=1, htrans=2, haddr=0x010, hwdata=1), idle):
        fabric.clock(cycle, 1, compute)
    assert fabric.hrdata == 1


def test_info_reads_lanes_and_revision():
    fabric = FabricDomain(8)
    compute = {"config_ack": 0, "snapshot_ack": 0, "snapshot_held": [0] * 8,
               "tile_valid": 0, "busy": 0, "load_error": 0, "in_reset": 0}
    idle = {"hsel": 0, "htrans": 0, "hwrite": 0, "hsize": 2, "haddr": 0, "hwdata": 0}
    read = dict(idle, hsel=1, htrans=2, haddr=0x014)
    fabric.clock(read, 1, compute)
    assert (fabric.hreadyout, fabric.hrdata) == (1, 0x1408)


def test_load_errors():
    _nodes, _buckets, beats, rng = make_tile(9, mixed=False)
    loads = [(0, 1 if index == 99 else 0, beats[index]) for index in range(100)]
    loads += [(400, 0, beats[index]) for index in range(1088)]
    loads += [(0, 1 if index == 2 else 0, beats[index]) for index in range(3)]
    queries = [(0, random_query(rng, 1))]
    bench = Bench()
    records = snapshot(600)
    results = bench.run(2600, queries, loads, records, RESET)
    assert bench.left["loads"] == 0 and bench.left["queries"] == 1
    assert results == []
    assert bench.compute.tile_valid == 0 and bench.compute.load_error == 1
    assert records[-1].read == 2


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_start_state_gives_the_same_outputs(seed):
    _nodes, _buckets, beats, rng = make_tile(13, mixed=False)
    queries = [(0, random_query(rng, index)) for index in range(40)]
    outputs = []
    for start in (None, seed):
        records = configure(mask=0x5A, bound=1, limit=2) + snapshot(600)
        bench = Bench(clk_first=250, hclk_first=900, random_start=start)
        results = bench.run(2000, queries, loads_of(beats), records, RESET)
        outputs.append((results, [record.read for record in records]))
    assert outputs[0] == outputs[1]
    assert len(outputs[0][0]) == 40


def test_full_load_throughput():
    _nodes, _buckets, beats, rng = make_tile(17, mixed=False)
    queries = [(0, random_query(rng, index)) for index in range(1200)]
    bench = Bench()
    results = bench.run(4500, queries, loads_of(beats), [], RESET)
    first, end = 1700, 4400
    points = sum(unpack_result(word)["points"] for cycle, word in results if first <= cycle < end)
    assert points / 8 / (end - first) >= 0.65


# committed cases of both ratings

def read_case(name):
    """Header and records of a case in tests/cases, as lists of hex strings."""
    folder = os.path.join(CASES_DIR, name)
    records = {}
    for file in ["case"] + CASE_FILES:
        with open(os.path.join(folder, file + ".hex")) as handle:
            records[file] = handle.read().split()
    header = [int(word, 16) for word in records.pop("case")]
    return header, records


@pytest.mark.parametrize("name", CASE_NAMES)
def test_both_ratings_have_the_same_records(name):
    header, records = read_case(name)
    rated_header, rated_records = read_case(name + "_1500")
    assert header[0:4:2] == [741, 2222]
    assert rated_header[0:4:2] == [667, 2222]

    # query, load, AHB and reset records, results, ready words, then lanes
    assert rated_header[5:11] + rated_header[13:] == header[5:11] + header[13:]
    for counts, files in ((header, records), (rated_header, rated_records)):
        assert [len(files[file]) for file in CASE_FILES] == counts[5:11]


@pytest.mark.parametrize("suffix, period", RATINGS)
@pytest.mark.parametrize("name", CASE_NAMES)
def test_resets_keep_their_minimum_lengths(name, suffix, period):
    header, records = read_case(name + suffix)
    clk_period, clk_first, hclk_period, hclk_first = header[:4]
    assert clk_period == period
    shortest = max(4 * hclk_period, 8 * clk_period)
    for record in records["reset"]:
        assertion, release, which = int(record[:8], 16), int(record[8:16], 16), int(record[16:], 16)
        for time in (assertion, release):
            assert (time - clk_first) % clk_period and (time - hclk_first) % hclk_period
        if which & 1:
            assert release - assertion >= shortest, (record, shortest)
        else:
            edges = ((release - hclk_first) // hclk_period
                     - (assertion - hclk_first) // hclk_period)
            assert edges >= 2, record


def lane_evals(name):
    header, records = read_case(name)
    first, end, lanes = header[11:14]
    taken = [(int(record[:8], 16), unpack_result(int(record[8:], 16)))
             for record in records["expect"]]
    points = sum(word["points"] for cycle, word in taken if first <= cycle < end)
    results = sum(1 for cycle, _word in taken if first <= cycle < end)
    return points / lanes / (end - first), results / (end - first)


@pytest.mark.parametrize("suffix", ["", "_1500"])
def test_workload_sustains_the_evaluation_rate(suffix):
    figure, _rate = lane_evals("workload" + suffix)
    assert figure >= 0.6


@pytest.mark.parametrize("suffix", ["", "_1500"])
def test_two_lanes_get_a_quarter_of_the_peak_rate(suffix):
    _figure, rate = lane_evals("workload" + suffix)
    _header, records = read_case("twolane" + suffix)
    earliest = [int(record[:8], 16) for record in records["query"]]
    spacing = (earliest[-1] - earliest[0]) / (len(earliest) - 1)
    assert spacing * rate == pytest.approx(4, rel=0.02)
