# A missing input stops the session before anything is timed
proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

proc input_list {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "no $name given"
  }
  return $::env($name)
}

# LIBRARIES
foreach lef [input_list TIMING_LEFS] {
  need_file $lef
  read_lef $lef
}
foreach lib [input_list TIMING_LIBS] {
  need_file $lib
  read_liberty $lib
}

# DESIGN
# A partition alone comes from its routed DEF. A level with partitions is
# linked from every level's netlist, with the hierarchy kept, so that each
# partition's wires can be read below its instance.
if {[info exists ::env(TIMING_DEF)]} {
  need_file $::env(TIMING_DEF)
  read_def $::env(TIMING_DEF)
} else {
  foreach netlist [input_list TIMING_NETLISTS] {
    need_file $netlist
    read_verilog $netlist
  }
  link_design -hier [input_list TIMING_TOP]
}

# A partition that failed to link would stand as an empty box and hide its paths
set blocks {}
if {[info exists ::env(TIMING_BLOCK_SPEFS)]} {
  set blocks $::env(TIMING_BLOCK_SPEFS)
}
foreach {instance spef} $blocks {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    error "partition $instance is not in the linked design"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "partition $instance has no cells"
  }
}

# PARASITICS
need_file [input_list TIMING_SPEF]
read_spef $::env(TIMING_SPEF)
foreach {instance spef} $blocks {
  need_file $spef
  read_spef -path $instance $spef
}

# Every driver with a load must have its wires. Unconnected macro outputs
# are listed too, and they drive nothing. A further indented line names a
# load of the driver above it.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
set listed 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq "" || [string match "  *" $line]} {
    continue
  }
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr listed $count
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $line]
  }
  if {[llength $pin] != 1} {
    error "unreadable line of the parasitic annotation: $line"
  }
  incr listed -1
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    puts "no parasitics: $line"
    incr unannotated
  }
}
if {$listed != 0} {
  error "the parasitic annotation report does not match its own counts"
}
if {$unannotated} {
  error "$unannotated loaded drivers have no parasitics"
}

# CONSTRAINTS
# The tree is built, so the port delays take their reference pins from it
set ::clock_tree_built 1
need_file [input_list TIMING_SDC]
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# A bad input planted by the checks' own tests
if {[info exists ::env(TIMING_DAMAGE)] && $::env(TIMING_DAMAGE) ne ""} {
  need_file $::env(TIMING_DAMAGE)
  source $::env(TIMING_DAMAGE)
}
