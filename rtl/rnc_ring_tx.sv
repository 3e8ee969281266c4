// Ring transmitter: header regeneration, scrambling and the output register.
module rnc_ring_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] s2_raw,
  input  logic [7:0] s3_byte,
  input  logic [9:0] s3_pos,
  input  logic       s3_valid,
  input  logic       bypass,
  input  logic       master,
  input  logic       test_mode,
  input  logic [7:0] scan_out,
  output logic [7:0] txd,
  output logic [7:0] txd_q
);

  localparam logic [7:0] SYNC0 = 8'hF6;
  localparam logic [7:0] SYNC1 = 8'h28;

  logic [7:0] s3_raw;
  logic [7:0] s4;
  logic [7:0] frame_count;
  logic [7:0] header_byte;
  logic [7:0] crc;
  logic [7:0] crc_next;
  logic [7:0] keystream;
  logic [7:0] framed;
  logic       header_master;
  logic       header_master_q;

  // STAGE 3 RAW DELAY
  always_ff @(posedge clk) begin
    s3_raw <= s2_raw;
  end

  // HEADER
  // The role is sampled at position 0 and held, so a role change never splits a header.
  assign header_master = (s3_pos == 10'd0) ? master : header_master_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_master_q <= 1'b0;
    end else begin
      header_master_q <= header_master;
    end
  end

  always_comb begin
    case (s3_pos[2:0])
      3'd0:    header_byte = header_master ? SYNC0 : s3_byte;
      3'd1:    header_byte = header_master ? SYNC1 : s3_byte;
      3'd2:    header_byte = header_master ? frame_count : s3_byte;
      3'd3:    header_byte = header_master ? 8'h00 : s3_byte + 8'd1;
      default: header_byte = header_master ? 8'h00 : s3_byte;
    endcase
  end

  rnc_crc8 u_crc (
    .crc_in  ((s3_pos == 10'd0) ? 8'h00 : crc),
    .data    (header_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 8'h00;
    end else if (s3_pos[9:3] == 7'd0) begin
      crc <= crc_next;
    end
  end

  // FRAME COUNT
  // Held at 0 until the master's frames are valid, so the first one sent carries 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 8'h00;
    end else if (!(header_master && s3_valid)) begin
      frame_count <= 8'h00;
    end else if (s3_pos == 10'd7) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // SCRAMBLER
  rnc_scrambler u_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (s3_pos == 10'd7),
    .keystream (keystream)
  );

  // STAGE 4 FRAME
  always_comb begin
    if (s3_pos[9:3] != 7'd0) begin
      framed = s3_byte ^ keystream;
    end else if (s3_pos[2:0] == 3'd7) begin
      framed = crc;
    end else begin
      framed = header_byte;
    end
  end

  always_ff @(posedge clk) begin
    s4 <= bypass ? s3_raw : framed;
  end

  // STAGE 5 OUTPUT
  always_ff @(posedge clk) begin
    txd_q <= s4;
  end

  for (genvar i = 0; i < 8; i++) begin : g_scan_mux
    rnc_test_mux u_test_mux (
      .func_in   (txd_q[i]),
      .test_in   (scan_out[i]),
      .test_mode (test_mode),
      .out       (txd[i])
    );
  end

endmodule
