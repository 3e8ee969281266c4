// Packet engine between both ring directions and the MII host port.
module rnc_packet_engine (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_dp_n,
  input  logic        rst_chip_n,
  input  logic [2:0]  div_cnt,
  // MII
  input  logic [3:0]  mii_txd,
  input  logic        mii_tx_en,
  input  logic        mii_tx_er,
  output logic [3:0]  mii_rxd,
  output logic        mii_rx_dv,
  output logic        mii_rx_er,
  // configuration
  input  logic [47:0] mac_addr,
  input  logic        promisc,
  input  logic        tx_dir,
  input  logic        active_f,
  input  logic        active_r,
  // ring side
  input  logic        pkt_tx_req_f,
  input  logic        pkt_tx_req_r,
  output logic [7:0]  pkt_tx_byte_f,
  output logic [7:0]  pkt_tx_byte_r,
  input  logic        pkt_rx_valid_f,
  input  logic        pkt_rx_valid_r,
  input  logic [7:0]  pkt_rx_byte_f,
  input  logic [7:0]  pkt_rx_byte_r,
  // events
  output logic        ev_pkt_rx_f,
  output logic        ev_pkt_rx_r,
  output logic        ev_pkt_crc,
  output logic        ev_pkt_filt,
  output logic        ev_pkt_ovf,
  output logic        ev_mii_bad,
  output logic        ev_pkt_tx,
  // receive buffer fwd
  output logic        prx_f_a_en,
  output logic        prx_f_a_we,
  output logic [8:0]  prx_f_a_addr,
  output logic [31:0] prx_f_a_wdata,
  output logic [31:0] prx_f_a_wmask,
  input  logic [31:0] prx_f_a_rdata,
  output logic        prx_f_b_en,
  output logic        prx_f_b_we,
  output logic [8:0]  prx_f_b_addr,
  output logic [31:0] prx_f_b_wdata,
  output logic [31:0] prx_f_b_wmask,
  input  logic [31:0] prx_f_b_rdata,
  // receive buffer ret
  output logic        prx_r_a_en,
  output logic        prx_r_a_we,
  output logic [8:0]  prx_r_a_addr,
  output logic [31:0] prx_r_a_wdata,
  output logic [31:0] prx_r_a_wmask,
  input  logic [31:0] prx_r_a_rdata,
  output logic        prx_r_b_en,
  output logic        prx_r_b_we,
  output logic [8:0]  prx_r_b_addr,
  output logic [31:0] prx_r_b_wdata,
  output logic [31:0] prx_r_b_wmask,
  input  logic [31:0] prx_r_b_rdata,
  // transmit buffer fwd
  output logic        ptx_f_a_en,
  output logic        ptx_f_a_we,
  output logic [8:0]  ptx_f_a_addr,
  output logic [31:0] ptx_f_a_wdata,
  output logic [31:0] ptx_f_a_wmask,
  input  logic [31:0] ptx_f_a_rdata,
  output logic        ptx_f_b_en,
  output logic        ptx_f_b_we,
  output logic [8:0]  ptx_f_b_addr,
  output logic [31:0] ptx_f_b_wdata,
  output logic [31:0] ptx_f_b_wmask,
  input  logic [31:0] ptx_f_b_rdata,
  // transmit buffer ret
  output logic        ptx_r_a_en,
  output logic        ptx_r_a_we,
  output logic [8:0]  ptx_r_a_addr,
  output logic [31:0] ptx_r_a_wdata,
  output logic [31:0] ptx_r_a_wmask,
  input  logic [31:0] ptx_r_a_rdata,
  output logic        ptx_r_b_en,
  output logic        ptx_r_b_we,
  output logic [8:0]  ptx_r_b_addr,
  output logic [31:0] ptx_r_b_wdata,
  output logic [31:0] ptx_r_b_wmask,
  input  logic [31:0] ptx_r_b_rdata
);

  logic        mii_rise;
  logic [9:0]  rx_commit_f;
  logic [9:0]  rx_commit_r;
  logic [9:0]  rx_release_f;
  logic [9:0]  rx_release_r;
  logic [9:0]  tx_commit_f;
  logic [9:0]  tx_commit_r;
  logic [9:0]  tx_release_f;
  logic [9:0]  tx_release_r;
  logic [3:0]  rx_lanes_f;
  logic [3:0]  rx_lanes_r;
  logic [3:0]  tx_lanes;
  logic [8:0]  tx_write_addr;
  logic [31:0] tx_write_data;
  logic [8:0]  rx_read_addr;
  logic        crc_f;
  logic        crc_r;
  logic        filt_f;
  logic        filt_r;
  logic        ovf_rx_f;
  logic        ovf_rx_r;
  logic        ovf_mii;
  logic        abort_f;
  logic        abort_r;
  logic        sent_f;
  logic        sent_r;

  // MII PHASE
  assign mii_rise  = (div_cnt[1:0] == 2'd1);
  assign mii_rx_er = 1'b0;

  // RING RECEIVE
  rnc_packet_ring_rx u_ring_rx_f (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_dp_n),
    .active     (active_f),
    .rx_valid   (pkt_rx_valid_f),
    .rx_byte    (pkt_rx_byte_f),
    .mac_addr   (mac_addr),
    .promisc    (promisc),
    .rd_release (rx_release_f),
    .wr_commit  (rx_commit_f),
    .buf_en     (prx_f_a_en),
    .buf_addr   (prx_f_a_addr),
    .buf_wdata  (prx_f_a_wdata),
    .buf_lanes  (rx_lanes_f),
    .ev_crc     (crc_f),
    .ev_filt    (filt_f),
    .ev_ovf     (ovf_rx_f)
  );

  rnc_packet_ring_rx u_ring_rx_r (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_dp_n),
    .active     (active_r),
    .rx_valid   (pkt_rx_valid_r),
    .rx_byte    (pkt_rx_byte_r),
    .mac_addr   (mac_addr),
    .promisc    (promisc),
    .rd_release (rx_release_r),
    .wr_commit  (rx_commit_r),
    .buf_en     (prx_r_a_en),
    .buf_addr   (prx_r_a_addr),
    .buf_wdata  (prx_r_a_wdata),
    .buf_lanes  (rx_lanes_r),
    .ev_crc     (crc_r),
    .ev_filt    (filt_r),
    .ev_ovf     (ovf_rx_r)
  );

  assign prx_f_a_we    = 1'b1;
  assign prx_f_a_wmask = {{8{rx_lanes_f[3]}}, {8{rx_lanes_f[2]}}, {8{rx_lanes_f[1]}}, {8{rx_lanes_f[0]}}};
  assign prx_r_a_we    = 1'b1;
  assign prx_r_a_wmask = {{8{rx_lanes_r[3]}}, {8{rx_lanes_r[2]}}, {8{rx_lanes_r[1]}}, {8{rx_lanes_r[0]}}};

  // HOST FRAME OUTPUT
  rnc_packet_mii_tx u_mii_tx (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_dp_n),
    .rst_chip_n   (rst_chip_n),
    .mii_rise     (mii_rise),
    .wr_commit_f  (rx_commit_f),
    .wr_commit_r  (rx_commit_r),
    .rd_release_f (rx_release_f),
    .rd_release_r (rx_release_r),
    .buf_en_f     (prx_f_b_en),
    .buf_en_r     (prx_r_b_en),
    .buf_addr     (rx_read_addr),
    .buf_rdata_f  (prx_f_b_rdata),
    .buf_rdata_r  (prx_r_b_rdata),
    .mii_rxd      (mii_rxd),
    .mii_rx_dv    (mii_rx_dv),
    .ev_rx_f      (ev_pkt_rx_f),
    .ev_rx_r      (ev_pkt_rx_r)
  );

  assign prx_f_b_we    = 1'b0;
  assign prx_f_b_addr  = rx_read_addr;
  assign prx_f_b_wdata = '0;
  assign prx_f_b_wmask = '0;
  assign prx_r_b_we    = 1'b0;
  assign prx_r_b_addr  = rx_read_addr;
  assign prx_r_b_wdata = '0;
  assign prx_r_b_wmask = '0;

  // HOST FRAME INPUT
  rnc_packet_mii_rx u_mii_rx (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_dp_n),
    .mii_rise     (mii_rise),
    .mii_txd      (mii_txd),
    .mii_tx_en    (mii_tx_en),
    .mii_tx_er    (mii_tx_er),
    .tx_dir       (tx_dir),
    .rd_release_f (tx_release_f),
    .rd_release_r (tx_release_r),
    .wr_commit_f  (tx_commit_f),
    .wr_commit_r  (tx_commit_r),
    .buf_en_f     (ptx_f_a_en),
    .buf_en_r     (ptx_r_a_en),
    .buf_addr     (tx_write_addr),
    .buf_wdata    (tx_write_data),
    .buf_lanes    (tx_lanes),
    .ev_bad       (ev_mii_bad),
    .ev_ovf       (ovf_mii)
  );

  assign ptx_f_a_we    = 1'b1;
  assign ptx_f_a_addr  = tx_write_addr;
  assign ptx_f_a_wdata = tx_write_data;
  assign ptx_f_a_wmask = {{8{tx_lanes[3]}}, {8{tx_lanes[2]}}, {8{tx_lanes[1]}}, {8{tx_lanes[0]}}};
  assign ptx_r_a_we    = 1'b1;
  assign ptx_r_a_addr  = tx_write_addr;
  assign ptx_r_a_wdata = tx_write_data;
  assign ptx_r_a_wmask = ptx_f_a_wmask;

  // RING TRANSMIT
  rnc_packet_ring_tx u_ring_tx_f (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_dp_n),
    .active     (active_f),
    .tx_req     (pkt_tx_req_f),
    .tx_byte    (pkt_tx_byte_f),
    .wr_commit  (tx_commit_f),
    .rd_release (tx_release_f),
    .buf_en     (ptx_f_b_en),
    .buf_addr   (ptx_f_b_addr),
    .buf_rdata  (ptx_f_b_rdata),
    .ev_sent    (sent_f),
    .ev_abort   (abort_f)
  );

  rnc_packet_ring_tx u_ring_tx_r (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_dp_n),
    .active     (active_r),
    .tx_req     (pkt_tx_req_r),
    .tx_byte    (pkt_tx_byte_r),
    .wr_commit  (tx_commit_r),
    .rd_release (tx_release_r),
    .buf_en     (ptx_r_b_en),
    .buf_addr   (ptx_r_b_addr),
    .buf_rdata  (ptx_r_b_rdata),
    .ev_sent    (sent_r),
    .ev_abort   (abort_r)
  );

  assign ptx_f_b_we    = 1'b0;
  assign ptx_f_b_wdata = '0;
  assign ptx_f_b_wmask = '0;
  assign ptx_r_b_we    = 1'b0;
  assign ptx_r_b_wdata = '0;
  assign ptx_r_b_wmask = '0;

  // EVENT MERGE
  rnc_packet_event #(
    .SOURCES (2)
  ) u_event_crc (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .pulse     ({crc_r, crc_f}),
    .event_out (ev_pkt_crc)
  );

  rnc_packet_event #(
    .SOURCES (2)
  ) u_event_filt (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .pulse     ({filt_r, filt_f}),
    .event_out (ev_pkt_filt)
  );

  rnc_packet_event #(
    .SOURCES (5)
  ) u_event_ovf (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .pulse     ({abort_r, abort_f, ovf_rx_r, ovf_rx_f, ovf_mii}),
    .event_out (ev_pkt_ovf)
  );

  rnc_packet_event #(
    .SOURCES (2)
  ) u_event_tx (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .pulse     ({sent_r, sent_f}),
    .event_out (ev_pkt_tx)
  );

endmodule
