# ==============================================================================
# test.patch    Model, cases, chip bench and unit benches of revision r133b
# ==============================================================================

diff -ruN -x __pycache__ -x '*.pyc' a/model/bsf_model.py b/model/bsf_model.py
--- a/model/bsf_model.py
+++ b/model/bsf_model.py
@@ -43,6 +43,11 @@
 ST_SINGULAR   = 0x10
 ST_FAILED     = 0x20
 
+# fifth result word and status image fields
+PASSES_SHIFT  = 8
+FAILED_SHIFT  = 26
+FAILED_LIMIT  = 255
+
 
 def _signed_fits(value, bits):
     return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
@@ -534,9 +539,10 @@
     return peak_values, False
 
 
-def result_words(params, status):
-    """The five result words of one position."""
-    return list(params) + [status & 0xFF]
+def result_words(params, status, passes):
+    """The five result words of one position: parameters, then passes and status."""
+    assert 0 <= status <= 0xFF and 1 <= passes <= 9, (status, passes)
+    return list(params) + [(passes << PASSES_SHIFT) | status]
 
 
 # ==============================================================================
@@ -587,6 +593,7 @@
         self.state = [0] * POSITIONS
         self.results = 0
         self.dropped = 0
+        self.failed = 0
         self.fits = []
 
         # loader
@@ -606,11 +613,12 @@
 
     def status_word(self):
         """48-bit status image."""
-        return (self.results & 0xFFFF) | (self.dropped << 16) | (1 << 25)
+        return ((self.results & 0xFFFF) | (self.dropped << 16) | (1 << 25)
+                | (self.failed << FAILED_SHIFT))
 
     def status(self):
         return dict(results=self.results & 0xFFFF, dropped=self.dropped,
-                    busy=0, ready=1)
+                    busy=0, ready=1, failed=self.failed)
 
     def state_bank_word(self, bank, address):
         assert 0 <= bank < STATE_BANKS and 0 <= address < 256
@@ -669,9 +677,11 @@
             position, spectrum = entry
             start, warm = start_values(spectrum, cfg, self.state[position])
             fit = fit_position(spectrum, start, cfg, self.lanes, warm)
-            words += result_words(fit["params"], fit["status"])
+            words += result_words(fit["params"], fit["status"], fit["passes"])
             self.state[position] = state_word_of_fit(fit["params"], fit["status"])
             self.results = (self.results + 1) & 0xFFFF
+            if fit["status"] & ST_FAILED:
+                self.failed = min(self.failed + 1, FAILED_LIMIT)
             fit.update(position=position, slot=slot, start=start, warm=warm)
             self.fits.append(fit)
         return words
diff -ruN -x __pycache__ -x '*.pyc' a/tb/bsf_tb.sv b/tb/bsf_tb.sv
--- a/tb/bsf_tb.sv
+++ b/tb/bsf_tb.sv
@@ -36,6 +36,8 @@
   localparam int          RING_READBACK   = 1;
   localparam int          RING_DOUBLE     = 2;
   localparam int          RING_SHIFT_OUT  = 4;
+  localparam int          RING_LOAD_NOW   = 8;
+  localparam int          RING_LIVE       = 16;
 
   localparam int          EVENT_BEAT      = 0;
   localparam int          EVENT_RING      = 1;
@@ -46,6 +48,8 @@
   localparam int          PASS_CYCLES     = 4 * 256 / LANES;
   localparam int          PAIR_CYCLES     = 18 * PASS_CYCLES;
   localparam int          EDGE_JITTER     = 3;
+  localparam int          FAILED_LIMIT    = 255;
+  localparam int          RESULT_FIFO     = 3;
 
   // spec_ready: domain release on edge 2, two synchronizer stages, output register
   localparam int          FIRST_READY     = 5;
@@ -60,6 +64,13 @@
   localparam real IF_SKEW      = 5.0;
   localparam real RING_SKEW    = 25.0;
 
+  // live status reads: ring edges from an access start to its load, and the
+  // load's offsets after the next result is due at the port
+  localparam int  LOAD_EDGES   = 49;
+  localparam real LIVE_OFFSET  = 100.0;
+  localparam real LIVE_STEP    = 50.0;
+  localparam int  LIVE_STEPS   = 8;
+
   // Start phases with no common pattern, so the clocks drift against each other
   localparam real CORE_PHASE   = 1.137;
   localparam real IF_PHASE     = 3.371;
@@ -190,6 +201,19 @@
   bit          status_read;
   realtime     ring_access_time;
   event        ring_access_event;
+  realtime     load_time;
+  int          taken_at_load;
+
+  // live status reads: failed count after each result since reset, from the
+  // expected fifth words
+  int          failed_after [$];
+  int          live_reads;
+  int          live_before;
+  int          live_after;
+  int          live_results;
+  int          live_failed;
+  int          live_lowest;
+  realtime     live_oldest;
 
   // ============================================================================
   // Reporting
@@ -313,6 +337,9 @@
     words_lost += expect_queue.size();
     expect_queue.delete();
     expect_step.delete();
+    failed_after = '{0};
+    live_results = 0;
+    live_failed = 0;
     if (!keep_stream)
       beat_queue.delete();
     done_cycle.delete();
@@ -575,6 +602,9 @@
                              input logic [47:0] status, input logic [47:0] mask);
     logic [47:0] shifted;
 
+    if ((flags & RING_LIVE) != 0)
+      wait_for_live_slot();
+
     // start on an edge: right away when one has just passed
     if ($realtime != ring_edge_time)
       @(posedge clk_ring);
@@ -582,10 +612,14 @@
     ->ring_access_event;
     #(RING_SKEW);
 
+    // A load without a word shifted in loads what the ring holds, which is
+    // zero in the first cycles after reset.
     ring_load = 1'b0;
-    ring_shift(word);
-    if ((flags & RING_READBACK) != 0)
+    if ((flags & RING_LOAD_NOW) == 0) begin
       ring_shift(word);
+      if ((flags & RING_READBACK) != 0)
+        ring_shift(word);
+    end
 
     // load, and a second load on the next edge while the first transfer is pending
     load_status = ((flags & RING_DOUBLE) != 0) ? '0 : status;
