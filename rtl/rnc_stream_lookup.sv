// Connection table scan that finds the winning entry per port and slot.
module rnc_stream_lookup (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [5:0]       phase,               // clock within the slot, 63 is the last
  input  logic [3:0]       target_slot,         // slot that this scan serves
  output logic [5:0]       scan_index,
  input  logic [10:0]      scan_entry,
  output logic [3:0][9:0]  cur_source,          // {valid, dir, lane, channel}
  output logic [3:0]       next_source_continues,
  output logic [3:0][9:0]  next_sink,
  output logic [3:0]       next_sink_continues
);

  // A scan takes one entry per clock from phase 0, two clocks behind in the
  // compare stage, and finishes before phase 63 for up to 60 entries.
  logic scan_start;
  logic slot_end;

  assign scan_start = (phase == 6'd0);
  assign slot_end = (phase == 6'd63);
  assign scan_index = phase;

  // ENTRY STAGE
  logic [10:0] entry_q;
  logic [5:0]  index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
      index_q <= '0;
    end else begin
      entry_q <= scan_entry;
      index_q <= scan_index;
    end
  end

  // COMPARE
  logic       entry_enable;
  logic       entry_dir;
  logic       entry_sink;
  logic [1:0] entry_port;
  logic [3:0] entry_first;
  logic [1:0] entry_width_m1;
  logic [4:0] offset;
  logic       hit;

  assign entry_enable = entry_q[0];
  assign entry_dir = entry_q[1];
  assign entry_sink = entry_q[2];
  assign entry_port = entry_q[4:3];
  assign entry_first = entry_q[8:5];
  assign entry_width_m1 = entry_q[10:9];

  assign offset = {1'b0, target_slot} - {1'b0, entry_first};
  assign hit = entry_enable && (offset[4:2] == 3'd0) && (offset[1:0] <= entry_width_m1);

  // SCAN RESULT
  logic [3:0][9:0] found_source;
  logic [3:0][9:0] found_sink;
  logic            scan_ok;
  logic            result_load;
  logic            result_clk;

  assign result_load = scan_start || hit;

  rnc_clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_load),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_source <= '0;
      found_sink <= '0;
      scan_ok <= 1'b0;
    end else if (scan_start) begin
      found_source <= '0;
      found_sink <= '0;
      scan_ok <= 1'b1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (entry_port == 2'(p)) begin
          if (entry_sink && !found_sink[p][9]) begin
            found_sink[p] <= {1'b1, entry_dir, offset[1:0], index_q};
          end
          if (!entry_sink && !found_source[p][9]) begin
            found_source[p] <= {1'b1, entry_dir, offset[1:0], index_q};
          end
        end
      end
    end
  end

  // SLOT STAGES
  logic [3:0][9:0] next_source;
  logic [3:0][9:0] scanned_source;
  logic [3:0][9:0] scanned_sink;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      scanned_source[p] = scan_ok ? found_source[p] : '0;
      scanned_sink[p] = scan_ok ? found_sink[p] : '0;
    end
  end

  logic slot_clk;

  rnc_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (slot_end),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  // A word continues into the next slot only inside one frame and for the
  // same channel and direction.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_source <= '0;
      next_source <= '0;
      next_sink <= '0;
      next_source_continues <= '0;
      next_sink_continues <= '0;
    end else begin
      cur_source <= next_source;
      next_source <= scanned_source;
      next_sink <= scanned_sink;
      for (int p = 0; p < 4; p++) begin
        next_source_continues[p] <= next_source[p][9] && scanned_source[p][9]
                                    && (next_source[p][8] == scanned_source[p][8])
                                    && (next_source[p][5:0] == scanned_source[p][5:0])
                                    && (target_slot != 4'd0);
        next_sink_continues[p] <= next_sink[p][9] && scanned_sink[p][9]
                                  && (next_sink[p][8] == scanned_sink[p][8])
                                  && (next_sink[p][5:0] == scanned_sink[p][5:0])
                                  && (target_slot != 4'd0);
      end
    end
  end

endmodule
