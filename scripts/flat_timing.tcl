source [file join [file dirname [info script]] timing_design.tcl]

set out [input_list TIMING_OUT]
set mode [input_list TIMING_MODE]
set corner [input_list TIMING_CORNER]

# The least of the slacks given, where - stands for no path
proc least {args} {
  set found -
  foreach slack $args {
    if {$slack ne "-" && ($found eq "-" || $slack < $found)} {
      set found $slack
    }
  }
  return $found
}

# The worst slack of the paths that the options select
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  least {*}[lmap end $ends { get_property $end slack }]
}

proc ns {value} {
  if {$value eq "-"} {
    return -
  }
  format %.4f $value
}

# PULSE WIDTH
# The narrowest clock pulse at any clock pin against the constraints and the
# cells' own limits. Read before the port exceptions below, since the timer
# reports no pulse for a clock that an exception starts from.
with_output_to_variable pulse_text {
  report_check_types -min_pulse_width -digits 4
}
set pulse_slack -
set pulse_pin -
foreach line [split $pulse_text \n] {
  if {[regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} [string trim $line] -> pin edge required actual slack]} {
    set pulse_slack $slack
    set pulse_pin "$pin ($edge)"
    break
  }
}
if {![string is double -strict $pulse_slack]} {
  error "the timer gave no pulse width: [string trim $pulse_text]"
}
report_check_types -min_pulse_width -verbose -digits 4 > $out.pulse.rpt

# PORT PATHS
# The port budgets count from the mean clock arrival over all registers of a
# clock, and here the partitions' registers are among them. The top's own
# sign-off run judges these paths against its own registers, so they are
# reported here and then left out.
set port_setup [least [worst max -from [all_inputs]] [worst max -to [all_outputs]]]
set port_hold [least [worst min -from [all_inputs]] [worst min -to [all_outputs]]]
report_checks -from [all_inputs] -path_delay min_max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $out.ports.rpt
report_checks -to [all_outputs] -path_delay min_max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded >> $out.ports.rpt
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# SLACK
# Every check type of the timer counts: setup and hold, recovery and
# removal, and clock gating
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    error "the timer gave no slack ($value)"
  }
}

# PATHS ACROSS THE PARTITION PORTS
set boundary {}
foreach {instance spef} $blocks {
  lappend boundary {*}[get_pins $instance/*]
}
set crossing_setup -
set crossing_hold -
if {[llength $boundary]} {
  set crossing_setup [worst max -through $boundary]
  set crossing_hold [worst min -through $boundary]
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out.hold.rpt

# RESULT
set result [open $out.tsv w]
puts $result "# mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tcrossing_setup\tcrossing_hold\tport_setup\tport_hold\tpulse_slack\tpulse_pin"
puts $result [join [list $mode $corner [ns $setup_wns] [ns $setup_tns] [ns $hold_wns] [ns $hold_tns] \
  [ns $crossing_setup] [ns $crossing_hold] [ns $port_setup] [ns $port_hold] [ns $pulse_slack] $pulse_pin] \t]
close $result
puts "flat timing $mode $corner: setup [ns $setup_wns] ns, hold [ns $hold_wns] ns, pulse width [ns $pulse_slack] ns"