@@ -593,6 +627,8 @@
     ring_din = 1'b0;
     ring_load = 1'b1;
     @(posedge clk_ring);
+    load_time = $realtime;
+    taken_at_load = positions_done;
     #(RING_SKEW);
     if ((flags & RING_DOUBLE) != 0) begin
       load_status = status;
@@ -613,13 +649,89 @@
       end
       status_read = 1'b0;
       if (judged && ((shifted ^ status) & mask) != 0)
-        fail($sformatf("status %012h, expected %012h under mask %012h (results %0d/%0d, dropped %0d/%0d, busy %0b/%0b, ready %0b/%0b)",
+        fail($sformatf("status %012h, expected %012h under mask %012h (results %0d/%0d, dropped %0d/%0d, busy %0b/%0b, ready %0b/%0b, failed %0d/%0d)",
                        shifted, status, mask, shifted[15:0], status[15:0], shifted[23:16],
-                       status[23:16], shifted[24], status[24], shifted[25], status[25]));
+                       status[23:16], shifted[24], status[24], shifted[25], status[25],
+                       shifted[33:26], status[33:26]));
+      if (judged && (flags & RING_LIVE) != 0)
+        check_live(shifted);
+      else if (judged)
+        $display("note: status %012h: results %0d, dropped %0d, busy %0b, ready %0b, failed %0d",
+                 shifted, shifted[15:0], shifted[23:16], shifted[24], shifted[25],
+                 shifted[33:26]);
     end
     ring_din = 1'b0;
   endtask
 
+  // In a steady stream the next result is due one pair after the result
+  // before the latest. The access starts so that its load falls a stepped
+  // offset after it, or after a later result once that start has passed.
+  task automatic wait_for_live_slot();
+    int      count;
+    realtime pair_time;
+    realtime offset;
+    realtime start;
+    count = done_time.size();
+    if (count < 3)
+      return;
+    pair_time = done_time[count - 1] - done_time[count - 3];
+    offset = LIVE_OFFSET + LIVE_STEP * real'(live_reads % LIVE_STEPS);
+    for (int ahead = 0; ; ahead++) begin
+      start = done_time[count - 2 + ahead % 2] + pair_time * real'(1 + ahead / 2) + offset
+              - real'(LOAD_EDGES) * RING_PERIOD;
+      if (start >= $realtime)
+        break;
+    end
+    #(start - $realtime);
+  endtask
+
+  // Both counts of a live image are of one instant. Results that left the
+  // port longer ago than the image can be old are counted, and counted
+  // results not yet taken wait in the result FIFO or on the port.
+  task automatic check_live(input logic [47:0] image);
+    int      results;
+    int      failed;
+    int      counted;
+    int      written;
+    realtime age_limit;
+    results = int'(image[15:0]);
+    failed = int'(image[33:26]);
+    age_limit = 6.0 * RING_PERIOD;
+    counted = 0;
+    while (counted < done_time.size() && done_time[counted] <= load_time - age_limit)
+      counted++;
+    written = taken_at_load + RESULT_FIFO + 1;
+    if (written > failed_after.size() - 1)
+      written = failed_after.size() - 1;
+    live_reads++;
+
+    if (results < counted)
+      fail($sformatf("live status %012h: results %0d, but result %0d left the port %0.1f ns before the load, over the %0.1f ns that the image can be old",
+                     image, results, results, load_time - done_time[results], age_limit));
+    else if (results > written)
+      fail($sformatf("live status %012h: results %0d, more than %0d taken at the load and %0d in the FIFO or on the port",
+                     image, results, taken_at_load, written - taken_at_load));
+    else if (failed != failed_after[results])
+      fail($sformatf("live status %012h: failed %0d with %0d results, expected %0d",
+                     image, failed, results, failed_after[results]));
+    if (results < live_results || failed < live_failed)
+      fail($sformatf("live status %012h: results %0d and failed %0d after %0d and %0d in the read before",
+                     image, results, failed, live_results, live_failed));
+
+    // tallies for the closing note
+    if (results < taken_at_load)
+      live_before++;
+    else
+      live_after++;
+    if (live_reads == 1 || failed < live_lowest)
+      live_lowest = failed;
+    if (results < done_time.size() && done_time[results] < load_time &&
+        load_time - done_time[results] > live_oldest)
+      live_oldest = load_time - done_time[results];
+    live_results = results;
+    live_failed = failed;
+  endtask
+
   // ============================================================================
   // Shift mode
   // ============================================================================
@@ -805,6 +917,9 @@
             fail($sformatf("%0d beats never accepted", beat_queue.size()));
           $display("note: %0d result words checked, %0d beats sent, %0d words lost at resets",
                    words_checked, beats_accepted, words_lost);
+          if (live_reads > 0)
+            $display("note: %0d live status reads, %0d before and %0d after the latest result at the port, failed %0d to %0d, oldest image over %0.1f ns",
+                     live_reads, live_before, live_after, live_lowest, live_failed, live_oldest);
           return;
         end
         OP_RESET:
@@ -818,6 +933,9 @@
         OP_EXPECT: begin
           expect_queue.push_back({flags[0], argument[15:0]});
           expect_step.push_back(step_number);
