# OUTLINE
# Release 3.0's core, sized at 53% from its netlist. It is kept so that the
# die goal and every pad and bond pad centre hold.
set core_side 1962.24
set utilization 0.53            ;# cells and macros over the core, without fill and decap
set repair_share 0.19           ;# ties, spares, the clock tree and repair and hold buffers over the netlist, as routed
set core_to_pads 60.0           ;# room for the core ring and its pad connections
set pad_depth 180.0
set pad_ring_offset 140.0       ;# 70 um bond pads outside a 70 um seal ring margin

# PAD RING
set pad_site IOLibSite            ;# the pad views name no site, so the ring makes its own
set corner_site IOLibCSite
set corner_cell sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set bond_pad_offset {5.0 -70.0}

# PINOUT
# Signal pads go by port name and supply pads by instance name. West and east
# run from south to north, south and north from west to east.
set pads(IO_WEST) {
  ring_clk
  us_rxd[0] us_rxd[1] us_rxd[2] us_rxd[3] us_rxd[4] us_rxd[5] us_rxd[6] us_rxd[7]
  us_sd
  u_vdd_west_0 u_vss_west_0
  us_txd[0] us_txd[1] us_txd[2] us_txd[3] us_tx_clk us_txd[4] us_txd[5] us_txd[6] us_txd[7]
  u_iovdd_west u_iovss_west
  u_vdd_west_1 u_vss_west_1
}
set pads(IO_SOUTH) {
  ds_rxd[0] ds_rxd[1] ds_rxd[2] ds_rxd[3] ds_rxd[4] ds_rxd[5] ds_rxd[6] ds_rxd[7]
  ds_sd
  u_vdd_south_0 u_vss_south_0
  ds_txd[0] ds_txd[1] ds_txd[2] ds_txd[3] ds_tx_clk ds_txd[4] ds_txd[5] ds_txd[6] ds_txd[7]
  u_iovdd_south u_iovss_south
  u_vdd_south_1 u_vss_south_1
}
set pads(IO_EAST) {
  test_mode scan_en
  u_vdd_east u_vss_east
  mii_rx_clk mii_rxd[0] mii_rxd[1] mii_rxd[2] mii_rxd[3] mii_rx_dv mii_rx_er
  u_iovdd_east u_iovss_east
  mii_tx_clk mii_txd[0] mii_txd[1] mii_txd[2] mii_txd[3] mii_tx_en mii_tx_er
}
set pads(IO_NORTH) {
  tdm_din[0] tdm_din[1] tdm_din[2] tdm_din[3] tdm_bclk tdm_fsync
  tdm_dout[0] tdm_dout[1] tdm_dout[2] tdm_dout[3]
  u_iovdd_north u_iovss_north
  u_vdd_north u_vss_north
  rst_n spi_sck spi_cs_n spi_mosi spi_miso irq_n wake_out
}

# TRACKS
# Metal1 to Metal5 on the cells' own grid rather than the layers' pitches
set track_pitch_x 0.48
set track_pitch_y 0.42
