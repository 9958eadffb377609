// Two-stage pipeline that brings a synchronous reset pin to its clock domain.
module sf_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_early
);

  // first_q is the one flop left out of the scan chains, found by its name.
  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= ~rst_in_n;
    second_q <= first_q;
  end

  // TEST BYPASS
  assign rst_early = test_mode ? ~rst_in_n : first_q;
  assign rst_out = test_mode ? ~rst_in_n : second_q;

endmodule
