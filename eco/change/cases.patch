diff --git a/model/gen_cases.py b/model/gen_cases.py
index e3dce61..cead6e1 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -827,6 +827,89 @@ def case_thresholds():
     return case
 
 
+def case_zero():
+    case = Case("zero", 22)
+
+    # A die-count threshold of 0 gives no candidate, and 1 to 63 work as
+    # before. Sites of one die use entry 1, of two dies entry 2 and of three
+    # dies entry 3, so that consecutive sites change the threshold with no
+    # register write between them while the earlier one is still in the lanes.
+    case.set_threshold(1, 40, 0)
+    case.set_threshold(2, 40, 1)
+    case.set_threshold(3, 40, 0)
+    full = [[1] * 32 for _ in range(32)]
+    partial = [[[int((32 * row + column + 5 * lane) % 16 == 0) for column in range(32)] for row in range(32)]
+               for lane in range(model.LANES)]
+    flat_set = case.add_tile_set([hot_blocks(full, 0)] * model.LANES)
+    flood_set = case.add_tile_set([hot_blocks(full, 1)] * model.LANES)
+    partial_set = case.add_tile_set([hot_blocks(partial[lane], 1) for lane in range(model.LANES)])
+
+    # thresholds 0, 1, 0 on a single die, and 1 again, back to back
+    case.run_site(0xE00, 3, drain=False)
+    case.run_site(0xE01, 2, drain=False)
+    case.new_site(0xE02)
+    case.tile(case.site_tiles(0xE02, 0, [(0, 0)] * model.LANES), 0xE02, 0, True)
+    case.tile(flat_set, 0xE03, 0, False)
+    case.tile(partial_set, 0xE03, 1, True)
+    case.drain(100)
+    case.check_counters()
+
+    # A flood at threshold 1, every pixel over it, with egress throttled. The
+    # sites behind it wait in the lanes, and change the threshold to 0, back
+    # to 1, and to 1 on a discarded last die, while the flood drains.
+    case.throttle(50)
+    case.tile(flat_set, 0xE04, 0, False)
+    case.tile(flood_set, 0xE04, 1, True)
+    case.run_site(0xE05, 3, drain=False)
+    case.tile(flat_set, 0xE06, 0, False)
+    case.tile(partial_set, 0xE06, 1, True)
+    case.tile(flat_set, 0xE07, 0, False)
+    case.tile(flood_set, 0xE07, 1, True, count=600)
+    case.tile(flat_set, 0xE08, 0, False)
+    case.tile(partial_set, 0xE08, 1, True)
+
+    # the threshold of entry 2 written to 0 and back while tiles are in the lanes
+    case.set_threshold(2, 40, 0)
+    case.tile(flat_set, 0xE09, 0, False)
+    case.tile(flood_set, 0xE09, 1, True)
+    case.set_threshold(2, 40, 1)
+    case.tile(flat_set, 0xE0A, 0, False)
+    case.tile(partial_set, 0xE0A, 1, True)
+    case.throttle(20)
+    case.drain(400)
+    case.check_counters()
+
+    # Thresholds of one bit, 2 to 32, each on a site whose blocks reach
+    # counts of exactly the threshold and of one less. The dies between the
+    # first and the last are sent as die 1.
+    def blocks(phase, boundary):
+        tiles = []
+        for lane in range(model.LANES):
+            levels = [[0] * 32 for _ in range(32)]
+            for index in range(32 * 32):
+                key = (index + 7 * lane) % 61
+                if key == 0 or (boundary and key == 30):
+                    levels[index // 32][index % 32] = 2
+            tiles.append(hot_blocks(levels, 1 + phase))
+        return case.add_tile_set(tiles)
+
+    both_sets = [blocks(0, True), blocks(1, True)]
+    top_sets = [blocks(0, False), blocks(1, False)]
+    thresholds = (2, 4, 8, 16, 32)
+    for number, threshold in enumerate(thresholds):
+        case.set_threshold(20 + number, 40, threshold)
+    for number, threshold in enumerate(thresholds):
+        site = 0xE10 + number
+        case.tile(flat_set, site, 0, False)
+        for die in range(1, threshold + 1):
+            tile_set = both_sets[die % 2] if die < threshold else top_sets[die % 2]
+            last = die == threshold
+            case.tile(tile_set, site, 19 + number if last else 1, last)
+    case.drain(200)
+    case.check_counters()
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "bubbles": case_bubbles,
@@ -839,6 +922,7 @@ CASES = {
     "saturation": case_saturation,
     "testmode": case_testmode,
     "thresholds": case_thresholds,
+    "zero": case_zero,
 }
 
 
