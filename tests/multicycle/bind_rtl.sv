// The port monitor on the RTL's sampler registers.
bind easelo_rnc multicycle_port_monitor u_multicycle_monitor (
  .ring_clk     (ring_clk),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .mii_tx_clk   (mii_tx_clk),
  .mii_rx_clk   (mii_rx_clk),
  .tdm_bclk     (tdm_bclk),
  .mii_pins     ({mii_txd, mii_tx_en, mii_tx_er}),
  .mii_samplers ({u_core.u_packet.u_mii_rx.txd_q, u_core.u_packet.u_mii_rx.tx_en_q, u_core.u_packet.u_mii_rx.tx_er_q}),
  .tdm_pins     (tdm_din),
  .tdm_samplers ({u_core.u_stream.input_shift[3][0], u_core.u_stream.input_shift[2][0],
                  u_core.u_stream.input_shift[1][0], u_core.u_stream.input_shift[0][0]}),
  .mii_outputs  ({mii_rxd, mii_rx_dv, mii_rx_er}),
  .tdm_outputs  ({tdm_dout, tdm_fsync}),
  .dp_run       (u_core.u_clkrst.dp_q_n)
);
