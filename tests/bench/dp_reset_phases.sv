// Reports the ring clock of a TDM bit at which each datapath reset is asserted.
`timescale 1ns/1ps
module dp_reset_phase_monitor (
  input logic       rst_chip_n,
  input logic       rst_dp_n,
  input logic [2:0] div_cnt
);

  // div_cnt is read 1 ns after the edge that asserts the reset, and tdm_bclk
  // falls at the edge that brings it to 0.
  always @(negedge rst_dp_n) begin
    if (rst_chip_n === 1'b1) begin
      #1;
      $display("DATAPATH RESET at %0t: div_cnt %0d", $time, div_cnt);
    end
  end

endmodule

bind rnc_core dp_reset_phase_monitor u_dp_reset_phases (
  .rst_chip_n (rst_chip_n),
  .rst_dp_n   (rst_dp_n),
  .div_cnt    (div_cnt)
);
