# ============================================================================
# model.patch: ECO 1 model, error event of a poisoned LOAD
# ============================================================================
--- a/model/pwe_model.py
+++ b/model/pwe_model.py
@@ -210,7 +210,8 @@
             data.append(beat_bytes[packet_byte % BEAT_BYTES])
             mask.append(True)
             error |= poison
-        return LoadResult(data, mask, error, False), offset > WINDOW_BYTES - 16
+        # From release 1.2 every load that returns ld_error raises an event
+        return LoadResult(data, mask, error, False), error or offset > WINDOW_BYTES - 16
 
     def fetched_range(self):
         return self.base, self.beats
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -40,10 +40,10 @@
         if gap is None:
             gap = self.gap()
         result, event = self.engine.execute(core, word)
-        flags = (int(barrier) << 1) | int(hold)
+        flags = (int(event) << 2) | (int(barrier) << 1) | int(hold)
         self.commands[core].append((self.phase, gap, word, flags))
         if result is not None:
-            self.loads[core].append((self.phase, result))
+            self.loads[core].append((self.phase, result, event))
         if event:
             self.errors[self.phase] |= 1 << core
 
@@ -121,8 +121,8 @@
             f.write(HEADER)
             self._index(f, self.loads, 40)
             for core in range(CORES):
-                for phase, r in self.loads[core]:
-                    flags = (int(r.no_window) << 2) | int(r.error)
+                for phase, r, event in self.loads[core]:
+                    flags = (int(r.no_window) << 2) | (int(event) << 1) | int(r.error)
                     f.write("%01x%02x%01x%04x%032x\n" % (core, phase, flags, r.mask_int(), r.data_int()))
         with open(base + "_err.hex", "w") as f:
             f.write(HEADER)
@@ -242,11 +242,20 @@
             run.load(core, 2040)
 
 
+# Cores of the trials in which a core reset meets a poisoned load between its
+# execute edge and its return, one on each slice
+RESET_TRIAL_CORES = (0, 5, 10, 15)
+
+
 def core_reset(run):
+    rng = run.rng
     for core in range(CORES):
         for _ in range(3):
-            run.new_packet(core, run.rng.randrange(4097, 9000))
-            run.walk(core, loads_per_half=3)
+            addr, beats = run.new_packet(core, rng.randrange(4097, 9000))
+            # beat 3 of every half is poisoned and loaded
+            for beat in range(3, beats, m.HALF_BEATS):
+                run.packets.add_flip(addr + beat, rng.randrange(8), flip_mask(rng, "datacheck"))
+            run.walk(core, loads_per_half=3, fixed_offsets=(3 * 64 + 8,))
     run.next_phase(reset=True)
     for core in range(CORES):
         # the first command meets a core with no window
@@ -266,15 +275,41 @@
             run.load(core, run.rng.randrange(4081, 4096), gap=0)
     run.next_phase(reset=True)
     for core in range(CORES):
-        run.new_packet(core, run.rng.randrange(64, 4000), gap=0, open_gap=0)
+        # odd cores load in the first cycle after the reset, with no window
+        if core % 2:
+            run.load(core, rng.randrange(0, 4096), gap=0)
+        run.new_packet(core, rng.randrange(64, 4000), gap=0, open_gap=0)
         run.walk(core, loads_per_half=2)
 
+    # a held poisoned load, released just before the reset that the bench
+    # times against it
+    for trial, core in enumerate(RESET_TRIAL_CORES):
+        run.next_phase(reset=trial > 0)
+        addr, _ = run.new_packet(core, 128, gap=0, open_gap=0)
+        run.packets.add_flip(addr, rng.randrange(8), flip_mask(rng, "datacheck"))
+        run.load(core, rng.randrange(0, 49), gap=0, hold=True)
+
+
+# Local core 3 of each slice keeps a window with a poisoned beat across the
+# ring reset
+RING_RESET_CORES = (3, 7, 11, 15)
+
 
 def ring_reset(run):
+    rng = run.rng
     # error bits and ECC counts set before the ring reset must survive it
     for core in range(1, CORES, 4):
-        run.load(core, run.rng.randrange(0, 4096))
+        run.load(core, rng.randrange(0, 4096))
+    for core in RING_RESET_CORES:
+        addr, _ = run.new_packet(core, 640)
+        run.packets.add_flip(addr + 4, rng.randrange(8), flip_mask(rng, "datacheck"))
+        run.load(core, 4 * 64 + 8)
     run.next_phase()
