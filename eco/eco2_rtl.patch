--- a/rtl/rnc_clock_reset.sv
+++ b/rtl/rnc_clock_reset.sv
@@ -15,6 +15,7 @@
   output logic       rst_xfer_n,
   output logic [2:0] div_cnt,
   output logic       mii_clk_out,
+  output logic       mii_rx_clk_out,
   output logic       tdm_bclk_out,
   output logic       us_tx_clk_out,
   output logic       ds_tx_clk_out
@@ -102,6 +103,19 @@
     end
   end
 
+  // MII RECEIVE CLOCK
+  // The receive clock loads the inverse of mii_clk_out, so it rises one ring
+  // clock before mii_clk_out and keeps its 50% duty cycle. The receive outputs
+  // load where mii_clk_out rises, and so change one ring clock after the
+  // rising mii_rx_clk edge (release 1.2). Chip reset holds it low.
+  always_ff @(posedge clk or negedge rst_chip_n) begin
+    if (!rst_chip_n) begin
+      mii_rx_clk_out <= 1'b0;
+    end else begin
+      mii_rx_clk_out <= !mii_clk_out;
+    end
+  end
+
   // FORWARDED TRANSMIT CLOCKS
   rnc_clock_gate u_us_tx_clk_gate (
     .clk     (ring_clk),
--- a/rtl/rnc_core.sv
+++ b/rtl/rnc_core.sv
@@ -43,6 +43,7 @@
   logic       rst_xfer_n;
   logic [2:0] div_cnt;
   logic       mii_clk_out;
+  logic       mii_rx_clk_out;
   logic       tdm_bclk_out;
   logic       dp_reset;
 
@@ -62,13 +63,14 @@
     .rst_xfer_n    (rst_xfer_n),
     .div_cnt       (div_cnt),
     .mii_clk_out   (mii_clk_out),
+    .mii_rx_clk_out (mii_rx_clk_out),
     .tdm_bclk_out  (tdm_bclk_out),
     .us_tx_clk_out (us_tx_clk),
     .ds_tx_clk_out (ds_tx_clk)
   );
 
   assign mii_tx_clk = mii_clk_out;
-  assign mii_rx_clk = mii_clk_out;
+  assign mii_rx_clk = mii_rx_clk_out;
   assign tdm_bclk   = tdm_bclk_out;
 
   // CONFIGURATION AND STATUS
@@ -521,6 +523,7 @@
     .clk          (clk),
     .rst_chip_n   (rst_chip_n),
     .rst_dp_n     (rst_dp_n),
+    .test_mode    (test_mode),
     .scan_en      (scan_en),
     .div_cnt      (div_cnt),
     .tdm_din      (tdm_din),
