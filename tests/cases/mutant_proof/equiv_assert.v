// A matched point as an assertion, for the first cycles after one state.
(* techmap_celltype = "$equiv" *)
module equiv_assert (
  input  A,
  input  B,
  output Y
);

  wire same = A == B;

  assign Y = A;

  \$assert _TECHMAP_REPLACE_ (
    .A(same),
    .EN(1'b1)
  );

endmodule
