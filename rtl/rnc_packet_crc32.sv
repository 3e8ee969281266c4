// CRC-32 (IEEE 802.3, reflected) step over one nibble or one byte.
module rnc_packet_crc32 #(
  parameter int WIDTH = 8
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // BIT-SERIAL UNROLL
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < WIDTH; i++) begin
      crc_out = {1'b0, crc_out[31:1]} ^ ({32{crc_out[0] ^ data[i]}} & POLY);
    end
  end

endmodule
