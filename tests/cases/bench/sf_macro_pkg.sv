`timescale 1ns/1ps

package sf_macro_pkg;

  // VERDICT
  int errors = 0;
  bit own_verdict = 1'b0;                  // a bench of this folder prints the verdict, so the monitors stay quiet

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s", text);
  endfunction

  // MACRO PINS
  // Macro m is bank m / 2, low (ways 0 and 1) for even m and high for odd m. The monitors fill these in, and
  // stored holds what each macro was last written with, row by row.
  int monitors [4] = '{default: 0};
  longint edges [8] = '{default: 0};
  longint writes [8] = '{default: 0};
  longint reads [8] = '{default: 0};
  realtime write_time [8] = '{default: -1.0};
  bit [127:0] stored [8][256];
  bit known [8][256];

  function automatic string macro_name(int m);
    if (m % 2 == 0) return $sformatf("bank %0d low macro", m / 2);
    return $sformatf("bank %0d high macro", m / 2);
  endfunction

  // Initialization writes one row of all eight macros in each cycle, and a serialization writes one bank
  function automatic bit all_written(realtime at);
    foreach (write_time[m]) if (write_time[m] != at) return 1'b0;
    return 1'b1;
  endfunction

  // SEC-DED CODE
  // Data bit i takes the i-th number from 3 to 63 that is not a power of two as its column.
  function automatic bit [63:0] encode(bit [56:0] data);
    bit [6:0] check = '0;
    int column = 3;
    for (int i = 0; i < 57; i++) begin
      while ((column & (column - 1)) == 0) column++;
      for (int j = 0; j < 6; j++) if (column[j] && data[i]) check[j] = !check[j];
      column++;
    end
    check[6] = ^{check[5:0], data};
    return {check, data};
  endfunction

  function automatic bit clean(bit [63:0] code);
    return encode(code[56:0]) == code;
  endfunction

  // A way's data bits: tag, state, nru, sharers, reserved
  function automatic bit [56:0] way_data(bit [35:0] tag, bit [1:0] state, bit nru, bit [15:0] sharers);
    return {2'b00, sharers, nru, state, tag};
  endfunction

endpackage