@@ -676,6 +679,8 @@
   rnc_packet_engine u_packet (
     .clk            (clk),
     .rst_dp_n       (rst_dp_n),
+    .rst_chip_n     (rst_chip_n),
+    .test_mode      (test_mode),
     .div_cnt        (div_cnt),
     .mii_txd        (mii_txd),
     .mii_tx_en      (mii_tx_en),
--- a/rtl/rnc_packet_engine.sv
+++ b/rtl/rnc_packet_engine.sv
@@ -2,6 +2,8 @@
 module rnc_packet_engine (
   input  logic        clk,
   input  logic        rst_dp_n,
+  input  logic        rst_chip_n,
+  input  logic        test_mode,
   input  logic [2:0]  div_cnt,
   // MII
   input  logic [3:0]  mii_txd,
@@ -166,6 +168,8 @@
   rnc_packet_mii_tx u_mii_tx (
     .clk          (clk),
     .rst_n        (rst_dp_n),
+    .rst_chip_n   (rst_chip_n),
+    .test_mode    (test_mode),
     .mii_rise     (mii_rise),
     .wr_commit_f  (rx_commit_f),
     .wr_commit_r  (rx_commit_r),
--- a/rtl/rnc_packet_mii_tx.sv
+++ b/rtl/rnc_packet_mii_tx.sv
@@ -2,6 +2,8 @@
 module rnc_packet_mii_tx (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_chip_n,
+  input  logic        test_mode,
   input  logic        mii_rise,
   input  logic [9:0]  wr_commit_f,
   input  logic [9:0]  wr_commit_r,
@@ -174,37 +176,26 @@
       out_state  <= OUT_IDLE;
       count      <= '0;
       shift_word <= '0;
-      mii_rxd    <= '0;
-      mii_rx_dv  <= 1'b0;
     end else if (mii_rise) begin
       case (out_state)
         OUT_IDLE: begin
-          mii_rxd   <= 4'h0;
-          mii_rx_dv <= 1'b0;
           if ((load_state == LOAD_DONE) && next_valid) begin
-            mii_rxd   <= 4'h5;
-            mii_rx_dv <= 1'b1;
             count     <= 12'd1;
             out_state <= OUT_PREAMBLE;
           end
         end
 
         OUT_PREAMBLE: begin
-          mii_rx_dv <= 1'b1;
           if (count == PREAMBLE_LAST) begin
-            mii_rxd    <= 4'hD;
             shift_word <= next_word;
             count      <= '0;
             out_state  <= OUT_DATA;
           end else begin
-            mii_rxd <= 4'h5;
             count   <= count + 12'd1;
           end
         end
 
         OUT_DATA: begin
-          mii_rxd   <= shift_word[3:0];
-          mii_rx_dv <= 1'b1;
           count     <= count + 12'd1;
           if (count[2:0] == 3'd7) begin
             shift_word <= next_word;
@@ -218,8 +209,6 @@
         end
 
         default: begin
-          mii_rxd   <= 4'h0;
-          mii_rx_dv <= 1'b0;
           count     <= count + 12'd1;
           if (count == GAP_LAST) begin
             out_state <= OUT_IDLE;
@@ -227,6 +216,67 @@
         end
       endcase
     end
+  end
+
+  // OUTPUT CLEAR (release 1.2)
+  // A datapath reset clears the output flops only at the MII rising-edge
+  // enable: out_rst_q loads rst_n there and nowhere else, and drives their
+  // reset pins, so the pins change only one ring clock after the rising
+  // mii_rx_clk edge. Chip reset clears it at once. In test mode the reset
+  // pins take rst_n directly, since out_rst_q is outside the scan chains.
+  logic out_rst_q;
+  logic out_rst_n;
+
+  always_ff @(posedge clk or negedge rst_chip_n) begin
+    if (!rst_chip_n) begin
+      out_rst_q <= 1'b0;
+    end else if (mii_rise) begin
+      out_rst_q <= rst_n;
+    end
+  end
+
+  rnc_clock_mux u_out_rst_mux (
+    .clk0    (out_rst_q),
+    .clk1    (rst_n),
+    .sel     (test_mode),
+    .clk_out (out_rst_n)
+  );
+
+  always_ff @(posedge clk or negedge out_rst_n) begin
+    if (!out_rst_n) begin
+      mii_rxd    <= '0;
+      mii_rx_dv  <= 1'b0;
+    end else if (mii_rise) begin
+      case (out_state)
+        OUT_IDLE: begin
+          mii_rxd   <= 4'h0;
+          mii_rx_dv <= 1'b0;
+          if ((load_state == LOAD_DONE) && next_valid) begin
+            mii_rxd   <= 4'h5;
+            mii_rx_dv <= 1'b1;
+          end
+        end
+
+        OUT_PREAMBLE: begin
+          mii_rx_dv <= 1'b1;
+          if (count == PREAMBLE_LAST) begin
+            mii_rxd <= 4'hD;
+          end else begin
+            mii_rxd <= 4'h5;
+          end
+        end
+
+        OUT_DATA: begin
+          mii_rxd   <= shift_word[3:0];
+          mii_rx_dv <= 1'b1;
+        end
+
+        default: begin
+          mii_rxd   <= 4'h0;
+          mii_rx_dv <= 1'b0;
+        end
+      endcase
+    end
   end
 
 endmodule
--- a/rtl/rnc_stream_mapper.sv
+++ b/rtl/rnc_stream_mapper.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_chip_n,
   input  logic        rst_dp_n,
+  input  logic        test_mode,
   input  logic        scan_en,
   input  logic [2:0]  div_cnt,
   input  logic [3:0]  tdm_din,
@@ -280,6 +281,42 @@
   always_ff @(posedge clk or negedge rst_dp_n) begin
     if (!rst_dp_n) begin
       output_shift <= '0;
+    end else if (bclk_fall) begin
+      for (int p = 0; p < 4; p++) begin
+        if (slot_end) begin
+          output_shift[p] <= {sink_byte[p][6:0], 1'b0};
+        end else begin
+          output_shift[p] <= {output_shift[p][6:0], 1'b0};
+        end
+      end
+    end
+  end
+
+  // OUTPUT CLEAR (release 1.2)
+  // A datapath reset clears the output flops only at the edge where tdm_bclk
+  // falls: out_rst_q loads rst_dp_n there and nowhere else, and drives their
+  // reset pins. Chip reset clears it at once. In test mode the reset pins
+  // take rst_dp_n directly, since out_rst_q is outside the scan chains.
+  logic out_rst_q;
+  logic out_rst_n;
+
+  always_ff @(posedge clk or negedge rst_chip_n) begin
+    if (!rst_chip_n) begin
+      out_rst_q <= 1'b0;
+    end else if (bclk_fall) begin
+      out_rst_q <= rst_dp_n;
+    end
+  end
+
+  rnc_clock_mux u_out_rst_mux (
+    .clk0    (out_rst_q),
+    .clk1    (rst_dp_n),
+    .sel     (test_mode),
+    .clk_out (out_rst_n)
+  );
+
+  always_ff @(posedge clk or negedge out_rst_n) begin
+    if (!out_rst_n) begin
       tdm_dout <= '0;
       tdm_fsync <= 1'b0;
     end else if (bclk_fall) begin
@@ -287,10 +324,8 @@
       for (int p = 0; p < 4; p++) begin
         if (slot_end) begin
           tdm_dout[p] <= sink_byte[p][7];
-          output_shift[p] <= {sink_byte[p][6:0], 1'b0};
         end else begin
           tdm_dout[p] <= output_shift[p][7];
-          output_shift[p] <= {output_shift[p][6:0], 1'b0};
         end
       end
     end
