# PINS
# ADC samples enter on the south edge beside the coarse delay RAM, and the
# channelizer lanes leave on the north edge beside the dump store. Everything
# else faces the top's central channel on the inner (east) edge, with lane_clk
# at its middle, where the top's clock branch ends.
set block [ord::get_db_block]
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
set delay_ram [macro_box $block RM_IHPSG13_2P_*]
set adc_west [expr {double([$delay_ram xMax]) / $units + $clearance}]
set adc_ports [concat [port_names $block adc_data*] [port_names $block adc_ovr*]]
set_io_pin_constraint -pin_names $adc_ports -region [format "bottom:%.2f-%.2f" $adc_west [expr {$die_east - $clearance}]]

# NORTH EDGE
set dump_ram [macro_box $block RM_IHPSG13_1P_*]
set chan_east [expr {double([$dump_ram xMin]) / $units - $clearance}]
set chan_ports [concat [port_names $block chan_data*] [port_names $block chan_valid*]]
set_io_pin_constraint -pin_names $chan_ports -region [format "top:%.2f-%.2f" [expr {$die_west + $clearance}] $chan_east]

# INNER EDGE
# The buses, resets and scan gather in the edge's north half, above
# lane_clk. The top's buses come down the central channel from the band, so
# an upper partition meets them at its north end, and a lower one, with the
# same pins, where the channel between the rows joins the central channel.
# The dump store RAM stands flush with this edge at the north, and the strip
# beside it holds only a few vertical tracks, so the pins stop short of it.
set inner_north [expr {double([$dump_ram yMin]) / $units - $clearance}]
set inner_ports {}
foreach name [port_names $block *] {
  if {$name ne "lane_clk" && $name ni $adc_ports && $name ni $chan_ports} {
    lappend inner_ports $name
  }
}
set_io_pin_constraint -pin_names $inner_ports -region [format "right:%.2f-%.2f" \
  [expr {$lane_clk_y + $clearance}] $inner_north]

puts "pins: [llength $adc_ports] south, [llength $chan_ports] north, [expr {[llength $inner_ports] + 1}] east"
