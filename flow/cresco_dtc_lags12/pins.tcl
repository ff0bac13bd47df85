# PINS
# Samples enter on the south edge. The two sample clocks and the reference
# lane stand at its middle beside the clock switch, placed with it before
# the first placement. The channelizer lanes leave on the north
# edge west of the keep-out, the register port and housekeeping enter on the
# west edge, and the test ports sit on the east edge below the keep-out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $units}]
set die_east [expr {double([$die xMax]) / $units}]
set die_south [expr {double([$die yMin]) / $units}]
set die_north [expr {double([$die yMax]) / $units}]
set keepout 200.0
set clearance 10.0

# A partition is a block that is no kit RAM
proc is_partition {master} {
  expr {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]}
}

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# The partition pins that a port reaches through its port register and any
# buffers, forward from an input and back from an output, never through the
# scan chain
proc partition_pins_behind {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_partition [$inst getMaster]]} {
          lappend found $iterm
        } elseif {$input && $pin in {D A}} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {!$input && [$iterm getIoType] eq "OUTPUT"} {
          foreach data {D A} {
            set source [$inst findITerm $data]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
              lappend next [$source getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Each port stands within 40 um of the partition pins behind it, so that its
# port register sits between the two. Ports that reach no partition may take
# the whole edge.
proc pins_by_partition {ports edge low high} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set lanes [dict create]
  foreach name $ports {
    foreach iterm [partition_pins_behind [$block findBTerm $name]] {
      set box [$iterm getBBox]
      dict lappend lanes [[$iterm getInst] getName] $name [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    }
  }
  set placed {}
  dict for {partition entries} $lanes {
    set names [lsort -unique [dict keys $entries]]
    set xs [dict values $entries]
    set west [expr {max($low, [tcl::mathfunc::min {*}$xs] - 40.0)}]
    set east [expr {min($high, [tcl::mathfunc::max {*}$xs] + 40.0)}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $west $east]
    puts [format "pins: %d %s pins of %s from %.1f to %.1f um" [llength $names] $edge $partition $west $east]
    lappend placed {*}$names
  }
  set rest [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
  if {[llength $rest] > 0} {
    set_io_pin_constraint -pin_names $rest -region [format "%s:%.2f-%.2f" $edge $low $high]
  }
}

# SOUTH EDGE
# Each lane enters below the ADC pins of its partition
set south_ports [concat [port_names $block adc_data*] [port_names $block adc_ovr*]]
pins_by_partition $south_ports bottom [expr {$die_west + $clearance}] [expr {$die_east - $clearance}]

# NORTH EDGE
# The lanes of the two west partitions leave above the west history RAMs,
# and those of the east ones above the coefficient table, west of the
# keep-out. Their wires cross the RAM rows on TopMetal1 alone, which has
# about one free track in 6 um there, so each side's 36 lanes spread over a
# RAM's width rather than the 200 um of their partitions' pins.
set north_ports [port_names $block chan_*]
set west_lanes {}
set east_lanes {}
set middle [expr {($die_west + $die_east) / 2.0}]
foreach name $north_ports {
  set sides [lsort -unique [lmap iterm [partition_pins_behind [$block findBTerm $name]] {
    expr {[[[$iterm getInst] getBBox] xMin] / $units < $middle ? "west" : "east"}}]]
  if {$sides eq "west"} {
    lappend west_lanes $name
  } elseif {$sides eq "east"} {
    lappend east_lanes $name
  } else {
    utl::error FLW 940 "pins: $name reaches no single side's partitions"
  }
}
set table_west $die_east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set table_west [expr {double([[$inst getBBox] xMin]) / $units}]
  }
}
# The pin placer packed the east lanes into the last 20 um before the
# keep-out, where their port registers found no room within 100 um of their
# pins, so each side's lanes stand at an even pitch over their span, in the
# order of the partition pins behind them
proc spread_pins {names low high} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set order {}
  foreach name $names {
    set xs [lmap iterm [partition_pins_behind [$block findBTerm $name]] {
      expr {double([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 / $units}}]
    lappend order [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set die_north [expr {double([[$block getDieArea] yMax]) / $units}]
  set index 0
  foreach entry [lsort -real -index 1 $order] {
    set x [expr {$low + ($index + 0.5) * $pitch}]
    place_pin -pin_name [lindex $entry 0] -layer Metal2 -force_to_die_boundary -location [list $x $die_north]
    incr index
  }
}
spread_pins $west_lanes [expr {$die_west + $clearance}] [expr {$die_west + 780.0}]
spread_pins $east_lanes [expr {$table_west + $clearance}] [expr {$die_east - $keepout - $clearance}]
puts "pins: [llength $west_lanes] west and [llength $east_lanes] east channelizer pins"

# WEST EDGE
# The register port and the resets enter beside the west end of the band's
# south strip, where the register port and the reset synchronizers stand.
# Pins in the top 40 um of the west channel below it, as release 1.3 has
# them, sent their wires north in the channel to the strip, where the global
# route overflowed, so the pins keep to the strip's own edge.
# Pins beside the history RAMs, which stand flush with the core's west edge,
# would have only TopMetal1 over the RAMs to reach a strip. The housekeeping
# clock is free to go south towards its test mux in the clock switch group.
set band_south 0.0
set ram_south $die_north
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_partition [$inst getMaster]]} {
    set band_south [expr {max($band_south, double([[$inst getBBox] yMax]) / $units)}]
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set ram_south [expr {min($ram_south, double([[$inst getBBox] yMin]) / $units)}]
  }
}
set west_ports [concat [port_names $block reg_*] [port_names $block rst_*]]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" \
  [expr {$band_south + 1.0}] [expr {$ram_south - 5.0}]]
set_io_pin_constraint -pin_names clk_hk -region [format "left:%.2f-%.2f" \
  [expr {$die_south + $clearance}] [expr {$die_north - $clearance}]]
lappend west_ports clk_hk

# EAST EDGE
# No horizontal wire can cross a partition. Each partition's scan pins stand
# on its north edge with its buses, so the scan ports of the lower
# partitions stand where the channel between the rows meets the east edge,
# and those of the upper ones in the band, below the keep-out. The top's own
# chains and the test controls take the rest of the edge below the keep-out.
set east_ports [concat [port_names $block scan_*] [port_names $block test_mode]]
set lower_ports {}
set upper_ports {}
set row_channel_south $die_north
set row_channel_north 0.0
foreach inst [$block getInsts] {
  if {[is_partition [$inst getMaster]]} {
    set box [$inst getBBox]
    set row_channel_south [expr {min($row_channel_south, double([$box yMax]) / $units)}]
    set row_channel_north [expr {max($row_channel_north, double([$box yMin]) / $units)}]
  }
}
foreach name $east_ports {
  set rows [lsort -unique [lmap iterm [partition_pins_behind [$block findBTerm $name]] {
    expr {[[[$iterm getInst] getBBox] yMin] / $units < $row_channel_south ? "lower" : "upper"}}]]
  if {$rows eq "lower"} {
    lappend lower_ports $name
  } elseif {$rows eq "upper"} {
    lappend upper_ports $name
  }
}
set_io_pin_constraint -pin_names $lower_ports -region [format "right:%.2f-%.2f" \
  [expr {$row_channel_south - 40.0}] [expr {$row_channel_north + 40.0}]]
set_io_pin_constraint -pin_names $upper_ports -region [format "right:%.2f-%.2f" \
  [expr {$band_south + $clearance}] [expr {$die_north - $keepout - $clearance}]]
set rest [lmap name $east_ports {expr {$name in $lower_ports || $name in $upper_ports ? [continue] : $name}}]
set_io_pin_constraint -pin_names $rest -region [format "right:%.2f-%.2f" \
  [expr {$die_south + $clearance}] [expr {$die_north - $keepout - $clearance}]]
puts "pins: [llength $lower_ports] lower scan pins at the row channel, [llength $upper_ports] upper in the band"

puts "pins: [expr {[llength $south_ports] + 11}] south, [llength $north_ports] north,\
  [llength $west_ports] west, [llength $east_ports] east"
