// SEC-DED decoder and corrector of one 64-bit directory way.
module sf_ecc_dec (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // COLUMN OF EACH DATA BIT
  // Data bit i gets the i-th number from 3 upwards that is not a power of two,
  // so the powers of two are left to check bits 0 to 5.
  function automatic logic [56:0][5:0] data_column_table();
    int index;
    data_column_table = '0;
    index = 0;
    for (int column = 3; column < 64; column++) begin
      if ((column & (column - 1)) != 0) begin
        data_column_table[index] = 6'(column);
        index++;
      end
    end
  endfunction

  localparam logic [56:0][5:0] COLUMN = data_column_table();

  logic [5:0] syndrome;
  logic       parity;

  // SYNDROME AND PARITY
  always_comb begin
    syndrome = code[62:57];
    for (int i = 0; i < 57; i++) begin
      syndrome ^= {6{code[i]}} & COLUMN[i];
    end
  end

  assign parity = ^code;

  // CORRECTION
  // Each data bit flips on its own syndrome value, without waiting for the
  // parity, because the data of an uncorrectable word is never used.
  for (genvar i = 0; i < 57; i++) begin : g_correct
    assign data[i] = code[i] ^ (syndrome == COLUMN[i]);
  end

  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != '0);

endmodule
