diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-24 15:21:47.149582193 +0000
+++ b/doc/specification.rst	2026-12-24 15:21:50.514994635 +0000
@@ -37,7 +37,7 @@
      - four-lane 128-point radix-2\ :sup:`2` FFT, natural order in, bit-reversed order out
    * - bin quantizer
      - ``bin_quant``
-     - drops the FFT's three extra fraction bits, a pipeline stage of its own
+     - rounds off the FFT's three extra fraction bits and saturates, a pipeline stage of its own
    * - bin buffer
      - ``bin_buffer``
      - eight ``fakeram7_64x21`` as four banks in ping and pong, the read address generator and the bank-to-lane crossbar
@@ -191,10 +191,11 @@
 Bin quantizer
 ~~~~~~~~~~~~~
 
-``bin_quant`` takes the W+3-bit FFT output and returns ``v >>> 3`` on each component. A result of -2\ :sup:`W-1` is replaced
-by -(2\ :sup:`W-1` - 1) and sets the flag. The flag of the FFT word is passed on. The three dropped bits are not read, so
-synthesis removes them and the logic that only they use. The stage is a pipeline register of its own, and its paths keep at
-least 300 ps of setup slack at SS so that the later rounding change fits.
+``bin_quant`` takes the W+3-bit FFT output and rounds each component ``v`` to W bits by convergent rounding (halves to
+even). With ``f = v & 7``, the rounded value is ``(v >>> 3) + 1`` when f is 5 to 7, or when f is 4 and ``v >>> 3`` is odd,
+and ``v >>> 3`` otherwise. Its range is -2\ :sup:`W-1` to 2\ :sup:`W-1`, and the result is ``symsat_W`` of it, so both ends
+are limited to +-(2\ :sup:`W-1` - 1). A saturation of either component sets the flag, and the flag of the FFT word is
+passed on. The stage is a pipeline register of its own, and its paths keep at least 300 ps of setup slack at SS.
 
 Bin buffer
 ~~~~~~~~~~
@@ -654,4 +655,5 @@
 The change is made as an ECO on the frozen, signed-off database, and the outline, pins and macros stay where they are. It
 is held in ``eco/bin_quant_rounding.patch``. ``make eco`` exports the committed tree, applies the patch to that copy and
 builds the ECO from it, and the copy's RTL, model, unit bench and bin quantizer text then describe the rounding. You sign
-off the result with ``signoff/ddc_eco.toml``. The rest of this specification describes the design before the change.
+off the result with ``signoff/ddc_eco.toml``. This copy of the specification is the patched one and describes the design
+with the change.
diff -ruN a/model/ddc_arith.py b/model/ddc_arith.py
--- a/model/ddc_arith.py	2026-12-24 15:21:00.000000000 +0000
+++ b/model/ddc_arith.py	2026-12-24 15:21:47.173824189 +0000
@@ -187,14 +187,18 @@
 # Bin quantizer
 
 def bin_quant(re, im, flag, width):
-    re = np.asarray(re, dtype=np.int64) >> 3
-    im = np.asarray(im, dtype=np.int64) >> 3
-    low = -(1 << (width - 1))
-    fix_re = re == low
-    fix_im = im == low
-    re = np.where(fix_re, low + 1, re)
-    im = np.where(fix_im, low + 1, im)
-    return re, im, np.asarray(flag, dtype=bool) | fix_re | fix_im
+    """Convergent rounding of the three fraction bits, then symsat to width bits. Either limit sets the flag."""
+    results = []
+    events = np.asarray(flag, dtype=bool)
+    for value in (re, im):
+        value = np.asarray(value, dtype=np.int64)
+        whole = value >> 3
+        fraction = value & 7
+        up = (fraction > 4) | ((fraction == 4) & ((whole & 1) == 1))
+        rounded, saturated = symsat(whole + up, width)
+        results.append(rounded)
+        events = events | saturated
+    return results[0], results[1], events
 
 
 def pack_bin_word(re, im, flag, width):
