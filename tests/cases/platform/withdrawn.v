// A netlist that still names the withdrawn 256x256 macro; linking it must fail.
module withdrawn (clk, addr, wdata, rdata);
  input clk;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;
  fakeram7_256x256 u_macro (.clk(clk), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
endmodule
