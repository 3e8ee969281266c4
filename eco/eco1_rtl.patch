--- a/rtl/rnc_core.sv
+++ b/rtl/rnc_core.sv
@@ -147,8 +147,21 @@
   logic       ev_lock_lost_r;
 
   // The last node feeds its own forward output back into the return receiver.
+  // A change of the loopback select counts as a loss of signal for the return
+  // receiver in the clock after it, so that the receiver hunts on the new
+  // stream at once and the return direction enters bypass (release 1.1).
+  logic loopback_q;
+
+  always_ff @(posedge clk or negedge rst_dp_n) begin
+    if (!rst_dp_n) begin
+      loopback_q <= 1'b0;
+    end else begin
+      loopback_q <= loopback;
+    end
+  end
+
   assign ret_rxd = loopback ? f_txd_q : ds_rxd;
-  assign ret_sd  = loopback | ds_sd_s;
+  assign ret_sd  = (loopback | ds_sd_s) & ~(loopback ^ loopback_q);
 
   rnc_ring_rx u_rx_fwd (
     .clk          (clk),
