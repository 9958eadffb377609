lassign $argv out platform sdc threads
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT with SLVT allowed; the macro's Liberty comes last, because
# the first file sets the units.
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty {*}$libs
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# CELLS
# DFFHQx4 has no scan twin, latches and set/reset flops have none either, and
# the platform bars the fractional drives to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
# TRACKER_ENTRIES in the environment overrides the RTL's default, for trials.
set parameters {}
if {[info exists env(TRACKER_ENTRIES)]} {
  set parameters [list -parameter TRACKER_ENTRIES=$env(TRACKER_ENTRIES)]
}
read_rtl -top sf_slice {*}$parameters {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
# A line of the constraints that fails is only a warning here, so a file that
# set no clocks would leave every path untimed.
if {[llength [get_clocks *]] != 2} {
  error "the constraints define [llength [get_clocks *]] clocks, not clk and axi_clk"
}
set_dont_touch [get_cells -hierarchical *.u_icg]

# BUILD
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/sf_slice.v
