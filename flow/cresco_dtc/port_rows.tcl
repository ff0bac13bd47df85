set block [ord::get_db_block]
set die [$block getDieArea]

# The port register of a port: the flop whose D it drives, or whose Q drives
# it, past any buffers
proc port_register {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && (($input && $pin eq "D") || (!$input && $pin eq "Q"))} {
        return $inst
      }
      if {[regexp {^sg13g2_buf_} $master] && (($input && $pin eq "A") || (!$input && $pin eq "X"))} {
        set next [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return NULL
}

proc pin_center_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Intervals of a row taken by fixed cells
proc taken_in {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
        && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  lsort -integer -index 0 $taken
}

# The free site nearest to x in a row for a cell of the given width, or {}
proc nearest_free {row taken x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best {}
  set gap_start $origin
  foreach interval [concat $taken [list [list [$box xMax] [$box xMax]]]] {
    lassign $interval start end
    set first [expr {$gap_start + ($site - ($gap_start - $origin) % $site) % $site}]
    set last [expr {$start - $width}]
    set last [expr {$last - ($last - $origin) % $site}]
    if {$last >= $first} {
      set candidate [expr {min(max($x - ($x - $origin) % $site, $first), $last)}]
      if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
        set best $candidate
      }
    }
    set gap_start [expr {max($gap_start, $end)}]
  }
  return $best
}

# The buffer of a port: the cell on the port's own net
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each port's buffer, and then its register, takes the free site nearest
# above or below its pin, in the rows nearest the edge, a row further costing
# as much as 8 um along it. The cells go in the order of their pins, so that
# their wires do not cross.
proc place_port_cells {ports rows kind} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set taken [lmap row $rows {taken_in $row}]
  set order {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$kind eq "buffer"} {
      set cell [port_buffer $bterm]
      set pin [expr {$input ? "A" : "X"}]
    } else {
      set cell [port_register $bterm]
      set pin [expr {$input ? "D" : "Q"}]
    }
    if {$cell eq "NULL"} {
      utl::warn FLW 950 "port_rows: no port $kind behind $name"
      continue
    }
    lappend order [list [pin_center_x $bterm] $cell $pin]
  }
  set count 0
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry pin_x cell pin
    set master [$cell getMaster]
    set width [$master getWidth]
    set data [$master findMTerm $pin]
    set wanted [expr {$pin_x - ([[$data getBBox] xMin] + [[$data getBBox] xMax]) / 2}]
    set best {}
    set index 0
    foreach row $rows row_taken $taken {
      set x [nearest_free $row $row_taken $wanted $width]
      if {$x ne ""} {
        set cost [expr {abs($x - $wanted) + $index * 8 * $units}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $index]
        }
      }
      incr index
    }
    if {$best eq ""} {
      utl::error FLW 951 "port_rows: no room for [$cell getName]"
    }
    lassign $best cost x slot
    set row [lindex $rows $slot]
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lset taken $slot [lsort -integer -index 0 [concat [lindex $taken $slot] [list [list $x [expr {$x + $width}]]]]]
    incr count
  }
  return $count
}

# ROWS AT THE EDGES
# The five rows above the south edge and the four below the north edge that
# span the ports' edges, nearest the edge first
set wide_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] >= [$die dx] / 2} {
    lappend wide_rows $row
  }
}
set wide_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $wide_rows]
set south_rows [lrange $wide_rows 0 4]
set north_rows [lreverse [lrange $wide_rows end-3 end]]

proc ports_named {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# PORT BUFFERS
# Every port but the sample clocks gets a buffer of its own between its pin
# and its logic, held against removal by the repairs: sg13g2_buf_1 behind an
# input, sg13g2_buf_2 ahead of an output, which drives the pin's load. The ADC and
# channelizer ports' buffers are fixed beside their pins with their registers.
proc port_buffer_cell {bterm} {
  expr {[$bterm getIoType] eq "INPUT" ? "sg13g2_buf_1" : "sg13g2_buf_2"}
}

foreach name [concat [ports_named adc_*] [ports_named chan_*]] {
  set bterm [$block findBTerm $name]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell [port_buffer_cell $bterm] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch [$buffer getName]
}

# The other ports' buffers start 5 um inside their pins, and the placer
# keeps them between pin and logic. The sample clocks keep their mirrored
# wires to the clock switch's gates.
# An input is buffered when buffers alone take it, an output when a buffer drives it
proc port_is_buffered {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found 0
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]
    if {$input && !$buffer} {
      return 0
    }
    if {!$input && [$iterm isOutputSignal]} {
      return $buffer
    }
    set found 1
  }
  expr {$input && $found}
}

set units [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_a clk_b} || [$bterm getNet] eq "NULL"
      || [port_is_buffered $bterm]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
  set x [expr {min(max($x, double([$die xMin]) / $units + 5.0), double([$die xMax]) / $units - 5.0)}]
  set y [expr {min(max($y, double([$die yMin]) / $units + 5.0), double([$die yMax]) / $units - 5.0)}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell [port_buffer_cell $bterm] \
    -buffer_name port_buffer -net_name port_net -location [list $x $y]]
  set_dont_touch [$buffer getName]
}

# CAPTURE ROW
set count [place_port_cells [ports_named adc_*] $south_rows buffer]
set count [place_port_cells [ports_named adc_*] $south_rows register]
puts "port_rows: $count ADC port registers and their buffers above their pins"

# CHANNELIZER PORT REGISTERS
set count [place_port_cells [ports_named chan_*] $north_rows buffer]
set count [place_port_cells [ports_named chan_*] $north_rows register]
puts "port_rows: $count channelizer port registers and their buffers below their pins"
