source [file dirname [info script]]/band.tcl

# Ports whose names match, in natural order
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly from one point of an edge to another.
proc place_along {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set k 0
  foreach name $names {
    set along [expr {$from + ($k + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr k
  }
}

# WEST: REQUEST PORTS
# Two ports below the band on M4 and two over it on M6.
set below_band [expr {$band_y0 - 2.0}]
place_along [port_names {req0_* req1_*}] M4 west $core_y0 $below_band
place_along [port_names {req2_* req3_*}] M6 west [expr {$band_y0 + 1.0}] $core_y1

# EAST: RESPONSE CHANNELS
place_along [port_names {rsp0_* rsp1_*}] M4 east $core_y0 $below_band

# NORTH GAP: ORDERED NETWORK AND CLOCKS
# The clocks sit in the middle of the gap, with the ordered network's ports to
# either side of them.
set ord_ports [port_names {ord_*}]
set half [expr {[llength $ord_ports] / 2}]
set gap_middle [expr {($gap_x0 + $gap_x1) / 2}]
place_along [lrange $ord_ports 0 [expr {$half - 1}]] M5 north [expr {$gap_x0 + 1.0}] [expr {$gap_middle - 1.0}]
place_along [lrange $ord_ports $half end] M5 north [expr {$gap_middle + 1.0}] [expr {$gap_x1 - 1.0}]
place_along {clk axi_clk} M5 north [expr {$gap_middle - 1.0}] [expr {$gap_middle + 1.0}]

# SOUTH: HOME AGENT, AXI, RESETS, TEST AND SCAN
# Each of chains 0 to 14 covers one fifteenth of the width from west to east, so
# its two ports sit under the middle of that stripe; chain 15 holds the
# axi_clk flip-flops and takes its ports beside the AXI slave's.
set width [expr {$core_x1 - $core_x0}]
set middle [expr {($core_x0 + $core_x1) / 2}]
place_along [port_names {home_*}] M5 south [expr {$core_x0 + 0.08 * $width}] [expr {$middle - 0.06 * $width}]
place_along {rst_n axi_rst_n scan_en test_mode} M5 south [expr {$middle - 0.04 * $width}] [expr {$middle + 0.04 * $width}]
place_along [port_names {s_axi_*}] M5 south [expr {$middle + 0.06 * $width}] [expr {$core_x1 - 0.12 * $width}]
place_along {scan_in[15] scan_out[15]} M5 south [expr {$core_x1 - 0.10 * $width}] [expr {$core_x1 - 0.08 * $width}]
for {set chain 0} {$chain < 15} {incr chain} {
  set stripe_middle [expr {$core_x0 + ($chain + 0.5) * $width / 15}]
  place_along [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south [expr {$stripe_middle - 0.5}] [expr {$stripe_middle + 0.5}]
}
