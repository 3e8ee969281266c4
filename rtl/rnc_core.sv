// Core of the ring node controller: units, memories and their wiring.
module rnc_core #(
  parameter int CHANNELS = 60
) (
  input  logic       ring_clk,
  input  logic [7:0] us_rxd,
  input  logic       us_sd,
  output logic [7:0] us_txd,
  output logic       us_tx_clk,
  input  logic [7:0] ds_rxd,
  input  logic       ds_sd,
  output logic [7:0] ds_txd,
  output logic       ds_tx_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  input  logic       rst_n,
  output logic       wake_out,
  output logic       tdm_bclk,
  output logic       tdm_fsync,
  input  logic [3:0] tdm_din,
  output logic [3:0] tdm_dout,
  output logic       mii_tx_clk,
  input  logic [3:0] mii_txd,
  input  logic       mii_tx_en,
  input  logic       mii_tx_er,
  output logic       mii_rx_clk,
  output logic [3:0] mii_rxd,
  output logic       mii_rx_dv,
  output logic       mii_rx_er,
  input  logic       test_mode,
  input  logic       scan_en
);

  // CLOCKS AND RESETS
  logic       clk;
  logic       spi_clk;
  logic       rst_chip_n;
  logic       rst_dp_n;
  logic       rst_spi_n;
  logic       rst_xfer_n;
  logic [2:0] div_cnt;
  logic       mii_clk_out;
  logic       mii_rx_clk_out;
  logic       tdm_bclk_out;
  logic       dp_reset;

  rnc_clock_reset u_clkrst (
    .ring_clk      (ring_clk),
    .spi_sck       (spi_sck),
    .rst_n         (rst_n),
    .spi_cs_n      (spi_cs_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .dp_reset      (dp_reset),
    .clk           (clk),
    .spi_clk       (spi_clk),
    .rst_chip_n    (rst_chip_n),
    .rst_dp_n      (rst_dp_n),
    .rst_spi_n     (rst_spi_n),
    .rst_xfer_n    (rst_xfer_n),
    .div_cnt       (div_cnt),
    .mii_clk_out   (mii_clk_out),
    .mii_rx_clk_out (mii_rx_clk_out),
    .tdm_bclk_out  (tdm_bclk_out),
    .us_tx_clk_out (us_tx_clk),
    .ds_tx_clk_out (ds_tx_clk)
  );

  assign mii_tx_clk = mii_clk_out;
  assign mii_rx_clk = mii_rx_clk_out;
  assign tdm_bclk   = tdm_bclk_out;

  // CONFIGURATION AND STATUS
  logic [1:0]  role;
  logic        force_bypass_f;
  logic        force_bypass_r;
  logic        sleep;
  logic [15:0] node_addr;
  logic [47:0] mac_addr;
  logic        promisc;
  logic        tx_dir;
  logic        send_f;
  logic        send_r;
  logic        rx_release_f;
  logic        rx_release_r;
  logic        bypass_f;
  logic        bypass_r;
  logic        loopback;
  logic        master;
  logic        us_sd_s;
  logic        ds_sd_s;
  logic        init_done;
  logic        init_done_f;
  logic        init_done_r;
  logic        tx_busy_f;
  logic        tx_busy_r;
  logic [3:0]  rx_count_f;
  logic [3:0]  rx_count_r;
  logic [19:0] ev;

  assign init_done = init_done_f & init_done_r;

  // BYPASS, LOOPBACK AND WAKE
  logic [7:0] f_s2_raw;
  logic [7:0] f_s2_byte;
  logic [9:0] f_s2_pos;
  logic       f_s2_locked;
  logic [7:0] r_s2_raw;
  logic [7:0] r_s2_byte;
  logic [9:0] r_s2_pos;
  logic       r_s2_locked;

  rnc_bypass_wake u_bypass (
    .clk            (clk),
    .rst_chip_n     (rst_chip_n),
    .rst_dp_n       (rst_dp_n),
    .us_sd          (us_sd),
    .ds_sd          (ds_sd),
    .locked_f       (f_s2_locked),
    .locked_r       (r_s2_locked),
    .pos_f          (f_s2_pos),
    .pos_r          (r_s2_pos),
    .init_done      (init_done),
    .role           (role),
    .force_bypass_f (force_bypass_f),
    .force_bypass_r (force_bypass_r),
    .sleep          (sleep),
    .bypass_f       (bypass_f),
    .bypass_r       (bypass_r),
    .loopback       (loopback),
    .master         (master),
    .us_sd_s        (us_sd_s),
    .ds_sd_s        (ds_sd_s),
    .wake_out       (wake_out)
  );

  // RING RECEIVERS
  logic [7:0] f_txd_q;
  logic [7:0] ret_rxd;
  logic       ret_sd;
  logic       ev_frame_f;
  logic       ev_frame_r;
  logic       ev_hdr_err_f;
  logic       ev_hdr_err_r;
  logic       ev_lock_lost_f;
  logic       ev_lock_lost_r;

  // The last node feeds its own forward output back into the return receiver.
  // A change of the loopback select counts as a loss of signal for the return
  // receiver in the clock after it, so that the receiver hunts on the new
  // stream at once and the return direction enters bypass.
  logic loopback_q;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      loopback_q <= 1'b0;
    end else begin
      loopback_q <= loopback;
    end
  end

  assign ret_rxd = loopback ? f_txd_q : ds_rxd;
  assign ret_sd  = (loopback | ds_sd_s) & ~(loopback ^ loopback_q);

  rnc_ring_rx u_rx_fwd (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .rxd_in       (us_rxd),
    .sd           (us_sd_s),
    .master       (master),
    .s2_raw       (f_s2_raw),
    .s2_byte      (f_s2_byte),
    .s2_pos       (f_s2_pos),
    .s2_locked    (f_s2_locked),
    .ev_frame     (ev_frame_f),
    .ev_hdr_err   (ev_hdr_err_f),
    .ev_lock_lost (ev_lock_lost_f)
  );

  rnc_ring_rx u_rx_ret (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .rxd_in       (ret_rxd),
    .sd           (ret_sd),
    .master       (1'b0),
    .s2_raw       (r_s2_raw),
    .s2_byte      (r_s2_byte),
    .s2_pos       (r_s2_pos),
    .s2_locked    (r_s2_locked),
    .ev_frame     (ev_frame_r),
    .ev_hdr_err   (ev_hdr_err_r),
    .ev_lock_lost (ev_lock_lost_r)
  );

  // ROUTING MEMORIES
  logic        rm_f_a_en;
  logic [9:0]  rm_f_a_addr;
  logic [31:0] rm_f_a_rdata;
  logic        rm_f_b_en;
  logic        rm_f_b_we;
  logic [9:0]  rm_f_b_addr;
  logic [31:0] rm_f_b_wdata;
  logic [31:0] rm_f_b_rdata;
  logic        rm_r_a_en;
  logic [9:0]  rm_r_a_addr;
  logic [31:0] rm_r_a_rdata;
  logic        rm_r_b_en;
  logic        rm_r_b_we;
  logic [9:0]  rm_r_b_addr;
  logic [31:0] rm_r_b_wdata;
  logic [31:0] rm_r_b_rdata;

  rnc_sram_2p_1024x32 u_rmem_fwd (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (rm_f_a_en),
    .a_we    (1'b0),
    .a_addr  (rm_f_a_addr),
    .a_wdata (32'h0),
    .a_wmask (32'h0),
    .a_rdata (rm_f_a_rdata),
    .b_en    (rm_f_b_en),
    .b_we    (rm_f_b_we),
    .b_addr  (rm_f_b_addr),
    .b_wdata (rm_f_b_wdata),
    .b_wmask (32'hFFFF_FFFF),
    .b_rdata (rm_f_b_rdata)
  );

  rnc_sram_2p_1024x32 u_rmem_ret (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (rm_r_a_en),
    .a_we    (1'b0),
    .a_addr  (rm_r_a_addr),
    .a_wdata (32'h0),
    .a_wmask (32'h0),
    .a_rdata (rm_r_a_rdata),
    .b_en    (rm_r_b_en),
    .b_we    (rm_r_b_we),
    .b_addr  (rm_r_b_addr),
    .b_wdata (rm_r_b_wdata),
    .b_wmask (32'hFFFF_FFFF),
    .b_rdata (rm_r_b_rdata)
  );

  // STREAM BUFFERS
  logic        sb_f_en;
  logic        sb_f_we;
  logic [7:0]  sb_f_addr;
  logic [31:0] sb_f_wdata;
  logic [31:0] sb_f_wmask;
  logic [31:0] sb_f_rdata;
  logic        sb_r_en;
  logic        sb_r_we;
  logic [7:0]  sb_r_addr;
  logic [31:0] sb_r_wdata;
  logic [31:0] sb_r_wmask;
  logic [31:0] sb_r_rdata;

  rnc_sram_1p_256x32 u_strm_fwd (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (sb_f_en),
    .we    (sb_f_we),
    .addr  (sb_f_addr),
    .wdata (sb_f_wdata),
    .wmask (sb_f_wmask),
    .rdata (sb_f_rdata)
  );

  rnc_sram_1p_256x32 u_strm_ret (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (sb_r_en),
    .we    (sb_r_we),
    .addr  (sb_r_addr),
    .wdata (sb_r_wdata),
    .wmask (sb_r_wmask),
    .rdata (sb_r_rdata)
  );

  // ROUTING ENGINES
  logic [1:0]  tdm_fidx;
  logic        map_req_f;
  logic        map_we_f;
  logic [7:0]  map_addr_f;
  logic [31:0] map_wdata_f;
  logic [31:0] map_wmask_f;
  logic        map_gnt_f;
  logic        map_rvalid_f;
  logic [31:0] map_rdata_f;
  logic        map_req_r;
  logic        map_we_r;
  logic [7:0]  map_addr_r;
  logic [31:0] map_wdata_r;
  logic [31:0] map_wmask_r;
  logic        map_gnt_r;
  logic        map_rvalid_r;
  logic [31:0] map_rdata_r;
  logic        hr_req_f;
  logic        hr_we_f;
  logic [9:0]  hr_addr_f;
  logic [31:0] hr_wdata_f;
  logic        hr_ack_f;
  logic        hr_ok_f;
  logic [31:0] hr_rdata_f;
  logic        hr_req_r;
  logic        hr_we_r;
  logic [9:0]  hr_addr_r;
  logic [31:0] hr_wdata_r;
  logic        hr_ack_r;
  logic        hr_ok_r;
  logic [31:0] hr_rdata_r;
  logic        hs_req_f;
  logic        hs_we_f;
  logic [7:0]  hs_addr_f;
  logic [31:0] hs_wdata_f;
  logic        hs_ack_f;
  logic        hs_ok_f;
  logic [31:0] hs_rdata_f;
  logic        hs_req_r;
  logic        hs_we_r;
  logic [7:0]  hs_addr_r;
  logic [31:0] hs_wdata_r;
  logic        hs_ack_r;
  logic        hs_ok_r;
  logic [31:0] hs_rdata_r;
  logic        pkt_tx_req_f;
  logic [7:0]  pkt_tx_byte_f;
  logic        pkt_rx_valid_f;
  logic [7:0]  pkt_rx_byte_f;
  logic        pkt_tx_req_r;
  logic [7:0]  pkt_tx_byte_r;
  logic        pkt_rx_valid_r;
  logic [7:0]  pkt_rx_byte_r;
  logic        ctl_tx_req_f;
  logic [7:0]  ctl_tx_byte_f;
  logic        ctl_rx_valid_f;
  logic [7:0]  ctl_rx_byte_f;
  logic        ctl_tx_req_r;
  logic [7:0]  ctl_tx_byte_r;
  logic        ctl_rx_valid_r;
  logic [7:0]  ctl_rx_byte_r;
  logic [7:0]  f_s3_byte;
  logic [9:0]  f_s3_pos;
  logic        f_s3_valid;
  logic [7:0]  r_s3_byte;
  logic [9:0]  r_s3_pos;
  logic        r_s3_valid;
  logic        ev_sb_lost_f;
  logic        ev_sb_lost_r;

  rnc_route_engine #(
    .CHANNELS (CHANNELS)
  ) u_route_fwd (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_chip_n   (rst_chip_n),
    .rst_dp_n     (rst_dp_n),
    .s2_byte      (f_s2_byte),
    .s2_pos       (f_s2_pos),
    .s2_locked    (f_s2_locked),
    .active       (~bypass_f),
    .tdm_fidx     (tdm_fidx),
    .rm_a_en      (rm_f_a_en),
    .rm_a_addr    (rm_f_a_addr),
    .rm_a_rdata   (rm_f_a_rdata),
    .rm_b_en      (rm_f_b_en),
    .rm_b_we      (rm_f_b_we),
    .rm_b_addr    (rm_f_b_addr),
    .rm_b_wdata   (rm_f_b_wdata),
    .rm_b_rdata   (rm_f_b_rdata),
    .sb_en        (sb_f_en),
    .sb_we        (sb_f_we),
    .sb_addr      (sb_f_addr),
    .sb_wdata     (sb_f_wdata),
    .sb_wmask     (sb_f_wmask),
    .sb_rdata     (sb_f_rdata),
    .map_req      (map_req_f),
    .map_we       (map_we_f),
    .map_addr     (map_addr_f),
    .map_wdata    (map_wdata_f),
    .map_wmask    (map_wmask_f),
    .map_gnt      (map_gnt_f),
    .map_rvalid   (map_rvalid_f),
    .map_rdata    (map_rdata_f),
    .hr_req       (hr_req_f),
    .hr_we        (hr_we_f),
    .hr_addr      (hr_addr_f),
    .hr_wdata     (hr_wdata_f),
    .hr_ack       (hr_ack_f),
    .hr_ok        (hr_ok_f),
    .hr_rdata     (hr_rdata_f),
    .hs_req       (hs_req_f),
    .hs_we        (hs_we_f),
    .hs_addr      (hs_addr_f),
    .hs_wdata     (hs_wdata_f),
    .hs_ack       (hs_ack_f),
    .hs_ok        (hs_ok_f),
    .hs_rdata     (hs_rdata_f),
    .pkt_tx_req   (pkt_tx_req_f),
    .pkt_tx_byte  (pkt_tx_byte_f),
    .pkt_rx_valid (pkt_rx_valid_f),
    .pkt_rx_byte  (pkt_rx_byte_f),
    .ctl_tx_req   (ctl_tx_req_f),
    .ctl_tx_byte  (ctl_tx_byte_f),
    .ctl_rx_valid (ctl_rx_valid_f),
    .ctl_rx_byte  (ctl_rx_byte_f),
    .s3_byte      (f_s3_byte),
    .s3_pos       (f_s3_pos),
    .s3_valid     (f_s3_valid),
    .init_done    (init_done_f),
    .ev_sb_lost   (ev_sb_lost_f)
  );

  rnc_route_engine #(
    .CHANNELS (CHANNELS)
  ) u_route_ret (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_chip_n   (rst_chip_n),
    .rst_dp_n     (rst_dp_n),
    .s2_byte      (r_s2_byte),
    .s2_pos       (r_s2_pos),
    .s2_locked    (r_s2_locked),
    .active       (~bypass_r),
    .tdm_fidx     (tdm_fidx),
    .rm_a_en      (rm_r_a_en),
    .rm_a_addr    (rm_r_a_addr),
    .rm_a_rdata   (rm_r_a_rdata),
    .rm_b_en      (rm_r_b_en),
    .rm_b_we      (rm_r_b_we),
    .rm_b_addr    (rm_r_b_addr),
    .rm_b_wdata   (rm_r_b_wdata),
    .rm_b_rdata   (rm_r_b_rdata),
    .sb_en        (sb_r_en),
    .sb_we        (sb_r_we),
    .sb_addr      (sb_r_addr),
    .sb_wdata     (sb_r_wdata),
    .sb_wmask     (sb_r_wmask),
    .sb_rdata     (sb_r_rdata),
    .map_req      (map_req_r),
    .map_we       (map_we_r),
    .map_addr     (map_addr_r),
    .map_wdata    (map_wdata_r),
    .map_wmask    (map_wmask_r),
    .map_gnt      (map_gnt_r),
    .map_rvalid   (map_rvalid_r),
    .map_rdata    (map_rdata_r),
    .hr_req       (hr_req_r),
    .hr_we        (hr_we_r),
    .hr_addr      (hr_addr_r),
    .hr_wdata     (hr_wdata_r),
    .hr_ack       (hr_ack_r),
    .hr_ok        (hr_ok_r),
    .hr_rdata     (hr_rdata_r),
    .hs_req       (hs_req_r),
    .hs_we        (hs_we_r),
    .hs_addr      (hs_addr_r),
    .hs_wdata     (hs_wdata_r),
    .hs_ack       (hs_ack_r),
    .hs_ok        (hs_ok_r),
    .hs_rdata     (hs_rdata_r),
    .pkt_tx_req   (pkt_tx_req_r),
    .pkt_tx_byte  (pkt_tx_byte_r),
    .pkt_rx_valid (pkt_rx_valid_r),
    .pkt_rx_byte  (pkt_rx_byte_r),
    .ctl_tx_req   (ctl_tx_req_r),
    .ctl_tx_byte  (ctl_tx_byte_r),
    .ctl_rx_valid (ctl_rx_valid_r),
    .ctl_rx_byte  (ctl_rx_byte_r),
    .s3_byte      (r_s3_byte),
    .s3_pos       (r_s3_pos),
    .s3_valid     (r_s3_valid),
    .init_done    (init_done_r),
    .ev_sb_lost   (ev_sb_lost_r)
  );

  // RING TRANSMITTERS
  // Scan chain outputs: the stitcher connects the chain ends to these mux inputs.
  logic [7:0] scan_out;

  assign scan_out = 8'h00;

  rnc_ring_tx u_tx_fwd (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .s2_raw    (f_s2_raw),
    .s3_byte   (f_s3_byte),
    .s3_pos    (f_s3_pos),
    .s3_valid  (f_s3_valid),
    .bypass    (bypass_f),
    .master    (master),
    .test_mode (test_mode),
    .scan_out  (scan_out),
    .txd       (ds_txd),
    .txd_q     (f_txd_q)
  );

  rnc_ring_tx u_tx_ret (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .s2_raw    (r_s2_raw),
    .s3_byte   (r_s3_byte),
    .s3_pos    (r_s3_pos),
    .s3_valid  (r_s3_valid),
    .bypass    (bypass_r),
    .master    (1'b0),
    .test_mode (test_mode),
    .scan_out  (8'h00),
    .txd       (us_txd),
    .txd_q     ()
  );

  // STREAM MAPPER
  logic        tb_we;
  logic [5:0]  tb_addr;
  logic [31:0] tb_wdata;
  logic [31:0] tb_rdata;
  logic        ev_tdm_miss;

  rnc_stream_mapper #(
    .CHANNELS (CHANNELS)
  ) u_stream (
    .clk          (clk),
    .rst_chip_n   (rst_chip_n),
    .rst_dp_n     (rst_dp_n),
    .scan_en      (scan_en),
    .div_cnt      (div_cnt),
    .tdm_din      (tdm_din),
    .tb_we        (tb_we),
    .tb_addr      (tb_addr),
    .tb_wdata     (tb_wdata),
    .tb_rdata     (tb_rdata),
    .map_req_f    (map_req_f),
    .map_we_f     (map_we_f),
    .map_addr_f   (map_addr_f),
    .map_wdata_f  (map_wdata_f),
    .map_wmask_f  (map_wmask_f),
    .map_gnt_f    (map_gnt_f),
    .map_rvalid_f (map_rvalid_f),
    .map_rdata_f  (map_rdata_f),
    .map_req_r    (map_req_r),
    .map_we_r     (map_we_r),
    .map_addr_r   (map_addr_r),
    .map_wdata_r  (map_wdata_r),
    .map_wmask_r  (map_wmask_r),
    .map_gnt_r    (map_gnt_r),
    .map_rvalid_r (map_rvalid_r),
    .map_rdata_r  (map_rdata_r),
    .tdm_dout     (tdm_dout),
    .tdm_fsync    (tdm_fsync),
    .tdm_fidx     (tdm_fidx),
    .ev_tdm_miss  (ev_tdm_miss)
  );

  // PACKET BUFFERS
  logic        prx_f_a_en;
  logic        prx_f_a_we;
  logic [8:0]  prx_f_a_addr;
  logic [31:0] prx_f_a_wdata;
  logic [31:0] prx_f_a_wmask;
  logic [31:0] prx_f_a_rdata;
  logic        prx_f_b_en;
  logic        prx_f_b_we;
  logic [8:0]  prx_f_b_addr;
  logic [31:0] prx_f_b_wdata;
  logic [31:0] prx_f_b_wmask;
  logic [31:0] prx_f_b_rdata;
  logic        prx_r_a_en;
  logic        prx_r_a_we;
  logic [8:0]  prx_r_a_addr;
  logic [31:0] prx_r_a_wdata;
  logic [31:0] prx_r_a_wmask;
  logic [31:0] prx_r_a_rdata;
  logic        prx_r_b_en;
  logic        prx_r_b_we;
  logic [8:0]  prx_r_b_addr;
  logic [31:0] prx_r_b_wdata;
  logic [31:0] prx_r_b_wmask;
  logic [31:0] prx_r_b_rdata;
  logic        ptx_f_a_en;
  logic        ptx_f_a_we;
  logic [8:0]  ptx_f_a_addr;
  logic [31:0] ptx_f_a_wdata;
  logic [31:0] ptx_f_a_wmask;
  logic [31:0] ptx_f_a_rdata;
  logic        ptx_f_b_en;
  logic        ptx_f_b_we;
  logic [8:0]  ptx_f_b_addr;
  logic [31:0] ptx_f_b_wdata;
  logic [31:0] ptx_f_b_wmask;
  logic [31:0] ptx_f_b_rdata;
  logic        ptx_r_a_en;
  logic        ptx_r_a_we;
  logic [8:0]  ptx_r_a_addr;
  logic [31:0] ptx_r_a_wdata;
  logic [31:0] ptx_r_a_wmask;
  logic [31:0] ptx_r_a_rdata;
  logic        ptx_r_b_en;
  logic        ptx_r_b_we;
  logic [8:0]  ptx_r_b_addr;
  logic [31:0] ptx_r_b_wdata;
  logic [31:0] ptx_r_b_wmask;
  logic [31:0] ptx_r_b_rdata;

  rnc_sram_2p_512x32 u_pkt_rx_fwd (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (prx_f_a_en),
    .a_we    (prx_f_a_we),
    .a_addr  (prx_f_a_addr),
    .a_wdata (prx_f_a_wdata),
    .a_wmask (prx_f_a_wmask),
    .a_rdata (prx_f_a_rdata),
    .b_en    (prx_f_b_en),
    .b_we    (prx_f_b_we),
    .b_addr  (prx_f_b_addr),
    .b_wdata (prx_f_b_wdata),
    .b_wmask (prx_f_b_wmask),
    .b_rdata (prx_f_b_rdata)
  );

  rnc_sram_2p_512x32 u_pkt_rx_ret (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (prx_r_a_en),
    .a_we    (prx_r_a_we),
    .a_addr  (prx_r_a_addr),
    .a_wdata (prx_r_a_wdata),
    .a_wmask (prx_r_a_wmask),
    .a_rdata (prx_r_a_rdata),
    .b_en    (prx_r_b_en),
    .b_we    (prx_r_b_we),
    .b_addr  (prx_r_b_addr),
    .b_wdata (prx_r_b_wdata),
    .b_wmask (prx_r_b_wmask),
    .b_rdata (prx_r_b_rdata)
  );

  rnc_sram_2p_512x32 u_pkt_tx_fwd (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (ptx_f_a_en),
    .a_we    (ptx_f_a_we),
    .a_addr  (ptx_f_a_addr),
    .a_wdata (ptx_f_a_wdata),
    .a_wmask (ptx_f_a_wmask),
    .a_rdata (ptx_f_a_rdata),
    .b_en    (ptx_f_b_en),
    .b_we    (ptx_f_b_we),
    .b_addr  (ptx_f_b_addr),
    .b_wdata (ptx_f_b_wdata),
    .b_wmask (ptx_f_b_wmask),
    .b_rdata (ptx_f_b_rdata)
  );

  rnc_sram_2p_512x32 u_pkt_tx_ret (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (ptx_r_a_en),
    .a_we    (ptx_r_a_we),
    .a_addr  (ptx_r_a_addr),
    .a_wdata (ptx_r_a_wdata),
    .a_wmask (ptx_r_a_wmask),
    .a_rdata (ptx_r_a_rdata),
    .b_en    (ptx_r_b_en),
    .b_we    (ptx_r_b_we),
    .b_addr  (ptx_r_b_addr),
    .b_wdata (ptx_r_b_wdata),
    .b_wmask (ptx_r_b_wmask),
    .b_rdata (ptx_r_b_rdata)
  );

  // PACKET ENGINE
  logic ev_pkt_rx_f;
  logic ev_pkt_rx_r;
  logic ev_pkt_crc;
  logic ev_pkt_filt;
  logic ev_pkt_ovf;
  logic ev_mii_bad;
  logic ev_pkt_tx;

  rnc_packet_engine u_packet (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_dp_n       (rst_dp_n),
    .rst_chip_n     (rst_chip_n),
    .div_cnt        (div_cnt),
    .mii_txd        (mii_txd),
    .mii_tx_en      (mii_tx_en),
    .mii_tx_er      (mii_tx_er),
    .mac_addr       (mac_addr),
    .promisc        (promisc),
    .tx_dir         (tx_dir),
    .active_f       (~bypass_f),
    .active_r       (~bypass_r),
    .pkt_tx_req_f   (pkt_tx_req_f),
    .pkt_tx_byte_f  (pkt_tx_byte_f),
    .pkt_tx_req_r   (pkt_tx_req_r),
    .pkt_tx_byte_r  (pkt_tx_byte_r),
    .pkt_rx_valid_f (pkt_rx_valid_f),
    .pkt_rx_byte_f  (pkt_rx_byte_f),
    .pkt_rx_valid_r (pkt_rx_valid_r),
    .pkt_rx_byte_r  (pkt_rx_byte_r),
    .mii_rxd        (mii_rxd),
    .mii_rx_dv      (mii_rx_dv),
    .mii_rx_er      (mii_rx_er),
    .ev_pkt_rx_f    (ev_pkt_rx_f),
    .ev_pkt_rx_r    (ev_pkt_rx_r),
    .ev_pkt_crc     (ev_pkt_crc),
    .ev_pkt_filt    (ev_pkt_filt),
    .ev_pkt_ovf     (ev_pkt_ovf),
    .ev_mii_bad     (ev_mii_bad),
    .ev_pkt_tx      (ev_pkt_tx),
    .prx_f_a_en     (prx_f_a_en),
    .prx_f_a_we     (prx_f_a_we),
    .prx_f_a_addr   (prx_f_a_addr),
    .prx_f_a_wdata  (prx_f_a_wdata),
    .prx_f_a_wmask  (prx_f_a_wmask),
    .prx_f_a_rdata  (prx_f_a_rdata),
    .prx_f_b_en     (prx_f_b_en),
    .prx_f_b_we     (prx_f_b_we),
    .prx_f_b_addr   (prx_f_b_addr),
    .prx_f_b_wdata  (prx_f_b_wdata),
    .prx_f_b_wmask  (prx_f_b_wmask),
    .prx_f_b_rdata  (prx_f_b_rdata),
    .prx_r_a_en     (prx_r_a_en),
    .prx_r_a_we     (prx_r_a_we),
    .prx_r_a_addr   (prx_r_a_addr),
    .prx_r_a_wdata  (prx_r_a_wdata),
    .prx_r_a_wmask  (prx_r_a_wmask),
    .prx_r_a_rdata  (prx_r_a_rdata),
    .prx_r_b_en     (prx_r_b_en),
    .prx_r_b_we     (prx_r_b_we),
    .prx_r_b_addr   (prx_r_b_addr),
    .prx_r_b_wdata  (prx_r_b_wdata),
    .prx_r_b_wmask  (prx_r_b_wmask),
    .prx_r_b_rdata  (prx_r_b_rdata),
    .ptx_f_a_en     (ptx_f_a_en),
    .ptx_f_a_we     (ptx_f_a_we),
    .ptx_f_a_addr   (ptx_f_a_addr),
    .ptx_f_a_wdata  (ptx_f_a_wdata),
    .ptx_f_a_wmask  (ptx_f_a_wmask),
    .ptx_f_a_rdata  (ptx_f_a_rdata),
    .ptx_f_b_en     (ptx_f_b_en),
    .ptx_f_b_we     (ptx_f_b_we),
    .ptx_f_b_addr   (ptx_f_b_addr),
    .ptx_f_b_wdata  (ptx_f_b_wdata),
    .ptx_f_b_wmask  (ptx_f_b_wmask),
    .ptx_f_b_rdata  (ptx_f_b_rdata),
    .ptx_r_a_en     (ptx_r_a_en),
    .ptx_r_a_we     (ptx_r_a_we),
    .ptx_r_a_addr   (ptx_r_a_addr),
    .ptx_r_a_wdata  (ptx_r_a_wdata),
    .ptx_r_a_wmask  (ptx_r_a_wmask),
    .ptx_r_a_rdata  (ptx_r_a_rdata),
    .ptx_r_b_en     (ptx_r_b_en),
    .ptx_r_b_we     (ptx_r_b_we),
    .ptx_r_b_addr   (ptx_r_b_addr),
    .ptx_r_b_wdata  (ptx_r_b_wdata),
    .ptx_r_b_wmask  (ptx_r_b_wmask),
    .ptx_r_b_rdata  (ptx_r_b_rdata)
  );

  // CONTROL BUFFERS
  logic        cb_f_en;
  logic        cb_f_we;
  logic [7:0]  cb_f_addr;
  logic [31:0] cb_f_wdata;
  logic [31:0] cb_f_wmask;
  logic [31:0] cb_f_rdata;
  logic        cb_r_en;
  logic        cb_r_we;
  logic [7:0]  cb_r_addr;
  logic [31:0] cb_r_wdata;
  logic [31:0] cb_r_wmask;
  logic [31:0] cb_r_rdata;

  rnc_sram_1p_256x32 u_ctl_fwd (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (cb_f_en),
    .we    (cb_f_we),
    .addr  (cb_f_addr),
    .wdata (cb_f_wdata),
    .wmask (cb_f_wmask),
    .rdata (cb_f_rdata)
  );

  rnc_sram_1p_256x32 u_ctl_ret (
    .clk   (clk),
    .scan_en (scan_en),
    .en    (cb_r_en),
    .we    (cb_r_we),
    .addr  (cb_r_addr),
    .wdata (cb_r_wdata),
    .wmask (cb_r_wmask),
    .rdata (cb_r_rdata)
  );

  // CONTROL CHANNEL
  logic        hc_req_f;
  logic        hc_we_f;
  logic [7:0]  hc_addr_f;
  logic [31:0] hc_wdata_f;
  logic        hc_ack_f;
  logic        hc_ok_f;
  logic [31:0] hc_rdata_f;
  logic        hc_req_r;
  logic        hc_we_r;
  logic [7:0]  hc_addr_r;
  logic [31:0] hc_wdata_r;
  logic        hc_ack_r;
  logic        hc_ok_r;
  logic [31:0] hc_rdata_r;
  logic        ev_ctl_rx;
  logic        ev_ctl_bad;
  logic        ev_ctl_tx_done_f;
  logic        ev_ctl_tx_done_r;

  rnc_ctrl_channel u_ctrl (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_dp_n         (rst_dp_n),
    .node_addr        (node_addr),
    .send_f           (send_f),
    .send_r           (send_r),
    .rx_release_f     (rx_release_f),
    .rx_release_r     (rx_release_r),
    .active_f         (~bypass_f),
    .active_r         (~bypass_r),
    .ctl_tx_req_f     (ctl_tx_req_f),
    .ctl_tx_byte_f    (ctl_tx_byte_f),
    .ctl_tx_req_r     (ctl_tx_req_r),
    .ctl_tx_byte_r    (ctl_tx_byte_r),
    .ctl_rx_valid_f   (ctl_rx_valid_f),
    .ctl_rx_byte_f    (ctl_rx_byte_f),
    .ctl_rx_valid_r   (ctl_rx_valid_r),
    .ctl_rx_byte_r    (ctl_rx_byte_r),
    .hc_req_f         (hc_req_f),
    .hc_we_f          (hc_we_f),
    .hc_addr_f        (hc_addr_f),
    .hc_wdata_f       (hc_wdata_f),
    .hc_ack_f         (hc_ack_f),
    .hc_ok_f          (hc_ok_f),
    .hc_rdata_f       (hc_rdata_f),
    .hc_req_r         (hc_req_r),
    .hc_we_r          (hc_we_r),
    .hc_addr_r        (hc_addr_r),
    .hc_wdata_r       (hc_wdata_r),
    .hc_ack_r         (hc_ack_r),
    .hc_ok_r          (hc_ok_r),
    .hc_rdata_r       (hc_rdata_r),
    .cb_f_en          (cb_f_en),
    .cb_f_we          (cb_f_we),
    .cb_f_addr        (cb_f_addr),
    .cb_f_wdata       (cb_f_wdata),
    .cb_f_wmask       (cb_f_wmask),
    .cb_f_rdata       (cb_f_rdata),
    .cb_r_en          (cb_r_en),
    .cb_r_we          (cb_r_we),
    .cb_r_addr        (cb_r_addr),
    .cb_r_wdata       (cb_r_wdata),
    .cb_r_wmask       (cb_r_wmask),
    .cb_r_rdata       (cb_r_rdata),
    .tx_busy_f        (tx_busy_f),
    .tx_busy_r        (tx_busy_r),
    .rx_count_f       (rx_count_f),
    .rx_count_r       (rx_count_r),
    .ev_ctl_rx        (ev_ctl_rx),
    .ev_ctl_bad       (ev_ctl_bad),
    .ev_ctl_tx_done_f (ev_ctl_tx_done_f),
    .ev_ctl_tx_done_r (ev_ctl_tx_done_r)
  );

  // EVENTS
  assign ev[0]  = ev_frame_f;
  assign ev[1]  = ev_frame_r;
  assign ev[2]  = ev_hdr_err_f;
  assign ev[3]  = ev_hdr_err_r;
  assign ev[4]  = ev_lock_lost_f;
  assign ev[5]  = ev_lock_lost_r;
  assign ev[6]  = ev_sb_lost_f;
  assign ev[7]  = ev_sb_lost_r;
  assign ev[8]  = ev_tdm_miss;
  assign ev[9]  = ev_pkt_rx_f;
  assign ev[10] = ev_pkt_rx_r;
  assign ev[11] = ev_pkt_crc;
  assign ev[12] = ev_pkt_filt;
  assign ev[13] = ev_pkt_ovf;
  assign ev[14] = ev_mii_bad;
  assign ev[15] = ev_pkt_tx;
  assign ev[16] = ev_ctl_rx;
  assign ev[17] = ev_ctl_bad;
  assign ev[18] = ev_ctl_tx_done_f;
  assign ev[19] = ev_ctl_tx_done_r;

  // HOST INTERFACE
  rnc_host u_host (
    .spi_clk        (spi_clk),
    .rst_spi_n      (rst_spi_n),
    .rst_xfer_n     (rst_xfer_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_chip_n     (rst_chip_n),
    .init_done      (init_done),
    .locked_f       (f_s2_locked),
    .locked_r       (r_s2_locked),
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
    .dp_in_reset    (~rst_dp_n),
    .ev             (ev),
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
    .hc_rdata_r     (hc_rdata_r),
    .tb_we          (tb_we),
    .tb_addr        (tb_addr),
    .tb_wdata       (tb_wdata),
    .tb_rdata       (tb_rdata)
  );

endmodule
