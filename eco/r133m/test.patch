# ==============================================================================
# test.patch    Bench, model and test change of revision r133m
# ==============================================================================

diff -ruN -x __pycache__ -x '*.pyc' -x cases a/model/bsf_model.py b/model/bsf_model.py
--- a/model/bsf_model.py
+++ b/model/bsf_model.py
@@ -47,6 +47,11 @@
 PASSES_SHIFT  = 8
 FAILED_SHIFT  = 26
 FAILED_LIMIT  = 255
+WAITED_SHIFT  = 34
+MARK_SHIFT    = 35
+
+# results that the result FIFO holds
+RESULT_FIFO   = 3
 
 
 def _signed_fits(value, bits):
@@ -594,7 +599,10 @@
         self.results = 0
         self.dropped = 0
         self.failed = 0
+        self.waited = False
         self.fits = []
+        self.pairs = []
+        self._held_after = None
 
         # loader
         self._beats = []
@@ -613,12 +621,45 @@
 
     def status_word(self):
         """48-bit status image."""
+        assert self._held_after is None, "status read while the host holds its results"
         return ((self.results & 0xFFFF) | (self.dropped << 16) | (1 << 25)
-                | (self.failed << FAILED_SHIFT))
+                | (self.failed << FAILED_SHIFT) | (int(self.waited) << WAITED_SHIFT)
+                | (1 << MARK_SHIFT))
 
     def status(self):
         return dict(results=self.results & 0xFFFF, dropped=self.dropped,
-                    busy=0, ready=1, failed=self.failed)
+                    busy=0, ready=1, failed=self.failed, waited=int(self.waited), mark=1)
+
+    # --------------------------------------------------------------------------
+    # Result backpressure
+    # --------------------------------------------------------------------------
+
+    def hold_results(self, taken):
+        """The host stops taking results once it has taken the first `taken`
+        since reset."""
+        assert self._held_after is None and 0 <= taken <= len(self.fits)
+        # With warm starts the next pair's start values may wait for a result
+        # that the hold keeps back, so the wait for room is not decided here.
+        assert not self.config["warm_enable"], "hold with warm starts"
+        self._held_after = taken
+
+    def take_results(self):
+        """The host takes results again. Returns the number of the pair after
+        which the pair change waited for room, or None.
+
+        The result FIFO holds RESULT_FIFO results. Through the hold every result
+        after the first `taken` stays in the FIFO or waits to be written, so
+        the change after pair p lacks room once the results up to the end of p,
+        less those taken, exceed RESULT_FIFO. The change is due only if a pair
+        after p was sent before the release. The hold is taken to last until
+        the change, which the caller checks against its length."""
+        assert self._held_after is not None and not self.config["warm_enable"]
+        taken, self._held_after = self._held_after, None
+        for number, pair in enumerate(self.pairs[:-1]):
+            if pair["end"] - taken > RESULT_FIFO:
+                self.waited = True
+                return number
+        return None
 
     def state_bank_word(self, bank, address):
         assert 0 <= bank < STATE_BANKS and 0 <= address < 256
@@ -671,6 +712,7 @@
     def _fit_pair(self, slot_a, slot_b):
         cfg = dict(self.config)
         words = []
+        passes = []
         for slot, entry in (("A", slot_a), ("B", slot_b)):
             if entry is None:
                 continue
@@ -684,4 +726,7 @@
                 self.failed = min(self.failed + 1, FAILED_LIMIT)
             fit.update(position=position, slot=slot, start=start, warm=warm)
             self.fits.append(fit)
+            passes.append(fit["passes"])
+        self.pairs.append(dict(end=len(self.fits), passes=passes,
+                               pass_limit=effective_config(cfg)["pass_limit"]))
         return words
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tb/bsf_tb.sv b/tb/bsf_tb.sv
--- a/tb/bsf_tb.sv
+++ b/tb/bsf_tb.sv
@@ -215,6 +215,11 @@
   int          live_lowest;
   realtime     live_oldest;
 
+  // status reads of the run, and those that show the revision mark and waited
+  int          status_reads;
+  int          marked_reads;
+  int          waited_reads;
+
   // ============================================================================
   // Reporting
   // ============================================================================
@@ -649,16 +654,22 @@
       end
       status_read = 1'b0;
       if (judged && ((shifted ^ status) & mask) != 0)
-        fail($sformatf("status %012h, expected %012h under mask %012h (results %0d/%0d, dropped %0d/%0d, busy %0b/%0b, ready %0b/%0b, failed %0d/%0d)",
+        fail($sformatf("status %012h, expected %012h under mask %012h (results %0d/%0d, dropped %0d/%0d, busy %0b/%0b, ready %0b/%0b, failed %0d/%0d, waited %0b/%0b, mark %0b/%0b, bits 47:36 %03h/%03h)",
                        shifted, status, mask, shifted[15:0], status[15:0], shifted[23:16],
                        status[23:16], shifted[24], status[24], shifted[25], status[25],
-                       shifted[33:26], status[33:26]));
+                       shifted[33:26], status[33:26], shifted[34], status[34], shifted[35],
+                       status[35], shifted[47:36], status[47:36]));
+      if (judged) begin
+        status_reads++;
+        marked_reads += int'(shifted[35]);
+        waited_reads += int'(shifted[34]);
+      end
       if (judged && (flags & RING_LIVE) != 0)
         check_live(shifted);
       else if (judged)
-        $display("note: status %012h: results %0d, dropped %0d, busy %0b, ready %0b, failed %0d",
+        $display("note: status %012h: results %0d, dropped %0d, busy %0b, ready %0b, failed %0d, waited %0b, mark %0b",
                  shifted, shifted[15:0], shifted[23:16], shifted[24], shifted[25],
-                 shifted[33:26]);
+                 shifted[33:26], shifted[34], shifted[35]);
     end
     ring_din = 1'b0;
   endtask
