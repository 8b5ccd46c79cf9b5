// CRC24 of the link bursts, split into a data term and a state term.
package crc24_pkg;

  import lar_pkg::*;

  // One bit of the serial definition, data taken from bit 255 down
  function automatic logic [23:0] crc24_bit_step(
    input logic [23:0] crc,
    input logic        data_bit
  );
    logic feedback;
    feedback = crc[23] ^ data_bit;
    return {crc[22:0], 1'b0} ^ (feedback ? CRC24_POLY : 24'd0);
  endfunction

  // XOR masks of the parallel form, one row per CRC bit
  function automatic logic [23:0][WORD_BITS-1:0] crc24_data_masks();
    logic [23:0][WORD_BITS-1:0] masks;
    logic [23:0]                column;
    masks = '0;
    column = CRC24_POLY;
    for (int j = 0; j < WORD_BITS; j++) begin
      for (int i = 0; i < 24; i++) begin
        masks[i][j] = column[i];
      end
      column = crc24_bit_step(column, 1'b0);
    end
    return masks;
  endfunction

  function automatic logic [23:0][23:0] crc24_state_masks();
    logic [23:0][23:0] masks;
    logic [23:0]       column;
    masks = '0;
    for (int k = 0; k < 24; k++) begin
      column = 24'd1 << k;
      for (int step = 0; step < WORD_BITS; step++) begin
        column = crc24_bit_step(column, 1'b0);
      end
      for (int i = 0; i < 24; i++) begin
        masks[i][k] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [23:0][WORD_BITS-1:0] CRC24_DATA_MASK  = crc24_data_masks();
  localparam logic [23:0][23:0]          CRC24_STATE_MASK = crc24_state_masks();

  // The code is linear, so one word step is the XOR of the data term of the word
  // and the state term of the register before it.

  // Contribution of one word to a register that starts at zero
  function automatic logic [23:0] crc24_data_term(
    input logic [WORD_BITS-1:0] data
  );
    logic [23:0] term;
    for (int i = 0; i < 24; i++) begin
      term[i] = ^(data & CRC24_DATA_MASK[i]);
    end
    return term;
  endfunction

  // Register after one word of zeros
  function automatic logic [23:0] crc24_state_term(
    input logic [23:0] crc
  );
    logic [23:0] term;
    for (int i = 0; i < 24; i++) begin
      term[i] = ^(crc & CRC24_STATE_MASK[i]);
    end
    return term;
  endfunction

endpackage
