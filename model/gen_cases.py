#!/usr/bin/env python3
"""Writes the test cases of the verification plan into tests/cases."""

import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

from knn_model import (TILE_BEATS, AhbRecord, Bench, pack_node, pack_point, squared_distance,
                       unpack_result)

CLK_PERIOD = 741
CLK_PERIOD_1500 = 667
HCLK_PERIOD = 2222
# folder suffix of each rating's cases, by clk period
SUFFIXES = {CLK_PERIOD: "", CLK_PERIOD_1500: "_1500"}
HRESET_LENGTH = 2 * HCLK_PERIOD
RANGE = 30000
DRAIN = 64
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

READ = AhbRecord.READ
WRITE = AhbRecord.WRITE
IDLE_CYCLE = AhbRecord.IDLE
BYTE_WRITE = AhbRecord.BYTE_WRITE


def build_tree(points, rng):
    """Balanced tree over points (id, x, y, z) with distinct coordinates.
    Returns the nodes as (split, dimension) and the buckets as point lists."""
    nodes = [0] * 255
    buckets = [[] for _ in range(256)]

    def place(node, members, level):
        if level == 8:
            buckets[node - 255] = members
            return
        spreads = [max(p[d + 1] for p in members) - min(p[d + 1] for p in members)
                   for d in range(3)]
        dimension = spreads.index(max(spreads))
        members = sorted(members, key=lambda p: p[dimension + 1])
        split = members[len(members) // 2][dimension + 1]
        nodes[node] = (split, dimension)
        left = [p for p in members if p[dimension + 1] < split]
        right = [p for p in members if p[dimension + 1] >= split]
        place(2 * node + 1, left, level + 1)
        place(2 * node + 2, right, level + 1)

    place(0, list(points), 0)
    return nodes, buckets


def tile_beats(nodes, buckets, rng, fills=None):
    """The 1088 load beats of a tile. Unused fields carry random bits so
    that the block is seen to ignore them, and half of the z splits use the
    dimension code 3. fills, where given, are the fill codes of the bottom
    nodes (9 to 15 read as 8)."""
    words = []
    for index in range(255):
        split, dimension = nodes[index]
        if dimension == 2 and rng.random() < 0.5:
            dimension = 3
        junk_fill = rng.randrange(256)
        if index >= 127:
            bottom = index - 127
            left = fills[2 * bottom] if fills else len(buckets[2 * bottom])
            right = fills[2 * bottom + 1] if fills else len(buckets[2 * bottom + 1])
            words.append(pack_node(split, dimension, left, right, rng.randrange(4)))
        else:
            words.append(pack_node(split, dimension, junk_fill & 15, junk_fill >> 4,
                                   rng.randrange(4)))
    words.append(rng.randrange(1 << 28))
    beats = []
    for beat in range(64):
        data = rng.randrange(1 << 16) << 112
        for index in range(4):
            data |= words[4 * beat + index] << (28 * index)
        beats.append(data)
    for bucket in range(256):
        slots = [pack_point(*p) for p in buckets[bucket]]
        while len(slots) < 8:
            slots.append(rng.randrange(1 << 64))
        for pair in range(4):
            beats.append(slots[2 * pair] | slots[2 * pair + 1] << 64)
    assert len(beats) == TILE_BEATS
    return beats


def random_points(rng, count, first_id=0):
    xs = rng.sample(range(-RANGE, RANGE), count)
    ys = rng.sample(range(-RANGE, RANGE), count)
    zs = rng.sample(range(-RANGE, RANGE), count)
    return [((first_id + index) & 0xFFFF, xs[index], ys[index], zs[index])
            for index in range(count)]


def random_query(rng, ident):
    return pack_point(ident, rng.randrange(-RANGE, RANGE), rng.randrange(-RANGE, RANGE),
                      rng.randrange(-RANGE, RANGE))


def full_tile(rng):
    nodes, buckets = build_tree(random_points(rng, 2048), rng)
    assert all(len(bucket) == 8 for bucket in buckets)
    return nodes, buckets


def home_path(nodes, coords):
    """Home bucket and plane differences of a query, as the lane finds them."""
    node = 0
    planes = []
    for _level in range(8):
        split, dimension = nodes[node]
        difference = coords[dimension] - split
        planes.append(difference)
        node = 2 * node + 1 + (1 if difference >= 0 else 0)
    return node - 255, planes


def bucket_box(nodes, bucket):
    """The tightest splits on each side of a bucket's region, per dimension,
    as (lower, its level, upper, its level). A side without a split has no
    level."""
    box = [[-32768, None, 32768, None] for _ in range(3)]
    node = 0
    for level in range(8):
        split, dimension = nodes[node]
        right = bucket >> (7 - level) & 1
        limits = box[dimension]
        if right and split > limits[0]:
            limits[0:2] = [split, level]
        if not right and split < limits[2]:
            limits[2:4] = [split, level]
        node = 2 * node + 1 + right
    return box


def plane_tie_query(nodes, rng, ident):
    """A query close to three walls of its bucket, one per dimension. The
    nearest wall gives candidate 1. The wall of the last of the three levels
    is as near as the middle one or one closer, so that the tie rule or a
    difference of one decides candidate 2."""
    while True:
        bucket = rng.randrange(256)
        box = bucket_box(nodes, bucket)
        walls = []
        for dimension, (_lower, lower_level, _upper, upper_level) in enumerate(box):
            sides = [(level, dimension, side) for level, side in ((lower_level, 1), (upper_level, -1))
                     if level is not None]
            if sides:
                walls.append(rng.choice(sides))
        if len(walls) < 3:
            continue
        walls.sort()
        nearest_wall, middle_wall = rng.sample(walls[:2], 2)
        middle = rng.randrange(3, 64)
        last = middle - rng.randrange(2)
        nearest = rng.randrange(1, last)
        coords = [0, 0, 0]
        for (_level, dimension, side), gap in ((nearest_wall, nearest), (middle_wall, middle),
                                               (walls[2], last)):
            lower, _lower_level, upper, _upper_level = box[dimension]
            coords[dimension] = lower + gap if side == 1 else upper - gap
        home, planes = home_path(nodes, coords)
        gaps = sorted(abs(value) for value in planes)
        if home == bucket and gaps[:3] == sorted([nearest, middle, last]) and gaps[3] > middle:
            return pack_point(ident, *coords)


def duplicate_slots(buckets, chosen):
    """Gives each chosen full bucket exact distance ties. Slots 1, 2, 3, 5
    and 7 take the position of slot 0 and keep their own IDs, so that a far
    point falls between the tied ones in scan order. Returns the shared
    positions."""
    anchors = []
    for bucket in chosen:
        members = buckets[bucket]
        if len(members) < 8:
            continue
        anchor = members[0][1:]
        buckets[bucket] = [(p[0],) + anchor if slot in (1, 2, 3, 5, 7) else p
                           for slot, p in enumerate(members)]
        anchors.append(anchor)
    return anchors


def mirrored_ties(nodes, buckets, rng, count, taken):
    """Queries whose nearest points tie across the wall between the home
    bucket and its first candidate. The wall of level l sits on the query,
    and three points at one distance go into each of the two buckets, so
    the order of the list rests on bucket bit 7 - l of the addresses. Levels
    take turns, and the buckets used are added to taken."""
    queries = []
    attempts = 0
    while len(queries) < count:
        attempts += 1
        assert attempts < 100000
        level = len(queries) % 8
        home = rng.randrange(256)
        other = home ^ (1 << (7 - level))
        if home in taken or other in taken or len(buckets[home]) < 8 or len(buckets[other]) < 8:
            continue
        walls = [(dimension, side) for dimension, limits in enumerate(bucket_box(nodes, home))
                 for side, wall_level in ((0, limits[1]), (1, limits[3])) if wall_level == level]
        if not walls:
            continue
        dimension, side = walls[0]
        base = list(rng.choice(buckets[home])[1:])
        limits = bucket_box(nodes, home)[dimension]
        base[dimension] = limits[0] if side == 0 else limits[2] - 1
        found, planes = home_path(nodes, base)
        order = sorted(range(8), key=lambda lev: (abs(planes[lev]), lev))
        if found != home or order[0] != level:
            continue
        reach = rng.randrange(20, 400)
        spots = []
        for axis in range(3):
            for sign in (-1, 1):
                spot = list(base)
                spot[axis] += sign * reach
                spots.append(tuple(spot))
        rng.shuffle(spots)
        for bucket, share in ((home, spots[:3]), (other, spots[3:])):
            members = list(buckets[bucket])
            for slot, spot in zip(rng.sample(range(8), 3), share):
                members[slot] = (members[slot][0],) + spot
            buckets[bucket] = members
        taken.update((home, other))
        queries.append(tuple(base))
    return queries


def far_spot(centre, least, rng):
    """A position whose squared distance from centre is above least**2 * 3,
    kept inside the signed 16-bit range."""
    spot = []
    for value in centre:
        step = rng.randrange(least + 1, least + 300)
        spot.append(value - step if value > 0 else value + step)
    return tuple(spot)


def fourth_best_edge_queries(nodes, buckets, rng, count, taken):
    """Queries whose second candidate lies exactly at the fourth-best or one
    below it. The query sits next to two walls of its bucket in different
    dimensions, one wall as near as 0 or 1 and the other g away, with every
    other wall further. Four points of the home bucket are at squared
    distance g*g (not visited) or g*g + 1 (visited), and every other point
    of the home bucket and of candidate 1 is further away."""
    queries = []
    attempts = 0
    while len(queries) < count:
        attempts += 1
        assert attempts < 200000
        home = rng.randrange(256)
        if home in taken or len(buckets[home]) < 8:
            continue
        box = bucket_box(nodes, home)
        walls = [(level, dimension, side) for dimension, (_lower, lower_level, _upper, upper_level)
                 in enumerate(box) for level, side in ((lower_level, 1), (upper_level, -1))
                 if level is not None]
        if len(walls) < 2:
            continue
        near_wall, edge_wall = rng.sample(walls, 2)
        if near_wall[1] == edge_wall[1]:
            continue
        gap = int(2 ** rng.uniform(1, 12))
        coords = list(rng.choice(buckets[home])[1:])
        for (_level, dimension, side), distance in ((near_wall, rng.randrange(2)), (edge_wall, gap)):
            lower, _lower_level, upper, _upper_level = box[dimension]
            coords[dimension] = lower + distance if side == 1 else upper - max(distance, 1)
        found, planes = home_path(nodes, coords)
        order = sorted(range(8), key=lambda lev: (abs(planes[lev]), lev))
        if found != home or order[:2] != [near_wall[0], edge_wall[0]] or abs(planes[edge_wall[0]]) != gap:
            continue
        first = home ^ (1 << (7 - near_wall[0]))
        second = home ^ (1 << (7 - edge_wall[0]))
        if len({home, first, second} | taken) != len(taken) + 3 or len(buckets[first]) < 8:
            continue
        centre = tuple(coords)
        if len(queries) % 2:
            offsets = {(gap, 1, 0), (gap, 0, 1), (1, gap, 0), (0, gap, 1), (1, 0, gap), (0, 1, gap)}
        else:
            offsets = {(gap, 0, 0), (0, gap, 0), (0, 0, gap)}
        offsets = sorted({tuple(sign * value for value in offset)
                          for offset in offsets for sign in (1, -1)})
        spots = [tuple(a + b for a, b in zip(centre, offset)) for offset in rng.sample(offsets, 4)]
        if any(abs(value) > 32767 for spot in spots for value in spot):
            continue
        spots += [far_spot(centre, gap + 1, rng) for _ in range(4)]
        rng.shuffle(spots)
        buckets[home] = [(p[0],) + spot for p, spot in zip(buckets[home], spots)]
        buckets[first] = [(p[0],) + far_spot(centre, gap + 1, rng) for p in buckets[first]]
        taken.update((home, first, second))
        queries.append(centre)
    return queries


def mixed_queries(rng, count, nodes, anchors):
    """Random queries, with one in four on a tied position and one in four
    at a plane tie."""
    queries = []
    for ident in range(count):
        kind = rng.randrange(4)
        if kind == 0 and anchors:
            queries.append(pack_point(ident, *rng.choice(anchors)))
        elif kind == 1:
            queries.append(plane_tie_query(nodes, rng, ident))
        else:
            queries.append(random_query(rng, ident))
    return queries


def contending_queries(nodes, rng, count, first_id=0):
    """Queries whose home buckets lie in consecutive banks, each with both
    candidates at levels 0 to 4, so that its three buckets start in one
    bank. Sent back to back to idle lanes, lane k starts its scan one cycle
    after lane k - 1 and asks for the same bank in every cycle, so at
    deferral limit 0 the later lanes lose most of their reads."""
    queries = []
    first_bank = rng.randrange(8)
    while len(queries) < count:
        coords = [rng.randrange(-RANGE, RANGE) for _ in range(3)]
        home, planes = home_path(nodes, coords)
        levels = sorted(range(8), key=lambda level: (abs(planes[level]), level))[:2]
        if home % 8 == (first_bank + len(queries)) % 8 and max(levels) <= 4:
            queries.append(pack_point(first_id + len(queries), *coords))
    return queries


def reset_length(clk_period):
    return max(4 * HCLK_PERIOD, 8 * clk_period)


class Case:
    def __init__(self, name, clk_period, clk_first, hclk_first, lanes=8):
        self.name = name + SUFFIXES[clk_period]
        self.lanes = lanes
        self.period = clk_period
        self.reset_length = reset_length(clk_period)
        self.bench = Bench(lanes, clk_period, clk_first, HCLK_PERIOD, hclk_first)
        self.queries = []
        self.loads = []
        self.ahb = []
        self.resets = []
        self.ready = []
        self.window = (0, 0, 0)
        self.results = None

    # timing helpers
    def off_edge(self, time):
        while self.bench.on_edge(time) or self.bench.on_edge(time - 1) or self.bench.on_edge(time + 1):
            time += 1
        return time

    def clk_cycle(self, time):
        return self.bench.clk_cycle_at(time) + 1

    def hclk_cycle(self, time):
        return self.bench.hclk_cycle_at(time) + 1

    # stimulus
    def reset(self, assertion, length, which):
        """A reset pulse of the given length, give or take a few ps to keep
        both of its edges clear of the clock edges. Returns the release
        time."""
        assertion = self.off_edge(assertion)
        release = self.off_edge(assertion + length)
        self.resets.append((assertion, release, which))
        return release

    def power_up(self):
        release = self.reset(0, self.reset_length, 3)
        self.first_hclk = self.bench.hclk_cycle_at(release)
        self.first_clk = self.clk_cycle(release)
        return release

    def load(self, beats, earliest=0, last=None):
        last = TILE_BEATS - 1 if last is None else last
        for index, data in enumerate(beats):
            self.loads.append((earliest, 1 if index == last else 0, data))

    def query(self, data, earliest=0):
        self.queries.append((earliest, data))

    def write(self, cycle, address, data):
        self.ahb.append(AhbRecord(cycle, WRITE, address, data))

    def byte_write(self, cycle, address, data):
        self.ahb.append(AhbRecord(cycle, BYTE_WRITE, address, data))

    def read(self, cycle, address, mask=0xFFFFFFFF):
        record = AhbRecord(cycle, READ, address, 0, mask)
        self.ahb.append(record)
        return record

    def idle_cycle(self, cycle):
        self.ahb.append(AhbRecord(cycle, IDLE_CYCLE, 0))

    def hold_ready(self, first, last, level):
        while len(self.ready) < last:
            self.ready.append(1)
        for cycle in range(first, last):
            self.ready[cycle] = level

    # simulation
    def run(self, limit, observe=None):
        ready_words = []
        for start in range(0, len(self.ready), 32):
            word = 0
            for offset, bit in enumerate(self.ready[start:start + 32]):
                word |= bit << offset
            if start + 32 > len(self.ready):
                word |= (0xFFFFFFFF << (len(self.ready) - start)) & 0xFFFFFFFF
            ready_words.append(word)
        self.ready_words = ready_words
        results = self.bench.run(limit, self.queries, self.loads, self.ahb, self.resets,
                                 ready_words, observe)
        left = self.bench.left
        assert not any(left.values()), (self.name, left)
        last = max([cycle for cycle, _word in results] + [self.clk_cycle(r[1]) for r in self.resets]
                   + [self.bench.query_transfers[-1] if self.bench.query_transfers else 0]
                   + [self.clk_cycle(self.bench.hclk_time(r.issued + 3)) for r in self.ahb])
        self.length = last + DRAIN
        assert self.length <= limit, (self.name, self.length, limit)
        self.results = results
        return results

    def figure(self):
        first, end, lanes = self.window
        points = sum(unpack_result(word)["points"] for cycle, word in self.results
                     if first <= cycle < end)
        return points / lanes / (end - first)

    # files
    def write_files(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        bench = self.bench
        header = [bench.clk_period, bench.clk_first, bench.hclk_period, bench.hclk_first,
                  self.length, len(self.queries), len(self.loads), len(self.ahb),
                  len(self.resets), len(self.results), len(self.ready_words),
                  self.window[0], self.window[1], self.window[2]]
        files = {
            "case.hex": ["%08x" % value for value in header],
            "query.hex": ["%08x%016x" % record for record in self.queries],
            "load.hex": ["%08x%01x%032x" % record for record in self.loads],
            "ahb.hex": ["%08x%02x%04x%08x%08x%08x" % (
                r.earliest, r.kind, r.address, r.data,
                (r.read & r.mask) if r.kind == READ else 0, r.mask) for r in self.ahb],
            "reset.hex": ["%08x%08x%02x" % record for record in self.resets],
            "ready.hex": ["%08x" % word for word in self.ready_words],
            "expect.hex": ["%08x%064x" % record for record in self.results],
        }
        for name, lines in files.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))