@@ -920,6 +931,8 @@
           if (live_reads > 0)
             $display("note: %0d live status reads, %0d before and %0d after the latest result at the port, failed %0d to %0d, oldest image over %0.1f ns",
                      live_reads, live_before, live_after, live_lowest, live_failed, live_oldest);
+          $display("note: %0d status reads, bit 35 set in %0d, waited set in %0d",
+                   status_reads, marked_reads, waited_reads);
           return;
         end
         OP_RESET:
@@ -1049,6 +1062,9 @@
     live_failed = 0;
     live_lowest = 0;
     live_oldest = 0.0;
+    status_reads = 0;
+    marked_reads = 0;
+    waited_reads = 0;
 
     if (!$value$plusargs("bad_expect=%s", bad_expect))
       bad_expect = "";
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -65,6 +65,9 @@
 STATUS_BUSY     = 1 << 24
 STATUS_FAILED   = model.FAILED_LIMIT << model.FAILED_SHIFT
 STATUS_COUNTS   = STATUS_FAILED | 0xFFFF
+STATUS_WAITED   = 1 << model.WAITED_SHIFT
+STATUS_MARK     = 1 << model.MARK_SHIFT
+STATUS_HIGH     = STATUS_ALL & ~(STATUS_WAITED - 1)
 ZERO_CONFIG     = {name: 0 for name in model.RESET_CONFIG}
 
 # ------------------------------------------------------------------------------
@@ -148,6 +151,7 @@
         self.steps = 0
         self.history = []
         self.failed_reads = []
+        self.waited_reads = []
 
     # --------------------------------------------------------------------------
     # Encoding
@@ -205,10 +209,14 @@
             merged = dict(model.RESET_CONFIG)
             merged.update(fields)
             word = model.config_to_word(merged)
+        # A load without a read still returns the image on ring_dout, where
+        # the bench checks the bits that carry no count.
         if status is None:
-            status, mask = 0, 0
+            status, mask = self.chip.status_word() & STATUS_HIGH, STATUS_HIGH
         if mask & STATUS_FAILED:
             self.failed_reads.append((status & STATUS_FAILED) >> model.FAILED_SHIFT)
+        if flags & RING_SHIFT_OUT and mask & STATUS_WAITED:
+            self.waited_reads.append(int(bool(status & STATUS_WAITED)))
         self.emit(OP_RING, flags, word, "ring word %012x%s" % (word, self.ring_flags(flags)))
         self.data(status, "status expected at the load")
         self.data(mask, "status mask")
@@ -243,9 +251,11 @@
     def status_at_reset(self):
         """Status load on the first ring edge after the ring reset, with no word
         shifted in. The image still holds its reset value, zero in every field,
-        and the cleared ring becomes the configuration."""
+        bit 35 is loaded as 1 as at every load, and the cleared ring becomes
+        the configuration."""
         self.wait_domain(DOMAIN_RING)
-        self.ring(ZERO_CONFIG, flags=RING_LOAD_NOW | RING_SHIFT_OUT, status=0, mask=STATUS_ALL)
+        self.ring(ZERO_CONFIG, flags=RING_LOAD_NOW | RING_SHIFT_OUT, status=STATUS_MARK,
+                  mask=STATUS_ALL)
 
     def live_status(self, count):
         """Status reads while results are counted. The bench times each load
@@ -316,9 +326,22 @@
         self.emit(OP_IN_MODE, mode, idle, ("steady input", "input with gaps")[mode])
 
     def output_mode(self, mode, busy=0):
+        """res_ready high, random or low. A random res_ready takes a result in
+        well under a slot, so only a held one can keep a pair change waiting."""
         self.emit(OP_OUT_MODE, mode, busy,
                   ("res_ready high", "res_ready random", "res_ready low")[mode])
 
+    def hold_results(self, taken):
+        """res_ready low once the host has taken `taken` results since reset."""
+        self.output_mode(OUT_HELD)
+        self.chip.hold_results(taken)
+
+    def take_results(self):
+        """res_ready high again. Returns the pair after which the model's pair
+        change waited for room, or None."""
+        self.output_mode(OUT_READY)
+        return self.chip.take_results()
+
     def shift_mode(self, cycles):
         self.emit(OP_SHIFT, 0, cycles, "shift mode for %d cycles of 40 ns" % cycles)
         self.budget_ns += 40 * cycles + 1000
@@ -409,6 +432,18 @@
     return [script.spectrum(bins, note) for bins, note in spread_spectra(count, seed)]
 
 
+def hold_covers(chip, first, held, lead_ns, hold_ns):
+    """Whether a hold of hold_ns still lasts at the change after pair `held`,
+    when pair `first` starts at most lead_ns after the hold begins. Pair times
+    are bounds at one lane and 128 MHz, and the set of the pair after `held`
+    may take two spectra's time to load."""
+    span = lead_ns + 2 * SPECTRUM_NS
+    for pair in chip.pairs[first:held + 1]:
+        passes = pair["passes"] + [0] * (2 - len(pair["passes"]))
+        span += model.cycles_per_pair(*passes, 1, pair["pass_limit"]) * CORE_NS
+    return span < hold_ns
+
+
 def cold_fit(bins, cfg):
     start = model.peak_start(bins, model.effective_config(cfg)["start_width"])
     return model.fit_position(bins, start, cfg)
@@ -632,18 +667,28 @@
 
 def run_backpressure():
     script = Script("backpressure", "R6: res_ready low across three pairs, input gaps "
-                    "at pair changes")
-    script.step("reset, three passes at most")
+                    "at pair changes, the wait for result room in status bit 34")
+    script.step("reset, three passes at most, a pair that does not wait for room")
     script.reset()
     script.ring(dict(pass_limit=3, conv_shift=8))
