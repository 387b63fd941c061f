--- a/model/README.rst
+++ b/model/README.rst
@@ -113,6 +113,9 @@
        for it and its acknowledge time bounded
    * - ``N timed_read ADDR VALUE``
      - register read made in the same way, compared with ``VALUE``
+   * - ``N throttle``
+     - ``out_ready`` held low from sample ``N`` until the symbol queue holds
+       ``in_ready`` low
 
 A register access in the model takes effect between two samples, with no slot
 in flight. Before a ``write`` or ``read`` the testbench must therefore hold
@@ -171,6 +174,19 @@
 can therefore be made valid while samples flow, provided its start round comes
 after the span. No other kind of event falls in the span of a timed access.
 
+A ``throttle`` needs no pause. The testbench holds ``out_ready`` low once
+sample ``N`` has been accepted and keeps offering samples until the queue has
+held ``in_ready`` low for 64 core cycles. It makes the accesses at count ``N``
+there, with the output still held, and only then lets words leave. The model
+sets ``THROTTLED`` at the event and keeps it set through a ``STATUS`` clear
+made before the next sample, because the full queue sets the bit again in every
+cycle. Those accesses land past ``N``, at a count that the model cannot know,
+so the generator places no other event from ``N`` until ``FLOW_WINDOW``
+samples after the slot that pushes the 496th word after ``N``, and checks on
+the model that ``STATUS`` reads the same over that span. The queue may be empty
+at ``N``, so it is full by that slot at the latest, and it drains within the
+rest of the span.
+
 A ``reg_reset`` does not change the model and needs no pause of its own. Where
 an access follows it at the same count, the pause comes first, then the reset,
 and the access is made in the first ``reg_clk`` cycle after the reset ends.
@@ -202,6 +218,10 @@
        sample after it has tag 7. Two descriptors stored before the reset and
        never fetched (carrier 1 row 1, carrier 4 row 0) survive it and start
        bursts after it, and the other carriers get new descriptors after it.
+       The queue fills once on each side of the reset. ``THROTTLED`` stays
+       set through a clear made while the queue is full and through a clear of
+       ``TAG_MISMATCH`` alone, the reset clears it, and a clear made once the
+       queue has drained clears it.
    * - ``reg_reset``
      - Register-port resets while samples flow, alone or followed at once by
        an access.
@@ -292,6 +312,11 @@
   by the last slot of the burst.
 - The round counter is 0 after a core reset, so a first sample on position 0
   without ``in_frame`` gives round 1.
+- The model has no notion of cycles and cannot tell when the queue fills.
+  ``THROTTLED`` is set only by a ``throttle`` event and cleared by a core reset
+  or by a ``STATUS`` write with bit 2 set. The testbench judges the cycle in
+  which the bit sets or clears from ``in_ready`` itself, as it does in runs
+  where it holds ``out_ready`` low of its own accord.
 - ``SEED_FREQ`` reads back sign-extended, ``SEED_PHASE`` zero-extended.
   Entry words that hold no field read 0, as do entries of carriers at or
   above ``CARRIERS``.
--- a/model/ctr_model/constants.py
+++ b/model/ctr_model/constants.py
@@ -27,6 +27,8 @@
 STATE_DATA = 3
 
 ROUND_MODULUS = 4096
+QUEUE_WORDS = 512
+QUEUE_MARGIN = 16
 LOCK_AVERAGE_SHIFT = 4
 
 ID_VALUE = 0x534E4354
--- a/model/ctr_model/core.py
+++ b/model/ctr_model/core.py
@@ -117,6 +117,8 @@
         self.seed_phase_stage = None
         self.seed_freq_stage = None
         self.descriptor_low = None
+        self.throttled = False
+        self.queue_full = False
 
     # core reset
 
@@ -138,6 +140,7 @@
     # input stream
 
     def accept(self, frame, tag, sample_i, sample_q):
+        self.queue_full = False
         position = self.framing.step(frame, tag)
         carrier = position % k.CARRIERS
         history = self.histories[carrier]
@@ -257,6 +260,14 @@
         control['state'] = k.STATE_IDLE
         control['hist'] = 0
 
+    # symbol queue
+
+    def throttle(self):
+        """The queue has held the input back. THROTTLED is set, and a clear cannot take it
+        away until the input moves again, since the queue still sets it in every cycle."""
+        self.throttled = True
+        self.queue_full = True
+
     # register port
 
     def read(self, address):
@@ -265,7 +276,8 @@
         if address == REGISTER_CONFIG:
             return k.CARRIERS | (k.PREAMBLE_SYMBOLS << 8)
         if address == REGISTER_STATUS:
-            return int(self.framing.tag_mismatch) | (int(self.framing.frame_valid) << 1)
+            return (int(self.framing.tag_mismatch) | (int(self.framing.frame_valid) << 1)
+                    | (int(self.throttled) << 2))
         if address == REGISTER_QUEUE_LEVEL:
             # the cases read the level only where the queue has drained
             return 0
@@ -300,6 +312,8 @@
         if address == REGISTER_STATUS:
             if data & 1:
                 self.framing.tag_mismatch = False
+            if data & 4 and not self.queue_full:
+                self.throttled = False
         elif address == REGISTER_SEED_PHASE:
             self.seed_phase_stage = data & 0xFFFFFF
         elif address == REGISTER_SEED_FREQ:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,7 +31,7 @@
     'CARRIERS', 'PREAMBLE_SYMBOLS', 'PREAMBLE_QUADRANTS', 'DESCRIPTORS_PER_CARRIER',
     'TIMING_ERROR_SHIFT', 'TIMING_KP_SHIFT', 'TIMING_KI_SHIFT',
     'CARRIER_KP_SHIFT', 'CARRIER_KI_SHIFT',
