foreach lef [list $::env(FLOW_TECH_LEF) $::env(FLOW_ABSTRACT)] {
  if {![file readable $lef]} {
    puts "FAIL missing input $lef"
    exit 1
  }
  read_lef $lef
}
set master [[ord::get_db] findMaster $::env(FLOW_TOP)]
if {$master eq "NULL"} {
  puts "FAIL $::env(FLOW_ABSTRACT) holds no macro $::env(FLOW_TOP)"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}
set checked 0

proc check {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::units}}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc shapes {mterm} {
  set found {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend found $box
    }
  }
  return $found
}

# OUTLINE AND KEEP-OUT
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set keepout 200.0
set keep [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
puts [format "check_abstract: %s is %.2f x %.2f um, keep-out from %.2f %.2f" \
  [$master getName] $width $height [lindex $keep 0] [lindex $keep 1]]

# The side of the outline that a pin touches, or "inside"
proc pin_side {mterm} {
  foreach box [shapes $mterm] {
    lassign [box_um $box] x0 y0 x1 y1
    if {abs($y0) < 0.01} { return south }
    if {abs($y1 - $::height) < 0.01} { return north }
    if {abs($x0) < 0.01} { return west }
    if {abs($x1 - $::width) < 0.01} { return east }
  }
  return inside
}

proc pin_center {mterm} {
  lassign [box_um [lindex [shapes $mterm] 0]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# SIGNAL PINS BY SIDE
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    continue
  }
  check {[llength [shapes $mterm]] > 0} "$name has no shape"
  if {[llength [shapes $mterm]] == 0} {
    continue
  }
  set side [pin_side $mterm]
  lassign [pin_center $mterm] x y
  if {[regexp {^(adc_|clk_a$|clk_b$)} $name]} {
    check {$side eq "south"} "$name is on the $side edge, not the south edge"
  } elseif {[string match chan_* $name]} {
    check {$side eq "north" && $x < [lindex $keep 0]} "$name is not on the north edge west of the keep-out"
  } elseif {[regexp {^(reg_|clk_hk$|rst_)} $name]} {
    check {$side eq "west"} "$name is on the $side edge, not the west edge"
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    check {$side eq "east" && $y < [lindex $keep 1]} "$name is not on the east edge below the keep-out"
  } else {
    check 0 "$name has no side in the floorplan"
  }
}

# SUPPLY PINS
# VDD and VSS are the block's TopMetal2 straps, which the chip's grid joins
foreach {name type} {VDD POWER VSS GROUND} {
  check {[dict exists $supplies $name] && [dict get $supplies $name] eq $type} "no $type pin $name"
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    continue
  }
  set layers [lsort -unique [lmap box [shapes $mterm] {[$box getTechLayer] getName}]]
  check {$layers eq "TopMetal2"} "$name lies on [expr {$layers eq "" ? "no layer" : [join $layers {, }]}], not TopMetal2 alone"
}

# NOTHING IN THE KEEP-OUT
foreach mterm [$master getMTerms] {
  foreach box [shapes $mterm] {
    check {![overlaps [box_um $box] $keep]} \
      "pin [$mterm getName] lies in the keep-out on [[$box getTechLayer] getName]"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set blocked $layer 1
  check {![overlaps [box_um $box] $keep]} \
    [format "an obstruction on %s lies in the keep-out (%.2f %.2f %.2f %.2f)" $layer {*}[box_um $box]]
}
puts "check_abstract: obstructions on [join [dict keys $blocked] {, }]"

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_abstract: [$master getName] fails [llength $failures] of $checked checks"
  exit 1
}
puts "check_abstract: [$master getName] passes $checked checks"
