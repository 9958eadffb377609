`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 1.25;
  localparam int  SETTLE = 5;             // clk edges until both resets have acted (the third of axi_clk)
  localparam int  RESET_CYCLES = 12;
  localparam int  RUN_CYCLES = 400;       // sf_init takes 256

  // CLOCKS
  // axi_clk rises with every second rising edge of clk, in the same time step.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // DESIGN WITH IDLE INPUTS
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [3:0]  req_ready;
  logic [1:0]  rsp_ready;
  logic        ord_valid;
  logic        home_valid;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;
  logic [15:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .req0_valid(1'b0),
    .req0_ready(req_ready[0]),
    .req0_data('0),
    .req1_valid(1'b0),
    .req1_ready(req_ready[1]),
    .req1_data('0),
    .req2_valid(1'b0),
    .req2_ready(req_ready[2]),
    .req2_data('0),
    .req3_valid(1'b0),
    .req3_ready(req_ready[3]),
    .req3_data('0),
    .ord_valid(ord_valid),
    .ord_data(),
    .ord_credit(1'b0),
    .rsp0_valid(1'b0),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data('0),
    .rsp1_valid(1'b0),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data('0),
    .home_valid(home_valid),
    .home_ready(1'b0),
    .home_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(wready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_araddr('0),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled in the middle of every clk cycle. The inputs change a quarter cycle
  // later, away from both edges.
  int failures;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    if ($isunknown(rsp_ready)) names = {names, " rsp_ready"};
    if ($isunknown(ord_valid)) names = {names, " ord_valid"};
    if ($isunknown(home_valid)) names = {names, " home_valid"};
    if ($isunknown(awready)) names = {names, " s_axi_awready"};
    if ($isunknown(wready)) names = {names, " s_axi_wready"};
    if ($isunknown(bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(arready)) names = {names, " s_axi_arready"};
    if ($isunknown(rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  task automatic check(input string phase, input int cycles);
    string names;
    int unknown = 0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      names = unknown_outputs();
      if (names != "") begin
        unknown++;
        if (unknown <= 3) $display("unknown in cycle %0d of %s:%s", cycle, phase, names);
      end
    end
    $display("%s: %0d cycles checked, %0d unknown", phase, cycles, unknown);
    failures += unknown;
    #(PERIOD / 4);
  endtask

  // RESET SEQUENCE
  // Both resets from power-on, then each alone, every one followed by a run
  // with idle inputs. A reset alone is checked from its first cycle, since the
  // design is known when it starts.
  initial begin
    repeat (SETTLE) @(posedge clk);
    check("power-on reset", RESET_CYCLES - SETTLE);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    check("after power-on", RUN_CYCLES);

    rst_n = 1'b0;
    check("core reset", RESET_CYCLES);
    rst_n = 1'b1;
    check("after core reset", RUN_CYCLES);

    axi_rst_n = 1'b0;
    check("axi reset", RESET_CYCLES);
    axi_rst_n = 1'b1;
    check("after axi reset", RUN_CYCLES);

    $display("XCHECK %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
