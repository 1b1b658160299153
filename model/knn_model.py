"""Cycle-accurate reference model of bachata_knn.

Both clock domains are stepped at their exact rising edges in whole
picoseconds. Where a clk edge and an hclk edge coincide, both domains compute
their next state from the values before that time, as non-blocking
assignments would.
"""

import random
from collections import deque

MAX_DISTANCE = (1 << 36) - 1
POINT_BANKS = 8
NODE_BANKS = 4
TILE_BEATS = 1088
QUEUE_DEPTH = 4
COUNTERS = 8
MASK32 = 0xFFFFFFFF

# Loader states
IDLE = 0
LOADING = 1
DROPPING = 2

# Register addresses
LANE_ENABLE = 0x000
BACKTRACK = 0x004
DEFER_LIMIT = 0x008
STATUS = 0x00C
SNAPSHOT = 0x010
INFO = 0x014
REVISION = 0x14  # INFO bits 15:8, major in 15:12 and minor in 11:8
COUNTER_BASE = 0x020

# Counter order, as in the register map
QUERIES = 0
RESULTS = 1
POINTS = 2
ELIDED = 3
POINT_DEFERRALS = 4
NODE_DEFERRALS = 5
ACTIVE_CYCLES = 6
LOAD_ERRORS = 7


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_point(word):
    return (word & 0xFFFF, signed16(word >> 16), signed16(word >> 32), signed16(word >> 48))


def pack_point(ident, x, y, z):
    return (ident & 0xFFFF) | (x & 0xFFFF) << 16 | (y & 0xFFFF) << 32 | (z & 0xFFFF) << 48


def decode_node(word):
    dimension = (word >> 16) & 3
    if dimension == 3:
        dimension = 2
    left = min((word >> 18) & 15, 8)
    right = min((word >> 22) & 15, 8)
    return signed16(word), dimension, left, right


def pack_node(split, dimension, left_fill=0, right_fill=0, reserved=0):
    return ((split & 0xFFFF) | (dimension & 3) << 16 | (left_fill & 15) << 18
            | (right_fill & 15) << 22 | (reserved & 3) << 26)


def point_address(bucket, slot):
    return 8 * bucket + (bucket + slot) % POINT_BANKS


