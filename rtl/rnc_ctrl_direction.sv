// Control message send, receive and buffer access for one ring direction.
module rnc_ctrl_direction (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        active,
  input  logic [15:0] node_addr,
  input  logic        send,
  input  logic        rx_release,
  input  logic        ctl_tx_req,
  output logic [7:0]  ctl_tx_byte,
  input  logic        ctl_rx_valid,
  input  logic [7:0]  ctl_rx_byte,
  input  logic        hc_req,
  input  logic        hc_we,
  input  logic [7:0]  hc_addr,
  input  logic [31:0] hc_wdata,
  output logic        hc_ack,
  output logic        hc_ok,
  output logic [31:0] hc_rdata,
  output logic        cb_en,
  output logic        cb_we,
  output logic [7:0]  cb_addr,
  output logic [31:0] cb_wdata,
  output logic [31:0] cb_wmask,
  input  logic [31:0] cb_rdata,
  output logic        tx_busy,
  output logic [3:0]  rx_count,
  output logic        stored,
  output logic        bad,
  output logic        tx_done
);

  // TRANSMIT
  logic       read_req;
  logic [7:0] read_addr;
  logic       read_take;
  logic       read_valid;

  rnc_ctrl_tx u_tx (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .active     (active),
    .send       (send),
    .node_addr  (node_addr),
    .tx_req     (ctl_tx_req),
    .tx_byte    (ctl_tx_byte),
    .busy       (tx_busy),
    .done       (tx_done),
    .read_req   (read_req),
    .read_addr  (read_addr),
    .read_take  (read_take),
    .read_valid (read_valid),
    .read_data  (cb_rdata)
  );

  // RECEIVE
  logic        write_req;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        write_take;

  rnc_ctrl_rx u_rx (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .active     (active),
    .node_addr  (node_addr),
    .rx_valid   (ctl_rx_valid),
    .rx_byte    (ctl_rx_byte),
    .rx_release (rx_release),
    .rx_count   (rx_count),
    .write_req  (write_req),
    .write_addr (write_addr),
    .write_data (write_data),
    .write_take (write_take),
    .stored     (stored),
    .bad        (bad)
  );

  // ARBITER
  // Receive writes go first, then transmit reads, then the host. A host
  // request that has waited three clocks goes ahead of both, which bounds
  // its acknowledge to six clocks and delays the ring side by one clock.
  logic       host_busy;
  logic       host_want;
  logic [1:0] host_wait;
  logic       host_forced;
  logic       pick_host;

  assign host_want = hc_req && !host_busy;
  assign host_forced = host_want && (host_wait == 2'd3);
  assign write_take = write_req && !host_forced;
  assign read_take = read_req && !write_req && !host_forced;
  assign pick_host = host_want && (host_forced || (!write_req && !read_req));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (!host_want || pick_host) begin
      host_wait <= '0;
    end else if (host_wait != 2'd3) begin
      host_wait <= host_wait + 2'd1;
    end
  end

  // BUFFER PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_en <= 1'b0;
      cb_we <= 1'b0;
      cb_addr <= '0;
      cb_wdata <= '0;
    end else begin
      cb_en <= write_take || read_take || pick_host;
      cb_we <= write_take || (pick_host && hc_we);
      if (write_take) begin
        cb_addr <= write_addr;
        cb_wdata <= write_data;
      end else if (read_take) begin
        cb_addr <= read_addr;
        cb_wdata <= '0;
      end else begin
        cb_addr <= hc_addr;
        cb_wdata <= hc_wdata;
      end
    end
  end

  // READ RETURN
  // Read data leaves the wrapper two clocks after the access clock.
  logic [2:0] tx_read_stage;
  logic [2:0] host_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_read_stage <= '0;
      host_stage <= '0;
      host_busy <= 1'b0;
    end else begin
      tx_read_stage <= {tx_read_stage[1:0], read_take};
      host_stage <= {host_stage[1:0], pick_host};
      if (pick_host) begin
        host_busy <= 1'b1;
      end else if (host_stage[2]) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign read_valid = tx_read_stage[2];
  assign hc_ack = host_stage[2];
  assign hc_ok = 1'b1;
  assign cb_wmask = '1;
  assign hc_rdata = cb_rdata;

endmodule
