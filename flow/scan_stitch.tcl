# SCAN CHAINS
# The scan flops of each clock tree are cut into bands by height, one band a
# chain, and each band is run west along its lower half and back east along
# its upper half, so that a chain begins and ends at the east edge, where the
# scan ports are. Chains never mix two trees, so they need no lockup latch.
set block [ord::get_db_block]
set limit $::env(FLOW_SCAN_LIMIT)

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The root of a flop's clock is the port or cell found behind its buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK TREE
set trees [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict lappend trees [scan_clock_root [$inst findITerm CLK]] $inst
  }
}
set flop_count 0
dict for {root flops} $trees {
  incr flop_count [llength $flops]
  puts "scan_stitch: [llength $flops] flops on the tree of $root"
}
if {[dict exists $trees undriven]} {
  utl::error FLW 902 "scan_stitch: scan flops without a clock"
}

# FREE CHAINS
# A chain is free where its scan_out bit is tied off and its scan_in bit drives nothing
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set driver [scan_driver [$bterm getNet]]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[llength [[$scan_in getNet] getITerms]] > 0} {
    utl::error FLW 903 "scan_stitch: scan_in\[$chain\] is in use but scan_out\[$chain\] is free"
  }
  lappend free_chains $chain
}
set free_chains [lsort -integer $free_chains]
set chain_count [llength $free_chains]
if {$chain_count < [dict size $trees]} {
  utl::error FLW 904 "scan_stitch: $chain_count free chains for [dict size $trees] clock trees"
}

# CHAINS PER TREE
# Each tree gets its share of the free chains, at least one
set shares [dict create]
set left $chain_count
set trees_left [dict size $trees]
foreach root [lsort [dict keys $trees]] {
  set count [llength [dict get $trees $root]]
  set share [expr {max(1, int(round(double($chain_count) * $count / $flop_count)))}]
  set share [expr {min($share, $left - ($trees_left - 1))}]
  incr trees_left -1
  if {$trees_left == 0} {
    set share $left
  }
  dict set shares $root $share
  incr left -$share
}

# STITCH
set report [open $::env(FLOW_LEVEL_BUILD)/scan_chains.txt w]
puts $report "chain\ttree\tflops\tfirst\tlast"
set next_chain 0
foreach root [lsort [dict keys $trees]] {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [scan_center $a] 1] - [lindex [scan_center $b] 1]}
  }}} [dict get $trees $root]]
  set share [dict get $shares $root]
  set count [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $count / $share}]
    set last [expr {($band + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -decreasing -command {apply {{a b} {
      expr {[lindex [scan_center $a] 0] - [lindex [scan_center $b] 0]}
    }}} [lrange $members 0 [expr {$half - 1}]]]
    set backward [lsort -increasing -command {apply {{a b} {
      expr {[lindex [scan_center $a] 0] - [lindex [scan_center $b] 0]}
    }}} [lrange $members $half end]]
    set order [concat $outward $backward]

    # A chain must not end on the first stage of a synchronizer, whose input is
    # from another clock and could hold the chain's last bit unsettled
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *stage1_q* [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
        [list [lindex $order $end]]]
    }

    # A chain over the limit is still stitched, for the floorplan check to report
    if {[llength $order] > $limit} {
      utl::warn FLW 905 "scan_stitch: a chain of [llength $order] flops on $root is over $limit"
    }

    set chain [lindex $free_chains $next_chain]
    incr next_chain
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $q connect $previous
      }
      incr position
    }

    # The tie cell of the scan output goes, and the port takes the last flop's output
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    puts $report "$chain\t$root\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    puts "scan_stitch: chain $chain on $root, [llength $order] flops"
  }
}
close $report
