# PINS
# ADC samples enter on the south edge beside the coarse delay RAM, and the
# channelizer lanes leave on the north edge west of the dump store. The
# buses to the top's band leave on the north edge too, between the lanes and
# the dump store, so that an upper partition meets the band without a wire
# in the central channel, and a lower one meets the channel between the
# rows. Scan goes with the buses, since the south channel is crowded by the
# top's reference filter and clock switch. The reference lane enters on the
# south edge near the inner corner, beside the top's reference registers in
# the south channel and the channel between the rows. Only lane_clk stands on the inner edge, at its
# middle, where the top's clock branch ends.
set block [ord::get_db_block]

# KEPT PINS
# Where the level keeps the pins of a release, every signal pin is placed as
# that release placed it (FLOW_KEPT_PINS, written from its final DEF by
# scripts/release_pins.py: name, layer, centre and size in um), and the
# rules below, which placed them then, are left out
if {[info exists ::env(FLOW_KEPT_PINS)] && $::env(FLOW_KEPT_PINS) ne ""} {
  set kept [open $::env(FLOW_KEPT_PINS)]
  set placed 0
  foreach line [split [read $kept] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 921 "pins: no port $name of the kept pins"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $kept
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    utl::error FLW 922 "pins: $placed kept pins for $signals signal ports"
  }
  puts "pins: $placed pins placed as kept"
  return
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $units}]
set die_east [expr {double([$die xMax]) / $units}]
set die_south [expr {double([$die yMin]) / $units}]
set die_north [expr {double([$die yMax]) / $units}]
set clearance 10.0

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ne "POWER"
        && [[$bterm getNet] getSigType] ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc macro_box {block master_pattern} {
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 920 "pins: no macro $master_pattern"
}

# CLOCK
set lane_clk_y [expr {($die_south + $die_north) / 2.0}]
place_pin -pin_name lane_clk -layer Metal3 -force_to_die_boundary -location [list $die_east $lane_clk_y]

# SOUTH EDGE
# The reference takes 150 um of the edge between 150 and 300 um from the
# inner corner, and the ADC lanes the edge west of it, east of the coarse
# delay RAM. The last 150 um stay free, since the top's clock
# switch and sample-clock pins crowd the channel below the inner corners.
set corner_west [expr {$die_east - 300.0}]
set corner_east [expr {$die_east - 150.0}]
set delay_ram [macro_box $block RM_IHPSG13_2P_*]
set adc_west [expr {double([$delay_ram xMax]) / $units + $clearance}]
set adc_ports [concat [port_names $block adc_data*] [port_names $block adc_ovr*]]
set_io_pin_constraint -pin_names $adc_ports -region [format "bottom:%.2f-%.2f" $adc_west [expr {$corner_west - $clearance}]]
set corner_ports [port_names $block ref_*]
set_io_pin_constraint -pin_names $corner_ports -region [format "bottom:%.2f-%.2f" $corner_west $corner_east]

# NORTH EDGE
# The 280 um west of the dump store take the buses, resets, scan and the
# partition's number, and the edge west of them the channelizer lanes
set bus_width 280.0
set dump_ram [macro_box $block RM_IHPSG13_1P_*]
set bus_east [expr {double([$dump_ram xMin]) / $units - $clearance}]
set bus_west [expr {$bus_east - $bus_width}]
set chan_ports [concat [port_names $block chan_data*] [port_names $block chan_valid*]]
set_io_pin_constraint -pin_names $chan_ports -region [format "top:%.2f-%.2f" [expr {$die_west + $clearance}] [expr {$bus_west - $clearance}]]
set bus_ports {}
foreach name [port_names $block *] {
  if {$name ne "lane_clk" && $name ni $adc_ports && $name ni $chan_ports && $name ni $corner_ports} {
    lappend bus_ports $name
  }
}
set_io_pin_constraint -pin_names $bus_ports -region [format "top:%.2f-%.2f" $bus_west $bus_east]

puts "pins: [expr {[llength $adc_ports] + [llength $corner_ports]}] south,\
  [expr {[llength $chan_ports] + [llength $bus_ports]}] north, 1 east"
