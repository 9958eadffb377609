`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;          // shift clock, both domains
  localparam int  TAIL = 64;              // cycles shifted beyond the longest chain
  localparam int  CYCLES = LONGEST + TAIL;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axi_clk = ~axi_clk;

  sf_slice dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .req0_valid(1'b0),
    .req0_ready(),
    .req0_data('0),
    .req1_valid(1'b0),
    .req1_ready(),
    .req1_data('0),
    .req2_valid(1'b0),
    .req2_ready(),
    .req2_data('0),
    .req3_valid(1'b0),
    .req3_ready(),
    .req3_data('0),
    .ord_valid(),
    .ord_data(),
    .ord_credit(1'b0),
    .rsp0_valid(1'b0),
    .rsp0_ready(),
    .rsp0_data('0),
    .rsp1_valid(1'b0),
    .rsp1_ready(),
    .rsp1_data('0),
    .home_valid(),
    .home_ready(1'b0),
    .home_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERNS, SHIFT AND COMPARE
  // A different pseudo-random sequence goes into every chain, so that a chain
  // that ends at another chain's output is seen. Bit n enters at rising edge n
  // and leaves a chain of L flip-flops after edge n + L - 1, inverted once for
  // every flip-flop and inverter on the way.
  logic [CYCLES-1:0] pattern [16];
  int checked [16];
  int wrong [16];
  int first_wrong [16];

  initial begin
    logic [31:0] state;
    bit passed;

    for (int chain = 0; chain < 16; chain++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
      scan_in[chain] = pattern[chain][0];
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
        if (cycle + 1 < CYCLES) scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    passed = 1'b1;
    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong, first at cycle %0d",
               chain, LENGTH[chain], checked[chain], wrong[chain], first_wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < TAIL) passed = 1'b0;
    end
    $display("SCAN %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
