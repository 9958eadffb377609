read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(OUT)

# Returns the scan inputs and scan outputs that a net reaches through buffers,
# delay cells and inverters, each with the inversions on the way. Other loads
# are the flip-flop's function and end the search there.
proc next_links {net inversions} {
  set links {}
  set queue [list [list $net $inversions]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend links [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master_name] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $links
}

# CHAINS
# Each SDFH has only QN, so every flip-flop counts as one inversion.
set failures 0
set on_chain [dict create]
set summary [open $out/chains.txt w]
set order [open $out/chain_flops.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    puts "FAIL no port scan_in\[$chain\]"
    incr failures
    continue
  }
  set links [next_links [$scan_in getNet] 0]
  set length 0
  set inversions 0
  set from "scan_in\[$chain\]"
  while {1} {
    if {[llength $links] != 1} {
      puts "FAIL chain $chain has [llength $links] next links after $from"
      incr failures
      break
    }
    lassign [lindex $links 0] link link_inversions
    if {[string match scan_out* $link]} {
      set inversions $link_inversions
      if {$link ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain ends at $link"
        incr failures
      }
      break
    }
    set name [$link getName]
    if {[dict exists $on_chain $name]} {
      puts "FAIL chain $chain reaches $name a second time"
      incr failures
      break
    }
    dict set on_chain $name $chain
    puts $order "$chain $length $name"
    incr length
    set from $name
    set links [next_links [[$link findITerm QN] getNet] [expr {$link_inversions + 1}]]
  }
  puts $summary "chain $chain length $length inversions $inversions"
  puts "chain $chain: $length flip-flops, $inversions inversions"
}
close $summary
close $order

# EVERY SCAN FLIP-FLOP ON A CHAIN
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    puts "FAIL scan flip-flop [$inst getName] is on no chain"
    incr failures
  }
}
puts "scan flip-flops: $scan_flops, on chains: [dict size $on_chain]"

# NETLIST
# Taps, fill and decap cells carry no function, so the netlist leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/netlist.v

if {$failures > 0} { exit 1 }
