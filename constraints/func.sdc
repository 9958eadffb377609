source /opt/signoff/sdc.tcl

# GRADE
# One file serves both speed grades. The core clock's period in ps comes from
# SF_CLK_PERIOD_PS (1250 at 800 MHz, 1000 at 1 GHz), and every budget below is
# a share of its clock's period, so the grades cannot drift apart.
if {![info exists ::env(SF_CLK_PERIOD_PS)]} {
  error "func.sdc: SF_CLK_PERIOD_PS must give the core clock's period in ps"
}
set clk_period $::env(SF_CLK_PERIOD_PS)
set axi_period [expr {2 * $clk_period}]

# CLOCKS
# axi_clk is divided outside from the source of clk and rises with every second
# clk edge, so both are timed as one synchronous pair from a common zero.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# Functional mode holds scan shift and the test bypass of the reset pipelines off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLK: ORDERED NETWORK, AGAINST THE CLOCK PIN
set ord_inputs [get_ports ord_credit]
set ord_outputs [get_ports {ord_valid ord_data[*]}]
set_input_delay -clock clk -max [expr {0.652 * $clk_period}] $ord_inputs
set_input_delay -clock clk -min 0 $ord_inputs
set_output_delay -clock clk -max [expr {0.652 * $clk_period}] $ord_outputs
set_output_delay -clock clk -min 0 $ord_outputs

# CLK: REQUEST PORTS
set core [at_mean_arrival clk]
set req_inputs [get_ports {req*_valid req*_data[*]}]
set req_outputs [get_ports req*_ready]
set_input_delay {*}$core -max [expr {0.448 * $clk_period}] $req_inputs
set_input_delay {*}$core -min 0 $req_inputs
set_output_delay {*}$core -max [expr {0.448 * $clk_period}] $req_outputs
set_output_delay {*}$core -min 0 $req_outputs

# CLK: RESPONSE CHANNELS
set rsp_inputs [get_ports {rsp*_valid rsp*_data[*]}]
set rsp_outputs [get_ports rsp*_ready]
set_input_delay {*}$core -max [expr {0.448 * $clk_period}] $rsp_inputs
set_input_delay {*}$core -min 0 $rsp_inputs
set_output_delay {*}$core -max [expr {0.448 * $clk_period}] $rsp_outputs
set_output_delay {*}$core -min 0 $rsp_outputs

# CLK: HOME AGENT
set home_inputs [get_ports home_ready]
set home_outputs [get_ports {home_valid home_data[*]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $home_inputs
set_input_delay {*}$core -min 0 $home_inputs
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $home_outputs
set_output_delay {*}$core -min 0 $home_outputs

# CLK: RESET, TEST AND SCAN
# Chains 0 to 14 hold the clk flip-flops and chain 15 the axi_clk ones.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_misc_inputs [get_ports [concat rst_n scan_en test_mode $core_scan_in]]
set core_misc_outputs [get_ports $core_scan_out]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $core_misc_inputs
set_input_delay {*}$core -min 0 $core_misc_inputs
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $core_misc_outputs
set_output_delay {*}$core -min 0 $core_misc_outputs

# AXI_CLK: AXI4-LITE SLAVE
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max [expr {0.4 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.4 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# AXI_CLK: RESET AND SCAN
set axi_misc_inputs [get_ports {axi_rst_n scan_in[15]}]
set axi_misc_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$axi -max [expr {0.5 * $axi_period}] $axi_misc_inputs
set_input_delay {*}$axi -min 0 $axi_misc_inputs
set_output_delay {*}$axi -max [expr {0.5 * $axi_period}] $axi_misc_outputs
set_output_delay {*}$axi -min 0 $axi_misc_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The directory macro has only a typical view, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
