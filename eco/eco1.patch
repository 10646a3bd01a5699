diff --git a/model/cst_model.py b/model/cst_model.py
index 77591c0..3b31193 100644
--- a/model/cst_model.py
+++ b/model/cst_model.py
@@ -460,6 +460,14 @@ class Tile:
                           "voltage")
                   for m in range(n)]
 
+        # a pivot fault keeps every branch history and sends no line word (release 1.1)
+        if a.fault:
+            if a.saturated:
+                flags |= 1 << FLAG_SATURATION
+            flags |= 1 << FLAG_PIVOT
+            flags |= self._sticky_flags()
+            return self._result(beat, flags, False, None, None)
+
         # line histories, then branch histories
         h_west = a.sat24(a.rnd(-(c.y_west * self.v[0]) - a.shl(hw, s), s), "h_west")
         h_east = a.sat24(a.rnd(-(c.y_east * self.v[n - 1]) - a.shl(he, s), s), "h_east")
diff --git a/rtl/cst_sequencer.sv b/rtl/cst_sequencer.sv
index fb80e55..26ad03a 100644
--- a/rtl/cst_sequencer.sv
+++ b/rtl/cst_sequencer.sv
@@ -211,7 +211,7 @@ module cst_sequencer
         // the line update goes in as soon as v[0] and v[N-1] are written
         PHASE_VOLTAGE: begin
           if (line_slot) begin
-            next_valid[lane] = !hold;
+            next_valid[lane] = !hold && !solver_fault;
             next_group[lane] = GROUP_GAIN;
             next_index[lane] = 8'(GAIN_LINE + lane);
             next_first[lane] = 1'b1;
@@ -238,7 +238,9 @@ module cst_sequencer
           end
         end
 
-        // J' = sigma (g v[a] - g v[b] + J << s), lane 0 the even branches and lane 1 the odd ones
+        // J' = sigma (g v[a] - g v[b] + J << s), lane 0 the even branches and lane 1 the odd ones;
+        // after a pivot fault each lane writes J back unchanged, with no voltage term and a
+        // positive sign, because the write-backs also rebuild the next step's injection
         PHASE_HISTORY: begin
           next_valid[lane] = !hold;
           next_group[lane] = GROUP_GAIN;
@@ -247,11 +249,11 @@ module cst_sequencer
           next_last[lane] = column[0];
           next_subtract[lane] = capacitive ^ column[0];
           next_tag[lane] = {TARGET_HISTORY, branch};
-          next_state_source[lane] = (end_node < 4'(NODES)) ? SOURCE_VOLTAGE : SOURCE_ZERO;
+          next_state_source[lane] = (end_node < 4'(NODES) && !solver_fault) ? SOURCE_VOLTAGE : SOURCE_ZERO;
           next_state_index[lane] = 5'(end_node);
           next_preload_source[lane] = PRELOAD_HISTORY;
           next_preload_index[lane] = branch;
-          next_preload_negate[lane] = capacitive;
+          next_preload_negate[lane] = capacitive && !solver_fault;
         end
 
         default: begin
