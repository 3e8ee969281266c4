// Release 2.0's MII transmitter under the port list of its unit proof.
module equiv_mii_tx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_chip_n,
  input  logic        test_mode,
  input  logic        mii_rise,
  input  logic [9:0]  wr_commit_f,
  input  logic [9:0]  wr_commit_r,
  output logic [9:0]  rd_release_f,
  output logic [9:0]  rd_release_r,
  output logic        buf_en_f,
  output logic        buf_en_r,
  output logic [8:0]  buf_addr,
  input  logic [31:0] buf_rdata_f,
  input  logic [31:0] buf_rdata_r,
  output logic [3:0]  mii_rxd,
  output logic        mii_rx_dv,
  output logic        ev_rx_f,
  output logic        ev_rx_r
);

  rnc_packet_mii_tx u_unit (.*);

endmodule
