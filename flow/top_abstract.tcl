read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# KEEP-OUT
# The hard placement blockage that is obstructed on every routing layer, as
# the floorplan draws it
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $area} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] eq [lsort $routing]} {
    lappend keepouts $area
  }
}
if {[llength $keepouts] != 1} {
  utl::error FLW 980 "top_abstract: [llength $keepouts] keep-outs found, not one"
}
set keepout [lindex $keepouts 0]

# The parts of a rectangle outside a hole, at most four
proc cut {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $low $hx0 $high]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $low $x1 $high]
  }
  return $pieces
}

# ABSTRACT
# The chip routes nothing over the block, so every layer is blocked whole,
# except the keep-out, which stays free for the ADC's monitor on every layer
set lef $::env(FLOW_VIEW)
write_abstract_lef -bloat_occupied_layers $lef.whole
set whole [open $lef.whole]
set lines [split [read -nonewline $whole] "\n"]
close $whole
set out [open $lef w]
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    puts $out $line
    continue
  }
  set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  foreach piece [cut $rect $keepout] {
    puts $out "${indent}RECT  [join [lmap value $piece {expr {$value / double($units)}}]] ;"
  }
}
close $out
file delete $lef.whole
puts "top_abstract: obstructions cut at the keep-out [lmap value $keepout {expr {$value / double($units)}}]"
