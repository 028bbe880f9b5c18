--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -36,17 +36,22 @@
   end
 
   // E1 gains
+  logic               error_taken;
   logic signed [34:0] error_wide;
   logic signed [20:0] error_scaled;
   logic signed [34:0] integral_step;
   logic signed [20:0] proportional_step;
   logic               step_valid;
 
+  // Drop the no-estimate word
+  // The word is compared behind the pin flops, because the east input budget leaves no room ahead of them.
+  assign error_taken = error_valid && error_word != 16'h8000;
+
   assign error_wide = 35'($signed(error_word));
   assign error_scaled = 21'($signed({error_word, 4'b0000})) >>> pshift;
 
   always_ff @(posedge clk) begin
-    if (error_valid && loop_enable) begin
+    if (error_taken && loop_enable) begin
       integral_step <= error_wide <<< (4'd15 - ishift);
     end else begin
       integral_step <= '0;
@@ -54,7 +59,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (error_valid) begin
+    if (error_taken) begin
       proportional_step <= loop_enable ? error_scaled : '0;
     end
   end
@@ -63,7 +68,7 @@
     if (rst) begin
       step_valid <= 1'b0;
     end else begin
-      step_valid <= error_valid;
+      step_valid <= error_taken;
     end
   end
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -39,7 +39,7 @@
      - in
      - 1
      - clk
-     - ``cr_err`` is taken in each cycle in which this is 1
+     - ``cr_err`` is taken in each cycle in which this is 1, unless it is the no-estimate word 0x8000
    * - ``bb_i``, ``bb_q``
      - out
      - 10, 10
@@ -123,6 +123,11 @@
 output, from edge n+10. The bin offset that it causes reaches the bin-buffer address logic at edge n+5 and applies to every
 block whose read starts at edge n+6 or later.
 
+The carrier-recovery block marks a block for which it has no estimate with the word 0x8000 (-32768) and ``cr_err_valid``
+at 1. The block drops that word exactly as if ``cr_err_valid`` were 0 in its cycle: the integrator, the proportional
+term, the bin offset and the NCO do not change because of it, whatever ``loop_enable`` is. Every other code, 0x8001
+(-32767) included, is taken as above. A no-estimate word in the first cycle after a reset is dropped as well.
+
 Register ring
 -------------
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -335,6 +335,11 @@
    * - E10
      - ``bb_i``, ``bb_q``, ``bb_valid``, ``bb_marker`` output flops at the pins
 
+The no-estimate word 0x8000 is compared behind the pin flops, between E0 and E1, because the east input budget leaves
+under 290 ps inside the block and no room ahead of them. With ``err`` at 0x8000 the valid bit counts as 0 from E1 on:
+``ierr`` is 0, ``P`` holds, and the step and the bin offset do not change. Any other value, 0x8001 included, is
+taken.
+
 An error word sampled at E0 changes the output first at E10, a latency of 10 cycles against the limit of 12. E10 is a
 register stage without logic, so the output flops sit at the pins with a full cycle for the east budget.
 
--- a/model/ddc_model.py
+++ b/model/ddc_model.py
@@ -20,6 +20,7 @@
                     "ifbin": 64, "init": 0, "pshift": 4, "ishift": 8}
 
 BIN_SHIFT = 27
+NO_ESTIMATE = -0x8000
 PHASE_STEP_FACTOR = 7
 PHASE_MODULO = 1 << arith.PHASE_BITS
 
@@ -297,14 +298,16 @@
         integral_error_before = self.integral_error
         proportional_error_before = self.proportional_error
         error_valid_delayed_before = self.error_valid_delayed
-        if self.error_valid:
+        # Drop the no-estimate word as a cycle without a word
+        error_taken = self.error_valid and self.error_word != NO_ESTIMATE
+        if error_taken:
             if active["loop_enable"]:
                 self.integral_error = self.error_word << (15 - active["ishift"])
                 self.proportional_error = (self.error_word << 4) >> active["pshift"]
             else:
                 self.integral_error = 0
                 self.proportional_error = 0