-    'HISTORY', 'BASE_CENTRE', 'BASE_LOW', 'BASE_HIGH',
+    'HISTORY', 'BASE_CENTRE', 'BASE_LOW', 'BASE_HIGH', 'QUEUE_WORDS', 'QUEUE_MARGIN',
 ]
 
 WORD = {name: word for word, name, _, _ in FIELDS}
@@ -46,6 +46,11 @@
 # so it may land anywhere in the same span as a flow access. Its outcome must hold wherever it
 # lands, and the bench bounds its acknowledge time at the pins.
 
+# At a throttle event the testbench holds the output until the queue holds the input back, which
+# it does once it holds QUEUE_ALMOST_FULL words, and makes the accesses at that count there. The
+# queue then drains within FLOW_WINDOW samples, and nothing else may happen until it has.
+QUEUE_ALMOST_FULL = k.QUEUE_WORDS - k.QUEUE_MARGIN
+
 # A race write is raised once sample N is accepted, while the slot of that sample is in flight,
 # so no other event may stop the input from sample N until it has been answered.
 RACE_AFTER = 4 * k.POSITIONS
@@ -148,6 +153,9 @@
     def reg_reset(self, sample):
         self.events[sample].append(('reg_reset',))
 
+    def throttle(self, sample):
+        self.events[sample].append(('throttle',))
+
     def write_descriptor(self, sample, row, word):
         self.write(sample, DESCRIPTOR_BASE + 2 * row, word & 0xFFFFFFFF)
         self.write(sample, DESCRIPTOR_BASE + 2 * row + 1, word >> 32)
@@ -300,8 +308,13 @@
         checks, fetch_free = self.flow_checks(len(stream))
         for count, more in self.timed_checks(len(stream)).items():
             checks[count].extend(more)
+        for count, more in self.throttle_checks(len(stream)).items():
+            checks[count].extend(more)
         self.race_checks()
         core, lines = self.replay(stream, self.events, checks)
+        for count, end in self.throttle_ends.items():
+            if end is None or end > len(stream):
+                raise ValueError(f'{self.name}: the queue cannot fill and drain after the throttle at {count}')
         for row, first, last, count in fetch_free:
             if any(first <= stamp <= last for stamp in core.descriptors.read_at.get(row, [])):
                 raise ValueError(f'{self.name}: descriptor row {row} written at {count} is fetched in its window')
@@ -336,6 +349,9 @@
                 elif kind == 'core_reset':
                     core.core_reset()
                     lines.append(f'{count} core_reset')
+                elif kind == 'throttle':
+                    core.throttle()
+                    lines.append(f'{count} throttle')
                 else:
                     lines.append(f'{count} reg_reset')
             for check in checks.get(count, []):
@@ -421,6 +437,43 @@
                         checks[other].append(check)
         return checks
 
+    def throttle_checks(self, total):
+        """Checks, by sample count, that the queue can fill after each throttle event and drain
+        again before any other event, and that STATUS reads the same value all the while.
+
+        The queue may be empty at the event, so it fills at the latest with the slot that pushes
+        the QUEUE_ALMOST_FULL-th word after it.
+        """
+        checks = defaultdict(list)
+        self.throttle_ends = {}
+        for count, events in sorted(self.events.items()):
+            if any(event[0] == 'throttle' for event in events):
+                self.throttle_ends[count] = None
+                check = self.throttle_span(count)
+                for other in range(count, total + 1):
+                    checks[other].append(check)
+        return checks
+
+    def throttle_span(self, at):
+        start = {}
+
+        def check(core, count):
+            end = self.throttle_ends[at]
+            if end is not None and count > end:
+                return
+            words = (len(core.segments), len(core.segments[-1]))
+            if count == at:
+                start.update(words=words, status=core.read(REGISTER_STATUS))
+                return
+            if self.events.get(count):
+                raise ValueError(f'{self.name}: event at {count} before the queue has filled and '
+                                 f'drained after the throttle at {at}')
+            if core.read(REGISTER_STATUS) != start['status']:
+                raise ValueError(f'{self.name}: STATUS changes at {count} after the throttle at {at}')
+            if end is None and words[0] == start['words'][0] and words[1] - start['words'][1] >= QUEUE_ALMOST_FULL:
+                self.throttle_ends[at] = count + FLOW_WINDOW
+        return check
+
     def landing_checks(self, stream, files):
         """The case must not depend on where in its window a timed write lands, so the model is
         run again with every timed write at the first and at the last count of its window."""
@@ -594,6 +647,23 @@
     case.read(reset, REGISTER_STATUS)
     case.read_entry(reset, 1, 'state', 'desc', 'seq')
     case.read(case.channel.count, REGISTER_STATUS)
+
+    # The queue fills once on each side of the reset. THROTTLED stays set through a clear made
+    # while the queue is full and through a clear of TAG_MISMATCH alone, the reset clears it,
+    # and a clear made once the queue has drained clears it.
+    full = 25 * k.POSITIONS
+    drained = 130 * k.POSITIONS
+    case.throttle(full)
+    case.read(full, REGISTER_STATUS)
+    case.write(full, REGISTER_STATUS, 4)
+    case.read(drained, REGISTER_STATUS)
+    case.write(drained, REGISTER_STATUS, 1)
+    case.read(drained, REGISTER_STATUS)
+    full = reset + 10 * k.POSITIONS
+    case.throttle(full)
+    case.read(full, REGISTER_STATUS)
+    case.write(case.channel.count, REGISTER_STATUS, 4)
+    case.read(case.channel.count, REGISTER_STATUS)
     return case
 
 
