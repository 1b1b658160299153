diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 20:00:12.573464583 +0000
+++ b/model/gen_cases.py	2026-12-25 20:05:02.763390543 +0000
@@ -313,6 +313,23 @@
     return queries
 
 
+def contending_queries(nodes, rng, count, first_id=0):
+    """Queries whose home buckets lie in consecutive banks, each with both
+    candidates at levels 0 to 4, so that its three buckets start in one
+    bank. Sent back to back to idle lanes, lane k starts its scan one cycle
+    after lane k - 1 and asks for the same bank in every cycle, so at
+    deferral limit 0 the later lanes lose most of their reads."""
+    queries = []
+    first_bank = rng.randrange(8)
+    while len(queries) < count:
+        coords = [rng.randrange(-RANGE, RANGE) for _ in range(3)]
+        home, planes = home_path(nodes, coords)
+        levels = sorted(range(8), key=lambda level: (abs(planes[level]), level))[:2]
+        if home % 8 == (first_bank + len(queries)) % 8 and max(levels) <= 4:
+            queries.append(pack_point(first_id + len(queries), *coords))
+    return queries
+
+
 class Case:
     def __init__(self, name, clk_first, hclk_first, lanes=8):
         self.name = name
@@ -925,18 +942,106 @@
     return case
 
 
+def case_approximate():
+    rng = random.Random(113)
+    case = Case("approximate", 160, 1450)
+    case.power_up()
+    bench = case.bench
+    case.read(case.first_hclk, 0x014)
+    case.read(case.first_hclk + 1, 0x008)
+    nodes, buckets = full_tile(rng)
+    beats = tile_beats(nodes, buckets, rng)
+    case.load(beats)
+    bursts = []
+
+    def burst(cycle):
+        first_id = 0x100 * len(bursts)
+        for data in contending_queries(nodes, rng, 16, first_id):
+            case.query(data, earliest=cycle)
+        bursts.append(cycle)
+
+    def set_limit(cycle, value):
+        hclk = case.hclk_cycle(bench.clk_time(cycle))
+        case.write(hclk, 0x008, value)
+        case.read(hclk + 1, 0x008)
+
+    # deferral limit 15, under which no read is elided
+    start = case.first_clk + 1100
+    burst(start)
+
+    # limit 0, with the results held back while flagged words wait
+    set_limit(start + 250, 0)
+    burst(start + 300)
+    case.hold_ready(start + 360, start + 430, 0)
+
+    # limit 2
+    set_limit(start + 550, 2)
+    burst(start + 600)
+
+    # rst_n in the middle of a burst at limit 0, then the tile again
+    set_limit(start + 850, 0)
+    burst(start + 900)
+    release = case.reset(bench.clk_time(start + 960), RESET_LENGTH, 1)
+    reload = case.clk_cycle(release) - 1
+    case.load(beats, earliest=reload)
+    after = reload + 1100
+    burst(after)
+
+    # hresetn in the middle of a burst at limit 0, which sets the limit
+    # back to 15, and INFO read in the first cycle after it
+    burst(after + 300)
+    release = case.reset(bench.clk_time(after + 360), HRESET_LENGTH, 2)
+    first = bench.hclk_cycle_at(release)
+    case.read(first, 0x014)
+    case.read(first + 1, 0x008)
+    burst(after + 600)
+    set_limit(after + 850, 0)
+    burst(after + 900)
+
+    watch = FlagWatch(case)
+    case.run(after + 1300, observe=watch)
+    assert watch.waiting > 0
+
+    # Each burst at limit 0 sent to idle lanes, before and after the resets,
+    # gives words with none, one and all 24 of their reads elided.
+    elided = [[] for _ in bursts]
+    for _cycle, word in case.results:
+        result = unpack_result(word)
+        elided[result["id"] >> 8].append(result["elided"])
+    assert max(elided[0] + elided[6]) == 0
+    for index in (1, 4, 7):
+        assert {0, 1, 24} <= set(elided[index]), (index, elided[index])
+    return case
+
+
+class FlagWatch:
+    """Counts the cycles in which a word with the approximate flag waits
+    on result_tready."""
+
+    def __init__(self, case):
+        self.case = case
+        self.waiting = 0
+
+    def __call__(self, bench, cycle):
+        compute = bench.compute
+        ready = self.case.ready[cycle] if cycle < len(self.case.ready) else 1
+        if compute.result_valid and (compute.result_data >> 46) & 1 and not ready:
+            self.waiting += 1
+
+
 def generate():
     workload = case_workload()
     cases = [workload, case_idle(), case_twolane(workload.rate), case_elision(), case_empty(),
              case_config(), case_backpressure(), case_loaderr(), case_fourthbest(),
-             case_resets(), case_resetsweep(), case_regs()]
+             case_resets(), case_resetsweep(), case_regs(), case_approximate()]
     return cases
 
 
 def summary(case):
     words = [unpack_result(word) for _cycle, word in case.results]