-        self.error_valid_delayed = self.error_valid
+        self.error_valid_delayed = error_taken
         if apply and next_active["load_init"]:
             self.integrator = clamp_integrator(next_active["init"] << 19, ifbin_next)
             self.proportional = 0
@@ -327,7 +330,7 @@
         self.offset_pipe = [offset_before, offset_pipe_before[0]]
 
         # Pin flops E0 and frame counter
-        self.error_word = int(stimulus["cr_err"][k])
+        self.error_word = arith.to_signed(stimulus["cr_err"][k], 16)
         self.error_valid = int(stimulus["cr_err_valid"][k])
         self.counter = edge % arith.FRAME
         self.active = next_active
--- a/tests/scenarios.py
+++ b/tests/scenarios.py
@@ -778,7 +778,7 @@
     j = clear_of_coincidence(j, 12)
     j = case.configure(j, load_init=1, init=bins_to_init(20), pshift=0, ishift=15)
     first = clk_after_ring(j)
-    extremes = [32767, -32768, 16384, -16384, 32767, 0, -32768, 1, -1]
+    extremes = [32767, -32767, 16384, -16384, 32767, 0, -32767, 1, -1]
     for i, k in enumerate(range(cycle0 + 100, 1500, 48)):
         case.error_word(k, extremes[i % len(extremes)])
     for k in range(cycle0 + 120, 1500, 48):
@@ -820,6 +820,93 @@
     return case
 
 
