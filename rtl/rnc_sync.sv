// Two-flop synchronizer, with or without reset.
module rnc_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= '0;
        q    <= '0;
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
