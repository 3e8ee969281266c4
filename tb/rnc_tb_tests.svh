  // COMMON STEPS
  always @(negedge rst_n) tdm_bit = -1;

  always @(posedge ring_clk) if (m != null && m.dp_reset()) tdm_bit = -1;

  task automatic finish_run();
    int lat;
    lat = (latency[0] > latency[1]) ? latency[0] : latency[1];
    if (phase_checks < 1000) fail($sformatf("the MII and TDM clock phases were checked in only %0d clocks", phase_checks));
    if (lat > 0 && test_name != "spi") $display("FIGURE hop_clocks %0d", lat);
    note($sformatf("checked: %0d transmit bytes, %0d TDM bytes, %0d MII frames, %0d/%0d ring packets, %0d/%0d messages, %0d transfers",
                   bytes_checked, tdm_bytes_checked, mii_frames, packets_seen[0], packets_seen[1],
                   messages_seen[0], messages_seen[1], spi_finished));
    $display("run %s: %0d ring clocks, %0t simulated, %0d errors", test_name, cyc, $time, log.errors);
    if (log.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, log.errors);
    $finish;
  endtask

  // Waits n rising edges of ring_clk, plus 3 ns
  task automatic clocks(int n);
    if (n <= 0) return;
    @(posedge ring_clk);
    if (n > 1 && clk_run) #((n - 1) * period_ns);
    #3;
  endtask

  task automatic frames(int n);
    clocks(1024 * n);
  endtask

  task automatic chip_reset(int n = CHIP_RESET_CLOCKS);
    rst_n = 1'b0;
    m.reset_chip();
    deferred.delete();
    ptx_state = '{0, 0};
    ctx_state = '{0, 0};
    repeat (n) @(posedge ring_clk);
    #3;
    rst_n = 1'b1;
    release_time = cyc;
    m.release_chip(cyc);
  endtask

  // Starts both ring generators together at a chosen distance after a TDM frame start
  task automatic start_frames(int phase = 300);
    int f;
    int guard;
    f = tdm_frame;
    guard = 0;
    while (tdm_frame == f && guard < 3000) begin
      @(posedge ring_clk);
      guard++;
    end
    clocks(phase);
    gen_pos = '{0, 0};
    gen_on = '{1, 1};
  endtask

  task automatic bring_up(bit with_frames = 1, int phase = 300);
    up_pkt[0] = new();
    up_pkt[1] = new();
    up_ctl[0] = new();
    up_ctl[1] = new();
    foreach (up_kind[d, p]) up_kind[d][p] = 2'd0;
    // Power-up. The simulator resets a flop whose clock is idle during reset (the SPI side,
    // the clock-gated connection table) only on a falling edge of its reset net, so every
    // reset net is brought high first: rst_n high for three ring clocks, which fills the
    // reset synchronizer with ones, and spi_cs_n low into the reset for the transfer reset.
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    rst_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    clocks(20);
    rst_n = 1'b1;
    release_time = cyc;
    m.release_chip(cyc);
    powered_up = 1;
    phase_on = 1;
    clocks(60);
    start_model();
    if (with_frames) begin
      start_frames(phase);
      frames(2);
      clocks(40);
    end
  endtask

  task automatic wait_init();
    while (!m.init_done) clocks(16);
    clocks(64);
  endtask

  // Writes routing entries in one burst with both directions held in bypass
  task automatic load_routes(int d, int first, logic [31:0] entries [$]);
    logic [31:0] c;
    c = m.ctrl;
    spi_write_at(REG_CTRL, c | 32'h18);
    spi_burst(RMEM_BASE[d] + 16'(first), entries);
    spi_write_at(REG_CTRL, c);
  endtask

  task automatic load_routes_both(int first, logic [31:0] fwd [$], logic [31:0] ret [$]);
    logic [31:0] c;
    c = m.ctrl;
    spi_write_at(REG_CTRL, c | 32'h18);
    spi_burst(RMEM_BASE[0] + 16'(first), fwd);
    spi_burst(RMEM_BASE[1] + 16'(first), ret);
    spi_write_at(REG_CTRL, c);
  endtask

  task automatic set_ctrl(int role, bit dp = 0, bit force_f = 0, bit force_r = 0, bit sleep = 0,
                          bit promisc = 0, bit tx_dir = 0, int at = 24);
    spi_write_at(REG_CTRL, ctrl_value(role, dp, force_f, force_r, sleep, promisc, tx_dir), at);
  endtask

  task automatic check_counter(int i, int lo = -1, int hi = -1);
    logic [31:0] v;
    bit ok;
    if (lo < 0) begin
      spi_check(REG_COUNT + 16'(i));
    end else begin
      spi_read(REG_COUNT + 16'(i), v, ok, 32'h0);
      if (!ok || v < lo || v > hi) fail($sformatf("COUNT[%0d] = %0d, expected %0d to %0d", i, v, lo, hi));
    end
  endtask

  task automatic expect_locked(int d);
    if (m.rx_state[d] != m.LOCKED) fail($sformatf("model shows direction %0d unlocked where the run expects lock", d));
    if (m.bypass[d]) fail($sformatf("model shows direction %0d in bypass where the run expects service", d));
  endtask

  // Stable STATUS bits: everything but the frame-timed ones
  task automatic check_status_register();
    spi_check(REG_STATUS, 32'h001F_F7FF);
  endtask

  // Sends a control message from the host's transmit area of one direction
  task automatic host_message(int d, logic [15:0] dst, int length, int seed);
    logic [31:0] words [$];
    logic [31:0] w;
    words.push_back({dst, 8'(length), 8'h00});
    for (int i = 0; i < (length + 3) / 4; i++) begin
      w = 32'(seed * 7919 + i * 104729) ^ 32'hA5C3_0F1E;
      words.push_back(w);
    end
    spi_burst(CBUF_BASE[d], words);
    spi_write(REG_CTL_CMD, d ? 32'h2 : 32'h1);
  endtask

  function automatic byte_string upstream_message(logic [15:0] dst, logic [15:0] src, int length, int seed, bit bad = 0);
    logic [7:0] payload [$];
    for (int i = 0; i < length; i++) payload.push_back(8'(seed * 13 + i * 7 + 3));
    return ctl_message(dst, src, payload, bad);
  endfunction

  task automatic queue_upstream(int g, bit is_packet, byte_string s);
    if (is_packet) foreach (s.b[i]) up_pkt[g].b.push_back(s.b[i]);
    else foreach (s.b[i]) up_ctl[g].b.push_back(s.b[i]);
  endtask

  // Reads one receive slot of the control buffer and compares the bytes the message wrote
  task automatic check_rx_slot(int d, int slot);
    int words;
    logic [31:0] w0;
    w0 = m.cbuf[d][128 + 16 * slot];
    words = 1 + (w0[15:8] + 3) / 4;
    for (int w = 0; w < words; w++)
      spi_check(CBUF_BASE[d] + 16'(128 + 16 * slot + w), m.ctl_slot_mask(d, slot, w));
  endtask

  // RELAY
  task automatic relay_entries(int base, int ch_source, int ch_drop, int ch_copy, output logic [31:0] e [$], input int g);
    e.delete();
    for (int i = 0; i < 4; i++) e.push_back(route(1, 0, ch_source, i));
    for (int i = 0; i < 2; i++) e.push_back(route(2, 0, ch_drop, i));
    for (int i = 0; i < 4; i++) e.push_back(route(3, 0, ch_copy, i));
    e.push_back(route(0, 0, 0, 0, 20'hABCDE));
    e.push_back(route(1, 3, 5, 1));
    e.push_back(route(1, 0, 63, 2));
    for (int i = 13; i < 16; i++) e.push_back(route(0, 0));
    for (int i = 16; i < 32; i++) e.push_back(route(1, 1));
    for (int i = 32; i < 40; i++) e.push_back(route(2, 1));
    for (int i = 40; i < 48; i++) e.push_back(route(3, 1));
    for (int i = 48; i < 56; i++) e.push_back(route(1, 2));
    for (int i = 56; i < 60; i++) e.push_back(route(2, 2));
    for (int i = 60; i < 64; i++) e.push_back(route(3, 2));
    for (int i = 32; i < 48; i++) up_kind[g][base + i] = 2'd1;
    for (int i = 56; i < 64; i++) up_kind[g][base + i] = 2'd2;
  endtask

  task automatic test_relay();
    logic [31:0] ef [$];
    logic [31:0] er [$];
    bring_up();
    expect_locked(0);
    expect_locked(1);
    check_status_register();
    txmon_on = '{1, 1};

    // Addresses and connections
    spi_write(REG_NODE_ADDR, {16'h0, OUR_NODE});
    spi_write(REG_MAC_LO, OUR_MAC[31:0]);
    spi_write(REG_MAC_HI, {16'h0, OUR_MAC[47:32]});
    spi_write(REG_IRQ_MASK, 32'h0C);
    relay_entries(200, 0, 1, 2, ef, 0);
    relay_entries(600, 3, 4, 5, er, 1);
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd200, ef);
    spi_burst(RMEM_BASE[1] + 16'd600, er);
    spi_burst(TABLE_BASE, '{connection(0, 0, 0, 0, 4, 8'h10), connection(1, 0, 1, 2, 2, 8'h11),
                            connection(1, 0, 2, 4, 4, 8'h12), connection(0, 1, 1, 8, 4, 8'h13),
                            connection(1, 1, 0, 10, 2, 8'h14), connection(1, 1, 3, 0, 4, 8'h15)});
    spi_write_at(REG_CTRL, 32'h0);
    tdm_check_from = tdm_frame + 3;
    frames(1);
    expect_locked(0);
    expect_locked(1);

    // Readback of the entries, the table and a reserved field
    spi_check(RMEM_BASE[0] + 16'd210);
    spi_check(RMEM_BASE[0] + 16'd203);
    spi_check(RMEM_BASE[1] + 16'd661);
    spi_check(TABLE_BASE + 16'd4);
    spi_check(TABLE_BASE + 16'd63);

    // Packets and messages both ways
    spi_write(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 0, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 64, 1, 0));
    spi_write(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 0, 1));
    mii_send(make_eth(BROADCAST, OUR_MAC, 80, 2, 0));
    spi_write(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 0, 0));
    queue_upstream(0, 1, ring_packet(make_eth(BROADCAST, OTHER_MAC, 64, 3, 0)));
    queue_upstream(1, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, 72, 4, 0)));
    host_message(0, 16'h0B01, 10, 1);
    host_message(1, 16'h0B02, 5, 2);
    queue_upstream(0, 0, upstream_message(OUR_NODE, 16'h0777, 6, 5));
    queue_upstream(1, 0, upstream_message(16'hFFFF, 16'h0888, 3, 6));
    frames(8);
    if (packets_seen[0] != 1 || packets_seen[1] != 1) fail($sformatf("ring packets sent %0d/%0d, expected 1/1", packets_seen[0], packets_seen[1]));
    if (messages_seen[0] != 1 || messages_seen[1] != 1) fail($sformatf("control messages sent %0d/%0d, expected 1/1", messages_seen[0], messages_seen[1]));
    if (mii_frames != 2) fail($sformatf("%0d frames on MII, expected 2", mii_frames));
    check_rx_slot(0, 0);
    check_rx_slot(1, 0);
    check_status_register();
    for (int i = 6; i <= 20; i++) check_counter(i);
    spi_check(REG_IRQ_STATUS, 32'h0000_003C);
    if (irq_n !== 1'b0) fail("irq_n is not asserted with a pending masked interrupt");
    spi_write(REG_IRQ_STATUS, 32'hFF);
    clocks(20);
    spi_check(REG_IRQ_STATUS, 32'h0000_007F);

    // Bypass on and off in each direction
    spi_write_at(REG_CTRL, ctrl_value(0, 0, 1, 0, 0, 0, 0));
    frames(2);
    spi_write_at(REG_CTRL, ctrl_value(0, 0, 0, 1, 0, 0, 0));
    frames(2);
    spi_write_at(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 0, 0));
    frames(2);
    expect_locked(0);
    expect_locked(1);
    if (txmon_breaks[0] + txmon_breaks[1] != 0) fail("transmit frames broke during the relay run");
    if (tdm_bytes_checked == 0) fail("no TDM output byte was checked");
  endtask

  // LAST NODE
  task automatic test_lastnode();
    int found;
    logic [31:0] ef [$];
    logic [31:0] er [$];
    bring_up();
    txmon_on = '{1, 1};
    for (int i = 0; i < 4; i++) ef.push_back(route(1, 0, 0, i));
    for (int i = 0; i < 2; i++) er.push_back(route(2, 0, 1, i));
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd300, ef);
    spi_burst(RMEM_BASE[1] + 16'd310, er);
    spi_burst(TABLE_BASE, '{connection(0, 0, 0, 0, 4, 1), connection(1, 1, 2, 6, 2, 2)});

    // Close the loop in bypass and measure the looped delay
    check_on[1] = 0;
    txmon_on[1] = 0;
    follow_role = 1;
    spi_write_at(REG_CTRL, ctrl_value(1, 0, 1, 1));
    clocks(100);
    found = -1;
    for (int cand = 1; cand <= 20 && found < 0; cand++) begin
      bit ok;
      ok = 1;
      for (int i = 0; i < 40; i++) if (hist_out[1][(cyc - 1 - i) % 64] !== hist_out[0][(cyc - 1 - i - cand) % 64]) ok = 0;
      if (ok) found = cand;
    end
    note($sformatf("looped delay from ds_txd to us_txd: %0d ring clocks", found));
    if (found < 0) begin
      fail("us_txd does not follow ds_txd in last-node bypass");
      finish_run();
    end
    if (found > 10) fail("looped return delay is over 10 ring clocks");
    @(negedge ring_clk);
    #1;
    while (expq_r.size() > found) void'(expq_r.pop_front());
    while (expq_r.size() < found) begin
      exp_t a;
      a.kind = EXP_ANY;
      a.pos = -1;
      expq_r.push_front(a);
    end
    latency[1] = found;
    check_on[1] = 1;
    tdm_check_from = tdm_frame + 3;
    spi_write_at(REG_CTRL, ctrl_value(1, 0, 0, 0));
    frames(5);
    txmon_on[1] = 1;
    expect_locked(0);
    expect_locked(1);
    check_status_register();

    // Loopback without the role: ds_sd low, then relay role
    ds_sd = 1'b0;
    m.ds_sd = 0;
    frames(1);
    spi_write_at(REG_CTRL, ctrl_value(0, 0, 0, 0));
    frames(2);
    expect_locked(1);
    check_status_register();

    // Chip reset of the last node while frames pass
    tdm_check_from = 1 << 30;
    wait_position(0, 40);
    chip_reset(300);
    frames(4);
    wait_init();
    frames(1);
    expect_locked(0);
    expect_locked(1);
    if (txmon_breaks[0] + txmon_breaks[1] != 0) fail("return frames broke across the last node's reset");
    check_status_register();
  endtask

  // ROLE CHANGE
  // The return routing replaces and drops bytes at positions 8 to 23, and each change of the
  // loopback select is timed to land on position 13 of the old stream. The old stream's count
  // is carried on past the change, so that a byte of the new stream that the return direction
  // still serves at its old position shows at us_txd as replaced or dropped.
  localparam int ROLE_DELAY = 4;            // ring clocks from the 56th SPI edge of a CTRL write to the role register
  localparam int CHANGE_POSITION = 13;
  localparam int CHANGE_CHANNEL = 7;
  localparam int CHANGE_DROP_CHANNEL = 8;
  localparam logic [31:0] CHANGE_WORD = 32'h9E61_D24B;

  // The select follows the role register by one clock and the bypass select follows the select
  // by three. A first lock takes up to 1023 clocks to the next header, 1031 to its confirmation
  // and 1017 to the next position 0.
  localparam int BYPASS_CLOCKS = ROLE_DELAY + 4;
  localparam int FIRST_LOCK_CLOCKS = 1023 + 1031 + 1017;

  typedef struct {
    int role;
    longint write;          // CTRL write, at the 56th SPI edge
    longint switch_in;      // first byte of the new stream at the return receiver
    int old_pos;            // its old position, -1 when the receiver was not locked
    longint header;         // first header of the new stream
    longint first_change;   // first new byte that service at its old position would change
    longint bypass;         // first such byte seen raw
    longint last_served;
    longint watched;        // last input byte followed at the pad
    int served;
    int unexplained;
    longint leave;          // position 0 of the first frame served again
    int leave_pos;
    bit done;
    bit judged;
  } role_change_t;

  role_change_t changes [4];
  int change_count = 0;
  int watch = -1;

  // Schedules the change of the loopback select that a CTRL write makes
  function automatic void ctrl_written(logic [31:0] v);
    bit select;
    int i;
    if (!follow_role || change_count >= 4) return;
    select = (v[1:0] == 2'd1) || !m.ds_sd;
    if (select == loop_select) return;
    loop_select = select;
    loop_switch_to = select;
    loop_switch_at = cyc + ROLE_DELAY + 1;
    i = change_count;
    changes[i].role = v[1:0];
    changes[i].write = cyc;
    changes[i].switch_in = loop_switch_at;
    changes[i].old_pos = -1;
    changes[i].header = -1;
    changes[i].first_change = -1;
    changes[i].bypass = -1;
    changes[i].last_served = -1;
    changes[i].watched = -1;
    changes[i].served = 0;
    changes[i].unexplained = 0;
    changes[i].leave = -1;
    changes[i].leave_pos = -1;
    changes[i].done = 0;
    changes[i].judged = 0;
    change_count++;
  endfunction

  // Called by the return model step at the first byte of the new stream
  function automatic void switch_return(longint t);
    if (watch >= 0) changes[watch].done = 1;
    watch = change_count - 1;
    if (m.rx_state[1] == m.LOCKED) changes[watch].old_pos = (m.pos[1] + 1) % 1024;
    m.select_loopback(loop_switch_to, t);
  endfunction

  // Byte that the return direction sends when it serves b at position p
  function automatic bit served_value(int p, logic [7:0] b, output logic [7:0] v);
    logic [31:0] e;
    v = b;
    if (p == 3) begin
      v = b + 8'd1;
    end else if (p >= 8) begin
      e = m.routing[1][p];
      if (e[3:2] == 2'd0 && e[1:0] == 2'd1 && e[9:4] == CHANGE_CHANNEL) v = CHANGE_WORD[8 * e[11:10] +: 8] ^ keystream[p];
      else if (e[3:2] == 2'd0 && e[1:0] == 2'd2) v = keystream[p];
    end
    return v != b;
  endfunction

  // Return pad after a change, one input byte per clock
  always @(posedge ring_clk) begin
    longint c;
    longint t;
    int g;
    logic [7:0] o;
    logic [7:0] b;
    logic [7:0] v;
    logic [7:0] h [8];
    string action;
    if (model_on && watch >= 0 && !changes[watch].done) begin
      c = cyc;
      if (changes[watch].header < 0 && c - 7 >= changes[watch].switch_in) begin
        for (int i = 0; i < 8; i++) h[i] = ret_in[(c - 7 + i) % 64];
        if (h[0] == SYNC0 && h[1] == SYNC1 && crc8_of(h[0], h[1], h[2], h[3], h[4], h[5], h[6]) == h[7])
          changes[watch].header = c - 7;
      end
      t = c - latency[1];
      if (t >= changes[watch].switch_in) begin
        o = hist_out[1][c % 64];
        b = ret_in[t % 64];
        changes[watch].watched = t;
        if (changes[watch].bypass < 0) begin
          if (changes[watch].old_pos < 0) begin
            changes[watch].bypass = changes[watch].switch_in;
          end else begin
            g = int'((changes[watch].old_pos + t - changes[watch].switch_in) % 1024);
            if (served_value(g, b, v)) begin
              if (changes[watch].first_change < 0) changes[watch].first_change = t;
              if (o == v) begin
                changes[watch].served++;
                changes[watch].last_served = t;
                if (g == 3) action = "taken as a hop count";
                else if (m.routing[1][g][1:0] == 2'd2) action = "dropped";
                else action = "replaced";
                if (changes[watch].served <= 3)
                  fail_always($sformatf("role change %0d: byte of the new stream %s at old position %0d (input cycle %0d, %0d after the change): seen %02h, raw %02h",
                                        watch + 1, action, g, t, t - changes[watch].switch_in, o, b));
              end else if (o == b) begin
                changes[watch].bypass = t;
              end else begin
                changes[watch].unexplained++;
              end
            end
          end
        end else if (o != b) begin
          changes[watch].leave = t - 3;
          if (changes[watch].header >= 0) changes[watch].leave_pos = int'((t - changes[watch].header) % 1024);
          changes[watch].done = 1;
        end
      end
    end
  end

  task automatic wait_return_position(int p);
    int guard;
    guard = 0;
    while (m.pos[1] != p && guard < 4096) begin
      @(posedge ring_clk);
      #3;
      guard++;
    end
  endtask

  task automatic judge_change(int i, bit relocked);
    role_change_t c;
    string role;
    changes[i].judged = 1;
    c = changes[i];
    if (c.role == 1) role = "last node";
    else role = "relay";
    note($sformatf("role change %0d to %s: CTRL write at cycle %0d, new stream at the return receiver from input cycle %0d (%0d clocks later), old position %0d",
                   i + 1, role, c.write, c.switch_in, c.switch_in - c.write, c.old_pos));
    if (c.old_pos >= 0) begin
      if (c.bypass >= 0)
        note($sformatf("role change %0d: first new byte that service would change went out raw at input cycle %0d, so the bypass select was set %0d clocks after the CTRL write at the latest",
                       i + 1, c.bypass, c.bypass + 3 - c.write));
      assert (c.served == 0)
        else fail_always($sformatf("role change %0d: %0d bytes of the new stream replaced or dropped at the old stream's positions, the last at input cycle %0d (%0d after the change)",
                                   i + 1, c.served, c.last_served, c.last_served - c.switch_in));
      assert (c.unexplained == 0)
        else fail_always($sformatf("role change %0d: %0d bytes of the new stream neither raw nor served at the old position", i + 1, c.unexplained));
      assert (c.old_pos == CHANGE_POSITION)
        else fail_always($sformatf("role change %0d landed on old position %0d, the run times it for %0d", i + 1, c.old_pos, CHANGE_POSITION));
      if (c.bypass < 0)
        fail_always($sformatf("role change %0d: return bypass not set within %0d clocks of the CTRL write: no byte of the new stream went out raw up to input cycle %0d, %0d clocks after the write",
                              i + 1, BYPASS_CLOCKS, c.watched, c.watched - c.write));
      else assert (c.bypass == c.first_change && c.bypass + 3 - c.write <= BYPASS_CLOCKS)
        else fail_always($sformatf("role change %0d: return bypass not set within %0d clocks of the CTRL write: first raw byte at input cycle %0d, %0d clocks after the write",
                                   i + 1, BYPASS_CLOCKS, c.bypass, c.bypass + 3 - c.write));
    end
    if (!relocked) return;
    if (c.leave >= 0)
      note($sformatf("role change %0d: first header of the new stream at input cycle %0d, return direction served again from input cycle %0d, %0d clocks after the change",
                     i + 1, c.header, c.leave, c.leave - c.switch_in));
    if (c.leave < 0)
      fail_always($sformatf("role change %0d: return direction not served again up to input cycle %0d, %0d clocks after the change",
                            i + 1, c.watched, c.watched - c.switch_in));
    else assert (c.leave_pos == 3 && c.leave == c.header + 2048 && c.leave - c.switch_in <= FIRST_LOCK_CLOCKS)
      else fail_always($sformatf("role change %0d: return direction served again from input cycle %0d (first changed byte at new position %0d), expected %0d, two frames after the first header of the new stream, and within %0d clocks of the change",
                                 i + 1, c.leave, c.leave_pos, c.header + 2048, FIRST_LOCK_CLOCKS));
  endtask

  // Changes the role in mid-traffic and checks the host's view of the return receiver
  task automatic role_change(int role, bit relock);
    int i;
    bit locked;
    bit ok;
    logic [31:0] lost_first;
    logic [31:0] lost_now;
    logic [31:0] errors_first;
    logic [31:0] errors_now;
    logic [31:0] irq;
    spi_write(REG_IRQ_STATUS, 32'hFF);
    spi_read(REG_COUNT + 16'd3, errors_first, ok);
    spi_read(REG_COUNT + 16'd5, lost_first, ok);
    txmon_on[1] = 0;
    // The transfer starts at the next clock and its 56th edge comes 222 clocks later
    locked = (m.rx_state[1] == m.LOCKED);
    if (locked) wait_return_position((CHANGE_POSITION - (1 + 222 + ROLE_DELAY + 1) + 2048) % 1024);
    i = change_count;
    spi_write(REG_CTRL, ctrl_value(role));
    if (change_count != i + 1) begin
      fail_always("the CTRL write did not change the loopback select");
      return;
    end
    for (int k = 0; k < i; k++) if (!changes[k].judged) judge_change(k, 0);

    // Host view right after the change
    spi_read(REG_COUNT + 16'd5, lost_now, ok);
    assert (ok && lost_now - lost_first == 32'(locked))
      else fail_always($sformatf("role change %0d: %0d lock-lost events on the return direction (COUNT[5]) %0d clocks after the change, expected %0d",
                                 i + 1, lost_now - lost_first, cyc - changes[i].switch_in, locked));
    spi_read(REG_IRQ_STATUS, irq, ok);
    assert (ok && irq[7] == locked && irq_n === !locked)
      else fail_always($sformatf("role change %0d: IRQ_STATUS %02h and irq_n %b, expected the error bit %0d", i + 1, irq[7:0], irq_n, locked));
    if (!relock) return;
    check_status_register();

    // Relock on the new stream
    while (!changes[i].done && cyc < changes[i].switch_in + 7 * 1024) clocks(32);
    frames(1);
    judge_change(i, 1);
    spi_read(REG_COUNT + 16'd3, errors_now, ok);
    assert (ok && errors_now == errors_first)
      else fail_always($sformatf("role change %0d: %0d header errors on the return direction (COUNT[3]) after the change, expected none",
                                 i + 1, errors_now - errors_first));
    check_counter(5);
    expect_locked(1);
    txmon_on[1] = 1;
  endtask

  task automatic test_rolechange();
    logic [31:0] er [$];
    bring_up(0);

    // Return frames 800 positions ahead of the forward ones
    start_frames(300);
    gen_pos[1] = 800;
    frames(3);
    expect_locked(0);
    expect_locked(1);
    txmon_on = '{1, 1};

    for (int i = 0; i < 16; i++)
      er.push_back((i / 4) % 2 ? route(2, 0, CHANGE_DROP_CHANNEL, i % 4) : route(1, 0, CHANGE_CHANNEL, i % 4));
    spi_write(REG_IRQ_MASK, 32'h80);
    spi_write_at(REG_CTRL, 32'h18);
    for (int f = 0; f < 4; f++) spi_write(SBUF_BASE[1] + 16'((f << 6) | CHANGE_CHANNEL), CHANGE_WORD);
    spi_burst(RMEM_BASE[1] + 16'd8, er);
    spi_write_at(REG_CTRL, 32'h0);
    frames(1);
    expect_locked(1);
    follow_role = 1;

    // Last node and back, each from a locked return receiver
    role_change(1, 1);
    role_change(0, 1);

    // Last node and back before the return receiver relocks
    role_change(1, 0);
    role_change(0, 1);
    if (changes[3].old_pos >= 0) fail("the second quick change found the return receiver locked");

    expect_locked(0);
    if (txmon_breaks[0] != 0) fail("forward frames broke during the role changes");
    check_status_register();
  endtask

  // TIMING MASTER
  task automatic spi_write_at_master(input logic [15:0] addr, input logic [31:0] data, input int at = 24);
    int guard;
    guard = 0;
    while (m.master_pos != (at - 222 + 2048) % 1024 && guard < 4096) begin
      @(posedge ring_clk);
      #3;
      guard++;
    end
    spi_write(addr, data);
  endtask

  task automatic test_master();
    bring_up(0);
    gen_quiet = '{1, 1};
    clocks(20);

    // Cold start with no incoming frames, role set before initialisation ends
    spi_write(REG_CTRL, ctrl_value(2));
    if (m.init_done) fail("run expected the role write to land during initialisation");
    frames(3);
    if (first_master_frame < 0) fail("timing master sent no frame");
    else if (first_master_frame < release_time + 1024) fail("timing master frame left before initialisation ended");
    txmon_on[0] = 1;
    frames(3);
    check_status_register();

    // Datapath reset in the master
    spi_write_at_master(REG_CTRL, ctrl_value(2, 1));
    txmon_on[0] = 0;
    clocks(300);
    check_status_register();
    spi_write(REG_CTRL, ctrl_value(2));
    frames(3);
    txmon_on[0] = 1;
    frames(2);
    check_status_register();

    // Back to relay on incoming frames, then master again in mid-frame
    txmon_on[0] = 0;
    spi_write_at_master(REG_CTRL, ctrl_value(0));
    gen_quiet = '{0, 0};
    start_frames(300);
    frames(3);
    clocks(40);
    expect_locked(0);
    txmon_on[0] = 1;
    spi_write_at(REG_CTRL, ctrl_value(2), 500);
    frames(4);
    if (m.master_state != m.MASTER_ACTIVE) fail("model did not take the master role");
    check_status_register();
    if (txmon_breaks[0] != 0) fail("short or broken frame at the master's role change");
  endtask

  // LOCK
  // Moves the forward generator so that its lock point lands a chosen distance after a TDM start
  task automatic jump_phase(int g, int offset);
    longint now;
    int p;
    now = cyc;
    p = (7 - int'((offset + m.tdm_start_time + 1024 - now - 3) % 1024) + 4096) % 1024;
    gen_pos[g] = p;
  endtask

  task automatic test_lock();
    logic [31:0] ef [$];
    logic [31:0] er [$];
    bring_up();
    txmon_on = '{0, 0};
    for (int i = 0; i < 4; i++) ef.push_back(route(1, 0, 0, i));
    for (int i = 0; i < 4; i++) er.push_back(route(1, 0, 3, i));
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd300, ef);
    spi_burst(RMEM_BASE[1] + 16'd300, er);
    spi_burst(TABLE_BASE, '{connection(0, 0, 0, 0, 4, 1), connection(0, 0, 0, 4, 1, 2), connection(0, 0, 0, 5, 1, 3),
                            connection(0, 1, 2, 0, 4, 4)});
    spi_write_at(REG_CTRL, 32'h0);
    frames(2);
    for (int i = 0; i < 24; i++) spi_write(REG_COUNT + 16'(i), 32'h0);

    // Two bad headers keep lock, three lose it
    gen_bad_crc[0] = 2;
    frames(3);
    expect_locked(0);
    check_counter(2);
    check_counter(4);
    gen_bad_crc[0] = 3;
    gen_bad_sync[1] = 3;
    frames(4);
    check_counter(4);
    check_counter(5);
    frames(3);
    expect_locked(0);
    expect_locked(1);

    // Signal detect low forces hunting
    wait_position(0, 30);
    us_sd = 1'b0;
    clocks(2);
    m.us_sd = 0;
    clocks(400);
    check_status_register();
    us_sd = 1'b1;
    clocks(2);
    m.us_sd = 1;
    frames(3);
    expect_locked(0);

    // Signal detect low after two bad headers, then a hunt across a header with a bad sync word.
    // The header count stands at two through the hunt, and only the signal loss counts.
    wait_position(0, 30);
    gen_bad_crc[0] = 2;
    frames(2);
    us_sd = 1'b0;
    clocks(2);
    m.us_sd = 0;
    clocks(400);
    gen_bad_sync[0] = 1;
    us_sd = 1'b1;
    clocks(2);
    m.us_sd = 1;
    frames(4);
    expect_locked(0);
    check_counter(2);
    check_counter(4);

    // Relock at other phases while streaming runs
    for (int k = 0; k < 3; k++) begin
      int offsets [3] = '{150, 520, 880};
      wait_position(0, 40);
      jump_phase(0, offsets[k]);
      jump_phase(1, offsets[(k + 1) % 3]);
      frames(7);
      expect_locked(0);
      expect_locked(1);
      if (m.stream_unsure[0] || m.stream_unsure[1]) fail("bench chose a lock phase too close to a TDM frame start");
    end
    check_counter(4);
    check_counter(5);

    // Sleep and wake
    set_ctrl(0, 0, 0, 0, 1);
    clocks(100);
    if (wake_out !== 1'b0) fail("wake_out high before any signal-detect edge");
    us_sd = 1'b0;
    m.us_sd = 0;
    clocks(50);
    us_sd = 1'b1;
    clocks(2);
    m.us_sd = 1;
    clocks(50);
    if (wake_out !== 1'b1) fail("wake_out did not rise on a signal-detect edge in sleep");
    set_ctrl(0);
    clocks(20);
    if (wake_out !== 1'b0) fail("wake_out stayed high after sleep was cleared");
    frames(4);
    expect_locked(0);
    expect_locked(1);
  endtask

  // STREAM
  task automatic test_stream();
    logic [31:0] ef [$];
    logic [31:0] er [$];
    bring_up();
    for (int i = 0; i < 24; i++) spi_write(REG_COUNT + 16'(i), 32'h0);

    // Replace before the first TDM source frame gives zeros
    for (int i = 0; i < 4; i++) ef.push_back(route(1, 0, 0, i));
    load_routes(0, 200, ef);
    frames(2);

    // Forward: sinks 4, 5 and the pairs D apart; return: sources 2, 3 and sinks 6, 7
    ef.delete();
    for (int i = 0; i < 4; i++) ef.push_back(route(2, 0, 4, i));
    for (int i = 0; i < 3; i++) ef.push_back(route(2, 0, 5, i));
    for (int i = 0; i < 3; i++) ef.push_back(route(0, 0));
    ef.push_back(route(1, 0, 1, 0));
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd210, ef);
    for (int k = 0; k < 5; k++) begin
      logic [31:0] pair [$];
      int q;
      int spacing;
      q = 400 + 40 * k;
      spacing = 5 + k;
      for (int i = 0; i < spacing + 4; i++) pair.push_back(route(0, 0));
      for (int i = 0; i < 4; i++) pair[i] = route(2, 0, 8 + k, i);
      for (int i = 0; i < 4; i++) pair[spacing + i] = route(1, 0, 0, i);
      spi_burst(RMEM_BASE[0] + 16'(q), pair);
    end
    er.delete();
    for (int i = 0; i < 2; i++) er.push_back(route(1, 0, 2, i));
    for (int i = 0; i < 3; i++) er.push_back(route(1, 0, 3, i));
    for (int i = 0; i < 5; i++) er.push_back(route(0, 0));
    for (int i = 0; i < 2; i++) er.push_back(route(2, 0, 6, i));
    er.push_back(route(2, 0, 7, 0));
    spi_burst(RMEM_BASE[1] + 16'd200, er);
    spi_burst(TABLE_BASE, '{connection(0, 0, 0, 0, 4, 8'h20), connection(0, 0, 1, 4, 1, 8'h21),
                            connection(0, 1, 2, 6, 2, 8'h22), connection(0, 1, 3, 8, 3, 8'h23),
                            connection(1, 0, 0, 12, 4, 8'h24), connection(1, 0, 1, 0, 3, 8'h25),
                            connection(1, 1, 2, 0, 2, 8'h26), connection(1, 1, 3, 15, 1, 8'h27),
                            connection(1, 0, 1, 4, 4, 8'h28), connection(1, 0, 1, 8, 4, 8'h29),
                            connection(1, 0, 1, 12, 4, 8'h2A), connection(1, 0, 2, 8, 4, 8'h2B),
                            connection(1, 0, 2, 12, 4, 8'h2C)});
    spi_write_at(REG_CTRL, 32'h0);
    tdm_check_from = tdm_frame + 3;
    frames(6);
    spi_check(TABLE_BASE + 16'd3);
    spi_check(TABLE_BASE + 16'd12);
    check_counter(6);
    check_counter(7);
    check_counter(8, 0, 0);

    // Write queue at the limit (no loss) and one run start over it (one byte lost a frame)
    ef.delete();
    for (int i = 0; i < 8; i++) ef.push_back(route(2, 0, 13 + i, 0));
    for (int i = 0; i < 12; i++) ef.push_back(route(1, 0, i % 2, (i / 2) % 4));
    ef.push_back(route(2, 0, 21, 0));
    er.delete();
    for (int i = 0; i < 9; i++) er.push_back(route(2, 0, 22 + i, 0));
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd700, ef);
    spi_burst(RMEM_BASE[0] + 16'd800, er);
    spi_write_at(REG_CTRL, 32'h0);
    frames(3);
    wait_position(0, 200);
    check_counter(6);
    note($sformatf("write queue: %0d forward bytes lost, as the model counts", m.count[6]));
    if (m.count[6] == 0) fail("the configuration over the write-queue limit lost no byte in the model");
    check_counter(8, 0, 0);

    // Eight words of four drop or copy bytes in a row fill the queue exactly, so every byte
    // after the first of its word must merge. Each direction plays the words on its own sinks.
    ef.delete();
    for (int i = 0; i < 21; i++) ef.push_back(route(0, 0));
    tdm_check_from = 1 << 30;
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd700, ef);
    spi_burst(RMEM_BASE[0] + 16'd800, ef);
    ef.delete();
    er.delete();
    for (int i = 0; i < 32; i++) begin
      ef.push_back(route(2 + (i / 4) % 2, 0, 13 + i / 4, i % 4));
      er.push_back(route(3 - (i / 4) % 2, 0, 21 + i / 4, i % 4));
    end
    spi_burst(RMEM_BASE[0] + 16'd900, ef);
    spi_burst(RMEM_BASE[1] + 16'd900, er);
    begin
      logic [31:0] sinks [$];
      for (int c = 4; c < 13; c++) sinks.push_back(32'h0);
      for (int k = 0; k < 8; k++) sinks.push_back(connection(1, 0, k / 4, 4 * (k % 4), 4, 8'h30 + k));
      for (int k = 0; k < 8; k++) sinks.push_back(connection(1, 1, 2 + k / 4, 4 * (k % 4), 4, 8'h38 + k));
      spi_burst(TABLE_BASE + 16'd4, sinks);
    end
    spi_write_at(REG_CTRL, 32'h0);
    spi_write(REG_COUNT + 16'd6, 32'h0);
    spi_write(REG_COUNT + 16'd7, 32'h0);
    tdm_check_from = tdm_frame + 3;
    frames(6);
    check_counter(6);
    check_counter(7);
    if (m.count[6] != 0 || m.count[7] != 0) fail("the model lost a byte in the queue at its limit");
    check_counter(8, 0, 0);
    if (tdm_bytes_checked == 0) fail("no TDM output byte was checked");
  endtask

  // PACKET
  // A good frame of the first length, extended in steps of 30 bytes that each end in a good FCS
  function automatic byte_string nested_eth(int first, int steps, int seed);
    byte_string f;
    logic [31:0] c;
    f = make_eth(OTHER_MAC, OUR_MAC, first, seed, 0);
    for (int k = 0; k < steps; k++) begin
      for (int i = 0; i < 26; i++) f.b.push_back(8'(seed * 31 + k * 7 + i * 13));
      c = 32'hFFFF_FFFF;
      foreach (f.b[i]) c = crc32_next(c, f.b[i]);
      c = ~c;
      for (int i = 0; i < 4; i++) f.b.push_back(c[8*i +: 8]);
    end
    return f;
  endfunction

  task automatic test_packet();
    logic [31:0] ef [$];
    bring_up();
    spi_write(REG_MAC_LO, OUR_MAC[31:0]);
    spi_write(REG_MAC_HI, {16'h0, OUR_MAC[47:32]});
    for (int i = 0; i < 32; i++) ef.push_back(route(1, 1));
    for (int i = 0; i < 32; i++) ef.push_back(route(2, 1));
    for (int i = 132; i < 164; i++) begin
      up_kind[0][i] = 2'd1;
      up_kind[1][i] = 2'd1;
    end
    load_routes_both(100, ef, ef);
    for (int i = 0; i < 24; i++) spi_write(REG_COUNT + 16'(i), 32'h0);

    // Host to ring, both directions, with bad frames between
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 64, 11, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 64, 12, 1));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 70, 13, 0), 1);
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 60, 14, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 100, 15, 0));
    spi_write(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 0, 1));
    mii_send(make_eth(BROADCAST, OUR_MAC, 64, 16, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 128, 17, 0));

    // Ring to host: broadcast, own address, bad CRC, filtered, short length
    queue_upstream(0, 1, ring_packet(make_eth(BROADCAST, OTHER_MAC, 64, 21, 0)));
    queue_upstream(0, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, 70, 22, 0)));
    queue_upstream(0, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, 64, 23, 1)));
    queue_upstream(0, 1, ring_packet(make_eth(OTHER_MAC, OUR_MAC, 64, 24, 0)));
    queue_upstream(1, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, 64, 25, 0)));
    queue_upstream(1, 1, ring_packet(make_eth(BROADCAST, OTHER_MAC, 90, 26, 0)));
    frames(14);
    if (packets_seen[0] != 2 || packets_seen[1] != 2) fail($sformatf("ring packets sent %0d/%0d, expected 2/2", packets_seen[0], packets_seen[1]));
    if (mii_frames != 4) fail($sformatf("%0d frames on MII, expected 4", mii_frames));
    for (int i = 9; i <= 15; i++) check_counter(i);

    // Promiscuous mode takes a filtered address
    spi_write(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 1, 0));
    queue_upstream(1, 1, ring_packet(make_eth(OTHER_MAC, OUR_MAC, 66, 27, 0)));
    frames(4);
    if (mii_frames != 5) fail($sformatf("%0d frames on MII, expected 5 with promiscuous mode", mii_frames));
    check_counter(10);
    check_counter(12);

    // Transmit buffer overflow with the forward direction held in bypass
    packet_lossy = 1;
    spi_write_at(REG_CTRL, ctrl_value(0, 0, 1, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 700, 31, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 700, 32, 0));
    mii_send(make_eth(OTHER_MAC, OUR_MAC, 700, 33, 0));
    clocks(200);
    check_counter(13, 1, 2);

    // A long frame into the full buffer is one loss, even with good FCS values inside it
    begin
      logic [31:0] lost;
      bit ok;
      spi_read(REG_COUNT + 16'd13, lost, ok, 32'h0);
      mii_send(nested_eth(1364, 5, 34));
      clocks(200);
      check_counter(13, lost + 1, lost + 1);
    end
    spi_write_at(REG_CTRL, ctrl_value(0));
    frames(3);
    if (packets_seen[0] < 3 && ptx_state[0] == 0) fail("no frame left the ring after the overflow");
  endtask

  // CONTROL
  task automatic test_ctrl();
    logic [31:0] ef [$];
    logic [31:0] v;
    bit ok;
    bring_up();
    spi_write(REG_NODE_ADDR, {16'h0, OUR_NODE});
    for (int i = 0; i < 16; i++) ef.push_back(route(1, 2));
    for (int i = 0; i < 16; i++) ef.push_back(route(2, 2));
    for (int i = 116; i < 132; i++) begin
      up_kind[0][i] = 2'd2;
      up_kind[1][i] = 2'd2;
    end
    load_routes_both(100, ef, ef);
    for (int i = 0; i < 24; i++) spi_write(REG_COUNT + 16'(i), 32'h0);

    // Messages both ways
    host_message(0, 16'h0B01, 12, 1);
    host_message(1, 16'hFFFF, 0, 2);
    queue_upstream(0, 0, upstream_message(OUR_NODE, 16'h0301, 8, 3));
    queue_upstream(0, 0, upstream_message(OUR_NODE, 16'h0302, 8, 4, 1));
    queue_upstream(0, 0, upstream_message(16'h1234, 16'h0303, 8, 5));
    queue_upstream(0, 0, upstream_message(16'hFFFF, 16'h0304, 20, 6));
    queue_upstream(1, 0, upstream_message(OUR_NODE, 16'h0305, 56, 7));
    frames(3);

    // Host bursts into the control buffer while the ring uses it
    spi_burst(CBUF_BASE[0] + 16'd20, '{32'h0102_0304, 32'h0506_0708, 32'h090A_0B0C, 32'h0D0E_0F10});
    spi_burst(CBUF_BASE[1] + 16'd20, '{32'h1112_1314, 32'h1516_1718, 32'h191A_1B1C, 32'h1D1E_1F20});
    for (int i = 0; i < 4; i++) spi_check(CBUF_BASE[0] + 16'(20 + i));
    for (int i = 0; i < 4; i++) spi_check(CBUF_BASE[1] + 16'(20 + i));
    frames(3);
    if (messages_seen[0] != 1 || messages_seen[1] != 1) fail($sformatf("messages sent %0d/%0d, expected 1/1", messages_seen[0], messages_seen[1]));
    check_status_register();
    check_rx_slot(0, 0);
    check_rx_slot(0, 1);
    check_rx_slot(1, 0);
    for (int i = 16; i <= 19; i++) check_counter(i);

    // Full receive FIFO: two slots used, seven more messages, one dropped
    for (int k = 0; k < 7; k++) queue_upstream(0, 0, upstream_message(OUR_NODE, 16'h0400 + 16'(k), 4, 10 + k));
    for (int k = 0; k < 3; k++) begin
      frames(2);
      check_rx_slot(0, 2 + k);
    end
    frames(3);
    check_status_register();
    check_counter(16);
    check_counter(17);
    check_rx_slot(0, 7);
    spi_write(REG_CTL_CMD, 32'h4);
    spi_write(REG_CTL_CMD, 32'h4);
    spi_write(REG_CTL_CMD, 32'h8);
    clocks(20);
    check_status_register();
    queue_upstream(0, 0, upstream_message(OUR_NODE, 16'h0501, 4, 30));
    frames(2);
    check_status_register();
    check_rx_slot(0, 0);
    check_counter(16);
    spi_check(REG_CTL_CMD);

    // A message sent into a bypassed direction is abandoned
    for (int d = 0; d < 2; d++) begin
      int sent;
      sent = messages_seen[d];
      set_ctrl(0, 0, d == 0, d == 1);
      frames(1);
      spi_write(REG_IRQ_STATUS, 32'hFF);
      host_message(d, 16'h0B03, 9, 60 + d);
      clocks(200);
      check_status_register();
      spi_check(REG_IRQ_STATUS, 32'h0000_0030);
      check_counter(18 + d);
      set_ctrl(0);
      frames(3);
      if (messages_seen[d] != sent) fail($sformatf("a message sent in bypass reached direction %0d", d));
      check_status_register();
      check_counter(18 + d);
    end
  endtask

  // SPI AND HOST BRIDGE
  task automatic test_spi();
    logic [31:0] v;
    bit ok;
    logic [7:0] st;
    logic [31:0] words [$];
    host_rd_t x;
    bit refused;
    bring_up(0);

    // R4: accesses during initialisation are refused and the write is lost
    spi_write(RMEM_BASE[0] + 16'd700, 32'h0000_0055);
    spi_check(RMEM_BASE[0] + 16'd700);
    spi_write(SBUF_BASE[0] + 16'd5, 32'h1234_5678);
    if (m.init_done) fail("run expected the accesses to land during initialisation");
    spi_check(REG_ID);
    check_status_byte();
    wait_init();
    spi_check(RMEM_BASE[0] + 16'd700);
    spi_check(SBUF_BASE[0] + 16'd5);
    check_counter(20);
    check_status_byte();

    // Registers
    spi_check(REG_ID);
    spi_write(REG_CTRL, 32'hFFFF_FCF8);
    spi_check(REG_CTRL);
    spi_write(REG_CTRL, 32'h0);
    spi_write(REG_IRQ_MASK, 32'hFFFF_FFFF);
    spi_check(REG_IRQ_MASK);
    spi_write(REG_NODE_ADDR, 32'hDEAD_BEEF);
    spi_check(REG_NODE_ADDR);
    spi_write(REG_MAC_LO, 32'hCAFE_F00D);
    spi_write(REG_MAC_HI, 32'h1234_5678);
    spi_check(REG_MAC_LO);
    spi_check(REG_MAC_HI);
    spi_check(REG_CTL_CMD);
    spi_check(16'h0009);
    spi_check(16'h00FF);
    spi_check(16'h0028);
    spi_write(REG_IRQ_MASK, 32'h0);
    check_status_register();
    spi_check(REG_IRQ_STATUS, 32'h0000_007F);
    spi_write(REG_IRQ_STATUS, 32'h40);
    spi_check(REG_IRQ_STATUS, 32'h0000_007F);
    spi_write(REG_COUNT + 16'd20, 32'h0);
    check_counter(20);

    // Table, routing memory, stream and control buffers, bursts
    spi_burst(TABLE_BASE, '{32'hFFFF_FFFF, connection(1, 1, 3, 9, 3, 8'h77), 32'h0000_0000});
    for (int i = 0; i < 3; i++) spi_check(TABLE_BASE + 16'(i));
    spi_write(TABLE_BASE + 16'd63, 32'h0000_0001);
    spi_check(TABLE_BASE + 16'd63);
    spi_burst(RMEM_BASE[1] + 16'd1020, '{32'hFFFF_F000, 32'h1234_5000, 32'h0000_0000, 32'hABCD_E000});
    for (int i = 1020; i < 1024; i++) spi_check(RMEM_BASE[1] + 16'(i));
    spi_burst(CBUF_BASE[1] + 16'd250, '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666});
    for (int i = 250; i < 253; i++) spi_check(CBUF_BASE[1] + 16'(i));
    spi_write(SBUF_BASE[1] + 16'd77, 32'h8765_4321);
    spi_read(SBUF_BASE[1] + 16'd77, v, ok, 32'hFFFF_FFFF, 1);
    if (!ok) note("stream buffer read returned not valid on an idle chip");
    spi_check(16'h0800);
    spi_write(16'h4000, 32'h1);
    check_status_byte();
    spi_write(REG_NODE_ADDR, 32'h1);
    check_status_byte();

    // Burst after the last full word: a partial word is ignored
    begin
      spi_job j;
      j = new();
      j.setup(8'h02, CBUF_BASE[0] + 16'd40, 0, 56 + 32 + 16);
      j.words = '{32'hA1A1_A1A1, 32'hB2B2_B2B2};
      spi_do(j);
    end
    spi_check(CBUF_BASE[0] + 16'd40);
    spi_check(CBUF_BASE[0] + 16'd41);

    // R7: spi_cs_n raised at the minimum lag
    spi_lag = SPI_LAG_MIN;
    spi_write(REG_NODE_ADDR, 32'h0000_7777);
    spi_write(REG_MAC_LO, 32'h0101_0202);
    spi_lag = 40.0;
    spi_check(REG_NODE_ADDR);
    spi_check(REG_MAC_LO);

    // R5 and S2: requests while ring_clk is stopped
    @(negedge ring_clk);
    clk_run = 0;
    #50;
    spi_write(REG_NODE_ADDR, 32'h0000_1234);
    spi_write(REG_MAC_LO, 32'h5555_AAAA);
    spi_read(REG_ID, v, ok);
    spi_write(REG_MAC_HI, 32'h0000_3C3C);
    spi_status(st);
    if (st[7] !== 1'b1) fail($sformatf("status byte %02h does not show busy while a request waits", st));
    if (st[6] !== 1'b1) fail($sformatf("status byte %02h does not show the refused write", st));
    run_ring_clock();
    spi_check(REG_NODE_ADDR);
    spi_check(REG_MAC_LO);
    spi_check(REG_MAC_HI);
    spi_check(REG_ID);

    // Whether a pending-rule refusal counts in COUNT[20] is not fixed, so the three above
    // may add 0 to 3 to the bridge refusals. The counter is cleared after the read.
    spi_read(REG_COUNT + 16'd20, v, ok, 32'h0);
    if (!ok || v < m.count[20] || v > m.count[20] + 3)
      fail($sformatf("COUNT[20] = %0d after three pending-rule refusals, expected %0d to %0d", v, m.count[20], m.count[20] + 3));
    spi_write(REG_COUNT + 16'd20, 32'h0);
    check_counter(20);

    // R5 with the control buffer in use is covered by the control run; here back-to-back bursts
    spi_burst(CBUF_BASE[0] + 16'd60, '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6});
    for (int i = 60; i < 66; i++) spi_check(CBUF_BASE[0] + 16'(i));

    // S3: datapath memories refuse at once during the datapath reset, and the host can clear it.
    // The control buffer word gets a value first, since nothing clears a control buffer.
    spi_write(CBUF_BASE[0] + 16'd5, 32'h5A5A_A5A5);
    spi_write(REG_CTRL, ctrl_value(0, 1));
    check_status_register();
    spi_check(RMEM_BASE[0] + 16'd5);
    spi_check(SBUF_BASE[0] + 16'd5);
    spi_check(CBUF_BASE[0] + 16'd5);
    spi_write(CBUF_BASE[0] + 16'd5, 32'h99);
    spi_write(REG_CTRL, ctrl_value(0, 0));
    check_status_register();
    spi_check(CBUF_BASE[0] + 16'd5);
    check_counter(20);
    check_status_byte();
  endtask

  // RESETS
  task automatic spi_transfer_reset(input int edge_index, input logic [15:0] addr, input logic [31:0] data);
    spi_job j;
    j = new();
    j.setup(8'h02, addr, 0, 0, edge_index);
    j.words.push_back(data);
    spi_do(j);
  endtask

  task automatic test_resets();
    logic [31:0] ef [$];
    logic [31:0] v;
    bit ok;
    logic [31:0] words [$];
    logic [7:0] st;
    bit refused;
    host_rd_t x;
    bring_up();
    for (int i = 0; i < 4; i++) ef.push_back(route(1, 0, 0, i));
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(RMEM_BASE[0] + 16'd300, ef);
    spi_burst(TABLE_BASE, '{connection(0, 0, 0, 0, 4, 1)});
    spi_write_at(REG_CTRL, 32'h0);
    frames(1);
    txmon_on = '{1, 1};

    // Chip reset alone, at its minimum length, then a transfer at once
    wait_position(0, 30);
    chip_reset();
    #(RESET_LEAD);
    spi_check(REG_ID);
    spi_check(REG_CTRL);
    check_status_byte(8'h3F);
    wait_init();
    frames(3);
    expect_locked(0);
    expect_locked(1);

    // Busy is clear after a chip reset that follows one completed request
    chip_reset();
    #(RESET_LEAD);
    spi_write(REG_NODE_ADDR, 32'h0000_0A0A);
    clocks(50);
    spi_status(st);
    chip_reset();
    #(RESET_LEAD);
    spi_status(st);
    if (st[7] !== 1'b0) fail($sformatf("status byte %02h shows busy in the first transfer after a chip reset", st));
    spi_check(REG_NODE_ADDR);
    wait_init();
    frames(3);
    expect_locked(0);
    expect_locked(1);

    // Datapath reset alone, then an access at once
    spi_write_at(REG_CTRL, ctrl_value(0, 1));
    spi_write(REG_CTRL, ctrl_value(0, 0));
    check_status_register();
    frames(3);
    expect_locked(0);
    expect_locked(1);

    // Transfer reset at every edge of a write
    for (int n = 1; n <= 58; n++) begin
      spi_job j;
      j = new();
      j.setup(8'h02, REG_NODE_ADDR, 0, n);
      j.words.push_back(32'h0000_1000 + 32'(n));
      spi_do(j);
      if (n % 4 == 0 || n >= 54) spi_check(REG_NODE_ADDR);
    end

    // Chip reset at every edge of a write, with an access in the first transfer after
    for (int n = 0; n <= 56; n++) begin
      spi_transfer_reset(n, REG_NODE_ADDR, 32'h0000_2000 + 32'(n));
      spi_check(REG_ID);
      if (n % 8 == 0) spi_check(REG_NODE_ADDR);
    end
    wait_init();
    frames(3);
    expect_locked(0);
    expect_locked(1);

    // Chip reset at each ring clock of a write request's crossing
    for (int k = 0; k < 16; k++) begin
      spi_job j;
      j = new();
      j.setup(8'h02, REG_MAC_LO, 0, 0, 56);
      j.reset_delay = k * period_ns;
      j.words.push_back(32'h5A5A_0000 + 32'(k));
      spi_do(j);
      spi_check(REG_MAC_LO);
      spi_check(REG_ID);
    end
    wait_init();
    frames(3);

    // All three together, from a datapath reset already active
    spi_write(REG_NODE_ADDR, 32'h0000_3333);
    spi_write_at(REG_CTRL, ctrl_value(0, 1));
    spi_transfer_reset(30, REG_NODE_ADDR, 32'h0000_4444);
    spi_check(REG_ID);
    spi_check(REG_CTRL);
    spi_check(REG_NODE_ADDR);
    wait_init();
    frames(3);
    expect_locked(0);
    expect_locked(1);

    // From a random state: random registers and entries, then a reset at a random moment
    for (int k = 0; k < 3; k++) begin
      spi_write(REG_NODE_ADDR, $urandom);
      spi_write(REG_MAC_LO, $urandom);
      spi_write(REG_IRQ_MASK, $urandom);
      spi_write(TABLE_BASE + 16'(k + 1), $urandom & 32'hFFFF_FFF9);
      clocks($urandom_range(50, 900));
      chip_reset();
      #(RESET_LEAD);
      spi_check(REG_ID);
      spi_check(REG_NODE_ADDR);
      spi_check(TABLE_BASE + 16'(k + 1));
      wait_init();
      frames(3);
    end
    expect_locked(0);
    expect_locked(1);
    if (txmon_breaks[0] + txmon_breaks[1] != 0) fail("downstream frames broke during the resets");
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] ef [$];
    logic [31:0] er [$];
    logic [31:0] tbl [$];
    int ch;
    real rate [2];
    real lowest;
    longint config_done;
    bring_up();
    spi_write(REG_MAC_LO, OUR_MAC[31:0]);
    spi_write(REG_MAC_HI, {16'h0, OUR_MAC[47:32]});
    spi_write(REG_NODE_ADDR, {16'h0, OUR_NODE});

    // Sixteen sources on every input slot, four sinks on every output port
    for (int p = 0; p < 4; p++) for (int k = 0; k < 4; k++) tbl.push_back(connection(0, (p * 4 + k) % 2, p, 4 * k, 4, p * 4 + k));
    for (int p = 0; p < 4; p++) tbl.push_back(connection(1, p % 2, p, 4 * p, 4, 16 + p));

    // Every payload position replaced: packets, then messages, then stream words
    for (int p = 8; p < 1024; p++) begin
      if (p < 72) begin
        ef.push_back(route(1, 1));
        er.push_back(route(1, 1));
      end else if (p < 88) begin
        ef.push_back(route(1, 2));
        er.push_back(route(1, 2));
      end else begin
        ch = 2 * (((p - 88) / 4) % 8);
        ef.push_back(route(1, 0, ch, p % 4));
        er.push_back(route(1, 0, ch + 1, p % 4));
      end
    end
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(TABLE_BASE, tbl);
    for (int p = 0; p < 4; p++) for (int f = 0; f < 4; f++)
      spi_write(SBUF_BASE[p % 2] + 16'((f << 6) | (16 + p)), 32'h1357_9BDF * (p + 3));
    spi_burst(RMEM_BASE[0] + 16'd8, ef);
    spi_burst(RMEM_BASE[1] + 16'd8, er);
    spi_write_at(REG_CTRL, 32'h0);
    tdm_check_from = tdm_frame + 3;
    frames(2);
    config_done = cyc;
    note($sformatf("workload configured, TDM frame %0d, TDM checks from %0d", tdm_frame, tdm_check_from));

    // Packets both directions, messages both directions, TDM on all ports
    for (int k = 0; measure_stop == 0; k++) begin
      spi_write(REG_CTRL, ctrl_value(0, 0, 0, 0, 0, 0, k % 2));
      mii_post(make_eth(OTHER_MAC, OUR_MAC, 100 + 4 * (k % 7), 100 + k, 0));
      clocks(8);
      if (k % 3 == 0 && !m.tx_busy[(k / 3) % 2]) host_message((k / 3) % 2, 16'h0C00 + 16'(k), 8 + k % 9, 40 + k);
      if (!measuring && measure_start == 0 && cyc > config_done + 2048) begin
        measuring = 1;
        measure_start = cyc;
        $display("FIGURE workload_start_ns %0d", longint'($time));
      end
      if (measuring && cyc >= measure_start + 20 * 1024) begin
        measuring = 0;
        measure_stop = cyc;
        $display("FIGURE workload_end_ns %0d", longint'($time));
      end
      while (mii_busy) clocks(1);
    end
    for (int d = 0; d < 2; d++) rate[d] = 8.0 * measured_good[d] / ((measure_stop - measure_start) * period_ns / 1000.0);
    lowest = rate[0] < rate[1] ? rate[0] : rate[1];
    note($sformatf("workload: %0d ring frames measured, %0d and %0d correct bytes, %0d/%0d packets, %0d/%0d messages",
                   (measure_stop - measure_start) / 1024, measured_good[0], measured_good[1],
                   packets_seen[0], packets_seen[1], messages_seen[0], messages_seen[1]));
    $display("FIGURE ring_mbps %0d", int'(lowest));
    if (lowest < 800.0 * 0.999) fail($sformatf("ring rate %0.1f Mb/s is under 800", lowest));
    if (packets_seen[0] == 0 || packets_seen[1] == 0) fail("packets did not flow in both directions");
    if (messages_seen[0] == 0 || messages_seen[1] == 0) fail("messages did not flow in both directions");
    check_counter(6, 0, 0);
    check_counter(7, 0, 0);
    check_counter(13, 0, 0);
  endtask

  // DATAPATH RESET UNDER TRAFFIC
  // Every TDM output carries data and a long frame leaves on MII when the datapath reset is
  // written. Sinks on ports 0 and 1 play complementary words, so some output pin is high at
  // every ring clock and any clear away from its launch edge shows on the pins. The write
  // starts at each of the eight ring clocks after a falling tdm_bclk edge, and the SPI edges
  // keep a fixed offset to ring_clk, so the reset lands once at each ring clock of a TDM bit
  // and twice at each of an MII period. The checked frames are over 256 bytes, so that both
  // ring packet receivers load a length high byte.
  localparam int DP_RESET_PACKET_FIRST = 8;
  localparam int DP_RESET_PACKET_SLOTS = 128;
  localparam int DP_RESET_CHECKED_LEN = 260;    // length high byte 1
  localparam int DP_RESET_CUT_LEN = 300;

  function automatic logic [31:0] dp_reset_word(int port, int k);
    logic [31:0] w;
    w = 32'h0F1E_2D3C + 32'h3355_77AA * k;
    return (port % 2) ? ~w : w;
  endfunction

  task automatic wait_mii_frames(int n, string what);
    int guard;
    guard = 0;
    while (mii_frames < n && guard < 12000) begin
      clocks(1);
      guard++;
    end
    if (mii_frames < n) fail($sformatf("%s: %0d frames on MII, expected %0d", what, mii_frames, n));
  endtask

  task automatic wait_mii_busy(string what);
    int guard;
    guard = 0;
    while (mii_rx_dv !== 1'b1 && guard < 12000) begin
      clocks(1);
      guard++;
    end
    if (mii_rx_dv !== 1'b1) fail($sformatf("%s: no frame started on MII", what));
  endtask

  task automatic wait_service(int limit);
    for (int f = 0; f < limit; f++) begin
      if (m.rx_state[0] == m.LOCKED && m.rx_state[1] == m.LOCKED && !m.bypass[0] && !m.bypass[1]) break;
      frames(1);
    end
  endtask

  task automatic test_dpreset();
    logic [31:0] tbl [$];
    logic [31:0] routes [$];
    logic [31:0] words [$];
    int frames_expected;
    int checked_before;
    int seed;
    bring_up();
    spi_write(REG_MAC_LO, OUR_MAC[31:0]);
    spi_write(REG_MAC_HI, {16'h0, OUR_MAC[47:32]});

    // Sixteen sinks cover every slot of the four ports, forward buffer first
    for (int d = 0; d < 2; d++)
      for (int p = d; p < 4; p += 2)
        for (int k = 0; k < 4; k++) tbl.push_back(connection(1, d, p, 4 * k, 4, 16 * p + k));
    for (int i = DP_RESET_PACKET_FIRST; i < DP_RESET_PACKET_FIRST + DP_RESET_PACKET_SLOTS; i++) begin
      routes.push_back(route(2, 1));
      up_kind[0][i] = 2'd1;
      up_kind[1][i] = 2'd1;
    end
    spi_write_at(REG_CTRL, 32'h18);
    spi_burst(TABLE_BASE, tbl);
    for (int d = 0; d < 2; d++)
      for (int f = 0; f < 4; f++) begin
        words.delete();
        for (int p = d; p < 4; p += 2)
          for (int k = 0; k < 4; k++) words.push_back(dp_reset_word(p, k));
        spi_burst(SBUF_BASE[d] + 16'((f << 6) | (8 * d)), words);
      end
    spi_burst(RMEM_BASE[0] + 16'(DP_RESET_PACKET_FIRST), routes);
    spi_burst(RMEM_BASE[1] + 16'(DP_RESET_PACKET_FIRST), routes);
    spi_write_at(REG_CTRL, 32'h0);
    txmon_on = '{1, 1};
    tdm_check_from = tdm_frame + 3;
    frames(4);
    if (tdm_bytes_checked == 0) fail("no TDM output byte was checked before the resets");
    expect_locked(0);
    expect_locked(1);

    frames_expected = 0;
    for (int k = 0; k < 8; k++) begin
      logic [9:0] outputs;
      longint start;
      int nonzero;
      seed = 70 + 2 * k;

      // A checked frame over 256 bytes, then one that the reset cuts, from each direction in turn
      mii_monitor_on = 1;
      queue_upstream(k % 2, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, DP_RESET_CHECKED_LEN, seed, 0)));
      queue_upstream(k % 2, 1, ring_packet(make_eth(BROADCAST, OTHER_MAC, DP_RESET_CUT_LEN, seed + 1, 0)));
      frames_expected++;
      wait_mii_frames(frames_expected, $sformatf("reset %0d", k));
      wait_mii_busy($sformatf("reset %0d", k));
      mii_monitor_on = 0;
      tdm_check_from = 1 << 30;

      // Write start k + 1 ring clocks after a falling tdm_bclk edge early in a TDM frame
      while (tdm_fsync !== 1'b1) clocks(1);
      @(negedge tdm_bclk);
      repeat (k + 1) @(posedge ring_clk);
      #3;
      start = cyc;
      outputs = {tdm_dout, tdm_fsync, mii_rxd, mii_rx_dv};
      spi_write(REG_CTRL, ctrl_value(0, 1));
      if (outputs[0] !== 1'b1)
        fail($sformatf("reset %0d: the MII frame was not in flight at the write", k));

      // Outputs low while the reset is held
      clocks(24);
      nonzero = 0;
      for (int i = 0; i < 64; i++) begin
        if ({tdm_dout, tdm_fsync, mii_rxd, mii_rx_dv, mii_rx_er} !== 11'b0) nonzero++;
        clocks(1);
      end
      if (nonzero > 0)
        fail($sformatf("reset %0d: outputs not low in %0d of 64 ring clocks with the datapath reset held", k, nonzero));
      note($sformatf("reset %0d: write started %0d ring clocks after a falling tdm_bclk edge at cycle %0d, outputs %b at the start, low while held",
                     k, k + 1, start, outputs));

      // Release, then service, streaming and packets again
      spi_write(REG_CTRL, ctrl_value(0, 0));
      mii_monitor_on = 1;
      wait_service(8);
      expect_locked(0);
      expect_locked(1);
      checked_before = tdm_bytes_checked;
      tdm_check_from = tdm_frame + 1;
      frames(2);
      if (tdm_bytes_checked - checked_before < 64)
        fail($sformatf("reset %0d: only %0d TDM bytes checked after the release", k, tdm_bytes_checked - checked_before));
    end

    // Packets from both directions after the last release
    queue_upstream(0, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, DP_RESET_CHECKED_LEN + 200, 90, 0)));
    queue_upstream(1, 1, ring_packet(make_eth(OUR_MAC, OTHER_MAC, DP_RESET_CHECKED_LEN + 100, 91, 0)));
    frames_expected += 2;
    wait_mii_frames(frames_expected, "after the last reset");
    clocks(400);
    if (mii_frames != frames_expected) fail($sformatf("%0d frames on MII, expected %0d", mii_frames, frames_expected));
    expect_locked(0);
    expect_locked(1);
    if (txmon_breaks[0] + txmon_breaks[1] != 0) fail("transmit frames broke across the datapath resets");
  endtask

  // TDM LANES OF PORT 3
  // Every slot of port 3 belongs to a source word and to a sink word, one
  // word of each width. Lower entries take slot 9 of the entries at 9 to 12
  // and slot 14 of the entries at 13 to 15, so those words are assembled from
  // lanes 1 to 3 and from lanes 0 and 2 alone. The host fills the source words
  // first, and the lanes that no slot writes must keep that value at the
  // replace positions. The value is the same in all four frame words, since
  // the interface leaves open which frame index a TDM frame takes.
  task automatic test_tdmlanes();
    logic [31:0] tbl [$];
    logic [31:0] ef [$];
    logic [31:0] er [$];
    logic [31:0] words [$];
    int firsts [7] = '{0, 4, 7, 9, 9, 14, 13};
    int widths [7] = '{4, 3, 2, 1, 4, 1, 4};
    bring_up();

    // Sources 0 to 6 into the forward buffer, sinks 7 to 13 from the return one
    for (int k = 0; k < 7; k++) tbl.push_back(connection(0, 0, 3, firsts[k], widths[k], 8'h50 + k));
    for (int k = 0; k < 7; k++) tbl.push_back(connection(1, 1, 3, firsts[k], widths[k], 8'h60 + k));
    for (int k = 0; k < 7; k++)
      for (int lane = 0; lane < 4; lane++) begin
        ef.push_back(route(1, 0, k, lane));
        er.push_back(route(2, 0, 7 + k, lane));
      end
    spi_write_at(REG_CTRL, 32'h18);
    for (int k = 0; k < 7; k++) words.push_back({8'(8'hF0 + k), 8'(8'hE0 + k), 8'(8'hD0 + k), 8'(8'hC0 + k)});
    for (int f = 0; f < 4; f++) spi_burst(SBUF_BASE[0] + 16'(f << 6), words);
    spi_burst(TABLE_BASE, tbl);
    spi_burst(RMEM_BASE[0] + 16'd200, ef);
    spi_burst(RMEM_BASE[1] + 16'd400, er);
    spi_write_at(REG_CTRL, 32'h0);
    tdm_check_from = tdm_frame + 3;
    frames(7);
    expect_locked(0);
    expect_locked(1);
    if (tdm_bytes_checked < 4 * 16 * 3) fail($sformatf("only %0d TDM output bytes checked", tdm_bytes_checked));
    spi_check(TABLE_BASE + 16'd4);
    spi_check(TABLE_BASE + 16'd13);
    check_counter(6, 0, 0);
    check_counter(7, 0, 0);
    check_counter(8, 0, 0);
  endtask

  // CONTROL MESSAGES SENT
  // Two messages leave in each direction, one after the other, and each count
  // must step by one per message from a cleared 0.
  task automatic test_ctlcount();
    logic [31:0] ef [$];
    logic [31:0] v;
    bit ok;
    int guard;
    bring_up();
    spi_write(REG_NODE_ADDR, {16'h0, OUR_NODE});
    for (int i = 0; i < 16; i++) ef.push_back(route(1, 2));
    load_routes_both(100, ef, ef);
    spi_write(REG_COUNT + 16'd18, 32'h0);
    spi_write(REG_COUNT + 16'd19, 32'h0);
    check_counter(18, 0, 0);
    check_counter(19, 0, 0);

    for (int k = 0; k < 2; k++) begin
      host_message(0, 16'h0B10 + 16'(k), 6 + k, 80 + k);
      host_message(1, 16'h0B20 + 16'(k), 3 + k, 90 + k);
      guard = 0;
      do begin
        frames(1);
        spi_read(REG_STATUS, v, ok, 32'h0);
        guard++;
      end while (ok && v[10:9] != 2'b00 && guard < 8);
      if (!ok || v[10:9] != 2'b00) fail($sformatf("message %0d: tx_busy still set after %0d frames", k + 1, guard));
      check_counter(18, k + 1, k + 1);
      check_counter(19, k + 1, k + 1);
    end
    if (messages_seen[0] != 2 || messages_seen[1] != 2)
      fail($sformatf("control messages sent %0d/%0d, expected 2/2", messages_seen[0], messages_seen[1]));

    // A write clears one count and leaves the other
    spi_write(REG_COUNT + 16'd18, 32'h0);
    check_counter(18, 0, 0);
    check_counter(19, 2, 2);
  endtask

  // RING FRAME CUT BY BYPASS
  // A last node forces its forward direction into bypass while an upstream
  // frame is received there, after its length and about a hundred of its
  // bytes. The second time a host frame is also on its way out of the same
  // direction. Every frame in flight counts once in COUNT[13] and sets the
  // error event bit. The model counts the receive frame alone, so the
  // second count is checked against the interface only.
  task automatic test_bypasscut();
    logic [31:0] ef [$];
    logic [31:0] v;
    bit ok;
    int guard;
    bring_up();
    wait_init();

    // Last node, both directions locked
    follow_role = 1;
    set_ctrl(1, 0, 0, 0, 0, 1);
    frames(4);
    expect_locked(0);
    expect_locked(1);
    check_status_register();

    // Packet drops at 200 to 219
    for (int i = 0; i < 20; i++) ef.push_back(route(2, 1));
    load_routes(0, 200, ef);
    for (int i = 200; i < 220; i++) up_kind[0][i] = 2'd1;

    for (int form = 0; form < 2; form++) begin
      // Packet replaces at 300 to 319 and a host frame for them
      if (form == 1) begin
        ef.delete();
        for (int i = 0; i < 20; i++) ef.push_back(route(1, 1));
        load_routes(0, 300, ef);
      end
      spi_write(REG_COUNT + 16'd13, 32'h0);
      spi_write(REG_IRQ_STATUS, 32'hFF);
      spi_read(REG_IRQ_STATUS, v, ok);
      if (ok && v[7]) fail($sformatf("cut %0d: IRQ_STATUS %02h before the cut, expected the error bit clear", form + 1, v[7:0]));
      if (form == 1) mii_send(make_eth(OTHER_MAC, OUR_MAC, 400, 41, 0));

      // Length 0x0320 and about a hundred frame bytes
      queue_upstream(0, 1, ring_packet(make_eth(BROADCAST, OTHER_MAC, 800, 42 + form, 0)));
      guard = 0;
      while (up_pkt[0].b.size() > 700 && guard < 12) begin
        frames(1);
        guard++;
      end
      if (form == 1 && ptx_state[0] != 3) fail("cut 2: the host frame is not on the ring when bypass is forced");

      // The rest of the upstream frame is dropped, because once the direction
      // is back in service the receiver would hunt for a start in its bytes.
      // The monitor forgets the cut host frame, which is never sent again.
      set_ctrl(1, 0, 1, 0, 0, 1);
      up_pkt[0].b.delete();
      ptx_state[0] = 0;
      frames(2);
      set_ctrl(1, 0, 0, 0, 0, 1);
      frames(1);
      expect_locked(0);

      // Host view
      if (form == 0) check_counter(13);
      check_counter(13, 1 + form, 1 + form);
      spi_read(REG_IRQ_STATUS, v, ok);
      if (!ok || !v[7]) fail($sformatf("cut %0d: IRQ_STATUS %02h, expected the error bit", form + 1, v[7:0]));
      if (form == 1 && (ptx_state[0] != 0 || packets_seen[0] != 0)) fail("cut 2: the cut host frame was sent again");
    end
  endtask

  // RESTART FOR A SECOND BODY
  // The stream, packet and ctrl runs go on to a further body after their own
  // checks. That body's bring_up resets the chip alone, so the restart holds
  // the chip in reset and puts the model, the generators, the monitors and
  // the tallies back as they stand at the start of a run. The error count is
  // kept for the verdict.
  task automatic restart_run();
    bit debug;
    note($sformatf("restart: %0d transmit bytes, %0d TDM bytes, %0d MII frames, %0d/%0d ring packets, %0d/%0d messages checked",
                   bytes_checked, tdm_bytes_checked, mii_frames, packets_seen[0], packets_seen[1],
                   messages_seen[0], messages_seen[1]));

    // Chip, model and monitors
    rst_n = 1'b0;
    model_on = 0;
    powered_up = 0;
    phase_on = 0;
    txmon_on = '{0, 0};
    gen_on = '{0, 0};
    debug = m.debug;
    m = new();
    m.debug = debug;
    deferred.delete();
    ptx_state = '{0, 0};
    ctx_state = '{0, 0};
    tdm_frame = 0;
    tdm_check_from = 1 << 30;

    // Tallies
    bytes_checked = 0;
    tdm_bytes_checked = 0;
    mii_frames = 0;
    packets_seen = '{0, 0};
    messages_seen = '{0, 0};
    packets_lost = 0;
    txmon_breaks = '{0, 0};
    clocks(CHIP_RESET_CLOCKS);
  endtask

  // RUN SELECTION
  initial begin
    real p;
    $timeformat(-9, 0, " ns", 12);
    m = new();
    m.debug = $test$plusargs("debug");
    if (!$value$plusargs("test=%s", test_name)) test_name = "relay";
    if ($value$plusargs("period_ns=%f", p)) period_ns = p;
    ptx_buf[0] = new();
    ptx_buf[1] = new();
    ctx_buf[0] = new();
    ctx_buf[1] = new();
  end

  // One process per run keeps each one's code apart

  initial begin
    #1;
    if (test_name == "relay") begin
      test_relay();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "lastnode") begin
      test_lastnode();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "rolechange") begin
      test_rolechange();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "master") begin
      test_master();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "lock") begin
      test_lock();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "stream") begin
      test_stream();
      restart_run();
      test_tdmlanes();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "packet") begin
      test_packet();
      restart_run();
      test_bypasscut();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "ctrl") begin
      test_ctrl();
      restart_run();
      test_ctlcount();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "spi") begin
      test_spi();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    #1;
    if (test_name == "dpreset") begin
      test_dpreset();
      end_run();
    end
  end

  initial begin
    string names [12] = '{"relay", "lastnode", "rolechange", "master", "lock", "stream", "packet", "ctrl", "spi", "resets", "workload", "dpreset"};
    bit known;
    #1;
    known = 0;
    foreach (names[i]) if (names[i] == test_name) known = 1;
    if (!known) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  task automatic end_run();
    clocks(100);
    finish_run();
  endtask

  // Watchdog
  initial begin
    #1;
    if (test_name == "workload") #(8_000_000);
    else #(3_000_000);
    fail("watchdog: run did not finish");
    finish_run();
  end
