// A datapath reset that starts between two MII clock edges while a frame leaves the chip.
`timescale 1ns/1ps
module multicycle_dp_reset_probe (
  input logic ring_clk,
  input logic mii_rx_dv
);

  // The reset bit is forced one ring clock after a rising MII clock edge in
  // the middle of the first frame, which a host write of the control register
  // can do at any clock.
  initial begin
    @(posedge mii_rx_dv);
    repeat (41) @(posedge ring_clk);
    #1;
    $display("MULTICYCLE probe: datapath reset set at %0t, %0d ring clocks into a frame", $time, 41);
    force u_core.dp_reset = 1'b1;
    repeat (20) @(posedge ring_clk);
    #1;
    release u_core.dp_reset;
  end

endmodule

bind easelo_rnc multicycle_dp_reset_probe u_multicycle_probe (
  .ring_clk  (ring_clk),
  .mii_rx_dv (mii_rx_dv)
);
