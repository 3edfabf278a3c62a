--- a/rtl/mvm_bist_ring.sv
+++ b/rtl/mvm_bist_ring.sv
@@ -46,8 +46,11 @@
   // A start counts as busy until the core has taken it, so that software
   // polling right after the start never reads the previous run's done.
   assign starting = start_request | acknowledge_ring;
-  assign busy = starting | busy_ring;
-  assign done = done_ring & ~starting;
+
+  // Done shows from the edge that loads the fail bits, one edge after the
+  // synchronized done, and busy covers the edge in between.
+  assign busy = starting | busy_ring | (done_ring & ~done_seen);
+  assign done = done_seen & ~starting;
 
   // start request, reset synchronously like every ring-side handshake register
   always_ff @(posedge ring_clk) begin
