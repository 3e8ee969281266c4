// Connection table registers with one clock gate per entry.
module rnc_stream_table #(
  parameter int CHANNELS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tb_we,
  input  logic [5:0]  tb_addr,
  input  logic [31:0] tb_wdata,
  output logic [31:0] tb_rdata,
  input  logic [5:0]  scan_index,
  output logic [10:0] scan_entry     // {width-1, first, port, sink, dir, enable}
);

  // ENTRIES
  logic [CHANNELS-1:0][18:0] entries;   // {label, width-1, first, port, sink, dir, enable}

  for (genvar i = 0; i < CHANNELS; i++) begin : g_entry
    logic        write_enable;
    logic        gated_clk;
    logic [18:0] value;

    assign write_enable = tb_we && (tb_addr == 6'(i));

    rnc_clock_gate u_gate (
      .clk     (clk),
      .en      (write_enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {tb_wdata[23:16], tb_wdata[10:0]};
      end
    end

    assign entries[i] = value;
  end

  // HOST READ
  logic [18:0] host_entry;

  always_comb begin
    host_entry = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (tb_addr == 6'(i)) begin
        host_entry = entries[i];
      end
    end
  end

  assign tb_rdata = {8'h00, host_entry[18:11], 5'h00, host_entry[10:0]};

  // SCAN READ
  always_comb begin
    scan_entry = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (scan_index == 6'(i)) begin
        scan_entry = entries[i][10:0];
      end
    end
  end

endmodule