def squared_distance(a, b):
    return (a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 + (a[2] - b[2]) ** 2


def pack_result(ident, entries, elided, granted, visited, lane):
    word = (ident & 0xFFFF) | len(entries) << 16 | elided << 24 | granted << 32 | visited << 40 | lane << 42
    if elided:
        word |= 1 << 46
    for index, (distance, _address, point_id) in enumerate(entries):
        word |= point_id << (48 + 52 * index) | distance << (64 + 52 * index)
    return word


def unpack_result(word):
    count = (word >> 16) & 7
    neighbours = []
    for index in range(count):
        point_id = (word >> (48 + 52 * index)) & 0xFFFF
        distance = (word >> (64 + 52 * index)) & MAX_DISTANCE
        neighbours.append((point_id, distance))
    return {
        "id": word & 0xFFFF,
        "count": count,
        "elided": (word >> 24) & 31,
        "points": (word >> 32) & 31,
        "visited": (word >> 40) & 3,
        "lane": (word >> 42) & 15,
        "approximate": (word >> 46) & 1,
        "neighbours": neighbours,
    }


def arbitrate(requesters, pointer, lane_count):
    """Round-robin grant: the first requesting lane at or after the pointer."""
    return min(requesters, key=lambda index: (index - pointer) % lane_count)


class Tile:
    """Point and node banks. SRAM contents survive every reset."""

    def __init__(self):
        self.points = [[0] * 256 for _ in range(POINT_BANKS)]
        self.nodes = [[0] * 64 for _ in range(NODE_BANKS)]

    def write_beat(self, beat, data):
        if beat < 64:
            for index in range(NODE_BANKS):
                self.nodes[index][beat] = (data >> (28 * index)) & 0xFFFFFFF
        else:
            bucket, pair = divmod(beat - 64, 4)
            for half in range(2):
                slot = 2 * pair + half
                bank = (bucket + slot) % POINT_BANKS
                self.points[bank][bucket] = (data >> (64 * half)) & 0xFFFFFFFFFFFFFFFF

    def node(self, index):
        return self.nodes[index % NODE_BANKS][index // NODE_BANKS]

    def point(self, bucket, slot):
        return self.points[(bucket + slot) % POINT_BANKS][bucket]


class Descent:
    """One query in a lane's descent stage."""

    def __init__(self, ident, coords, bound, first_cycle):
        self.ident = ident
        self.coords = coords
        self.bound = bound
        self.first_cycle = first_cycle
        self.node = 0
        self.planes = [0] * 8
        self.request = None
        self.arrival = None
        self.fill_reads = []
        self.fill_from = None
        self.level7 = None
        self.last_fill = None
        self.home = None
        self.buckets = None
        self.fills = None
        self.plane_distances = None
        self.done = None

    def decide(self, level, word):
        split, dimension, left, right = decode_node(word)
        difference = self.coords[dimension] - split
        go_right = 1 if difference >= 0 else 0
        self.planes[level] = difference
        node = self.node
        if level < 7:
            self.node = 2 * node + 1 + go_right
            return
        self.home = 2 * (node - 127) + go_right
        self.fills = [right if go_right else left, 0, 0]
        sibling_fill = left if go_right else right

        # Candidate 1 is read for its fill count before candidate 2 when
        # both need a read.
        order = sorted(range(8), key=lambda lev: (abs(self.planes[lev]), lev))[:2]
        self.buckets = [self.home, 0, 0]
        self.plane_distances = [0, 0, 0]
        for rank, lev in enumerate(order, start=1):
            self.buckets[rank] = self.home ^ (1 << (7 - lev))
            self.plane_distances[rank] = self.planes[lev] ** 2
            if rank > self.bound:
                continue
            if lev == 7:
                self.fills[rank] = sibling_fill
            else:
                self.fill_reads.append((rank, 127 + (self.buckets[rank] >> 1)))


class Scan:
    """The query that a lane's scanner is reading buckets for."""

    def __init__(self, descent):
        self.ident = descent.ident
        self.coords = descent.coords
        self.bound = descent.bound
        self.buckets = descent.buckets
        self.fills = descent.fills
        self.plane_distances = descent.plane_distances
        self.elided = 0
        self.granted = 0
        self.visited = 1
        self.visited_buckets = [self.buckets[0]]
        self.decisions = []

    def next_read(self, stage, slot, fourth_best):
        # A visited candidate counts in the result even when it is empty.
        if slot + 1 < self.fills[stage]:
            return (stage, slot + 1)
        for rank in range(stage + 1, 3):
            if rank <= self.bound and self.plane_distances[rank] < fourth_best:
                self.visited += 1
                self.visited_buckets.append(self.buckets[rank])
                if self.fills[rank]:
                    return (rank, 0)
        return None


class Lane:
    def __init__(self, index, tile):
        self.index = index
        self.tile = tile
        self.moves = []
        self.finished = []
        self.reset()

    def reset(self):
        self.descent = None
        self.scan = None
        self.request = None
        self.pipeline = deque()
        self.top = []
        self.held = None
        self.result = None
        self.open_queries = 0
        self.handed = None

    # requests of the current cycle
    def node_bank(self):
        descent = self.descent
        if descent is None or descent.request is None:
            return None
        return descent.request[1] % NODE_BANKS

    def point_bank(self):
        request = self.request
        if request is None or request == "end":
            return None
        stage, slot, _losses = request
        return (self.scan.buckets[stage] + slot) % POINT_BANKS

    def fourth_best(self):
        if len(self.top) < 4 or self.held is not None:
            return MAX_DISTANCE
        for record in self.pipeline:
            if record[2] is not None:
                return MAX_DISTANCE
        return self.top[3][0]

    def step(self, cycle, node_grant, point_grant, limit, node_flops, taken, events):
        """Advance from cycle to cycle+1. Returns True if the list moves into
        the result register at this edge."""
        tile = self.tile

        # descent stage
        descent = self.descent
        if descent is not None:
            if descent.first_cycle == cycle:
                descent.decide(0, node_flops[0])
                descent.decide(1, node_flops[descent.node])
                descent.request = ("level", descent.node, 2)
            else:
                request = descent.request
                arrival = descent.arrival
                descent.arrival = None
                if request is not None:
                    if node_grant:
                        descent.request = None
                        if request[0] == "level":
                            descent.arrival = request
                        else:
                            rank, node = request[2], request[1]
                            _split, _dimension, left, right = decode_node(tile.node(node))
                            descent.fills[rank] = right if descent.buckets[rank] & 1 else left
                            descent.fill_reads.pop(0)
                            if descent.fill_reads:
                                descent.request = ("fill",) + descent.fill_reads[0][::-1]
                            else:
                                descent.done = max(descent.level7 + 4, cycle + 2)
                    else:
                        events[NODE_DEFERRALS] += 1
                if arrival is not None:
                    level = arrival[2]
                    descent.decide(level, tile.node(arrival[1]))
                    if level < 7:
                        descent.request = ("level", descent.node, level + 1)
                    else:
                        descent.level7 = cycle
                        if descent.fill_reads:
                            descent.fill_from = cycle + 2
                        else:
                            descent.done = cycle + 4
                # Without fill-count reads the descent is done in t7 + 4.
                if (descent.fill_from == cycle + 1 and descent.request is None
                        and descent.fill_reads):
                    descent.request = ("fill",) + descent.fill_reads[0][::-1]

        # scanner decision
        scan = self.scan
        request = self.request
        decided = False
        record_point = None
        end = None
        next_request = request
        if request == "end":
            decided = True
            end = (scan.ident, scan.elided, scan.granted, scan.visited)
            next_request = None
        elif request is not None:
            stage, slot, losses = request
            if point_grant:
                decided = True
                scan.granted += 1
                events[POINTS] += 1
                bucket = scan.buckets[stage]
                point = unpack_point(tile.point(bucket, slot))
                distance = squared_distance(point[1:], scan.coords)
                record_point = (distance, point_address(bucket, slot), point[0])
                scan.decisions.append((cycle, bucket, slot, True))
            else:
                events[POINT_DEFERRALS] += 1
                if losses >= limit:
                    decided = True
                    scan.elided += 1
                    events[ELIDED] += 1
                    scan.decisions.append((cycle, scan.buckets[stage], slot, False))
                else:
                    next_request = (stage, slot, losses + 1)
            if decided:
                following = scan.next_read(stage, slot, self.fourth_best())
                if following is None:
                    end = (scan.ident, scan.elided, scan.granted, scan.visited)
                    next_request = None
                else:
                    next_request = following + (0,)
        ending = end is not None
        if ending:
            self.finished.append(scan)

        # start of the next query; a bare end token decided in this cycle
        # counts as the last read of the query ahead
        started = False
        if (descent is not None and descent.done is not None and descent.done <= cycle
                and (request is None or ending) and self.open_queries <= 1):
            started = True
            new_scan = Scan(descent)
            if new_scan.fills[0]:
                first = (0, 0)
            else:
                first = new_scan.next_read(0, 7, MAX_DISTANCE)
            next_request = "end" if first is None else first + (0,)
            self.scan = new_scan
            self.descent = None
        elif ending:
            self.scan = None
        self.request = next_request

        # top-four list
        moved = False
        pipeline = self.pipeline
        handled = None
        if pipeline and pipeline[0][0] == cycle:
            handled = pipeline.popleft()
        result_empty = self.result is None
        if handled is not None:
            point = handled[1]
            if point is not None:
                top = self.top
                if len(top) < 4:
                    top.append(point)
                    top.sort()
                elif point[:2] < top[3][:2]:
                    # "below the fourth entry" is taken in (distance, address) order
                    top[3] = point
                    top.sort()
            if handled[2] is not None:
                self.held = handled[2]
        if self.held is not None and result_empty:
            ident, elided, granted, visited = self.held
            self.result = pack_result(ident, self.top, elided, granted, visited, self.index)
            self.moves.append((cycle, self.index, ident))
            self.top = []
            self.held = None
            moved = True
        if decided:
            pipeline.append((cycle + 7, record_point, end))
        if taken:
            self.result = None

        # hand-over register into the descent stage
        if self.handed is not None:
            self.descent = self.handed
            self.handed = None

        self.open_queries += int(started) - int(taken)
        return moved


class ComputeDomain:
    """Everything on clk, with the tile memories."""

    def __init__(self, lanes, tile, rng=None):
        self.lane_count = lanes
        self.tile = tile
        self.lanes = [Lane(index, tile) for index in range(lanes)]
        self.reset_first = 0
        self.reset_second = 0
        # synchronizers and snapshot registers, which no reset clears
        self.config_sync = [0, 0]
        self.snapshot_sync = [0, 0]
        self.snapshot_held = [0] * COUNTERS
        if rng is not None:
            self.config_sync = [rng.randrange(2), rng.randrange(2)]
            self.snapshot_sync = [rng.randrange(2), rng.randrange(2)]
            self.snapshot_held = [rng.getrandbits(32) for _ in range(COUNTERS)]
            self.reset_first = rng.randrange(2)
            self.reset_second = rng.randrange(2)
        self.reset_logic()

    def reset_logic(self):
        lanes = self.lane_count
        all_lanes = (1 << lanes) - 1
        for lane in self.lanes:
            lane.reset()
        self.pointers = [0] * (POINT_BANKS + NODE_BANKS)
        self.winners = [None] * (POINT_BANKS + NODE_BANKS)
        self.node_flops = [0, 0, 0]

        # ports
        self.query_valid = 0
        self.query_data = 0
        self.query_ready_copy = 0
        self.query_ready = 0
        self.load_valid = 0
        self.load_last = 0
        self.load_data = 0
        self.load_ready_copy = 0
        self.load_ready = 0
        self.result_valid = 0
        self.result_data = 0

        # dispatcher and collector
        self.queue = deque()
        self.handover = None
        self.last_mask = all_lanes
        self.completion = deque()

        # configuration
        self.mask = all_lanes
        self.bound = 2
        self.limit = 15
        self.config_loaded = 0
        self.config_ack = 0

        # loader and status
        self.loader = IDLE
        self.beat = 0
        self.tile_valid = 0
        self.load_error = 0
        self.in_flight = 0
        self.busy = 0

        # counters and snapshot
        self.counters = [0] * COUNTERS
        self.events = [0] * COUNTERS
        self.snapshot_ack = 0

    def in_reset(self):
        return 0 if self.reset_second else 1

    def view(self):
        return {
            "config_ack": self.config_ack,
            "snapshot_ack": self.snapshot_ack,
            "snapshot_held": self.snapshot_held,
            "tile_valid": self.tile_valid,
            "busy": self.busy,
            "load_error": self.load_error,
            "in_reset": self.in_reset(),
        }

    def async_reset(self):
        self.reset_first = 0
        self.reset_second = 0

    def clock(self, cycle, drive, fabric, rst_n):
        """Edge cycle+1. drive holds the inputs of cycle cycle, and fabric
        the hclk side as it is before the edge."""
        config_sync = self.config_sync
        snapshot_sync = self.snapshot_sync
        self.config_sync = [fabric.config_request, config_sync[0]]
        self.snapshot_sync = [fabric.snapshot_request, snapshot_sync[0]]
        released = self.reset_second
        if rst_n:
            self.reset_second = self.reset_first
            self.reset_first = 1
        if not released:
            self.reset_logic()
            return None

        lanes = self.lanes
        lane_count = self.lane_count
        events = [0] * COUNTERS

        # ports
        accepted = self.query_valid & self.query_ready_copy
        beat_taken = self.load_valid & self.load_ready_copy
        taken = self.result_valid & drive["result_tready"]
        in_flight = self.in_flight + accepted > 0

        # arbitration
        requests = [[] for _ in range(POINT_BANKS + NODE_BANKS)]
        for lane in lanes:
            bank = lane.point_bank()
            if bank is not None:
                requests[bank].append(lane.index)
            bank = lane.node_bank()
            if bank is not None:
                requests[POINT_BANKS + bank].append(lane.index)
        point_grants = [False] * lane_count
        node_grants = [False] * lane_count
        self.winners = [None] * (POINT_BANKS + NODE_BANKS)
        for bank, requesters in enumerate(requests):
            if not requesters:
                continue
            winner = arbitrate(requesters, self.pointers[bank], lane_count)
            self.winners[bank] = winner
            self.pointers[bank] = (winner + 1) % lane_count
            if bank < POINT_BANKS:
                point_grants[winner] = True
            else:
                node_grants[winner] = True

        # dispatch
        mask = self.mask if self.mask else self.last_mask
        popped = None
        if self.queue:
            excluded = self.handover[0] if self.handover is not None else None
            for lane in lanes:
                if (mask >> lane.index) & 1 and lane.descent is None and lane.index != excluded:
                    popped = lane.index
                    break

        # collector
        take_lane = None
        if self.completion and (not self.result_valid or taken):
            take_lane = self.completion[0]
            outgoing = lanes[take_lane].result

        # lanes
        if self.handover is not None:
            index, query = self.handover
            ident, x, y, z = unpack_point(query)
            lanes[index].handed = Descent(ident, (x, y, z), min(self.bound, 2), cycle + 1)
        joined = []
        for lane in lanes:
            index = lane.index
            if lane.step(cycle, node_grants[index], point_grants[index], self.limit,
                         self.node_flops, index == take_lane, events):
                joined.append(index)

        # result stream
        if take_lane is not None:
            self.completion.popleft()
            self.result_valid = 1
            self.result_data = outgoing
        elif taken:
            self.result_valid = 0
        self.completion.extend(joined)

        # loader
        load_error_event = 0
        loader = self.loader
        tile_valid = self.tile_valid
        load_error = self.load_error
        # A beat taken while idle is beat 0 of a new load, ahead of the start
        # rule, and with load_tlast it is a load error. The load error status
        # is cleared only by a valid tile and by rst_n.
        if beat_taken:
            if loader == DROPPING:
                if self.load_last:
                    loader = IDLE
            else:
                beat = self.beat if loader == LOADING else 0
                self.tile.write_beat(beat, self.load_data)
                if beat == 0:
                    tile_valid = 0
                    for index in range(3):
                        self.node_flops[index] = (self.load_data >> (28 * index)) & 0xFFFFFFF
                if self.load_last:
                    loader = IDLE
                    if beat == TILE_BEATS - 1:
                        tile_valid = 1
                        load_error = 0
                    else:
                        load_error_event = 1
                elif beat == TILE_BEATS - 1:
                    loader = DROPPING
                    load_error_event = 1
                else:
                    loader = LOADING
                    self.beat = beat + 1
        elif (loader == IDLE and self.load_valid and not self.query_ready
              and not in_flight):
            loader = LOADING
            self.beat = 0
        if load_error_event:
            load_error = 1

        # query ready, from the values of this cycle
        queue_length = len(self.queue)
        room = queue_length - (popped is not None) + accepted + self.query_ready <= 3
        query_ready = int(bool(self.tile_valid and self.config_loaded and self.loader == IDLE
                               and not self.load_valid and self.mask and room))
        # Busy is registered before its synchronizer, so it follows the
        # cycle's state one edge late. A query counts from the cycle in which
        # it is accepted to the cycle in which its result is taken.
        self.busy = 1 if (in_flight or self.loader != IDLE) else 0
        self.in_flight += accepted - taken
        self.loader = loader
        self.tile_valid = tile_valid
        self.load_error = load_error

        # dispatcher queue and handover
        if popped is not None:
            self.handover = (popped, self.queue.popleft())
        else:
            self.handover = None
        if accepted:
            self.queue.append(self.query_data)
        assert len(self.queue) <= QUEUE_DEPTH

        # configuration handshake
        if self.mask:
            self.last_mask = self.mask
        if config_sync[1] and not self.config_ack:
            self.mask, self.bound, self.limit = fabric.config_held
            self.config_loaded = 1
        self.config_ack = config_sync[1]

        # snapshot handshake
        if snapshot_sync[1] and not self.snapshot_ack:
            self.snapshot_held = list(self.counters)
        self.snapshot_ack = snapshot_sync[1]

        # counters, two edges after their events
        events[QUERIES] = accepted
        events[RESULTS] = taken
        events[ACTIVE_CYCLES] = 1 if in_flight else 0
        events[LOAD_ERRORS] = load_error_event
        for index in range(COUNTERS):
            self.counters[index] = (self.counters[index] + self.events[index]) & MASK32
        self.events = events

        # port flops
        self.query_ready_copy = self.query_ready
        self.query_ready = query_ready
        self.query_valid = drive["query_tvalid"]
        self.query_data = drive["query_tdata"]
        self.load_ready_copy = self.load_ready
        self.load_ready = 1 if loader != IDLE else 0
        self.load_valid = drive["load_tvalid"]
        self.load_last = drive["load_tlast"]
        self.load_data = drive["load_tdata"]
        return taken


class FabricDomain:
    """Everything on hclk: the AHB-Lite subordinate, the registers and the
    fabric side of both handshakes."""

    def __init__(self, lanes, rng=None):
        self.lane_count = lanes
        self.all_lanes = (1 << lanes) - 1
        # The held data and the synchronizer flops have no reset. hresetn
        # resets every other fabric flop.
        self.config_held = (self.all_lanes, 2, 15)
        self.ack_sync = [0, 0]
        self.snapshot_ack_sync = [0, 0]
        self.reset_sync = [0, 0]
        self.status_sync = [[0, 0] for _ in range(3)]
        if rng is not None:
            self.config_held = (rng.randrange(1 << lanes), rng.randrange(4), rng.randrange(16))
            self.ack_sync = [rng.randrange(2), rng.randrange(2)]
            self.snapshot_ack_sync = [rng.randrange(2), rng.randrange(2)]
            self.reset_sync = [rng.randrange(2), rng.randrange(2)]
            self.status_sync = [[rng.randrange(2), rng.randrange(2)] for _ in range(3)]
        self.reset_logic()
        if rng is not None:
            self.config_request = rng.randrange(2)
            self.snapshot_request = rng.randrange(2)

    def reset_logic(self):
        self.lane_enable = self.all_lanes
        self.backtrack = 2
        self.defer_limit = 15
        self.dirty = 1
        self.config_request = 0
        self.snapshot_pending = 0
        self.snapshot_request = 0
        self.snapshots = [0] * COUNTERS
        self.write_address = None
        self.write_stage = None
        self.write_data = 0
        self.read_wait = None
        self.hrdata = 0
        self.hreadyout = 1

    def status(self):
        # bit 4: a configuration write not yet sent, or a request up
        return (self.status_sync[0][1] | self.status_sync[1][1] << 1
                | self.status_sync[2][1] << 2 | self.reset_sync[1] << 3
                | (self.dirty | self.config_request) << 4 | self.snapshot_pending << 5)

    def read_value(self, address, landing, data):
        """Read data from the values before the edge, with a word write to
        the same register landing at this edge passed through, and STATUS
        with the pending flag that such a write sets. Addresses are decoded
        on bits 11:2, and BACKTRACK reads back 3 as written."""
        register = address & 0xFFC
        forward = landing is not None and landing[1] and (landing[0] & 0xFFC) == register
        if register == LANE_ENABLE:
            return data & self.all_lanes if forward else self.lane_enable
        if register == BACKTRACK:
            return data & 3 if forward else self.backtrack
        if register == DEFER_LIMIT:
            return data & 15 if forward else self.defer_limit
        if register == STATUS:
            # a configuration or SNAPSHOT write landing at this edge sets its
            # pending flag, which the read passes through
            landed = landing is not None and landing[1]
            landed_register = landing[0] & 0xFFC if landed else None
            config_landing = landed_register in (LANE_ENABLE, BACKTRACK, DEFER_LIMIT)
            snapshot_landing = landed_register == SNAPSHOT and data & 1
            return self.status() | int(config_landing) << 4 | int(bool(snapshot_landing)) << 5
        if register == SNAPSHOT:
            return self.snapshot_pending | (data & 1 if forward else 0)
        if register == INFO:
            return REVISION << 8 | self.lane_count
        if COUNTER_BASE <= register < COUNTER_BASE + 4 * COUNTERS:
            return self.snapshots[(register - COUNTER_BASE) >> 2]
        return 0

    def clock(self, bus, hresetn, compute):
        """One hclk edge. bus holds the inputs of the cycle before it, and
        compute the clk side as it is before the edge."""
        old_ack = self.ack_sync[1]
        old_snapshot_ack = self.snapshot_ack_sync[1]
        compute_in_reset = self.reset_sync[1]
        synchronizers = (
            [compute["config_ack"], self.ack_sync[0]],
            [compute["snapshot_ack"], self.snapshot_ack_sync[0]],
            [compute["in_reset"], self.reset_sync[0]],
            [[compute[name], self.status_sync[index][0]]
             for index, name in enumerate(("tile_valid", "busy", "load_error"))],
        )
        if not hresetn:
            self.reset_logic()
            self.set_synchronizers(synchronizers)
            return

        # write landing two edges after its address phase
        landing = self.write_stage
        data = self.write_data
        config_write = False
        snapshot_write = False
        lane_enable, backtrack, defer_limit = self.lane_enable, self.backtrack, self.defer_limit
        if landing is not None and landing[1]:
            register = landing[0] & 0xFFC
            if register == LANE_ENABLE:
                lane_enable = data & self.all_lanes
                config_write = True
            elif register == BACKTRACK:
                backtrack = data & 3
                config_write = True
            elif register == DEFER_LIMIT:
                defer_limit = data & 15
                config_write = True
            elif register == SNAPSHOT and data & 1:
                snapshot_write = True

        # address phase and read data; a read directly after any write,
        # whatever its size or address, waits one cycle
        taken = bus["hsel"] and bus["htrans"] & 2 and self.hreadyout
        hrdata = self.hrdata
        hreadyout = self.hreadyout
        read_wait = None
        write_address = None
        if self.read_wait is not None:
            hrdata = self.read_value(self.read_wait, landing, data)
            hreadyout = 1
        elif taken and bus["hwrite"]:
            write_address = (bus["haddr"], bus["hsize"] == 2)
        elif taken:
            if self.write_address is not None:
                read_wait = bus["haddr"]
                hreadyout = 0
            else:
                hrdata = self.read_value(bus["haddr"], landing, data)

        # configuration handshake
        dirty = self.dirty
        request = self.config_request
        if compute_in_reset:
            request = 0
            dirty = 1
        elif not request and not old_ack and dirty:
            self.config_held = (self.lane_enable, self.backtrack, self.defer_limit)
            request = 1
            dirty = 0
        elif request and old_ack:
            request = 0
        dirty = dirty or config_write

        # snapshot handshake; a compute reset wins over a completion, and a
        # SNAPSHOT write landing at the same edge leaves the snapshot pending
        pending = self.snapshot_pending
        snapshot_request = self.snapshot_request
        if compute_in_reset:
            snapshot_request = 0
            pending = 0
        elif snapshot_request and old_snapshot_ack:
            self.snapshots = list(compute["snapshot_held"])
            snapshot_request = 0
            pending = 0
        elif pending and not snapshot_request and not old_snapshot_ack:
            snapshot_request = 1
        pending = pending or snapshot_write

        self.lane_enable, self.backtrack, self.defer_limit = lane_enable, backtrack, defer_limit
        self.dirty = 1 if dirty else 0
        self.config_request = request
        self.snapshot_pending = 1 if pending else 0
        self.snapshot_request = snapshot_request
        self.hrdata = hrdata
        self.hreadyout = hreadyout
        self.read_wait = read_wait
        self.write_stage = self.write_address
        self.write_address = write_address
        self.write_data = bus["hwdata"]
        self.set_synchronizers(synchronizers)

    def set_synchronizers(self, values):
        self.ack_sync, self.snapshot_ack_sync, self.reset_sync, self.status_sync = values


class FabricView:
    def __init__(self, fabric):
        self.config_request = fabric.config_request
        self.snapshot_request = fabric.snapshot_request
        self.config_held = fabric.config_held


class AhbRecord:
    """One bus record of the testbench. An idle record holds the address
    phase for one cycle, stretched by a wait state like a transfer."""

    READ = 0
    WRITE = 1
    IDLE = 2
    BYTE_WRITE = 3

    def __init__(self, earliest, kind, address, data=0, mask=MASK32):
        self.earliest = earliest
        self.kind = kind
        self.address = address
        self.data = data
        self.mask = mask if kind == self.READ else 0
        self.read = None
        self.issued = None


class Bench:
    """Drives both clock domains the way the testbench does and records
    what the testbench would see. Inputs change just after the edge of their
    clock, and a stream record is presented from the cycle that begins at
    the edge on which the record before it was transferred."""

    def __init__(self, lanes=8, clk_period=741, clk_first=370, hclk_period=2222,
                 hclk_first=1111, random_start=None):
        self.lanes = lanes
        self.clk_period = clk_period
        self.clk_first = clk_first
        self.hclk_period = hclk_period
        self.hclk_first = hclk_first
        rng = random.Random(random_start) if random_start is not None else None
        self.tile = Tile()
        self.compute = ComputeDomain(lanes, self.tile, rng)
        self.fabric = FabricDomain(lanes, rng)

    def clk_time(self, cycle):
        return self.clk_first + cycle * self.clk_period

    def hclk_time(self, cycle):
        return self.hclk_first + cycle * self.hclk_period

    def clk_cycle_at(self, time):
        """The clk cycle that contains a time."""
        return (time - self.clk_first) // self.clk_period

    def hclk_cycle_at(self, time):
        return (time - self.hclk_first) // self.hclk_period

    def on_edge(self, time):
        for first, period in ((self.clk_first, self.clk_period),
                              (self.hclk_first, self.hclk_period)):
            if time >= first and (time - first) % period == 0:
                return True
        return False

    def run(self, cycles, queries=(), loads=(), ahb=(), resets=(), ready=None, observe=None):
        """queries: (earliest, data); loads: (earliest, last, data); ahb:
        AhbRecord; resets: (assert ps, release ps, which); ready: a list of
        result_tready bits, high past its end."""
        compute = self.compute
        fabric = self.fabric
        ready = ready or []

        # reset levels; both are low from time 0 until the first record ends
        events = []
        for assertion, release, which in resets:
            assert not self.on_edge(assertion) and not self.on_edge(release), (assertion, release)
            assert release > assertion
            events.append((assertion, which, 0))
            events.append((release, which, 1))
        events.sort()
        assert not resets or resets[0][0] == 0 and resets[0][2] == 3
        rst_n = 1
        hresetn = 1
        event_index = 0

        query_index = 0
        load_index = 0
        ahb_index = 0
        address_record = None
        data_record = None
        drive = {"query_tvalid": 0, "query_tdata": 0, "load_tvalid": 0, "load_tlast": 0,
                 "load_tdata": 0, "result_tready": 1 if len(ready) == 0 else ready[0]}
        bus = {"hsel": 0, "htrans": 0, "hwrite": 0, "hsize": 0, "haddr": 0, "hwdata": 0}
        results = []
        query_times = []
        self.query_transfers = query_times

        end_time = self.clk_time(cycles)
        clk_edge = 0
        hclk_edge = 0
        while True:
            clk_at = self.clk_time(clk_edge)
            hclk_at = self.hclk_time(hclk_edge)
            now = min(clk_at, hclk_at)
            if now > end_time:
                break

            # reset levels up to this time
            while event_index < len(events) and events[event_index][0] < now:
                _time, which, level = events[event_index]
                if which & 1:
                    rst_n = level
                    if not level:
                        compute.async_reset()
                if which & 2:
                    hresetn = level
                event_index += 1

            compute_view = compute.view()
            fabric_view = FabricView(fabric)
            if clk_at == now:
                cycle = clk_edge - 1
                query_sent = drive["query_tvalid"] and compute.query_ready
                load_sent = drive["load_tvalid"] and compute.load_ready
                if compute.result_valid and drive["result_tready"]:
                    results.append((cycle, compute.result_data))
                if observe is not None:
                    observe(self, cycle)
                compute.clock(cycle, drive, fabric_view, rst_n)
                if query_sent:
                    query_times.append(clk_edge)
                    query_index += 1
                if load_sent:
                    load_index += 1
                cycle = clk_edge
                if query_index < len(queries) and queries[query_index][0] <= cycle:
                    drive["query_tvalid"] = 1
                    drive["query_tdata"] = queries[query_index][1]
                else:
                    drive["query_tvalid"] = 0
                if load_index < len(loads) and loads[load_index][0] <= cycle:
                    drive["load_tvalid"] = 1
                    drive["load_tlast"] = loads[load_index][1]
                    drive["load_tdata"] = loads[load_index][2]
                else:
                    drive["load_tvalid"] = 0
                drive["result_tready"] = ready[cycle // 32] >> (cycle % 32) & 1 \
                    if cycle // 32 < len(ready) else 1
                clk_edge += 1

            if hclk_at == now:
                if fabric.hreadyout:
                    if data_record is not None and data_record.kind == AhbRecord.READ:
                        data_record.read = fabric.hrdata
                    data_record = None
                    if address_record is not None:
                        assert hresetn, "AHB transfer while hresetn is low"
                        if address_record.kind != AhbRecord.IDLE:
                            data_record = address_record
                    address_record = None
                fabric.clock(bus, hresetn, compute_view)
                cycle = hclk_edge
                if (address_record is None and ahb_index < len(ahb)
                        and ahb[ahb_index].earliest <= cycle):
                    address_record = ahb[ahb_index]
                    address_record.issued = cycle
                    ahb_index += 1
                record = address_record
                bus["hsel"] = 1 if record is not None else 0
                bus["htrans"] = 2 if record is not None and record.kind != AhbRecord.IDLE else 0
                bus["hwrite"] = 1 if record is not None and record.kind in (
                    AhbRecord.WRITE, AhbRecord.BYTE_WRITE) else 0
                bus["hsize"] = 0 if record is not None and record.kind == AhbRecord.BYTE_WRITE else 2
                bus["haddr"] = record.address if record is not None else 0
                if data_record is not None and data_record.kind in (AhbRecord.WRITE,
                                                                     AhbRecord.BYTE_WRITE):
                    bus["hwdata"] = data_record.data
                hclk_edge += 1

        self.left = {"queries": len(queries) - query_index, "loads": len(loads) - load_index,
                     "ahb": len(ahb) - ahb_index + (address_record is not None)
                     + (data_record is not None)}
        return results
