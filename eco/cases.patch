--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -9,7 +9,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from lfr_model import (BASE_GRID, GROUP_BEATS, STORED_COLUMNS, STORED_ROWS, TILE_BEATS, TILE_OUTPUT_BEATS, VIEWS,
-                       Grid, Hazard, Simulation, clamp_step, image_beats, ring_value, tile_reference, view_shift)
+                       Grid, Hazard, Simulation, clamp_step, image_beats, ring_value, settings_from_ring, tile_reference,
+                       view_shift)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -23,6 +24,9 @@
 LIMITS = {"images": 16, "control": 4096, "ring_control": 8192, "segments": 256, "outputs": 16384,
           "ring_out": 16384}
 
+# Cycles from an output beat to its credit in the threshold runs, so that N decides each final-plane start
+LATE_CREDIT = 24
+
 
 # Scenes
 
@@ -479,41 +483,111 @@
     """Staged settings change one cycle before, at, and after the first issue of a tile."""
     sim = Simulation(images, pool=24, grant_offset=0, credit_delay=1, grid=GRID)
     power_on(sim)
-    core = sim.core
     plan = [(0, None), (5, (2, 9, -1)), (5, (1, 9, 0)), (6, (3, 2, 1)), (4, (4, 5, 2))]
     sim.send_tile(plan[0][0])
     sim.set(period=1, on=1)
-    accepted = TILE_BEATS
     for number, (image, (step, scale, offset)) in enumerate(plan[1:]):
-        # Load all but the last beat of the next tile and let the sweep run dry
-        sim.send_tile(image)
-        sim.set(on=1)
-        sim.run_until(lambda: sim.position >= accepted + TILE_BEATS - 1)
-        sim.set(on=0)
-        sim.run_until(lambda: core.tile is not None and core.tile.number == number and core.tile.end is not None)
-        sim.run(4)
+        start_after_change(sim, number, image, ring_value(step, scale), offset)
+    sim.run_until(beats_seen(sim, TILE_OUTPUT_BEATS * len(plan)))
+    sim.run(12)
+    return sim, {}
+
+
+def start_after_change(sim, number, image, value, offset):
+    """Tile number + 1 issues first offset cycles after the staged settings change to value."""
+    core = sim.core
+    queued = len(sim.stream)
+
+    # Load all but the last beat of the next tile and let the sweep run dry
+    sim.send_tile(image)
+    sim.set(on=1)
+    sim.run_until(lambda: sim.position >= queued + TILE_BEATS - 1)
+    sim.set(on=0)
+    sim.run_until(lambda: core.tile is not None and core.tile.number == number and core.tile.end is not None)
+    sim.run(4)
+
+    # Find the cycle in which the staged settings will change
+    sim.ring_write(value)
+    sim.run_until(lambda: sim.ring_log[-1][2] == 1)
+    update_cycle = len(sim.ring_log) - 1
+    transfer_edge = sim.grid.ring_edge_time(update_cycle + 2)
+    first_clk_edge = sim.grid.first_clk_edge_after(transfer_edge)
+    change = first_clk_edge + 2
+
+    # Accept the last beat so that the tile starts at change + offset
+    start = change + offset
+    sim.run_until(lambda: sim.cycle == start - 2)
+    sim.set(on=1)
+    sim.run(1)
+    sim.set(on=0)
+    sim.run_until(lambda: len(core.tiles) == number + 2)
+    assert core.tiles[-1].start == start and core.acks[-1] == change, (core.tiles[-1].start, start, core.acks[-1], change)
+    taken = core.tiles[-1].settings
+    assert taken == (settings_from_ring(value) if offset >= 0 else core.tiles[-2].settings), (offset, taken)
+
 
-        # Find the cycle in which the staged settings will change
-        sim.ring_write(ring_value(step, scale))
-        sim.run_until(lambda: sim.ring_log[-1][2] == 1)
-        update_cycle = len(sim.ring_log) - 1
-        transfer_edge = sim.grid.ring_edge_time(update_cycle + 2)
-        first_clk_edge = sim.grid.first_clk_edge_after(transfer_edge)
-        change = first_clk_edge + 2
-
-        # Accept the last beat so that the tile starts at change + offset
-        start = change + offset
-        sim.run_until(lambda: sim.cycle == start - 2)
+def scenario_threshold(images, levels=(2, 3, 4)):
+    """Each threshold N programmed before its two tiles, with a pool of 4 and late credits."""
+    sim = Simulation(images, pool=4, grant_offset=1, credit_delay=LATE_CREDIT, grid=GRID)
+    power_on(sim)
+    core = sim.core
+    wait_ring(sim)
+    for section, level in enumerate(levels):
+        sim.ring_write(ring_value(4 - section % 2, 3 * section, level - 1))
+        wait_ring(sim)
+        sim.send_tile(2 * section)
+        sim.send_tile(2 * section + 1)
         sim.set(on=1)
