# SPI CLOCK
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# SPI PORTS
set_input_delay -clock spi_sck -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# SPI RESET RELEASE
# Both resets of the SPI logic are released while spi_sck is idle, so their
# release is timed as recovery against spi_sck.
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_cs_n rst_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n rst_n}]
