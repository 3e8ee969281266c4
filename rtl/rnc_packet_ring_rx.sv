// Ring packet receiver of one direction, storing whole frames in its receive buffer.
module rnc_packet_ring_rx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        active,
  input  logic        rx_valid,
  input  logic [7:0]  rx_byte,
  input  logic [47:0] mac_addr,
  input  logic        promisc,
  input  logic [9:0]  rd_release,   // oldest word the reader still holds
  output logic [9:0]  wr_commit,    // first word after the last committed frame
  output logic        buf_en,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic [3:0]  buf_lanes,
  output logic        ev_crc,
  output logic        ev_filt,
  output logic        ev_ovf        // frame lost: no room, or cut by bypass
);

  localparam logic [15:0] MIN_LEN = 16'd64;
  localparam logic [15:0] MAX_LEN = 16'd1518;
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    HUNT,
    LEN_HI,
    LEN_LO,
    DATA
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [7:0]  in_byte;
  logic        in_active;
  logic [7:0]  len_high;
  logic [10:0] length;
  logic [10:0] bytes_left;
  logic [2:0]  addr_index;
  logic        mac_match;
  logic        bcast_match;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [9:0]  hdr_ptr;
  logic [9:0]  word_ptr;
  logic [1:0]  lane;
  logic        overflow;
  logic        frame_end;
  logic        commit_pending;
  logic [7:0]  mac_byte;
  logic [15:0] rx_length;
  logic        space_ok;
  logic        addr_ok;
  logic        byte_valid;
  logic        frame_start;
  logic        length_ok;
  logic        data_byte;
  logic        data_write;
  logic        crc_load;
  logic        length_high_load;
  logic        length_load;
  logic        count_load;
  logic        word_load;
  logic        header_load;
  logic        write_load;
  logic        crc_clk;
  logic        length_high_clk;
  logic        length_clk;
  logic        count_clk;
  logic        word_clk;
  logic        header_clk;
  logic        write_clk;
  logic        commit_clk;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_byte   <= '0;
      in_active <= 1'b0;
    end else begin
      in_valid  <= rx_valid;
      in_byte   <= rx_byte;
      in_active <= active;
    end
  end

  // FRAME BYTE
  // The length, CRC and buffer registers see the ring's bytes only while a
  // frame is parsed, so that the ring's other positions leave their data pins
  // still; the gates alone decide when they load.
  logic [7:0] frame_byte;

  assign frame_byte = (byte_valid && (state != HUNT)) ? in_byte : 8'h00;

  // CRC AND FILTER TERMS
  rnc_packet_crc32 #(
    .WIDTH (8)
  ) u_crc (
    .crc_in  (crc),
    .data    (frame_byte),
    .crc_out (crc_next)
  );

  always_comb begin
    case (addr_index)
      3'd0:    mac_byte = mac_addr[47:40];
      3'd1:    mac_byte = mac_addr[39:32];
      3'd2:    mac_byte = mac_addr[31:24];
      3'd3:    mac_byte = mac_addr[23:16];
      3'd4:    mac_byte = mac_addr[15:8];
      default: mac_byte = mac_addr[7:0];
    endcase
  end

  assign rx_length  = {len_high, frame_byte};
  assign space_ok   = ((word_ptr - rd_release) < 10'd512);
  assign addr_ok    = mac_match | bcast_match | promisc;

  // LOAD CONDITIONS
  assign byte_valid       = in_active && in_valid;
  assign frame_start      = byte_valid && (state == HUNT) && (in_byte == 8'h7E);
  assign length_ok        = (rx_length >= MIN_LEN) && (rx_length <= MAX_LEN);
  assign data_byte        = byte_valid && (state == DATA);
  assign data_write       = data_byte && !overflow && space_ok;
  assign crc_load         = frame_start | data_byte;
  assign length_high_load = byte_valid && (state == LEN_HI);
  assign length_load      = byte_valid && (state == LEN_LO) && length_ok;
  assign count_load       = length_load | data_byte;
  assign word_load        = length_load | (data_byte && (lane == 2'd3));
  assign header_load      = frame_end && (crc == RESIDUE) && addr_ok && !overflow;
  assign write_load       = data_write | header_load;

  // FRAME PARSER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= HUNT;
      addr_index     <= '0;
      mac_match      <= 1'b0;
      bcast_match    <= 1'b0;
      overflow       <= 1'b0;
      frame_end      <= 1'b0;
      commit_pending <= 1'b0;
      buf_en         <= 1'b0;
      ev_crc         <= 1'b0;
      ev_filt        <= 1'b0;
      ev_ovf         <= 1'b0;
    end else begin
      buf_en         <= 1'b0;
      frame_end      <= 1'b0;
      commit_pending <= 1'b0;
      ev_crc         <= 1'b0;
      ev_filt        <= 1'b0;
      ev_ovf         <= 1'b0;

      // byte parser
      // A frame whose length has been taken is lost when its direction
      // enters bypass, and counts as a lost frame.
      if (!in_active) begin
        state <= HUNT;
        if (state == DATA) begin
          ev_ovf <= 1'b1;
        end
      end else if (in_valid) begin
        case (state)
          HUNT: begin
            if (in_byte == 8'h7E) begin
              state       <= LEN_HI;
              addr_index  <= '0;
              mac_match   <= 1'b1;
              bcast_match <= 1'b1;
            end
          end

          LEN_HI: begin
            state <= LEN_LO;
          end

          LEN_LO: begin
            if (rx_length < MIN_LEN || rx_length > MAX_LEN) begin
              ev_crc <= 1'b1;
              state  <= HUNT;
            end else begin
              overflow <= 1'b0;
              state    <= DATA;
            end
          end

          DATA: begin
            if (addr_index != 3'd6) begin
              addr_index  <= addr_index + 3'd1;
              mac_match   <= mac_match & (in_byte == mac_byte);
              bcast_match <= bcast_match & (in_byte == 8'hFF);
            end
            if (!overflow && space_ok) begin
              buf_en <= 1'b1;
            end else begin
              overflow <= 1'b1;
            end
            if (bytes_left == 11'd1) begin
              frame_end <= 1'b1;
              state     <= HUNT;
            end
          end

          default: state <= HUNT;
        endcase
      end

      // end of frame check
      // The parser may already be on the next frame's first bytes here, which
      // touch neither the buffer port nor the pointers.
      if (frame_end) begin
        if (crc != RESIDUE) begin
          ev_crc <= 1'b1;
        end else if (!addr_ok) begin
          ev_filt <= 1'b1;
        end else if (overflow) begin
          ev_ovf <= 1'b1;
        end else begin
          buf_en         <= 1'b1;
          commit_pending <= 1'b1;
        end
      end
    end
  end

  // FRAME CRC
  rnc_clock_gate u_crc_gate (
    .clk     (clk),
    .en      (crc_load),
    .test_en (scan_en),
    .gclk    (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (frame_start) begin
      crc <= '1;
    end else begin
      crc <= crc_next;
    end
  end

  // FRAME LENGTH
  rnc_clock_gate u_length_high_gate (
    .clk     (clk),
    .en      (length_high_load),
    .test_en (scan_en),
    .gclk    (length_high_clk)
  );

  always_ff @(posedge length_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      len_high <= '0;
    end else begin
      len_high <= frame_byte;
    end
  end

  rnc_clock_gate u_length_gate (
    .clk     (clk),
    .en      (length_load),
    .test_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
    end else begin
      length <= rx_length[10:0];
    end
  end

  // BYTE COUNT
  rnc_clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_load),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left <= '0;
      lane       <= '0;
    end else if (length_load) begin
      bytes_left <= rx_length[10:0];
      lane       <= '0;
    end else begin
      bytes_left <= bytes_left - 11'd1;
      lane       <= lane + 2'd1;
    end
  end

  // WORD POINTER
  rnc_clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_load),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ptr <= '0;
    end else if (length_load) begin
      word_ptr <= hdr_ptr + 10'd1;
    end else begin
      word_ptr <= word_ptr + 10'd1;
    end
  end

  // HEADER POINTER
  rnc_clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_load),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_ptr <= '0;
    end else begin
      hdr_ptr <= (lane == 2'd0) ? word_ptr : word_ptr + 10'd1;
    end
  end

  // BUFFER WRITE
  rnc_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_addr  <= '0;
      buf_wdata <= '0;
      buf_lanes <= '0;
    end else if (header_load) begin
      buf_addr  <= hdr_ptr[8:0];
      buf_wdata <= {21'd0, length};
      buf_lanes <= 4'b1111;
    end else begin
      buf_addr  <= word_ptr[8:0];
      buf_wdata <= {4{frame_byte}};
      buf_lanes <= 4'b0001 << lane;
    end
  end

  // COMMIT POINTER
  // Published after the length word is written.
  rnc_clock_gate u_commit_gate (
    .clk     (clk),
    .en      (commit_pending),
    .test_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_commit <= '0;
    end else begin
      wr_commit <= hdr_ptr;
    end
  end

endmodule
