`timescale 1ns / 1ps
package rnc_model_pkg;

  // CODING CONSTANTS
  localparam logic [7:0] SYNC0 = 8'hF6;
  localparam logic [7:0] SYNC1 = 8'h28;
  localparam logic [7:0] PKT_START = 8'h7E;
  localparam logic [7:0] CTL_START = 8'hC3;
  localparam logic [31:0] CHIP_ID = 32'h524E_4301;

  typedef enum int {EXP_EXACT, EXP_HDRCRC, EXP_FC, EXP_PKT, EXP_CTL, EXP_ANY, EXP_LEARN} exp_kind_e;

  // One expected transmit byte
  typedef struct {
    exp_kind_e kind;
    logic [7:0] value;
    logic [7:0] alt;
    logic [7:0] raw;
    bit has_alt;
    bit bypass;
    bit either;
    int pos;
    longint t_in;
  } exp_t;

  // Host access result
  typedef struct {
    bit ok;
    logic [31:0] value;
    logic [31:0] mask;
  } host_rd_t;

  // CRC AND SCRAMBLER
  logic [7:0] keystream [1024];
  bit keystream_ready = 0;

  function automatic void keystream_init();
    logic [14:0] s;
    logic k;
    logic [7:0] v;
    s = 15'h7FFF;
    for (int p = 0; p < 1024; p++) keystream[p] = 8'h00;
    for (int p = 8; p < 1024; p++) begin
      v = 8'h00;
      for (int i = 7; i >= 0; i--) begin
        k = s[14] ^ s[13];
        s = {s[13:0], k};
        v[i] = k;
      end
      keystream[p] = v;
    end
    keystream_ready = 1;
  endfunction

  function automatic logic [7:0] crc8_next(logic [7:0] crc, logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++) c = c[7] ? ({c[6:0], 1'b0} ^ 8'h07) : {c[6:0], 1'b0};
    return c;
  endfunction

  function automatic logic [7:0] crc8_of(logic [7:0] h0, logic [7:0] h1, logic [7:0] h2, logic [7:0] h3,
                                          logic [7:0] h4, logic [7:0] h5, logic [7:0] h6);
    logic [7:0] c;
    c = 8'h00;
    c = crc8_next(c, h0);
    c = crc8_next(c, h1);
    c = crc8_next(c, h2);
    c = crc8_next(c, h3);
    c = crc8_next(c, h4);
    c = crc8_next(c, h5);
    c = crc8_next(c, h6);
    return c;
  endfunction

  function automatic logic [15:0] crc16_next(logic [15:0] crc, logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) c = c[15] ? ({c[14:0], 1'b0} ^ 16'h1021) : {c[14:0], 1'b0};
    return c;
  endfunction

  function automatic logic [31:0] crc32_next(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  // BYTE STRINGS
  class byte_string;
    logic [7:0] b [$];

    function bit equals(byte_string other);
      if (other.b.size() != b.size()) return 0;
      foreach (b[i]) if (b[i] !== other.b[i]) return 0;
      return 1;
    endfunction

    function string show();
      string s;
      s = $sformatf("%0d bytes:", b.size());
      for (int i = 0; i < b.size() && i < 12; i++) s = {s, $sformatf(" %02h", b[i])};
      if (b.size() > 12) s = {s, " ..."};
      return s;
    endfunction
  endclass

  class string_queue;
    byte_string q [$];
  endclass

  // Ethernet frame with its FCS appended, low byte first
  function automatic byte_string make_eth(logic [47:0] dst, logic [47:0] src, int length, int seed, bit bad_fcs);
    byte_string f;
    logic [31:0] c;
    int unsigned r;
    f = new();
    for (int i = 5; i >= 0; i--) f.b.push_back(dst[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.b.push_back(src[8*i +: 8]);
    f.b.push_back(8'h88);
    f.b.push_back(8'hB5);
    r = seed;
    while (f.b.size() < length - 4) begin
      r = r * 1103515245 + 12345;
      f.b.push_back(r[23:16]);
    end
    c = 32'hFFFF_FFFF;
    foreach (f.b[i]) c = crc32_next(c, f.b[i]);
    c = ~c;
    if (bad_fcs) c = c ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) f.b.push_back(c[8*i +: 8]);
    return f;
  endfunction

  function automatic bit eth_fcs_good(byte_string f);
    logic [31:0] c;
    logic [31:0] fcs;
    if (f.b.size() < 5) return 0;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < f.b.size() - 4; i++) c = crc32_next(c, f.b[i]);
    c = ~c;
    fcs = {f.b[f.b.size()-1], f.b[f.b.size()-2], f.b[f.b.size()-3], f.b[f.b.size()-4]};
    return c == fcs;
  endfunction

  // Ring packet stream form of a frame
  function automatic byte_string ring_packet(byte_string frame);
    byte_string s;
    s = new();
    s.b.push_back(PKT_START);
    s.b.push_back(frame.b.size() >> 8);
    s.b.push_back(frame.b.size() & 8'hFF);
    foreach (frame.b[i]) s.b.push_back(frame.b[i]);
    return s;
  endfunction

  // Control message on the ring
  function automatic byte_string ctl_message(logic [15:0] dst, logic [15:0] src, logic [7:0] payload [$], bit bad_crc);
    byte_string s;
    logic [15:0] c;
    s = new();
    s.b.push_back(CTL_START);
    s.b.push_back(dst[15:8]);
    s.b.push_back(dst[7:0]);
    s.b.push_back(src[15:8]);
    s.b.push_back(src[7:0]);
    s.b.push_back(payload.size());
    foreach (payload[i]) s.b.push_back(payload[i]);
    c = 16'hFFFF;
    for (int i = 1; i < s.b.size(); i++) c = crc16_next(c, s.b[i]);
    if (bad_crc) c = c ^ 16'h0001;
    s.b.push_back(c[15:8]);
    s.b.push_back(c[7:0]);
    return s;
  endfunction

  // CHIP MODEL
  class rnc_model;

    // Receiver states
    localparam int HUNT = 0;
    localparam int GATHER = 1;
    localparam int CANDIDATE = 2;
    localparam int LOCKED = 3;

    // Clocks after the master stops in which its own bytes may still leave
    int master_tail;
    bit master_off_pending;

    // Master states
    localparam int MASTER_OFF = 0;
    localparam int MASTER_LEARN = 1;
    localparam int MASTER_PENDING = 2;
    localparam int MASTER_ACTIVE = 3;

    // Stream-buffer access ambiguity, in ring clocks
    int ambiguity = 160;
    int bypass_window = 12;
    int channel_limit = 60;

    // Configuration and registers
    logic [31:0] routing [2][1024];
    logic [31:0] table_entry [64];
    logic [31:0] table_next [64];
    logic [31:0] ctrl;
    logic [7:0] irq_mask;
    logic [7:0] irq_status;
    logic [15:0] node_addr;
    logic [31:0] mac_lo;
    logic [15:0] mac_hi;
    int count [24];

    // Reset and init state
    bit chip_reset;
    bit init_done;
    longint init_done_time;
    bit us_sd;
    bit ds_sd;
    bit loopback;
    bit loopback_changed;
    bit wake;

    // Receivers and bypass
    int rx_state [2];
    int pos [2];
    logic [7:0] hdr [2][8];
    logic [7:0] prev_byte [2];
    int bad_headers [2];
    bit bypass [2];
    int window [2];
    int rfidx [2];
    bit stream_unsure [2];
    longint lock_time [2];
    int lock_events [2];
    int lock_loss_events [2];
    int hdr_err_events [2];

    // Timing master
    int master_state;
    int master_pos;
    logic [7:0] master_fc;
    bit master_fc_known;
    longint master_start_time;

    // Stream buffers and TDM
    logic [7:0] sb [2][256][4];
    logic [7:0] sb_prev [2][256][4];
    longint sb_time [2][256][4];
    longint sb_open [2][256][4];
    int tdm_count;
    longint tdm_start_time;
    int sb_lost_allowed;

    // Packet engine
    string_queue pkt_tx [2];
    string_queue mii_out [2];
    int prx_state [2];
    int prx_len [2];
    byte_string prx_buf [2];
    bit packet_lossy;
    int packets_delivered;

    // Control channel
    // Neither reset nor the initialisation clears a control buffer, so a byte that was
    // never written reads as an open value: cbuf_known holds the bytes written since start.
    logic [31:0] cbuf [2][256];
    logic [31:0] cbuf_known [2][256];
    string_queue ctl_tx [2];
    bit tx_busy [2];
    int crx_state [2];
    int crx_len [2];
    byte_string crx_buf [2];
    int rx_wr [2];
    int rx_rd [2];
    int rx_count [2];

    // Host bridge
    bit last_write_dropped;

    function new();
      if (!keystream_ready) keystream_init();
      for (int d = 0; d < 2; d++) begin
        pkt_tx[d] = new();
        mii_out[d] = new();
        ctl_tx[d] = new();
        prx_buf[d] = new();
        crx_buf[d] = new();
        for (int w = 0; w < 256; w++) begin
          cbuf[d][w] = 32'h0;
          cbuf_known[d][w] = 32'h0;
          for (int l = 0; l < 4; l++) begin
            sb[d][w][l] = 8'h00;
            sb_prev[d][w][l] = 8'h00;
            sb_time[d][w][l] = -100000;
            sb_open[d][w][l] = -1;
          end
        end
      end
      tdm_count = 0;
      us_sd = 1;
      ds_sd = 1;
      loopback = 0;
      reset_chip();
      chip_reset = 1;
    endfunction

    // RESETS
    function void reset_chip();
      chip_reset = 1;
      init_done = 0;
      ctrl = 32'h0;
      irq_mask = 8'h0;
      irq_status = 8'h0;
      node_addr = 16'h0;
      mac_lo = 32'h0;
      mac_hi = 16'h0;
      last_write_dropped = 0;
      foreach (count[i]) count[i] = 0;
      foreach (table_entry[i]) table_entry[i] = 32'h0;
      foreach (table_next[i]) table_next[i] = 32'h0;
      for (int d = 0; d < 2; d++) for (int p = 0; p < 1024; p++) routing[d][p] = 32'h0;
      for (int d = 0; d < 2; d++) for (int w = 0; w < 256; w++) for (int l = 0; l < 4; l++) begin
        sb[d][w][l] = 8'h00;
        sb_prev[d][w][l] = 8'h00;
        sb_time[d][w][l] = -100000;
        sb_open[d][w][l] = -1;
      end
      master_state = MASTER_OFF;
      wake = 0;
      reset_datapath();
    endfunction

    function void reset_datapath();
      for (int d = 0; d < 2; d++) begin
        rx_state[d] = HUNT;
        pos[d] = -1;
        prev_byte[d] = 8'h00;
        bad_headers[d] = 0;
        bypass[d] = 1;
        window[d] = bypass_window;
        stream_unsure[d] = 0;
        pkt_tx[d].q.delete();
        mii_out[d].q.delete();
        ctl_tx[d].q.delete();
        prx_state[d] = 0;
        crx_state[d] = 0;
        tx_busy[d] = 0;
        rx_wr[d] = 0;
        rx_rd[d] = 0;
        rx_count[d] = 0;
        wq_word[d].delete();
      end
      if (master_state == MASTER_ACTIVE) master_tail = bypass_window;
      if (master_state != MASTER_OFF) master_state = MASTER_LEARN;
    endfunction

    function void release_chip(longint t);
      chip_reset = 0;
      init_done_time = t + 1024;
    endfunction

    // EVENTS
    function void event_count(int i);
      if (count[i] < 65535) count[i]++;
      if ((i >= 2 && i <= 8) || (i >= 11 && i <= 14) || i == 17 || i == 20) irq_status[7] = 1;
    endfunction

    // TIME BASE
    function void tick(longint t);
      if (!chip_reset && !init_done && t >= init_done_time) begin
        init_done = 1;
        irq_status[6] = 1;
      end
    endfunction

    function bit dp_reset();
      return ctrl[2];
    endfunction

    function int role();
      return ctrl[1:0];
    endfunction

    // RECEIVER
    function bit header_good(int d);
      return hdr[d][0] == SYNC0 && hdr[d][1] == SYNC1 &&
             crc8_of(hdr[d][0], hdr[d][1], hdr[d][2], hdr[d][3], hdr[d][4], hdr[d][5], hdr[d][6]) == hdr[d][7];
    endfunction

    bit debug;

    function void lock_change(int d, bit now_locked);
      irq_status[d] = 1;
      if (debug) $display("model: direction %0d %s", d, now_locked ? "locked" : "lost lock");
    endfunction

    function void lose_lock(int d, longint t);
      if (rx_state[d] == LOCKED) begin
        event_count(4 + d);
        lock_loss_events[d]++;
        lock_change(d, 0);
      end
      rx_state[d] = HUNT;
      pos[d] = -1;
    endfunction

    // The loopback select changes at the first byte of the new stream. Its change counts as a
    // loss of signal for the return receiver, so the receiver hunts from that byte on, and the
    // byte goes out in bypass with no window.
    function void select_loopback(bit v, longint t);
      if (v == loopback) return;
      loopback = v;
      loopback_changed = 1;
      lose_lock(1, t);
    endfunction

    // Position of the byte just received; kept for the header byte that loses lock
    int byte_pos [2];

    function void receive(int d, logic [7:0] b, longint t);
      bit sd;
      byte_pos[d] = -1;
      sd = (d == 0) ? us_sd : ds_sd;
      if (d == 1 && loopback) sd = 1;
      if (chip_reset || dp_reset() || !sd) begin
        if (!chip_reset && !dp_reset()) lose_lock(d, t);
        else begin
          rx_state[d] = HUNT;
          pos[d] = -1;
        end
        prev_byte[d] = b;
        return;
      end
      case (rx_state[d])
        HUNT: begin
          if (prev_byte[d] == SYNC0 && b == SYNC1) begin
            rx_state[d] = GATHER;
            pos[d] = 1;
            hdr[d][0] = SYNC0;
            hdr[d][1] = SYNC1;
          end
        end
        GATHER: begin
          pos[d]++;
          hdr[d][pos[d]] = b;
          if (pos[d] == 7) begin
            if (header_good(d)) rx_state[d] = CANDIDATE;
            else begin
              rx_state[d] = HUNT;
              pos[d] = -1;
            end
          end
        end
        default: begin
          pos[d] = (pos[d] + 1) % 1024;
          if (pos[d] < 8) hdr[d][pos[d]] = b;
          if (pos[d] == 7) begin
            if (rx_state[d] == CANDIDATE) begin
              if (header_good(d)) begin
                rx_state[d] = LOCKED;
                bad_headers[d] = 0;
                lock_events[d]++;
                lock_time[d] = t;
                lock_change(d, 1);
              end else begin
                rx_state[d] = HUNT;
                pos[d] = -1;
              end
            end else begin
              if (header_good(d)) begin
                bad_headers[d] = 0;
                event_count(d);
              end else begin
                bad_headers[d]++;
                hdr_err_events[d]++;
                event_count(2 + d);
                if (bad_headers[d] == 3) begin
                  lose_lock(d, t);
                  byte_pos[d] = 7;
                end
              end
            end
          end
        end
      endcase
      prev_byte[d] = b;
      if (rx_state[d] == LOCKED) byte_pos[d] = pos[d];
    endfunction

    // A load close to a TDM frame start leaves the frame index open by one
    function void load_rfidx(int d, longint t);
      longint gap;
      gap = t - tdm_start_time;
      rfidx[d] = (tdm_count + 2) % 4;
      stream_unsure[d] = (tdm_count > 0) && (gap < 40 || gap > 1024 - 40);
    endfunction

    // STREAM BUFFER
    function void sb_write(int d, int word, int lane, logic [7:0] v, longint t, bit open_long = 0);
      sb_prev[d][word][lane] = sb[d][word][lane];
      sb[d][word][lane] = v;
      sb_time[d][word][lane] = t;
      sb_open[d][word][lane] = open_long ? t + 4 * 1024 : -1;
    endfunction

    function void sb_read(int d, int word, int lane, longint t, output logic [7:0] v, output logic [7:0] alt, output bit has_alt);
      longint gap;
      v = sb[d][word][lane];
      alt = sb_prev[d][word][lane];
      gap = t - sb_time[d][word][lane];
      has_alt = ((gap < ambiguity) && (gap > -ambiguity)) || t < sb_open[d][word][lane];
    endfunction

    // Lowest enabled entry of one kind covering a port and slot, or -1
    function int table_lookup(bit sink, int port, int slot, output int lane, input bit pending = 0);
      logic [31:0] e;
      int first;
      int width;
      lane = 0;
      for (int i = 0; i < channel_limit; i++) begin
        e = pending ? table_next[i] : table_entry[i];
        if (!e[0] || e[2] != sink || e[4:3] != port) continue;
        first = e[8:5];
        width = e[10:9] + 1;
        if (slot >= first && slot < first + width && slot <= 15) begin
          lane = slot - first;
          return i;
        end
      end
      return -1;
    endfunction

    function void tdm_frame_start(longint t);
      tdm_count++;
      tdm_start_time = t;
      foreach (table_next[i]) table_entry[i] = table_next[i];
    endfunction

    // A table write takes effect within the TDM frame of the write or from the next one,
    // so a byte that only one of the two tables stores is left open either way.
    function void tdm_source_byte(int port, int slot, logic [7:0] v, longint t);
      int ch;
      int lane;
      int ch_next;
      int lane_next;
      int d;
      if (chip_reset || dp_reset()) return;
      ch = table_lookup(0, port, slot, lane);
      ch_next = table_lookup(0, port, slot, lane_next, 1);
      if (ch >= 0 && ch == ch_next && lane == lane_next && table_entry[ch] == table_next[ch]) begin
        sb_write(table_entry[ch][1], ((tdm_count % 4) << 6) | ch, lane, v, t);
        return;
      end
      if (ch >= 0) sb_write(table_entry[ch][1], ((tdm_count % 4) << 6) | ch, lane, v, t, 1);
      if (ch_next >= 0) sb_write(table_next[ch_next][1], ((tdm_count % 4) << 6) | ch_next, lane_next, v, t, 1);
    endfunction

    function void tdm_sink_expect(int port, int slot, longint t, output logic [7:0] v, output logic [7:0] alt, output bit has_alt);
      int ch;
      int lane;
      int d;
      ch = table_lookup(1, port, slot, lane);
      if (ch < 0) begin
        v = 8'h00;
        alt = 8'h00;
        has_alt = 0;
        return;
      end
      d = table_entry[ch][1];
      sb_read(d, (((tdm_count + 3) % 4) << 6) | ch, lane, t, v, alt, has_alt);
    endfunction

    // PACKET ENGINE
    function logic [47:0] mac_addr();
      return {mac_hi, mac_lo};
    endfunction

    function void mii_frame(byte_string frame, bit tx_er);
      byte_string f;
      f = new();
      f.b = frame.b;
      if (tx_er || f.b.size() < 64 || f.b.size() > 1518 || !eth_fcs_good(f)) begin
        event_count(14);
        return;
      end
      pkt_tx[ctrl[9]].q.push_back(ring_packet(f));
    endfunction

    function void packet_rx_byte(int d, logic [7:0] v);
      logic [47:0] dst;
      case (prx_state[d])
        0: if (v == PKT_START) prx_state[d] = 1;
        1: begin
          prx_len[d] = v << 8;
          prx_state[d] = 2;
        end
        2: begin
          prx_len[d] = prx_len[d] | v;
          if (prx_len[d] < 64 || prx_len[d] > 1518) begin
            event_count(11);
            prx_state[d] = 0;
          end else begin
            prx_buf[d] = new();
            prx_state[d] = 3;
          end
        end
        default: begin
          prx_buf[d].b.push_back(v);
          if (prx_buf[d].b.size() == prx_len[d]) begin
            prx_state[d] = 0;
            for (int i = 0; i < 6; i++) dst[47 - 8*i -: 8] = prx_buf[d].b[i];
            if (!eth_fcs_good(prx_buf[d])) event_count(11);
            else if (dst != mac_addr() && dst != 48'hFFFF_FFFF_FFFF && !ctrl[8]) event_count(12);
            else mii_out[d].q.push_back(prx_buf[d]);
          end
        end
      endcase
    endfunction

    // Called by the bench once a frame has left on MII
    function void mii_delivered(int d);
      event_count(9 + d);
      irq_status[2] = 1;
      packets_delivered++;
    endfunction

    function void packet_sent(int d);
      event_count(15);
    endfunction

    // CONTROL CHANNEL
    function void ctl_send(int d);
      logic [7:0] payload [$];
      int length;
      logic [31:0] w0;
      if (tx_busy[d]) return;
      // A send into a bypassed direction is abandoned and leaves tx_busy low
      if (bypass[d]) return;

      w0 = cbuf[d][0];
      length = w0[15:8];
      if (length > 56) length = 56;
      for (int i = 0; i < length; i++) payload.push_back(cbuf[d][1 + i / 4][8 * (i % 4) +: 8]);
      ctl_tx[d].q.push_back(ctl_message(w0[31:16], node_addr, payload, 0));
      tx_busy[d] = 1;
    endfunction

    function void ctl_sent(int d);
      if (ctl_tx[d].q.size() == 0) tx_busy[d] = 0;
      event_count(18 + d);
      irq_status[4 + d] = 1;
    endfunction

    function void ctl_rx_byte(int d, logic [7:0] v);
      logic [15:0] c;
      logic [15:0] dst;
      int slot;
      int base;
      case (crx_state[d])
        0: if (v == CTL_START) begin
          crx_buf[d] = new();
          crx_buf[d].b.push_back(v);
          crx_state[d] = 1;
        end
        default: begin
          crx_buf[d].b.push_back(v);
          if (crx_buf[d].b.size() == 6) begin
            crx_len[d] = v;
            if (v > 56) begin
              event_count(17);
              crx_state[d] = 0;
            end
          end else if (crx_buf[d].b.size() == 8 + crx_len[d] && crx_buf[d].b.size() > 6) begin
            crx_state[d] = 0;
            c = 16'hFFFF;
            for (int i = 1; i < crx_buf[d].b.size() - 2; i++) c = crc16_next(c, crx_buf[d].b[i]);
            dst = {crx_buf[d].b[1], crx_buf[d].b[2]};
            if (c != {crx_buf[d].b[6 + crx_len[d]], crx_buf[d].b[7 + crx_len[d]]}) event_count(17);
            else if (dst != node_addr && dst != 16'hFFFF) event_count(17);
            else if (rx_count[d] == 8) event_count(17);
            else begin
              slot = rx_wr[d];
              base = 128 + 16 * slot;
              cbuf[d][base] = {crx_buf[d].b[3], crx_buf[d].b[4], crx_buf[d].b[5], 8'h00};
              cbuf_known[d][base] = cbuf_known[d][base] | 32'hFFFF_FF00;
              for (int i = 0; i < crx_len[d]; i++) begin
                cbuf[d][base + 1 + i / 4][8 * (i % 4) +: 8] = crx_buf[d].b[6 + i];
                cbuf_known[d][base + 1 + i / 4][8 * (i % 4) +: 8] = 8'hFF;
              end
              rx_wr[d] = (rx_wr[d] + 1) % 8;
              rx_count[d]++;
              event_count(16);
              irq_status[3] = 1;
            end
          end
        end
      endcase
    endfunction

    // Mask of the bytes of a receive slot word that a message of this length writes
    function logic [31:0] ctl_slot_mask(int d, int slot, int word);
      logic [31:0] w0;
      int length;
      logic [31:0] m;
      w0 = cbuf[d][128 + 16 * slot];
      length = w0[15:8];
      if (word == 0) return 32'hFFFF_FF00;
      m = 32'h0;
      for (int l = 0; l < 4; l++) if ((word - 1) * 4 + l < length) m[8*l +: 8] = 8'hFF;
      return m;
    endfunction

    // MASTER
    function void master_align(int last_pos);
      master_state = MASTER_ACTIVE;
      master_pos = last_pos;
      master_fc = 8'h00;
      master_fc_known = 1;
      bypass[0] = 0;
      window[0] = 0;
      stream_unsure[0] = 1;
    endfunction

    function exp_t master_expect(int p);
      exp_t e;
      e.kind = EXP_EXACT;
      e.has_alt = 0;
      e.bypass = 0;
      e.either = 0;
      e.pos = p;
      case (p)
        0: e.value = SYNC0;
        1: e.value = SYNC1;
        2: begin
          e.kind = EXP_FC;
          e.has_alt = master_fc_known;
          e.value = master_fc;
        end
        7: e.kind = EXP_HDRCRC;
        default: e.value = (p < 8) ? 8'h00 : keystream[p];
      endcase
      return e;
    endfunction

    // WRITE QUEUE
    // Eight words per direction; a drop clock never retires, and a clock whose position four
    // later issues a replace read leaves no slot for retirement.
    int wq_word [2][$];

    function bit stream_replace(int d, int p);
      logic [31:0] e;
      if (p < 8) return 0;
      e = routing[d][p];
      return e[1:0] == 1 && e[3:2] == 0 && e[9:4] < channel_limit;
    endfunction

    function bit stream_write(int d, int p);
      logic [31:0] e;
      if (p < 8) return 0;
      e = routing[d][p];
      return (e[1:0] == 2 || e[1:0] == 3) && e[3:2] == 0 && e[9:4] < channel_limit;
    endfunction

    // Replace read issued for position p (a new word compared with position p - 1)
    function bit issues_read(int d, int p);
      int q;
      if (!stream_replace(d, p)) return 0;
      q = (p + 1023) % 1024;
      if (p == 0 || !stream_replace(d, q)) return 1;
      return routing[d][p][9:4] != routing[d][q][9:4];
    endfunction

    // Returns 0 when the byte is lost
    function bit queue_drop(int d, int word);
      foreach (wq_word[d][i]) if (wq_word[d][i] == word) return 1;
      if (wq_word[d].size() >= 8) begin
        event_count(6 + d);
        return 0;
      end
      wq_word[d].push_back(word);
      return 1;
    endfunction

    function void queue_clock(int d, int p, bit active);
      if (wq_word[d].size() == 0) return;
      if (active && p >= 0 && stream_write(d, p)) return;
      if (active && p >= 0 && issues_read(d, (p + 4) % 1024)) return;
      void'(wq_word[d].pop_front());
    endfunction

    // BYTE STEP
    // Takes the byte at the receive side of one direction and gives the byte expected at the
    // transmit pad one pipeline delay later.
    function exp_t step(int d, logic [7:0] b, longint t);
      exp_t e;
      int p;
      bit locked;
      bit active;
      bit master;
      bit was_bypass;
      logic [7:0] data;
      logic [31:0] entry;
      int act;
      int tgt;
      int ch;
      int lane;
      int word;

      tick(t);
      e.kind = EXP_EXACT;
      e.raw = b;
      e.value = b;
      e.alt = b;
      e.has_alt = 0;
      e.either = 0;
      e.t_in = t;
      master = 0;
      data = b;
      if (d == 0 && master_off_pending && master_tail == 0) begin
        master_off_pending = 0;
        master_state = MASTER_OFF;
      end

      if (d == 0 && (master_state == MASTER_LEARN || master_state == MASTER_ACTIVE)) begin
        prev_byte[d] = b;
      end else begin
        receive(d, b, t);
      end
      p = byte_pos[d];
      locked = (rx_state[d] == LOCKED);

      // Timing master replaces the forward receiver
      if (d == 0 && master_state != MASTER_OFF) begin
        if (master_state == MASTER_LEARN) begin
          e.kind = EXP_LEARN;
          e.bypass = 1;
          e.pos = -1;
          if (master_tail > 0) begin
            master_tail--;
            master_pos = (master_pos + 1) % 1024;
            e = master_expect_into(e, master_pos);
            e.bypass = 1;
            e.either = 1;
          end
          return e;
        end
        master_pos = (master_pos + 1) % 1024;
        if (master_state == MASTER_PENDING && master_pos == 0) begin
          master_state = MASTER_ACTIVE;
          master_fc = 8'hFF;
          master_fc_known = 1;
          stream_unsure[0] = 1;
        end
        p = master_pos;
        if (master_state == MASTER_ACTIVE) begin
          locked = !chip_reset && !dp_reset();
          master = 1;
          data = 8'h00;
          if (p == 0) master_fc = master_fc + 1;
        end
      end

      // Bypass select, and the frame index loaded at each boundary in bypass
      active = locked && init_done && !chip_reset && !dp_reset() && !ctrl[3 + d] && !ctrl[5];
      was_bypass = bypass[d];
      if (p == 0 && locked) begin
        if (was_bypass) load_rfidx(d, t);
        else rfidx[d] = (rfidx[d] + 1) % 4;
      end
      if (!active) begin
        if (!bypass[d]) begin
          bypass[d] = 1;
          window[d] = bypass_window;
          abort_traffic(d);
          if (debug) $display("model: direction %0d enters bypass at input cycle %0d", d, t);
        end
      end else if (bypass[d] && p == 0) begin
        bypass[d] = 0;
        if (debug) $display("model: direction %0d leaves bypass at input cycle %0d", d, t);
      end
      queue_clock(d, p, !bypass[d]);
      e.pos = p;
      e.bypass = bypass[d];
      if (d == 1 && loopback_changed) begin
        window[1] = 0;
        loopback_changed = 0;
      end
      if (window[d] > 0) begin
        window[d]--;
        e.either = 1;
      end
      if (bypass[d] && !e.either) return e;

      // Header regeneration
      if (p < 8) begin
        if (master) begin
          e = master_expect_into(e, p);
        end else begin
          if (p == 3) e.value = b + 8'd1;
          if (p == 7) e.kind = EXP_HDRCRC;
        end
        return e;
      end

      // Payload
      if (!master) data = b ^ keystream[p];
      entry = routing[d][p];
      act = entry[1:0];
      tgt = entry[3:2];
      ch = entry[9:4];
      lane = entry[11:10];
      e.value = data;
      if (tgt == 3 || act == 0 || (tgt == 0 && ch >= channel_limit)) begin
        e.value = data ^ keystream[p];
        return e;
      end
      if (bypass[d]) begin
        // Transition byte: side effects are left out, so the bench keeps entries away from it
        e.kind = EXP_ANY;
        return e;
      end
      word = (rfidx[d] << 6) | ch;
      case (act)
        1: begin
          case (tgt)
            0: begin
              sb_read(d, word, lane, t, e.value, e.alt, e.has_alt);
              if (stream_unsure[d]) e.kind = EXP_ANY;
            end
            1: e.kind = EXP_PKT;
            default: e.kind = EXP_CTL;
          endcase
        end
        default: begin
          case (tgt)
            0: if (queue_drop(d, word)) sb_write(d, word, lane, data, t);
            1: packet_rx_byte(d, data);
            default: ctl_rx_byte(d, data);
          endcase
          e.value = (act == 2) ? 8'h00 : data;
        end
      endcase
      e.value = e.value ^ keystream[p];
      e.alt = e.alt ^ keystream[p];
      return e;
    endfunction

    function exp_t master_expect_into(exp_t e, int p);
      exp_t m;
      m = master_expect(p);
      m.raw = e.raw;
      m.bypass = e.bypass;
      m.either = e.either;
      m.t_in = e.t_in;
      return m;
    endfunction

    // A direction that leaves service drops the frames in flight
    bit aborted [2];

    function void abort_traffic(int d);
      if (prx_state[d] == 3) event_count(13);
      prx_state[d] = 0;
      crx_state[d] = 0;
      aborted[d] = 1;
    endfunction

    // HOST REGISTERS
    function logic [31:0] status_word();
      logic [31:0] s;
      s = 32'h0;
      s[0] = init_done;
      s[1] = (master_state == MASTER_ACTIVE) ? 1'b1 : (rx_state[0] == LOCKED);
      s[2] = (rx_state[1] == LOCKED);
      s[3] = bypass[0];
      s[4] = bypass[1];
      s[5] = loopback;
      s[6] = (ctrl[1:0] == 2);
      s[7] = us_sd;
      s[8] = ds_sd;
      s[9] = tx_busy[0];
      s[10] = tx_busy[1];
      s[15:12] = rx_count[0];
      s[19:16] = rx_count[1];
      s[20] = dp_reset();
      return s;
    endfunction

    function logic [31:0] table_read(int i);
      if (i >= channel_limit) return 32'h0;
      return table_next[i] & 32'h00FF_07FF;
    endfunction

    // Expected result of a host read, taken when the request reaches the ring side
    function host_rd_t host_read(logic [15:0] addr);
      host_rd_t r;
      int a;
      int d;
      r.ok = 1;
      r.mask = 32'hFFFF_FFFF;
      r.value = 32'h0;
      a = addr;
      if (a < 16'h0100) begin
        case (a)
          16'h00: r.value = CHIP_ID;
          16'h01: r.value = ctrl & 32'h0000_033F;
          16'h02: r.value = status_word();
          16'h03: r.value = {24'h0, irq_status};
          16'h04: r.value = {24'h0, irq_mask};
          16'h05: r.value = {16'h0, node_addr};
          16'h06: r.value = mac_lo;
          16'h07: r.value = {16'h0, mac_hi};
          default: if (a >= 16'h10 && a < 16'h28) r.value = count[a - 16'h10];
        endcase
      end else if (a < 16'h0140) begin
        r.value = table_read(a - 16'h0100);
      end else if (a >= 16'h1000 && a < 16'h1800) begin
        d = (a >= 16'h1400);
        if (!init_done || dp_reset()) r.ok = 0;
        else r.value = routing[d][a & 16'h3FF];
      end else if (a >= 16'h2000 && a < 16'h2200) begin
        d = (a >= 16'h2100);
        if (!init_done || dp_reset()) r.ok = 0;
        else r.value = {sb[d][a & 8'hFF][3], sb[d][a & 8'hFF][2], sb[d][a & 8'hFF][1], sb[d][a & 8'hFF][0]};
      end else if (a >= 16'h3000 && a < 16'h3200) begin
        d = (a >= 16'h3100);
        if (dp_reset()) r.ok = 0;
        else begin
          r.value = cbuf[d][a & 8'hFF];
          r.mask = cbuf_known[d][a & 8'hFF];
        end
      end else begin
        r.ok = 0;
      end
      if (!r.ok) event_count(20);
      return r;
    endfunction

    // Host write, applied when the request reaches the ring side; returns 0 when refused
    function bit host_write(logic [15:0] addr, logic [31:0] v);
      int a;
      int d;
      bit ok;
      a = addr;
      ok = 1;
      if (a < 16'h0100) begin
        case (a)
          16'h01: write_ctrl(v);
          16'h03: irq_status = irq_status & ~v[7:0];
          16'h04: irq_mask = v[7:0];
          16'h05: node_addr = v[15:0];
          16'h06: mac_lo = v;
          16'h07: mac_hi = v[15:0];
          16'h08: begin
            if (v[0]) ctl_send(0);
            if (v[1]) ctl_send(1);
            for (int k = 0; k < 2; k++) if (v[2 + k] && rx_count[k] > 0) begin
              rx_count[k]--;
              rx_rd[k] = (rx_rd[k] + 1) % 8;
            end
          end
          default: if (a >= 16'h10 && a < 16'h28) count[a - 16'h10] = 0;
        endcase
      end else if (a < 16'h0140) begin
        if (a - 16'h0100 < channel_limit) table_next[a - 16'h0100] = v;
      end else if (a >= 16'h1000 && a < 16'h1800) begin
        d = (a >= 16'h1400);
        if (!init_done || dp_reset()) ok = 0;
        else routing[d][a & 16'h3FF] = v;
      end else if (a >= 16'h2000 && a < 16'h2200) begin
        d = (a >= 16'h2100);
        if (!init_done || dp_reset()) ok = 0;
        else for (int l = 0; l < 4; l++) sb_write(d, a & 8'hFF, l, v[8*l +: 8], -100000);
      end else if (a >= 16'h3000 && a < 16'h3200) begin
        d = (a >= 16'h3100);
        if (dp_reset()) ok = 0;
        else begin
          cbuf[d][a & 8'hFF] = v;
          cbuf_known[d][a & 8'hFF] = 32'hFFFF_FFFF;
        end
      end else begin
        ok = 0;
      end
      if (!ok) begin
        last_write_dropped = 1;
        event_count(20);
      end else begin
        last_write_dropped = 0;
      end
      return ok;
    endfunction

    function void write_ctrl(logic [31:0] v);
      int old_role;
      bit old_dp;
      old_role = ctrl[1:0];
      old_dp = ctrl[2];
      ctrl = v & 32'h0000_033F;
      if (ctrl[2] && !old_dp) reset_datapath();
      if (ctrl[5] == 0) wake = 0;
      if (ctrl[1:0] == 2 && old_role != 2) begin
        if (rx_state[0] == LOCKED && !dp_reset()) begin
          master_state = MASTER_PENDING;
          master_pos = pos[0];
        end else begin
          master_state = MASTER_LEARN;
        end
        master_fc_known = 0;
      end else if (ctrl[1:0] != 2 && old_role == 2) begin
        if (master_state == MASTER_ACTIVE) begin
          master_tail = bypass_window;
          master_state = MASTER_LEARN;
          master_off_pending = 1;
        end else begin
          master_state = MASTER_OFF;
        end
        rx_state[0] = HUNT;
        pos[0] = -1;
      end
    endfunction

    function bit irq_pending();
      return (irq_status & irq_mask) != 0;
    endfunction

    // Status byte at the start of a transfer (busy is left to the bench)
    function logic [7:0] status_byte();
      return {1'b0, last_write_dropped, init_done, irq_pending(), dp_reset(), 3'b000};
    endfunction

  endclass

endpackage
