# PINS IN TEST MODE
# The tester drives and strobes every pin against ring_clk at a fifth of its
# period, so an input changes exactly then. The SPI logic runs on ring_clk and
# rst_n drives every reset.
set test_port_delay [expr {0.2 * $ring_period}]
set test_inputs [get_ports {us_rxd[*] us_sd ds_rxd[*] ds_sd rst_n spi_sck spi_cs_n spi_mosi tdm_din[*] mii_txd[*] mii_tx_en mii_tx_er}]
set_input_delay -clock ring_clk -max $test_port_delay $test_inputs
set_input_delay -clock ring_clk -min $test_port_delay $test_inputs
set test_outputs [get_ports {us_txd[*] ds_txd[*] spi_miso irq_n wake_out tdm_fsync tdm_dout[*] mii_rxd[*] mii_rx_dv mii_rx_er}]
set_output_delay -clock ring_clk -max $test_port_delay $test_outputs
set_output_delay -clock ring_clk -min 0.0 $test_outputs
