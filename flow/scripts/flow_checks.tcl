set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED)
set block [ord::get_db_block]
set failures {}

# A deliberate fault (PATCH, EXTRA_SDC) goes in before the checks.
if {[info exists ::env(PATCH)]} { source $::env(PATCH) }

# CONSTRAINTS THAT MATCH NOTHING
set log [file rootname $::env(PLACED)].[file rootname [file tail $::env(MODE_SDC)]].sdc.log
log_begin $log
read_sdc $::env(MODE_SDC)
if {[info exists ::env(EXTRA_SDC)]} { read_sdc $::env(EXTRA_SDC) }
log_end
set file [open $log]
foreach line [split [read $file] "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}
close $file

# UNCONSTRAINED ENDPOINTS
tee -quiet -variable report {check_setup -verbose}
foreach line [split $report "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "timing setup: $line"
  }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Flow checks on [file tail $::env(MODE_SDC)]: [llength $failures] failures"
  exit 1
}
puts "Flow checks on [file tail $::env(MODE_SDC)]: passed, [llength $macros] macros"
