diff --git a/model/gen_cases.py b/model/gen_cases.py
index e3dce61..b4111b1 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -827,6 +827,174 @@ def case_thresholds():
     return case
 
 
+def balanced_tile(levels, step, phase, depth):
+    """Textured tile whose rows and columns all have one sum, so its estimate is a zero shift.
+
+    Pixel (x, y) takes levels[(x + step * y) % 64] for an odd step, with depth
+    added or taken away in a checkerboard of the given phase.
+    """
+    tile = []
+    for y in range(model.TILE_SIZE):
+        row = []
+        for x in range(model.TILE_SIZE):
+            sign = 1 if (x + y + phase) % 2 else -1
+            row.append(levels[(x + step * y) % model.TILE_SIZE] + sign * depth)
+        tile.append(row)
+    return tile
+
+
+def case_zero():
+    case = Case("zero", 22)
+
+    def found_since(start):
+        return [found[count:] for found, count in zip(case.top.expected, start)]
+
+    # Every entry holds 63 after a reset, and 63 still detects. No table
+    # write comes before this site. Rows 0 and 63 swap their checkerboard
+    # phase after die 0 and die 1 comes 63 times before the last die, so the
+    # pixels of those rows reach count 63 and are candidates. Gaps of 0 to 24
+    # cycles between tiles start here, and the sums of rows 0 and 63 show a
+    # write-back lost at either end of a tile.
+    case.bubbles(0, 0, gap_modulus=25)
+    case.read(model.ADDRESS_THRESH + 12)
+    reference = case.add_tile_set([checkered_rows((0, 63), 0)] * model.LANES)
+    swapped = case.add_tile_set([checkered_rows((0, 63), 1)] * model.LANES)
+    start = [len(found) for found in case.top.expected]
+    case.tile(reference, 0xE20, 0, False)
+    for _ in range(63):
+        case.tile(swapped, 0xE20, 1, False)
+    case.tile(swapped, 0xE20, 2, True)
+    case.drain(100)
+    case.check_counters()
+    for found in found_since(start):
+        if len(found) != 128 or any((word >> 22) & 63 != 63 for word in found):
+            raise RuntimeError("the site after reset does not give 128 candidates of count 63 a lane")
+
+    # Lost write-backs, as in the bubbles run, at threshold 1. Die 0 differs
+    # from the later dies at every pixel and the exceedance threshold is 0,
+    # so every pixel is a candidate of the last die, and a write-back of an
+    # earlier die that was lost shows in its sum and count. The 25 tiles
+    # after die 0 take every gap once.
+    for index in (2, 26):
+        case.set_threshold(index, 0, 1)
+    levels = [[case.rng.randint(16, 239) for _ in range(model.TILE_SIZE)] for _ in range(model.LANES)]
+    steps = (5, 13, 27, 45)
+    first = case.add_tile_set([balanced_tile(levels[lane], steps[lane], 0, 16) for lane in range(model.LANES)])
+    later = case.add_tile_set([balanced_tile(levels[lane], steps[lane], 1, 16) for lane in range(model.LANES)])
+    start = [len(found) for found in case.top.expected]
+    case.tile(first, 0xE21, 0, False)
+    for _ in range(24):
+        case.tile(later, 0xE21, 1, False)
+    case.tile(later, 0xE21, 25, True)
+    case.drain(100)
+    case.check_counters()
+    case.bubbles(0, 0)
+    if any(len(found) != model.TILE_SIZE * model.TILE_SIZE for found in found_since(start)):
+        raise RuntimeError("the last die of the gap site does not make every pixel a candidate")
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
+
+    # Orphan, short and long last dies at thresholds 0 and 1. The orphan and
+    # the short one carry a flood, which shows if either is not discarded,
+    # and the long one keeps its first 1024 beats. STATUS and DISCARDS must
+    # come out the same at both thresholds.
+    case.write(model.ADDRESS_STATUS, 7)
+    outcomes = []
+    for threshold, site in ((0, 0xE30), (1, 0xE33)):
+        case.set_threshold(2, 40, threshold)
+        start = [len(found) for found in case.top.expected]
+        discards = case.top.discards
+        case.tile(flood_set, site, 1, True)
+        case.tile(flat_set, site + 1, 0, False)
+        case.tile(flood_set, site + 1, 1, True, count=700)
+        case.tile(flat_set, site + 2, 0, False)
+        case.tile(partial_set, site + 2, 1, True, count=model.BEATS_PER_TILE + 37)
+        case.drain(100)
+        case.check_counters()
+        outcomes.append((case.top.status, case.top.discards - discards, sum(map(len, found_since(start)))))
+        case.write(model.ADDRESS_STATUS, 7)
+    if outcomes[0][:2] != outcomes[1][:2] or outcomes[0][2] != 0 or outcomes[1][2] == 0:
+        raise RuntimeError("framing events at thresholds 0 and 1 differ: %s" % outcomes)
+    case.read(model.ADDRESS_STATUS)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "bubbles": case_bubbles,
@@ -839,6 +1007,7 @@ CASES = {
     "saturation": case_saturation,
     "testmode": case_testmode,
     "thresholds": case_thresholds,
+    "zero": case_zero,
 }
 
 
