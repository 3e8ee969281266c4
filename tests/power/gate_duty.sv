`timescale 1ns / 1ps

// Share of ring clocks in which a clock gate's enable is high, over a window.
module rnc_gate_duty (
  input logic clk,
  input logic en
);

  longint from_ns;
  longint to_ns;
  longint high;
  longint total;
  bit     shown;

  initial begin
    high = 0;
    total = 0;
    shown = 0;
    if (!$value$plusargs("duty_from_ns=%d", from_ns)) begin
      $fatal(1, "gate duty: no +duty_from_ns");
    end
    if (!$value$plusargs("duty_to_ns=%d", to_ns)) begin
      $fatal(1, "gate duty: no +duty_to_ns");
    end
  end

  always @(posedge clk) begin
    if (($time >= from_ns) && ($time < to_ns)) begin
      total <= total + 1;
      if (en === 1'b1) begin
        high <= high + 1;
      end
    end
    if (($time >= to_ns) && !shown) begin
      $display("GATE_DUTY %m %0d %0d", high, total);
      shown <= 1'b1;
    end
  end

endmodule

bind rnc_clock_gate rnc_gate_duty u_duty (
  .clk (clk),
  .en  (en)
);