-    spectra = add_spread(script, 14, 61)
+    spectra = add_spread(script, 16, 61)
+    script.send(spectra[14])
+    script.send(spectra[15])
+    script.drain()
+    script.status()
 
+    # Four results would have to wait in a FIFO of three when the third pair
+    # is due, so that pair change waits for room and sets waited.
     script.step("res_ready low while four pairs arrive")
-    script.output_mode(OUT_HELD)
+    hold_ns = 3 * 7 * PASS_NS
+    first = len(script.chip.pairs)
+    script.hold_results(len(script.chip.fits))
     for index in spectra[:8]:
         script.send(index)
-    script.wait(3 * 7 * PASS_NS)
-    script.output_mode(OUT_READY)
+    script.wait(hold_ns)
+    held = script.take_results()
+    check(held == first + 1 and hold_covers(script.chip, first, held, 2 * SPECTRUM_NS, hold_ns),
+          "the hold does not keep the third pair waiting for room")
 
     # The stalled pipeline has filled the result FIFO, so three results leave
     # back to back.
@@ -664,21 +709,34 @@
     script.output_mode(OUT_READY)
     script.status()
 
+    script.step("reset of 400 ns clears waited")
+    script.reset()
+    script.status_at_reset()
+    script.status()
+    check(not script.chip.waited, "waited kept through the reset")
+
     # Every fit runs to its limit, so a pair changes while its B result is
     # still owed. With the host stopped after an A result, the FIFO holds one
-    # old result at the change, which leaves room for the owed one only.
+    # old result at the change, which leaves room for the owed one only. Two
+    # pairs later the FIFO is full and the change waits for room.
     script.step("res_ready low after an A result, pairs at their pass limit")
     script.ring(dict(pass_limit=2, conv_shift=0))
     done = script.chip.results
     for index in spectra[:10]:
         script.send(index)
+    check(all(fit["passes"] == 2 for fit in script.chip.fits), "fit ended below its limit")
     script.wait_results(done + 3, 4 * PAIR_NS)
-    script.output_mode(OUT_HELD)
-    script.wait(16 * PASS_NS)
-    script.output_mode(OUT_READY)
+    hold_ns = 16 * PASS_NS
+    script.hold_results(done + 3)
+    script.wait(hold_ns)
+    held = script.take_results()
+    first = next(number for number, pair in enumerate(script.chip.pairs) if pair["end"] > done + 2)
+    check(held == 3 and hold_covers(script.chip, first, held, 0.0, hold_ns),
+          "the hold after an A result does not keep a pair waiting for room")
     script.wait_results(done + 7, 3000)
     script.drain()
     script.status()
+    check(script.waited_reads == [0, 1, 1, 0, 0, 1], "waited reads %s" % script.waited_reads)
     return script
 
 
@@ -1093,6 +1151,18 @@
         print("%-4s %s / %s" % (name, compact(never_one), compact(never_zero)))
 
 
+def runs(values):
+    """Runs of equal values, as value*count where a run is longer than one."""
+    spans = []
+    for value in values:
+        if spans and spans[-1][0] == value:
+            spans[-1][1] += 1
+        else:
+            spans.append([value, 1])
+    return ",".join(str(value) if count == 1 else "%s*%d" % (value, count)
+                    for value, count in spans) or "-"
+
+
 def compact(bits):
     spans = []
     for bit in bits:
@@ -1125,6 +1195,11 @@
     check(any(0 < count < model.FAILED_LIMIT for count in counts),
           "no status read with a failed count between 1 and 254")
     check(model.FAILED_LIMIT in counts, "no status read with the failed count saturated")
+
+    # waited set in some read, and clear in a later read of the same run
+    check(any(1 in script.waited_reads[:-1] and
+              0 in script.waited_reads[script.waited_reads.index(1):] for script in scripts),
+          "no status read of waited cleared after it was set")
     for script in scripts:
         if args.only and script.name not in args.only:
             continue
@@ -1132,9 +1207,10 @@
         with open(path, "w") as handle:
             handle.write("\n".join(script.lines()) + "\n")
         results = sum(1 for word, _ in script.words if word >> 56 == OP_EXPECT) // 5
-        print("%-14s %5d words, %2d spectra, %3d results, failed counts read %s" % (
+        print("%-14s %5d words, %2d spectra, %3d results, failed counts read %s, waited read %s" % (
             script.name, len(script.words), len(script.spectra), results,
-            ",".join(str(count) for count in script.failed_reads) or "-"))
+            ",".join(str(count) for count in script.failed_reads) or "-",
+            runs(script.waited_reads)))
 
 
 if __name__ == "__main__":
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/model/test_bsf_model.py b/tests/model/test_bsf_model.py
--- a/tests/model/test_bsf_model.py
+++ b/tests/model/test_bsf_model.py
@@ -461,7 +461,7 @@
         chip.reset()
         self.assertEqual(chip.config, bm.RESET_CONFIG)
         self.assertEqual(chip.state, [0] * bm.POSITIONS)
-        self.assertEqual(chip.status_word(), 1 << 25)
+        self.assertEqual(chip.status_word(), 1 << 25 | 1 << 35)
 
     def test_dropped_saturates(self):
         chip = bm.Chip()
@@ -493,7 +493,7 @@
         failed = [bool(word & bm.ST_FAILED) for word in words[4::5]]
         self.assertEqual(failed, [False, True])
         self.assertEqual(status["failed"], 1)
-        self.assertEqual(chip.status_word(), 2 | 1 << 25 | 1 << 26)
+        self.assertEqual(chip.status_word(), 2 | 1 << 25 | 1 << 26 | 1 << 35)
         chip.reset()
         self.assertEqual(chip.status()["failed"], 0)
 