# cases

def case_workload(period=CLK_PERIOD):
    rng = random.Random(101)
    case = Case("workload", period, 370, 1111)
    case.power_up()
    nodes, buckets = full_tile(rng)
    case.load(tile_beats(nodes, buckets, rng))
    for index in range(3300):
        case.query(random_query(rng, index))

    # counter snapshots in full load, when the counts have carried into
    # their upper bits
    for cycle in (6000, 12000):
        snapshot = case.hclk_cycle(case.bench.clk_time(case.first_clk + cycle))
        case.write(snapshot, 0x010, 1)
        for offset in range(8):
            case.read(snapshot + 20 + offset, 0x020 + 4 * offset)
    case.run(16000)
    accepted = case.bench.query_transfers
    first = accepted[0] + 500
    end = accepted[-1]
    case.window = (first, end, 8)
    case.rate = sum(1 for cycle in accepted if first <= cycle < end) / (end - first)
    return case


def case_idle(period=CLK_PERIOD):
    rng = random.Random(102)
    case = Case("idle", period, 500, 300)
    case.power_up()
    nodes, buckets = full_tile(rng)
    case.load(tile_beats(nodes, buckets, rng))
    start = case.hclk_cycle(case.bench.clk_time(case.first_clk + 1200))
    case.read(start, 0x00C)
    case.read(start + 600, 0x00C)
    case.run(case.first_clk + 3400)
    return case


