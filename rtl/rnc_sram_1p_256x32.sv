// Single-port 256x32 stream or control buffer around the IHP SRAM macro.
module rnc_sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;
  logic        read_clk;

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA REGISTER
  // Keep these flops at the macro pins with nothing ahead of them, because
  // the SRAM read leaves little of the cycle. They are clocked only in the
  // clock after a read.
  always_ff @(posedge clk) begin
    read_q <= en & ~we;
  end

  rnc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
