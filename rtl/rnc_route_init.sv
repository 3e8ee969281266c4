// Clear sequencer that zeroes the routing memory and stream buffer after chip reset.
module rnc_route_init (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_chip_n,
  output logic       init_busy,
  output logic       init_clear,   // stream buffer word init_addr[7:0] is written this clock
  output logic [9:0] init_addr,
  output logic       init_done
);

  // SEQUENCER
  logic sequence_clk;

  rnc_clock_gate u_sequence_gate (
    .clk     (clk),
    .en      (init_busy),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      init_addr <= '0;
      init_done <= 1'b0;
    end else begin
      init_addr <= init_addr + 10'd1;
      init_done <= (init_addr == 10'd1023);
    end
  end

  assign init_busy = !init_done;
  assign init_clear = !init_done && (init_addr[9:8] == 2'd0);

endmodule
