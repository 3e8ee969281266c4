// One-byte update of the control message CRC-16 (polynomial 0x1021, MSB first).
module rnc_ctrl_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  always_comb begin
    crc_out = crc_in ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      if (crc_out[15]) begin
        crc_out = {crc_out[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_out = {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
