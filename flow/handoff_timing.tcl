# DESIGN
# The hand-off netlists, wires and constraints, linked as the project's
# timing checks link them: the top alone with the partitions through their
# timing views, as the sign-off run times it, or both levels flat
source $::env(FLOW_TIMING_SCRIPT)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# SLACK
# Every check type of the timer counts: setup and hold, recovery and
# removal, and clock gating
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value]} {
    utl::error FLW 982 "handoff_timing: the timer gave no slack ($value)"
  }
}
foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "handoff_timing: worst %s path to %s from %s, slack %.4f" $side [get_full_name [get_property $worst endpoint]] \
    [get_full_name [get_property $worst startpoint]] [get_property $worst slack]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $::env(FLOW_OUT).setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $::env(FLOW_OUT).hold.rpt

# SIGN-OFF FIGURES
# The sign-off run's report of the same mode and corner
set report [open $::env(FLOW_SIGNOFF_REPORT)]
set text [read $report]
close $report
set figures {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_$::env(FLOW_SIGNOFF_CORNER)_ns
  if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    utl::error FLW 983 "handoff_timing: the sign-off report has no $key"
  }
  lappend figures $value
}
lassign $figures signoff_setup signoff_hold

set line [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f\t%.4f\t%.4f\t%+.4f" $::env(FLOW_TIMING_DESIGN) $mode $corner \
  $signoff_setup $setup [expr {$setup - $signoff_setup}] $signoff_hold $hold [expr {$hold - $signoff_hold}]]
set out [open $::env(FLOW_OUT).tsv w]
puts $out $line
close $out
puts "handoff_timing: $line"
