--- a/model/lfr_model.py
+++ b/model/lfr_model.py
@@ -84,6 +84,9 @@
     **{"square_offset_%d" % lane: "lane %d adds 2 to its sum of squares" % lane for lane in range(10)},
     "square_bit_flip": "lane 5 inverts bit 1 of its sum of squares at every accumulation",
     "early_take": "staged settings follow the offer register without waiting for the synchronized req",
+    "fixed_threshold": "final-plane threshold 1 whatever the reserved field, as in the base design",
+    "staged_threshold": "final-plane threshold from the staged field instead of the one that the tile took",
+    "threshold_from_field": "final-plane threshold equal to the reserved field, without the added one",
 }
 
 
@@ -256,6 +259,7 @@
         self.beats = []
         self.lost = False
         self.credit_waits = 0
+        self.threshold_waits = 0
 
 
 class Core:
@@ -340,12 +344,25 @@
         elif ("tile_bubble" in self.faults and self.plane == 0 and self.group == 0
               and self.last_issue == cycle - 1):
             pass
-        elif self.plane == FINAL_PLANE and self.margin < 1:
+        elif self.plane == FINAL_PLANE and self.margin < self.threshold():
             if self.tile is not None:
                 self.tile.credit_waits += 1
+                if self.margin >= 1:
+                    self.tile.threshold_waits += 1
         else:
             self.issue = (self.plane, self.group, 0)
 
+    def threshold(self):
+        """Final-plane threshold N, the reserved field that the tile took at its first issue plus one."""
+        if "fixed_threshold" in self.faults:
+            return 1
+        reserved = self.active[2]
+        if "staged_threshold" in self.faults and self.staged is not None:
+            reserved = self.staged[2]
+        if "threshold_from_field" in self.faults:
+            return reserved
+        return reserved + 1
+
     def edge(self, cycle, inputs, ring, pin):
         """Rising edge at the end of cycle.
 
