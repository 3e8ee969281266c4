# STATUS OUTPUTS
set_output_delay -clock ring_clk 0.0 [get_ports {irq_n wake_out}]
