// Ring receiver: capture, frame alignment, lock and descrambling.
module rnc_ring_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] rxd_in,
  input  logic       sd,
  input  logic       master,
  output logic [7:0] s2_raw,
  output logic [7:0] s2_byte,
  output logic [9:0] s2_pos,
  output logic       s2_locked,
  output logic       ev_frame,
  output logic       ev_hdr_err,
  output logic       ev_lock_lost
);

  localparam logic [7:0] SYNC0 = 8'hF6;
  localparam logic [7:0] SYNC1 = 8'h28;
  // CRC-8 of the sync word F6 28, loaded when the pair is found while hunting
  localparam logic [7:0] CRC_SYNC = 8'hB2;

  typedef enum logic [1:0] {
    HUNT,
    FIRST,
    SECOND,
    LOCKED
  } state_t;

  logic [7:0] rxd_q;
  state_t     state;
  logic [9:0] pos;          // position of the byte in rxd_q
  logic [7:0] crc;
  logic [7:0] crc_next;
  logic       sync_ok;
  logic [1:0] bad_count;
  logic       master_act;
  logic [7:0] keystream;

  logic sync_found;
  logic header_end;
  logic header_good;
  logic payload;

  // STAGE 1 CAPTURE
  always_ff @(posedge clk) begin
    rxd_q <= rxd_in;
  end

  // HEADER CHECK
  assign sync_found  = (s2_raw == SYNC0) && (rxd_q == SYNC1);
  assign header_end  = (pos == 10'd7);
  assign header_good = sync_ok && (crc == rxd_q);
  assign payload     = |pos[9:3];

  rnc_crc8 u_crc (
    .crc_in  ((pos == 10'd0) ? 8'h00 : crc),
    .data    (rxd_q),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc     <= 8'h00;
      sync_ok <= 1'b0;
    end else if (state == HUNT) begin
      crc     <= CRC_SYNC;
      sync_ok <= 1'b1;
    end else if (pos == 10'd0) begin
      crc     <= crc_next;
      sync_ok <= (rxd_q == SYNC0);
    end else if (pos == 10'd1) begin
      crc     <= crc_next;
      sync_ok <= sync_ok && (rxd_q == SYNC1);
    end else if (!payload) begin
      crc     <= crc_next;
    end
  end

  // POSITION AND LOCK
  // A new timing master continues the locked receiver's count and switches to its
  // local frame at position 0, so no short frame is sent. Without lock it starts
  // at once from position 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HUNT;
      pos          <= 10'd0;
      bad_count    <= 2'd0;
      master_act   <= 1'b0;
      ev_frame     <= 1'b0;
      ev_hdr_err   <= 1'b0;
      ev_lock_lost <= 1'b0;
    end else begin
      ev_frame     <= 1'b0;
      ev_hdr_err   <= 1'b0;
      ev_lock_lost <= 1'b0;
      pos          <= pos + 10'd1;

      if (master_act) begin
        state <= HUNT;
        if (!master) begin
          master_act <= 1'b0;
        end
      end else if (master && (state != LOCKED)) begin
        master_act <= 1'b1;
        state      <= HUNT;
        pos        <= 10'd0;
      end else if (!sd) begin
        state        <= HUNT;
        ev_lock_lost <= (state == LOCKED);
      end else begin
        if (master && (pos == 10'd1023)) begin
          master_act <= 1'b1;
        end

        case (state)
          HUNT: begin
            if (sync_found) begin
              state <= FIRST;
              pos   <= 10'd2;
            end
          end
          FIRST: begin
            if (header_end) begin
              state <= header_good ? SECOND : HUNT;
            end
          end
          SECOND: begin
            if (header_end) begin
              state     <= header_good ? LOCKED : HUNT;
              bad_count <= 2'd0;
            end
          end
          default: begin
            if (header_end && header_good) begin
              bad_count <= 2'd0;
              ev_frame  <= 1'b1;
            end else if (header_end) begin
              bad_count  <= bad_count + 2'd1;
              ev_hdr_err <= 1'b1;
              if (bad_count == 2'd2) begin
                state        <= HUNT;
                ev_lock_lost <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // DESCRAMBLER
  rnc_scrambler u_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (header_end),
    .keystream (keystream)
  );

  // STAGE 2 BYTE
  always_ff @(posedge clk) begin
    s2_raw <= rxd_q;
    if (master_act) begin
      s2_byte <= 8'h00;
    end else if ((state == LOCKED) && payload) begin
      s2_byte <= rxd_q ^ keystream;
    end else begin
      s2_byte <= rxd_q;
    end
  end

  // STAGE 2 TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_pos    <= 10'd0;
      s2_locked <= 1'b0;
    end else begin
      s2_pos    <= pos;
      s2_locked <= master_act || (state == LOCKED);
    end
  end

endmodule
