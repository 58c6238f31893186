--- a/model/README.rst
+++ b/model/README.rst
@@ -54,8 +54,11 @@
 unread. ``wcd_model.py`` adds the queue of 136 entries: a run is admitted
 two cycles before it can be loaded while fewer than 132 entries are in use,
 counted at the start of the cycle, and a token is taken after three cycles at
-the head with no current run. The walk, the queue drops and the token timing
-match the RTL cycle for cycle on the streams of ``walk_match.py``.
+the head with no current run. A token that arrives while all 136 entries are
+in use is lost. Its ping's runs then belong to the ping of the last token
+taken, which sets bit 27 of that ping's summary, and the loss sets ``STATUS``
+bit 11. The walk, the queue drops and the token timing match the RTL cycle for
+cycle on the streams of ``walk_match.py``.
 
 The close flattens the equivalence table in ascending order and merges
 records into their roots with the range moment re-based. The reference is a plain
@@ -154,7 +157,7 @@
    * - 0
      - checks: bit 0 region beats, bit 1 counters, bit 2 mask beats
    * - 1
-     - ``STATUS[7:0]``
+     - ``STATUS[7:0]`` and bit 11
    * - 2 to 9
      - ``COUNT[0]`` to ``COUNT[7]``
    * - 10
@@ -238,6 +241,11 @@
 * The lost-ping field of a summary counts the lost pings that come right
   before that ping in ping order, so it does not depend on close timing.
 * ``PING[31:16]`` counts the pings whose summary has been sent.
+* ``PING[15:0]`` holds the number of the last header at the beam port, also
+  when its token is lost at the run queue.
+* The line numbers of a lost ping's lines are counted from its own header,
+  so records are open when they join a ping that already has lines. The
+  model refuses such a case.
 * The close formula gives 5,904 cycles for n = R = Rp = 256, not the 5,680
   quoted with it. The model uses the formula as its latest close time, plus
   every cycle with ``region_ready`` low and the retire cycle of each live
--- a/model/wcd_model.py
+++ b/model/wcd_model.py
@@ -30,6 +30,7 @@
 LINE_RATE_CYCLES = 35
 MAX_LINE = 511
 QUEUE_RUN_LIMIT = 132
+QUEUE_ENTRIES = 136
 QUEUE_CYCLES = 2
 TOKEN_WAIT = 3
 STALL_CYCLES = 1024
@@ -48,6 +49,7 @@
 KIND_END = 0xFF
 
 SHORT_LINE, STRAY_BEAT, LINE_RATE, NO_HEADER, RUN_DROP, LABEL_FULL, OVERRUN, REGION_STALL = range(8)
+HEADER_LOST = 11
 
 INTENSITY_MAX = (1 << 23) - 1
 BEAM_MOMENT_MAX = (1 << 23) - 1
@@ -150,6 +152,8 @@
         self.line_count = 0
         self.runs = []
         self.lost = False
+        self.merged = False
+        self.marked = False
         self.queue_drops = 0
         self.regions = []
         self.labeler = None
@@ -311,6 +315,7 @@
         self.lost_times = []
         self.half_owner = [None, None]
         self.ping = None
+        holder = {}
 
         # The specification holds that legal input never fills the queue, so
         # for legal input the walk's own timing only reports where it would.
@@ -323,19 +328,25 @@
             occupancy = len(queue)
             self.labeler_cycle(queue, cycle)
 
-            # Arrivals: up to four runs a cycle, and a token is never dropped.
-            # The limit is held against the occupancy at the start of the
-            # cycle, before this cycle's load, as in the queue.
+            # Arrivals: up to four runs a cycle. The limits are held against
+            # the occupancy at the start of the cycle, before this cycle's
+            # load, as in the queue. A token that finds every entry in use is
+            # lost, and the lines of its ping join the ping of the last token
+            # taken.
             arrived = 0
             while waiting < len(entries) and entries[waiting].ready - QUEUE_CYCLES <= cycle:
                 entry = entries[waiting]
                 waiting += 1
                 full = occupancy + arrived >= QUEUE_RUN_LIMIT
                 if isinstance(entry, Token):
