# Scratch session on the mapped DEF. Every net that keeps its pins becomes a
# special net whose wires and vias are special shapes, so the router takes them
# as fixed and routes only the nets that the mapping changed. The routed nets
# are then spliced into the mapped DEF. The router moves held wires and clock
# trunks otherwise, whatever their wire type or dont_touch.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)
set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] "\n"] { dict set changed $name 1 }
close $file

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    incr shapes
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "ECO ROUTE held $held nets as special, $shapes shapes; routing [dict size $changed] nets"

foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} { error "changed net $name is not in the DEF" }
}

# ROUTING
# The flow's layers and the flow's detailed routing iterations.
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(THREADS)
global_route -verbose
detailed_route -output_drc $::env(OUT)/route_drc.rpt -droute_end_iter 24 -verbose 1

write_def $::env(OUT)/routed.def
