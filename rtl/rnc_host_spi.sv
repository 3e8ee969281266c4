// SPI slave shift logic and request hold register of the host interface.
module rnc_host_spi (
  input  logic        spi_clk,
  input  logic        rst_spi_n,
  input  logic        rst_xfer_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        refuse_toggle,
  input  logic        ack_toggle,
  input  logic        result_ok,
  input  logic [31:0] result_rdata,

  input  logic        init_done,
  input  logic        irq_pending,
  input  logic        dp_active
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  localparam logic [6:0] EDGE_COMMAND = 7'd7;   // 8th rising edge
  localparam logic [6:0] EDGE_ADDRESS = 7'd23;  // 24th rising edge
  localparam logic [6:0] EDGE_LOAD    = 7'd31;  // 32nd rising edge
  localparam logic [6:0] EDGE_WORD    = 7'd55;  // 56th rising edge, then every 32
  localparam logic [6:0] EDGE_REPEAT  = 7'd24;
  localparam logic [6:0] EDGE_LAST    = 7'd127;

  // CROSSING INPUTS
  logic       ack_sync;
  logic       ack_seen;
  logic [2:0] status_sync;

  rnc_sync #(.WIDTH(1), .RESET(1)) u_sync_ack (
    .clk   (spi_clk),
    .rst_n (rst_spi_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  rnc_sync #(.WIDTH(3), .RESET(1)) u_sync_status (
    .clk   (spi_clk),
    .rst_n (rst_spi_n),
    .d     ({init_done, irq_pending, dp_active}),
    .q     (status_sync)
  );

  // TRANSFER STATE
  logic [6:0]  edge_count;  // rising edges seen in this transfer, saturating
  logic        started;
  logic [30:0] shift_in;
  logic [32:0] shift_out;
  logic [15:0] address;
  logic        is_write;
  logic        is_read;
  logic        refused;
  logic        write_dropped;
  logic        dropped_since_request;

  logic        pending;
  logic        ack_arrived;
  logic [7:0]  command;
  logic [31:0] word_in;
  logic        at_command;
  logic        at_address;
  logic        at_load;
  logic        at_word;
  logic        read_ready;
  logic        read_request;
  logic        write_request;
  logic        write_refused;
  logic        read_refused;

  assign pending     = request_toggle ^ ack_sync;
  assign ack_arrived = ack_sync ^ ack_seen;
  assign command     = {shift_in[6:0], spi_mosi};
  assign word_in     = {shift_in[30:0], spi_mosi};

  assign at_command = edge_count == EDGE_COMMAND;
  assign at_address = edge_count == EDGE_ADDRESS;
  assign at_load    = edge_count == EDGE_LOAD;
  assign at_word    = edge_count == EDGE_WORD;

  assign read_ready    = is_read && !refused && !pending && result_ok;
  assign read_request  = at_address && is_read && !refused;
  assign write_request = at_word && is_write && !refused && !pending;
  assign write_refused = (at_command && command == CMD_WRITE && pending)
                       || (at_word && is_write && !refused && pending);
  assign read_refused  = at_command && command == CMD_READ && pending;

  // Bit 0 of a transfer is driven before the first edge, so busy is taken
  // straight from the toggle pair rather than from the shift register.
  assign spi_miso = started ? shift_out[32] : pending;

  // SHIFT AND DECODE
  always_ff @(posedge spi_clk or negedge rst_xfer_n) begin
    if (!rst_xfer_n) begin
      edge_count <= '0;
      started    <= 1'b0;
      shift_in   <= '0;
      shift_out  <= '0;
      address    <= '0;
      is_write   <= 1'b0;
      is_read    <= 1'b0;
      refused    <= 1'b0;
    end else begin
      started  <= 1'b1;
      shift_in <= word_in[30:0];

      if (at_word && is_write) begin
        edge_count <= EDGE_REPEAT;
      end else if (edge_count != EDGE_LAST) begin
        edge_count <= edge_count + 7'd1;
      end

      if (at_command) begin
        is_write <= command == CMD_WRITE;
        is_read  <= command == CMD_READ;
        refused  <= pending;
      end

      if (at_address) begin
        address <= word_in[15:0];
      end else if (at_word && is_write) begin
        address <= address + 16'd1;
      end

      if (!started) begin
        shift_out <= {write_dropped, status_sync, 29'd0};
      end else if (at_load) begin
        shift_out <= read_ready ? {1'b1, result_rdata} : 33'd0;
      end else begin
        shift_out <= {shift_out[31:0], 1'b0};
      end
    end
  end

  // HOLD REGISTER AND REQUEST
  // These flops stay out of the transfer reset so that spi_cs_n may rise
  // right after the last edge of a write without losing it.
  always_ff @(posedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      request_toggle <= 1'b0;
      hold_we        <= 1'b0;
      hold_addr      <= '0;
      hold_wdata     <= '0;
      refuse_toggle  <= 1'b0;
      ack_seen       <= 1'b0;
      write_dropped  <= 1'b0;
      dropped_since_request <= 1'b0;
    end else begin
      ack_seen <= ack_sync;

      if (read_request) begin
        hold_we        <= 1'b0;
        hold_addr      <= word_in[15:0];
        request_toggle <= ~request_toggle;
      end else if (write_request) begin
        hold_we        <= 1'b1;
        hold_addr      <= address;
        hold_wdata     <= word_in;
        request_toggle <= ~request_toggle;
      end

      if (write_refused || read_refused) begin
        refuse_toggle <= ~refuse_toggle;
      end

      // A write refused while an earlier one was pending is the later
      // event, so the earlier write's completion must not clear its flag.
      if (read_request || write_request) begin
        dropped_since_request <= 1'b0;
      end else if (write_refused) begin
        dropped_since_request <= 1'b1;
      end

      if (write_refused) begin
        write_dropped <= 1'b1;
      end else if (ack_arrived && hold_we && !dropped_since_request) begin
        write_dropped <= !result_ok;
      end
    end
  end

endmodule
