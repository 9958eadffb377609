// One directory bank of four ways held in two macros read in parallel.
module sf_dir_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   row,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // WAYS 0 AND 1
  sf_sram_256x128 u_sram_lo (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(row),
    .wdata(wdata[127:0]),
    .rdata(rdata[127:0])
  );

  // WAYS 2 AND 3
  sf_sram_256x128 u_sram_hi (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(row),
    .wdata(wdata[255:128]),
    .rdata(rdata[255:128])
  );

endmodule
