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
    set lef $::env(OUT)/sf_slice.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # M9 holds only the supply straps, which are the block's pins, so the
    # obstruction over all of M9 is taken out and the chip reaches them from
    # above. M1 to M8 stay covered.
    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS" $text]
    set obstructions [string range $text $start end]
    set removed [regsub {\n\s*LAYER M9 ;\n\s*RECT[^;]*;} $obstructions {} obstructions]
    if {$removed != 1} {
      error "the abstract has no single M9 obstruction to take out"
    }
    set file [open $lef w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions"
    close $file
  }
}
