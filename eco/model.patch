--- a/model/README.rst
+++ b/model/README.rst
@@ -66,7 +66,8 @@
 fewer than 63 tokens. Otherwise it takes a free place, with the number of
 runs admitted before it and the runs dropped since the last token kept, or
 it is lost when all four places are in use, and its drops then wait for the
-next one. A place is due from the cycle after its first token arrives, once
+next one. The loss sets ``STATUS`` bit 11, and the lost ping's lines join
+the ping of the last token kept, whose summary sets bit 27. A place is due from the cycle after its first token arrives, once
 that many runs have left the queue. Every due place is taken at once, in the
 cycle in which the current run retires or in any cycle without a current
 run, and the first run of the next ping loads in that same cycle. A token
@@ -314,7 +315,7 @@
    * - 0
      - checks: bit 0 region beats, bit 1 counters, bit 2 mask beats
    * - 1
-     - ``STATUS[7:0]``
+     - ``STATUS[7:0]`` and bit 11
    * - 2 to 9
      - ``COUNT[0]`` to ``COUNT[7]``
    * - 10
@@ -414,6 +415,11 @@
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
@@ -51,6 +51,7 @@
 KIND_END = 0xFF
 
 SHORT_LINE, STRAY_BEAT, LINE_RATE, NO_HEADER, RUN_DROP, LABEL_FULL, OVERRUN, REGION_STALL = range(8)
+HEADER_LOST = 11
 
 INTENSITY_MAX = (1 << 23) - 1
 BEAM_MOMENT_MAX = (1 << 23) - 1
@@ -157,6 +158,7 @@
         self.queue_drops = 0
         self.pop_drops = 0
         self.header_lost = False
+        self.marked = False
         self.regions = []
         self.labeler = None
 
@@ -337,6 +339,7 @@
         self.runs_in = 0
         self.runs_out = 0
         self.drops_since_token = 0
+        self.last_kept = None
         self.newest_place = None
         self.runs_since_token = False
         self.group_peak = 0
@@ -404,11 +407,12 @@
                 newest.second = number
             newest.members.append(token)
             self.group_peak = max(self.group_peak, len(newest.members))
+            self.last_kept = token.ping
             return
         if places >= TOKEN_PLACES:
-            self.pings[token.ping].header_lost = True
-            self.header_lost_times.append(cycle)
+            self.lose_token(token, cycle)
             return
+        self.last_kept = token.ping
         place = TokenPlace(token, self.runs_in, cycle + 1, min(self.drops_since_token, QUEUE_DROPS_MAX))
         self.drops_since_token = 0
         self.runs_since_token = False
@@ -416,6 +420,22 @@
         self.group_peak = max(self.group_peak, 1)
         self.tokens.append(place)
 
+    def lose_token(self, token, cycle):
+        """The lines of a lost token's ping join the ping of the last token
+        kept, which sets bit 27 of that ping's summary. The range gate counts
+        them from their own header, so records are open when both have lines."""
+        ping = self.pings[token.ping]
+        ping.header_lost = True
+        self.header_lost_times.append(cycle)
+        self.count(cycle, HEADER_LOST)
+        if self.last_kept is None:
+            return
+        holder = self.pings[self.last_kept]
+        held = sum(other.line_count for other in self.pings[holder.index:ping.index])
+        if ping.line_count and held:
+            raise Undecidable("the lines of ping %d join ping %d after %d lines" % (ping.index, holder.index, held))
+        holder.marked = True
+
     def legal_input(self):
         """Lines start at least LINE_PERIOD cycles apart, headers or not."""
         for earlier, later in zip(self.line_starts, self.line_starts[1:]):
@@ -568,12 +588,12 @@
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
@@ -581,6 +601,13 @@
         ping.close = close
         self.closes.append(close)
 
+    def ping_before(self, ping):
+        """The ping whose token reached the labeler before this one's."""
+        index = ping.index - 1
+        while index >= 0 and self.pings[index].header_lost:
+            index -= 1
+        return self.pings[index] if index >= 0 else None
+
     def close_bounds(self, close, now=None):
         """Earliest and latest cycle at which a close sends its last beat."""
         previous = close["previous"]
@@ -620,9 +647,6 @@
 
     # Results
     def finish(self):
-        if self.header_lost_times:
-            raise Undecidable("a header token at %d finds %d tokens waiting, and the model does not "
-                              "follow a lost header past the labeler" % (self.header_lost_times[0], TOKEN_PLACES))
         for close in self.closes:
             self.close_bounds(close)
 
@@ -649,7 +673,7 @@
         labeler = ping.labeler
         dropped = labeler.full_drops + ping.queue_drops
         summary = (ping.number | len(ping.regions) << 16 | (labeler.full_drops > 0) << 25
-                   | (ping.queue_drops > 0) << 26 | min(close["lost"], 15) << 28
+                   | (ping.queue_drops > 0) << 26 | ping.marked << 27 | min(close["lost"], 15) << 28
                    | min(len(labeler.labeled), 0xFFFF) << 32 | min(dropped, 0xFFFF) << 48)
         beats = [summary]
         previous = ping.predecessor.regions if ping.predecessor is not None else []
@@ -674,10 +698,15 @@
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
