set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF_$corner)
}

# CONSTRAINTS
# The tree is built, so each port budget takes its reference pin from it.
# With every corner loaded, that pin is the register nearest the mean
# arrival at all of them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set standalone $::env(FLOW_STANDALONE)
write_sdc -digits 6 $standalone.written

# A bad input planted by the check's own test
if {[info exists ::env(FLOW_SDC_DAMAGE)] && $::env(FLOW_SDC_DAMAGE) ne ""} {
  set damage [open $::env(FLOW_SDC_DAMAGE)]
  set planted [open $standalone.written a]
  puts -nonewline $planted [read $damage]
  close $planted
  close $damage
}

# COMMANDS
# The written file as commands, each with its lines
set written [open $standalone.written]
set commands {}
set lines {}
foreach line [split [read -nonewline $written] "\n"] {
  lappend lines $line
  if {![string match {*\\} $line]} {
    lappend commands $lines
    set lines {}
  }
}
close $written
file delete $standalone.written

# Only SDC commands on design objects: no source, no Tcl variable, no
# other Tcl command. Names in braces may hold a $ of the synthesized names.
set failures {}
foreach command $commands {
  set text [join [lmap line $command {string trimright $line "\\"}] " "]
  if {[regexp {^\s*(#|$)} $text]} {
    continue
  }
  set bare [regsub -all {\{[^{}]*\}} $text {}]
  regexp {^\s*(\S+)} $text -> word
  if {![regexp {^(create_\w+|set_\w+|current_design|group_path)$} $word]} {
    lappend failures "not an SDC command: [string range $text 0 80]"
  }
  if {[string first "\$" $bare] >= 0} {
    lappend failures "a Tcl variable: [string range $text 0 80]"
  }
  foreach {match inner} [regexp -all -inline {\[(\S+)} $bare] {
    if {$inner ni {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list all_inputs all_outputs all_clocks}} {
      lappend failures "the command $inner inside: [string range $text 0 80]"
    }
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  utl::error FLW 981 "handoff_sdc: the written constraints do not stand alone"
}

# STANDALONE AND VIEW CONSTRAINTS
# The writer names the slow library on each driving cell, which a timer at
# another corner has not read, so the name comes off. The timing views are
# written without the drivers, which a view would count into every arc.
set out [open $standalone w]
set view [open $::env(FLOW_VIEW_SDC) w]
set drivers 0
foreach command $commands {
  if {[string match {# libraries:*} [lindex $command 0]]} {
    continue
  }
  if {[string match set_driving_cell* [lindex $command 0]]} {
    puts $out [join [lmap line $command {regsub {\s-library\s+\S+} $line {}}] "\n"]
    incr drivers
    continue
  }
  puts $out [join $command "\n"]
  puts $view [join $command "\n"]
}
close $out
close $view
puts "handoff_sdc: [llength $commands] commands written, $drivers driving cells kept out of the view constraints"
