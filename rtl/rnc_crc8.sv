// One-byte update of the header CRC-8 (polynomial 0x07, MSB first).
module rnc_crc8 (
  input  logic [7:0] crc_in,
  input  logic [7:0] data,
  output logic [7:0] crc_out
);

  always_comb begin
    crc_out = crc_in ^ data;
    for (int i = 0; i < 8; i++) begin
      if (crc_out[7]) begin
        crc_out = {crc_out[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc_out = {crc_out[6:0], 1'b0};
      end
    end
  end

endmodule
