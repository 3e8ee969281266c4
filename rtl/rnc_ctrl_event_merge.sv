// Merges the event pulses of both directions into one counted pulse stream.
module rnc_ctrl_event_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic event_f,
  input  logic event_r,
  output logic event_out
);

  // Two events in one clock leave one queued for the next clock.
  logic [1:0] queued;
  logic [2:0] total;

  assign total = 3'(queued) + 3'(event_f) + 3'(event_r);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      event_out <= 1'b0;
    end else begin
      event_out <= (total != 3'd0);
      if (total == 3'd0) begin
        queued <= 2'd0;
      end else if (total > 3'd3) begin
        queued <= 2'd3;
      end else begin
        queued <= 2'(total - 3'd1);
      end
    end
  end

endmodule
