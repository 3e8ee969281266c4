// Chip reset from an unknown state: every output is known within its bound after rst_n rises.
`timescale 1ns/1ps
module reset_x_tb;

  // BOUNDS
  // Ring clocks after the release of rst_n. Every control register is cleared
  // asynchronously by chip reset, and the byte path, which has no reset, is
  // flushed by the ten clocks of the minimum reset, so every group is known at
  // release. The window covers the 1,024-clock initialisation of the memories.
  localparam int RESET_NS     = 100;
  localparam int WINDOW       = 1200;
  localparam int BOUND_BYTE   = 0;     // us_txd, ds_txd: five stages without reset
  localparam int BOUND_CLOCKS = 0;     // forwarded and divided clocks
  localparam int BOUND_HOST   = 0;     // spi_miso, irq_n, wake_out
  localparam int BOUND_MII    = 0;     // mii_rxd, mii_rx_dv, mii_rx_er
  localparam int BOUND_TDM    = 0;     // tdm_dout, tdm_fsync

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

  // STIMULUS
  // Every input starts unknown; the pins take their idle values 5 ns later,
  // with rst_n low for the minimum reset.
  initial begin
    ring_clk  = 1'bx;
    us_rxd    = 'x;
    us_sd     = 1'bx;
    ds_rxd    = 'x;
    ds_sd     = 1'bx;
    spi_sck   = 1'bx;
    spi_cs_n  = 1'bx;
    spi_mosi  = 1'bx;
    rst_n     = 1'bx;
    tdm_din   = 'x;
    mii_txd   = 'x;
    mii_tx_en = 1'bx;
    mii_tx_er = 1'bx;
    test_mode = 1'bx;
    scan_en   = 1'bx;
    #5;
    ring_clk  = 1'b0;
    us_rxd    = 8'h5a;
    us_sd     = 1'b1;
    ds_rxd    = 8'h3c;
    ds_sd     = 1'b1;
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    rst_n     = 1'b0;
    tdm_din   = 4'b0101;
    mii_txd   = 4'h0;
    mii_tx_en = 1'b0;
    mii_tx_er = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  end

  initial begin
    #5;
    forever #5 ring_clk = ~ring_clk;
  end

  // SAMPLING
  // Outputs are sampled 1 ns after both clock edges, so that the forwarded
  // clocks are seen in both phases.
  int clocks = -1;
  int last_unknown [5] = '{-1, -1, -1, -1, -1};
  int bound [5] = '{BOUND_BYTE, BOUND_CLOCKS, BOUND_HOST, BOUND_MII, BOUND_TDM};
  string group_name [5] = '{"byte", "clocks", "host", "mii", "tdm"};

  always @(posedge ring_clk) begin
    if (rst_n === 1'b1) begin
      clocks <= clocks + 1;
    end
  end

  task automatic sample();
    logic unknown [5];
    unknown[0] = $isunknown({us_txd, ds_txd});
    unknown[1] = $isunknown({us_tx_clk, ds_tx_clk, mii_tx_clk, mii_rx_clk, tdm_bclk});
    unknown[2] = $isunknown({spi_miso, irq_n, wake_out});
    unknown[3] = $isunknown({mii_rxd, mii_rx_dv, mii_rx_er});
    unknown[4] = $isunknown({tdm_dout, tdm_fsync});
    for (int g = 0; g < 5; g++) begin
      if (unknown[g]) begin
        last_unknown[g] = clocks;
      end
    end
  endtask

  always @(ring_clk) begin
    if (clocks >= 0) begin
      #1;
      sample();
    end
  end

  // VERDICT
  initial begin
    int failures;
    failures = 0;
    wait (clocks == WINDOW);
    for (int g = 0; g < 5; g++) begin
      $display("RESET_X group %s bound %0d last_unknown %0d %s", group_name[g], bound[g], last_unknown[g],
               last_unknown[g] < bound[g] ? "PASS" : "FAIL");
      if (last_unknown[g] >= bound[g]) begin
        failures++;
      end
    end
    $display("RESET_X %s %0d groups over %0d clocks", failures == 0 ? "PASS" : "FAIL", 5, WINDOW);
    $finish;
  end

  initial begin
    #(20 * WINDOW + 1000);
    $display("RESET_X FAIL watchdog");
    $finish;
  end

endmodule
