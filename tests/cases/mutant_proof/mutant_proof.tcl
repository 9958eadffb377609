set reference $::env(REFERENCE)
set mutant $::env(MUTANT)
set sources $::env(SOURCES)
set cells $::env(CELLS)
set unmatched $::env(UNMATCHED)
set work $::env(WORK)
set frames 3

proc count {selection} {
  global work
  yosys tee -q -o $work/count.txt select -count {*}$selection
  set handle [open $work/count.txt]
  regexp {([0-9]+) objects} [read $handle] -> number
  close $handle
  return $number
}

# DESIGNS
# Each copy is read, flattened and kept under its own name.
proc read_copy {name folder} {
  global sources cells
  yosys read_verilog -sv $cells
  yosys read_slang --top sf_slice --ignore-timing --ignore-assertions {*}[lmap file $sources {file join $folder $file}]
  yosys hierarchy -top sf_slice
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename sf_slice $name
  yosys design -stash $name
}

read_copy reference $reference
read_copy mutant $mutant
yosys design -copy-from reference -as reference reference
yosys design -copy-from mutant -as mutant mutant
yosys read_verilog -sv $cells
yosys setattr -mod -unset top reference mutant

# FUNCTIONAL MODE
# scan_en opens every clock gate, and the RTL has no scan path behind it, so
# it is held at 0 as in the netlist check.
yosys delete -port reference/scan_en mutant/scan_en
foreach name {reference mutant} {
  yosys cd $name
  yosys connect -set scan_en 1'0
  yosys cd ..
}

# ONE CLOCK
# Gated flip-flops become enabled ones, and no other clock may be left. The
# macros leave as ports, so their inputs are compared and their read data is
# one input shared by both copies. A macro's clock pin goes, because its gate
# is enabled by the ce_in pin that is compared.
yosys formalff -declockgate
yosys expose -evert t:fakeram_256x128
yosys delete -port */u_bank*.u_sram_*.u_macro.clk
yosys opt_clean -purge
yosys select -assert-none {t:$*dff*} {t:$*latch*} %u w:clk {%co:+[CLK]} %d
yosys formalff -clk2ff
yosys setundef -undriven -anyseq reference mutant
yosys opt_clean
yosys tee -q -o $work/sizes.txt stat reference mutant
yosys design -save prepared
puts "MUTANT PROOF ports: [count {reference/i:*}] input and [count {reference/o:*}] output ports, the macro pins among them"

# MATCHED POINTS
# A signal of one name in both copies is one point, read by both, unless it
# is listed as one that truly differs.
yosys equiv_make -blacklist $unmatched reference mutant induction
yosys hierarchy -top induction
yosys opt_clean
yosys select -assert-none {induction/w:*_gold} {induction/w:*_gate} %u {induction/x:*} %i
yosys design -save matched
set points [count {induction/t:$equiv}]

# FIRST CYCLES FROM ONE STATE
# Both copies start in the same state, any state, which covers every power-up
# and every reset. Each point becomes an assertion that both copies agree on
# it, checked over the first cycles that the induction rests on. Until a point
# first differs, the merged copies behave as the two designs do.
yosys write_rtlil $work/matched.il
yosys techmap -map $::env(EQUIV_ASSERT) {t:$equiv}
yosys opt_expr
yosys opt_merge
yosys opt_expr
yosys opt_clean

# Register bits are paired in order, since a flip-flop's Q can be a
# concatenation that differs between the copies.
set widths [dict create]
set registers [dict create]
set cell ""
set handle [open $work/matched.il]
while {[gets $handle line] >= 0} {
  if {[regexp {^  wire (?:width ([0-9]+) )?(?:\S+ )*\\(\S+)$} $line -> width name]} {
    dict set widths $name [expr {$width eq "" ? 1 : $width}]
  } elseif {[regexp {^  cell \$ff (\S+)$} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^    connect \\Q (.+)$} $line -> signal]} {
    set bits {}
    foreach {part name high low} [regexp -all -inline {\\(\S+)(?: \[([0-9]+)(?::([0-9]+))?\])?} $signal] {
      if {$high eq ""} {
        set low 0
        set high [expr {[dict get $widths $name] - 1}]
      } elseif {$low eq ""} {
        set low $high
      }
      set part_bits {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend part_bits "$name\[$bit\]"
      }
      set bits [concat $part_bits $bits]
    }
    dict set registers $cell $bits
    set cell ""
  }
}
close $handle

set same_state {}
dict for {cell bits} $registers {
  if {[string match *_gold $cell]} {
    set partner "[string range $cell 0 end-5]_gate"
    if {![dict exists $registers $partner] || [llength [dict get $registers $partner]] != [llength $bits]} {
      error "register $cell has no partner of its width"
    }
    foreach bit $bits partner_bit [dict get $registers $partner] {
      lappend same_state -set-at 1 $bit $partner_bit
    }
  }
}
set pairs [expr {[llength $same_state] / 4}]
set first_cycles [expr {$frames - 1}]
puts "MUTANT PROOF first cycles: $pairs register bits start equal in both copies, $points points checked over $first_cycles cycles"
yosys sat -seq $first_cycles -prove-asserts -verify -show-ports -dump_vcd $work/counterexample.vcd {*}$same_state induction
file delete $work/counterexample.vcd
puts "MUTANT PROOF first cycles: no difference"

# INDUCTION
# Each point is proved from the points over the cycles before it.
yosys design -load matched
yosys equiv_simple -seq $frames
yosys equiv_induct -seq $frames
yosys tee -q -o $work/status.txt equiv_status
yosys equiv_status -assert
puts "MUTANT PROOF induction: $points points proved"
