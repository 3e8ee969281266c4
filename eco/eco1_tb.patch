--- a/model/rnc_model_pkg.sv
+++ b/model/rnc_model_pkg.sv
@@ -218,6 +218,7 @@ package rnc_model_pkg;
     bit us_sd;
     bit ds_sd;
     bit loopback;
+    bit loopback_changed;
     bit wake;
 
     // Receivers and bypass
@@ -404,6 +405,16 @@ package rnc_model_pkg;
       pos[d] = -1;
     endfunction
 
+    // The loopback select changes at the first byte of the new stream. Its change counts as a
+    // loss of signal for the return receiver, so the receiver hunts from that byte on, and the
+    // byte goes out in bypass with no window.
+    function void select_loopback(bit v, longint t);
+      if (v == loopback) return;
+      loopback = v;
+      loopback_changed = 1;
+      lose_lock(1, t);
+    endfunction
+
     // Position of the byte just received; kept for the header byte that loses lock
     int byte_pos [2];
 
@@ -871,6 +882,10 @@ package rnc_model_pkg;
       queue_clock(d, p, !bypass[d]);
       e.pos = p;
       e.bypass = bypass[d];
+      if (d == 1 && loopback_changed) begin
+        window[1] = 0;
+        loopback_changed = 0;
+      end
       if (window[d] > 0) begin
         window[d]--;
         e.either = 1;
--- a/tb/easelo_rnc_tb.sv
+++ b/tb/easelo_rnc_tb.sv
@@ -121,9 +121,9 @@ module easelo_rnc_tb;
     int errors;
     int prints;
 
-    function void fail(string run, longint cycle, string what);
+    function void fail(string run, longint cycle, string what, bit unlimited = 0);
       errors++;
-      if (prints < 40) begin
+      if (prints < 40 || unlimited) begin
         $display("BENCH FAIL %s: t=%0t cycle %0d: %s", run, $time, cycle, what);
         prints++;
       end
@@ -136,6 +136,11 @@ module easelo_rnc_tb;
     log.fail(test_name, cyc, what);
   endfunction
 
+  // For a run's own verdicts, which must show after a flood of byte errors
+  function automatic void fail_always(string what);
+    log.fail(test_name, cyc, what, 1);
+  endfunction
+
   function automatic void note(string what);
     $display("[%0t] %s", $time, what);
   endfunction
@@ -222,6 +227,11 @@ module easelo_rnc_tb;
   exp_t expq_r [$];
   int latency [2] = '{0, 0};
   int loop_offset = 0;
+  bit follow_role = 0;
+  bit loop_select = 0;
+  longint loop_switch_at = -1;
+  bit loop_switch_to = 0;
+  logic [7:0] ret_in [64];
   bit model_on = 0;
   bit check_on [2] = '{1, 1};
   bit measuring = 0;
@@ -397,8 +407,10 @@ module easelo_rnc_tb;
     exp_t e;
     exp_t old;
     logic [7:0] b;
+    if (d == 1 && t == loop_switch_at) switch_return(t);
     if (d == 1 && m.loopback) b = hist_out[0][(t - loop_offset) % 64];
     else b = hist_in[d][t % 64];
+    if (d == 1) ret_in[t % 64] = b;
     e = m.step(d, b, t);
     if (d == 0) begin
       expq_f.push_back(e);
--- a/tb/rnc_tb_host.svh
+++ b/tb/rnc_tb_host.svh
@@ -149,6 +149,7 @@
           spi_refusals++;
         end else if (clk_run) begin
           void'(m.host_write(j.addr + 16'(w), j.words[w]));
+          if (j.addr + 16'(w) == REG_CTRL) ctrl_written(j.words[w]);
         end else begin
           deferred.push_back('{1, j.addr + 16'(w), j.words[w]});
         end
--- a/tb/rnc_tb_tests.svh
+++ b/tb/rnc_tb_tests.svh
@@ -283,8 +283,8 @@
     // Close the loop in bypass and measure the looped delay
     check_on[1] = 0;
     txmon_on[1] = 0;
+    follow_role = 1;
     spi_write_at(REG_CTRL, ctrl_value(1, 0, 1, 1));
-    m.loopback = 1;
     clocks(100);
     found = -1;
     for (int cand = 1; cand <= 20 && found < 0; cand++) begin
@@ -340,6 +340,285 @@
     check_status_register();
   endtask
 