+          if (flags[0])
+            failed_after.push_back((failed_after[$] < FAILED_LIMIT)
+                                   ? failed_after[$] + int'(argument[5]) : FAILED_LIMIT);
         end
         OP_WAIT_SENT:
           wait_for_sent(longint'(argument));
@@ -921,6 +1039,16 @@
     load_mask = '0;
     status_read = 1'b0;
     armed_done = 1'b0;
+    load_time = 0.0;
+    taken_at_load = 0;
+    failed_after = '{0};
+    live_reads = 0;
+    live_before = 0;
+    live_after = 0;
+    live_results = 0;
+    live_failed = 0;
+    live_lowest = 0;
+    live_oldest = 0.0;
 
     if (!$value$plusargs("bad_expect=%s", bad_expect))
       bad_expect = "";
diff -ruN -x __pycache__ -x '*.pyc' a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -42,6 +42,8 @@
 RING_READBACK   = 0x01
 RING_DOUBLE     = 0x02
 RING_SHIFT_OUT  = 0x04
+RING_LOAD_NOW   = 0x08
+RING_LIVE       = 0x10
 
 EVENT_BEAT      = 0
 EVENT_RING      = 1
@@ -61,6 +63,9 @@
 NO_LAST         = 0x1FF
 STATUS_ALL      = (1 << 48) - 1
 STATUS_BUSY     = 1 << 24
+STATUS_FAILED   = model.FAILED_LIMIT << model.FAILED_SHIFT
+STATUS_COUNTS   = STATUS_FAILED | 0xFFFF
+ZERO_CONFIG     = {name: 0 for name in model.RESET_CONFIG}
 
 # ------------------------------------------------------------------------------
 # Timing figures for waits and time-outs
@@ -142,6 +147,7 @@
         self.budget_ns = 0.0
         self.steps = 0
         self.history = []
+        self.failed_reads = []
 
     # --------------------------------------------------------------------------
     # Encoding
@@ -201,6 +207,8 @@
             word = model.config_to_word(merged)
         if status is None:
             status, mask = 0, 0
+        if mask & STATUS_FAILED:
+            self.failed_reads.append((status & STATUS_FAILED) >> model.FAILED_SHIFT)
         self.emit(OP_RING, flags, word, "ring word %012x%s" % (word, self.ring_flags(flags)))
         self.data(status, "status expected at the load")
         self.data(mask, "status mask")
@@ -219,6 +227,10 @@
             names.append("second load on the next edge")
         if flags & RING_SHIFT_OUT:
             names.append("status shifted out")
+        if flags & RING_LOAD_NOW:
+            names.append("load with no word shifted in")
+        if flags & RING_LIVE:
+            names.append("results and failed read live")
         return ", " + ", ".join(names) if names else ""
 
     def status(self, wait_ns=SETTLE_NS):
@@ -228,6 +240,21 @@
         self.ring(flags=RING_SHIFT_OUT, status=self.chip.status_word(), mask=STATUS_ALL,
                   apply=False)
 
+    def status_at_reset(self):
+        """Status load on the first ring edge after the ring reset, with no word
+        shifted in. The image still holds its reset value, zero in every field,
+        and the cleared ring becomes the configuration."""
+        self.wait_domain(DOMAIN_RING)
+        self.ring(ZERO_CONFIG, flags=RING_LOAD_NOW | RING_SHIFT_OUT, status=0, mask=STATUS_ALL)
+
+    def live_status(self, count):
+        """Status reads while results are counted. The bench times each load
+        just after a result is due and checks results and failed as the counts
+        of one instant, the other fields as given here."""
+        for _ in range(count):
+            self.ring(flags=RING_SHIFT_OUT | RING_LIVE, status=self.chip.status_word(),
+                      mask=STATUS_ALL & ~STATUS_COUNTS, apply=False)
+
     # --------------------------------------------------------------------------
     # Stream
     # --------------------------------------------------------------------------
@@ -261,7 +288,7 @@
     def expect(self, words):
         for number, word in enumerate(words):
             last = number % model.RESULT_WORDS == model.RESULT_WORDS - 1
-            name = ("center", "width", "peak", "offset", "status")[number % 5]
+            name = ("center", "width", "peak", "offset", "passes and status")[number % 5]
             self.emit(OP_EXPECT, int(last), word, name)
         self.pending_positions += len(words) // model.RESULT_WORDS
 
@@ -720,6 +747,19 @@
     script.reset()
     short_profile(script, spectra[2])
     script.status()
+
+    script.step("reset of 400 ns after failed fits, then the failed count from zero")
+    for index in spectra:
+        short_profile(script, index)
+    script.status()
+    check(script.chip.failed > 1, "too few failed fits ahead of the reset")
+    script.reset()
+    script.status_at_reset()
+    script.status()
+    for index in spectra[:2]:
+        short_profile(script, index)
+        script.status()
+    check(script.chip.failed == 2, "failed fits after the reset not counted from zero")
     return script
 
 
@@ -981,6 +1021,9 @@
         if fields is converging:
             check(all(fit["status"] & model.ST_CONVERGED for fit in fits),
                   "converging segment failed")
+        else:
+            script.step("status reads while positions %d to %d are counted" % (first, end - 1))
+            script.live_status((end - first) // 2 - 2)
         script.drain(3 * fields["pass_limit"] * PASS_NS)
     check(fit_of(script, 1)[0]["slot"] == "A", "last position not alone in slot A")
 
@@ -1076,6 +1119,12 @@
     scripts = all_runs()
     if args.sums:
         report_sum_bits(scripts)
+
+    # Some status read must see failed fits below the limit, and some at it
+    counts = [count for script in scripts for count in script.failed_reads]
+    check(any(0 < count < model.FAILED_LIMIT for count in counts),
+          "no status read with a failed count between 1 and 254")
+    check(model.FAILED_LIMIT in counts, "no status read with the failed count saturated")
     for script in scripts:
         if args.only and script.name not in args.only:
             continue
@@ -1083,8 +1132,9 @@
         with open(path, "w") as handle:
             handle.write("\n".join(script.lines()) + "\n")
         results = sum(1 for word, _ in script.words if word >> 56 == OP_EXPECT) // 5
-        print("%-14s %5d words, %2d spectra, %3d results" % (
-            script.name, len(script.words), len(script.spectra), results))
+        print("%-14s %5d words, %2d spectra, %3d results, failed counts read %s" % (
+            script.name, len(script.words), len(script.spectra), results,
+            ",".join(str(count) for count in script.failed_reads) or "-"))
 
 
 if __name__ == "__main__":
diff -ruN -x __pycache__ -x '*.pyc' a/tests/model/test_bsf_model.py b/tests/model/test_bsf_model.py
--- a/tests/model/test_bsf_model.py
+++ b/tests/model/test_bsf_model.py
@@ -343,7 +343,7 @@
         cfg = cfg or {}
         start = bm.peak_start(spectrum, bm.effective_config(cfg)["start_width"])
         fit = bm.fit_position(spectrum, start, cfg, 2)
-        return bm.result_words(fit["params"], fit["status"])
+        return bm.result_words(fit["params"], fit["status"], fit["passes"])
 
     def test_config_word(self):
         fields = dict(warm_enable=1, pass_limit=7, conv_shift=12, lambda_start=-9,
@@ -469,6 +469,46 @@
         self.assertEqual(status["dropped"], 255)
         self.assertEqual(chip.status_word() >> 16 & 0xFF, 255)
 
+    def test_fifth_word(self):
+        self.assertEqual(bm.result_words((1, 2, 3, 4), 0x22, 9), [1, 2, 3, 4, 0x922])
+        self.assertEqual(bm.result_words((1, 2, 3, 4), 0x01, 2)[4], 0x201)
+        for passes in (0, 10):
+            with self.assertRaises(AssertionError):
+                bm.result_words((1, 2, 3, 4), 0x01, passes)
+
+        # passes of every fit in bits 11:8, zero above
+        chip = bm.Chip()
+        chip.configure(profile_length=4, pass_limit=5)
+        words, _ = chip.run_stream(sum((beats_of(s) for s in self.spectra[:4]), []))
+        for fit, word in zip(chip.fits, words[4::5]):
+            self.assertEqual(word >> 12, 0)
+            self.assertEqual(word >> 8 & 0xF, fit["passes"])
+            self.assertIn(fit["passes"], range(1, 6))
+            self.assertEqual(word & 0xFF, fit["status"])
+
+    def test_failed_count(self):
+        chip = bm.Chip()
+        chip.configure(profile_length=2)
+        words, status = chip.run_stream(beats_of(self.spectra[0]) + beats_of([0] * 256))
+        failed = [bool(word & bm.ST_FAILED) for word in words[4::5]]
+        self.assertEqual(failed, [False, True])
+        self.assertEqual(status["failed"], 1)
+        self.assertEqual(chip.status_word(), 2 | 1 << 25 | 1 << 26)
+        chip.reset()
+        self.assertEqual(chip.status()["failed"], 0)
+
+    def test_failed_saturates(self):
+        # one-pass fits never converge, so every result fails
+        chip = bm.Chip()
+        chip.configure(profile_length=1, pass_limit=1)
+        flat = beats_of([100] * 256)
+        for count in (254, 255, 256, 300):
+            while chip.results < count:
+                chip.run_stream(flat)
+            self.assertEqual(chip.status()["failed"], min(count, 255))
+            self.assertEqual(chip.status_word() >> 26, min(count, 255))
+            self.assertEqual(chip.status_word() & 0xFFFF, count)
+
 
 # ==============================================================================
 # Throughput
diff -ruN -x __pycache__ -x '*.pyc' a/tests/unit/control/gen_control.py b/tests/unit/control/gen_control.py
--- a/tests/unit/control/gen_control.py
+++ b/tests/unit/control/gen_control.py
@@ -251,7 +251,7 @@
                 coverage[name] += bool(fit["status"] & bit)
             coverage["rejects"] += sum(entry["decision"] == "reject" for entry in fit["trace"])
             coverage["reject_ends"] += fit["trace"][-1]["decision"] == "reject"
-            words = model.result_words(fit["params"], fit["status"])
+            words = model.result_words(fit["params"], fit["status"], fit["passes"])
             result_rows += words
             word = model.state_word_of_fit(fit["params"], fit["status"])
             state[position] = word
diff -ruN -x __pycache__ -x '*.pyc' a/tests/unit/control/tb_fit_control.sv b/tests/unit/control/tb_fit_control.sv
--- a/tests/unit/control/tb_fit_control.sv
+++ b/tests/unit/control/tb_fit_control.sv
@@ -116,6 +116,7 @@
   logic         res_word_last;
   logic [4:0]   res_free;
   logic [15:0]  st_results;
+  logic [7:0]   st_failed;
   logic         st_ready;
 
   fit_control u_dut (
@@ -174,6 +175,7 @@
     .res_word_last    (res_word_last),
     .res_free         (res_free),
     .st_results       (st_results),
+    .st_failed        (st_failed),
     .st_ready         (st_ready)
   );
 
@@ -246,6 +248,7 @@
   int          fifo_count = 0;
   int          words_written = 0;
   int          host_pops = 0;
+  int          failed_written = 0;
   longint      room_since = 0;
   bit          room_hist [8];
 
@@ -640,6 +643,16 @@
         if (res_word_last != (words_written % 5 == 4))
           fail($sformatf("res_word_last wrong on word %0d", words_written));
       end
+
+      // counts move in the edge that writes the fifth word
+      if (res_word_last) begin
+        if (res_word[5] && failed_written < 255)
+          failed_written++;
+        if (st_results != 16'((words_written + 1) / 5) || st_failed != 8'(failed_written))
+          fail($sformatf("after result %0d: st_results %0d st_failed %0d, expected %0d and %0d",
+                         words_written / 5, st_results, st_failed, (words_written + 1) / 5,
+                         failed_written));
+      end
       words_written++;
       fifo_count++;
     end
diff -ruN -x __pycache__ -x '*.pyc' a/tests/unit/io/ring_tb.sv b/tests/unit/io/ring_tb.sv
--- a/tests/unit/io/ring_tb.sv
+++ b/tests/unit/io/ring_tb.sv
@@ -39,6 +39,7 @@
   logic [1:0][41:0] config_core;
   logic [1:0][15:0] st_results;
   logic [1:0][7:0]  st_dropped;
+  logic [1:0][7:0]  st_failed;
   logic [1:0]       st_ready;
 
   assign ring_link[0] = ring_din;
@@ -68,6 +69,7 @@
       .cfg_profile_len  (cfg_profile_len),
       .st_results       (st_results[c]),
       .st_dropped       (st_dropped[c]),
+      .st_failed        (st_failed[c]),
       .st_ready         (st_ready[c])
     );
 
@@ -128,6 +130,7 @@
   logic [41:0]       expected_0, expected_1;
   logic [15:0]       results_0, results_1;
   logic [7:0]        dropped_0, dropped_1;
+  logic [7:0]        failed_0, failed_1;
   logic              ready_0, ready_1;
   int                loads = 0;
   logic              have_previous = 1'b0;
@@ -146,6 +149,7 @@
     ring_load = 1'b0;
     st_results = '0;
     st_dropped = '0;
+    st_failed  = '0;
     st_ready   = '0;
     #(450.0);
     rst_n = 1'b1;
@@ -164,16 +168,17 @@
       if (kind != "L") begin
         break;
       end
-      void'($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %d %h %h",
+      void'($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %d %h %h",
                     word_0, word_1, expected_0, expected_1,
-                    results_0, dropped_0, ready_0,
-                    results_1, dropped_1, ready_1,
+                    results_0, dropped_0, ready_0, failed_0,
+                    results_1, dropped_1, ready_1, failed_1,
                     double_load, readback_0, readback_1));
       words      = {word_1, word_0};
       expected   = {expected_1, expected_0};
       readback   = {readback_1, readback_0};
       st_results = {results_1, results_0};
       st_dropped = {dropped_1, dropped_0};
+      st_failed  = {failed_1, failed_0};
       st_ready   = {ready_1, ready_0};
 
       // New words in, the previous load's status out
diff -ruN -x __pycache__ -x '*.pyc' a/tests/unit/io/vectors.py b/tests/unit/io/vectors.py
--- a/tests/unit/io/vectors.py
+++ b/tests/unit/io/vectors.py
@@ -170,8 +170,8 @@
 CONFIG_MASK = (1 << 42) - 1
 
 
-def status_word(results, dropped, busy, ready):
-    return results | (dropped << 16) | (busy << 24) | (ready << 25)
+def status_word(results, dropped, busy, ready, failed):
+    return results | (dropped << 16) | (busy << 24) | (ready << 25) | (failed << 26)
 
 
 def write_ring(folder, seed, bad):
@@ -190,7 +190,9 @@
             )
             reserved = rng.randrange(64) << 42
             words.append(model.config_to_word(fields) | reserved)
