source [file dirname [info script]]/north_outputs.tcl
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# No later step resizes the north-edge output paths.
foreach inst $north_path {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