@@ -506,9 +506,76 @@
             while chip.results < count:
                 chip.run_stream(flat)
             self.assertEqual(chip.status()["failed"], min(count, 255))
-            self.assertEqual(chip.status_word() >> 26, min(count, 255))
+            self.assertEqual(chip.status_word() >> 26 & 0xFF, min(count, 255))
             self.assertEqual(chip.status_word() & 0xFFFF, count)
 
+    def test_revision_mark(self):
+        chip = bm.Chip()
+        self.assertEqual(chip.status_word() >> 34, 0b10)
+        self.assertEqual(chip.status()["mark"], 1)
+        chip.configure(profile_length=1, pass_limit=1)
+        chip.run_stream(beats_of([100] * 256) * 300)
+        self.assertEqual(chip.status_word() >> 34, 0b10)
+
+    def held_chip(self, pairs, taken, **fields):
+        """Chip whose host holds its results after `taken` once `pairs` pairs
+        have been sent."""
+        chip = bm.Chip()
+        chip.configure(**fields)
+        chip.run_stream(sum((beats_of(s) for s in (self.spectra * 2)[:2 * pairs]), []))
+        chip.hold_results(taken)
+        return chip
+
+    def test_waited_for_room(self):
+        # Four results fill the FIFO past its three, and a third pair is due
+        chip = bm.Chip()
+        chip.configure(pass_limit=2)
+        chip.hold_results(0)
+        chip.run_stream(sum((beats_of(s) for s in self.spectra[:6]), []))
+        self.assertEqual(chip.take_results(), 1)
+        self.assertTrue(chip.waited)
+        self.assertEqual(chip.status_word() >> 34 & 1, 1)
+        self.assertEqual(chip.status()["waited"], 1)
+
+        # kept through later pairs, cleared by reset
+        chip.run_stream(sum((beats_of(s) for s in self.spectra[6:8]), []))
+        self.assertEqual(chip.status_word() >> 34, 0b11)
+        chip.reset()
+        self.assertEqual(chip.status_word() >> 34, 0b10)
+
+    def test_not_waited(self):
+        # four results but no pair due after them
+        chip = self.held_chip(2, 0, pass_limit=2)
+        self.assertIsNone(chip.take_results())
+        self.assertFalse(chip.waited)
+
+        # one result taken leaves room up to the end of the second pair
+        chip = self.held_chip(3, 1)
+        self.assertIsNone(chip.take_results())
+        self.assertEqual(chip.status_word() >> 34, 0b10)
+        chip = self.held_chip(3, 0)
+        self.assertEqual(chip.take_results(), 1)
+
+        # three taken, and the fourth pair's change is the first to wait
+        chip = self.held_chip(4, 3)
+        self.assertIsNone(chip.take_results())
+        chip = self.held_chip(5, 3, profile_length=10)
+        self.assertEqual(chip.take_results(), 3)
+
+    def test_hold_rules(self):
+        chip = bm.Chip()
+        chip.hold_results(0)
+        with self.assertRaises(AssertionError):
+            chip.status_word()
+        with self.assertRaises(AssertionError):
+            chip.hold_results(0)
+        chip.take_results()
+        with self.assertRaises(AssertionError):
+            chip.take_results()
+        chip.configure(warm_enable=1)
+        with self.assertRaises(AssertionError):
+            chip.hold_results(0)
+
 
 # ==============================================================================
 # Throughput
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/unit/control/Makefile b/tests/unit/control/Makefile
--- a/tests/unit/control/Makefile
+++ b/tests/unit/control/Makefile
@@ -44,14 +44,14 @@
 	$(BUILD)/obj2/Vtb_fit_control $$(cat $(BUILD)/$*/plusargs) > $(BUILD)/$*/sim.log 2>&1 \
 	  || (tail -30 $(BUILD)/$*/sim.log; exit 1)
 	grep -q '^PASS' $(BUILD)/$*/sim.log
-	grep -E '^(FIGURE|pairs|margin)' $(BUILD)/$*/sim.log | sed 's/^/$*: /'
+	grep -E '^(FIGURE|pairs|margin|waited)' $(BUILD)/$*/sim.log | sed 's/^/$*: /'
 
 run-sustained1: $(BUILD)/obj1/Vtb_fit_control
 	$(GENERATE) sustained1 $(BUILD)/sustained1
 	$(BUILD)/obj1/Vtb_fit_control $$(cat $(BUILD)/sustained1/plusargs) > $(BUILD)/sustained1/sim.log 2>&1 \
 	  || (tail -30 $(BUILD)/sustained1/sim.log; exit 1)
 	grep -q '^PASS' $(BUILD)/sustained1/sim.log
-	grep -E '^(FIGURE|pairs|margin)' $(BUILD)/sustained1/sim.log | sed 's/^/sustained1: /'
+	grep -E '^(FIGURE|pairs|margin|waited)' $(BUILD)/sustained1/sim.log | sed 's/^/sustained1: /'
 
 # A solver slower than its budget must trip the hold assertion, and a
 # corrupted expectation must fail the comparison.
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/unit/control/tb_fit_control.sv b/tests/unit/control/tb_fit_control.sv
--- a/tests/unit/control/tb_fit_control.sv
+++ b/tests/unit/control/tb_fit_control.sv
@@ -117,6 +117,7 @@
   logic [4:0]   res_free;
   logic [15:0]  st_results;
   logic [7:0]   st_failed;
+  logic         st_waited;
   logic         st_ready;
 
   fit_control u_dut (
@@ -176,6 +177,7 @@
     .res_free         (res_free),
     .st_results       (st_results),
     .st_failed        (st_failed),
+    .st_waited        (st_waited),
     .st_ready         (st_ready)
   );
 
