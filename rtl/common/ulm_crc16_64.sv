// CRC-16/CCITT over BYTES bytes, byte 0 first, each byte MSB first
module ulm_crc16_64 #(
  parameter int BYTES = 8
) (
  input  logic [15:0]        crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc_out
);

  localparam int INPUTS = 16 + 8 * BYTES;

  // We unroll the bit-serial update at elaboration into one XOR mask per output bit,
  // so that each bit is a balanced XOR tree rather than a chain of 8*BYTES steps.
  // Mask bits 15:0 select crc_in and the bits above select data.
  localparam logic [INPUTS-1:0] ONE = {{(INPUTS - 1){1'b0}}, 1'b1};

  function automatic logic [16*INPUTS-1:0] crc_matrix();
    logic [INPUTS-1:0]    state [16];
    logic [INPUTS-1:0]    feedback;
    logic [16*INPUTS-1:0] matrix;
    for (int k = 0; k < 16; k++) begin
      state[k] = ONE << k;
    end
    for (int b = 0; b < BYTES; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = state[15] ^ (ONE << (16 + 8 * b + i));
        for (int k = 15; k > 0; k--) begin
          state[k] = state[k-1];
        end
        state[0] = feedback;
        state[5] ^= feedback;
        state[12] ^= feedback;
      end
    end
    for (int k = 0; k < 16; k++) begin
      matrix[k*INPUTS+:INPUTS] = state[k];
    end
    return matrix;
  endfunction

  localparam logic [16*INPUTS-1:0] MATRIX = crc_matrix();

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc_out[k] = ^({data, crc_in} & MATRIX[k*INPUTS+:INPUTS]);
    end
  end

endmodule
