// Random receive, transmit, send and host traffic on one control direction and its buffer.
`timescale 1ns/1ps
module ctrl_direction_tb;

  localparam longint CLOCKS        = 4_000_000;
  localparam int     HOST_LIMIT    = 6;         // longest host request that the arbiter allows
  localparam int     HELD_OFF      = 50;        // clocks from a send to a host request when held off
  localparam int     SHOWN_ENTRIES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Mode 0 lets the host start at any time, mode 1 holds it off for 50
  // clocks after every send.
  int mode;

  // DUT
  logic        send = 1'b0;
  logic        rx_release = 1'b0;
  logic        ctl_tx_req = 1'b0;
  logic        ctl_rx_valid = 1'b0;
  logic [7:0]  ctl_rx_byte = '0;
  logic        hc_req = 1'b0;
  logic        hc_we = 1'b0;
  logic [7:0]  hc_addr = '0;
  logic [31:0] hc_wdata = '0;
  wire         hc_ack;
  wire         hc_ok;
  wire  [31:0] hc_rdata;
  wire         cb_en;
  wire         cb_we;
  wire  [7:0]  cb_addr;
  wire  [31:0] cb_wdata;
  wire  [31:0] cb_wmask;
  wire  [31:0] cb_rdata;
  wire  [7:0]  ctl_tx_byte;
  wire         tx_busy;
  wire         stored;
  wire         bad;
  wire         tx_done;
  wire  [3:0]  rx_count;

  rnc_ctrl_direction dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (1'b1),
    .node_addr    (16'h0A05),
    .send         (send),
    .rx_release   (rx_release),
    .ctl_tx_req   (ctl_tx_req),
    .ctl_tx_byte  (ctl_tx_byte),
    .ctl_rx_valid (ctl_rx_valid),
    .ctl_rx_byte  (ctl_rx_byte),
    .hc_req       (hc_req),
    .hc_we        (hc_we),
    .hc_addr      (hc_addr),
    .hc_wdata     (hc_wdata),
    .hc_ack       (hc_ack),
    .hc_ok        (hc_ok),
    .hc_rdata     (hc_rdata),
    .cb_en        (cb_en),
    .cb_we        (cb_we),
    .cb_addr      (cb_addr),
    .cb_wdata     (cb_wdata),
    .cb_wmask     (cb_wmask),
    .cb_rdata     (cb_rdata),
    .tx_busy      (tx_busy),
    .rx_count     (rx_count),
    .stored       (stored),
    .bad          (bad),
    .tx_done      (tx_done)
  );

  rnc_sram_1p_256x32 u_buffer (
    .clk   (clk),
    .en    (cb_en),
    .we    (cb_we),
    .addr  (cb_addr),
    .wdata (cb_wdata),
    .wmask (cb_wmask),
    .rdata (cb_rdata)
  );

  // RECEIVED MESSAGES
  // Each message is addressed to this node, with a random payload of 0 to 56
  // bytes and a good CRC-16; a quarter of them fill whole words plus one byte.
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  logic [7:0] message [$];

  task automatic make_message();
    int         length;
    logic [15:0] crc;
    logic [7:0] body [$];
    length = ($urandom % 4 == 0) ? ($urandom % 14) * 4 + 1 : $urandom % 57;
    body.push_back(8'h0A);
    body.push_back(8'h05);
    body.push_back(8'h03);
    body.push_back(8'h01);
    body.push_back(8'(length));
    for (int i = 0; i < length; i++) begin
      body.push_back(8'($urandom));
    end
    crc = 16'hFFFF;
    foreach (body[i]) begin
      crc = crc16(crc, body[i]);
    end
    message.push_back(8'hC3);
    foreach (body[i]) begin
      message.push_back(body[i]);
    end
    message.push_back(crc[15:8]);
    message.push_back(crc[7:0]);
  endtask

  // COUNTERS
  longint clock_count = 0;
  longint second_entry = 0;
  longint forced = 0;
  longint stores = 0;
  longint sends = 0;
  longint host_accesses = 0;
  longint messages_sent = 0;
  longint reads_past_last = 0;
  longint first_read = 0;
  longint host_wait = 0;
  longint longest_host = 0;
  longint last_send = -1000;
  longint host_start = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      clock_count <= clock_count + 1;
      if (dut.u_rx.queue_fill == 2'd2) begin
        second_entry <= second_entry + 1;
        if (second_entry < SHOWN_ENTRIES) begin
          $display("UNIT second entry at clock %0d: send %0d clocks before, host request from clock %0d, first read at %0d",
                   clock_count, clock_count - last_send, host_start, first_read);
        end
      end
      if (dut.host_forced) begin
        forced <= forced + 1;
      end
      if (stored) begin
        stores <= stores + 1;
      end
      if (dut.read_take && dut.u_tx.header_ok && dut.u_tx.next_word > dut.u_tx.word_count) begin
        reads_past_last <= reads_past_last + 1;
      end
      if (tx_done) begin
        messages_sent <= messages_sent + 1;
      end
      if (dut.read_take && !dut.u_tx.header_ok && dut.u_tx.next_word == 0) begin
        first_read <= clock_count;
      end
      if (hc_req && !hc_ack) begin
        host_wait <= host_wait + 1;
      end else begin
        host_wait <= 0;
      end
      if (host_wait > longest_host) begin
        longest_host <= host_wait;
      end
    end
  end

  // WRITE QUEUE ORDER
  // Every receive write must take the oldest entry pushed into the queue.
  logic [40:0] pushed [$];
  logic [40:0] expected;
  longint      order_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.write_take) begin
        expected = pushed.size() ? pushed.pop_front() : 'x;
        if (dut.u_rx.queue[0] !== expected) begin
          order_errors++;
          if (order_errors <= 10) begin
            $display("UNIT queue order: clock %0d writes %h to word %h, expected %h to word %h", clock_count,
                     dut.write_data, dut.write_addr, expected[31:0], expected[39:32]);
          end
        end
      end
      if (dut.u_rx.push) begin
        pushed.push_back(dut.u_rx.push_entry);
      end
    end
  end

  // STIMULUS
  // Receive and transmit rates change every 5,000 clocks. Sends wait for the
  // transmitter and the host, and a third of the host accesses write the
  // transmit header at word 0.
  int rx_percent;
  int tx_percent;
  bit host_active = 1'b0;
  int host_delay = 20;
  int send_delay = 5;

  initial begin
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    forever begin
      @(posedge clk);
      #1;

      // RECEIVE
      if ($urandom % 100 < rx_percent) begin
        if (message.size() == 0) begin
          if ($urandom % 4 == 0) begin
            make_message();
          end
        end
        ctl_rx_valid = 1'b1;
        ctl_rx_byte = message.size() ? message.pop_front() : 8'h00;
      end else begin
        ctl_rx_valid = 1'b0;
      end
      if (clock_count % 5000 == 0) begin
        rx_percent = 10 + $urandom % 91;
        tx_percent = 10 + $urandom % 91;
      end
      ctl_tx_req = ($urandom % 100 < tx_percent);
      rx_release = (rx_count > 4) && ($urandom % 50 == 0);

      // SEND
      send = 1'b0;
      if (!tx_busy && !host_active && clock_count - last_send > 10) begin
        if (send_delay == 0) begin
          send = 1'b1;
          last_send = clock_count;
          sends++;
          send_delay = $urandom % 40;
        end else begin
          send_delay--;
        end
      end

      // HOST
      if (host_active) begin
        if (hc_ack) begin
          host_active = 1'b0;
          hc_req = 1'b0;
          host_accesses++;
          host_delay = $urandom % 8;
        end
      end else if (host_delay > 0) begin
        host_delay--;
      end else if (mode == 0 || clock_count - last_send >= HELD_OFF) begin
        host_active = 1'b1;
        hc_req = 1'b1;
        host_start = clock_count;
        hc_we = 1'($urandom % 2);
        if ($urandom % 3 == 0) begin
          hc_addr = 8'h00;
          hc_we = 1'b1;
          hc_wdata = {16'h0B01, 8'($urandom % 57), 8'h00};
        end else begin
          hc_addr = 8'($urandom % 16);
          hc_wdata = $urandom;
        end
      end

      if (clock_count == CLOCKS) begin
        finish_run();
      end
    end
  end

  // RESULT
  // The host's request stays within the arbiter's bound, the held-off host
  // never sees a second queue entry, and the queue keeps its order.
  task automatic finish_run();
    string failures;
    failures = "";
    if (longest_host > HOST_LIMIT) begin
      failures = {failures, $sformatf(" host request of %0d clocks;", longest_host)};
    end
    if (mode == 1 && second_entry != 0) begin
      failures = {failures, $sformatf(" %0d clocks with a second entry while the host is held off;", second_entry)};
    end
    if (order_errors != 0) begin
      failures = {failures, $sformatf(" %0d receive writes out of order;", order_errors)};
    end
    $display("UNIT mode %0d: %0d clocks, %0d sends, %0d messages sent, %0d host accesses, %0d forced grants, %0d stores",
             mode, clock_count, sends, messages_sent, host_accesses, forced, stores);
    $display("UNIT mode %0d: second entry %0d clocks, longest host request %0d clocks, reads past the last word %0d, queue order errors %0d",
             mode, second_entry, longest_host, reads_past_last, order_errors);
    $display("UNIT %s mode %0d%s", failures == "" ? "PASS" : "FAIL", mode, failures);
    $finish;
  endtask

endmodule
