foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
if {[info exists ::env(FLOW_CHECK_DAMAGE)] && $::env(FLOW_CHECK_DAMAGE) ne ""} {
  source $::env(FLOW_CHECK_DAMAGE)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set level [$block getName]
set failures {}
set checked 0

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc check {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The side of the die that a pin touches, or "inside"
proc pin_side {bterm} {
  set die [box_um [[ord::get_db_block] getDieArea]]
  lassign $die dx0 dy0 dx1 dy1
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y0 - $dy0) < 0.01} { return south }
      if {abs($y1 - $dy1) < 0.01} { return north }
      if {abs($x0 - $dx0) < 0.01} { return west }
      if {abs($x1 - $dx1) < 0.01} { return east }
    }
  }
  return inside
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# The edge of a RAM that carries its signal pins, after its orientation
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MY { return south }
    MX - R180 { return north }
    default { return other }
  }
}

# A strip of the given depth in front of a RAM's pin edge
proc pin_strip {inst depth} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[pin_edge $inst] eq "south"} {
    return [list $x0 [expr {$y0 - $depth}] $x1 $y0]
  }
  return [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
}

proc check_pin_strips {depth boundary} {
  lassign $boundary bx0 by0 bx1 by1
  foreach ram [macros] {
    if {![string match RM_IHPSG13_* [[$ram getMaster] getName]]} {
      continue
    }
    set strip [pin_strip $ram $depth]
    lassign $strip sx0 sy0 sx1 sy1
    check {$sy0 >= $by0 - 0.01 && $sy1 <= $by1 + 0.01} \
      "the $depth-um pin strip of [$ram getName] leaves the core"
    foreach other [macros] {
      if {$other ne $ram} {
        check {![overlaps $strip [box_um [$other getBBox]]]} \
          "[$other getName] lies in the pin strip of [$ram getName]"
      }
    }
  }
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The root of a flop's clock: the port or cell behind its buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers, inverter
# pairs and flops to its scan input. A chain that runs through a partition is the partition's.
proc check_chains {limit} {
  set block [ord::get_db_block]
  set on_chain [dict create]
  set chains 0
  set longest 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set flops {}
    set through_block ""
    set start ""
    set inversions 0
    set net [$bterm getNet]
    for {set step 0} {$step < 100000} {incr step} {
      set ports {}
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          lappend ports [$port getName]
        }
      }
      if {[llength $ports] > 0} {
        set start [lindex $ports 0]
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        set through_block [$inst getName]
        set net [[$inst findITerm [string map {scan_out scan_in} [[$driver getMTerm] getName]]] getNet]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_inv_* [$master getName]]} {
        set inversions [expr {!$inversions}]
        set net [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_sdf* [$master getName]]} {
        check {!$inversions} "chain $chain inverts between [$inst getName] and the next flop"
        lappend flops $inst
        dict set on_chain [$inst getName] $chain
        set net [[$inst findITerm SCD] getNet]
      } else {
        break
      }
    }
    check {$start eq "scan_in\[$chain\]"} "scan_out\[$chain\] does not lead back to scan_in\[$chain\]"
    if {$through_block ne ""} {
      check {[llength $flops] == 0} "chain $chain mixes flops of the top with $through_block"
      continue
    }
    incr chains
    set longest [expr {max($longest, [llength $flops])}]
    check {[llength $flops] > 0} "chain $chain holds no flop"
    check {[llength $flops] <= $limit} "chain $chain holds [llength $flops] flops, over $limit"
    if {[llength $flops] > 0} {
      set last [lindex $flops 0]
      check {![string match *stage1_q* [$last getName]]} \
        "chain $chain ends on the synchronizer stage [$last getName]"
      set roots [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
      check {[llength $roots] == 1} "chain $chain mixes the clock trees [join $roots {, }]"
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      incr loose
    }
  }
  check {$loose == 0} "$loose scan flops are on no chain"
  puts "check_floorplan: $chains chains of the level's own flops, the longest of $longest"
}