+
+    # poisoned loads held for the ring reset and for the first cycle after it
+    for core in RING_RESET_CORES:
+        run.load(core, 4 * 64 + 16, gap=0, hold=True)
+        run.load(core, 4 * 64 + 24, gap=0, hold=True)
     for core in range(CORES):
         addr, beats = run.new_packet(core, run.rng.randrange(3000, 7000))
         run.packets.add_flip(addr + 1, core % 8, flip_mask(run.rng, "data"))
@@ -308,10 +343,18 @@
     return sum(1 << b for b in bits)
 
 
+# Loads of each core in the CORE_ERROR clear phase
+CLEAR_STREAM = 400
+
+
 def ecc(run):
     rng = run.rng
     kinds = ["data", "check", "p7", "data2", "datacheck", "check2", "p7data", "triple"]
     for core in range(CORES):
+        # no window yet: a wrapped load and a plain one, one event each
+        run.load(core, 4088 + core % 8, gap=0)
+        run.load(core, 64 * core, gap=0)
+
         # errors spread over the beats of one packet
         addr, beats = run.new_packet(core, 4096 + rng.randrange(64, 2000))
         chosen = rng.sample(range(beats), 10)
@@ -367,6 +410,67 @@
         for offset in (2048 + rng.randrange(1, 2032), rng.randrange(0, 2032), 4090, 2040):
             run.load(core, offset)
 
+    # poisoned beats as loads meet them from release 1.2
+    run.next_phase()
+    clear_beats = []
+    for core in range(CORES):
+        addr, _ = run.new_packet(core, 4096, open_gap=0)
+        for beat in (5, 10, 31, 63):
+            run.packets.add_flip(addr + beat, rng.randrange(8), flip_mask(rng, "datacheck"))
+
+        # Each half ends with a poisoned beat, and loads of it wait behind its
+        # fill write. The loads in between meet the fill writes of half 1.
+        for _ in range(7):
+            run.load(core, 31 * 64 + rng.randrange(0, 49), gap=0)
+        run.load(core, 63 * 64 + rng.randrange(0, 49), gap=0)
+
+        # one poisoned and one clean beat in both orders, a wrap over a
+        # poisoned beat, clean beats
+        for offset in (5 * 64 + 56, 9 * 64 + 56, 31 * 64 + 56, 62 * 64 + 56, 4090,
+                       6 * 64 + 8, 32 * 64 + 8):
+            run.load(core, offset)
+
+        # ADVANCE and OPEN clear poison bits ahead of waiting loads. The
+        # ADVANCE clears only the half that it gives up, so the poisoned beat
+        # of the half that it keeps still raises the event.
+        addr, _ = run.new_packet(core, 8192)
+        beat, later, kept = rng.sample(range(31), 3)
+        run.packets.add_flip(addr + beat, rng.randrange(8), flip_mask(rng, "datacheck"))
+        run.packets.add_flip(addr + 32 + kept, rng.randrange(8), flip_mask(rng, "datacheck"))
+        run.packets.add_flip(addr + 64 + later, rng.randrange(8), flip_mask(rng, "datacheck"))
+        run.load(core, beat * 64 + 8)
+        run.load(core, 2048 + kept * 64 + 8)
+        run.advance(core, gap=0)
+        run.load(core, kept * 64 + 8, gap=0)
+        run.load(core, 2048 + beat * 64 + 8, gap=0)
+        run.load(core, 2048 + later * 64 + 8)
+        run.load(core, beat * 64 + 8)
+        run.open(core, addr, gap=0)
+        run.load(core, beat * 64 + 8, gap=0)
+        run.new_packet(core, 2048, gap=0, open_gap=0)
+        run.load(core, beat * 64 + 8, gap=0)
+
+        # window for the clear phase, filled before it starts
+        addr, _ = run.new_packet(core, 2048)
+        beat = rng.randrange(1, 32)
+        run.packets.add_flip(addr + beat, rng.randrange(8), flip_mask(rng, "datacheck"))
+        run.load(core, beat * 64 + 8)
+        clear_beats.append(beat)
+
+    # CORE_ERROR is cleared while loads raise events at every edge. Local
+    # cores 0 and 2 load the poisoned beat throughout, core 1 once and then
+    # the clean beat before it, and core 3 rests.
+    run.next_phase()
+    for core in range(CORES):
+        beat = clear_beats[core]
+        if core % 4 in (0, 2):
+            for _ in range(CLEAR_STREAM):
+                run.load(core, beat * 64 + 8, gap=0)
+        elif core % 4 == 1:
+            run.load(core, beat * 64 + 8, gap=0)
+            for _ in range(CLEAR_STREAM):
+                run.load(core, (beat - 1) * 64 + 8, gap=0)
+
 
 # Timed cases of reopen, as the testbench drives them
 SWEEP_CORES = (1, 10)
