source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 100 MHz from a common zero.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# Shift mode holds the scan enable on, and the test mode that lets the reset
# pins drive the registers past their pipelines.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets off while it shifts. Under test_mode they pass
# their pipelines, so a reset that moved would reach the ready outputs without
# a register between.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLK: EVERY CORE PORT AT HALF THE PERIOD
# Chains 0 to 14 hold the clk flip-flops and chain 15 the axi_clk ones.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core [at_mean_arrival clk]
set core_inputs [get_ports [concat {req*_valid req*_data[*] rsp*_valid rsp*_data[*] home_ready ord_credit rst_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {req*_ready rsp*_ready home_valid home_data[*] ord_valid ord_data[*]} $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI_CLK: EVERY AXI PORT AT HALF THE PERIOD
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_rst_n scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[15]}]
set_input_delay {*}$axi -max 5000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The directory macro has only a typical view, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