def case_twolane(rate, period=CLK_PERIOD):
    rng = random.Random(103)
    case = Case("twolane", period, 200, 2000)
    case.power_up()
    case.write(case.first_hclk, 0x000, 0x3)
    nodes, buckets = full_tile(rng)
    case.load(tile_beats(nodes, buckets, rng))
    start = case.first_clk + 1120
    interval = 4.0 / rate
    index = 0
    while index * interval < 3000:
        case.query(random_query(rng, index), start + int(index * interval))
        index += 1
    case.run(start + 3400)
    return case


def case_elision(period=CLK_PERIOD):
    rng = random.Random(104)
    case = Case("elision", period, 700, 50)
    case.power_up()
    case.write(case.first_hclk, 0x008, 0)
    nodes, buckets = full_tile(rng)
    anchors = duplicate_slots(buckets, rng.sample(range(256), 64))
    case.load(tile_beats(nodes, buckets, rng))
    for data in mixed_queries(rng, 800, nodes, anchors):
        case.query(data)
    switch = case.hclk_cycle(case.bench.clk_time(case.first_clk + 1100 + 1500))
    case.write(switch, 0x008, 2)
    case.read(switch + 1, 0x008)
    snapshot = switch + 300
    case.write(snapshot, 0x010, 1)
    for offset in range(8):
        case.read(snapshot + 20 + offset, 0x020 + 4 * offset)
    case.run(case.first_clk + 5000)
    return case


