// Control message transmitter for one ring direction.
module rnc_ctrl_tx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        active,
  input  logic        send,
  input  logic [15:0] node_addr,
  input  logic        tx_req,
  output logic [7:0]  tx_byte,
  output logic        busy,
  output logic        done,
  output logic        read_req,
  output logic [7:0]  read_addr,
  input  logic        read_take,
  input  logic        read_valid,
  input  logic [31:0] read_data
);

  localparam logic [7:0] START_BYTE = 8'hC3;
  localparam int MAX_LENGTH = 56;

  // MESSAGE STATE
  logic        send_pending;
  logic        header_ok;
  logic [15:0] destination;
  logic [5:0]  length;
  logic [6:0]  byte_index;         // next byte of the message
  logic [1:0]  payload_lane;
  logic [15:0] crc;
  logic [3:0]  word_count;         // payload words of the message
  logic [3:0]  next_word;          // next buffer word to read
  logic [1:0]  in_flight;

  // PREFETCH WORDS
  // Up to three words are held or in flight, which covers eight bytes of
  // requests while a read waits for the buffer.
  logic [2:0][31:0] words;
  logic [1:0]       word_fill;

  // BYTE SELECT
  logic       sending;
  logic [7:0] current_byte;
  logic       in_payload;
  logic       last_payload;
  logic       last_byte;
  logic       crc_byte;
  logic [15:0] crc_next;

  assign sending = busy && header_ok && active;
  assign in_payload = (byte_index >= 7'd6) && (byte_index < 7'd6 + 7'(length));
  assign last_payload = (byte_index == 7'd5 + 7'(length)) && (length != 6'd0);
  assign last_byte = (byte_index == 7'd7 + 7'(length));
  assign crc_byte = (byte_index >= 7'd1) && (byte_index < 7'd6 + 7'(length));

  always_comb begin
    if (byte_index == 7'd0) begin
      current_byte = START_BYTE;
    end else if (byte_index == 7'd1) begin
      current_byte = destination[15:8];
    end else if (byte_index == 7'd2) begin
      current_byte = destination[7:0];
    end else if (byte_index == 7'd3) begin
      current_byte = node_addr[15:8];
    end else if (byte_index == 7'd4) begin
      current_byte = node_addr[7:0];
    end else if (byte_index == 7'd5) begin
      current_byte = {2'b00, length};
    end else if (in_payload) begin
      current_byte = words[0][8*payload_lane +: 8];
    end else if (last_byte) begin
      current_byte = crc[7:0];
    end else begin
      current_byte = crc[15:8];
    end
  end

  rnc_ctrl_crc16 u_crc (
    .crc_in  (crc),
    .data    (current_byte),
    .crc_out (crc_next)
  );

  // BUFFER READS
  // Before the header word is in, words 1 and 2 are read on speculation so
  // that the first payload bytes are ready behind the header bytes.
  logic [3:0] last_word;
  logic       word_pop;
  logic       word_push;

  assign last_word = header_ok ? word_count : 4'd2;
  assign read_req = busy && (next_word <= last_word) && ((3'(word_fill) + 3'(in_flight)) < 3'd3);
  assign read_addr = {4'h0, next_word};
  assign word_pop = tx_req && sending && in_payload && ((payload_lane == 2'd3) || last_payload);
  assign word_push = read_valid && busy && header_ok;

  // SEQUENCE
  logic [5:0] header_length;
  logic       header_load;
  logic       byte_step;
  logic       message_start;

  assign header_length = (read_data[15:8] > 8'(MAX_LENGTH)) ? 6'(MAX_LENGTH) : read_data[13:8];
  assign header_load = read_valid && busy && !header_ok;
  assign byte_step = tx_req && sending;
  assign message_start = send_pending && (in_flight == 2'd0) && !read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      busy <= 1'b0;
      header_ok <= 1'b0;
      next_word <= '0;
      in_flight <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (read_take && !read_valid) begin
        in_flight <= in_flight + 2'd1;
      end else if (read_valid && !read_take) begin
        in_flight <= in_flight - 2'd1;
      end
      if (read_take) begin
        next_word <= next_word + 4'd1;
      end

      if (header_load) begin
        header_ok <= 1'b1;
      end

      if (byte_step) begin
        if (last_byte) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end

      // A send waits until reads of an aborted message have come back.
      if (send && !busy) begin
        send_pending <= 1'b1;
      end
      if (message_start) begin
        send_pending <= 1'b0;
        if (active) begin
          busy <= 1'b1;
          header_ok <= 1'b0;
          next_word <= '0;
        end
      end

      if (!active) begin
        busy <= 1'b0;
      end
    end
  end

  // HEADER FIELDS
  logic header_clk;

  rnc_clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_load),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      destination <= '0;
      length <= '0;
      word_count <= '0;
    end else begin
      destination <= read_data[31:16];
      length <= header_length;
      word_count <= 4'((7'(header_length) + 7'd3) >> 2);
    end
  end

  // BYTE POSITION AND CRC
  logic position_load;
  logic position_clk;

  assign position_load = byte_step || (message_start && active);

  rnc_clock_gate u_position_gate (
    .clk     (clk),
    .en      (position_load),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      payload_lane <= '0;
      crc <= 16'hFFFF;
    end else if (message_start && active) begin
      byte_index <= '0;
      payload_lane <= '0;
      crc <= 16'hFFFF;
    end else begin
      byte_index <= byte_index + 7'd1;
      if (in_payload) begin
        payload_lane <= payload_lane + 2'd1;
      end
      if (crc_byte) begin
        crc <= crc_next;
      end
    end
  end

  // OUTPUT BYTE
  logic tx_byte_clk;

  rnc_clock_gate u_tx_byte_gate (
    .clk     (clk),
    .en      (tx_req),
    .test_en (scan_en),
    .gclk    (tx_byte_clk)
  );

  always_ff @(posedge tx_byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_byte <= 8'h00;
    end else begin
      tx_byte <= sending ? current_byte : 8'h00;
    end
  end

  // WORD QUEUE
  logic [1:0] push_index;

  assign push_index = word_pop ? word_fill - 2'd1 : word_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_fill <= '0;
    end else if (!busy) begin
      word_fill <= '0;
    end else begin
      word_fill <= word_fill + 2'(word_push) - 2'(word_pop);
    end
  end

  // One gate per entry: an entry loads on a push to its own index, or on a
  // pop from the entry behind it.
  for (genvar i = 0; i < 3; i++) begin : g_word
    logic        word_put;
    logic        word_load;
    logic        word_clk;
    logic [31:0] entry;
    logic [31:0] behind;

    assign word_put = word_push && (push_index == 2'(i));

    if (i < 2) begin : g_shift
      assign behind = words[i + 1];
      assign word_load = busy && (word_put || word_pop);
    end else begin : g_last
      assign behind = '0;
      assign word_load = word_put;
    end

    rnc_clock_gate u_word_gate (
      .clk     (clk),
      .en      (word_load),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= word_put ? read_data : behind;
      end
    end

    assign words[i] = entry;
  end

endmodule
