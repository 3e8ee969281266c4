// Reset synchronizers, clock dividers, forwarded clocks and test clock selection.
module rnc_clock_reset (
  input  logic       ring_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       dp_reset,
  output logic       clk,
  output logic       spi_clk,
  output logic       rst_chip_n,
  output logic       rst_dp_n,
  output logic       rst_spi_n,
  output logic       rst_xfer_n,
  output logic [2:0] div_cnt,
  output logic       mii_clk_out,
  output logic       mii_rx_clk_out,
  output logic       tdm_bclk_out,
  output logic       us_tx_clk_out,
  output logic       ds_tx_clk_out
);

  logic       chip_sync_n;
  logic       dp_q_n;
  logic       xfer_n;
  logic [2:0] div_next;

  // CLOCKS
  assign clk = ring_clk;

  rnc_clock_mux u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (ring_clk),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // CHIP RESET
  rnc_sync #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (chip_sync_n)
  );

  // Every reset goes through a mux cell so that test mode drives it from the rst_n
  // pin, and synthesis cannot restructure the reset nets.
  rnc_clock_mux u_chip_rst_mux (
    .clk0    (chip_sync_n),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (rst_chip_n)
  );

  // DATAPATH RESET
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      dp_q_n <= 1'b0;
    end else begin
      dp_q_n <= !dp_reset;
    end
  end

  rnc_clock_mux u_dp_rst_mux (
    .clk0    (dp_q_n),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (rst_dp_n)
  );

  // SPI RESETS
  assign rst_spi_n = rst_n;

  // The transfer reset is a gate on two pins, so a glitch on spi_cs_n resets the
  // SPI shift logic. Test mode takes it from rst_n alone, because spi_cs_n is free
  // during scan.
  assign xfer_n = rst_n && !spi_cs_n;

  rnc_clock_mux u_xfer_rst_mux (
    .clk0    (xfer_n),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (rst_xfer_n)
  );

  // DIVIDERS
  // The divided clocks come straight from flops and only leave the chip.
  assign div_next = div_cnt + 3'd1;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      div_cnt      <= 3'd0;
      mii_clk_out  <= 1'b0;
      tdm_bclk_out <= 1'b0;
    end else begin
      div_cnt      <= div_next;
      mii_clk_out  <= div_next[1];
      tdm_bclk_out <= div_next[2];
    end
  end

  // MII RECEIVE CLOCK
  // The receive clock loads the inverse of mii_clk_out, so it rises one ring
  // clock before mii_clk_out and keeps its 50% duty cycle. The receive outputs
  // load where mii_clk_out rises, and so change one ring clock after the
  // rising mii_rx_clk edge. Chip reset holds it low.
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      mii_rx_clk_out <= 1'b0;
    end else begin
      mii_rx_clk_out <= !mii_clk_out;
    end
  end

  // FORWARDED TRANSMIT CLOCKS
  rnc_clock_gate u_us_tx_clk_gate (
    .clk     (ring_clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (us_tx_clk_out)
  );

  rnc_clock_gate u_ds_tx_clk_gate (
    .clk     (ring_clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (ds_tx_clk_out)
  );

endmodule
