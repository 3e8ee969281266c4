  // SPI MASTER
  // Mode 0 at 40 ns: MOSI moves on the falling edge, MISO is sampled just before each rising edge.
  typedef struct {
    bit is_write;
    logic [15:0] addr;
    logic [31:0] data;
  } request_t;

  request_t deferred [$];
  logic [7:0] last_status;
  int spi_refusals = 0;
  real spi_lag = 40.0;

  // Applies requests held while ring_clk was stopped
  task automatic run_ring_clock();
    clk_run = 1;
    repeat (8) @(posedge ring_clk);
    while (deferred.size() > 0) begin
      request_t r;
      r = deferred.pop_front();
      if (r.is_write) void'(m.host_write(r.addr, r.data));
      else void'(m.host_read(r.addr));
    end
  endtask

  // One transfer, run by the single SPI master process below. cut_edge > 0 raises spi_cs_n
  // after that rising edge; reset_edge >= 0 pulses rst_n after that edge and ends the transfer.
  class spi_job;
    logic [7:0] cmd;
    logic [15:0] addr;
    logic [31:0] words [$];
    bit is_read;
    int cut_edge;
    int reset_edge = -1;
    real reset_delay = 0.0;
    logic [7:0] status;
    bit valid;
    logic [31:0] rdata;
    bit refused;
    host_rd_t answer;

    function void setup(logic [7:0] c, logic [15:0] a, bit rd, int cut = 0, int rst = -1);
      cmd = c;
      addr = a;
      is_read = rd;
      cut_edge = cut;
      reset_edge = rst;
    endfunction

    // Returns an error text, or an empty string when the read agrees with the model
    function string check_read(logic [31:0] mask, bit may_wait, bit clock_running);
      if (refused || !clock_running) begin
        if (valid) return $sformatf("read of %04h returned valid while its transfer was refused", addr);
        return "";
      end
      if (!answer.ok) begin
        if (valid) return $sformatf("read of %04h should be refused (valid 0), returned valid with %08h", addr, rdata);
        return "";
      end
      if (!valid) begin
        if (!may_wait) return $sformatf("read of %04h returned not valid", addr);
        return "";
      end
      if (((rdata ^ answer.value) & answer.mask & mask) != 0)
        return $sformatf("read of %04h: expected %08h (mask %08h), seen %08h", addr, answer.value, answer.mask & mask, rdata);
      return "";
    endfunction
  endclass

  spi_job spi_queue [$];
  int spi_issued = 0;
  int spi_finished = 0;
  event spi_request;
  event spi_answer;

  task automatic spi_do(spi_job j);
    int id;
    spi_issued++;
    id = spi_issued;
    spi_queue.push_back(j);
    ->spi_request;
    while (spi_finished < id) @(spi_answer);
  endtask

  initial begin
    spi_job j;
    forever begin
      while (spi_queue.size() == 0) @(spi_request);
      j = spi_queue[0];
      spi_run(j);
      void'(spi_queue.pop_front());
      spi_finished++;
      ->spi_answer;
    end
  end

  task automatic spi_run(spi_job j);
    bit mosi [$];
    bit miso [$];
    int nbits;
    bit pending;
    for (int i = 7; i >= 0; i--) mosi.push_back(j.cmd[i]);
    if (j.cmd == 8'h02 || j.cmd == 8'h03) for (int i = 15; i >= 0; i--) mosi.push_back(j.addr[i]);
    if (j.cmd == 8'h02) foreach (j.words[w]) for (int i = 31; i >= 0; i--) mosi.push_back(j.words[w][i]);
    if (j.is_read) for (int i = 0; i < 41; i++) mosi.push_back(1'b0);
    nbits = mosi.size();
    j.refused = 0;
    j.answer.ok = 0;
    j.answer.value = 32'h0;
    j.answer.mask = 32'h0;
    pending = 0;

    spi_cs_n = 1'b0;
    spi_mosi = mosi[0];
    #(SPI_LEAD);
    if (j.reset_edge == 0) begin
      #5;
      chip_reset();
      #(SPI_LEAD);
      nbits = 0;
    end
    for (int e = 1; e <= nbits; e++) begin
      miso.push_back(spi_miso);
      spi_sck = 1'b1;

      // Pending rule, decided once at the eighth edge
      if (e == 8 && (j.cmd == 8'h02 || j.cmd == 8'h03)) begin
        pending = (deferred.size() > 0);
        if (pending) begin
          j.refused = 1;
          spi_refusals++;
          if (j.cmd == 8'h02) m.last_write_dropped = 1;
        end
      end

      // Request edges
      if (!j.refused && j.cmd == 8'h03 && e == 24) begin
        if (clk_run) j.answer = m.host_read(j.addr);
        else begin
          deferred.push_back('{0, j.addr, 32'h0});
          j.answer.ok = 0;
        end
      end
      if (!j.refused && j.cmd == 8'h02 && e >= 56 && (e - 56) % 32 == 0) begin
        int w;
        w = (e - 56) / 32;
        if (deferred.size() > 0) begin
          m.last_write_dropped = 1;
          spi_refusals++;
        end else if (clk_run) begin
          void'(m.host_write(j.addr + 16'(w), j.words[w]));
          if (j.addr + 16'(w) == REG_CTRL) ctrl_written(j.words[w]);
        end else begin
          deferred.push_back('{1, j.addr + 16'(w), j.words[w]});
        end
      end

      if (e == j.reset_edge) begin
        #(SPI_HALF);
        spi_sck = 1'b0;
        #5;
        if (j.reset_delay > 0.0) #(j.reset_delay);
        chip_reset();
        #(SPI_LEAD);
        break;
      end
      if (e == j.cut_edge) begin
        #(spi_lag);
        break;
      end
      #(SPI_HALF);
      spi_sck = 1'b0;
      if (e < nbits) spi_mosi = mosi[e];
      if (e == nbits) #(spi_lag - SPI_HALF);
      else #(SPI_HALF);
    end
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    if (j.reset_edge >= 0) #(RESET_LEAD);
    else #(SPI_GAP);

    j.status = 8'h00;
    for (int i = 0; i < 8 && i < miso.size(); i++) j.status[7 - i] = miso[i];
    j.valid = 0;
    j.rdata = 32'h0;
    if (j.is_read && miso.size() >= 65) begin
      j.valid = miso[32];
      for (int i = 0; i < 32; i++) j.rdata[31 - i] = miso[33 + i];
    end
    last_status = j.status;
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    spi_job j;
    j = new();
    j.setup(8'h02, addr, 0);
    j.words.push_back(data);
    spi_do(j);
  endtask

  task automatic spi_burst(input logic [15:0] addr, input logic [31:0] words [$]);
    spi_job j;
    j = new();
    j.setup(8'h02, addr, 0);
    j.words = words;
    spi_do(j);
  endtask

  // Read and compare with the model; stream buffer reads may time out, others must answer
  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data, output bit valid,
                          input logic [31:0] mask = 32'hFFFF_FFFF, input bit may_wait = 0);
    spi_job j;
    string problem;
    j = new();
    j.setup(8'h03, addr, 1);
    spi_do(j);
    problem = j.check_read(mask, may_wait, clk_run);
    if (problem != "") fail(problem);
    data = j.rdata;
    valid = j.valid;
  endtask

  task automatic spi_check(input logic [15:0] addr, input logic [31:0] mask = 32'hFFFF_FFFF);
    spi_job j;
    string problem;
    j = new();
    j.setup(8'h03, addr, 1);
    spi_do(j);
    problem = j.check_read(mask, 0, clk_run);
    if (problem != "") fail(problem);
  endtask

  task automatic spi_status(output logic [7:0] st);
    spi_job j;
    j = new();
    j.setup(8'h00, 16'h0, 0);
    spi_do(j);
    st = j.status;
  endtask

  // Status byte after a flush transfer, compared with the model except the busy bit
  task automatic check_status_byte(input logic [7:0] mask = 8'h7F);
    logic [7:0] st;
    spi_status(st);
    spi_status(st);
    if (((st ^ m.status_byte()) & mask) != 0)
      fail($sformatf("status byte: expected %02h (mask %02h), seen %02h", m.status_byte(), mask, st));
  endtask

  // Waits for a forward input position, so that a write lands at a chosen position
  task automatic wait_position(int g, int p);
    int guard;
    guard = 0;
    if (gen_on[g]) clocks((p - gen_pos[g] + 1023) % 1024);
    while (gen_pos[g] != p && guard < 4096) begin
      @(posedge ring_clk);
      #3;
      guard++;
    end
  endtask

  // The 56th edge of a write comes 222 ring clocks after the transfer starts
  task automatic spi_write_at(input logic [15:0] addr, input logic [31:0] data, input int at = 24);
    wait_position(0, (at - 222 + 2048) % 1024);
    spi_write(addr, data);
  endtask

  function automatic logic [31:0] route(int act, int tgt, int ch = 0, int lane = 0, int reserved = 0);
    return {20'(reserved), 2'(lane), 6'(ch), 2'(tgt), 2'(act)};
  endfunction

  function automatic logic [31:0] connection(bit sink, int dir, int port, int first, int width, int label);
    return {8'h00, 8'(label), 5'h00, 2'(width - 1), 4'(first), 2'(port), sink, 1'(dir), 1'b1};
  endfunction

  function automatic logic [31:0] ctrl_value(int role, bit dp = 0, bit force_f = 0, bit force_r = 0, bit sleep = 0, bit promisc = 0, bit tx_dir = 0);
    return {22'h0, tx_dir, promisc, 2'b00, sleep, force_r, force_f, dp, 2'(role)};
  endfunction

  // MII HOST
  bit mii_busy = 0;
  byte_string mii_queue [$];
  bit mii_er_queue [$];
  int mii_issued = 0;
  int mii_finished = 0;
  event mii_request;
  event mii_answer;

  task automatic mii_send(byte_string frame, bit tx_er = 0);
    int id;
    mii_issued++;
    id = mii_issued;
    mii_busy = 1;
    mii_queue.push_back(frame);
    mii_er_queue.push_back(tx_er);
    ->mii_request;
    while (mii_finished < id) @(mii_answer);
    mii_busy = (mii_finished < mii_issued);
  endtask

  // Starts a frame without waiting for it
  function automatic void mii_post(byte_string frame);
    mii_issued++;
    mii_busy = 1;
    mii_queue.push_back(frame);
    mii_er_queue.push_back(0);
    ->mii_request;
  endfunction

  initial begin
    byte_string frame;
    bit tx_er;
    logic [7:0] bytes [$];
    forever begin
      while (mii_queue.size() == 0) @(mii_request);
      frame = mii_queue[0];
      tx_er = mii_er_queue[0];
      bytes.delete();
      for (int i = 0; i < 7; i++) bytes.push_back(8'h55);
      bytes.push_back(8'hD5);
      foreach (frame.b[i]) bytes.push_back(frame.b[i]);
      // Launched from mii_tx_clk alone. Since release 1.2 mii_rx_clk rises one ring clock
      // before the edge where the chip samples these pins.
      @(posedge mii_tx_clk);
      #5;
      foreach (bytes[i]) begin
        for (int n = 0; n < 2; n++) begin
          mii_tx_en = 1'b1;
          mii_txd = n ? bytes[i][7:4] : bytes[i][3:0];
          mii_tx_er = tx_er && (i == bytes.size() / 2);
          @(posedge mii_tx_clk);
          #5;
        end
      end
      mii_tx_en = 1'b0;
      mii_tx_er = 1'b0;
      mii_txd = 4'h0;
      m.mii_frame(frame, tx_er);
      repeat (24) @(posedge mii_tx_clk);
      void'(mii_queue.pop_front());
      void'(mii_er_queue.pop_front());
      mii_finished++;
      if (mii_finished == mii_issued) mii_busy = 0;
      ->mii_answer;
    end
  end

  // MII RECEIVE MONITOR
  logic [3:0] mii_nibbles [$];
  int mii_gap = 100;
  int mii_frames = 0;
  bit mii_monitor_on = 1;

  // The MII clock stops during chip reset, so a frame cut by the reset is dropped here.
  always @(negedge rst_n) begin
    mii_nibbles.delete();
    mii_gap = 100;
  end

  // Sampled at the rising mii_rx_clk edge, three ring clocks after the outputs were launched
  always @(posedge mii_rx_clk) begin
    if (!rst_n || !powered_up || !mii_monitor_on) begin
      mii_nibbles.delete();
      mii_gap = 100;
    end else if (mii_rx_dv) begin
      if (mii_nibbles.size() == 0 && mii_gap < 24)
        fail($sformatf("MII receive gap of %0d nibbles, expected at least 24", mii_gap));
      if (mii_rx_er) fail("mii_rx_er asserted");
      mii_nibbles.push_back(mii_rxd);
    end else begin
      if (mii_nibbles.size() > 0) mii_frame_done();
      mii_gap++;
    end
  end

  function automatic void mii_frame_done();
    byte_string f;
    int skipped;
    bit found;
    logic [7:0] v;
    f = new();
    if (mii_nibbles.size() % 2 != 0) fail("MII receive frame with an odd number of nibbles");
    for (int i = 0; i + 1 < mii_nibbles.size(); i += 2) begin
      v = {mii_nibbles[i + 1], mii_nibbles[i]};
      if (i < 14 && v != 8'h55) fail($sformatf("MII preamble byte %0d is %02h", i / 2, v));
      else if (i == 14 && v != 8'hD5) fail($sformatf("MII start delimiter is %02h", v));
      else if (i >= 16) f.b.push_back(v);
    end
    mii_nibbles.delete();
    mii_gap = 0;
    mii_frames++;
    found = 0;
    for (int d = 0; d < 2 && !found; d++) begin
      if (m.mii_out[d].q.size() > 0 && match_queue(m.mii_out[d], f, packet_lossy, skipped)) begin
        found = 1;
        packets_lost += skipped;
        m.mii_delivered(d);
      end
    end
    if (!found) fail($sformatf("MII frame matches no frame expected from the ring: %s", f.show()));
  endfunction

  // TDM SOURCE AND SINK
  int tdm_bit = -1;
  int tdm_frame = 0;
  int tdm_check_from = 1 << 30;
  int tdm_bytes_checked = 0;
  logic [7:0] sink_shift [4];
  logic [7:0] sink_value [4];
  logic [7:0] sink_alt [4];
  bit sink_has_alt [4];

  function automatic logic [7:0] source_byte(int frame, int port, int slot);
    return 8'(frame * 29 + port * 64 + slot * 5 + 1) ^ 8'h5A;
  endfunction

  always @(posedge tdm_bclk) begin
    int slot;
    int b;
    if (!rst_n || !powered_up) begin
      tdm_bit = -1;
    end else begin
      if (tdm_fsync) begin
        tdm_bit = 0;
        tdm_frame++;
        m.tdm_frame_start(cyc);
      end else if (tdm_bit >= 0) begin
        tdm_bit++;
      end
      if (tdm_bit > 127) begin
        fail("tdm_fsync missing after 128 bit clocks");
        tdm_bit = -1;
      end
      if (tdm_bit >= 0) begin
        slot = tdm_bit / 8;
        b = tdm_bit % 8;
        for (int p = 0; p < 4; p++) begin
          sink_shift[p] = {sink_shift[p][6:0], tdm_dout[p]};
          if (b == 0) m.tdm_sink_expect(p, slot, cyc, sink_value[p], sink_alt[p], sink_has_alt[p]);
          if (b == 7) begin
            m.tdm_source_byte(p, slot, source_byte(tdm_frame, p, slot), cyc);
            if (tdm_frame >= tdm_check_from) begin
              tdm_bytes_checked++;
              if (sink_shift[p] != sink_value[p] && !(sink_has_alt[p] && sink_shift[p] == sink_alt[p]))
                fail($sformatf("tdm_dout[%0d] TDM frame %0d slot %0d: expected %02h%s, seen %02h", p, tdm_frame, slot,
                               sink_value[p], sink_has_alt[p] ? $sformatf(" or %02h", sink_alt[p]) : "", sink_shift[p]));
            end
          end
        end
      end
    end
  end

  always @(negedge tdm_bclk) begin
    int nb;
    int nf;
    #1;
    nb = tdm_fsync ? 0 : tdm_bit + 1;
    nf = tdm_fsync ? tdm_frame + 1 : tdm_frame;
    if (nb >= 0 && nb < 128)
      for (int p = 0; p < 4; p++) tdm_din[p] = source_byte(nf, p, nb / 8)[7 - nb % 8];
  end
