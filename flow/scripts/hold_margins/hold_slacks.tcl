set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set output_dir $::env(OUT)
file mkdir $output_dir
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)
set ::clock_tree_built 1
source $platform/setRC.tcl

# PARASITICS
# PARASITICS is a SPEF file, "extract" or "placement". The constraints are
# read after the wires, because the port budgets count from the registers' mean
# clock arrival, which the wires move. Estimates need the clocks first, to tell
# the tree's nets, as the clock-tree stage prices them.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_dir/extracted.spef
  read_spef $output_dir/extracted.spef
} else {
  read_spef $parasitics
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}
report_parasitic_annotation

# CASES
# Each case starts from the constraints as read: the driving cell of the
# inputs on the clock pins, no chip clock ahead of them, the mode's derates
# and pessimism removal on. A case may then change:
#   driver, load   the cell and the extra wire load (fF) at both clock pins
#   insertion      chip clock insertion ahead of both pins (ps), early and
#                  late by the derate below, so pessimism removal can take
#                  it back where launch and capture share it
#   axi_skew       axi_clk's pin later than clk's (ps)
#   derate         early and late derate of cells and wires, as a fraction
#   crpr           pessimism removal on (1) or off (0)
set clock_ports [get_ports {clk axi_clk}]
proc apply_case {settings} {
  foreach key [dict keys $settings] {
    if {$key ni {driver load insertion axi_skew derate crpr}} {
      error "unknown case setting $key"
    }
  }
  set driver BUFx2_ASAP7_75t_L
  set load 0
  set insertion 0.0
  set axi_skew 0.0
  set derate 0.05
  set crpr 1
  dict with settings {}
  set_driving_cell -lib_cell $driver -pin Y $::clock_ports
  set_load -pin_load $load $::clock_ports
  foreach clock {clk axi_clk} {
    set late [expr {$insertion * (1 + $derate)}]
    set early [expr {$insertion * (1 - $derate)}]
    if {$clock eq "axi_clk"} {
      set late [expr {$late + $axi_skew}]
      set early [expr {$early + $axi_skew}]
    }
    set_clock_latency -source -late $late [get_clocks $clock]
    set_clock_latency -source -early $early [get_clocks $clock]
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early [expr {1 - $derate}] $kind
    set_timing_derate -late [expr {1 + $derate}] $kind
  }
  set ::sta_crpr_enabled $crpr
}

# STARTS
# The macros are clocked by clk, and all_registers leaves them out.
set macros [get_cells -hierarchical -filter {ref_name == fakeram_256x128}]
if {[llength $macros] != 8} {
  error "[llength $macros] macros, not 8"
}
set start_groups [list register [concat [all_registers -clock clk] $macros] \
  register [all_registers -clock axi_clk] port [all_inputs]]

set cases [expr {[info exists ::env(CASES)] ? $::env(CASES) : {sdc {}}}]
foreach {case settings} $cases {
  apply_case $settings

  # CLOCK PINS
  foreach port {clk axi_clk} {
    set pin [get_ports $port]
    puts [format "SLEW %s %s %s rising early %.1f late %.1f ps" $corner $case $port \
      [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
  }

  # EVERY HOLD END
  # One path for each end, for each pair of launch and capture clocks and
  # apart for paths from registers and from input ports, since the worst path
  # of an end would otherwise hide the others.
  set file [open $output_dir/$case.tsv w]
  puts $file "endpoint\tslack_ps\tstartpoint\tstart_kind\tlaunch_clock\tcapture_clock"
  set count 0
  foreach capture {clk axi_clk} {
    foreach {start_kind starts} $start_groups {
      set paths [find_timing_paths -path_delay min -from $starts -to [get_clocks $capture] \
        -group_path_count 10000000 -endpoint_path_count 1]
      foreach path $paths {
        puts $file [format "%s\t%.3f\t%s\t%s\t%s\t%s" [get_full_name [get_property $path endpoint]] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] $start_kind \
          [get_full_name [get_property $path startpoint_clock]] $capture]
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    error "case $case: no hold paths"
  }
  puts [format "HOLD %s %s worst %.3f ps over %d ends and clock pairs" $corner $case \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $count]
}
puts "HOLD SLACKS DONE"
