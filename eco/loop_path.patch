--- a/rtl/claytonia_ddc.sv
+++ b/rtl/claytonia_ddc.sv
@@ -99,6 +99,7 @@
   logic        nco_enable;
   logic [6:0]  ifbin;
   logic [6:0]  ifbin_next;
+  logic [6:0]  ifbin_pending;
   logic [3:0]  pshift;
   logic [3:0]  ishift;
   logic        apply;
@@ -286,7 +287,9 @@
     .loop_enable          (loop_enable),
     .pshift               (pshift),
     .ishift               (ishift),
+    .ifbin                (ifbin),
     .ifbin_next           (ifbin_next),
+    .ifbin_pending        (ifbin_pending),
     .apply                (apply),
     .load_init            (load_init),
     .init                 (init),
@@ -320,6 +323,7 @@
     .nco_enable           (nco_enable),
     .ifbin                (ifbin),
     .ifbin_next           (ifbin_next),
+    .ifbin_pending        (ifbin_pending),
     .pshift               (pshift),
     .ishift               (ishift),
     .apply                (apply),
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -19,6 +19,7 @@
   output logic        nco_enable,
   output logic [6:0]  ifbin,
   output logic [6:0]  ifbin_next,
+  output logic [6:0]  ifbin_pending,
   output logic [3:0]  pshift,
   output logic [3:0]  ishift,
   output logic        apply,
@@ -107,6 +108,7 @@
     .nco_enable           (nco_enable),
     .ifbin                (ifbin),
     .ifbin_next           (ifbin_next),
+    .ifbin_pending        (ifbin_pending),
     .pshift               (pshift),
     .ishift               (ishift),
     .apply                (apply),
--- a/rtl/ring_settings.sv
+++ b/rtl/ring_settings.sv
@@ -22,6 +22,7 @@
   output logic        nco_enable,
   output logic [6:0]  ifbin,
   output logic [6:0]  ifbin_next,
+  output logic [6:0]  ifbin_pending,
   output logic [3:0]  pshift,
   output logic [3:0]  ishift,
   output logic        apply,
@@ -110,8 +111,10 @@
   end
 
   // Present the new settings to the loop
-  // load_init is gated with apply because the holding registers have no reset.
+  // load_init is gated with apply because the holding registers have no reset. ifbin_pending is not gated and is
+  // unknown until the first capture, so the loop must select it with apply only.
   assign ifbin_next = apply ? hold_ifbin : ifbin;
+  assign ifbin_pending = hold_ifbin;
   assign load_init = apply && hold_control[2];
   assign init = hold_init;
 
--- a/rtl/tracking_loop.sv
+++ b/rtl/tracking_loop.sv
@@ -8,7 +8,9 @@
   input  logic        loop_enable,
   input  logic [3:0]  pshift,
   input  logic [3:0]  ishift,
+  input  logic [6:0]  ifbin,
   input  logic [6:0]  ifbin_next,
+  input  logic [6:0]  ifbin_pending,
   input  logic        apply,
   input  logic        load_init,
   input  logic [15:0] init,
@@ -75,58 +77,68 @@
   // E2 integrator with clamp
   logic               load_initial;
   logic signed [34:0] integrator;
-  logic signed [34:0] addend_a;
-  logic signed [34:0] addend_b;
   logic signed [34:0] integrator_sum;
-  logic signed [7:0]  integrator_low_bins;
-  logic signed [7:0]  integrator_high_bins;
-  logic [35:0]        wide_a;
-  logic [35:0]        wide_b;
-  logic [35:0]        below_bias;
-  logic [35:0]        above_bias;
-  logic [35:0]        below_sum;
-  logic [35:0]        below_majority;
-  logic [35:0]        above_sum;
-  logic [35:0]        above_majority;
-  logic [35:0]        below_total;
-  logic [35:0]        above_total;
-  logic               integrator_below;
-  logic               integrator_above;
+  logic signed [34:0] initial_value;
+  logic [35:0]        wide_integrator;
+  logic [35:0]        wide_step;
+  logic signed [34:0] running_current;
+  logic signed [34:0] running_pending;
+  logic signed [34:0] initial_pending;
   logic signed [34:0] integrator_next;
   logic signed [20:0] proportional;
 