def case_empty(period=CLK_PERIOD):
    rng = random.Random(105)
    case = Case("empty", period, 123, 1234)
    case.power_up()

    # a tile with no points at all
    nodes, _buckets = full_tile(rng)
    empty = [[] for _ in range(256)]
    case.load(tile_beats(nodes, empty, rng))
    for index in range(120):
        case.query(random_query(rng, index))

    # half of the buckets empty, first with backtrack bound 0
    nodes, buckets = full_tile(rng)
    for bucket in range(256):
        if rng.random() < 0.5:
            buckets[bucket] = []
        else:
            buckets[bucket] = buckets[bucket][:rng.randrange(1, 9)]
    second = case.first_clk + 1100 + 250
    case.load(tile_beats(nodes, buckets, rng), earliest=second)
    case.write(case.hclk_cycle(case.bench.clk_time(second)), 0x004, 0)
    for index in range(120, 400):
        case.query(random_query(rng, index))
    later = case.hclk_cycle(case.bench.clk_time(second + 1100 + 500))
    case.write(later, 0x004, 1)
    case.write(later + 150, 0x004, 2)
    case.run(case.first_clk + 5000)
    return case


def case_config(period=CLK_PERIOD):
    rng = random.Random(106)
    clk_first = 600

    # hclk starts 1000 ps after clk or later, so that hclk edge 1000 is also
    # a clk edge
    offset = 1000
    while (offset + 1000 * HCLK_PERIOD) % period:
        offset += 1
    case = Case("config", period, clk_first, clk_first + offset)
    case.power_up()
    nodes, buckets = full_tile(rng)
    chosen = rng.sample(range(256), 64)
    anchors = duplicate_slots(buckets, chosen)
    ties = mirrored_ties(nodes, buckets, rng, 48, set(chosen))
    case.load(tile_beats(nodes, buckets, rng))
    for data in mixed_queries(rng, 750, nodes, anchors):
        case.query(data)
    for index, coords in enumerate(ties):
        case.query(pack_point(0x400 + index, *coords))
    base = case.hclk_cycle(case.bench.clk_time(case.first_clk + 1150))
    case.write(base + 60, 0x000, 0x5A)
    case.write(base + 120, 0x004, 1)
    case.write(base + 180, 0x008, 3)
    case.write(base + 260, 0x000, 0x00)
    case.read(base + 262, 0x00C)
    case.read(base + 263, 0x000)
    case.write(base + 320, 0x000, 0xF0)
    case.write(base + 321, 0x004, 3)
    case.write(base + 322, 0x008, 6)
    case.read(base + 323, 0x004)
    # the request rises at hclk edge 1000, which is also a clk edge
    case.write(1000 - 4, 0x000, 0x81)
    case.write(1040, 0x004, 0)
    case.write(1150, 0x000, 0xFF)
    case.write(1151, 0x004, 2)
    case.write(1152, 0x008, 15)
    watch = ConfigWatch(case)
    case.run(case.first_clk + 5200, observe=watch)
    assert watch.waiting_at_zero > 0
    bench = case.bench
    edge = bench.clk_cycle_at(bench.hclk_time(1000))
    assert bench.clk_time(edge) == bench.hclk_time(1000)
    assert watch.request_seen[edge] == 0 and watch.request_seen[edge + 1] == 1
    return case


