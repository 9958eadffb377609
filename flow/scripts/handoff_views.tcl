set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

switch $::env(VIEW) {
  liberty {
    write_timing_model -library_name sf_slice_$corner $::env(OUT)/sf_slice_$corner.lib
  }
  sdc {
    write_sdc -no_timestamp $::env(OUT)/sf_slice_$::env(MODE).sdc
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/sf_slice.lef
  }
}
