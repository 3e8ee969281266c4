// Saturating event counters of the host registers.
module rnc_host_counters (
  input  logic              clk,
  input  logic              rst_chip_n,
  input  logic [23:0]       event_in,
  input  logic [23:0]       clear,
  output logic [23:0]       event_q,
  output logic [23:0][15:0] count
);

  // EVENT CAPTURE
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // COUNT
  // A clear that meets an event leaves a count of one, so no event is lost.
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 24; i++) begin
        if (clear[i]) begin
          count[i] <= {15'd0, event_q[i]};
        end else if (event_q[i] && count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

endmodule