-        status = [(rng.randrange(65536), rng.randrange(256), rng.randrange(2)) for _ in range(2)]
+        status = [(rng.randrange(65536), rng.randrange(256), rng.randrange(2),
+                   rng.choice((0x00, 0x01, 0x80, 0xFE, 0xFF, rng.randrange(256))))
+                  for _ in range(2)]
         double = int(step % 3 == 2)
         # chip order in every line: A (nearest ring_din), then B
         expected = []
@@ -199,8 +201,9 @@
             expected.append(config)
         if bad and step == 0:
             expected[0] ^= 1 << 31
-        readback = [status_word(*status[chip][:2], double, status[chip][2]) for chip in range(2)]
-        lines.append("L {:012x} {:012x} {:011x} {:011x} {:04x} {:02x} {} {:04x} {:02x} {} {} {:012x} {:012x}".format(
+        readback = [status_word(*status[chip][:2], double, *status[chip][2:]) for chip in range(2)]
+        lines.append("L {:012x} {:012x} {:011x} {:011x} {:04x} {:02x} {} {:02x} {:04x} {:02x} {} {:02x} "
+                     "{} {:012x} {:012x}".format(
             words[0], words[1], expected[0], expected[1],
             *status[0], *status[1], double, readback[0], readback[1]))
     lines.append("E")
diff -ruN -x __pycache__ -x '*.pyc' a/tests/unit/status/Makefile b/tests/unit/status/Makefile
--- a/tests/unit/status/Makefile
+++ b/tests/unit/status/Makefile
@@ -0,0 +1,43 @@
+# ==============================================================================
+# Makefile    Failed count and pass count through the status path
+# ==============================================================================
+
+SHELL   := /bin/bash
+HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
+ROOT    := $(abspath $(HERE)/../../..)
+RTL     := $(ROOT)/rtl
+BUILD   := $(ROOT)/build/status
+THREADS := 4
+TIMEOUT := 300
+
+ifeq ($(strip $(PDK_ROOT)),)
+$(error PDK_ROOT is not set)
+endif
+CELLS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
+CELL_MODELS := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
+
+UNIT    := $(RTL)/bsf_pkg.sv $(RTL)/clock_gate.sv $(RTL)/sync_cell.sv $(RTL)/reset_sync.sv \
+           $(RTL)/width_divider.sv $(RTL)/fit_control.sv $(RTL)/config_ring.sv
+BENCH   := $(HERE)/status_tb.sv
+SIM     := $(BUILD)/obj/Vstatus_tb
+VFLAGS  := --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps \
+           -Wno-fatal -Wno-lint -Wno-style --top-module status_tb
+
+# The bench ends on $finish after a failure too, so the log decides
+FAILURE := ^ERROR|^TEST FAIL|Assertion failed|%Error|%Fatal
+
+.PHONY: test clean
+
+test: $(SIM)
+	timeout $(TIMEOUT) $(SIM) > $(BUILD)/sim.log 2>&1 || { echo "status: exit $$?"; tail -5 $(BUILD)/sim.log; exit 1; }
+	@grep -q '^TEST PASS$$' $(BUILD)/sim.log && ! grep -Eq '$(FAILURE)' $(BUILD)/sim.log \
+	  || { echo "status: failed, see $(BUILD)/sim.log"; grep -E '$(FAILURE)' $(BUILD)/sim.log | head -10; exit 1; }
+	@grep '^STATUS' $(BUILD)/sim.log
+
+$(SIM): $(UNIT) $(BENCH)
+	mkdir -p $(BUILD)
+	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(UNIT) $(BENCH) $(CELL_MODELS) > $(BUILD)/build.log 2>&1 \
+	  || { tail -40 $(BUILD)/build.log; exit 1; }
+
+clean:
+	rm -rf $(BUILD)
diff -ruN -x __pycache__ -x '*.pyc' a/tests/unit/status/status_tb.sv b/tests/unit/status/status_tb.sv
--- a/tests/unit/status/status_tb.sv
+++ b/tests/unit/status/status_tb.sv
@@ -0,0 +1,531 @@
+// ==============================================================================
+// status_tb.sv    Failed and pass counts through fit_control and the ring
+// ==============================================================================
+
+`timescale 1ns/1ps
+
+module status_tb;
+  import bsf_pkg::*;
+
+  // ============================================================================
+  // Plan
+  // ============================================================================
+
+  // Mixed pairs cover every pass count, converged and failed. The burst of
+  // one-pass pairs then drives the failed count past 255, and the tail shows
+  // that it stays there while converged and failed fits go on.
+  localparam int MIXED_PAIRS = 45;
+  localparam int BURST_PAIRS = 125;
+  localparam int TAIL_PAIRS  = 9;
+  localparam int PAIRS       = MIXED_PAIRS + BURST_PAIRS + TAIL_PAIRS;
+  localparam int FITS        = 2 * PAIRS;
+
+  localparam logic [40:0] SSE_BASE   = 41'd1000000;
+  localparam logic [4:0]  CONV_SHIFT = 5'd10;
+  localparam logic [7:0]  DROPPED    = 8'hA5;
+  localparam int          FAILED_MAX = 255;
+
+  localparam int HOLD_DELAY = 48;
+  localparam int SSE_DELAY  = 4;
+  localparam int DONE_SOLVE = 400;
+  localparam int DONE_END   = 40;
+  localparam int FIFO_WORDS = 16;
+  localparam int LOAD_DELAY = 20;
+  localparam longint CYCLE_LIMIT = 64'd3000000;
+
+  function automatic bit in_burst(input int pair);
+    return pair >= MIXED_PAIRS && pair < MIXED_PAIRS + BURST_PAIRS;
+  endfunction
+
+  function automatic int plan_limit(input int pair);
+    return in_burst(pair) ? 1 : 1 + pair % 9;
+  endfunction
+
+  // pass on which the fit converges, 0 when it runs to its limit
+  function automatic int plan_converge(input int pair, input int slot);
+    int round;
+    int pass_number;
+    if (in_burst(pair))
+      return 0;
+    round = (pair / 9) % 5;
+    pass_number = plan_limit(pair) - round - 5 * slot;
+    return (pass_number >= 2) ? pass_number : 0;
+  endfunction
+
+  function automatic bit plan_zero_peak(input int pair, input int slot);
+    return (slot == 0) ? (pair % 4 == 1) : (pair % 6 == 5);
+  endfunction
+
+  function automatic int plan_passes(input int pair, input int slot);
+    return (plan_converge(pair, slot) != 0) ? plan_converge(pair, slot) : plan_limit(pair);
+  endfunction
+
+  function automatic bit plan_failed(input int pair, input int slot);
+    return plan_converge(pair, slot) == 0 || plan_zero_peak(pair, slot);
+  endfunction
+
+  // ============================================================================
+  // Clocks and resets
+  // ============================================================================
+
+  logic clk      = 1'b0;
+  logic clk_ring = 1'b0;
+  logic rst_n    = 1'b0;
+  logic rst_core_n;
+  logic rst_ring_n;
+
+  initial begin
+    #(0.7);
+    forever #(7.8125 / 2.0) clk = ~clk;
+  end
+
+  initial begin
+    #(13.3);
+    forever #(50.0) clk_ring = ~clk_ring;
+  end
+
+  initial begin
+    #(450.0);
+    rst_n = 1'b1;
+  end
+
+  reset_sync u_reset_core (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(rst_core_n));
+  reset_sync u_reset_ring (.clk(clk_ring), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(rst_ring_n));
+
+  // ============================================================================
+  // Devices
+  // ============================================================================
+
+  logic [3:0]   cfg_pass_limit;
+  logic [1:0]   set_full;
+  logic [21:0]  set_pos;
+  logic [31:0]  set_xpk;
+  logic [63:0]  set_ymax;
+  logic [63:0]  set_ymin;
+  logic [1:0]   set_release;
+  logic         rd_en;
+  logic         rd_set;
+  logic         rd_half;
+  logic [7:0]   rd_addr;
+  logic         bin_valid;
+  logic [7:0]   bin_idx;
+  logic         bin_slot;
+  logic         bin_last;
+  logic         par_we;
+  logic         par_slot;
+  logic [15:0]  par_c;
+  logic [15:0]  par_r;
+  logic [15:0]  par_p;
+  logic [15:0]  par_o;
+  logic         hold_valid;
+  logic         hold_slot;
+  logic         red_start;
+  logic [40:0]  sse;
+  logic         sse_valid;
+  logic         cmd_valid;
+  logic         cmd_slot;
+  logic         cmd_accept;
+  logic         cmd_solve;
+  logic [4:0]   cmd_k;
+  logic         done;
+  logic [7:0]   sb_cs;
+  logic         sb_we;
+  logic [7:0]   sb_addr;
+  logic [63:0]  sb_wdata;
+  logic         res_wr;
+  logic [15:0]  res_word;
+  logic         res_word_last;
+  logic [4:0]   res_free;
+  logic [15:0]  st_results;
+  logic [7:0]   st_failed;
+  logic         st_ready;
+
+  fit_control u_control (
+    .clk              (clk),
+    .rst_n            (rst_core_n),
+    .test_mode        (1'b0),
+    .cfg_warm_enable  (1'b0),
+    .cfg_pass_limit   (cfg_pass_limit),
+    .cfg_conv_shift   (CONV_SHIFT),
+    .cfg_lambda_start (5'b11100),
+    .cfg_start_width  (16'd4096),
+    .set_full         (set_full),
+    .set_b_empty      (2'b00),
+    .set_pos          (set_pos),
+    .set_xpk          (set_xpk),
+    .set_ymax         (set_ymax),
+    .set_ymin         (set_ymin),
+    .set_release      (set_release),
+    .rd_en            (rd_en),
+    .rd_set           (rd_set),
+    .rd_half          (rd_half),
+    .rd_addr          (rd_addr),
+    .bin_valid        (bin_valid),
+    .bin_idx          (bin_idx),
+    .bin_slot         (bin_slot),
+    .bin_last         (bin_last),
+    .par_we           (par_we),
+    .par_slot         (par_slot),
+    .par_c            (par_c),
+    .par_r            (par_r),
+    .par_p            (par_p),
+    .par_o            (par_o),
+    .hold_valid       (hold_valid),
+    .hold_slot        (hold_slot),
+    .red_start        (red_start),
+    .sse              (sse),
+    .sse_valid        (sse_valid),
+    .cmd_valid        (cmd_valid),
+    .cmd_slot         (cmd_slot),
+    .cmd_accept       (cmd_accept),
+    .cmd_solve        (cmd_solve),
+    .cmd_k            (cmd_k),
+    .done             (done),
+    .step_c           (18'd0),
+    .step_w           (18'd0),
+    .step_p           (18'd0),
+    .step_o           (18'd0),
+    .singular         (1'b0),
+    .sb_cs            (sb_cs),
+    .sb_we            (sb_we),
+    .sb_addr          (sb_addr),
+    .sb_wdata         (sb_wdata),
+    .sb_pair_rdata    (256'd0),
+    .res_wr           (res_wr),
+    .res_word         (res_word),
+    .res_word_last    (res_word_last),
+    .res_free         (res_free),
+    .st_results       (st_results),
+    .st_failed        (st_failed),
+    .st_ready         (st_ready)
+  );
+
+  logic ring_load;
+  logic ring_dout;
+
+  config_ring u_ring (
+    .clk_ring         (clk_ring),
+    .rst_ring_n       (rst_ring_n),
+    .ring_din         (1'b0),
+    .ring_load        (ring_load),
+    .ring_dout        (ring_dout),
+    .clk              (clk),
+    .rst_n            (rst_core_n),
+    .test_mode        (1'b0),
+    .cfg_warm_enable  (),
+    .cfg_pass_limit   (),
+    .cfg_conv_shift   (),
+    .cfg_lambda_start (),
+    .cfg_start_width  (),
+    .cfg_profile_len  (),
+    .st_results       (st_results),
+    .st_dropped       (DROPPED),
+    .st_failed        (st_failed),
+    .st_ready         (st_ready)
+  );
+
+  // ============================================================================
+  // Bench state
+  // ============================================================================
+
+  int     errors = 0;
+  longint cycle = 0;
+
+  // loader
+  int     pairs_loaded = 0;
+  int     pairs_started = 0;
+  int     set_owner [2] = '{-1, -1};
+  longint set_free_at [2] = '{0, 0};
+
+  // lanes and solver
+  longint hold_due [2] = '{-1, -1};
+  longint sse_due = -1;
+  longint done_due = -1;
+  int     pass_number [2] = '{0, 0};
+  int     fits_ended [2] = '{0, 0};
+  bit     pair_open = 1'b0;
+  int     red_slot = 0;
+  int     passes_seen [FITS];
+
+  // results
+  int     words_written = 0;
+  int     fifo_count = 0;
+  int     failed_fits = 0;
+  int     failed_after [FITS + 1];
+  int     converged_passes [10];
+  int     failed_passes [10];
+  int     converged_failed = 0;
+
+  // status reads
+  int     reads = 0;
+  int     reads_counting = 0;
+  int     reads_saturated = 0;
+  int     reads_final = 0;
+
+  function automatic void fail(input string text);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR cycle %0d: %s", cycle, text);
+  endfunction
+
+  initial begin
+    cfg_pass_limit = 4'(plan_limit(0));
+    set_full = '0;
+    set_pos = '0;
+    set_xpk = '0;
+    set_ymax = '0;
+    set_ymin = '0;
+    hold_valid = 1'b0;
+    hold_slot = 1'b0;
+    sse = '0;
+    sse_valid = 1'b0;
+    done = 1'b0;
+    res_free = 5'(FIFO_WORDS);
+    failed_after[0] = 0;
+    for (int n = 0; n < 10; n++) begin
+      converged_passes[n] = 0;
+      failed_passes[n] = 0;
+    end
+  end
+
+  // ============================================================================
+  // Stand-ins and result checks
+  // ============================================================================
+
+  always @(posedge clk) begin
+    int          set;
+    int          pair;
+    int          slot;
+    int          result;
+    int          passes;
+    bit          converged;
+    bit          failed;
+    logic [15:0] expected;
+
+    cycle++;
+
+    // ---------------------------------------------------------- loader
+    for (int index = 0; index < 2; index++) begin
+      if (set_release[index]) begin
+        if (set_owner[index] < 0)
+          fail($sformatf("release of empty set %0d", index));
+        set_owner[index] = -1;
+        set_full[index] <= 1'b0;
+        set_free_at[index] = cycle + LOAD_DELAY;
+      end
+    end
+
+    set = pairs_loaded % 2;
+    if (st_ready && pairs_loaded < PAIRS && set_owner[set] < 0 && cycle >= set_free_at[set]) begin
+      set_owner[set] = pairs_loaded;
+      set_full[set] <= 1'b1;
+      set_pos[11 * set +: 11] <= 11'(2 * pairs_loaded);
+      for (int index = 0; index < 2; index++) begin
+        set_xpk[8 * (2 * set + index) +: 8] <= 8'(90 + 40 * index);
+        set_ymin[16 * (2 * set + index) +: 16] <= 16'd700;
+        set_ymax[16 * (2 * set + index) +: 16] <=
+          plan_zero_peak(pairs_loaded, index) ? 16'd700 : 16'd9700;
+      end
+      pairs_loaded++;
+    end
+
+    // The pass limit is taken at the pair change, just ahead of the pair's
+    // first read, so the next pair's limit is set from that read on.
+    if (rd_en && rd_addr == 8'd0 && !rd_half && !pair_open) begin
+      pair_open = 1'b1;
+      pairs_started++;
+      cfg_pass_limit <= 4'(plan_limit(pairs_started));
+    end
+
+    // ---------------------------------------------------------- lanes
+    hold_valid <= 1'b0;
+    if (bin_valid && bin_last)
+      hold_due[bin_slot] = cycle + HOLD_DELAY - 1;
+    for (int index = 0; index < 2; index++) begin
+      if (hold_due[index] == cycle) begin
+        hold_valid <= 1'b1;
+        hold_slot <= 1'(index);
+        hold_due[index] = -1;
+        pass_number[index]++;
+        red_slot = index;
+      end
+    end
+
+    // ---------------------------------------------------------- solver
+    sse_valid <= 1'b0;
+    done <= 1'b0;
+    if (red_start)
+      sse_due = cycle + SSE_DELAY - 1;
+    if (sse_due == cycle) begin
+      pair = fits_ended[red_slot];
+      sse_valid <= 1'b1;
+      if (pass_number[red_slot] == 1 || pass_number[red_slot] == plan_converge(pair, red_slot))
+        sse <= SSE_BASE;
+      else
+        sse <= 4 * SSE_BASE;
+      sse_due = -1;
+    end
+    if (cmd_valid) begin
+      done_due = cycle + (cmd_solve ? DONE_SOLVE : DONE_END) - 1;
+      if (!cmd_solve) begin
+        slot = int'(cmd_slot);
+        result = 2 * fits_ended[slot] + slot;
+        if (result < FITS)
+          passes_seen[result] = pass_number[slot];
+        pass_number[slot] = 0;
+        fits_ended[slot]++;
+        if (slot == 0)
+          pair_open = 1'b0;
+      end
+    end
+    if (done_due == cycle) begin
+      done <= 1'b1;
+      done_due = -1;
+    end
+
+    // ---------------------------------------------------------- results
+    if (res_wr) begin
+      result = words_written / 5;
+      if (result >= FITS) begin
+        fail("more results than fits");
+      end else if (res_word_last != (words_written % 5 == 4)) begin
+        fail($sformatf("res_word_last %0b on word %0d", res_word_last, words_written));
+      end else if (res_word_last) begin
+        pair = result / 2;
+        slot = result % 2;
+        passes = plan_passes(pair, slot);
+        converged = plan_converge(pair, slot) != 0;
+        failed = plan_failed(pair, slot);
+        expected = {4'h0, 4'(passes), 2'b00, failed, 3'b000, passes == plan_limit(pair), converged};
+        if (res_word !== expected)
+          fail($sformatf("result %0d (pair %0d slot %0d): fifth word %04h, expected %04h",
+                         result, pair, slot, res_word, expected));
+        if (passes_seen[result] != passes)
+          fail($sformatf("result %0d ran %0d passes, planned %0d", result, passes_seen[result],
+                         passes));
+
+        if (converged && !failed)
+          converged_passes[passes]++;
+        else
+          failed_passes[passes]++;
+        if (converged && failed)
+          converged_failed++;
+        if (res_word[5])
+          failed_fits++;
+        failed_after[result + 1] = (failed_fits > FAILED_MAX) ? FAILED_MAX : failed_fits;
+
+        // both counts move in the edge that writes the fifth word
+        if (st_results !== 16'(result + 1) || st_failed !== 8'(failed_after[result + 1]))
+          fail($sformatf("after result %0d: st_results %0d st_failed %0d, expected %0d and %0d",
+                         result, st_results, st_failed, result + 1, failed_after[result + 1]));
+      end
+      words_written++;
+      fifo_count++;
+    end
+
+    if (fifo_count > 0)
+      fifo_count--;
+    res_free <= 5'(FIFO_WORDS - fifo_count);
+
+    // counts hold between results
+    if (!(res_wr && res_word_last)
+        && (st_results !== 16'(words_written / 5)
+            || st_failed !== 8'(failed_after[words_written / 5])))
+      fail($sformatf("st_results %0d st_failed %0d between results, expected %0d and %0d",
+                     st_results, st_failed, words_written / 5, failed_after[words_written / 5]));
+
+    if (cycle > CYCLE_LIMIT) begin
+      fail($sformatf("time-out with %0d of %0d results", words_written / 5, FITS));
+      finish_run();
+    end
+  end
+
+  // ============================================================================
+  // Status reads
+  // ============================================================================
+
+  // Each read loads the ring and shifts the image out, bit 47 first. The
+  // results field names the instant, and the failed field must be the count
+  // after that many results.
+  task automatic status_read(output logic [47:0] image);
+    @(negedge clk_ring);
+    ring_load = 1'b1;
+    for (int index = 47; index >= 0; index--) begin
+      @(negedge clk_ring);
+      ring_load = 1'b0;
+      image[index] = ring_dout;
+    end
+  endtask
+
+  task automatic check_image(input logic [47:0] image);
+    int results;
+    int failed;
+    results = int'(image[15:0]);
+    failed = int'(image[33:26]);
+    reads++;
+    if (image[47:34] !== '0 || image[24] !== 1'b0 || image[23:16] !== DROPPED)
+      fail($sformatf("status image %012h: bits 47:34, busy or dropped wrong", image));
+    if (results > words_written / 5)
+      fail($sformatf("status image %012h: %0d results, only %0d written", image, results,
+                     words_written / 5));
+    else if (failed != failed_after[results])
+      fail($sformatf("status image %012h: failed %0d with %0d results, expected %0d", image,
+                     failed, results, failed_after[results]));
+    if (results > 0 && image[25] !== 1'b1)
+      fail($sformatf("status image %012h: ready low after results", image));
+    if (failed > 0 && failed < FAILED_MAX)
+      reads_counting++;
+    if (failed == FAILED_MAX)
+      reads_saturated++;
+    if (results == FITS && failed == FAILED_MAX)
+      reads_final++;
+  endtask
+
+  initial begin
+    logic [47:0] image;
+    ring_load = 1'b0;
+    wait (rst_ring_n && rst_core_n);
+    repeat (4) @(posedge clk_ring);
+    forever begin
+      status_read(image);
+      check_image(image);
+      if (words_written == 5 * FITS && reads_final >= 2)
+        finish_run();
+    end
+  end
+
+  // ============================================================================
+  // End
+  // ============================================================================
+
+  function automatic void finish_run();
+    for (int passes = 1; passes <= 9; passes++) begin
+      if (failed_passes[passes] == 0)
+        fail($sformatf("no failed fit of %0d passes", passes));
+      if (passes >= 2 && converged_passes[passes] == 0)
+        fail($sformatf("no converged fit of %0d passes", passes));
+    end
+    if (converged_failed == 0)
+      fail("no converged fit failed for a zero peak");
+    if (failed_fits <= FAILED_MAX + 1)
+      fail($sformatf("only %0d failed fits", failed_fits));
+    if (reads_counting == 0 || reads_saturated == 0)
+      fail($sformatf("status reads below saturation %0d, at saturation %0d", reads_counting,
+                     reads_saturated));
+    $display("STATUS results %0d failed fits %0d st_failed %0d reads %0d counting %0d saturated %0d",
+             words_written / 5, failed_fits, st_failed, reads, reads_counting, reads_saturated);
+    $write("STATUS passes converged");
+    for (int passes = 1; passes <= 9; passes++)
+      $write(" %0d", converged_passes[passes]);
+    $write(", failed");
+    for (int passes = 1; passes <= 9; passes++)
+      $write(" %0d", failed_passes[passes]);
+    $display("");
+    if (errors == 0)
+      $display("TEST PASS");
+    else
+      $display("TEST FAIL %0d errors", errors);
+    $finish;
+  endfunction
+
+endmodule