+  // ROLE CHANGE
+  // The return routing replaces and drops bytes at positions 8 to 23, and each change of the
+  // loopback select is timed to land on position 13 of the old stream. The old stream's count
+  // is carried on past the change, so that a byte of the new stream that the return direction
+  // still serves at its old position shows at us_txd as replaced or dropped.
+  localparam int ROLE_DELAY = 4;            // ring clocks from the 56th SPI edge of a CTRL write to the role register
+  localparam int CHANGE_POSITION = 13;
+  localparam int CHANGE_CHANNEL = 7;
+  localparam int CHANGE_DROP_CHANNEL = 8;
+  localparam logic [31:0] CHANGE_WORD = 32'h9E61_D24B;
+
+  // The select follows the role register by one clock and the bypass select follows the select
+  // by three. A first lock takes up to 1023 clocks to the next header, 1031 to its confirmation
+  // and 1017 to the next position 0.
+  localparam int BYPASS_CLOCKS = ROLE_DELAY + 4;
+  localparam int FIRST_LOCK_CLOCKS = 1023 + 1031 + 1017;
+
+  typedef struct {
+    int role;
+    longint write;          // CTRL write, at the 56th SPI edge
+    longint switch_in;      // first byte of the new stream at the return receiver
+    int old_pos;            // its old position, -1 when the receiver was not locked
+    longint header;         // first header of the new stream
+    longint first_change;   // first new byte that service at its old position would change
+    longint bypass;         // first such byte seen raw
+    longint last_served;
+    longint watched;        // last input byte followed at the pad
+    int served;
+    int unexplained;
+    longint leave;          // position 0 of the first frame served again
+    int leave_pos;
+    bit done;
+    bit judged;
+  } role_change_t;
+
+  role_change_t changes [4];
+  int change_count = 0;
+  int watch = -1;
+
+  // Schedules the change of the loopback select that a CTRL write makes
+  function automatic void ctrl_written(logic [31:0] v);
+    bit select;
+    int i;
+    if (!follow_role || change_count >= 4) return;
+    select = (v[1:0] == 2'd1) || !m.ds_sd;
+    if (select == loop_select) return;
+    loop_select = select;
+    loop_switch_to = select;
+    loop_switch_at = cyc + ROLE_DELAY + 1;
+    i = change_count;
+    changes[i].role = v[1:0];
+    changes[i].write = cyc;
+    changes[i].switch_in = loop_switch_at;
+    changes[i].old_pos = -1;
+    changes[i].header = -1;
+    changes[i].first_change = -1;
+    changes[i].bypass = -1;
+    changes[i].last_served = -1;
+    changes[i].watched = -1;
+    changes[i].served = 0;
+    changes[i].unexplained = 0;
+    changes[i].leave = -1;
+    changes[i].leave_pos = -1;
+    changes[i].done = 0;
+    changes[i].judged = 0;
+    change_count++;
+  endfunction
+
+  // Called by the return model step at the first byte of the new stream
+  function automatic void switch_return(longint t);
+    if (watch >= 0) changes[watch].done = 1;
+    watch = change_count - 1;
+    if (m.rx_state[1] == m.LOCKED) changes[watch].old_pos = (m.pos[1] + 1) % 1024;
+    m.select_loopback(loop_switch_to, t);
+  endfunction
+
+  // Byte that the return direction sends when it serves b at position p
+  function automatic bit served_value(int p, logic [7:0] b, output logic [7:0] v);
+    logic [31:0] e;
+    v = b;
+    if (p == 3) begin
+      v = b + 8'd1;
+    end else if (p >= 8) begin
+      e = m.routing[1][p];
+      if (e[3:2] == 2'd0 && e[1:0] == 2'd1 && e[9:4] == CHANGE_CHANNEL) v = CHANGE_WORD[8 * e[11:10] +: 8] ^ keystream[p];
+      else if (e[3:2] == 2'd0 && e[1:0] == 2'd2) v = keystream[p];
+    end
+    return v != b;
+  endfunction
+
+  // Return pad after a change, one input byte per clock
+  always @(posedge ring_clk) begin
+    longint c;
+    longint t;
+    int g;
+    logic [7:0] o;
+    logic [7:0] b;
+    logic [7:0] v;
+    logic [7:0] h [8];
+    string action;
+    if (model_on && watch >= 0 && !changes[watch].done) begin
+      c = cyc;
+      if (changes[watch].header < 0 && c - 7 >= changes[watch].switch_in) begin
+        for (int i = 0; i < 8; i++) h[i] = ret_in[(c - 7 + i) % 64];
+        if (h[0] == SYNC0 && h[1] == SYNC1 && crc8_of(h[0], h[1], h[2], h[3], h[4], h[5], h[6]) == h[7])
+          changes[watch].header = c - 7;
+      end
+      t = c - latency[1];
+      if (t >= changes[watch].switch_in) begin
+        o = hist_out[1][c % 64];
+        b = ret_in[t % 64];
+        changes[watch].watched = t;
+        if (changes[watch].bypass < 0) begin
+          if (changes[watch].old_pos < 0) begin
+            changes[watch].bypass = changes[watch].switch_in;
+          end else begin
+            g = int'((changes[watch].old_pos + t - changes[watch].switch_in) % 1024);
+            if (served_value(g, b, v)) begin
+              if (changes[watch].first_change < 0) changes[watch].first_change = t;
+              if (o == v) begin
+                changes[watch].served++;
+                changes[watch].last_served = t;
+                if (g == 3) action = "taken as a hop count";
+                else if (m.routing[1][g][1:0] == 2'd2) action = "dropped";
+                else action = "replaced";
+                if (changes[watch].served <= 3)
+                  fail_always($sformatf("role change %0d: byte of the new stream %s at old position %0d (input cycle %0d, %0d after the change): seen %02h, raw %02h",
+                                        watch + 1, action, g, t, t - changes[watch].switch_in, o, b));
+              end else if (o == b) begin
+                changes[watch].bypass = t;
+              end else begin
+                changes[watch].unexplained++;
+              end
+            end
+          end
+        end else if (o != b) begin
+          changes[watch].leave = t - 3;
+          if (changes[watch].header >= 0) changes[watch].leave_pos = int'((t - changes[watch].header) % 1024);
+          changes[watch].done = 1;
+        end
+      end
+    end
+  end
+
+  task automatic wait_return_position(int p);
+    int guard;
+    guard = 0;
+    while (m.pos[1] != p && guard < 4096) begin
+      @(posedge ring_clk);
+      #3;
+      guard++;
+    end
+  endtask
+
+  task automatic judge_change(int i, bit relocked);
+    role_change_t c;
+    string role;
+    changes[i].judged = 1;
+    c = changes[i];
+    if (c.role == 1) role = "last node";
+    else role = "relay";
+    note($sformatf("role change %0d to %s: CTRL write at cycle %0d, new stream at the return receiver from input cycle %0d (%0d clocks later), old position %0d",
+                   i + 1, role, c.write, c.switch_in, c.switch_in - c.write, c.old_pos));
+    if (c.old_pos >= 0) begin
+      if (c.bypass >= 0)
+        note($sformatf("role change %0d: first new byte that service would change went out raw at input cycle %0d, so the bypass select was set %0d clocks after the CTRL write at the latest",
+                       i + 1, c.bypass, c.bypass + 3 - c.write));
+      assert (c.served == 0)
+        else fail_always($sformatf("role change %0d: %0d bytes of the new stream replaced or dropped at the old stream's positions, the last at input cycle %0d (%0d after the change)",
+                                   i + 1, c.served, c.last_served, c.last_served - c.switch_in));
+      assert (c.unexplained == 0)
+        else fail_always($sformatf("role change %0d: %0d bytes of the new stream neither raw nor served at the old position", i + 1, c.unexplained));
+      assert (c.old_pos == CHANGE_POSITION)
+        else fail_always($sformatf("role change %0d landed on old position %0d, the run times it for %0d", i + 1, c.old_pos, CHANGE_POSITION));
+      if (c.bypass < 0)
+        fail_always($sformatf("role change %0d: return bypass not set within %0d clocks of the CTRL write: no byte of the new stream went out raw up to input cycle %0d, %0d clocks after the write",
+                              i + 1, BYPASS_CLOCKS, c.watched, c.watched - c.write));
+      else assert (c.bypass == c.first_change && c.bypass + 3 - c.write <= BYPASS_CLOCKS)
+        else fail_always($sformatf("role change %0d: return bypass not set within %0d clocks of the CTRL write: first raw byte at input cycle %0d, %0d clocks after the write",
+                                   i + 1, BYPASS_CLOCKS, c.bypass, c.bypass + 3 - c.write));
+    end
+    if (!relocked) return;
+    if (c.leave >= 0)
+      note($sformatf("role change %0d: first header of the new stream at input cycle %0d, return direction served again from input cycle %0d, %0d clocks after the change",
+                     i + 1, c.header, c.leave, c.leave - c.switch_in));
+    if (c.leave < 0)
+      fail_always($sformatf("role change %0d: return direction not served again up to input cycle %0d, %0d clocks after the change",
+                            i + 1, c.watched, c.watched - c.switch_in));
+    else assert (c.leave_pos == 3 && c.leave == c.header + 2048 && c.leave - c.switch_in <= FIRST_LOCK_CLOCKS)
+      else fail_always($sformatf("role change %0d: return direction served again from input cycle %0d (first changed byte at new position %0d), expected %0d, two frames after the first header of the new stream, and within %0d clocks of the change",
+                                 i + 1, c.leave, c.leave_pos, c.header + 2048, FIRST_LOCK_CLOCKS));
+  endtask
+
+  // Changes the role in mid-traffic and checks the host's view of the return receiver
+  task automatic role_change(int role, bit relock);
+    int i;
+    bit locked;
+    bit ok;
+    logic [31:0] lost_first;
+    logic [31:0] lost_now;
+    logic [31:0] errors_first;
+    logic [31:0] errors_now;
+    logic [31:0] irq;
+    spi_write(REG_IRQ_STATUS, 32'hFF);
+    spi_read(REG_COUNT + 16'd3, errors_first, ok);
+    spi_read(REG_COUNT + 16'd5, lost_first, ok);
+    txmon_on[1] = 0;
+    // The transfer starts at the next clock and its 56th edge comes 222 clocks later
+    locked = (m.rx_state[1] == m.LOCKED);
+    if (locked) wait_return_position((CHANGE_POSITION - (1 + 222 + ROLE_DELAY + 1) + 2048) % 1024);
+    i = change_count;
+    spi_write(REG_CTRL, ctrl_value(role));
+    if (change_count != i + 1) begin
+      fail_always("the CTRL write did not change the loopback select");
+      return;
+    end
+    for (int k = 0; k < i; k++) if (!changes[k].judged) judge_change(k, 0);
+
+    // Host view right after the change
+    spi_read(REG_COUNT + 16'd5, lost_now, ok);
+    assert (ok && lost_now - lost_first == 32'(locked))
+      else fail_always($sformatf("role change %0d: %0d lock-lost events on the return direction (COUNT[5]) %0d clocks after the change, expected %0d",
+                                 i + 1, lost_now - lost_first, cyc - changes[i].switch_in, locked));
+    spi_read(REG_IRQ_STATUS, irq, ok);
+    assert (ok && irq[7] == locked && irq_n === !locked)
+      else fail_always($sformatf("role change %0d: IRQ_STATUS %02h and irq_n %b, expected the error bit %0d", i + 1, irq[7:0], irq_n, locked));
+    if (!relock) return;
+    check_status_register();
+
+    // Relock on the new stream
+    while (!changes[i].done && cyc < changes[i].switch_in + 7 * 1024) clocks(32);
+    frames(1);
+    judge_change(i, 1);
+    spi_read(REG_COUNT + 16'd3, errors_now, ok);
+    assert (ok && errors_now == errors_first)
+      else fail_always($sformatf("role change %0d: %0d header errors on the return direction (COUNT[3]) after the change, expected none",
+                                 i + 1, errors_now - errors_first));
+    check_counter(5);
+    expect_locked(1);
+    txmon_on[1] = 1;
+  endtask
+
+  task automatic test_rolechange();
+    logic [31:0] er [$];
+    bring_up(0);
+
+    // Return frames 800 positions ahead of the forward ones
+    start_frames(300);
+    gen_pos[1] = 800;
+    frames(3);
+    expect_locked(0);
+    expect_locked(1);
+    txmon_on = '{1, 1};
+
+    for (int i = 0; i < 16; i++)
+      er.push_back((i / 4) % 2 ? route(2, 0, CHANGE_DROP_CHANNEL, i % 4) : route(1, 0, CHANGE_CHANNEL, i % 4));
+    spi_write(REG_IRQ_MASK, 32'h80);
+    spi_write_at(REG_CTRL, 32'h18);
+    for (int f = 0; f < 4; f++) spi_write(SBUF_BASE[1] + 16'((f << 6) | CHANGE_CHANNEL), CHANGE_WORD);
+    spi_burst(RMEM_BASE[1] + 16'd8, er);
+    spi_write_at(REG_CTRL, 32'h0);
+    frames(1);
+    expect_locked(1);
+    follow_role = 1;
+
+    // Last node and back, each from a locked return receiver
+    role_change(1, 1);
+    role_change(0, 1);
+
+    // Last node and back before the return receiver relocks
+    role_change(1, 0);
+    role_change(0, 1);
+    if (changes[3].old_pos >= 0) fail("the second quick change found the return receiver locked");
+
+    expect_locked(0);
+    if (txmon_breaks[0] != 0) fail("forward frames broke during the role changes");
+    check_status_register();
+  endtask
+
   // TIMING MASTER
   task automatic spi_write_at_master(input logic [15:0] addr, input logic [31:0] data, input int at = 24);
     int guard;
@@ -1139,6 +1418,14 @@
     end
   end
 
+  initial begin
+    #1;
+    if (test_name == "rolechange") begin
+      test_rolechange();
+      end_run();
+    end
+  end
+
   initial begin
     #1;
     if (test_name == "master") begin
@@ -1204,7 +1491,7 @@
   end
 
   initial begin
-    string names [10] = '{"relay", "lastnode", "master", "lock", "stream", "packet", "ctrl", "spi", "resets", "workload"};
+    string names [11] = '{"relay", "lastnode", "rolechange", "master", "lock", "stream", "packet", "ctrl", "spi", "resets", "workload"};
     bit known;
     #1;
     known = 0;
