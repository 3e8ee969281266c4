# RETURN RECEIVER RELOCK ON A LOOPBACK CHANGE
# The return receiver's signal-low term (the NOR of ds_sd_s and the loopback
# select) feeds its state logic on one net. The patch drives that net from a
# spare mux instead:
#   signal low = loopback_q ? !loopback : (loopback | old signal low)
# which equals !((loopback | ds_sd_s) & !(loopback ^ loopback_q)).
# The loopback select and ds_sd_s run on Metal4 and Metal5, so neither is
# tapped. A spare flop clones the loopback register from its own D net and
# tie, and a second one delays the clone by a clock, with the return
# receiver's reset, as loopback_q of the RTL.

# SPARE GROUPS
# Chosen from the released spare map by scripts/eco_spares.py: the group
# nearest the loopback register, and the one nearest the return receiver's
# signal-low gates.
set eco_groups {54 37}
set eco_cells {
  spare_54_sdfrbpq_1 spare_54_inv_2
  spare_37_sdfrbpq_1 spare_37_nor2_2 spare_37_inv_2 spare_37_mux2_1
}

# CONNECTIONS
# Each entry is a spare or existing pin and the net it joins: a net of the
# released database, named by one of its pins, or a new net.
set eco_connections {
  spare_54_sdfrbpq_1 D       {pin u_core.u_bypass.loopback$_DFF_P_/D}
  spare_54_sdfrbpq_1 RESET_B {pin u_core.u_bypass.loopback$_DFF_P_/RESET_B}
  spare_54_sdfrbpq_1 Q       {new eco1_loopback}
  spare_54_inv_2     A       {new eco1_loopback}
  spare_54_inv_2     Y       {new eco1_loopback_n}
  spare_37_sdfrbpq_1 D       {new eco1_loopback}
  spare_37_sdfrbpq_1 RESET_B {pin u_core.u_rx_ret.state[1]$_DFFE_PN0P_/RESET_B}
  spare_37_sdfrbpq_1 Q       {new eco1_loopback_q}
  _34843_            Y       {new eco1_sd_low_old}
  spare_37_nor2_2    A       {new eco1_loopback}
  spare_37_nor2_2    B       {new eco1_sd_low_old}
  spare_37_nor2_2    Y       {new eco1_sd_low_or_n}
  spare_37_inv_2     A       {new eco1_sd_low_or_n}
  spare_37_inv_2     Y       {new eco1_sd_low_or}
  spare_37_mux2_1    S       {new eco1_loopback_q}
  spare_37_mux2_1    A0      {new eco1_sd_low_or}
  spare_37_mux2_1    A1      {new eco1_loopback_n}
  spare_37_mux2_1    X       {pin _34843_/Y}
}

# Expected masters of the existing cells named above, checked before the edit
set eco_expect {
  _34843_ sg13g2_nor2_1
  u_core.u_bypass.loopback$_DFF_P_ sg13g2_sdfrbpq_1
}

# ROUTING
# Every net that the patch touches ran on Metal1 to Metal3 only, so the new
# wiring stays there too.
set eco_layers Metal2-Metal3
