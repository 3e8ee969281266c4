// Saturating event counters of the host registers.
module rnc_host_counters #(
  parameter int COUNTERS = 21   // counters 21 to 23 are reserved and not built
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst_chip_n,
  input  logic [COUNTERS-1:0]       event_in,
  input  logic [COUNTERS-1:0]       clear,
  output logic [COUNTERS-1:0]       event_q,
  output logic [COUNTERS-1:0][15:0] count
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
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_load;
    logic        count_clk;
    logic [15:0] value;

    assign count_load = clear[i] || (event_q[i] && value != 16'hFFFF);

    rnc_clock_gate u_count_gate (
      .clk     (clk),
      .en      (count_load),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_chip_n) begin
      if (!rst_chip_n) begin
        value <= '0;
      end else if (clear[i]) begin
        value <= {15'd0, event_q[i]};
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[i] = value;
  end

endmodule
