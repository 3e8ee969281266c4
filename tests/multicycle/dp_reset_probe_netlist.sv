// A datapath reset in the routed netlist that starts at a chosen ring clock edge of an MII period while an output port is busy.
`timescale 1ns/1ps
module multicycle_dp_reset_probe_netlist (
  input logic       ring_clk,
  input logic       mii_tx_clk,
  input logic       tdm_bclk,
  input logic [3:0] mii_rxd,
  input logic       mii_rx_dv,
  input logic [3:0] tdm_dout,
  input logic       tdm_fsync
);

  // The reset bit is forced +dp_reset_phase=N ring clocks (default 1) after
  // the first rising mii_tx_clk edge with tdm_bclk high at which a frame
  // leaves on MII or a high bit on TDM, as a host write of the control
  // register can do at any clock. The reset register takes it at the next
  // edge, and over N = 0 to 3 that is each edge of an MII period while both
  // the frame and the TDM bit, launched at the falling tdm_bclk edge two
  // ring clocks earlier, are still out.
  int phase = 1;

  initial begin
    logic mii_tx_before;
    void'($value$plusargs("dp_reset_phase=%d", phase));
    mii_tx_before = 1'b1;
    forever begin
      @(negedge ring_clk);
      if (mii_tx_before === 1'b0 && mii_tx_clk === 1'b1 && tdm_bclk === 1'b1 && (mii_rx_dv === 1'b1 || |tdm_dout === 1'b1))
        break;
      mii_tx_before = mii_tx_clk;
    end
    repeat (phase) @(posedge ring_clk);
    #1;
    $display("MULTICYCLE probe: datapath reset set at %0t, %0d ring clocks after a rising mii_tx_clk edge, MII outputs %b, TDM outputs %b",
             $time, phase, {mii_rxd, mii_rx_dv}, {tdm_dout, tdm_fsync});
    // The register bit's Q net also feeds its own hold path, so a force there
    // would stay loaded after the release. The D pin of the datapath reset
    // flop, which the bit drives through one inverter, is held low instead.
    force \u_core.u_clkrst.dp_q_n$_DFF_PN0_ .D = 1'b0;
    report_clear();
    release \u_core.u_clkrst.dp_q_n$_DFF_PN0_ .D;
  end

  // Holds the reset for 20 ring clocks and tells when the outputs went low
  task automatic report_clear();
    int mii_low = -1;
    int tdm_low = -1;
    for (int edge_count = 1; edge_count <= 20; edge_count++) begin
      @(posedge ring_clk);
      #1;
      if (mii_low < 0 && {mii_rxd, mii_rx_dv} === 5'b0) mii_low = edge_count;
      if (tdm_low < 0 && {tdm_dout, tdm_fsync} === 5'b0) tdm_low = edge_count;
    end
    $display("MULTICYCLE probe: released at %0t; MII outputs low from edge %0d, TDM outputs from edge %0d after the reset was set",
             $time, mii_low, tdm_low);
  endtask

endmodule

bind easelo_rnc multicycle_dp_reset_probe_netlist u_multicycle_probe (
  .ring_clk   (ring_clk),
  .mii_tx_clk (mii_tx_clk),
  .tdm_bclk   (tdm_bclk),
  .mii_rxd    (mii_rxd),
  .mii_rx_dv  (mii_rx_dv),
  .tdm_dout   (tdm_dout),
  .tdm_fsync  (tdm_fsync)
);