@@ -252,6 +254,14 @@
   longint      room_since = 0;
   bit          room_hist [8];
 
+  // waited: the pair whose successor's start values are broadcast, and the
+  // first boundary at which a pair change waited for room alone
+  int          loaded_for = -1;
+  bit          waited_expected = 1'b0;
+  longint      waited_cycle = -1;
+  int          waited_pair = -1;
+  int          held_boundaries = 0;
+
   // ============================================================================
   // Set-up
   // ============================================================================
@@ -329,6 +339,11 @@
     logic [63:0] cand;
     logic [7:0]  flags;
     bit     room_ok;
+    int     limit;
+    bit     idle;
+    bit     after_a;
+    bit     set_ready;
+    bit     held;
 
     cycle = cycle + 1;
 
@@ -587,6 +602,39 @@
       done_due = -1;
     end
 
+    // -------------------------------------------------------------- waited
+    // The outputs seen here were registered on the edge before, so this
+    // edge's decision sees the fits ended and the start values broadcast by
+    // now, but not the result words written on it.
+    if (st_waited !== waited_expected)
+      fail($sformatf("st_waited %0b, expected %0b", st_waited, waited_expected));
+    if (par_we && !par_slot && cur_pair >= 0 && fit_finished[pair_first(cur_pair)])
+      loaded_for = cur_pair;
+
+    if (grid0 >= 0 && cur_pair >= 0 && (cycle - grid0 + 2) % PASS_CYCLES == 0) begin
+      limit = int'(pairs_mem[8 * cur_pair + 3][4:1]);
+      if (limit == 0 || limit > 9)
+        limit = 9;
+      f = pair_first(cur_pair);
+      idle = fit_finished[f] || pass_started[0] == limit;
+      if (pair_nfits(cur_pair) == 2)
+        idle &= cur_fit[1] == f + 1 && (fit_finished[f + 1] || pass_started[1] == limit);
+      after_a = last_slot == 0 && cycle - (last_read - 4 * last_bin) <= PASS_CYCLES - 2;
+      set_ready = set_owner[(cur_pair + 1) % 2] == cur_pair + 1 && set_full[(cur_pair + 1) % 2];
+      owed = 0;
+      for (int i = 0; i < pair_nfits(cur_pair); i++)
+        if (5 * (f + i + 1) > words_written) owed++;
+      held = idle && !after_a && set_ready && loaded_for == cur_pair && int'(res_free) < 5 * owed;
+      if (held) begin
+        held_boundaries++;
+        if (!waited_expected) begin
+          waited_expected = 1'b1;
+          waited_cycle = cycle;
+          waited_pair = cur_pair;
+        end
+      end
+    end
+
     // -------------------------------------------------------------- state banks
     if (st_ready && sb_cs != 8'h00) begin
       int bank;
@@ -682,6 +730,11 @@
                max_latency, min_slack);
       $display("pairs %0d fits %0d result words %0d state writes %0d cycles %0d",
                pairs_started, fit_done_count, words_written, state_writes, cycle);
+      if (waited_expected)
+        $display("waited set on cycle %0d after pair %0d, %0d boundaries held for room",
+                 waited_cycle, waited_pair, held_boundaries);
+      else
+        $display("waited clear, no boundary held for room");
       if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
       $display("PASS");
       $finish;
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/unit/io/ring_tb.sv b/tests/unit/io/ring_tb.sv
--- a/tests/unit/io/ring_tb.sv
+++ b/tests/unit/io/ring_tb.sv
@@ -40,6 +40,7 @@
   logic [1:0][15:0] st_results;
   logic [1:0][7:0]  st_dropped;
   logic [1:0][7:0]  st_failed;
+  logic [1:0]       st_waited;
   logic [1:0]       st_ready;
 
   assign ring_link[0] = ring_din;
@@ -70,6 +71,7 @@
       .st_results       (st_results[c]),
       .st_dropped       (st_dropped[c]),
       .st_failed        (st_failed[c]),
+      .st_waited        (st_waited[c]),
       .st_ready         (st_ready[c])
     );
 
@@ -131,6 +133,7 @@
   logic [15:0]       results_0, results_1;
   logic [7:0]        dropped_0, dropped_1;
   logic [7:0]        failed_0, failed_1;
+  logic              waited_0, waited_1;
   logic              ready_0, ready_1;
   int                loads = 0;
   logic              have_previous = 1'b0;
@@ -150,6 +153,7 @@
     st_results = '0;
     st_dropped = '0;
     st_failed  = '0;
+    st_waited  = '0;
     st_ready   = '0;
     #(450.0);
     rst_n = 1'b1;
@@ -168,10 +172,10 @@
       if (kind != "L") begin
         break;
       end
-      void'($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %d %h %h",
+      void'($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %d %h %h",
                     word_0, word_1, expected_0, expected_1,
-                    results_0, dropped_0, ready_0, failed_0,
-                    results_1, dropped_1, ready_1, failed_1,
+                    results_0, dropped_0, ready_0, failed_0, waited_0,
+                    results_1, dropped_1, ready_1, failed_1, waited_1,
                     double_load, readback_0, readback_1));
       words      = {word_1, word_0};
       expected   = {expected_1, expected_0};
@@ -179,6 +183,7 @@
       st_results = {results_1, results_0};
       st_dropped = {dropped_1, dropped_0};
       st_failed  = {failed_1, failed_0};
+      st_waited  = {waited_1, waited_0};
       st_ready   = {ready_1, ready_0};
 
       // New words in, the previous load's status out
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/unit/io/vectors.py b/tests/unit/io/vectors.py
--- a/tests/unit/io/vectors.py
+++ b/tests/unit/io/vectors.py
@@ -170,8 +170,10 @@
 CONFIG_MASK = (1 << 42) - 1
 
 
