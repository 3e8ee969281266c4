// Host frame receiver on the MII transmit pins, queuing good frames for the ring.
module rnc_packet_mii_rx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mii_rise,
  input  logic [3:0]  mii_txd,
  input  logic        mii_tx_en,
  input  logic        mii_tx_er,
  input  logic        tx_dir,
  input  logic [9:0]  rd_release_f,
  input  logic [9:0]  rd_release_r,
  output logic [9:0]  wr_commit_f,
  output logic [9:0]  wr_commit_r,
  output logic        buf_en_f,
  output logic        buf_en_r,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic [3:0]  buf_lanes,
  output logic        ev_bad,
  output logic        ev_ovf
);

  localparam logic [10:0] MIN_LEN = 11'd64;
  localparam logic [10:0] MAX_LEN = 11'd1518;
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD
  } state_t;

  state_t      state;
  logic [3:0]  txd_q;
  logic        tx_en_q;
  logic        tx_er_q;
  logic        sample;
  logic        dir;
  logic [3:0]  low_nibble;
  logic        high_phase;
  logic [10:0] byte_count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        error_seen;
  logic        too_long;
  logic        overflow;
  logic [9:0]  word_ptr;
  logic [1:0]  lane;
  logic [9:0]  end_ptr;
  logic        commit_pending;
  logic [9:0]  commit_ptr;
  logic [9:0]  release_ptr;
  logic        space_ok;
  logic        frame_bad;
  logic        frame_start;
  logic        nibble;
  logic        byte_done;
  logic        data_write;
  logic        crc_load;
  logic        count_load;
  logic        word_load;
  logic        end_load;
  logic        write_load;
  logic        commit_f_load;
  logic        commit_r_load;
  logic        crc_clk;
  logic        count_clk;
  logic        word_clk;
  logic        end_clk;
  logic        write_clk;
  logic        commit_f_clk;
  logic        commit_r_clk;

  // PIN SAMPLING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd_q   <= '0;
      tx_en_q <= 1'b0;
      tx_er_q <= 1'b0;
      sample  <= 1'b0;
    end else begin
      sample <= mii_rise;
      if (mii_rise) begin
        txd_q   <= mii_txd;
        tx_en_q <= mii_tx_en;
        tx_er_q <= mii_tx_er;
      end
    end
  end

  // CRC AND SPACE TERMS
  rnc_packet_crc32 #(
    .WIDTH (4)
  ) u_crc (
    .crc_in  (crc),
    .data    (txd_q),
    .crc_out (crc_next)
  );

  assign commit_ptr  = dir ? wr_commit_r : wr_commit_f;
  assign release_ptr = dir ? rd_release_r : rd_release_f;
  assign space_ok    = ((word_ptr - release_ptr) < 10'd512);
  assign frame_bad   = error_seen | high_phase | too_long | (byte_count < MIN_LEN) | (crc != RESIDUE);

  // LOAD CONDITIONS
  assign frame_start   = sample && (state == PREAMBLE) && tx_en_q && (txd_q == 4'hD);
  assign nibble        = sample && (state == DATA) && tx_en_q;
  assign byte_done     = nibble && high_phase && (byte_count != MAX_LEN);
  assign data_write    = byte_done && !overflow && space_ok;
  assign crc_load      = frame_start | nibble;
  assign count_load    = frame_start | byte_done;
  assign word_load     = frame_start | (byte_done && (lane == 2'd3));
  assign end_load      = sample && (state == DATA) && !tx_en_q && !frame_bad && !overflow;
  assign write_load    = end_load | data_write;
  assign commit_f_load = commit_pending && !dir;
  assign commit_r_load = commit_pending && dir;

  // FRAME PARSER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      dir            <= 1'b0;
      low_nibble     <= '0;
      high_phase     <= 1'b0;
      error_seen     <= 1'b0;
      too_long       <= 1'b0;
      overflow       <= 1'b0;
      commit_pending <= 1'b0;
      buf_en_f       <= 1'b0;
      buf_en_r       <= 1'b0;
      ev_bad         <= 1'b0;
      ev_ovf         <= 1'b0;
    end else begin
      buf_en_f       <= 1'b0;
      buf_en_r       <= 1'b0;
      commit_pending <= 1'b0;
      ev_bad         <= 1'b0;
      ev_ovf         <= 1'b0;

      if (sample) begin
        case (state)
          IDLE: begin
            if (tx_en_q) begin
              dir        <= tx_dir;
              error_seen <= tx_er_q;
              state      <= (txd_q == 4'h5) ? PREAMBLE : DISCARD;
            end
          end

          PREAMBLE: begin
            error_seen <= error_seen | tx_er_q;
            if (!tx_en_q) begin
              ev_bad <= 1'b1;
              state  <= IDLE;
            end else if (txd_q == 4'hD) begin
              high_phase <= 1'b0;
              too_long   <= 1'b0;
              overflow   <= 1'b0;
              state      <= DATA;
            end else if (txd_q != 4'h5) begin
              state <= DISCARD;
            end
          end

          DATA: begin
            if (!tx_en_q) begin
              state <= IDLE;
              if (frame_bad) begin
                ev_bad <= 1'b1;
              end else if (overflow) begin
                ev_ovf <= 1'b1;
              end else begin
                buf_en_f       <= ~dir;
                buf_en_r       <= dir;
                commit_pending <= 1'b1;
              end
            end else begin
              error_seen <= error_seen | tx_er_q;
              high_phase <= ~high_phase;
              if (!high_phase) begin
                low_nibble <= txd_q;
              end else if (byte_count == MAX_LEN) begin
                too_long <= 1'b1;
              end else begin
                if (!overflow && space_ok) begin
                  buf_en_f <= ~dir;
                  buf_en_r <= dir;
                end else begin
                  overflow <= 1'b1;
                end
              end
            end
          end

          default: begin
            if (!tx_en_q) begin
              ev_bad <= 1'b1;
              state  <= IDLE;
            end
          end
        endcase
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

  // BYTE COUNT
  rnc_clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_load),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      lane       <= '0;
    end else if (frame_start) begin
      byte_count <= '0;
      lane       <= '0;
    end else begin
      byte_count <= byte_count + 11'd1;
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
    end else if (frame_start) begin
      word_ptr <= commit_ptr + 10'd1;
    end else begin
      word_ptr <= word_ptr + 10'd1;
    end
  end

  // FRAME END POINTER
  rnc_clock_gate u_end_gate (
    .clk     (clk),
    .en      (end_load),
    .test_en (scan_en),
    .gclk    (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_ptr <= '0;
    end else begin
      end_ptr <= (lane == 2'd0) ? word_ptr : word_ptr + 10'd1;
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
    end else if (end_load) begin
      buf_addr  <= commit_ptr[8:0];
      buf_wdata <= {21'd0, byte_count};
      buf_lanes <= 4'b1111;
    end else begin
      buf_addr  <= word_ptr[8:0];
      buf_wdata <= {4{txd_q, low_nibble}};
      buf_lanes <= 4'b0001 << lane;
    end
  end

  // COMMIT POINTERS
  // Published after the length word is written.
  rnc_clock_gate u_commit_f_gate (
    .clk     (clk),
    .en      (commit_f_load),
    .test_en (scan_en),
    .gclk    (commit_f_clk)
  );

  always_ff @(posedge commit_f_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_commit_f <= '0;
    end else begin
      wr_commit_f <= end_ptr;
    end
  end

  rnc_clock_gate u_commit_r_gate (
    .clk     (clk),
    .en      (commit_r_load),
    .test_en (scan_en),
    .gclk    (commit_r_clk)
  );

  always_ff @(posedge commit_r_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_commit_r <= '0;
    end else begin
      wr_commit_r <= end_ptr;
    end
  end

endmodule
