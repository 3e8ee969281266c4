// Ring packet transmitter of one direction, sending queued frames from its transmit buffer.
module rnc_packet_ring_tx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        active,
  input  logic        tx_req,
  output logic [7:0]  tx_byte,
  input  logic [9:0]  wr_commit,    // first word after the last committed frame
  output logic [9:0]  rd_release,   // header word of the oldest frame still held
  output logic        buf_en,
  output logic [8:0]  buf_addr,
  input  logic [31:0] buf_rdata,
  output logic        ev_sent,
  output logic        ev_abort
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LEN_HI,
    SEND_LEN_LO,
    SEND_DATA
  } send_t;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_HEAD,
    LOAD_SIZE,
    LOAD_DONE
  } load_t;

  send_t       send_state;
  load_t       load_state;
  logic [10:0] length;
  logic [9:0]  fetch_ptr;
  logic [8:0]  words_left;
  logic [9:0]  end_ptr;
  logic [2:0]  read_valid;     // read pipeline, one bit per clock of latency
  logic [2:0]  read_head;
  logic [3:0][31:0] fifo;
  logic [1:0]  fifo_wr;
  logic [1:0]  fifo_rd;
  logic [2:0]  fifo_count;
  logic [2:0]  reserved;       // words held plus words in flight
  logic [1:0]  lane;
  logic [10:0] bytes_left;
  logic [31:0] head_word;
  logic [7:0]  head_byte;
  logic        ready;
  logic        abort;
  logic        finish;
  logic        release_frame;
  logic        pop;
  logic        push;
  logic        issue_head;
  logic        issue_data;
  logic [8:0]  rdata_words;
  logic        fetch_load;
  logic        length_load;
  logic        words_left_load;
  logic        end_load;
  logic        send_load;
  logic        fetch_clk;
  logic        length_clk;
  logic        words_left_clk;
  logic        end_clk;
  logic        release_clk;
  logic        send_clk;

  // FRAME CONTROL TERMS
  assign head_word     = fifo[fifo_rd];
  assign head_byte     = head_word[8*lane +: 8];
  assign ready         = (load_state == LOAD_DONE) && (fifo_count != 3'd0);
  assign abort         = !active && (send_state != SEND_IDLE);
  assign finish        = active && tx_req && (send_state == SEND_DATA) && (bytes_left == 11'd1);
  assign release_frame = abort | finish;
  assign pop           = active && tx_req && (send_state == SEND_DATA) && ((lane == 2'd3) || (bytes_left == 11'd1));
  assign push          = read_valid[2] & ~read_head[2];
  assign issue_head    = (load_state == LOAD_IDLE) && (rd_release != wr_commit);
  assign issue_data    = (load_state == LOAD_DONE) && (words_left != 9'd0) && (reserved != 3'd4) && !release_frame;
  assign rdata_words   = buf_rdata[10:2] + {8'd0, (buf_rdata[1:0] != 2'd0)};

  // LOAD CONDITIONS
  assign fetch_load      = issue_head | issue_data;
  assign length_load     = (load_state == LOAD_HEAD) && read_valid[2];
  assign words_left_load = length_load | issue_data | release_frame;
  assign end_load        = (load_state == LOAD_SIZE);
  assign send_load       = !active || tx_req;

  // BUFFER READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      read_valid <= '0;
      read_head  <= '0;
      buf_en     <= 1'b0;
    end else begin
      buf_en     <= 1'b0;
      read_valid <= {read_valid[1:0], issue_head | issue_data};
      read_head  <= {read_head[1:0], issue_head};

      case (load_state)
        LOAD_IDLE: begin
          if (issue_head) begin
            buf_en     <= 1'b1;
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
          if (issue_data) begin
            buf_en <= 1'b1;
          end
        end
      endcase

      // Reads still in flight belong to the frame just released, so they are
      // marked invalid and their data is dropped on arrival.
      if (release_frame) begin
        read_valid <= '0;
        load_state <= LOAD_IDLE;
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
    end else if (issue_head) begin
      buf_addr  <= rd_release[8:0];
      fetch_ptr <= rd_release + 10'd1;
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
      length <= buf_rdata[10:0];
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
    end else if (release_frame) begin
      words_left <= '0;
    end else if (length_load) begin
      words_left <= rdata_words;
    end else begin
      words_left <= words_left - 9'd1;
    end
  end

  // FRAME END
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
      end_ptr <= fetch_ptr + {1'b0, words_left};
    end
  end

  // RELEASE POINTER
  rnc_clock_gate u_release_gate (
    .clk     (clk),
    .en      (release_frame),
    .test_en (scan_en),
    .gclk    (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release <= '0;
    end else begin
      rd_release <= end_ptr;
    end
  end

  // PREFETCH FIFO
  // One gate per entry, so that a push clocks only the entry it writes.
  for (genvar i = 0; i < 4; i++) begin : g_fifo
    logic        fifo_load;
    logic        fifo_clk;
    logic [31:0] word;

    assign fifo_load = push && !release_frame && (fifo_wr == 2'(i));

    rnc_clock_gate u_fifo_gate (
      .clk     (clk),
      .en      (fifo_load),
      .test_en (scan_en),
      .gclk    (fifo_clk)
    );

    always_ff @(posedge fifo_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= buf_rdata;
      end
    end

    assign fifo[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
      reserved   <= '0;
    end else if (release_frame) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
      reserved   <= '0;
    end else begin
      if (push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
      reserved   <= reserved + {2'd0, issue_data} - {2'd0, pop};
    end
  end

  // BYTE SENDER
  rnc_clock_gate u_send_gate (
    .clk     (clk),
    .en      (send_load),
    .test_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      tx_byte    <= '0;
      lane       <= '0;
      bytes_left <= '0;
    end else if (!active) begin
      send_state <= SEND_IDLE;
      if (tx_req) begin
        tx_byte <= 8'h00;
      end
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (ready) begin
            tx_byte    <= 8'h7E;
            send_state <= SEND_LEN_HI;
          end else begin
            tx_byte <= 8'h00;
          end
        end

        SEND_LEN_HI: begin
          tx_byte    <= {5'd0, length[10:8]};
          send_state <= SEND_LEN_LO;
        end

        SEND_LEN_LO: begin
          tx_byte    <= length[7:0];
          bytes_left <= length;
          lane       <= '0;
          send_state <= SEND_DATA;
        end

        default: begin
          tx_byte    <= head_byte;
          lane       <= lane + 2'd1;
          bytes_left <= bytes_left - 11'd1;
          if (bytes_left == 11'd1) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // SEND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sent  <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      ev_sent  <= finish;
      ev_abort <= abort;
    end
  end

endmodule
