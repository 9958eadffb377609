module block (clk,
    scan_en,
    enable,
    data,
    out);
 input clk;
 input scan_en;
 input enable;
 input data;
 output out;

 wire clknet_0_clk;
 wire gated_clk;
 wire clknet_0_gated_clk;
 wire data_buffered;
 wire hold_data;
 wire q_a;
 wire q_b;

 BUFx12f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 BUFx12f_ASAP7_75t_SL clkbuf_0_gated_clk (.A(gated_clk),
    .Y(clknet_0_gated_clk));
 SDFHx1_ASAP7_75t_L \u_flop_a.q$_DFF_P_  (.CLK(clknet_0_gated_clk),
    .QN(q_a),
    .D(data_buffered),
    .SE(scan_en),
    .SI(q_b));
 SDFHx1_ASAP7_75t_L \u_flop_b.q$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_b),
    .D(hold_data),
    .SE(scan_en),
    .SI(data));
 SDFHx1_ASAP7_75t_L spare_r0c6_dff_0 (.CLK(clknet_0_clk),
    .QN(),
    .D(1'b0),
    .SE(scan_en),
    .SI(q_a));
 fakeram_256x128 \u_bank.u_macro  (.rd_out(),
    .we_in(q_a),
    .ce_in(q_b),
    .clk(clknet_0_clk),
    .addr_in({q_a,
    q_b,
    q_a,
    q_b,
    q_a,
    q_b,
    q_a,
    q_b}),
    .wd_in({128{1'b0}}));
 BUFx2_ASAP7_75t_L hold1 (.A(data),
    .Y(hold_data));
 BUFx2_ASAP7_75t_L input1 (.A(data),
    .Y(data_buffered));
 NAND2x1_ASAP7_75t_L _1_ (.A(q_a),
    .B(q_b),
    .Y(out));
endmodule