class ConfigWatch:
    """Notes the dispatcher queue while the mask is zero and the request
    line as each clk edge sees it."""

    def __init__(self, case):
        self.case = case
        self.waiting_at_zero = 0
        self.request_seen = {}

    def __call__(self, bench, cycle):
        compute = bench.compute
        if compute.mask == 0 and compute.queue:
            self.waiting_at_zero += 1
        self.request_seen[cycle + 1] = bench.fabric.config_request


def mixed_buckets(rng, empty_share=0.15):
    nodes, buckets = full_tile(rng)
    fills = []
    for bucket in range(256):
        size = 8 if rng.random() < 0.35 else rng.randrange(0, 9)
        if rng.random() < empty_share:
            size = 0
        buckets[bucket] = buckets[bucket][:size]
        fills.append(rng.randrange(9, 16) if size == 8 and rng.random() < 0.3 else size)
    return nodes, buckets, fills


def mixed_tile(rng, empty_share=0.15):
    nodes, buckets, fills = mixed_buckets(rng, empty_share)
    return tile_beats(nodes, buckets, rng, fills)


def case_backpressure(period=CLK_PERIOD):
    rng = random.Random(107)
    case = Case("backpressure", period, 41, 777)
    case.power_up()
    nodes, buckets, fills = mixed_buckets(rng)
    anchors = duplicate_slots(buckets, rng.sample(range(256), 96))
    case.load(tile_beats(nodes, buckets, rng, fills))
    for data in mixed_queries(rng, 700, nodes, anchors):
        case.query(data)
    start = case.first_clk + 1100
    case.hold_ready(start + 150, start + 650, 0)
    case.hold_ready(start + 800, start + 1100, 0)
    for cycle in range(start + 1200, start + 1700):
        case.hold_ready(cycle, cycle + 1, 0 if rng.random() < 0.4 else 1)
    case.hold_ready(start + 1800, start + 2200, 0)
    case.hold_ready(start + 2300, start + 2301, 0)
    case.run(case.first_clk + 5000)
    return case


def case_loaderr(period=CLK_PERIOD):
    rng = random.Random(108)
    case = Case("loaderr", period, 300, 900)
    case.power_up()
    nodes, buckets = full_tile(rng)
    case.load(tile_beats(nodes, buckets, rng))
    for index in range(300):
        case.query(random_query(rng, index))

    # early tlast, sent while queries are in flight, then tlast on beat 0
    # directly behind it
    nodes, buckets = full_tile(rng)
    broken = tile_beats(nodes, buckets, rng)
    early = case.first_clk + 1100 + 300
    case.load(broken[:301], earliest=early, last=300)
    case.load(broken[:1], earliest=early, last=0)

    # no tlast on beat 1087, dropped up to the next tlast
    missing = early + 1200
    case.load(broken + broken[:3], earliest=missing, last=TILE_BEATS + 2)
    status = case.hclk_cycle(case.bench.clk_time(missing + 1150))
    case.read(status, 0x00C)
    case.write(status + 2, 0x010, 1)
    for offset in range(8):
        case.read(status + 20 + offset, 0x020 + 4 * offset)

    # rst_n alone with the tile invalid and nothing in flight, so that no
    # event keeps the counters' clock running, then a snapshot of zeros
    quiet = status + 40
    release = case.reset(case.bench.hclk_time(quiet) + 300, case.reset_length, 1)
    after = case.bench.hclk_cycle_at(release)
    case.read(after + 2, 0x00C)
    case.write(after + 4, 0x010, 1)
    for offset in range(8):
        case.read(after + 24 + offset, 0x020 + 4 * offset)

    # a valid tile, after which the waiting queries go on
    valid = missing + 1500
    case.load(mixed_tile(rng), earliest=valid)
    case.read(case.hclk_cycle(case.bench.clk_time(valid + 1150)), 0x00C)
    case.run(case.first_clk + 6600)
    return case


