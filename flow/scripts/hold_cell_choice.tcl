set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(OUT)

# LIBRARIES
foreach vt {LVT SLVT RVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib*]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CANDIDATES
# Cell and the number of them in series
set candidates {
  BUFx2_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 3
  BUFx2_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_SL 1
  BUFx2_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_L 1
  HB1xp67_ASAP7_75t_L 1
  HB2xp67_ASAP7_75t_L 1
  HB3xp67_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_L 1
}

# NETLIST
# Each candidate is driven by a BUFx2 and drives one SDFHx1 SI pin.
set ports {clk}
set wires {}
set body {}
set index 0
foreach {cell length} $candidates {
  lappend ports in_$index
  for {set stage 0} {$stage <= $length} {incr stage} { lappend wires n_${index}_$stage }
  lappend body "  BUFx2_ASAP7_75t_L drive_$index (.A(in_$index), .Y(n_${index}_0));"
  for {set stage 1} {$stage <= $length} {incr stage} {
    lappend body "  $cell stage_${index}_$stage (.A(n_${index}_[expr {$stage - 1}]), .Y(n_${index}_$stage));"
  }
  lappend body "  SDFHx1_ASAP7_75t_L flop_$index (.CLK(clk), .SI(n_${index}_$length));"
  incr index
}
set file [open $out/hold_cell_choice.v w]
puts $file "module hold_cell_choice ([join $ports {, }]);"
puts $file "  input [join $ports {, }];"
puts $file "  wire [join $wires {, }];"
puts $file [join $body \n]
puts $file "endmodule"
close $file
read_verilog $out/hold_cell_choice.v
link_design hold_cell_choice

# LOAD AND TIMING
# The last net carries 5 um of signal wire at the platform's 0.173 fF/um. The
# stages of a chain abut, so their nets carry no wire.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_transition 10 [all_inputs]
set index 0
foreach {cell length} $candidates {
  set_load [expr {5 * 0.173323}] [get_nets n_${index}_$length]
  incr index
}

# TABLE
# Delay is taken from the first stage's input to the SI pin, so the driver is
# left out. The smaller of rise and fall is what a hold cell can be relied on for.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "hold cells at $corner, each driving one SI pin and 5 um of wire"
puts [format "%-22s %9s %7s %7s %10s %14s %11s" cell "area um2" "rise ps" "fall ps" "ps per um2" "min ps per um2" "SI slew ps"]
set index 0
foreach {cell length} $candidates {
  set master [[ord::get_db] findMaster $cell]
  set area [expr {$length * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set delays {}
  foreach edge {rise fall} {
    set path [find_timing_paths -path_delay min -${edge}_to [get_pins flop_$index/SI]]
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "stage_${index}_1/A"} { set start [get_property $point arrival] }
      if {$pin eq "flop_$index/SI"} { set end [get_property $point arrival] }
    }
    lappend delays [expr {$end - $start}]
  }
  lassign $delays rise fall
  set label [expr {$length > 1 ? "$length x $cell" : $cell}]
  puts [format "%-22s %9.4f %7.1f %7.1f %10.1f %14.1f %11.1f" $label $area $rise $fall \
    [expr {($rise + $fall) / 2 / $area}] [expr {min($rise, $fall) / $area}] \
    [get_property [get_pins flop_$index/SI] slew_max]]
  incr index
}
