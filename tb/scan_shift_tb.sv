// Scan shift through the eight chains of the stitched netlist, with the delay of each chain measured.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS    = 8;
  localparam int PERIOD_NS = 50;
  localparam int MAX_BITS  = 8192;
  localparam int COMPARED  = 64;        // least number of compared bits behind the delay

  // PINS
  logic       ring_clk;
  logic [7:0] us_rxd;
  logic       us_sd;
  logic [7:0] us_txd;
  logic       us_tx_clk;
  logic [7:0] ds_rxd;
  logic       ds_sd;
  logic [7:0] ds_txd;
  logic       ds_tx_clk;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq_n;
  logic       rst_n;
  logic       wake_out;
  logic       tdm_bclk;
  logic       tdm_fsync;
  logic [3:0] tdm_din;
  logic [3:0] tdm_dout;
  logic       mii_tx_clk;
  logic [3:0] mii_txd;
  logic       mii_tx_en;
  logic       mii_tx_er;
  logic       mii_rx_clk;
  logic [3:0] mii_rxd;
  logic       mii_rx_dv;
  logic       mii_rx_er;
  logic       test_mode;
  logic       scan_en;

  easelo_rnc dut (.*);

  // SHIFT LENGTH
  // The shift runs for +shift_clocks, which must exceed twice the longest chain.
  int shift_clocks;
  initial begin
    if (!$value$plusargs("shift_clocks=%d", shift_clocks)) begin
      shift_clocks = 2000;
    end
    if (shift_clocks > MAX_BITS) begin
      shift_clocks = MAX_BITS;
    end
  end

  // SHIFT MODE
  // rst_n drives the resets directly in test mode and stays released.
  initial begin
    ring_clk  = 1'b0;
    us_rxd    = '0;
    us_sd     = 1'b1;
    ds_rxd    = '0;
    ds_sd     = 1'b1;
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    rst_n     = 1'b1;
    tdm_din   = '0;
    mii_txd   = '0;
    mii_tx_en = 1'b0;
    mii_tx_er = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
  end

  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so only the true delay of a
  // chain lines its output up with its input.
  logic [15:0] lfsr [CHAINS];
  logic        sent     [CHAINS][MAX_BITS];
  logic        received [CHAINS][MAX_BITS];
  int          bit_index = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hace1 ^ (16'h1357 * (c + 1));
    end
  end

  // Inputs change and outputs are read at the falling edge, half a period
  // away from the shifting edge.
  always @(negedge ring_clk) begin
    if (bit_index < shift_clocks) begin
      for (int c = 0; c < CHAINS; c++) begin
        received[c][bit_index] = ds_txd[c];
        sent[c][bit_index] = lfsr[c][0];
        us_rxd[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
    end
    bit_index++;
  end

  // DELAY OF EACH CHAIN
  // Bit n leaves after d shifting edges when received[n + d] equals sent[n]
  // for every compared bit.
  function automatic int chain_delay(int c);
    for (int d = 1; d + COMPARED <= shift_clocks; d++) begin
      bit match;
      match = 1'b1;
      for (int n = 0; n + d < shift_clocks && match; n++) begin
        if (received[c][n + d] !== sent[c][n]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return d;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int unknown;
    failures = 0;
    wait (bit_index == shift_clocks + 1);
    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      delay = chain_delay(c);
      unknown = 0;
      for (int n = 0; n < shift_clocks; n++) begin
        if ($isunknown(received[c][n])) begin
          unknown++;
        end
      end
      if (delay < 0) begin
        failures++;
        $display("SCAN chain %0d FAIL no delay up to %0d clocks lines up the output, %0d unknown bits", c,
                 shift_clocks - COMPARED, unknown);
      end else begin
        $display("SCAN chain %0d length %0d compared %0d bits PASS", c, delay, shift_clocks - delay);
      end
    end
    $display("SCAN %s %0d chains shifted %0d clocks at %0d ns", failures == 0 ? "PASS" : "FAIL", CHAINS,
             shift_clocks, PERIOD_NS);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (MAX_BITS + 100));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