def case_fourthbest(period=CLK_PERIOD):
    rng = random.Random(109)
    case = Case("fourthbest", period, 450, 1800)
    case.power_up()
    case.write(case.first_hclk, 0x000, 0x01)
    nodes, buckets = full_tile(rng)
    chosen = rng.sample(range(256), 120)
    small = chosen[:60]
    for bucket in small:
        buckets[bucket] = buckets[bucket][:rng.randrange(1, 4)]

    # Pull the points of some full buckets towards their first point. The
    # bucket's region is convex, so they stay in it.
    dense = chosen[60:]
    for bucket in dense:
        anchor = buckets[bucket][0]
        buckets[bucket] = [anchor] + [
            (p[0],) + tuple(a + (v - a) // 64 for a, v in zip(anchor[1:], p[1:]))
            for p in buckets[bucket][1:]]

    # A query on the first point of a dense bucket has a close fourth-best.
    # The next one starts in a small bucket whose first candidate lies
    # beyond it.
    def fourth_best(point):
        home, _planes = home_path(nodes, point[1:])
        distances = sorted(squared_distance(p[1:], point[1:]) for p in buckets[home])
        return distances[3]

    def first_candidate(point):
        _home, planes = home_path(nodes, point[1:])
        return min(abs(value) for value in planes) ** 2

    near = [buckets[bucket][0] for bucket in dense]
    sparse = [p for bucket in small for p in buckets[bucket]]
    pairs = []
    for point in sparse:
        for other in near:
            if fourth_best(other) < first_candidate(point):
                pairs.append((other, point))
                near.remove(other)
                break
        if len(pairs) == 40:
            break
    case.pairs = pairs
    edges = fourth_best_edge_queries(nodes, buckets, rng, 32, set(chosen))
    case.tree = (nodes, buckets)
    case.load(tile_beats(nodes, buckets, rng))
    ident = 0
    for dense_point, sparse_point in pairs:
        for point in (dense_point, sparse_point):
            case.query(pack_point(ident, *point[1:]))
            ident += 1
    for index, coords in enumerate(edges):
        case.query(pack_point(0x300 + index, *coords))
    switch = case.first_clk + 1100 + 2600
    case.write(case.hclk_cycle(case.bench.clk_time(switch)), 0x000, 0xFF)
    for dense_point, sparse_point in pairs:
        for point in (dense_point, sparse_point):
            case.query(pack_point(ident, *point[1:]), earliest=switch + 100)
            ident += 1
    for index, coords in enumerate(edges):
        case.query(pack_point(0x380 + index, *coords), earliest=switch + 100)
    case.run(case.first_clk + 5000)
    return case


def case_resets(period=CLK_PERIOD):
    rng = random.Random(110)
    case = Case("resets", period, 250, 1300)
    case.power_up()
    case.write(case.first_hclk, 0x000, 0x7F)
    case.write(case.first_hclk + 1, 0x004, 1)
    nodes, buckets = full_tile(rng)
    case.load(tile_beats(nodes, buckets, rng))
    for index in range(500):
        case.query(random_query(rng, index))
    traffic = case.first_clk + 1100
    bench = case.bench

    # hresetn alone, then a write and a read in the first cycle after it
    release = case.reset(bench.clk_time(traffic + 400), HRESET_LENGTH, 2)
    first = bench.hclk_cycle_at(release)
    case.write(first, 0x008, 5)
    case.read(first + 1, 0x008)
    case.read(first + 2, 0x000)
    case.read(first + 3, 0x004)

    # rst_n alone during the transfer of a configuration write
    write_at = first + 100
    case.write(write_at, 0x000, 0x0F)
    release = case.reset(bench.hclk_time(write_at + 4) + 900, case.reset_length, 1)
    case.read(bench.hclk_cycle_at(release), 0x00C)
    reload = case.clk_cycle(release) - 1
    case.load(tile_beats(nodes, buckets, rng), earliest=reload)

    # hresetn alone again, a read first this time
    release = case.reset(bench.clk_time(reload + 1100 + 400), HRESET_LENGTH, 2)
    first = bench.hclk_cycle_at(release)
    case.read(first, 0x000)
    case.write(first + 1, 0x000, 0x3C)
    case.read(first + 2, 0x000)
    case.run(case.first_clk + 5800)
    return case


def case_resetsweep(period=CLK_PERIOD):
    rng = random.Random(111)
    clk_first = 77
    case = Case("resetsweep", period, clk_first, clk_first + 600)
    case.power_up()
    bench = case.bench
    hclk = case.first_hclk + 10
    swept = set()
    longest = 0
    for step in range(22):
        # the request rises at hclk edge hclk + 4
        case.write(hclk, 0x000, 0x80 | step)
        rise = bench.hclk_time(hclk + 4)

        # Reset step clk edges after the rise. Where the first clk edge comes
        # less than 100 ps after the rise, the reset goes halfway to it, so
        # that it still falls before that edge.
        phase = bench.clk_time(bench.clk_cycle_at(rise) + 1) - rise
        assertion = rise + min(50, phase // 2) + step * case.period
        release = case.reset(assertion, case.reset_length, 3)
        swept.add(bench.clk_cycle_at(case.resets[-1][0]) - bench.clk_cycle_at(rise))

        # Undisturbed, and with no clk edge on the rise, the handshake is idle
        # again at hclk edge hclk + 9, once the low acknowledge has passed the
        # fabric's synchronizer.
        longest = max(longest, bench.clk_cycle_at(bench.hclk_time(hclk + 9))
                      - bench.clk_cycle_at(rise))
        first = bench.hclk_cycle_at(release)
        case.read(first + 12, 0x00C)
        case.read(first + 13, 0x000)
        hclk = first + 16
    assert swept >= set(range(longest + 1)), (sorted(swept), longest)
    sweep_end = case.clk_cycle(bench.hclk_time(hclk))

    # traffic on lane 0 alone leaves every pointer it used on lane 1
    case.write(hclk, 0x000, 0x01)
    nodes, buckets = full_tile(rng)
    beats = tile_beats(nodes, buckets, rng)
    case.load(beats, earliest=sweep_end)
    for index in range(12):
        case.query(random_query(rng, index), earliest=sweep_end)
    idle = sweep_end + 1100 + 600
    hclk = case.hclk_cycle(bench.clk_time(idle))
    case.write(hclk, 0x000, 0x03)
    case.write(hclk + 1, 0x008, 0)
    # rst_n falls in the clk cycle whose end edge comes just before hclk edge
    # H, so a gate that opens one edge late shows in the STATUS read at H
    status_edge = hclk + 30
    edge_before = bench.clk_cycle_at(bench.hclk_time(status_edge))
    assertion = bench.clk_time(edge_before - 1) + 100
    for offset in range(-2, 6):
        case.read(status_edge + offset, 0x00C)
    case.reset_assertion = bench.clk_cycle_at(assertion)
    release = case.reset(assertion, case.reset_length, 1)
    case.reset_release = case.clk_cycle(release)
    case.load(beats, earliest=case.clk_cycle(release))

    # two queries on lanes 0 and 1 whose home buckets are one bank apart, so
    # that their scans meet on one bank in every cycle
    by_bucket = {}
    for point in [p for bucket in buckets for p in bucket]:
        home, _planes = home_path(nodes, point[1:])
        by_bucket.setdefault(home, point)
    for first_bucket in range(0, 256, 37):
        first_point = by_bucket[first_bucket]
        second_point = by_bucket[(first_bucket + 1) % 256]
        case.query(pack_point(100 + first_bucket, *first_point[1:]), earliest=case.reset_release)
        case.query(pack_point(101 + first_bucket, *second_point[1:]),
                   earliest=case.reset_release)
        case.query(random_query(rng, 0x200 + first_bucket), earliest=case.reset_release + 1300)
    watch = PointerWatch(case)
    case.run(case.first_clk + 7000, observe=watch)
    assert watch.before_reset[:8] == [1] * 8, watch.before_reset
    return case


class PointerWatch:
    def __init__(self, case):
        self.case = case
        self.before_reset = None

    def __call__(self, bench, cycle):
        if cycle == self.case.reset_assertion - 2:
            self.before_reset = list(bench.compute.pointers)


def case_regs(period=CLK_PERIOD):
    rng = random.Random(112)
    case = Case("regs", period, 500, 500)
    case.power_up()
    hclk = case.first_hclk

    # reset values
    for offset, address in enumerate([0x000, 0x004, 0x008, 0x00C, 0x010, 0x014]
                                     + [0x020 + 4 * index for index in range(8)]):
        case.read(hclk + offset, address)
    hclk += 20

    # read-write registers, field widths and back-to-back write and read
    case.write(hclk, 0x000, 0xFFFFFF35)
    case.read(hclk + 1, 0x000)
    case.write(hclk + 3, 0x004, 3)
    case.read(hclk + 4, 0x004)
    case.write(hclk + 5, 0x004, 0xFFFFFFFD)
    case.read(hclk + 6, 0x004)
    case.write(hclk + 8, 0x008, 0xFFFFFFF7)
    case.idle_cycle(hclk + 9)
    case.read(hclk + 10, 0x008)
    case.write(hclk + 12, 0x008, 9)
    case.read(hclk + 13, 0x000)
    case.read(hclk + 14, 0x008)
    case.write(hclk + 16, 0x000, 0xFF)
    case.write(hclk + 17, 0x000, 0x35)
    case.read(hclk + 18, 0x000)
    case.read(hclk + 19, 0x00C)
    hclk += 30

    # byte writes, read-only and unmapped addresses
    case.byte_write(hclk, 0x000, 0xFFFFFFFF)
    case.byte_write(hclk + 1, 0x008, 0x0F0F0F0F)
    case.read(hclk + 2, 0x000)
    case.read(hclk + 3, 0x008)
    for offset, address in enumerate([0x00C, 0x014, 0x020, 0x03C, 0x018, 0x01C, 0x040,
                                       0x100, 0xFFC]):
        case.write(hclk + 5 + 2 * offset, address, 0xA5A5A5A5)
        case.read(hclk + 6 + 2 * offset, address)
    case.write(hclk + 30, 0x010, 0)
    case.read(hclk + 31, 0x010)
    hclk += 40

    # counter snapshots after traffic and in the middle of it
    nodes, buckets = full_tile(rng)
    case.load(tile_beats(nodes, buckets, rng))
    for index in range(250):
        case.query(random_query(rng, index))
    middle = case.hclk_cycle(case.bench.clk_time(case.first_clk + 1100 + 300))
    case.write(middle, 0x010, 1)
    case.read(middle + 1, 0x010)
    case.read(middle + 2, 0x00C)
    case.read(middle + 12, 0x010)
    for offset in range(8):
        case.read(middle + 13 + offset, 0x020 + 4 * offset)
    late = middle + 600
    case.write(late, 0x010, 1)
    case.write(late + 1, 0x010, 1)
    case.read(late + 2, 0x010)
    for offset in range(8):
        case.read(late + 20 + offset, 0x020 + 4 * offset)
    case.read(late + 28, 0x00C)
    case.run(case.clk_cycle(case.bench.hclk_time(late + 60)))
    return case


def case_approximate(period=CLK_PERIOD):
    rng = random.Random(113)
    case = Case("approximate", period, 160, 1450)
    case.power_up()
    bench = case.bench
    case.read(case.first_hclk, 0x014)
    case.read(case.first_hclk + 1, 0x008)
    nodes, buckets = full_tile(rng)
    beats = tile_beats(nodes, buckets, rng)
    case.load(beats)
    bursts = []

    def burst(cycle):
        first_id = 0x100 * len(bursts)
        for data in contending_queries(nodes, rng, 16, first_id):
            case.query(data, earliest=cycle)
        bursts.append(cycle)

    def set_limit(cycle, value):
        hclk = case.hclk_cycle(bench.clk_time(cycle))
        case.write(hclk, 0x008, value)
        case.read(hclk + 1, 0x008)

    # A write issued in hclk cycle h raises the request at hclk edge h + 4,
    # and the limit lands at the third clk edge after that. The burst starts
    # at the first cycle from earliest on that lies exactly delay cycles
    # before an edge at which a limit can land.
    def burst_then_limit(earliest, delay, value):
        hclk = bench.hclk_cycle_at(bench.clk_time(earliest)) - 4
        while bench.clk_cycle_at(bench.hclk_time(hclk + 4)) + 3 < earliest + delay:
            hclk += 1
        first = bench.clk_cycle_at(bench.hclk_time(hclk + 4)) + 3 - delay
        burst(first)
        case.write(hclk, 0x008, value)
        case.read(hclk + 1, 0x008)
        return first

    # deferral limit 15, under which no read is elided
    start = case.first_clk + 1100
    burst(start)

    # limit 0, with the results held back while flagged words wait
    set_limit(start + 250, 0)
    burst(start + 300)
    case.hold_ready(start + 360, start + 430, 0)

    # limit 2
    set_limit(start + 550, 2)
    burst(start + 600)

    # rst_n in the middle of a burst at limit 0, then the tile again
    set_limit(start + 850, 0)
    burst(start + 900)
    release = case.reset(bench.clk_time(start + 960), case.reset_length, 1)
    reload = case.clk_cycle(release) - 1
    case.load(beats, earliest=reload)
    after = reload + 1100
    burst(after)

    # hresetn in the middle of a burst at limit 0, which sets the limit
    # back to 15, and INFO read in the first cycle after it
    burst(after + 300)
    release = case.reset(bench.clk_time(after + 360), HRESET_LENGTH, 2)
    first = bench.hclk_cycle_at(release)
    case.read(first, 0x014)
    case.read(first + 1, 0x008)
    burst(after + 600)
    set_limit(after + 850, 0)
    burst(after + 900)

    # rst_n while a flagged word is held back, then the tile again. The
    # results are held from cycle 61 of the burst, in which its first flagged
    # word reaches the output register, so that the 14 results after it wait
    # behind it until the reset drops them all.
    burst(after + 1200)
    release = case.reset(bench.clk_time(after + 1300), case.reset_length, 1)
    held_reset = bench.clk_cycle_at(case.resets[-1][0])
    case.hold_ready(after + 1261, case.clk_cycle(release), 0)
    reload = case.clk_cycle(release) - 1
    case.load(beats, earliest=reload)

    # The limit goes back to 15 in the middle of two bursts at limit 0, 36
    # and 48 cycles after their start, when the lanes that lose the most
    # have had 4 and 16 reads elided.
    last = burst_then_limit(reload + 1100, 36, 15)
    set_limit(last + 250, 0)
    burst_then_limit(last + 300, 48, 15)

    watch = FlagWatch(case)
    case.run(last + 700, observe=watch)
    assert watch.cycles
    assert held_reset - 1 in watch.cycles

    # Each burst at limit 0 sent to idle lanes, before and after the resets,
    # gives words with none, one and all 24 of their reads elided.
    elided = [[] for _ in bursts]
    for _cycle, word in case.results:
        result = unpack_result(word)
        elided[result["id"] >> 8].append(result["elided"])
    assert max(elided[0] + elided[6]) == 0
    for index in (1, 4, 7):
        assert {0, 1, 24} <= set(elided[index]), (index, elided[index])
    assert 4 in elided[9] and 16 in elided[10], (elided[9], elided[10])
    return case


class FlagWatch:
    """Lists the cycles in which a word with the approximate flag waits on
    result_tready."""

    def __init__(self, case):
        self.case = case
        self.cycles = []

    def __call__(self, bench, cycle):
        compute = bench.compute
        ready = self.case.ready[cycle] if cycle < len(self.case.ready) else 1
        if compute.result_valid and (compute.result_data >> 46) & 1 and not ready:
            self.cycles.append(cycle)


def generate(period):
    workload = case_workload(period)
    return [workload, case_idle(period), case_twolane(workload.rate, period),
            case_elision(period), case_empty(period), case_config(period),
            case_backpressure(period), case_loaderr(period), case_fourthbest(period),
            case_resets(period), case_resetsweep(period), case_regs(period),
            case_approximate(period)]


def summary(case):
    words = [unpack_result(word) for _cycle, word in case.results]
    line = "%-17s results %5d  cycles %6d  elided %5d  approximate %4d" % (
        case.name, len(words), case.length, sum(word["elided"] for word in words),
        sum(word["approximate"] for word in words))
    if case.window[1]:
        line += "  lane_evals_per_cycle %.4f" % case.figure()
    return line


def compare(generated, committed):
    differences = []
    names = sorted(set(os.listdir(generated)) | set(os.listdir(committed)
                                                     if os.path.isdir(committed) else []))
    for name in names:
        new = os.path.join(generated, name)
        old = os.path.join(committed, name)
        if not os.path.isdir(old):
            differences.append("%s: missing" % name)
            continue
        if not os.path.isdir(new):
            differences.append("%s: not generated" % name)
            continue
        files = sorted(set(os.listdir(new)) | set(os.listdir(old)))
        for file in files:
            if not os.path.isfile(os.path.join(old, file)):
                differences.append("%s/%s: missing" % (name, file))
            elif not os.path.isfile(os.path.join(new, file)):
                differences.append("%s/%s: not generated" % (name, file))
            elif not filecmp.cmp(os.path.join(new, file), os.path.join(old, file), shallow=False):
                with open(os.path.join(new, file)) as handle:
                    new_lines = handle.read().splitlines()
                with open(os.path.join(old, file)) as handle:
                    old_lines = handle.read().splitlines()
                first = next((index for index, pair in enumerate(zip(new_lines, old_lines))
                              if pair[0] != pair[1]), min(len(new_lines), len(old_lines)))
                differences.append("%s/%s: differs from line %d (%d lines, %d committed)" % (
                    name, file, first + 1, len(new_lines), len(old_lines)))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="generate into a temporary folder and compare with tests/cases")
    parser.add_argument("--output", default=CASES_DIR)
    arguments = parser.parse_args()
    cases = [case for period in SUFFIXES for case in generate(period)]
    for case in cases:
        print(summary(case))
    if arguments.check:
        folder = tempfile.mkdtemp(prefix="bachata_cases_")
        try:
            for case in cases:
                case.write_files(folder)
            differences = compare(folder, arguments.output)
        finally:
            shutil.rmtree(folder)
        if differences:
            print("cases differ from %s:" % arguments.output)
            for line in differences:
                print("  " + line)
            return 1
        print("cases match %s" % arguments.output)
        return 0
    for case in cases:
        case.write_files(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