+                    if occupancy + arrived >= QUEUE_ENTRIES and (self.walk_drops or not legal):
+                        self.lose_token(entry, holder, cycle)
+                        continue
+                    holder[entry.ping] = entry.ping
                     queue.append(entry)
                 elif full and (self.walk_drops or not legal):
                     self.count(cycle, RUN_DROP)
-                    self.pings[entry.ping].queue_drops += 1
+                    self.pings[holder[entry.ping]].queue_drops += 1
                 else:
                     if full:
                         self.would_drop += 1
@@ -361,6 +372,17 @@
                 return False
         return True
 
+    def lose_token(self, token, holder, cycle):
+        ping = self.pings[token.ping]
+        before = self.pings[holder[token.ping - 1]]
+        held = before.line_count + sum(other.line_count for other in self.pings[before.index + 1:ping.index])
+        if ping.line_count and held:
+            raise Undecidable("the lines of ping %d join ping %d after %d lines" % (ping.index, before.index, held))
+        ping.merged = True
+        before.marked = True
+        holder[token.ping] = before.index
+        self.count(cycle, HEADER_LOST)
+
     def walk_open(self):
         return self.ping is not None and self.ping.labeler is not None and self.ping.labeler.current is not None
 
@@ -427,12 +449,12 @@
     def schedule_close(self, ping, cycle):
         regions = close_ping(ping.labeler)
         ping.regions = regions
-        before = self.pings[ping.index - 1] if ping.index > 0 else None
+        before = self.ping_before(ping)
         ping.predecessor = before if before is not None and not before.lost else None
         lost = 0
         while before is not None and before.lost:
             lost += 1
-            before = self.pings[before.index - 1] if before.index > 0 else None
+            before = self.ping_before(before)
         close = {"ping": ping, "ended": cycle, "previous": self.closes[-1] if self.closes else None,
                  "labels": ping.labeler.next_label, "regions": len(regions),
                  "previous_regions": len(ping.predecessor.regions) if ping.predecessor else 0,
@@ -440,6 +462,13 @@
         ping.close = close
         self.closes.append(close)
 
+    def ping_before(self, ping):
+        """The ping that reached the labeler before this one."""
+        index = ping.index - 1
+        while index >= 0 and self.pings[index].merged:
+            index -= 1
+        return self.pings[index] if index >= 0 else None
+
     def close_bounds(self, close, now=None):
         """Earliest and latest cycle at which a close sends its last beat."""
         previous = close["previous"]
@@ -505,7 +534,7 @@
         labeler = ping.labeler
         dropped = labeler.full_drops + ping.queue_drops
         summary = (ping.number | len(ping.regions) << 16 | (labeler.full_drops > 0) << 25
-                   | (ping.queue_drops > 0) << 26 | min(close["lost"], 15) << 28
+                   | (ping.queue_drops > 0) << 26 | ping.marked << 27 | min(close["lost"], 15) << 28
                    | min(len(labeler.labeled), 0xFFFF) << 32 | min(dropped, 0xFFFF) << 48)
         beats = [summary]
         previous = ping.predecessor.regions if ping.predecessor is not None else []
@@ -530,10 +559,15 @@
                 if clear - 8 <= cycle <= clear + CLEAR_WINDOW:
                     raise Undecidable("an event at %d meets the clear at %d" % (cycle, clear))
         last_clear = cleared[-1] if cleared else -1
+        header_lost = False
         for cycle, kind in self.counted:
-            if cycle > last_clear:
+            if cycle <= last_clear:
+                continue
+            if kind == HEADER_LOST:
+                header_lost = True
+            else:
                 values[kind] = min(values[kind] + 1, 0xFFFF)
-        status = sum(1 << kind for kind in range(8) if values[kind])
+        status = sum(1 << kind for kind in range(8) if values[kind]) | header_lost << HEADER_LOST
         return status, values
 
     def ping_register(self):
