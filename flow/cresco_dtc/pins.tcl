# PINS
# Samples enter on the south edge, with the two sample clocks side by side at
# its middle beside the clock switch. The channelizer lanes leave on the north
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

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# SAMPLE CLOCKS
set middle [expr {($die_west + $die_east) / 2.0}]
place_pin -pin_name clk_a -layer Metal2 -force_to_die_boundary -location [list [expr {$middle - 2.4}] $die_south]
place_pin -pin_name clk_b -layer Metal2 -force_to_die_boundary -location [list [expr {$middle + 2.4}] $die_south]

# SOUTH EDGE
set south_ports [concat [port_names $block adc_*]]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" \
  [expr {$die_west + $clearance}] [expr {$die_east - $clearance}]]

# NORTH EDGE
set north_ports [port_names $block chan_*]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" \
  [expr {$die_west + $clearance}] [expr {$die_east - $keepout - $clearance}]]

# WEST EDGE
set west_ports [concat [port_names $block reg_*] [port_names $block clk_hk] [port_names $block rst_*]]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" \
  [expr {$die_south + $clearance}] [expr {$die_north - $clearance}]]

# EAST EDGE
set east_ports [concat [port_names $block scan_*] [port_names $block test_mode]]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.2f-%.2f" \
  [expr {$die_south + $clearance}] [expr {$die_north - $keepout - $clearance}]]

puts "pins: [expr {[llength $south_ports] + 2}] south, [llength $north_ports] north,\
  [llength $west_ports] west, [llength $east_ports] east"
