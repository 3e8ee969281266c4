// Merges event pulses from several sources into one pulse stream without losing any.
module rnc_packet_event #(
  parameter int SOURCES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] pulse,
  output logic               event_out
);

  logic [3:0] pending;
  logic [3:0] total;

  // COUNT NEW PULSES
  always_comb begin
    total = pending;
    for (int i = 0; i < SOURCES; i++) begin
      total = total + {3'd0, pulse[i]};
    end
  end

  // ONE PULSE PER CLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      event_out <= 1'b0;
    end else begin
      event_out <= (total != 4'd0);
      pending   <= total - {3'd0, (total != 4'd0)};
    end
  end

endmodule
