// Eight-word merging write queue for stream buffer drop bytes.
module rnc_route_write_queue (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        addr[i] <= addr[i + 1];
        data[i] <= data[i + 1];
        mask[i] <= mask[i + 1];
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((merge && hit[i]) || (append && free_slot[i])) begin
          addr[i] <= push_addr;
          data[i][8*push_lane +: 8] <= push_byte;
          mask[i] <= append ? lane_select : (mask[i] | lane_select);
        end
      end
    end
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
