// Writes every directory row with invalid ways after a core reset.
module sf_init (
  input  logic       clk,
  input  logic       rst,
  output logic       busy,
  output logic       we,
  output logic [7:0] row
);

  logic       busy_q;
  logic       we_q;
  logic [7:0] row_q;
  logic       last_row;

  // Row only advances with a write, so reaching 255 means the last write.
  assign last_row = &row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b1;
      we_q <= 1'b0;
      row_q <= '0;
    end else begin
      busy_q <= busy_q & ~last_row;
      we_q <= busy_q & ~last_row;
      if (we_q) begin
        row_q <= row_q + 8'd1;
      end
    end
  end

  assign busy = busy_q;
  assign we = we_q;
  assign row = row_q;

endmodule
