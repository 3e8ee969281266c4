// Payload keystream generator, eight LFSR steps per byte.
module rnc_scrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,   // next byte is position 8
  output logic [7:0] keystream
);

  logic [14:0] state;

  // KEYSTREAM
  // Bit 7 is the first step's output, s[14] ^ s[13].
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keystream[7-i] = state[14-i] ^ state[13-i];
    end
  end

  // STATE
  // Eight steps shift the keystream byte in below the seven lowest state bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 15'h7FFF;
    end else if (restart) begin
      state <= 15'h7FFF;
    end else begin
      state <= {state[6:0], keystream};
    end
  end

endmodule