-    line = "%-13s results %5d  cycles %6d  elided %5d" % (
-        case.name, len(words), case.length, sum(word["elided"] for word in words))
+    line = "%-13s results %5d  cycles %6d  elided %5d  approximate %4d" % (
+        case.name, len(words), case.length, sum(word["elided"] for word in words),
+        sum(word["approximate"] for word in words))
     if case.window[1]:
         line += "  lane_evals_per_cycle %.4f" % case.figure()
     return line
diff -ruN a/model/knn_model.py b/model/knn_model.py
--- a/model/knn_model.py	2026-12-25 20:00:12.573577044 +0000
+++ b/model/knn_model.py	2026-12-25 20:00:29.934091117 +0000
@@ -29,7 +29,7 @@
 STATUS = 0x00C
 SNAPSHOT = 0x010
 INFO = 0x014
-REVISION = 0x12  # INFO bits 15:8, major in 15:12 and minor in 11:8
+REVISION = 0x14  # INFO bits 15:8, major in 15:12 and minor in 11:8
 COUNTER_BASE = 0x020
 
 # Counter order, as in the register map
@@ -80,6 +80,8 @@
 
 def pack_result(ident, entries, elided, granted, visited, lane):
     word = (ident & 0xFFFF) | len(entries) << 16 | elided << 24 | granted << 32 | visited << 40 | lane << 42
+    if elided:
+        word |= 1 << 46
     for index, (distance, _address, point_id) in enumerate(entries):
         word |= point_id << (48 + 52 * index) | distance << (64 + 52 * index)
     return word
@@ -99,6 +101,7 @@
         "points": (word >> 32) & 31,
         "visited": (word >> 40) & 3,
         "lane": (word >> 42) & 15,
+        "approximate": (word >> 46) & 1,
         "neighbours": neighbours,
     }
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 20:00:12.573627839 +0000
+++ b/model/test_model.py	2026-12-25 20:01:45.598736440 +0000
@@ -8,10 +8,11 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from gen_cases import (build_tree, case_fourthbest, duplicate_slots,  # noqa: E402
-                       plane_tie_query, random_points, random_query, tile_beats)
+from gen_cases import (build_tree, case_fourthbest, contending_queries,  # noqa: E402
+                       duplicate_slots, plane_tie_query, random_points, random_query,
+                       tile_beats)
 from knn_model import (MAX_DISTANCE, AhbRecord, Bench, FabricDomain, arbitrate,  # noqa: E402
-                       pack_point, unpack_point, unpack_result)
+                       pack_point, pack_result, unpack_point, unpack_result)
 
 RESET = [(0, 8888, 3)]
 SNAPSHOT_READS = [0x020 + 4 * index for index in range(8)]
@@ -197,8 +198,43 @@
     words = [unpack_result(word) for _cycle, word in mixed_run["results"]]
     assert [lane for _cycle, lane, _ident in moves] == [word["lane"] for word in words]
     assert {word["lane"] for word in words} == set(range(8))
+
+
+def check_flag_and_zero_bits(word):
+    elided = (word >> 24) & 31
+    assert (word >> 46) & 1 == (1 if elided else 0)
+    assert (word >> 47) & 1 == 0
+    assert (word >> 37) & 7 == 0
+
+
+@pytest.mark.parametrize("elided", [0, 1, 24])
+def test_approximate_flag_follows_the_elided_count(elided):
+    # Every other field is at its widest, to show that none of them spills into the zero bits.
+    entries = [(MAX_DISTANCE, 2047, 0xFFFF)] * 4
+    word = pack_result(0xFFFF, entries, elided, 31, 3, 15)
+    assert (word >> 24) & 31 == elided
+    check_flag_and_zero_bits(word)
+
+
+def test_approximate_flag_on_random_queries(mixed_run):
+    flags = []
     for _cycle, word in mixed_run["results"]:
-        assert (word >> 37) & 7 == 0 and (word >> 46) & 3 == 0
+        check_flag_and_zero_bits(word)
+        flags.append((word >> 46) & 1)
+    assert 0 < sum(flags) < len(flags)
+
+
+def test_approximate_flag_under_contention():
+    """Contending queries at deferral limit 0 give words with none, one and
+    all 24 of their point reads elided."""
+    nodes, _buckets, beats, rng = make_tile(1, mixed=False)
+    queries = [(0, data) for data in contending_queries(nodes, rng, 16)]
+    bench = Bench()
+    results = bench.run(1600, queries, loads_of(beats), configure(limit=0), RESET)
+    assert len(results) == 16
+    assert {0, 1, 24} <= {(word >> 24) & 31 for _cycle, word in results}
+    for _cycle, word in results:
+        check_flag_and_zero_bits(word)
 
 
 def heavy_traffic(lanes, limit, cycles=2600):
@@ -426,7 +462,7 @@
     idle = {"hsel": 0, "htrans": 0, "hwrite": 0, "hsize": 2, "haddr": 0, "hwdata": 0}
     read = dict(idle, hsel=1, htrans=2, haddr=0x014)
     fabric.clock(read, 1, compute)
-    assert (fabric.hreadyout, fabric.hrdata) == (1, 0x1208)
+    assert (fabric.hreadyout, fabric.hrdata) == (1, 0x1408)
 
 
 def test_load_errors():
