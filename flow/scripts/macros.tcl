source [file dirname [info script]]/band.tcl

# MACRO BAND
# Bank and half come from the instance name (u_bankN ... u_sram_lo/hi). The low
# macro is mirrored so that its west-edge pins face east into the channel.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {u_bank([0-3])\..*u_sram_(lo|hi)\.} $name -> bank half]} {
    error "macro $name is in no bank and half"
  }
  set x [lindex $pair_x $bank]
  if {$half eq "lo"} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel_width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $band_y0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "placed $placed directory macros, not 8"
}

# CHANNEL KEEP-OUTS
# Soft blockages keep the global placer's logic out of the channels, whose rows
# stay for the taps and the hold buffers of the macro pins.
foreach x $pair_x {
  set channel_x0 [expr {$x + $macro_width}]
  create_blockage -region [list $channel_x0 $band_y0 [expr {$channel_x0 + $channel_width}] $core_y1] -soft
}

# STRIP UNDER THE BAND
# The read data of all eight macros leave their channels at the band's lower
# edge and run along it to the bank select below bank 2, and the write data run
# back, about 2,000 nets. A soft blockage 5 um tall under each pair keeps the
# global placer's cells out of their way; without it the global route
# overflowed where they turn down under the macros.
foreach x $pair_x {
  create_blockage -region [list $x [expr {$band_y0 - 5.0}] [expr {$x + $pair_width}] $band_y0] -soft
}
# Banks 0 and 1's data cross the central gap on that strip, where the global
# route was tightest.
create_blockage -region [list $gap_x0 [expr {$band_y0 - 5.0}] $gap_x1 $band_y0] -soft

# ORDERED OUTPUT IN THE GAP
# The ordered output queue and credit counter sit in the gap beside the north
# pins, and the north-edge registers in a strip of twelve rows at its top, right
# under their pins. Each region draws its cells in, and legalization keeps
# other cells out of it. The queue's region reaches down at most
# ORD_QUEUE_HEIGHT below the strip, and the gap under it is open to the logic.
set strip_y0 [expr {$core_y1 - 12 * 0.27}]
set queue_y0 [expr {max($band_y0, $strip_y0 - $::env(ORD_QUEUE_HEIGHT))}]
set regions [list \
  ord_pins [list $gap_x0 $strip_y0 $gap_x1 $core_y1] {u_ord.ord_data_q* u_ord.ord_valid_q* u_ord.credit_return_q*} \
  ord_gap [list $gap_x0 $queue_y0 $gap_x1 $strip_y0] {u_ord.*}]
# The gap under the queue takes logic at no more than GAP_LOGIC_DENSITY percent,
# since every wire of its cells leaves through the gap's mouth.
if {$queue_y0 > $band_y0} {
  create_blockage -region [list $gap_x0 $band_y0 $gap_x1 $queue_y0] -max_density $::env(GAP_LOGIC_DENSITY)
}
foreach {region_name box patterns} $regions {
  set region [odb::dbRegion_create $block $region_name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "Region $region_name holds $members cells"
  if {$members == 0} {
    error "no cell of $patterns found for region $region_name"
  }
}
