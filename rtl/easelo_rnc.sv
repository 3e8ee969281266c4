// Chip top: the 90-pad ring around the ring node controller core.
module easelo_rnc (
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

  // CORE SIDE OF THE PADS
  logic       ring_clk_c;
  logic [7:0] us_rxd_c;
  logic       us_sd_c;
  logic [7:0] us_txd_c;
  logic       us_tx_clk_c;
  logic [7:0] ds_rxd_c;
  logic       ds_sd_c;
  logic [7:0] ds_txd_c;
  logic       ds_tx_clk_c;
  logic       spi_sck_c;
  logic       spi_cs_n_c;
  logic       spi_mosi_c;
  logic       spi_miso_c;
  logic       irq_n_c;
  logic       rst_n_c;
  logic       wake_out_c;
  logic       tdm_bclk_c;
  logic       tdm_fsync_c;
  logic [3:0] tdm_din_c;
  logic [3:0] tdm_dout_c;
  logic       mii_tx_clk_c;
  logic [3:0] mii_txd_c;
  logic       mii_tx_en_c;
  logic       mii_tx_er_c;
  logic       mii_rx_clk_c;
  logic [3:0] mii_rxd_c;
  logic       mii_rx_dv_c;
  logic       mii_rx_er_c;
  logic       test_mode_c;
  logic       scan_en_c;

  // CORE
  rnc_core u_core (
    .ring_clk   (ring_clk_c),
    .us_rxd     (us_rxd_c),
    .us_sd      (us_sd_c),
    .us_txd     (us_txd_c),
    .us_tx_clk  (us_tx_clk_c),
    .ds_rxd     (ds_rxd_c),
    .ds_sd      (ds_sd_c),
    .ds_txd     (ds_txd_c),
    .ds_tx_clk  (ds_tx_clk_c),
    .spi_sck    (spi_sck_c),
    .spi_cs_n   (spi_cs_n_c),
    .spi_mosi   (spi_mosi_c),
    .spi_miso   (spi_miso_c),
    .irq_n      (irq_n_c),
    .rst_n      (rst_n_c),
    .wake_out   (wake_out_c),
    .tdm_bclk   (tdm_bclk_c),
    .tdm_fsync  (tdm_fsync_c),
    .tdm_din    (tdm_din_c),
    .tdm_dout   (tdm_dout_c),
    .mii_tx_clk (mii_tx_clk_c),
    .mii_txd    (mii_txd_c),
    .mii_tx_en  (mii_tx_en_c),
    .mii_tx_er  (mii_tx_er_c),
    .mii_rx_clk (mii_rx_clk_c),
    .mii_rxd    (mii_rxd_c),
    .mii_rx_dv  (mii_rx_dv_c),
    .mii_rx_er  (mii_rx_er_c),
    .test_mode  (test_mode_c),
    .scan_en    (scan_en_c)
  );

  // WEST EDGE: UPSTREAM RING PORT AND RING CLOCK
  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_c)
  );

  for (genvar i = 0; i < 8; i++) begin : g_us_rxd
    sg13g2_IOPadIn u_pad (
      .pad (us_rxd[i]),
      .p2c (us_rxd_c[i])
    );
  end

  sg13g2_IOPadIn u_pad_us_sd (
    .pad (us_sd),
    .p2c (us_sd_c)
  );

  for (genvar i = 0; i < 8; i++) begin : g_us_txd
    sg13g2_IOPadOut16mA u_pad (
      .pad (us_txd[i]),
      .c2p (us_txd_c[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_us_tx_clk (
    .pad (us_tx_clk),
    .c2p (us_tx_clk_c)
  );

  // SOUTH EDGE: DOWNSTREAM RING PORT
  for (genvar i = 0; i < 8; i++) begin : g_ds_rxd
    sg13g2_IOPadIn u_pad (
      .pad (ds_rxd[i]),
      .p2c (ds_rxd_c[i])
    );
  end

  sg13g2_IOPadIn u_pad_ds_sd (
    .pad (ds_sd),
    .p2c (ds_sd_c)
  );

  for (genvar i = 0; i < 8; i++) begin : g_ds_txd
    sg13g2_IOPadOut16mA u_pad (
      .pad (ds_txd[i]),
      .c2p (ds_txd_c[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_ds_tx_clk (
    .pad (ds_tx_clk),
    .c2p (ds_tx_clk_c)
  );

  // NORTH EDGE: SPI, RESET, WAKE AND TDM
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_c)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_c)
  );

  sg13g2_IOPadOut16mA u_pad_irq_n (
    .pad (irq_n),
    .c2p (irq_n_c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_c)
  );

  sg13g2_IOPadOut16mA u_pad_wake_out (
    .pad (wake_out),
    .c2p (wake_out_c)
  );

  sg13g2_IOPadOut16mA u_pad_tdm_bclk (
    .pad (tdm_bclk),
    .c2p (tdm_bclk_c)
  );

  sg13g2_IOPadOut16mA u_pad_tdm_fsync (
    .pad (tdm_fsync),
    .c2p (tdm_fsync_c)
  );

  for (genvar i = 0; i < 4; i++) begin : g_tdm_din
    sg13g2_IOPadIn u_pad (
      .pad (tdm_din[i]),
      .p2c (tdm_din_c[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_tdm_dout
    sg13g2_IOPadOut16mA u_pad (
      .pad (tdm_dout[i]),
      .c2p (tdm_dout_c[i])
    );
  end

  // EAST EDGE: MII AND TEST CONTROL
  sg13g2_IOPadOut16mA u_pad_mii_tx_clk (
    .pad (mii_tx_clk),
    .c2p (mii_tx_clk_c)
  );

  for (genvar i = 0; i < 4; i++) begin : g_mii_txd
    sg13g2_IOPadIn u_pad (
      .pad (mii_txd[i]),
      .p2c (mii_txd_c[i])
    );
  end

  sg13g2_IOPadIn u_pad_mii_tx_en (
    .pad (mii_tx_en),
    .p2c (mii_tx_en_c)
  );

  sg13g2_IOPadIn u_pad_mii_tx_er (
    .pad (mii_tx_er),
    .p2c (mii_tx_er_c)
  );

  sg13g2_IOPadOut16mA u_pad_mii_rx_clk (
    .pad (mii_rx_clk),
    .c2p (mii_rx_clk_c)
  );

  for (genvar i = 0; i < 4; i++) begin : g_mii_rxd
    sg13g2_IOPadOut16mA u_pad (
      .pad (mii_rxd[i]),
      .c2p (mii_rxd_c[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_mii_rx_dv (
    .pad (mii_rx_dv),
    .c2p (mii_rx_dv_c)
  );

  sg13g2_IOPadOut16mA u_pad_mii_rx_er (
    .pad (mii_rx_er),
    .c2p (mii_rx_er_c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_c)
  );

  // CORE SUPPLY PADS
  // The supply pads have no signal pins, so keep them through synthesis; the
  // floorplan joins their rails to the supply nets.
  (* keep *) sg13g2_IOPadVdd u_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north ();
  (* keep *) sg13g2_IOPadVdd u_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_vss_west_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_west_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_north ();
  (* keep *) sg13g2_IOPadVss u_vss_east ();

  // IO SUPPLY PADS
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east ();

endmodule
