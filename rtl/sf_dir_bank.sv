// One directory bank of four ways held in two macros, each clocked only when it is accessed.
module sf_dir_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   ce,                // ways 0 and 1, ways 2 and 3
  input  logic [1:0]   we,
  input  logic [7:0]   row,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic clk_lo;
  logic clk_hi;

  // WAYS 0 AND 1
  sf_clock_gate u_cg_lo (
    .clk(clk),
    .enable(ce[0]),
    .scan_en(scan_en),
    .gclk(clk_lo)
  );

  sf_sram_256x128 u_sram_lo (
    .clk(clk_lo),
    .ce(ce[0]),
    .we(we[0]),
    .addr(row),
    .wdata(wdata[127:0]),
    .rdata(rdata[127:0])
  );

  // WAYS 2 AND 3
  sf_clock_gate u_cg_hi (
    .clk(clk),
    .enable(ce[1]),
    .scan_en(scan_en),
    .gclk(clk_hi)
  );

  sf_sram_256x128 u_sram_hi (
    .clk(clk_hi),
    .ce(ce[1]),
    .we(we[1]),
    .addr(row),
    .wdata(wdata[255:128]),
    .rdata(rdata[255:128])
  );

endmodule
