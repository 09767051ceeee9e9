ECO 1: a fully masked row gives s = +0

--- a/rtl/smb_stats_scale.sv
+++ b/rtl/smb_stats_scale.sv
@@ -91,6 +91,7 @@
   logic [31:0]          forward_max;
   logic [31:0]          running_max;
   logic                 greater;
+  logic                 masked;
   logic [31:0]          larger;
   logic [31:0]          smaller;
   logic [31:0]          operand_larger;
@@ -223,10 +224,15 @@
     end
   end
 
+  // Give a fully masked row s = +0
+  // Two maxima of -inf would give d = NaN. Clearing the sign of smaller gives d = +inf
+  // instead, and the exp unit, which ignores the sign of d, returns +0.
+  assign masked = entry_max == FP_NEG_INF && running_max == FP_NEG_INF;
+
   // Register the subtract operands
   always_ff @(posedge clk) begin
     operand_larger <= larger;
-    operand_smaller <= smaller;
+    operand_smaller <= {smaller[31] && !masked, smaller[30:0]};
   end
 
   // Form d = smaller - larger, then s = exp(d)
