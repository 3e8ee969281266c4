// Control message receiver and receive slot FIFO for one ring direction.
module rnc_ctrl_rx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        active,
  input  logic [15:0] node_addr,
  input  logic        rx_valid,
  input  logic [7:0]  rx_byte,
  input  logic        rx_release,
  output logic [3:0]  rx_count,
  output logic        write_req,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  input  logic        write_take,
  output logic        stored,
  output logic        bad
);

  localparam logic [7:0] START_BYTE = 8'hC3;
  localparam logic [7:0] MAX_LENGTH = 8'd56;

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    PAYLOAD,
    CHECK
  } rx_state_t;

  // PARSER STATE
  rx_state_t   state;
  logic [2:0]  header_index;
  logic [7:0]  destination_high;
  logic [15:0] source;
  logic [5:0]  length;
  logic [5:0]  payload_count;
  logic        check_index;
  logic        slot_free;
  logic        address_ok;
  logic [1:0]  lane;
  logic [3:0]  word_index;
  logic [31:0] assembly;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [2:0]  write_slot;

  rnc_ctrl_crc16 u_crc (
    .crc_in  (crc),
    .data    (rx_byte),
    .crc_out (crc_next)
  );

  // WRITE QUEUE
  // Two entries hold the last payload word and the slot header, which can
  // follow it by two bytes. The header write commits the slot.
  logic [1:0]       queue_fill;
  logic [1:0][40:0] queue;          // {header, addr, data}
  logic             push;
  logic [40:0]      push_entry;
  logic [1:0]       headers_queued;
  logic             commit;

  assign write_req = (queue_fill != 2'd0);
  assign write_addr = queue[0][39:32];
  assign write_data = queue[0][31:0];
  assign commit = write_take && queue[0][40];

  always_comb begin
    headers_queued = '0;
    for (int i = 0; i < 2; i++) begin
      if (2'(i) < queue_fill) begin
        headers_queued = headers_queued + 2'(queue[i][40]);
      end
    end
  end

  // One gate per entry: the head loads on a write taken or a push to it, the
  // tail only on a push to it.
  logic [1:0]  push_index;
  logic        head_put;
  logic        tail_put;
  logic        head_clk;
  logic        tail_clk;
  logic [40:0] head_entry;
  logic [40:0] tail_entry;

  assign push_index = (write_take && (queue_fill != 2'd0)) ? queue_fill - 2'd1 : queue_fill;
  assign head_put = push && (push_index == 2'd0);
  assign tail_put = push && (push_index == 2'd1);

  rnc_clock_gate u_head_gate (
    .clk     (clk),
    .en      (write_take || head_put),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  rnc_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_put),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else begin
      head_entry <= head_put ? push_entry : tail_entry;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_entry <= '0;
    end else begin
      tail_entry <= push_entry;
    end
  end

  assign queue = {tail_entry, head_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= '0;
    end else begin
      queue_fill <= queue_fill + 2'(push) - 2'(write_take);
    end
  end

  // SLOT FIFO
  logic [4:0] slots_used;

  assign slots_used = 5'(rx_count) + 5'(headers_queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
      stored <= 1'b0;
    end else begin
      stored <= commit;
      if (commit && !(rx_release && (rx_count != 4'd0))) begin
        rx_count <= rx_count + 4'd1;
      end else if (!commit && rx_release && (rx_count != 4'd0)) begin
        rx_count <= rx_count - 4'd1;
      end
    end
  end

  // PARSER
  logic        payload_last;
  logic [31:0] word_done;
  logic        message_good;

  assign payload_last = (payload_count == length - 6'd1);
  assign word_done = assembly | (32'(rx_byte) << (8 * lane));
  assign message_good = (crc_next == 16'h0000) && slot_free && address_ok;

  always_comb begin
    push = 1'b0;
    push_entry = {1'b0, 1'b1, write_slot, word_index + 4'd1, word_done};
    if (rx_valid && active && (state == PAYLOAD) && ((lane == 2'd3) || payload_last)) begin
      push = slot_free && address_ok;
    end
    if (rx_valid && active && (state == CHECK) && check_index && message_good) begin
      push = 1'b1;
      push_entry = {1'b1, 1'b1, write_slot, 4'h0, source, 2'b00, length, 8'h00};
    end
  end

  // PARSER STATE
  // The state and the error pulse stay on the free clock, because they also
  // load while the direction is inactive and in every clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      bad <= 1'b0;
    end else begin
      bad <= 1'b0;

      if (!active) begin
        state <= HUNT;
      end else if (rx_valid) begin
        case (state)
          HUNT: begin
            if (rx_byte == START_BYTE) begin
              state <= HEADER;
            end
          end

          HEADER: begin
            case (header_index)
              3'd1, 3'd2, 3'd3, 3'd4: begin
              end
              default: begin
                if (rx_byte > MAX_LENGTH) begin
                  state <= HUNT;
                  bad <= 1'b1;
                end else begin
                  state <= (rx_byte == 8'd0) ? CHECK : PAYLOAD;
                end
              end
            endcase
          end

          PAYLOAD: begin
            if (payload_last) begin
              state <= CHECK;
            end
          end

          default: begin
            if (check_index) begin
              state <= HUNT;
              if (!message_good) begin
                bad <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // PARSER FIELDS
  logic parser_load;
  logic parser_clk;

  assign parser_load = active && rx_valid;

  rnc_clock_gate u_parser_gate (
    .clk     (clk),
    .en      (parser_load),
    .test_en (scan_en),
    .gclk    (parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_index <= '0;
      destination_high <= '0;
      source <= '0;
      length <= '0;
      payload_count <= '0;
      check_index <= 1'b0;
      slot_free <= 1'b0;
      address_ok <= 1'b0;
      lane <= '0;
      word_index <= '0;
      assembly <= '0;
      crc <= 16'hFFFF;
      write_slot <= '0;
    end else begin
      crc <= crc_next;
      case (state)
        HUNT: begin
          if (rx_byte == START_BYTE) begin
            header_index <= 3'd1;
            crc <= 16'hFFFF;
            slot_free <= (slots_used < 5'd8);
            lane <= '0;
            word_index <= '0;
            assembly <= '0;
            payload_count <= '0;
            check_index <= 1'b0;
          end
        end

        HEADER: begin
          header_index <= header_index + 3'd1;
          case (header_index)
            3'd1: destination_high <= rx_byte;
            3'd2: address_ok <= ({destination_high, rx_byte} == node_addr)
                                || ({destination_high, rx_byte} == 16'hFFFF);
            3'd3: source[15:8] <= rx_byte;
            3'd4: source[7:0] <= rx_byte;
            default: begin
              if (rx_byte <= MAX_LENGTH) begin
                length <= rx_byte[5:0];
              end
            end
          endcase
        end

        PAYLOAD: begin
          payload_count <= payload_count + 6'd1;
          if ((lane == 2'd3) || payload_last) begin
            assembly <= '0;
            lane <= '0;
            word_index <= word_index + 4'd1;
          end else begin
            assembly <= word_done;
            lane <= lane + 2'd1;
          end
        end

        default: begin
          check_index <= 1'b1;
          if (check_index) begin
            if (message_good) begin
              write_slot <= write_slot + 3'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
