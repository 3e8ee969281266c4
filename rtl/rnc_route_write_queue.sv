// Eight-word merging write queue for stream buffer drop bytes.
module rnc_route_write_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_addr,
  input  logic [1:0]  push_lane,
  input  logic [7:0]  push_byte,
  input  logic        retire,        // never together with push
  output logic        head_valid,
  output logic [7:0]  head_addr,
  output logic [31:0] head_data,
  output logic [3:0]  head_mask,
  output logic        lost
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] valid;
  logic [7:0]       addr [DEPTH];
  logic [31:0]      data [DEPTH];
  logic [3:0]       mask [DEPTH];

  // MATCH
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] free_slot;
  logic             merge;
  logic             append;
  logic [3:0]       lane_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = valid[i] && (addr[i] == push_addr);
    end
  end

  // Entries fill from index 0 without gaps, so the first free one follows
  // the last valid one.
  always_comb begin
    free_slot[0] = !valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      free_slot[i] = !valid[i] && valid[i - 1];
    end
  end

  assign merge = push && (hit != '0);
  assign append = push && (hit == '0) && !valid[DEPTH-1];
  assign lost = push && (hit == '0) && valid[DEPTH-1];
  assign lane_select = 4'b0001 << push_lane;

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (retire) begin
      valid <= valid >> 1;
    end else if (append) begin
      valid <= valid | free_slot;
    end
  end

  // Each entry takes its successor on a retire, and the last one holds.
  logic [7:0]  shift_addr [DEPTH];
  logic [31:0] shift_data [DEPTH];
  logic [3:0]  shift_mask [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shift_addr[i] = addr[i + 1];
      shift_data[i] = data[i + 1];
      shift_mask[i] = mask[i + 1];
    end
    shift_addr[DEPTH-1] = addr[DEPTH-1];
    shift_data[DEPTH-1] = data[DEPTH-1];
    shift_mask[DEPTH-1] = mask[DEPTH-1];
  end

  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_load;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_write[i] = (merge && hit[i]) || (append && free_slot[i]);
    end
  end

  assign entry_load = {DEPTH{retire}} | entry_write;

  // The byte is written through fixed lane slices. A variable part-select
  // becomes a negative-offset select in the written netlist, which some
  // simulators read as zero for every lane but 0.
  // The push fields reach an entry's data pins only with its own write, so a
  // push to one entry leaves the others' data pins still. The gate alone
  // decides when an entry loads.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  entry_addr;
    logic [31:0] entry_data;
    logic [3:0]  entry_mask;
    logic [7:0]  write_addr;
    logic [7:0]  write_byte;
    logic [3:0]  write_lanes;
    logic        write_append;

    assign write_addr = push_addr & {8{entry_write[i]}};
    assign write_byte = push_byte & {8{entry_write[i]}};
    assign write_lanes = lane_select & {4{entry_write[i]}};
    assign write_append = append && entry_write[i];

    rnc_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (retire) begin
        entry_addr <= shift_addr[i];
        entry_data <= shift_data[i];
        entry_mask <= shift_mask[i];
      end else begin
        entry_addr <= write_addr;
        for (int lane = 0; lane < 4; lane++) begin
          if (write_lanes[lane]) begin
            entry_data[8*lane +: 8] <= write_byte;
          end
        end
        entry_mask <= write_append ? write_lanes : (entry_mask | write_lanes);
      end
    end

    assign addr[i] = entry_addr;
    assign data[i] = entry_data;
    assign mask[i] = entry_mask;
  end

  // HEAD
  assign head_valid = valid[0];
  assign head_addr = addr[0];
  assign head_data = data[0];
  assign head_mask = mask[0];

  // Retire and push are kept apart by the port, which blocks a retire in
  // every clock with a stream write at stage 2.
  always_ff @(posedge clk) begin
    assert (!(push && retire));
  end

endmodule
