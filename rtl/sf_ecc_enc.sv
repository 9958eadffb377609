// SEC-DED encoder of one 57-bit directory way.
module sf_ecc_enc (
  input  logic [56:0] data,
  output logic [63:0] code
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

  logic [5:0] check;
  logic       parity;

  // CHECK BITS 0 TO 5
  always_comb begin
    check = '0;
    for (int i = 0; i < 57; i++) begin
      check ^= {6{data[i]}} & COLUMN[i];
    end
  end

  // OVERALL PARITY, CHECK BIT 6
  assign parity = ^{check, data};

  assign code = {parity, check, data};

endmodule