-def status_word(results, dropped, busy, ready, failed):
-    return results | (dropped << 16) | (busy << 24) | (ready << 25) | (failed << 26)
+def status_word(results, dropped, busy, ready, failed, waited):
+    """Status image at a load: bit 35 is loaded as 1 at every load."""
+    return (results | (dropped << 16) | (busy << 24) | (ready << 25) | (failed << 26)
+            | (waited << 34) | (1 << 35))
 
 
 def write_ring(folder, seed, bad):
@@ -191,8 +193,9 @@
             reserved = rng.randrange(64) << 42
             words.append(model.config_to_word(fields) | reserved)
         status = [(rng.randrange(65536), rng.randrange(256), rng.randrange(2),
-                   rng.choice((0x00, 0x01, 0x80, 0xFE, 0xFF, rng.randrange(256))))
-                  for _ in range(2)]
+                   rng.choice((0x00, 0x01, 0x80, 0xFE, 0xFF, rng.randrange(256))),
+                   (step + chip) % 2)
+                  for chip in range(2)]
         double = int(step % 3 == 2)
         # chip order in every line: A (nearest ring_din), then B
         expected = []
@@ -202,7 +205,7 @@
         if bad and step == 0:
             expected[0] ^= 1 << 31
         readback = [status_word(*status[chip][:2], double, *status[chip][2:]) for chip in range(2)]
