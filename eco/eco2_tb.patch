--- a/tb/easelo_rnc_tb.sv
+++ b/tb/easelo_rnc_tb.sv
@@ -497,11 +497,15 @@
   endtask
 
   // CLOCK PHASE ASSERTIONS
-  // The MII clock is high while the divider is at 2 or 3, and tdm_bclk while it is at 4 to 7,
-  // so every bclk edge falls on an MII falling edge. Port data moves only on the edges given.
+  // mii_tx_clk is high while the divider is at 2 or 3, and tdm_bclk while it is at 4 to 7,
+  // so every bclk edge falls on a falling mii_tx_clk edge. Since release 1.2 mii_rx_clk runs
+  // one ring clock ahead of mii_tx_clk and is low in chip reset. Port data moves only on the
+  // edges given.
   logic mii_prev = 0;
+  logic mii_rx_prev = 0;
   logic bclk_prev = 0;
   int mii_run = 0;
+  int mii_rx_run = 0;
   int bclk_run = 0;
   bit phase_on = 0;
   int phase_seen = 0;
@@ -511,33 +515,42 @@
 
   function automatic void clock_phase_check();
     logic mii_now;
+    logic mii_rx_now;
     logic bclk_now;
     bit mii_edge;
+    bit mii_rx_edge;
     bit bclk_edge;
     mii_now = mii_tx_clk;
+    mii_rx_now = mii_rx_clk;
     bclk_now = tdm_bclk;
+    if (!rst_n && phase_on && mii_rx_now !== 1'b0) fail("mii_rx_clk is not low in chip reset");
     if (!rst_n || !phase_on) begin
       mii_prev = mii_now;
+      mii_rx_prev = mii_rx_now;
       bclk_prev = bclk_now;
       mii_run = 0;
+      mii_rx_run = 0;
       bclk_run = 0;
       phase_seen = 0;
       mii_out_prev = {mii_rxd, mii_rx_dv, mii_rx_er};
       tdm_out_prev = {tdm_dout, tdm_fsync};
       return;
     end
-    if (mii_tx_clk !== mii_rx_clk) fail("mii_tx_clk and mii_rx_clk differ");
     mii_edge = (mii_now != mii_prev);
+    mii_rx_edge = (mii_rx_now != mii_rx_prev);
     bclk_edge = (bclk_now != bclk_prev);
     if (phase_seen >= 2) begin
       phase_checks++;
-      if (mii_edge && mii_run != 2) fail($sformatf("MII clock phase lasted %0d ring clocks, expected 2", mii_run));
-      if (!mii_edge && mii_run >= 2) fail("MII clock phase is longer than 2 ring clocks");
+      if (mii_now !== mii_rx_prev) fail("mii_tx_clk does not follow mii_rx_clk by one ring clock");
+      if (mii_edge && mii_run != 2) fail($sformatf("mii_tx_clk phase lasted %0d ring clocks, expected 2", mii_run));
+      if (!mii_edge && mii_run >= 2) fail("mii_tx_clk phase is longer than 2 ring clocks");
+      if (mii_rx_edge && mii_rx_run != 2) fail($sformatf("mii_rx_clk phase lasted %0d ring clocks, expected 2", mii_rx_run));
+      if (!mii_rx_edge && mii_rx_run >= 2) fail("mii_rx_clk phase is longer than 2 ring clocks");
       if (bclk_edge && bclk_run != 4) fail($sformatf("tdm_bclk phase lasted %0d ring clocks, expected 4", bclk_run));
       if (!bclk_edge && bclk_run >= 4) fail("tdm_bclk phase is longer than 4 ring clocks");
-      if (bclk_edge && !(mii_edge && mii_now == 1'b0)) fail("tdm_bclk edge is not on a falling MII clock edge");
+      if (bclk_edge && !(mii_edge && mii_now == 1'b0)) fail("tdm_bclk edge is not on a falling mii_tx_clk edge");
       if ({mii_rxd, mii_rx_dv, mii_rx_er} != mii_out_prev && !(mii_edge && mii_now == 1'b1))
-        fail("MII receive outputs changed away from the MII clock rising edge");
+        fail("MII receive outputs changed away from the ring clock edge after the rising mii_rx_clk edge");
       if ({tdm_dout, tdm_fsync} != tdm_out_prev && !(bclk_edge && bclk_now == 1'b0))
         fail("TDM outputs changed away from the tdm_bclk falling edge");
     end
@@ -547,9 +560,12 @@
     end else begin
       mii_run++;
     end
+    if (mii_rx_edge) mii_rx_run = 1;
+    else mii_rx_run++;
     if (bclk_edge) bclk_run = 1;
     else bclk_run++;
     mii_prev = mii_now;
+    mii_rx_prev = mii_rx_now;
     bclk_prev = bclk_now;
     mii_out_prev = {mii_rxd, mii_rx_dv, mii_rx_er};
     tdm_out_prev = {tdm_dout, tdm_fsync};
--- a/tb/rnc_tb_host.svh
+++ b/tb/rnc_tb_host.svh
@@ -319,6 +319,8 @@
       for (int i = 0; i < 7; i++) bytes.push_back(8'h55);
       bytes.push_back(8'hD5);
       foreach (frame.b[i]) bytes.push_back(frame.b[i]);
+      // Launched from mii_tx_clk alone. Since release 1.2 mii_rx_clk rises one ring clock
+      // before the edge where the chip samples these pins.
       @(posedge mii_tx_clk);
       #5;
       foreach (bytes[i]) begin
@@ -355,7 +357,8 @@
     mii_gap = 100;
   end
 
-  always @(negedge mii_rx_clk) begin
+  // Sampled at the rising mii_rx_clk edge, three ring clocks after the outputs were launched
+  always @(posedge mii_rx_clk) begin
     if (!rst_n || !powered_up || !mii_monitor_on) begin
       mii_nibbles.delete();
       mii_gap = 100;
