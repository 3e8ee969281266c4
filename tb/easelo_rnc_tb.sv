`timescale 1ns / 1ps

module easelo_rnc_tb;
  import rnc_model_pkg::*;

  // PINS
  logic ring_clk = 1'b0;
  logic [7:0] us_rxd = 8'h00;
  logic us_sd = 1'b1;
  wire [7:0] us_txd;
  wire us_tx_clk;
  logic [7:0] ds_rxd = 8'h00;
  logic ds_sd = 1'b1;
  wire [7:0] ds_txd;
  wire ds_tx_clk;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  logic rst_n = 1'b1;
  wire wake_out;
  wire tdm_bclk;
  wire tdm_fsync;
  logic [3:0] tdm_din = 4'h0;
  wire [3:0] tdm_dout;
  wire mii_tx_clk;
  logic [3:0] mii_txd = 4'h0;
  logic mii_tx_en = 1'b0;
  logic mii_tx_er = 1'b0;
  wire mii_rx_clk;
  wire [3:0] mii_rxd;
  wire mii_rx_dv;
  wire mii_rx_er;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  easelo_rnc dut (
    .ring_clk (ring_clk),
    .us_rxd (us_rxd),
    .us_sd (us_sd),
    .us_txd (us_txd),
    .us_tx_clk (us_tx_clk),
    .ds_rxd (ds_rxd),
    .ds_sd (ds_sd),
    .ds_txd (ds_txd),
    .ds_tx_clk (ds_tx_clk),
    .spi_sck (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq_n (irq_n),
    .rst_n (rst_n),
    .wake_out (wake_out),
    .tdm_bclk (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_din (tdm_din),
    .tdm_dout (tdm_dout),
    .mii_tx_clk (mii_tx_clk),
    .mii_txd (mii_txd),
    .mii_tx_en (mii_tx_en),
    .mii_tx_er (mii_tx_er),
    .mii_rx_clk (mii_rx_clk),
    .mii_rxd (mii_rxd),
    .mii_rx_dv (mii_rx_dv),
    .mii_rx_er (mii_rx_er),
    .test_mode (test_mode),
    .scan_en (scan_en)
  );

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0004;
  localparam logic [15:0] REG_NODE_ADDR = 16'h0005;
  localparam logic [15:0] REG_MAC_LO = 16'h0006;
  localparam logic [15:0] REG_MAC_HI = 16'h0007;
  localparam logic [15:0] REG_CTL_CMD = 16'h0008;
  localparam logic [15:0] REG_COUNT = 16'h0010;
  localparam logic [15:0] TABLE_BASE = 16'h0100;
  localparam logic [15:0] RMEM_BASE [2] = '{16'h1000, 16'h1400};
  localparam logic [15:0] SBUF_BASE [2] = '{16'h2000, 16'h2100};
  localparam logic [15:0] CBUF_BASE [2] = '{16'h3000, 16'h3100};

  localparam logic [47:0] OUR_MAC = 48'h02_1A_2B_3C_4D_5E;
  localparam logic [47:0] OTHER_MAC = 48'h02_99_88_77_66_55;
  localparam logic [47:0] BROADCAST = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [15:0] OUR_NODE = 16'h0A05;

  // Minimum reset lengths in ring clocks and SPI lead and lag times in ns
  localparam int CHIP_RESET_CLOCKS = 10;
  localparam real RESET_LEAD = 40.0;
  localparam real SPI_HALF = 20.0;
  localparam real SPI_LEAD = 20.0;
  localparam real SPI_LAG_MIN = 20.0;
  localparam real SPI_GAP = 40.0;

  // RUN STATE
  rnc_model m;
  string test_name;
  real period_ns = 10.0;
  longint cyc = 0;
  bit clk_run = 1;
  bit powered_up = 0;
  longint release_time = 0;

  // CLOCK
  initial begin
    forever begin
      #(period_ns / 2.0);
      if (clk_run || ring_clk) ring_clk = ~ring_clk;
    end
  end

  always @(posedge ring_clk) cyc <= cyc + 1;

  // REPORTING
  class bench_log;
    int errors;
    int prints;

    function void fail(string run, longint cycle, string what, bit unlimited = 0);
      errors++;
      if (prints < 40 || unlimited) begin
        $display("BENCH FAIL %s: t=%0t cycle %0d: %s", run, $time, cycle, what);
        prints++;
      end
    endfunction
  endclass

  bench_log log = new();

  function automatic void fail(string what);
    log.fail(test_name, cyc, what);
  endfunction

  // For a run's own verdicts, which must show after a flood of byte errors
  function automatic void fail_always(string what);
    log.fail(test_name, cyc, what, 1);
  endfunction

  function automatic void note(string what);
    $display("[%0t] %s", $time, what);
  endfunction

  // RING GENERATORS
  // Port 0 drives us_rxd (forward), port 1 drives ds_rxd (return).
  bit gen_on [2] = '{0, 0};
  bit gen_quiet [2] = '{0, 0};
  int gen_pos [2] = '{0, 0};
  logic [7:0] gen_fc [2] = '{8'h00, 8'h40};
  logic [7:0] gen_hop [2] = '{8'h03, 8'h11};
  logic [7:0] gen_flags [2] = '{8'h00, 8'h00};
  int gen_bad_crc [2] = '{0, 0};
  int gen_bad_sync [2] = '{0, 0};
  logic [7:0] gen_hdr [2][8];
  logic [7:0] gen_last [2] = '{8'h00, 8'h00};
  logic [1:0] up_kind [2][1024];
  byte_string up_pkt [2];
  byte_string up_ctl [2];

  function automatic logic [7:0] noise(int g);
    logic [7:0] v;
    do v = 8'($urandom); while ((gen_last[g] == SYNC0 && v == SYNC1) || v == SYNC0);
    return v;
  endfunction

  function automatic void build_header(int g);
    gen_fc[g] = gen_fc[g] + 8'd1;
    gen_hdr[g][0] = SYNC0;
    gen_hdr[g][1] = SYNC1;
    gen_hdr[g][2] = gen_fc[g];
    gen_hdr[g][3] = gen_hop[g];
    gen_hdr[g][4] = gen_flags[g];
    gen_hdr[g][5] = 8'h00;
    gen_hdr[g][6] = 8'h00;
    gen_hdr[g][7] = crc8_of(gen_hdr[g][0], gen_hdr[g][1], gen_hdr[g][2], gen_hdr[g][3],
                            gen_hdr[g][4], gen_hdr[g][5], gen_hdr[g][6]);
    if (gen_bad_crc[g] > 0) begin
      gen_hdr[g][7] = gen_hdr[g][7] ^ 8'h5A;
      gen_bad_crc[g]--;
    end
    if (gen_bad_sync[g] > 0) begin
      gen_hdr[g][1] = 8'h29;
      gen_bad_sync[g]--;
    end
  endfunction

  function automatic logic [7:0] gen_byte(int g);
    logic [7:0] v;
    int p;
    if (!gen_on[g]) begin
      v = gen_quiet[g] ? 8'h00 : noise(g);
    end else begin
      p = gen_pos[g];
      if (p == 0) build_header(g);
      if (p < 8) v = gen_hdr[g][p];
      else begin
        case (up_kind[g][p])
          2'd1: v = (up_pkt[g].b.size() > 0 ? up_pkt[g].b.pop_front() : 8'h00) ^ keystream[p];
          2'd2: v = (up_ctl[g].b.size() > 0 ? up_ctl[g].b.pop_front() : 8'h00) ^ keystream[p];
          default: v = noise(g);
        endcase
      end
      gen_pos[g] = (p + 1) % 1024;
    end
    gen_last[g] = v;
    return v;
  endfunction

  always @(posedge ring_clk) begin
    #2;
    us_rxd = gen_byte(0);
    ds_rxd = gen_byte(1);
    if (ds_tx_clk !== 1'b1 || us_tx_clk !== 1'b1) begin
      if (model_on) fail("forwarded transmit clock is not high after the ring_clk rising edge");
    end
  end

  // MONITOR AND SCOREBOARD
  logic [7:0] hist_in [2][64];
  logic [7:0] hist_out [2][64];
  logic [7:0] tx_hdr [2][8];
  exp_t expq_f [$];
  exp_t expq_r [$];
  int latency [2] = '{0, 0};
  int loop_offset = 0;
  bit follow_role = 0;
  bit loop_select = 0;
  longint loop_switch_at = -1;
  bit loop_switch_to = 0;
  logic [7:0] ret_in [64];
  bit model_on = 0;
  bit check_on [2] = '{1, 1};
  bit measuring = 0;
  longint measured_bytes [2] = '{0, 0};
  longint measured_good [2] = '{0, 0};
  longint measure_start = 0;
  longint bytes_checked = 0;
  longint measure_stop = 0;
  int learn_pos = 0;
  longint first_master_frame = -1;
  bit packet_lossy = 0;
  int packets_lost = 0;
  int packets_seen [2] = '{0, 0};
  int messages_seen [2] = '{0, 0};
  int ptx_state [2] = '{0, 0};
  int ptx_len [2];
  byte_string ptx_buf [2];
  int ctx_state [2] = '{0, 0};
  int ctx_len [2];
  byte_string ctx_buf [2];

  function automatic bit match_queue(string_queue q, byte_string s, bit lossy, output int skipped);
    skipped = 0;
    for (int i = 0; i < q.q.size(); i++) begin
      if (q.q[i].equals(s)) begin
        skipped = i;
        for (int k = 0; k <= i; k++) void'(q.q.pop_front());
        return (i == 0) || lossy;
      end
    end
    return 0;
  endfunction

  function automatic bit packet_observe(int d, logic [7:0] v);
    int skipped;
    case (ptx_state[d])
      0: begin
        if (v == 8'h00) return 1;
        if (v != PKT_START) return 0;
        ptx_buf[d] = new();
        ptx_buf[d].b.push_back(v);
        ptx_state[d] = 1;
      end
      1: begin
        ptx_buf[d].b.push_back(v);
        ptx_state[d] = 2;
      end
      2: begin
        ptx_buf[d].b.push_back(v);
        ptx_len[d] = {ptx_buf[d].b[1], ptx_buf[d].b[2]};
        ptx_state[d] = 3;
        if (ptx_len[d] < 64 || ptx_len[d] > 1518) begin
          ptx_state[d] = 0;
          return 0;
        end
      end
      default: begin
        ptx_buf[d].b.push_back(v);
        if (ptx_buf[d].b.size() == ptx_len[d] + 3) begin
          ptx_state[d] = 0;
          if (!match_queue(m.pkt_tx[d], ptx_buf[d], packet_lossy, skipped)) begin
            fail($sformatf("ring packet on direction %0d matches no frame sent from MII: %s", d, ptx_buf[d].show()));
            return 1;
          end
          packets_lost += skipped;
          packets_seen[d]++;
          m.packet_sent(d);
        end
      end
    endcase
    return 1;
  endfunction

  function automatic bit control_observe(int d, logic [7:0] v);
    int skipped;
    case (ctx_state[d])
      0: begin
        if (v == 8'h00) return 1;
        if (v != CTL_START) return 0;
        ctx_buf[d] = new();
        ctx_buf[d].b.push_back(v);
        ctx_state[d] = 1;
      end
      default: begin
        ctx_buf[d].b.push_back(v);
        if (ctx_buf[d].b.size() == 6) ctx_len[d] = v;
        if (ctx_buf[d].b.size() > 6 && ctx_buf[d].b.size() == ctx_len[d] + 8) begin
          ctx_state[d] = 0;
          if (!match_queue(m.ctl_tx[d], ctx_buf[d], 0, skipped)) begin
            fail($sformatf("control message on direction %0d matches no message sent: %s", d, ctx_buf[d].show()));
            return 1;
          end
          messages_seen[d]++;
          m.ctl_sent(d);
        end
      end
    endcase
    return 1;
  endfunction

  function automatic bit proc_match(int d, logic [7:0] o, exp_t e);
    if (e.pos >= 0 && e.pos < 7) tx_hdr[d][e.pos] = o;
    case (e.kind)
      EXP_EXACT: return (o == e.value) || (e.has_alt && o == e.alt);
      EXP_HDRCRC: return o == crc8_of(tx_hdr[d][0], tx_hdr[d][1], tx_hdr[d][2], tx_hdr[d][3],
                                      tx_hdr[d][4], tx_hdr[d][5], tx_hdr[d][6]);
      EXP_FC: begin
        if (e.has_alt) return o == e.value;
        m.master_fc = o;
        m.master_fc_known = 1;
        return 1;
      end
      EXP_PKT: return packet_observe(d, o ^ keystream[e.pos]);
      EXP_CTL: return control_observe(d, o ^ keystream[e.pos]);
      default: return 1;
    endcase
  endfunction

  function automatic string exp_text(exp_t e);
    case (e.kind)
      EXP_EXACT: return e.has_alt ? $sformatf("%02h or %02h", e.value, e.alt) : $sformatf("%02h", e.value);
      EXP_HDRCRC: return "header CRC-8";
      EXP_FC: return $sformatf("frame count %02h", e.value);
      EXP_PKT: return "packet stream byte";
      EXP_CTL: return "control stream byte";
      default: return "any";
    endcase
  endfunction

  function automatic void check_byte(int d, logic [7:0] o, exp_t e);
    bit ok;
    exp_t x;
    ok = 1;
    x = e;
    if (e.pos >= 0 && e.pos < 7) tx_hdr[d][e.pos] = o;
    if (e.kind == EXP_LEARN) begin
      if (m.master_state == m.MASTER_LEARN) begin
        if (o == SYNC0 && e.raw != SYNC0 && m.init_done) begin
          m.master_align(latency[0]);
          learn_pos = 1;
          tx_hdr[d][0] = o;
          if (first_master_frame < 0) first_master_frame = cyc;
          note($sformatf("timing master frames start at the transmit pad, cycle %0d", cyc));
        end else begin
          ok = (o == e.raw);
        end
        x.kind = EXP_EXACT;
        x.value = e.raw;
      end else begin
        x = m.master_expect(learn_pos);
        x.raw = e.raw;
        x.t_in = e.t_in;
        learn_pos++;
        ok = proc_match(d, o, x);
      end
    end else if (e.kind != EXP_ANY) begin
      if (e.bypass && !e.either) ok = (o == e.raw);
      else if (e.either && o == e.raw) ok = 1;
      else ok = proc_match(d, o, e);
    end
    if (!ok) fail($sformatf("%s pad, direction %s, position %0d (input cycle %0d): expected %s%s, seen %02h",
                            d ? "us_txd" : "ds_txd", d ? "return" : "forward", x.pos, e.t_in,
                            e.bypass && !e.either ? $sformatf("bypass %02h", e.raw) : exp_text(x),
                            e.either ? $sformatf(" or bypass %02h", e.raw) : "", o));
    if (e.kind != EXP_ANY) bytes_checked++;
    if (measuring) begin
      measured_bytes[d]++;
      if (ok && e.kind != EXP_ANY) measured_good[d]++;
    end
  endfunction

  function automatic void model_step(int d, longint t);
    exp_t e;
    exp_t old;
    logic [7:0] b;
    if (d == 1 && t == loop_switch_at) switch_return(t);
    if (d == 1 && m.loopback) b = hist_out[0][(t - loop_offset) % 64];
    else b = hist_in[d][t % 64];
    if (d == 1) ret_in[t % 64] = b;
    e = m.step(d, b, t);
    if (d == 0) begin
      expq_f.push_back(e);
      if (expq_f.size() > latency[0]) begin
        old = expq_f.pop_front();
        if (check_on[0]) check_byte(0, hist_out[0][t % 64], old);
      end
    end else begin
      expq_r.push_back(e);
      if (expq_r.size() > latency[1]) begin
        old = expq_r.pop_front();
        if (check_on[1]) check_byte(1, hist_out[1][t % 64], old);
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    longint t;
    t = cyc;
    hist_in[0][t % 64] = us_rxd;
    hist_in[1][t % 64] = ds_rxd;
    hist_out[0][t % 64] = ds_txd;
    hist_out[1][t % 64] = us_txd;
    if (ds_tx_clk !== 1'b0 || us_tx_clk !== 1'b0) begin
      if (model_on) fail("forwarded transmit clock is not low after the ring_clk falling edge");
    end
    if (model_on) begin
      if ($isunknown(ds_txd) || $isunknown(us_txd)) fail("unknown value on a ring transmit pad");
      if ($isunknown({mii_rxd, mii_rx_dv, mii_rx_er, tdm_dout, tdm_fsync, spi_miso, irq_n, wake_out}))
        fail("unknown value on a host output");
      model_step(0, t);
      model_step(1, t);
    end
    clock_phase_check();
  end

  // Learns the pad-to-pad delay of one direction from bypassed noise
  function automatic int learn_latency(int d);
    longint t;
    bit ok;
    t = cyc;
    for (int cand = 3; cand <= 15; cand++) begin
      ok = 1;
      for (int i = 0; i < 40; i++) begin
        if (hist_out[d][(t - i) % 64] !== hist_in[d][(t - i - cand) % 64]) ok = 0;
      end
      if (ok) return cand;
    end
    return -1;
  endfunction

  // Starts the model on the bytes already inside the pipelines
  task automatic start_model();
    longint t;
    @(negedge ring_clk);
    #1;
    latency[0] = learn_latency(0);
    latency[1] = learn_latency(1);
    note($sformatf("pad-to-pad delay: forward %0d, return %0d ring clocks", latency[0], latency[1]));
    if (latency[0] < 0 || latency[1] < 0) begin
      fail("transmit pads do not follow the receive pads in bypass after reset");
      finish_run();
    end
    if (latency[0] > 10 || latency[1] > 10) fail("pad-to-pad delay is over 10 ring clocks");
    t = cyc;
    expq_f.delete();
    expq_r.delete();
    for (longint k = t - latency[0] + 1; k <= t; k++) expq_f.push_back(m.step(0, hist_in[0][k % 64], k));
    for (longint k = t - latency[1] + 1; k <= t; k++) expq_r.push_back(m.step(1, hist_in[1][k % 64], k));
    model_on = 1;
  endtask

  // Restarts the return model after a change of its input path
  task automatic resync_return();
    longint t;
    @(negedge ring_clk);
    #1;
    t = cyc;
    expq_r.delete();
    for (longint k = t - latency[1] + 1; k <= t; k++) begin
      if (m.loopback) expq_r.push_back(m.step(1, hist_out[0][(k - loop_offset) % 64], k));
      else expq_r.push_back(m.step(1, hist_in[1][k % 64], k));
    end
  endtask

  // CLOCK PHASE ASSERTIONS
  // mii_tx_clk is high while the divider is at 2 or 3, and tdm_bclk while it is at 4 to 7,
  // so every bclk edge falls on a falling mii_tx_clk edge. Since release 1.2 mii_rx_clk runs
  // one ring clock ahead of mii_tx_clk and is low in chip reset. Port data moves only on the
  // edges given.
  logic mii_prev = 0;
  logic mii_rx_prev = 0;
  logic bclk_prev = 0;
  int mii_run = 0;
  int mii_rx_run = 0;
  int bclk_run = 0;
  bit phase_on = 0;
  int phase_seen = 0;
  longint phase_checks = 0;
  logic [5:0] mii_out_prev;
  logic [4:0] tdm_out_prev;

  function automatic void clock_phase_check();
    logic mii_now;
    logic mii_rx_now;
    logic bclk_now;
    bit mii_edge;
    bit mii_rx_edge;
    bit bclk_edge;
    mii_now = mii_tx_clk;
    mii_rx_now = mii_rx_clk;
    bclk_now = tdm_bclk;
    if (!rst_n && phase_on && mii_rx_now !== 1'b0) fail("mii_rx_clk is not low in chip reset");
    if (!rst_n || !phase_on) begin
      mii_prev = mii_now;
      mii_rx_prev = mii_rx_now;
      bclk_prev = bclk_now;
      mii_run = 0;
      mii_rx_run = 0;
      bclk_run = 0;
      phase_seen = 0;
      mii_out_prev = {mii_rxd, mii_rx_dv, mii_rx_er};
      tdm_out_prev = {tdm_dout, tdm_fsync};
      return;
    end
    mii_edge = (mii_now != mii_prev);
    mii_rx_edge = (mii_rx_now != mii_rx_prev);
    bclk_edge = (bclk_now != bclk_prev);
    if (phase_seen >= 2) begin
      phase_checks++;
      if (mii_now !== mii_rx_prev) fail("mii_tx_clk does not follow mii_rx_clk by one ring clock");
      if (mii_edge && mii_run != 2) fail($sformatf("mii_tx_clk phase lasted %0d ring clocks, expected 2", mii_run));
      if (!mii_edge && mii_run >= 2) fail("mii_tx_clk phase is longer than 2 ring clocks");
      if (mii_rx_edge && mii_rx_run != 2) fail($sformatf("mii_rx_clk phase lasted %0d ring clocks, expected 2", mii_rx_run));
      if (!mii_rx_edge && mii_rx_run >= 2) fail("mii_rx_clk phase is longer than 2 ring clocks");
      if (bclk_edge && bclk_run != 4) fail($sformatf("tdm_bclk phase lasted %0d ring clocks, expected 4", bclk_run));
      if (!bclk_edge && bclk_run >= 4) fail("tdm_bclk phase is longer than 4 ring clocks");
      if (bclk_edge && !(mii_edge && mii_now == 1'b0)) fail("tdm_bclk edge is not on a falling mii_tx_clk edge");
      if ({mii_rxd, mii_rx_dv, mii_rx_er} != mii_out_prev && !(mii_edge && mii_now == 1'b1))
        fail("MII receive outputs changed away from the ring clock edge after the rising mii_rx_clk edge");
      if ({tdm_dout, tdm_fsync} != tdm_out_prev && !(bclk_edge && bclk_now == 1'b0))
        fail("TDM outputs changed away from the tdm_bclk falling edge");
    end
    if (mii_edge) begin
      mii_run = 1;
      if (phase_seen < 2 && bclk_edge) phase_seen++;
    end else begin
      mii_run++;
    end
    if (mii_rx_edge) mii_rx_run = 1;
    else mii_rx_run++;
    if (bclk_edge) bclk_run = 1;
    else bclk_run++;
    mii_prev = mii_now;
    mii_rx_prev = mii_rx_now;
    bclk_prev = bclk_now;
    mii_out_prev = {mii_rxd, mii_rx_dv, mii_rx_er};
    tdm_out_prev = {tdm_dout, tdm_fsync};
  endfunction

  // TRANSMIT FRAME MONITOR
  // Follows the sync word at each transmit pad as a downstream node would. It locks on a
  // header with a good CRC-8 and then expects the sync word exactly 1024 clocks later,
  // every frame. A sync pair inside the payload is ignored: scrambled data and idle bytes
  // may form one, and a locked receiver only looks at position 0.
  bit txmon_on [2] = '{0, 0};
  bit txmon_locked [2] = '{0, 0};
  longint txmon_last [2];
  int txmon_breaks [2] = '{0, 0};
  logic [7:0] txmon_hist [2][8];

  always @(negedge ring_clk) begin
    logic [7:0] o;
    bit pair;
    bit header;
    for (int d = 0; d < 2; d++) begin
      o = d ? us_txd : ds_txd;
      for (int i = 0; i < 7; i++) txmon_hist[d][i] = txmon_hist[d][i + 1];
      txmon_hist[d][7] = o;
      pair = (txmon_hist[d][6] == SYNC0 && o == SYNC1);
      header = (txmon_hist[d][0] == SYNC0 && txmon_hist[d][1] == SYNC1 &&
                crc8_of(txmon_hist[d][0], txmon_hist[d][1], txmon_hist[d][2], txmon_hist[d][3],
                        txmon_hist[d][4], txmon_hist[d][5], txmon_hist[d][6]) == o);
      if (!txmon_on[d]) begin
        txmon_locked[d] = 0;
      end else if (txmon_locked[d]) begin
        if (cyc - txmon_last[d] == 1024) begin
          if (pair) begin
            txmon_last[d] = cyc;
          end else begin
            txmon_breaks[d]++;
            fail($sformatf("%s lost its sync word 1024 clocks after the last one", d ? "us_txd" : "ds_txd"));
            txmon_locked[d] = 0;
          end
        end
      end else if (header) begin
        txmon_locked[d] = 1;
        txmon_last[d] = cyc - 6;
      end
    end
  end

  `include "rnc_tb_host.svh"
  `include "rnc_tb_tests.svh"

endmodule