-        sim.run(1)
+        sim.run_until(lambda: sim.position == len(sim.stream))
         sim.set(on=0)
-        accepted += TILE_BEATS
-        sim.run_until(lambda: len(core.tiles) == number + 2)
-        assert core.tiles[-1].start == start and core.acks[-1] == change, (core.tiles[-1].start, start, core.acks[-1], change)
-        taken = core.tiles[-1].settings[:2]
-        assert taken == ((step, scale) if offset >= 0 else core.tiles[-2].settings[:2]), (offset, taken)
-    sim.run_until(beats_seen(sim, TILE_OUTPUT_BEATS * len(plan)))
+
+        # Hold the credits back, then return them in a burst
+        sim.run_until(in_tile(sim, 2 * section, 15, 8))
+        sim.set(hold=1)
+        sim.run(40)
+        sim.set(hold=0)
+
+        # Let every credit return, so that the next section starts from the whole pool
+        sim.run_until(beats_seen(sim, 2 * TILE_OUTPUT_BEATS * (section + 1)))
+        sim.run(LATE_CREDIT + 12)
+        print("  threshold %d: tiles end in cycles %d and %d, %d and %d cycles with 1 <= A < N"
+              % (level, core.tiles[-2].end, core.tiles[-1].end, core.tiles[-2].threshold_waits,
+                 core.tiles[-1].threshold_waits))
+    reserved = [tile.settings[2] for tile in core.tiles]
+    assert reserved == [level - 1 for level in levels for _ in range(2)], reserved
+    assert all(tile.threshold_waits > 0 for tile in core.tiles)
+    return sim, {}
+
+
+def scenario_threshold_change(images):
+    """N changes in mid-tile, and between tiles around a tile's first issue."""
+    sim = Simulation(images, pool=4, grant_offset=0, credit_delay=LATE_CREDIT, grid=GRID)
+    power_on(sim)
+    core = sim.core
+    wait_ring(sim)
+    sim.ring_write(ring_value(4, 0, 1))
+    wait_ring(sim)
+    sim.send_tile(6)
+    sim.send_tile(1)
+    sim.set(on=1)
+    sim.run_until(lambda: sim.position == len(sim.stream))
+    sim.set(on=0)
+
+    # Update in mid-tile, taken by the next tile
+    sim.run_until(in_tile(sim, 0, 6))
+    sim.ring_write(ring_value(4, 0, 3))
+    wait_ring(sim)
+    assert core.tile.number == 0 and core.tile.end is None
+
+    # Staged at a tile's first issue, one cycle after it and one cycle before it
+    plan = [(0, (3, 1, 0), 0), (5, (3, 1, 2), -1), (7, (4, 2, 2), 1)]
+    for number, (image, (step, scale, reserved), offset) in enumerate(plan):
+        start_after_change(sim, number + 1, image, ring_value(step, scale, reserved), offset)
+    sim.run_until(beats_seen(sim, TILE_OUTPUT_BEATS * len(core.tiles)))
     sim.run(12)
+    reserved = [tile.settings[2] for tile in core.tiles]
+    assert reserved == [1, 3, 0, 0, 2], reserved
+    assert all(tile.threshold_waits > 0 for tile in core.tiles if tile.settings[2] > 0)
     return sim, {}
 
 
@@ -623,6 +697,7 @@
     "square_offset": "boundary",
     **{"square_offset_%d" % lane: "settings" for lane in range(10)},
     "square_bit_flip": "settings",
+    "fixed_threshold": "threshold", "threshold_from_field": "threshold", "staged_threshold": "threshold_change",
 }
 
 
@@ -711,6 +786,8 @@
         "traffic": lambda: scenario_traffic(images),
         "settings": lambda: scenario_settings(images),
         "boundary": lambda: scenario_boundary(images),
+        "threshold": lambda: scenario_threshold(images),
+        "threshold_change": lambda: scenario_threshold_change(images),
     }
     results = {}
     for name, scenario in runs.items():