# FLOW SETTINGS
# The routing layers and the power grid's layers of the level's flow
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

proc supply_layers {} {
  set layers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  lsort -unique $layers
}

proc pin_layers {type} {
  set layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {($type eq "supply") != $supply} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lsort -unique $layers
}

proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

proc check_routing {top_signal top_supply supply_set} {
  set settings $::settings
  check {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal} \
    "the flow routes up to [dict get $settings MAX_ROUTING_LAYER], not $top_signal"
  check {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2"} \
    "the flow routes from [dict get $settings MIN_ROUTING_LAYER], not Metal2"
  foreach layer [pin_layers signal] {
    check {[layer_number $layer] <= [layer_number $top_signal]} "a signal pin lies on $layer, above $top_signal"
  }
  check {[pin_layers supply] eq [list $top_supply]} "supply pins lie on [pin_layers supply], not $top_supply"
  check {[supply_layers] eq [lsort $supply_set]} "the power grid is drawn on [supply_layers], not [lsort $supply_set]"
}

# Partition modules of every product (dtc_antenna, dtc_antenna_lags12)
proc is_partition {name} {
  string match dtc_antenna* $name
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  lassign $core x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_decap* [$master getName]]
        || [string match sg13g2_fill* [$master getName]] || [$master getType] eq "COVER"} {
      continue
    }
    if {[$master getType] eq "BLOCK" && [is_partition [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}
}

# A placed design has its clock tree, hold buffers and timing repair still to
# come, which the outline allows 15% of cell area for, so its lower bound is
# lowered by that much
proc check_utilization {} {
  set measured [utilization]
  set low 51.0
  set high 55.0
  if {![clock_tree_built]} {
    set low [expr {$low / 1.15}]
  }
  puts [format "check_floorplan: utilization %.1f %% (%.1f to %.1f)" $measured $low $high]
  check {$measured >= $low && $measured <= $high} [format "utilization %.1f %% lies outside %.1f to %.1f" $measured $low $high]
}

proc clock_tree_built {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_west die_south die_east die_north

if {[is_partition $level]} {
  # PARTITION
  check_utilization

  # Macros: the coarse delay RAM on the south edge at the outer (west) corner,
  # flipped, and the dump store on the north edge at the inner (east) corner
  set delay_ram [lsearch -all -inline -glob [lmap m [macros] {$m getName}] *u_coarse_delay*u_macro]
  set dump_ram [lsearch -all -inline -glob [lmap m [macros] {$m getName}] *u_dump_store*u_macro]
  check {[llength [macros]] == 2 && [llength $delay_ram] == 1 && [llength $dump_ram] == 1} \
    "the partition holds [llength [macros]] macros, not the coarse delay and dump store RAMs"
  if {[llength $delay_ram] == 1 && [llength $dump_ram] == 1} {
    set delay_ram [$block findInst $delay_ram]
    set dump_ram [$block findInst $dump_ram]
    lassign $core core_west core_south core_east core_north
    lassign [box_um [$delay_ram getBBox]] x0 y0 x1 y1
    check {[$delay_ram getOrient] eq "MX"} "the coarse delay RAM is [$delay_ram getOrient], not MX"
    check {abs($y0 - $core_south) < 1.0 && abs($x0 - $core_west) < 1.0} \
      "the coarse delay RAM is not at the core's south-west corner"
    lassign [box_um [$dump_ram getBBox]] x0 y0 x1 y1
    check {[$dump_ram getOrient] eq "R0"} "the dump store RAM is [$dump_ram getOrient], not R0"
    check {abs($y1 - $core_north) < 1.0 && abs($x1 - $core_east) < 1.0} \
      "the dump store RAM is not at the core's north-east corner"
  }
  check_pin_strips 45.0 $core

  # Pins: ADC and reference south, the reference 150 to 300 um from the inner
  # corner; lane_clk alone on the inner edge, at its middle; channelizer, buses,
  # resets and scan north, all but the channelizer west of the dump store and
  # within 300 um of it
  set dump_west $die_east
  if {[llength $dump_ram] == 1} {
    set dump_west [lindex [box_um [$dump_ram getBBox]] 0]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    lassign [pin_center $bterm] x y
    if {[string match adc_* $name]} {
      check {$side eq "south"} "$name is on the $side edge, not the south edge"
    } elseif {[string match ref_* $name]} {
      check {$side eq "south" && $x > $die_east - 310.0 && $x < $die_east - 140.0} \
        "$name is not on the south edge 150 to 300 um from the inner corner"
    } elseif {$name eq "lane_clk"} {
      check {$side eq "east"} "$name is on the $side edge, not the inner (east) edge"
    } elseif {[string match chan_* $name]} {
      check {$side eq "north"} "$name is on the $side edge, not the north edge"
    } else {
      check {$side eq "north" && $x < $dump_west && $x > $dump_west - 300.0} \
        "$name is not on the north edge within 300 um west of the dump store"
    }
  }
  set clock_y [lindex [pin_center [$block findBTerm lane_clk]] 1]
  check {abs($clock_y - ($die_south + $die_north) / 2) < 5.0} \
    [format "lane_clk is at %.1f um, not at the middle of the inner edge" $clock_y]

  check_chains 560
  check_routing Metal5 TopMetal1 {Metal1 Metal5 TopMetal1}
} else {
  # TOP
  puts [format "check_floorplan: utilization %.1f %%" [utilization]]
  set channel 30.0
  set keepout 200.0
  set strip 90.0
  set history_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
  set band [expr {2 * [um [$history_master getHeight]] + 2 * $strip}]
  set width [expr {$die_east - $die_west}]
  set height [expr {$die_north - $die_south}]
  check {abs($width / $height - 1.5) < 0.01} [format "the die is %.3f:1, not 1.5:1" [expr {$width / $height}]]

  # Partitions: two rows of two, west ones R0 and east ones MY, 30-um channels
  set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [macros] {expr {[is_partition [[$inst getMaster] getName]] ? $inst : [continue]}}]]
  check {[llength $partitions] == 4} "the top holds [llength $partitions] partitions, not 4"
  if {[llength $partitions] == 4} {
    set boxes [lmap inst $partitions {box_um [$inst getBBox]}]
    set wests [lsort -real [lmap box $boxes {lindex $box 0}]]
    set easts [lsort -real [lmap box $boxes {lindex $box 2}]]
    set souths [lsort -real [lmap box $boxes {lindex $box 1}]]
    set norths [lsort -real [lmap box $boxes {lindex $box 3}]]
    set gaps [dict create \
      "west edge" [expr {[lindex $wests 0] - $die_west}] \
      "central channel" [expr {[lindex $wests 2] - [lindex $easts 1]}] \
      "east edge" [expr {$die_east - [lindex $easts 3]}] \
      "south edge" [expr {[lindex $souths 0] - $die_south}] \
      "row channel" [expr {[lindex $souths 2] - [lindex $norths 1]}]]
    dict for {where gap} $gaps {
      check {$gap > 0.0 && $gap <= $channel + 0.01} [format "the channel at the %s is %.2f um, over %.0f um" $where $gap $channel]
    }
    set band_south [expr {$die_north - $band}]
    check {[lindex $norths 3] <= $band_south + 0.01} "a partition reaches into the top band"
    foreach inst $partitions box $boxes {
      set west_half [expr {[lindex $box 0] < ($die_west + $die_east) / 2}]
      set wanted [expr {$west_half ? "R0" : "MY"}]
      check {[$inst getOrient] eq $wanted} "[$inst getName] is [$inst getOrient], not $wanted"
    }
  }

  # Keep-out: the north-east 200 x 200 um holds no cell, pin, wire or power shape on any layer
  set keep [list [expr {$die_east - $keepout}] [expr {$die_north - $keepout}] $die_east $die_north]
  foreach inst [$block getInsts] {
    check {![overlaps [box_um [$inst getBBox]] $keep]} "[$inst getName] lies in the keep-out"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        check {![overlaps [box_um $box] $keep]} "a shape of [$net getName] lies in the keep-out"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [box_um [$wire getBBox]] $keep]} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        check {![overlaps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $keep]} \
          "a wire of [$net getName] lies in the keep-out"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        check {![overlaps [box_um $box] $keep]} "pin [$bterm getName] lies in the keep-out"
      }
    }
  }

  # Band RAMs: history RAMs in two rows back to back, lower row R0 and upper
  # row MX, the coefficient table in the lower row flush east under the keep-out
  set rams [lmap inst [macros] {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set history [lmap inst $rams {expr {[string match *256x64* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set table [lmap inst $rams {expr {[string match *64x64* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  check {[llength $history] == 4 && [llength $table] == 1} "the band holds [llength $history] history RAMs and [llength $table] tables"
  set band_box [list $die_west [expr {$die_north - $band}] $die_east $die_north]
  foreach ram $rams {
    lassign [box_um [$ram getBBox]] x0 y0 x1 y1
    check {$y0 >= [lindex $band_box 1] - 0.01} "[$ram getName] lies below the top band"
  }
  if {[llength $history] == 4 && [llength $table] == 1} {
    set lows [lsort -real [lmap ram $history {lindex [box_um [$ram getBBox]] 1}]]
    set row_split [expr {([lindex $lows 1] + [lindex $lows 2]) / 2}]
    foreach ram $history {
      set lower [expr {[lindex [box_um [$ram getBBox]] 1] < $row_split}]
      set wanted [expr {$lower ? "R0" : "MX"}]
      check {[$ram getOrient] eq $wanted} "[$ram getName] is [$ram getOrient], not $wanted"
    }
    set table [lindex $table 0]
    lassign [box_um [$table getBBox]] x0 y0 x1 y1
    check {[$table getOrient] eq "R0"} "the coefficient table is [$table getOrient], not R0"
    check {abs($x1 - [lindex $core 2]) < 1.0} "the coefficient table is not flush with the core's east edge"
    check {$y1 <= $die_north - $keepout + 0.01} "the coefficient table reaches into the keep-out"
  }
  # The RAM rows stand on the row grid, so a strip may fall short of 90 um
  # by up to one row
  check_pin_strips [expr {$strip - 3.78}] $core

  # Pins by side
  set middle [expr {($die_west + $die_east) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    lassign [pin_center $bterm] x y
    if {[regexp {^(adc_|clk_a$|clk_b$)} $name]} {
      check {$side eq "south"} "$name is on the $side edge, not the south edge"
    } elseif {[string match chan_* $name]} {
      check {$side eq "north" && $x < $die_east - $keepout} "$name is not on the north edge west of the keep-out"
    } elseif {[regexp {^(reg_|clk_hk$|rst_)} $name]} {
      check {$side eq "west"} "$name is on the $side edge, not the west edge"
    } elseif {[regexp {^(scan_|test_mode$)} $name]} {
      check {$side eq "east" && $y < $die_north - $keepout} "$name is not on the east edge below the keep-out"
    } else {
      check 0 "$name has no side in the floorplan"
    }
  }
  lassign [pin_center [$block findBTerm clk_a]] clk_a_x
  lassign [pin_center [$block findBTerm clk_b]] clk_b_x
  check {abs($clk_a_x - $middle) < 25.0 && abs($clk_b_x - $middle) < 25.0} \
    "clk_a and clk_b are not side by side at the middle of the south edge"

  # Clock switch: both gates fixed, of one cell, in one row, mirror images
  # about the axis between the sample-clock pins, and so the inverters behind
  # them, with the output gate and the lane clock's test mux and driver on
  # that axis and the housekeeping clock's test mux above them
  set axis [expr {($clk_a_x + $clk_b_x) / 2}]
  foreach pair {{u_gate_a u_gate_b} {u_invert_a u_invert_b}} {
    lassign $pair name_a name_b
    set cell_a [$block findInst u_clock_switch.$name_a]
    set cell_b [$block findInst u_clock_switch.$name_b]
    check {$cell_a ne "NULL" && $cell_b ne "NULL"} "the clock switch has no cells $name_a and $name_b"
    if {$cell_a eq "NULL" || $cell_b eq "NULL"} {
      continue
    }
    lassign [box_um [$cell_a getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$cell_b getBBox]] bx0 by0 bx1 by1
    check {[$cell_a isFixed] && [$cell_b isFixed]} "$name_a and $name_b are not fixed"
    check {[[$cell_a getMaster] getName] eq [[$cell_b getMaster] getName]} "$name_a and $name_b are different cells"
    check {abs($ay0 - $by0) < 0.01} "$name_a and $name_b stand in different rows"
    check {abs(($axis - $ax1) - ($bx0 - $axis)) < 0.01 && [$cell_a getOrient] ne [$cell_b getOrient]} \
      [format "%s and %s are not mirror images about x = %.2f um" $name_a $name_b $axis]
    if {$name_a eq "u_gate_a"} {
      set gate_y $ay0
    }
  }
  if {[info exists gate_y]} {
    foreach {name above} {u_clock_switch.u_clock_or 20.0 u_lane_clock_mux.u_pass0 20.0 u_lane_clock_mux.u_join 20.0
        u_lane_clock_mux.u_drive 20.0 u_hk_clock_mux.u_pass0 40.0 u_hk_clock_mux.u_join 40.0 u_hk_clock_mux.u_drive 40.0} {
      set inst [$block findInst $name]
      check {$inst ne "NULL"} "the clock switch group has no cell $name"
      if {$inst ne "NULL"} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        check {[$inst isFixed] && abs(($x0 + $x1) / 2 - $axis) < 0.5 && $y0 < $gate_y + $above} \
          "$name is not fixed on the clock switch's axis"
      }
    }
  }

  # Port registers: each ADC port's register in the south channel and each
  # channelizer port's register in the top rows, within 100 um of its pin,
  # behind the port's own buffer and the delay cells of hold repair
  set south_channel [lindex [lsort -real [lmap inst $partitions {lindex [box_um [$inst getBBox]] 1}]] 0]
  set north_strip [tcl::mathfunc::max {*}[lmap ram $rams {lindex [box_um [$ram getBBox]] 3}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(adc_|chan_)} $name]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set register ""
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $register eq "" && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set through [regexp {^sg13g2_(dlygate|buf_)} [[[$iterm getInst] getMaster] getName]]
        if {$pin eq ($input ? "D" : "Q")} {
          set register [$iterm getInst]
        } elseif {$through && !$input && $pin eq "X"} {
          set next [[[$iterm getInst] findITerm A] getNet]
        } elseif {$through && $input && $pin eq "A"} {
          set next [[[$iterm getInst] findITerm X] getNet]
        }
      }
      set net $next
    }
    check {$register ne ""} "$name has no port register at its pin"
    if {$register ne ""} {
      lassign [pin_center $bterm] pin_x
      lassign [box_um [$register getBBox]] x0 y0 x1 y1
      set near [expr {abs(($x0 + $x1) / 2 - $pin_x) < 100.0}]
      if {$input} {
        check {$y1 <= $south_channel && $near} "the port register of $name is not in the south channel beside its pin"
      } else {
        check {$y0 >= $north_strip && $near} "the port register of $name is not in the north strip beside its pin"
      }
    }
  }

  check_chains 560
  check_routing TopMetal1 TopMetal2 {Metal1 Metal5 TopMetal1 TopMetal2}
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: $level fails [llength $failures] of $checked checks"
  exit 1
}
puts "check_floorplan: $level passes $checked checks"