diff -ruN a/rtl/bin_quant.sv b/rtl/bin_quant.sv
--- a/rtl/bin_quant.sv	2026-12-24 15:21:00.000000000 +0000
+++ b/rtl/bin_quant.sv	2026-12-24 15:21:47.174216313 +0000
@@ -15,25 +15,37 @@
   output logic [3:0][2*W:0]   out_word
 );
 
-  localparam logic [W-1:0] LOWEST = {1'b1, (W-1)'(0)};
+  localparam logic [W:0] HIGHEST = {2'b01, (W-1)'(0)};
+  localparam logic [W:0] LOWEST = {2'b11, (W-1)'(0)};
+  localparam logic [W-1:0] LIMIT_HIGH = {1'b0, {(W-1){1'b1}}};
   localparam logic [W-1:0] LIMIT_LOW = {1'b1, (W-2)'(0), 1'b1};
 
   logic [3:0][2*W:0] next_word;
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
-    logic [W-1:0] truncated_re;
-    logic [W-1:0] truncated_im;
-    logic         lowest_re;
-    logic         lowest_im;
-
-    // drop the three fraction bits and lift the one asymmetric value
-    assign truncated_re = in_re[lane][W+2:3];
-    assign truncated_im = in_im[lane][W+2:3];
-    assign lowest_re = truncated_re == LOWEST;
-    assign lowest_im = truncated_im == LOWEST;
-    assign next_word[lane] = {in_flag[lane] | lowest_re | lowest_im,
-                              lowest_re ? LIMIT_LOW : truncated_re,
-                              lowest_im ? LIMIT_LOW : truncated_im};
+    logic         round_re;
+    logic         round_im;
+    logic [W:0]   rounded_re;
+    logic [W:0]   rounded_im;
+    logic         high_re;
+    logic         high_im;
+    logic         low_re;
+    logic         low_im;
+
+    // round half to even on the three fraction bits
+    assign round_re = in_re[lane][2] & (in_re[lane][3] | in_re[lane][1] | in_re[lane][0]);
+    assign round_im = in_im[lane][2] & (in_im[lane][3] | in_im[lane][1] | in_im[lane][0]);
+    assign rounded_re = {in_re[lane][W+2], in_re[lane][W+2:3]} + (W+1)'(round_re);
+    assign rounded_im = {in_im[lane][W+2], in_im[lane][W+2:3]} + (W+1)'(round_im);
+
+    // saturate symmetrically and flag both limits
+    assign high_re = rounded_re == HIGHEST;
+    assign high_im = rounded_im == HIGHEST;
+    assign low_re = rounded_re == LOWEST;
+    assign low_im = rounded_im == LOWEST;
+    assign next_word[lane] = {in_flag[lane] | high_re | high_im | low_re | low_im,
+                              high_re ? LIMIT_HIGH : low_re ? LIMIT_LOW : rounded_re[W-1:0],
+                              high_im ? LIMIT_HIGH : low_im ? LIMIT_LOW : rounded_im[W-1:0]};
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/tests/unit/bin_quant_tb.sv b/tests/unit/bin_quant_tb.sv
--- a/tests/unit/bin_quant_tb.sv	2026-12-24 15:21:00.000000000 +0000
+++ b/tests/unit/bin_quant_tb.sv	2026-12-24 15:21:47.174491528 +0000
@@ -44,10 +44,16 @@
   int    received = 0;
   int    mismatches = 0;
   int    errors = 0;
-  int    fixed = 0;
+  int    limited = 0;
   int    edge_count = 0;
   int    first_edge = -1;
 
+  logic [3:0] flag_delayed;
+
+  always @(posedge clk) begin
+    flag_delayed <= in_flag;
+  end
+
   always @(posedge clk) begin
     edge_count <= edge_count + 1;
     if (in_valid && in_first) begin
@@ -66,6 +72,9 @@
         $display("ERROR: latency %0d", edge_count - first_edge);
         errors++;
       end
+      for (int lane = 0; lane < 4; lane++) begin
+        limited += int'(expect_word[received][(2*W+1)*lane+2*W] && !flag_delayed[lane]);
+      end
       if (out_word !== expect_word[received]) begin
         if (mismatches < 10) begin
           $display("ERROR: line %0d: word %h, expected %h", received, out_word, expect_word[received]);
@@ -100,9 +109,6 @@
         in_re = stim_re[32 * block + t];
         in_im = stim_im[32 * block + t];
         in_flag = stim_flag[32 * block + t];
-        for (int lane = 0; lane < 4; lane++) begin
-          fixed += int'(in_re[lane][W+2:3] == {1'b1, (W-1)'(0)}) + int'(in_im[lane][W+2:3] == {1'b1, (W-1)'(0)});
-        end
         @(negedge clk);
       end
       in_valid = 1'b0;
@@ -117,8 +123,8 @@
       $display("ERROR: %0d output cycles, expected %0d", received, 32 * blocks);
       errors++;
     end
-    $display("%0d output words compared, %0d lifted components, %0d mismatches, %0d other errors", 4 * received, fixed,
-             mismatches, errors);
+    $display("%0d output words compared, %0d limited by rounding or the low end, %0d mismatches, %0d other errors",
+             4 * received, limited, mismatches, errors);
     if (mismatches == 0 && errors == 0 && received > 0) begin
       $display("PASS");
     end else begin
diff -ruN a/tests/unit/fft_vectors.py b/tests/unit/fft_vectors.py
--- a/tests/unit/fft_vectors.py	2026-12-24 15:21:00.000000000 +0000
+++ b/tests/unit/fft_vectors.py	2026-12-24 15:21:47.174712472 +0000
@@ -125,13 +125,16 @@
             fft_files["out_flag"].write(f"{pack(flag[lanes], 1):x}\n")
         lifted += write_quant(out_re, out_im, flag)
 
-    # random quantizer inputs, many at the asymmetric low end
-    limit = (1 << (width + 2)) - 2
+    # random quantizer inputs, many at either end of the range
+    limit = (1 << (width + 2)) - 1
+    rounded_up = 0
     for _ in range(24):
         parts = []
         for _ in range(2):
             values = rng.integers(-limit, limit + 1, 128)
-            parts.append(np.where(rng.random(128) < 0.3, -limit + rng.integers(0, 8, 128), values))
+            ends = np.where(rng.random(128) < 0.5, -limit + rng.integers(0, 16, 128), limit - rng.integers(0, 16, 128))
+            parts.append(np.where(rng.random(128) < 0.4, ends, values))
+            rounded_up += int(np.count_nonzero(((parts[-1] >> 3) == (1 << (width - 1)) - 1) & ((parts[-1] & 7) >= 4)))
         lifted += write_quant(parts[0], parts[1], rng.random(128) < 0.1)
 
     for handle in list(fft_files.values()) + list(quant_files.values()):
@@ -139,8 +142,9 @@
     with open(os.path.join(fft_folder, "blocks.txt"), "w") as handle:
         handle.write("\n".join(f"{n} {name}" for n, name in enumerate(names)) + "\n")
     print(f"W={width}: {len(names)} FFT blocks, twiddle saturations by pass 128/32/8: "
-          f"{saturations[0]}/{saturations[1]}/{saturations[2]}, {lifted} quantizer words lifted")
-    if min(saturations) == 0 or lifted == 0:
+          f"{saturations[0]}/{saturations[1]}/{saturations[2]}, {lifted} quantizer words limited, "
+          f"{rounded_up} components rounded up to the limit")
+    if min(saturations) == 0 or lifted == 0 or rounded_up == 0:
         sys.exit(f"W={width}: a saturation case is missing")
 
 
