source [file join [file dirname [info script]] timing_design.tcl]

set out [input_list TIMING_OUT]
set corner [input_list TIMING_CORNER]

# CASE ANALYSIS
# The mode's case analysis comes off before the delays are written. Mode A
# holds the b gate of the switch at zero, but the rate changes run both sample
# clocks through the switch. A held pin leaves its arcs out of timing, and the
# writer gives such arcs zero delay unless it computes them apart.
set cases 0
set sdc [open $::env(TIMING_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
    eval unset_case_analysis $objects
    incr cases
  }
}
close $sdc
puts "write sdf: $cases case settings of $::env(TIMING_SDC) taken off"

# DELAYS
# The arcs that timing still leaves out, the flops' reset arcs among them, get
# values of their own rather than zero. The constraints' derates are not in
# the file.
write_sdf -divider / -digits 4 -compute_unused_arcs $out.raw.sdf

# The writer escapes the divider between a partition instance and the cells
# below it, which would make each such path one name at the top
set raw [open $out.raw.sdf]
set text [read $raw]
close $raw
set dividers {}
foreach {instance spef} $blocks {
  lappend dividers " $instance\\/" " $instance/"
}
set text [string map $dividers $text]

# SWITCH ARCS
# Both inputs of the switch's output gate must carry delays in both directions
set switch {}
set start [string first {(INSTANCE u_clock_switch\.u_clock_or)} $text]
if {$start < 0} {
  error "no u_clock_switch.u_clock_or in the file"
}
set stop [string first (CELL $text $start]
if {$stop < 0} {
  set stop end
}
set cell [string range $text $start $stop]
foreach input {A B} {
  if {![regexp "\\(IOPATH $input Y \\((\[0-9.\]+)::\[0-9.\]+\\) \\((\[0-9.\]+)::\[0-9.\]+\\)\\)" $cell -> rise fall]} {
    error "no rise and fall delay from $input to Y of u_clock_switch.u_clock_or"
  }
  if {$rise <= 0 || $fall <= 0} {
    error "a zero delay from $input to Y of u_clock_switch.u_clock_or"
  }
  lappend switch $rise $fall
}

set sdf [open $out.sdf w]
puts -nonewline $sdf $text
close $sdf
file delete $out.raw.sdf

# RESULT
set result [open $out.tsv w]
puts $result "# corner\tsdf\tor_a_rise\tor_a_fall\tor_b_rise\tor_b_fall"
puts $result [join [list $corner $out.sdf {*}$switch] \t]
close $result
puts "write sdf $corner: $out.sdf, switch output gate A [lrange $switch 0 1] ns, B [lrange $switch 2 3] ns"