+# Error-word codes at both ends of the range
+NO_ESTIMATE = -0x8000
+HIGHEST = 0x7FFF
+LOWEST = -0x7FFF
+
+
+def no_estimate():
+    case = Case("no_estimate", 2800, 112, "no-estimate words 0x8000 back to back beside 0x8001, 0x7FFF and 0x0000, "
+                "loop on and off, in the first cycle after each reset")
+    cycle0, j = case.start()
+    n = case.n_clk
+    samples = 100.0 * np.real(carrier(np.full(4 * n, 64.2)))
+    case.signal(0, n, samples)
+    absent = NO_ESTIMATE
+
+    def burst(k, words):
+        for index, word in enumerate(words):
+            case.error_word(k + index, word)
+        return k + len(words)
+
+    def traffic(k, last, groups):
+        for words in groups:
+            k = burst(k, words) + int(case.rng.integers(6, 30))
+        if k > last:
+            raise ValueError(f"no_estimate: traffic runs to line {k}, past {last}")
+        return k
+
+    def absent_run(first, last):
+        for k in range(first, last):
+            case.error_word(k, absent)
+
+    # At integral shift 5 a full-scale word moves the integrator by a quarter bin, so a wrong decision shifts the
+    # phase for good and a few of them move the bin offset.
+    mixed = [[absent, absent], [HIGHEST, absent, absent, absent, 0], [absent, LOWEST, absent],
+             [0, absent, absent, absent, absent, HIGHEST], [LOWEST, absent, absent, LOWEST], [absent, 0, absent],
+             [HIGHEST, absent, HIGHEST, absent, absent, HIGHEST], [absent, absent, absent, LOWEST, 0],
+             [HIGHEST, 0, absent, absent, HIGHEST, 0]]
+    climb = [[HIGHEST, absent, HIGHEST, absent, HIGHEST, absent, HIGHEST]] * 3
+    descent = [[LOWEST, absent, LOWEST, absent, LOWEST, absent, LOWEST]] * 3
+
+    # codes one bit away from 0x8000, each taken, then undone
+    neighbours = [[absent, arith.to_signed(0x8000 ^ (1 << bit), 16), absent, HIGHEST] for bit in range(16)]
+
+    # first cycle after the power-up reset, default gains
+    burst(cycle0 - 1, [absent, absent, absent, LOWEST, absent, 0, absent])
+    j = clear_of_coincidence(j, 12)
+    j = case.configure(j, pshift=4, ishift=5)
+
+    # loop enabled
+    k = traffic(cycle0 + 260, 1100, climb + mixed + neighbours[:8] + descent + neighbours[8:] + [[HIGHEST]])
+
+    # Load an initial frequency under a run of no-estimate words. P is cleared at the apply and must stay at 0,
+    # although the last word taken before it was 0x7FFF.
+    j = clear_of_coincidence(ring_after_clk(k), 12)
+    j = case.configure(j, load_init=1, init=bins_to_init(-1.25), pshift=4, ishift=5)
+    absent_run(clk_after_ring(j - 1), clk_after_ring(j) + 70)
+    k = clk_after_ring(j) + 110
+    k = burst(k, [absent] * 6) + 30
+    k = traffic(k, 1500, climb[:2] + mixed[:4])
+
+    # loop disabled, with the apply inside a run of no-estimate words
+    j = clear_of_coincidence(ring_after_clk(k), 12)
+    j = case.configure(j, loop=0, pshift=4, ishift=5)
+    absent_run(clk_after_ring(j - 1), clk_after_ring(j) + 70)
+    k = traffic(clk_after_ring(j) + 90, 1900, mixed)
+    j = clear_of_coincidence(ring_after_clk(k), 12)
+    j = case.configure(j, pshift=4, ishift=5)
+    absent_run(clk_after_ring(j - 1), clk_after_ring(j) + 70)
+    k = traffic(clk_after_ring(j) + 90, 2150, descent[:1] + mixed[4:])
+
+    # ring_rst_n alone, no-estimate words over its release in both domains
+    j = clear_of_coincidence(ring_after_clk(k), 12)
+    ring_end = case.ring_reset(j, MIN_RESET_RING_LINES)
+    first = clk_after_ring(j + MIN_RESET_RING_LINES) - 1
+    case.error_word(first - 1, HIGHEST)
+    absent_run(first, clk_after_ring(ring_end) + 8)
+    case.error_word(clk_after_ring(ring_end) + 8, LOWEST)
+    k = traffic(clk_after_ring(ring_end) + 30, 2350, mixed[:3])
+
+    # rst_n alone, back to the default gains
+    j = clear_of_coincidence(ring_after_clk(k), 10)
+    cycle0 = case.clk_reset(clk_after_ring(j), MIN_RESET_CLK_LINES)
+    burst(cycle0 - 2, [HIGHEST, absent, absent, absent, LOWEST, absent, 0])
+    traffic(cycle0 + 260, n - 40, climb + mixed + descent)
+    return case
+
+
 # Period-8 patterns for W = 9, so that the window of centre 64 holds bins 32 and 64 and exact zeros
 # bins 64 and 32 are 123 and 148, and only their sum in the first IFFT butterfly passes 255
 FIRST_BUTTERFLY_PATTERN = [127, 60, -60, -60, 0, -60, -60, 60]
@@ -955,7 +1042,7 @@
 def scenarios(width=FFT_WIDTH, clk_period=NOMINAL_CLK_PS):
     set_clk_period(clk_period)
     cases = [workload(), latency(), ramp(), clamp(), fullscale(width), ring(), reset_clk(), reset_ring(), reset_both(),
-             integrator(), nco_range(), load_pair()]
+             integrator(), nco_range(), load_pair(), no_estimate()]
     return [case.as_dict() for case in cases]
 
 
--- a/tests/unit/nco_vectors.py
+++ b/tests/unit/nco_vectors.py
@@ -174,7 +174,8 @@
         integral_step, proportional_step = new_integral, new_proportional
         integrator, proportional = new_integrator, new_prop
         error_word = int(stim["cr_err"][k])
-        error_valid = int(stim["cr_err_valid"][k])
+        # Drop the no-estimate word
+        error_valid = int(stim["cr_err_valid"][k] and error_word != -0x8000)
         if integrator != line["integ"] or proportional != line["prop"]:
             mismatches += 1
     return mismatches
--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+case=reset_both",
       "+case=integrator",
       "+case=nco_range",
-      "+case=load_pair"
+      "+case=no_estimate"
     ]
   },
   "spec": "doc/specification.rst",
