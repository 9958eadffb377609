// Two-stage pipeline that brings a synchronous reset pin to its clock domain.
module sf_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_early
);

  // The first stage has no reset and stays a plain flop in scan, so the pin
  // keeps control of the domain while the chains shift.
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
