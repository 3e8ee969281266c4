// Mapper request port toward one route engine's stream buffer.
module rnc_stream_request (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [3:0]       read_pending,
  input  logic [3:0][7:0]  read_addr,
  input  logic [3:0]       read_tag,
  input  logic [3:0]       write_pending,
  input  logic [3:0][7:0]  write_addr,
  input  logic [3:0][31:0] write_data,
  input  logic [3:0][3:0]  write_mask,
  output logic             map_req,
  output logic             map_we,
  output logic [7:0]       map_addr,
  output logic [31:0]      map_wdata,
  output logic [31:0]      map_wmask,
  input  logic             map_gnt,
  input  logic             map_rvalid,
  output logic [3:0]       read_granted,
  output logic [3:0]       write_granted,
  output logic             return_valid,
  output logic [1:0]       return_port,
  output logic             return_tag
);

  // CANDIDATES
  // Reads are candidates 0 to 3 and writes 4 to 7, one of each per TDM port.
  logic [7:0] candidates;
  logic       request_valid;
  logic [2:0] request_index;
  logic       live;
  logic       taken;
  logic [7:0] available;
  logic [2:0] select;
  logic       select_valid;

  assign candidates = {write_pending, read_pending};
  assign live = request_valid && candidates[request_index];
  assign taken = live && map_gnt;
  assign map_req = live;

  always_comb begin
    available = candidates;
    if (taken) begin
      available[request_index] = 1'b0;
    end
  end

  always_comb begin
    select = '0;
    select_valid = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (available[i]) begin
        select = 3'(i);
        select_valid = 1'b1;
      end
    end
  end

  // HELD REQUEST
  // A request stays unchanged until it is granted. It is dropped only when
  // the mapper clears its pending bit at a deadline.
  logic [1:0] select_port;

  assign select_port = select[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_index <= '0;
      map_we <= 1'b0;
      map_addr <= '0;
      map_wdata <= '0;
      map_wmask <= '0;
    end else if (!live || taken) begin
      request_valid <= select_valid;
      request_index <= select;
      map_we <= select[2];
      if (select[2]) begin
        map_addr <= write_addr[select_port];
        map_wdata <= write_data[select_port];
        for (int lane = 0; lane < 4; lane++) begin
          map_wmask[8*lane +: 8] <= {8{write_mask[select_port][lane]}};
        end
      end else begin
        map_addr <= read_addr[select_port];
        map_wdata <= '0;
        map_wmask <= '0;
      end
    end
  end

  always_comb begin
    read_granted = '0;
    write_granted = '0;
    if (taken && request_index[2]) begin
      write_granted[request_index[1:0]] = 1'b1;
    end
    if (taken && !request_index[2]) begin
      read_granted[request_index[1:0]] = 1'b1;
    end
  end

  // RETURN ORDER
  // Read data comes back in grant order, so a FIFO of port and tag names
  // the owner of each returning word.
  logic [7:0][2:0] order;
  logic [2:0]      push_pointer;
  logic [2:0]      pop_pointer;
  logic            push;
  logic            order_clk;

  assign push = taken && !request_index[2];

  rnc_clock_gate u_order_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      push_pointer <= '0;
    end else begin
      order[push_pointer] <= {read_tag[request_index[1:0]], request_index[1:0]};
      push_pointer <= push_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pointer <= '0;
    end else if (map_rvalid) begin
      pop_pointer <= pop_pointer + 3'd1;
    end
  end

  assign return_valid = map_rvalid;
  assign return_port = order[pop_pointer][1:0];
  assign return_tag = order[pop_pointer][2];

endmodule