+  // Clamp a value to the limits of an IF bin
+  // The limits are tested with carry-save sums of the value's two addends, beside the main adder and off its carry
+  // path.
+  function automatic logic signed [34:0] clamp_to_bin(input logic signed [34:0] value, input logic [35:0] wide_a,
+                                                      input logic [35:0] wide_b, input logic [6:0] bin);
+    logic [35:0] below_bias;
+    logic [35:0] above_bias;
+    logic [35:0] below_majority;
+    logic [35:0] above_majority;
+    logic [35:0] below_total;
+    logic [35:0] above_total;
+
+    below_bias = {9'({2'b00, bin}) - 9'd31, 27'd0};
+    above_bias = {9'({2'b00, bin}) - 9'd98, 27'h7ffffff};
+
+    below_majority = (wide_a & wide_b) | (wide_a & below_bias) | (wide_b & below_bias);
+    below_total = (wide_a ^ wide_b ^ below_bias) + {below_majority[34:0], 1'b0};
+
+    above_majority = (wide_a & wide_b) | (wide_a & above_bias) | (wide_b & above_bias);
+    above_total = (wide_a ^ wide_b ^ above_bias) + {above_majority[34:0], 1'b0};
+
+    if (below_total[35]) begin
+      return {8'sd31 - 8'($signed({1'b0, bin})), 27'd0};
+    end else if (!above_total[35]) begin
+      return {8'sd97 - 8'($signed({1'b0, bin})), 27'd0};
+    end else begin
+      return value;
+    end
+  endfunction
+
   assign load_initial = apply && load_init;
-  assign addend_a = load_initial ? {init, 19'd0} : integrator;
-  assign addend_b = load_initial ? '0 : integral_step;
-  // Within the clamp |I| stays under 98 bins and a step adds at most 8, so 35 bits cannot overflow
-  assign integrator_sum = addend_a + addend_b;
 
-  assign integrator_low_bins = 8'sd31 - 8'($signed({1'b0, ifbin_next}));
-  assign integrator_high_bins = 8'sd97 - 8'($signed({1'b0, ifbin_next}));
+  // Within the clamp |I| stays under 98 bins and a step adds at most 8, so 35 bits cannot overflow
+  assign integrator_sum = integrator + integral_step;
+  assign initial_value = {init, 19'd0};
 
-  // Test the limits with carry-save sums beside the main adder, off its carry path
-  assign wide_a = 36'(addend_a);
-  assign wide_b = 36'(addend_b);
-  assign below_bias = {9'({2'b00, ifbin_next}) - 9'd31, 27'd0};
-  assign above_bias = {9'({2'b00, ifbin_next}) - 9'd98, 27'h7ffffff};
-
-  assign below_sum = wide_a ^ wide_b ^ below_bias;
-  assign below_majority = (wide_a & wide_b) | (wide_a & below_bias) | (wide_b & below_bias);
-  assign below_total = below_sum + {below_majority[34:0], 1'b0};
-  assign integrator_below = below_total[35];
-
-  assign above_sum = wide_a ^ wide_b ^ above_bias;
-  assign above_majority = (wide_a & wide_b) | (wide_a & above_bias) | (wide_b & above_bias);
-  assign above_total = above_sum + {above_majority[34:0], 1'b0};
-  assign integrator_above = !above_total[35];
+  // Clamp the running sum to the current and the pending bin, and the initial value to the pending bin
+  assign wide_integrator = 36'(integrator);
+  assign wide_step = 36'(integral_step);
+  assign running_current = clamp_to_bin(integrator_sum, wide_integrator, wide_step, ifbin);
+  assign running_pending = clamp_to_bin(integrator_sum, wide_integrator, wide_step, ifbin_pending);
+  assign initial_pending = clamp_to_bin(initial_value, 36'(initial_value), 36'd0, ifbin_pending);
 
+  // Select the result at the D pins
+  // apply comes late from the frame-end decode, so it picks among finished results instead of steering the adder.
   always_comb begin
-    if (integrator_below) begin
-      integrator_next = {integrator_low_bins, 27'd0};
-    end else if (integrator_above) begin
-      integrator_next = {integrator_high_bins, 27'd0};
+    if (load_initial) begin
+      integrator_next = initial_pending;
+    end else if (apply) begin
+      integrator_next = running_pending;
     end else begin
-      integrator_next = integrator_sum;
+      integrator_next = running_current;
     end
   end
 
