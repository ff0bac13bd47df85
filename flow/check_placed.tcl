source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(FLOW_CHECK_DAMAGE)] && $::env(FLOW_CHECK_DAMAGE) ne ""} {
  source $::env(FLOW_CHECK_DAMAGE)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's SDC is read again with queries that note every search that finds nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}
foreach search $unmatched {
  lappend failures "constraint matches nothing: $search"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(FLOW_CHECK_PASS).setup
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set check [open $report]
set lines [split [string trim [read $check]] "\n"]
close $check
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  lappend failures "check_setup: [lindex $lines 0] ([llength $lines] lines in $report)"
}

# MACROS
# Each lies in the core, on the manufacturing grid, fixed, and apart from the others
set core [$block getCoreArea]
set grid [expr {round(0.005 * $units)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $::env(FLOW_CHECK_PASS).placement} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(FLOW_CHECK_PASS).$net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "check_placed: constraints, macros and supplies pass"
  set pass [open $::env(FLOW_CHECK_PASS) w]
  close $pass
} else {
  puts "check_placed: [llength $failures] failures"
}
