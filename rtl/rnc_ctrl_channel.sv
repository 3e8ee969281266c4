// Control message channel for both ring directions.
module rnc_ctrl_channel (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_dp_n,
  input  logic [15:0] node_addr,
  input  logic        send_f,
  input  logic        send_r,
  input  logic        rx_release_f,
  input  logic        rx_release_r,
  input  logic        active_f,
  input  logic        active_r,
  input  logic        ctl_tx_req_f,
  output logic [7:0]  ctl_tx_byte_f,
  input  logic        ctl_tx_req_r,
  output logic [7:0]  ctl_tx_byte_r,
  input  logic        ctl_rx_valid_f,
  input  logic [7:0]  ctl_rx_byte_f,
  input  logic        ctl_rx_valid_r,
  input  logic [7:0]  ctl_rx_byte_r,
  input  logic        hc_req_f,
  input  logic        hc_we_f,
  input  logic [7:0]  hc_addr_f,
  input  logic [31:0] hc_wdata_f,
  output logic        hc_ack_f,
  output logic        hc_ok_f,
  output logic [31:0] hc_rdata_f,
  input  logic        hc_req_r,
  input  logic        hc_we_r,
  input  logic [7:0]  hc_addr_r,
  input  logic [31:0] hc_wdata_r,
  output logic        hc_ack_r,
  output logic        hc_ok_r,
  output logic [31:0] hc_rdata_r,
  output logic        cb_f_en,
  output logic        cb_f_we,
  output logic [7:0]  cb_f_addr,
  output logic [31:0] cb_f_wdata,
  output logic [31:0] cb_f_wmask,
  input  logic [31:0] cb_f_rdata,
  output logic        cb_r_en,
  output logic        cb_r_we,
  output logic [7:0]  cb_r_addr,
  output logic [31:0] cb_r_wdata,
  output logic [31:0] cb_r_wmask,
  input  logic [31:0] cb_r_rdata,
  output logic        tx_busy_f,
  output logic        tx_busy_r,
  output logic [3:0]  rx_count_f,
  output logic [3:0]  rx_count_r,
  output logic        ev_ctl_rx,
  output logic        ev_ctl_bad,
  output logic        ev_ctl_tx_done_f,
  output logic        ev_ctl_tx_done_r
);

  // DIRECTIONS
  logic stored_f;
  logic stored_r;
  logic bad_f;
  logic bad_r;

  rnc_ctrl_direction u_fwd (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_dp_n),
    .active       (active_f),
    .node_addr    (node_addr),
    .send         (send_f),
    .rx_release   (rx_release_f),
    .ctl_tx_req   (ctl_tx_req_f),
    .ctl_tx_byte  (ctl_tx_byte_f),
    .ctl_rx_valid (ctl_rx_valid_f),
    .ctl_rx_byte  (ctl_rx_byte_f),
    .hc_req       (hc_req_f),
    .hc_we        (hc_we_f),
    .hc_addr      (hc_addr_f),
    .hc_wdata     (hc_wdata_f),
    .hc_ack       (hc_ack_f),
    .hc_ok        (hc_ok_f),
    .hc_rdata     (hc_rdata_f),
    .cb_en        (cb_f_en),
    .cb_we        (cb_f_we),
    .cb_addr      (cb_f_addr),
    .cb_wdata     (cb_f_wdata),
    .cb_wmask     (cb_f_wmask),
    .cb_rdata     (cb_f_rdata),
    .tx_busy      (tx_busy_f),
    .rx_count     (rx_count_f),
    .stored       (stored_f),
    .bad          (bad_f),
    .tx_done      (ev_ctl_tx_done_f)
  );

  rnc_ctrl_direction u_ret (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_dp_n),
    .active       (active_r),
    .node_addr    (node_addr),
    .send         (send_r),
    .rx_release   (rx_release_r),
    .ctl_tx_req   (ctl_tx_req_r),
    .ctl_tx_byte  (ctl_tx_byte_r),
    .ctl_rx_valid (ctl_rx_valid_r),
    .ctl_rx_byte  (ctl_rx_byte_r),
    .hc_req       (hc_req_r),
    .hc_we        (hc_we_r),
    .hc_addr      (hc_addr_r),
    .hc_wdata     (hc_wdata_r),
    .hc_ack       (hc_ack_r),
    .hc_ok        (hc_ok_r),
    .hc_rdata     (hc_rdata_r),
    .cb_en        (cb_r_en),
    .cb_we        (cb_r_we),
    .cb_addr      (cb_r_addr),
    .cb_wdata     (cb_r_wdata),
    .cb_wmask     (cb_r_wmask),
    .cb_rdata     (cb_r_rdata),
    .tx_busy      (tx_busy_r),
    .rx_count     (rx_count_r),
    .stored       (stored_r),
    .bad          (bad_r),
    .tx_done      (ev_ctl_tx_done_r)
  );

  // EVENTS
  rnc_ctrl_event_merge u_rx_event (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .event_f   (stored_f),
    .event_r   (stored_r),
    .event_out (ev_ctl_rx)
  );

  rnc_ctrl_event_merge u_bad_event (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .event_f   (bad_f),
    .event_r   (bad_r),
    .event_out (ev_ctl_bad)
  );

endmodule
