# MII RECEIVE CLOCK PHASE AND RETIMED OUTPUT CLEARS (RELEASE 1.2)
# Stacked on the 1.1 routed database.
#
# Receive clock. A spare flop loads the inverse of mii_clk_out through a
# spare inverter and drives the mii_rx_clk forward buffer in place of
# mii_clk_out, so mii_rx_clk rises one ring clock before mii_tx_clk, keeps
# its 50% duty cycle and is held low by the chip reset of the divider. It is
# mii_rx_clk_out of the RTL patch.
#
# Output clears. The reset pins of the five MII receive output flops
# (mii_rxd[3:0], mii_rx_dv) and of the five TDM output flops (tdm_dout[3:0],
# tdm_fsync) leave the datapath reset. For each interface a spare flop loads
# the datapath reset through a spare mux only at the enable where the outputs
# launch, and a second spare mux gives the output flops that flop's value, or
# in test mode the datapath reset itself, as the RTL patch's out_rst_q and
# u_out_rst_mux. The enables are existing nets of the release: the decode of
# div_cnt[1:0] == 1 (mii_rise) beside the MII output flops, and of
# div_cnt == 7 (bclk_fall) north of the core. The retiming flops take the
# chip reset.

# SPARE GROUPS
# Chosen from the 1.1 spare map by scripts/eco_spares.py (make eco2-spares):
# group 113 is the nearest free flop and inverter to the mii_rx_clk forward
# buffer, group 33 the nearest to the MII output flops, group 79 the nearest
# to the TDM output flops and group 80 the next along that edge.
set eco_groups {113 33 79 80}
set eco_cells {
  spare_113_sdfrbpq_1 spare_113_inv_2 spare_113_mux2_1
  spare_33_sdfrbpq_1 spare_33_mux2_1
  spare_79_sdfrbpq_1 spare_79_mux2_1
  spare_80_mux2_1
}

# CONNECTIONS
# Each entry is a spare or existing pin and the net it joins: a net of the
# 1.1 database, named by one of its pins, or a new net. Nets are found
# before any pin moves, so a pin that moves names its old net.
set eco_connections {
  spare_113_inv_2     A       {pin u_core.u_clkrst.mii_clk_out$_DFF_PN0_/Q}
  spare_113_inv_2     Y       {new eco2_mii_clk_n}
  spare_113_sdfrbpq_1 D       {new eco2_mii_clk_n}
  spare_113_sdfrbpq_1 RESET_B {pin load_slew12339/X}
  spare_113_sdfrbpq_1 Q       {new eco2_mii_rx_clk}
  forward_mii_rx_clk10475 A   {new eco2_mii_rx_clk}

  spare_33_mux2_1     S       {pin rebuffer3668/Y}
  spare_33_mux2_1     A0      {new eco2_mii_out_rst_q}
  spare_33_mux2_1     A1      {pin u_core.u_packet.u_mii_tx.mii_rxd[2]$_DFFE_PN0P_/RESET_B}
  spare_33_mux2_1     X       {new eco2_mii_out_rst_d}
  spare_33_sdfrbpq_1  D       {new eco2_mii_out_rst_d}
  spare_33_sdfrbpq_1  RESET_B {pin load_slew9386/X}
  spare_33_sdfrbpq_1  Q       {new eco2_mii_out_rst_q}
  spare_113_mux2_1    S       {pin u_pad_test_mode/p2c}
  spare_113_mux2_1    A0      {new eco2_mii_out_rst_q}
  spare_113_mux2_1    A1      {pin u_core.u_packet.u_mii_tx.mii_rxd[0]$_DFFE_PN0P_/RESET_B}
  spare_113_mux2_1    X       {new eco2_mii_out_rst_n}
  u_core.u_packet.u_mii_tx.mii_rxd[1]$_DFFE_PN0P_ RESET_B {new eco2_mii_out_rst_n}
  u_core.u_packet.u_mii_tx.mii_rxd[2]$_DFFE_PN0P_ RESET_B {new eco2_mii_out_rst_n}
  u_core.u_packet.u_mii_tx.mii_rxd[3]$_DFFE_PN0P_ RESET_B {new eco2_mii_out_rst_n}
  u_core.u_packet.u_mii_tx.mii_rx_dv$_DFFE_PN0P_ RESET_B  {new eco2_mii_out_rst_n}

  spare_79_mux2_1     S       {pin rebuffer3967/Y}
  spare_79_mux2_1     A0      {new eco2_tdm_out_rst_q}
  spare_79_mux2_1     A1      {pin u_core.u_stream.tdm_dout[0]$_DFFE_PN0P_/RESET_B}
  spare_79_mux2_1     X       {new eco2_tdm_out_rst_d}
  spare_79_sdfrbpq_1  D       {new eco2_tdm_out_rst_d}
  spare_79_sdfrbpq_1  RESET_B {pin load_slew11091/X}
  spare_79_sdfrbpq_1  Q       {new eco2_tdm_out_rst_q}
  spare_80_mux2_1     S       {pin rebuffer4/Y}
  spare_80_mux2_1     A0      {new eco2_tdm_out_rst_q}
  spare_80_mux2_1     A1      {pin u_core.u_stream.tdm_dout[2]$_DFFE_PN0P_/RESET_B}
  spare_80_mux2_1     X       {new eco2_tdm_out_rst_n}
  u_core.u_stream.tdm_dout[0]$_DFFE_PN0P_ RESET_B {new eco2_tdm_out_rst_n}
  u_core.u_stream.tdm_dout[1]$_DFFE_PN0P_ RESET_B {new eco2_tdm_out_rst_n}
  u_core.u_stream.tdm_dout[2]$_DFFE_PN0P_ RESET_B {new eco2_tdm_out_rst_n}
  u_core.u_stream.tdm_dout[3]$_DFFE_PN0P_ RESET_B {new eco2_tdm_out_rst_n}
  u_core.u_stream.tdm_fsync$_DFFE_PN0P_   RESET_B {new eco2_tdm_out_rst_n}

  u_core.u_packet.u_mii_tx.mii_rxd[0]$_DFFE_PN0P_ RESET_B {new eco2_mii_out_rst_n}
}

# Expected masters of the existing cells named above, checked before the
# edit. rebuffer3668 drives div_cnt[1:0] == 1 and rebuffer3967 drives
# div_cnt == 7 in the 1.1 netlist; load_slew12339, load_slew9386 and
# load_slew11091 drive the chip reset, rebuffer4 test_mode.
set eco_expect {
  forward_mii_rx_clk10475 sg13g2_buf_1
  u_core.u_clkrst.mii_clk_out$_DFF_PN0_ sg13g2_sdfrbpq_1
  rebuffer3668 sg13g2_inv_1
  rebuffer3967 sg13g2_inv_1
  rebuffer4 sg13g2_inv_4
  load_slew12339 sg13g2_buf_2
  load_slew9386 sg13g2_buf_1
  load_slew11091 sg13g2_buf_4
  u_pad_test_mode sg13g2_IOPadIn
}

# ROUTING
# The new wiring stays on Metal2 and Metal3. Every copy of test_mode, the
# enable decodes, the chip reset buffers tapped near groups 113 and 79, and
# the datapath reset nets that the TDM output flops leave run partly on Metal4
# and Metal5 in 1.1, so rerouting them takes shapes and vias away there:
# Metal1 (Via1 landings) to Metal5 change, TopVia1 and above do not.
set eco_layers Metal2-Metal3
