// Two-port 512x32 packet buffer around the IHP SRAM macro.
module rnc_sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_wmask,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;
  logic        b_read_clk;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_wmask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ DATA REGISTERS
  // Keep these flops at the macro pins with nothing ahead of them, because
  // the 7.4 ns read leaves about 1.5 ns of the cycle. Port B's
  // register is clocked only in the clock after a read. Every packet buffer
  // writes on port A and reads on port B.
  always_ff @(posedge clk) begin
    a_read_q <= a_en & ~a_we;
    b_read_q <= b_en & ~b_we;
  end

  always_ff @(posedge clk) begin
    if (a_read_q) begin
      a_rdata <= a_dout;
    end
  end

  rnc_clock_gate u_b_read_gate (
    .clk     (clk),
    .en      (b_read_q),
    .test_en (scan_en),
    .gclk    (b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

endmodule
