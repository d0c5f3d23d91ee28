--- a/rtl/kano_counters.sv
+++ b/rtl/kano_counters.sv
@@ -15,6 +15,9 @@
 
   localparam int COUNTERS = 7;
 
+  // dropped and framing hold once bit 31 is set, so a large loss never reads as a small count (Kano-GRD interface, Counters)
+  localparam logic [COUNTERS-1:0] HELD = 7'b101_0000;
+
   logic [6:0]  increment [COUNTERS];
   logic [31:0] count [COUNTERS];
 
@@ -33,7 +36,7 @@
 
     kano_clock_gate gate (
       .clk        (clk),
-      .enable     (reset || increment[i] != 7'd0),
+      .enable     (reset || (increment[i] != 7'd0 && !(HELD[i] && value[31]))),
       .test_enable(scan_en),
       .clk_gated  (counter_clock)
     );
