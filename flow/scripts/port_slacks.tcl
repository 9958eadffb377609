# Worst setup and hold slack of each port group on the routed block, at one
# corner, with the functional constraints of the grade that SF_CLK_PERIOD_PS
# gives, for the integration notes.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)

# The constraints take the register nearest the clock's mean arrival as the
# ports' reference, so the wires are read first, as sign-off reads them.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set inputs {
  req*_data req*_valid rsp*_data rsp*_valid home_ready ord_credit s_axi_* rst_n axi_rst_n scan_in*
}
set outputs {
  req*_ready rsp*_ready home_valid home_data* ord_valid ord_data* s_axi_* scan_out*
}

# The worst path of a group, or "-" where none is timed
proc worst {delay direction ports} {
  set paths [find_timing_paths -path_delay $delay -$direction $ports -group_path_count 1]
  if {[llength $paths] == 0} { return "-" }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

foreach pattern $inputs {
  set ports [get_ports -quiet $pattern -filter "direction == input"]
  puts [format "PORT %s %s input %-12s setup %8s hold %8s" $corner $::env(SF_CLK_PERIOD_PS) $pattern \
    [worst max from $ports] [worst min from $ports]]
}
foreach pattern $outputs {
  set ports [get_ports -quiet $pattern -filter "direction == output"]
  puts [format "PORT %s %s output %-12s setup %8s hold %8s" $corner $::env(SF_CLK_PERIOD_PS) $pattern \
    [worst max to $ports] [worst min to $ports]]
}
