# The density caps of the floorplan steer the global placer alone. The
# legalizer would take them for hard blockages over the taps, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
source [file dirname [info script]]/north_outputs.tcl
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# No later step resizes the north-edge output paths.
foreach inst $north_path {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
