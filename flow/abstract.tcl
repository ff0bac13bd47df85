read_db $::env(FLOW_ODB)

# ABSTRACT
# The top routes over the partition on TopMetal1 between its straps, so the
# abstract blocks Metal1 to Metal5 whole and TopMetal1 only where the straps,
# which are its supply pins, stand
set lef $::env(FLOW_ABSTRACT).lef
write_abstract_lef -bloat_occupied_layers $lef.whole
set whole [open $lef.whole]
set lines [split [read $whole] "\n"]
close $whole
set out [open $lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal1"}]
  }
  if {!($in_obstruction && $skip)} {
    puts $out $line
  }
}
close $out
file delete $lef.whole