-        lines.append("L {:012x} {:012x} {:011x} {:011x} {:04x} {:02x} {} {:02x} {:04x} {:02x} {} {:02x} "
+        lines.append("L {:012x} {:012x} {:011x} {:011x} {:04x} {:02x} {} {:02x} {} {:04x} {:02x} {} {:02x} {} "
                      "{} {:012x} {:012x}".format(
             words[0], words[1], expected[0], expected[1],
             *status[0], *status[1], double, readback[0], readback[1]))
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/unit/status/status_tb.sv b/tests/unit/status/status_tb.sv
--- a/tests/unit/status/status_tb.sv
+++ b/tests/unit/status/status_tb.sv
@@ -1,5 +1,5 @@
 // ==============================================================================
-// status_tb.sv    Failed and pass counts through fit_control and the ring
+// status_tb.sv    Status counts, pass count and waited through the ring
 // ==============================================================================
 
 `timescale 1ns/1ps
@@ -13,12 +13,22 @@
 
   // Mixed pairs cover every pass count, converged and failed. The burst of
   // one-pass pairs then drives the failed count past 255, and the tail shows
-  // that it stays there while converged and failed fits go on.
+  // that it stays there while converged and failed fits go on. In the hold
+  // pairs slot A converges on pass 2 and slot B runs to the limit, and the
+  // host holds its results around two of them.
   localparam int MIXED_PAIRS = 45;
   localparam int BURST_PAIRS = 125;
   localparam int TAIL_PAIRS  = 9;
-  localparam int PAIRS       = MIXED_PAIRS + BURST_PAIRS + TAIL_PAIRS;
+  localparam int HOLD_PAIRS  = 6;
+  localparam int HOLD_FIRST  = MIXED_PAIRS + BURST_PAIRS + TAIL_PAIRS;
+  localparam int PAIRS       = HOLD_FIRST + HOLD_PAIRS;
   localparam int FITS        = 2 * PAIRS;
+  localparam int HOLD_LIMIT  = 6;
+
+  // pairs of the two holds, and the pair whose set the loader keeps back
+  localparam int RUNNING_PAIR = HOLD_FIRST + 1;
+  localparam int HELD_PAIR    = HOLD_FIRST + 3;
+  localparam int LATE_PAIR    = HELD_PAIR + 1;
 
   localparam logic [40:0] SSE_BASE   = 41'd1000000;
   localparam logic [4:0]  CONV_SHIFT = 5'd10;
@@ -32,12 +42,19 @@
   localparam int FIFO_WORDS = 16;
   localparam int LOAD_DELAY = 20;
   localparam longint CYCLE_LIMIT = 64'd3000000;
+  localparam real RING_PERIOD = 100.0;
 
   function automatic bit in_burst(input int pair);
     return pair >= MIXED_PAIRS && pair < MIXED_PAIRS + BURST_PAIRS;
   endfunction
 
+  function automatic bit in_hold(input int pair);
+    return pair >= HOLD_FIRST;
+  endfunction
+
   function automatic int plan_limit(input int pair);
+    if (in_hold(pair))
+      return HOLD_LIMIT;
     return in_burst(pair) ? 1 : 1 + pair % 9;
   endfunction
 
@@ -45,6 +62,8 @@
   function automatic int plan_converge(input int pair, input int slot);
     int round;
     int pass_number;
+    if (in_hold(pair))
+      return (slot == 0) ? 2 : 0;
     if (in_burst(pair))
       return 0;
     round = (pair / 9) % 5;
@@ -138,6 +157,7 @@
   logic [4:0]   res_free;
   logic [15:0]  st_results;
   logic [7:0]   st_failed;
+  logic         st_waited;
   logic         st_ready;
 
   fit_control u_control (
@@ -197,6 +217,7 @@
     .res_free         (res_free),
     .st_results       (st_results),
     .st_failed        (st_failed),
+    .st_waited        (st_waited),
     .st_ready         (st_ready)
   );
 
@@ -221,6 +242,7 @@
     .st_results       (st_results),
     .st_dropped       (DROPPED),
     .st_failed        (st_failed),
+    .st_waited        (st_waited),
     .st_ready         (st_ready)
   );
 
@@ -256,11 +278,43 @@
   int     failed_passes [10];
   int     converged_failed = 0;
 
+  // host and loader holds, and the closing reset that stops the stand-ins
+  bit     host_held = 1'b0;
+  bit     holds_done = 1'b0;
+  bit     resetting = 1'b0;
+  logic [7:0] failed_at_end;
+
+  // waited as the pair schedule gives it: the pair that started last, the
+  // passes started and fits ended in it, its slot grid and the next pair's
+  // start values
+  longint  grid_edge = -1;
+  int      current_pair = -1;
+  int      current_passes [2] = '{0, 0};
+  bit      current_ended [2] = '{1'b0, 1'b0};
+  longint  slot_seen = -1;
+  int      slot_kind = 0;
+  bit      start_loaded = 1'b0;
+  bit      waited_expected = 1'b0;
+  longint  waited_cycle = -1;
+  realtime waited_time = 0.0;
+  int      waited_pair = -1;
+
+  // boundaries that lack room but must not set waited, while it is clear
+  int     held_boundaries = 0;
+  int     lack_running = 0;
+  int     lack_between = 0;
+  int     lack_set = 0;
+  int     lack_start = 0;
+
   // status reads
   int     reads = 0;
   int     reads_counting = 0;
   int     reads_saturated = 0;
   int     reads_final = 0;
+  int     reads_clear = 0;
+  int     reads_waited = 0;
+  int     reads_either = 0;
+  realtime load_time = 0.0;
 
   function automatic void fail(input string text);
     errors++;
@@ -292,7 +346,7 @@
   // Stand-ins and result checks
   // ============================================================================
 
-  always @(posedge clk) begin
+  always @(posedge clk iff !resetting) begin
     int          set;
     int          pair;
     int          slot;
@@ -301,9 +355,91 @@
     bit          converged;
     bit          failed;
     logic [15:0] expected;
+    int          owed;
+    bit          boundary;
+    bit          idle;
+    bit          after_a;
+    bit          set_ready;
+    bit          room;
 
     cycle++;
 
+    // ---------------------------------------------------------- waited
+    // Each output seen on this edge was registered on the one before, so the
+    // edge's own decision sees the fits that ended and the start values
+    // broadcast by now, but not the result words written on it.
+    if (st_waited !== waited_expected)
+      fail($sformatf("st_waited %0b, expected %0b", st_waited, waited_expected));
+
+    if (rd_en && rd_addr[6:0] == 7'd0 && !rd_half) begin
+      slot = int'(rd_addr[7]);
+      if (grid_edge < 0)
+        grid_edge = cycle - 2;
+      if (slot == 0 && (current_pair < 0 || current_passes[0] >= plan_passes(current_pair, 0))) begin
+        current_pair++;
+        current_passes = '{0, 0};
+        current_ended = '{1'b0, 1'b0};
+        start_loaded = 1'b0;
+      end
+      current_passes[slot]++;
+      slot_seen = cycle;
+      slot_kind = slot;
+    end
+    if (cmd_valid && !cmd_solve && fits_ended[cmd_slot] == current_pair)
+      current_ended[cmd_slot] = 1'b1;
+    if (par_we && !par_slot && current_ended[0])
+      start_loaded = 1'b1;
+
+    boundary  = grid_edge >= 0 && (cycle - grid_edge) % PASS_CYCLES == 0;
+    idle      = current_pair >= 0
+                && (current_ended[0] || current_passes[0] == plan_limit(current_pair))
+                && (current_ended[1] || current_passes[1] == plan_limit(current_pair));
+    after_a   = slot_kind == 0 && slot_seen >= 0 && cycle - slot_seen <= PASS_CYCLES - 2;
+    set_ready = current_pair + 1 < PAIRS && set_owner[(current_pair + 1) % 2] == current_pair + 1
+                && set_full[(current_pair + 1) % 2];
+    owed = 0;
+    for (int index = 0; index < 2; index++)
+      if (current_pair >= 0 && words_written < 5 * (2 * current_pair + index + 1))
+        owed++;
+    room = int'(res_free) >= 5 * owed;
+
+    if (!waited_expected && !room) begin
+      if (boundary && !idle && !after_a && set_ready && start_loaded)
+        lack_running++;
+      if (!boundary && idle && !after_a && set_ready && start_loaded)
+        lack_between++;
+      if (boundary && idle && !after_a && !set_ready)
+        lack_set++;
+      if (boundary && idle && !after_a && set_ready && !start_loaded)
+        lack_start++;
+    end
+    if (boundary && idle && !after_a && set_ready && start_loaded && !room) begin
+      held_boundaries++;
+      if (!waited_expected) begin
+        waited_expected = 1'b1;
+        waited_cycle = cycle;
+        waited_time = $realtime;
+        waited_pair = current_pair;
+      end
+    end
+
+    // ---------------------------------------------------------- host and loader holds
+    // The host stops on the first word of the result before each hold pair,
+    // so that result, the next and the hold pair's A result fill the FIFO.
+    // It goes on in the middle of the running pair's last B slot, and three
+    // slots after the held pair has set waited.
+    if (res_wr && (words_written == 5 * (2 * (RUNNING_PAIR - 1))
+                   || words_written == 5 * (2 * (HELD_PAIR - 1))))
+      host_held = 1'b1;
+    if (current_pair == RUNNING_PAIR && current_passes[1] == HOLD_LIMIT
+        && cycle - slot_seen == PASS_CYCLES / 2)
+      host_held = 1'b0;
+    if (waited_expected && !holds_done
+        && cycle == waited_cycle + 2 * PASS_CYCLES + PASS_CYCLES / 2) begin
+      host_held = 1'b0;
+      holds_done = 1'b1;
+    end
+
     // ---------------------------------------------------------- loader
     for (int index = 0; index < 2; index++) begin
       if (set_release[index]) begin
@@ -315,8 +451,14 @@
       end
     end
 
+    // The late pair's set fills only after the held pair has waited at a
+    // boundary for it, and then three cycles ahead of the next boundary, so
+    // that this boundary finds the set complete and its start values not
+    // yet loaded.
     set = pairs_loaded % 2;
-    if (st_ready && pairs_loaded < PAIRS && set_owner[set] < 0 && cycle >= set_free_at[set]) begin
+    if (st_ready && pairs_loaded < PAIRS && set_owner[set] < 0 && cycle >= set_free_at[set]
+        && (pairs_loaded != LATE_PAIR
+            || current_pair == HELD_PAIR && lack_set > 0 && (cycle + 3 - grid_edge) % PASS_CYCLES == 0)) begin
       set_owner[set] = pairs_loaded;
       set_full[set] <= 1'b1;
       set_pos[11 * set +: 11] <= 11'(2 * pairs_loaded);
@@ -423,7 +565,7 @@
       fifo_count++;
     end
 
-    if (fifo_count > 0)
+    if (fifo_count > 0 && !host_held)
       fifo_count--;
     res_free <= 5'(FIFO_WORDS - fifo_count);
 
@@ -450,6 +592,7 @@
   task automatic status_read(output logic [47:0] image);
     @(negedge clk_ring);
     ring_load = 1'b1;
+    load_time = $realtime + RING_PERIOD / 2.0;
     for (int index = 47; index >= 0; index--) begin
       @(negedge clk_ring);
       ring_load = 1'b0;
@@ -463,8 +606,22 @@
     results = int'(image[15:0]);
     failed = int'(image[33:26]);
     reads++;
-    if (image[47:34] !== '0 || image[24] !== 1'b0 || image[23:16] !== DROPPED)
-      fail($sformatf("status image %012h: bits 47:34, busy or dropped wrong", image));
+    if (image[47:36] !== '0 || image[35] !== 1'b1 || image[24] !== 1'b0 || image[23:16] !== DROPPED)
+      fail($sformatf("status image %012h: bits 47:36, bit 35, busy or dropped wrong", image));
+
+    // The image is less than six ring periods old at its load
+    if (!waited_expected || waited_time > load_time) begin
+      reads_clear++;
+      if (image[34] !== 1'b0)
+        fail($sformatf("status image %012h: waited set before the pair change waited", image));
+    end else if (waited_time <= load_time - 6.0 * RING_PERIOD) begin
+      reads_waited++;
+      if (image[34] !== 1'b1)
+        fail($sformatf("status image %012h: waited clear %0.1f ns after it was set", image,
+                       load_time - waited_time));
+    end else begin
+      reads_either++;
+    end
     if (results > words_written / 5)
       fail($sformatf("status image %012h: %0d results, only %0d written", image, results,
                      words_written / 5));
@@ -489,11 +646,37 @@
     forever begin
       status_read(image);
       check_image(image);
-      if (words_written == 5 * FITS && reads_final >= 2)
+      if (words_written == 5 * FITS && reads_final >= 2) begin
+        reset_check();
         finish_run();
+      end
     end
   end
 
+  // rst_n clears waited. The load on the first ring edge out of reset
+  // returns the image's reset value, and a later one the cleared snapshot.
+  task automatic reset_check();
+    logic [47:0] image;
+    resetting = 1'b1;
+    failed_at_end = st_failed;
+    rst_n = 1'b0;
+    #(450.0);
+    if (st_waited !== 1'b0)
+      fail($sformatf("st_waited %0b in reset", st_waited));
+    rst_n = 1'b1;
+    wait (rst_ring_n && rst_core_n);
+    status_read(image);
+    if (image !== 48'h0008_0000_0000)
+      fail($sformatf("status image %012h at the first load after reset, expected 000800000000",
+                     image));
+    repeat (6) @(posedge clk_ring);
+    status_read(image);
+    if (image[47:34] !== 14'b00_0000_0000_0010 || image[33:0] !== {8'd0, 1'b1, 25'(DROPPED) << 16}
+        || st_waited !== 1'b0)
+      fail($sformatf("status image %012h and st_waited %0b after reset, expected 000802%02x0000 and 0",
+                     image, st_waited, DROPPED));
+  endtask
+
   // ============================================================================
   // End
   // ============================================================================
@@ -512,8 +695,20 @@
     if (reads_counting == 0 || reads_saturated == 0)
       fail($sformatf("status reads below saturation %0d, at saturation %0d", reads_counting,
                      reads_saturated));
+    if (waited_pair != HELD_PAIR || lack_running == 0 || lack_between == 0 || lack_set == 0
+        || lack_start == 0 || reads_waited == 0)
+      fail($sformatf("waited set after pair %0d, expected %0d; boundaries without room while the pair runs %0d, cycles between boundaries %0d, boundaries without the set %0d or its start values %0d; reads with waited %0d",
+                     waited_pair, HELD_PAIR, lack_running, lack_between, lack_set, lack_start,
+                     reads_waited));
     $display("STATUS results %0d failed fits %0d st_failed %0d reads %0d counting %0d saturated %0d",
-             words_written / 5, failed_fits, st_failed, reads, reads_counting, reads_saturated);
+             words_written / 5, failed_fits, resetting ? failed_at_end : st_failed, reads,
+             reads_counting, reads_saturated);
+    $display("STATUS waited set on cycle %0d after pair %0d, boundaries held for room %0d",
+             waited_cycle, waited_pair, held_boundaries);
+    $display("STATUS without room and waited clear: boundaries with the pair running %0d, the set missing %0d, its start values missing %0d; cycles between boundaries %0d",
+             lack_running, lack_set, lack_start, lack_between);
+    $display("STATUS reads with waited clear %0d, set %0d, either near the set %0d",
+             reads_clear, reads_waited, reads_either);
     $write("STATUS passes converged");
     for (int passes = 1; passes <= 9; passes++)
       $write(" %0d", converged_passes[passes]);
