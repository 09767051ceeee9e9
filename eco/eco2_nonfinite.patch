ECO 2: each slice flags an infinite or NaN output value, and the top shows it as ERROR.NONFINITE

--- a/rtl/smb_clear_core.sv
+++ b/rtl/smb_clear_core.sv
@@ -1,25 +1,30 @@
 // Error flags and clear, core side
 
 module smb_clear_core #(
-  parameter int FLAGS = 1
+  parameter int FLAGS = 2,
+  parameter int SLICES = 4
 ) (
-  input  logic             clk,
-  input  logic             core_reset,
+  input  logic              clk,
+  input  logic              core_reset,
 
-  // Flag events
-  input  logic [FLAGS-1:0] flag_set,
-  output logic [FLAGS-1:0] flags,
+  // Flag events, the last flag from the slices
+  input  logic [FLAGS-2:0]  flag_set,
+  input  logic [SLICES-1:0] nonfinite,
+  output logic [FLAGS-1:0]  flags,
 
   // Clear handshake from the fabric
-  input  logic             clear_request,
-  input  logic [FLAGS-1:0] clear_mask,
-  output logic             clear_acknowledge
+  input  logic              clear_request,
+  input  logic [FLAGS-1:0]  clear_mask,
+  output logic              clear_acknowledge
 );
 
-  logic             request;
-  logic             request_seen;
-  logic             clear;
-  logic [FLAGS-1:0] clear_bits;
+  logic              request;
+  logic              request_seen;
+  logic              clear;
+  logic [FLAGS-1:0]  clear_bits;
+  logic [FLAGS-2:0]  event_flags;
+  logic [SLICES-1:0] nonfinite_seen;
+  logic              nonfinite_flag;
 
   // Synchronize the request
   smb_sync #(
@@ -47,10 +52,24 @@
   // Keep a flag that sets in the cycle of its clear
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      flags <= '0;
+      event_flags <= '0;
+      nonfinite_seen <= '0;
     end else begin
-      flags <= (flags & ~clear_bits) | flag_set;
+      event_flags <= (event_flags & ~clear_bits[FLAGS-2:0]) | flag_set;
+      nonfinite_seen <= (nonfinite_seen & ~{SLICES{clear_bits[FLAGS-1]}}) | nonfinite;
     end
   end
 
+  // Register the OR of the slice flags for the crossing
+  // A slice flag that sets in the cycle that clears another would let a plain OR pulse low at the fabric's synchronizer.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      nonfinite_flag <= 1'b0;
+    end else begin
+      nonfinite_flag <= |nonfinite_seen;
+    end
+  end
+
+  assign flags = {nonfinite_flag, event_flags};
+
 endmodule
--- a/rtl/smb_slice.sv
+++ b/rtl/smb_slice.sv
@@ -27,7 +27,9 @@
 
   output logic                   out_valid,
   output logic [31:0]            out_data,
-  input  logic                   out_pop
+  input  logic                   out_pop,
+
+  output logic                   nonfinite
 );
 
   // Stage k holds a beat k edges after the input register took it.
@@ -244,4 +246,13 @@
     .out_pop   (out_pop)
   );
 
+  // Flag a word that leaves with an infinite or NaN value in either half
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      nonfinite <= 1'b0;
+    end else begin
+      nonfinite <= out_valid && out_pop && (out_data[30:23] == 8'hff || out_data[14:7] == 8'hff);
+    end
+  end
+
 endmodule
--- a/rtl/smb_top.sv
+++ b/rtl/smb_top.sv
@@ -37,7 +37,7 @@
   output logic [24:0]  scan_out
 );
 
-  localparam int ERROR_FLAGS = 1;
+  localparam int ERROR_FLAGS = 2;
 
   logic                   reset_request;
   logic                   core_reset;
@@ -86,6 +86,7 @@
   logic [3:0]             out_valid;
   logic [127:0]           out_data;
   logic [3:0]             out_pop;
+  logic [3:0]             nonfinite;
   logic                   word_sent;
   logic                   row_sent;
   logic                   gather_busy;
@@ -230,7 +231,8 @@
     .beat_data        (beat_data[63:0]),
     .out_valid        (out_valid[0]),
     .out_data         (out_data[31:0]),
-    .out_pop          (out_pop[0])
+    .out_pop          (out_pop[0]),
+    .nonfinite        (nonfinite[0])
   );
 
   smb_slice u_slice1 (
@@ -255,7 +257,8 @@
     .beat_data        (beat_data[127:64]),
     .out_valid        (out_valid[1]),
     .out_data         (out_data[63:32]),
-    .out_pop          (out_pop[1])
+    .out_pop          (out_pop[1]),
+    .nonfinite        (nonfinite[1])
   );
 
   smb_slice u_slice2 (
@@ -280,7 +283,8 @@
     .beat_data        (beat_data[191:128]),
     .out_valid        (out_valid[2]),
     .out_data         (out_data[95:64]),
-    .out_pop          (out_pop[2])
+    .out_pop          (out_pop[2]),
+    .nonfinite        (nonfinite[2])
   );
 
   smb_slice u_slice3 (
@@ -305,7 +309,8 @@
     .beat_data        (beat_data[255:192]),
     .out_valid        (out_valid[3]),
     .out_data         (out_data[127:96]),
-    .out_pop          (out_pop[3])
+    .out_pop          (out_pop[3]),
+    .nonfinite        (nonfinite[3])
   );
 
   // Output gather
@@ -350,6 +355,7 @@
     .clk              (clk),
     .core_reset       (core_reset),
     .flag_set         (tag_error),
+    .nonfinite        (nonfinite),
     .flags            (error_flags),
     .clear_request    (clear_request),
     .clear_mask       (clear_mask),
