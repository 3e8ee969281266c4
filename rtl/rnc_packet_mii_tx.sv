// Host frame sender on the MII receive pins, serving both receive buffers in turn.
module rnc_packet_mii_tx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_chip_n,
  input  logic        mii_rise,
  input  logic [9:0]  wr_commit_f,
  input  logic [9:0]  wr_commit_r,
  output logic [9:0]  rd_release_f,
  output logic [9:0]  rd_release_r,
  output logic        buf_en_f,
  output logic        buf_en_r,
  output logic [8:0]  buf_addr,
  input  logic [31:0] buf_rdata_f,
  input  logic [31:0] buf_rdata_r,
  output logic [3:0]  mii_rxd,
  output logic        mii_rx_dv,
  output logic        ev_rx_f,
  output logic        ev_rx_r
);

  localparam logic [11:0] PREAMBLE_LAST = 12'd15;   // nibble 15 is the SFD high nibble
  localparam logic [11:0] GAP_LAST      = 12'd23;   // 24 nibbles are 12 byte times

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_HEAD,
    LOAD_SIZE,
    LOAD_DONE
  } load_t;

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_PREAMBLE,
    OUT_DATA,
    OUT_GAP
  } out_t;

  load_t       load_state;
  out_t        out_state;
  logic        sel;            // 1 while serving the return buffer
  logic        last_sel;
  logic [10:0] length;
  logic [11:0] last_nibble;
  logic [9:0]  fetch_ptr;
  logic [8:0]  words_left;
  logic [9:0]  end_ptr;
  logic [2:0]  read_valid;
  logic [2:0]  read_head;
  logic [31:0] next_word;
  logic        next_valid;
  logic [31:0] shift_word;
  logic [11:0] count;
  logic        avail_f;
  logic        avail_r;
  logic        pick_r;
  logic        start_load;
  logic        fetch_word;
  logic [31:0] rdata;
  logic [8:0]  rdata_words;
  logic        word_taken;
  logic        frame_sent;
  logic        next_word_load;
  logic        length_load;
  logic        size_load;
  logic        fetch_load;
  logic        words_left_load;
  logic        release_f_load;
  logic        release_r_load;
  logic        next_word_clk;
  logic        length_clk;
  logic        size_clk;
  logic        fetch_clk;
  logic        words_left_clk;
  logic        release_f_clk;
  logic        release_r_clk;
  logic        output_clk;

  // BUFFER SELECTION
  assign avail_f     = (rd_release_f != wr_commit_f);
  assign avail_r     = (rd_release_r != wr_commit_r);
  assign pick_r      = avail_r & (~avail_f | ~last_sel);
  assign start_load  = (load_state == LOAD_IDLE) && (out_state != OUT_PREAMBLE) && (out_state != OUT_DATA) && (avail_f | avail_r);
  assign rdata       = sel ? buf_rdata_r : buf_rdata_f;
  assign rdata_words = rdata[10:2] + {8'd0, (rdata[1:0] != 2'd0)};
  assign word_taken  = mii_rise && (((out_state == OUT_PREAMBLE) && (count == PREAMBLE_LAST)) || ((out_state == OUT_DATA) && (count[2:0] == 3'd7)));
  assign fetch_word  = (load_state == LOAD_DONE) && !next_valid && (read_valid == 3'd0) && (words_left != 9'd0);
  assign frame_sent  = mii_rise && (out_state == OUT_DATA) && (count == last_nibble);

  // LOAD CONDITIONS
  assign next_word_load  = read_valid[2] && !read_head[2];
  assign length_load     = (load_state == LOAD_HEAD) && read_valid[2];
  assign size_load       = (load_state == LOAD_SIZE);
  assign fetch_load      = start_load | fetch_word;
  assign words_left_load = length_load | fetch_word;
  assign release_f_load  = frame_sent && !sel;
  assign release_r_load  = frame_sent && sel;

  // BUFFER READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      sel        <= 1'b0;
      last_sel   <= 1'b1;
      read_valid <= '0;
      read_head  <= '0;
      next_valid <= 1'b0;
      buf_en_f   <= 1'b0;
      buf_en_r   <= 1'b0;
    end else begin
      buf_en_f   <= 1'b0;
      buf_en_r   <= 1'b0;
      read_valid <= {read_valid[1:0], start_load | fetch_word};
      read_head  <= {read_head[1:0], start_load};

      case (load_state)
        LOAD_IDLE: begin
          if (start_load) begin
            sel        <= pick_r;
            last_sel   <= pick_r;
            buf_en_f   <= ~pick_r;
            buf_en_r   <= pick_r;
            load_state <= LOAD_HEAD;
          end
        end

        LOAD_HEAD: begin
          if (read_valid[2]) begin
            load_state <= LOAD_SIZE;
          end
        end

        LOAD_SIZE: begin
          load_state <= LOAD_DONE;
        end

        default: begin
          if (fetch_word) begin
            buf_en_f <= ~sel;
            buf_en_r <= sel;
          end
          if (frame_sent) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase

      // prefetched word
      if (next_word_load) begin
        next_valid <= 1'b1;
      end else if (word_taken) begin
        next_valid <= 1'b0;
      end
    end
  end

  // READ ADDRESS
  rnc_clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (fetch_load),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      buf_addr  <= '0;
    end else if (start_load) begin
      buf_addr  <= pick_r ? rd_release_r[8:0] : rd_release_f[8:0];
      fetch_ptr <= (pick_r ? rd_release_r : rd_release_f) + 10'd1;
    end else begin
      buf_addr  <= fetch_ptr[8:0];
      fetch_ptr <= fetch_ptr + 10'd1;
    end
  end

  // FRAME LENGTH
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
      length <= rdata[10:0];
    end
  end

  // WORDS LEFT TO READ
  rnc_clock_gate u_words_left_gate (
    .clk     (clk),
    .en      (words_left_load),
    .test_en (scan_en),
    .gclk    (words_left_clk)
  );

  always_ff @(posedge words_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (length_load) begin
      words_left <= rdata_words;
    end else begin
      words_left <= words_left - 9'd1;
    end
  end

  // FRAME SIZE
  rnc_clock_gate u_size_gate (
    .clk     (clk),
    .en      (size_load),
    .test_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_ptr     <= '0;
      last_nibble <= '0;
    end else begin
      end_ptr     <= fetch_ptr + {1'b0, words_left};
      last_nibble <= {length, 1'b0} - 12'd1;
    end
  end

  // PREFETCHED WORD
  rnc_clock_gate u_next_word_gate (
    .clk     (clk),
    .en      (next_word_load),
    .test_en (scan_en),
    .gclk    (next_word_clk)
  );

  always_ff @(posedge next_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= rdata;
    end
  end

  // RELEASE POINTERS
  rnc_clock_gate u_release_f_gate (
    .clk     (clk),
    .en      (release_f_load),
    .test_en (scan_en),
    .gclk    (release_f_clk)
  );

  always_ff @(posedge release_f_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release_f <= '0;
    end else begin
      rd_release_f <= end_ptr;
    end
  end

  rnc_clock_gate u_release_r_gate (
    .clk     (clk),
    .en      (release_r_load),
    .test_en (scan_en),
    .gclk    (release_r_clk)
  );

  always_ff @(posedge release_r_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release_r <= '0;
    end else begin
      rd_release_r <= end_ptr;
    end
  end

  // RECEIVE EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_f <= 1'b0;
      ev_rx_r <= 1'b0;
    end else begin
      ev_rx_f <= release_f_load;
      ev_rx_r <= release_r_load;
    end
  end

  // MII OUTPUT
  // Every output flop loads only at the MII rising-edge enable, so the pins
  // stay stable for the whole 40 ns period.
  rnc_clock_gate u_output_gate (
    .clk     (clk),
    .en      (mii_rise),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state  <= OUT_IDLE;
      count      <= '0;
      shift_word <= '0;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          if ((load_state == LOAD_DONE) && next_valid) begin
            count     <= 12'd1;
            out_state <= OUT_PREAMBLE;
          end
        end

        OUT_PREAMBLE: begin
          if (count == PREAMBLE_LAST) begin
            shift_word <= next_word;
            count      <= '0;
            out_state  <= OUT_DATA;
          end else begin
            count   <= count + 12'd1;
          end
        end

        OUT_DATA: begin
          count     <= count + 12'd1;
          if (count[2:0] == 3'd7) begin
            shift_word <= next_word;
          end else begin
            shift_word <= {4'h0, shift_word[31:4]};
          end
          if (count == last_nibble) begin
            count     <= '0;
            out_state <= OUT_GAP;
          end
        end

        default: begin
          count     <= count + 12'd1;
          if (count == GAP_LAST) begin
            out_state <= OUT_IDLE;
          end
        end
      endcase
    end
  end

  // OUTPUT CLEAR
  // A datapath reset clears the output flops in their data, at the MII
  // rising-edge enable only, so the pins change only one ring clock after the
  // rising mii_rx_clk edge. out_rst_q holds rst_n from the last such edge, and
  // the outputs load zero while either is low, which keeps them low up to the
  // first edge after the release. Only chip reset reaches their reset pins.
  logic out_rst_q;
  logic out_clear;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      out_rst_q <= 1'b0;
    end else if (mii_rise) begin
      out_rst_q <= rst_n;
    end
  end

  assign out_clear = !rst_n || !out_rst_q;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      mii_rxd    <= '0;
      mii_rx_dv  <= 1'b0;
    end else if (mii_rise && out_clear) begin
      mii_rxd    <= '0;
      mii_rx_dv  <= 1'b0;
    end else if (mii_rise) begin
      case (out_state)
        OUT_IDLE: begin
          mii_rxd   <= 4'h0;
          mii_rx_dv <= 1'b0;
          if ((load_state == LOAD_DONE) && next_valid) begin
            mii_rxd   <= 4'h5;
            mii_rx_dv <= 1'b1;
          end
        end

        OUT_PREAMBLE: begin
          mii_rx_dv <= 1'b1;
          if (count == PREAMBLE_LAST) begin
            mii_rxd <= 4'hD;
          end else begin
            mii_rxd <= 4'h5;
          end
        end

        OUT_DATA: begin
          mii_rxd   <= shift_word[3:0];
          mii_rx_dv <= 1'b1;
        end

        default: begin
          mii_rxd   <= 4'h0;
          mii_rx_dv <= 1'b0;
        end
      endcase
    end
  end

endmodule
