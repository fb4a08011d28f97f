# Parasitic corners from one extraction
# The kit has one set of extraction rules. The sign-off's corners take the slow
# one with maximum RC and the fast one with minimum RC, 12% of capacitance above
# and below the nominal extraction, and the flow repairs on the same figures.
# The scaling is the SPEF's capacitance unit, so every value in the file scales.

set extraction_scale {slow 1.12 fast 0.88}

proc scale_spef {nominal scaled factor} {
  set in [open $nominal]
  set out [open $scaled w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    error "$nominal has no *C_UNIT line to scale"
  }
}
