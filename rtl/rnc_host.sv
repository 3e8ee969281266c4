// Host interface: SPI slave, clock-crossing bridge, registers, counters and interrupt.
module rnc_host (
  input  logic        spi_clk,
  input  logic        rst_spi_n,
  input  logic        rst_xfer_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_chip_n,

  input  logic        init_done,
  input  logic        locked_f,
  input  logic        locked_r,
  input  logic        bypass_f,
  input  logic        bypass_r,
  input  logic        loopback,
  input  logic        master,
  input  logic        us_sd_s,
  input  logic        ds_sd_s,
  input  logic        tx_busy_f,
  input  logic        tx_busy_r,
  input  logic [3:0]  rx_count_f,
  input  logic [3:0]  rx_count_r,
  input  logic        dp_in_reset,
  input  logic [19:0] ev,

  output logic        dp_reset,
  output logic [1:0]  role,
  output logic        force_bypass_f,
  output logic        force_bypass_r,
  output logic        sleep,
  output logic [15:0] node_addr,
  output logic [47:0] mac_addr,
  output logic        promisc,
  output logic        tx_dir,
  output logic        send_f,
  output logic        send_r,
  output logic        rx_release_f,
  output logic        rx_release_r,
  output logic        irq_n,

  output logic        hr_req_f,
  output logic        hr_we_f,
  output logic [9:0]  hr_addr_f,
  output logic [31:0] hr_wdata_f,
  input  logic        hr_ack_f,
  input  logic        hr_ok_f,
  input  logic [31:0] hr_rdata_f,
  output logic        hr_req_r,
  output logic        hr_we_r,
  output logic [9:0]  hr_addr_r,
  output logic [31:0] hr_wdata_r,
  input  logic        hr_ack_r,
  input  logic        hr_ok_r,
  input  logic [31:0] hr_rdata_r,

  output logic        hs_req_f,
  output logic        hs_we_f,
  output logic [7:0]  hs_addr_f,
  output logic [31:0] hs_wdata_f,
  input  logic        hs_ack_f,
  input  logic        hs_ok_f,
  input  logic [31:0] hs_rdata_f,
  output logic        hs_req_r,
  output logic        hs_we_r,
  output logic [7:0]  hs_addr_r,
  output logic [31:0] hs_wdata_r,
  input  logic        hs_ack_r,
  input  logic        hs_ok_r,
  input  logic [31:0] hs_rdata_r,

  output logic        hc_req_f,
  output logic        hc_we_f,
  output logic [7:0]  hc_addr_f,
  output logic [31:0] hc_wdata_f,
  input  logic        hc_ack_f,
  input  logic        hc_ok_f,
  input  logic [31:0] hc_rdata_f,
  output logic        hc_req_r,
  output logic        hc_we_r,
  output logic [7:0]  hc_addr_r,
  output logic [31:0] hc_wdata_r,
  input  logic        hc_ack_r,
  input  logic        hc_ok_r,
  input  logic [31:0] hc_rdata_r,

  output logic        tb_we,
  output logic [5:0]  tb_addr,
  output logic [31:0] tb_wdata,
  input  logic [31:0] tb_rdata
);

  // CROSSING
  logic        request_toggle;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        refuse_toggle;
  logic        ack_toggle;
  logic        result_ok;
  logic [31:0] result_rdata;

  // REGISTER ACCESS
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // EVENTS AND STATUS
  logic              refused_event;
  logic [20:0]       event_in;
  logic [20:0]       event_q;
  logic [20:0]       count_clear;
  logic [20:0][15:0] count;
  logic              init_done_q;
  logic              dp_in_reset_q;

  // The host's own refusals are added to event 20.
  assign event_in = {refused_event, ev};

  rnc_host_spi u_spi (
    .spi_clk        (spi_clk),
    .rst_spi_n      (rst_spi_n),
    .rst_xfer_n     (rst_xfer_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request_toggle (request_toggle),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .refuse_toggle  (refuse_toggle),
    .ack_toggle     (ack_toggle),
    .result_ok      (result_ok),
    .result_rdata   (result_rdata),
    .init_done      (init_done_q),
    .irq_pending    (!irq_n),
    .dp_active      (dp_in_reset_q)
  );

  rnc_host_bridge u_bridge (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_chip_n     (rst_chip_n),
    .request_toggle (request_toggle),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .refuse_toggle  (refuse_toggle),
    .ack_toggle     (ack_toggle),
    .result_ok      (result_ok),
    .result_rdata   (result_rdata),
    .dp_in_reset    (dp_in_reset),
    .refused_event  (refused_event),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .tb_we          (tb_we),
    .tb_addr        (tb_addr),
    .tb_wdata       (tb_wdata),
    .tb_rdata       (tb_rdata),
    .hr_req_f       (hr_req_f),
    .hr_we_f        (hr_we_f),
    .hr_addr_f      (hr_addr_f),
    .hr_wdata_f     (hr_wdata_f),
    .hr_ack_f       (hr_ack_f),
    .hr_ok_f        (hr_ok_f),
    .hr_rdata_f     (hr_rdata_f),
    .hr_req_r       (hr_req_r),
    .hr_we_r        (hr_we_r),
    .hr_addr_r      (hr_addr_r),
    .hr_wdata_r     (hr_wdata_r),
    .hr_ack_r       (hr_ack_r),
    .hr_ok_r        (hr_ok_r),
    .hr_rdata_r     (hr_rdata_r),
    .hs_req_f       (hs_req_f),
    .hs_we_f        (hs_we_f),
    .hs_addr_f      (hs_addr_f),
    .hs_wdata_f     (hs_wdata_f),
    .hs_ack_f       (hs_ack_f),
    .hs_ok_f        (hs_ok_f),
    .hs_rdata_f     (hs_rdata_f),
    .hs_req_r       (hs_req_r),
    .hs_we_r        (hs_we_r),
    .hs_addr_r      (hs_addr_r),
    .hs_wdata_r     (hs_wdata_r),
    .hs_ack_r       (hs_ack_r),
    .hs_ok_r        (hs_ok_r),
    .hs_rdata_r     (hs_rdata_r),
    .hc_req_f       (hc_req_f),
    .hc_we_f        (hc_we_f),
    .hc_addr_f      (hc_addr_f),
    .hc_wdata_f     (hc_wdata_f),
    .hc_ack_f       (hc_ack_f),
    .hc_ok_f        (hc_ok_f),
    .hc_rdata_f     (hc_rdata_f),
    .hc_req_r       (hc_req_r),
    .hc_we_r        (hc_we_r),
    .hc_addr_r      (hc_addr_r),
    .hc_wdata_r     (hc_wdata_r),
    .hc_ack_r       (hc_ack_r),
    .hc_ok_r        (hc_ok_r),
    .hc_rdata_r     (hc_rdata_r)
  );

  rnc_host_regs u_regs (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_chip_n     (rst_chip_n),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .init_done      (init_done),
    .locked_f       (locked_f),
    .locked_r       (locked_r),
    .bypass_f       (bypass_f),
    .bypass_r       (bypass_r),
    .loopback       (loopback),
    .master         (master),
    .us_sd_s        (us_sd_s),
    .ds_sd_s        (ds_sd_s),
    .tx_busy_f      (tx_busy_f),
    .tx_busy_r      (tx_busy_r),
    .rx_count_f     (rx_count_f),
    .rx_count_r     (rx_count_r),
    .dp_in_reset    (dp_in_reset),
    .event_q        (event_q),
    .count          (count),
    .count_clear    (count_clear),
    .dp_reset       (dp_reset),
    .role           (role),
    .force_bypass_f (force_bypass_f),
    .force_bypass_r (force_bypass_r),
    .sleep          (sleep),
    .node_addr      (node_addr),
    .mac_addr       (mac_addr),
    .promisc        (promisc),
    .tx_dir         (tx_dir),
    .send_f         (send_f),
    .send_r         (send_r),
    .rx_release_f   (rx_release_f),
    .rx_release_r   (rx_release_r),
    .irq_n          (irq_n),
    .init_done_q    (init_done_q),
    .dp_in_reset_q  (dp_in_reset_q)
  );

  rnc_host_counters u_counters (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_chip_n (rst_chip_n),
    .event_in   (event_in),
    .clear      (count_clear),
    .event_q    (event_q),
    .count      (count)
  );

endmodule
