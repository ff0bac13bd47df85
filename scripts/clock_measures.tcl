source [file join [file dirname [info script]] timing_design.tcl]

set clock_name [input_list CLOCK_NAME]
set level [[ord::get_db_block] getName]
set root [get_ports [input_list CLOCK_ROOT]]

# {clock edge transition} -> {early late}, for every clock that reaches the pin
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set found {}
  foreach line [split [string trim $text] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\)((?: [rf] \S+:\S+)+)$} [string trim $line] -> clock edge times]} {
      error "unreadable arrival at [get_full_name $pin]: $line"
    }
    foreach {transition window} $times {
      lassign [split $window :] early late
      if {$early eq "---"} {
        continue
      }
      set key [list $clock $edge $transition]
      if {[dict exists $found $key]} {
        lassign [dict get $found $key] other_early other_late
        set early [expr {min($early, $other_early)}]
        set late [expr {max($late, $other_late)}]
      }
      dict set found $key [list $early $late]
    }
  }
  return $found
}

# ROOT
# The edge times at the sample-clock port, from which every insertion counts
set root_times [arrivals $root]
set root_clocks [lsort -unique [lmap key [dict keys $root_times] { lindex $key 0 }]]
if {[llength $root_clocks] != 1} {
  error "[get_full_name $root] carries [llength $root_clocks] clocks: $root_clocks"
}
set root_clock [lindex $root_clocks 0]
foreach {edge transition} {^ r v f} {
  if {![dict exists $root_times [list $root_clock $edge $transition]]} {
    error "[get_full_name $root] has no [expr {$edge eq {^} ? {rising} : {falling}}] edge of $root_clock"
  }
  set base($transition) [lindex [dict get $root_times [list $root_clock $edge $transition]] 1]
}

# SINKS
# Registers and memory clock pins of the lane clock, with the partition that
# holds them, and the partitions' clock pins at the top
proc sink_row {pin kind} {
  set times [arrivals $pin]
  set row [list [get_full_name $pin] $kind]
  set block $::level
  foreach {instance spef} $::blocks {
    if {[string match $instance/* [get_full_name $pin]]} {
      set block $instance
    }
  }
  lappend row $block [expr {[dict exists $::adc_clock_pins [get_full_name $pin]]}]
  foreach {side index} {late 1 early 0} {
    foreach {edge transition} {^ r v f} {
      set key [list $::clock_name $edge $transition]
      if {![dict exists $times $key]} {
        error "[get_full_name $pin] has no $side $transition arrival of $::clock_name"
      }
      lappend row [format %.5f [expr {[lindex [dict get $times $key] $index] - $::base($transition)}]]
    }
  }
  return $row
}

# ADC PORT REGISTERS
# Each ADC input goes straight to a register of the capture row
set adc_clock_pins {}
if {[info exists ::env(CLOCK_ADC_PORTS)]} {
  set adc_ports [get_ports -quiet $::env(CLOCK_ADC_PORTS)]
  set capture [input_list CLOCK_ADC_INSTANCE]
  if {[llength $adc_ports] == 0} {
    error "no ADC port matches $::env(CLOCK_ADC_PORTS)"
  }
  foreach port $adc_ports {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "ADC port [get_full_name $port] reaches no register"
    }
    foreach end $ends {
      set clock_pin [get_property $end endpoint_clock_pin]
      if {$clock_pin eq "" || ![string match $capture.* [get_full_name $clock_pin]]} {
        error "ADC port [get_full_name $port] reaches [get_full_name [get_property $end endpoint]], outside $capture"
      }
      dict set adc_clock_pins [get_full_name $clock_pin] [get_full_name $port]
    }
  }
}

set rows {}
set sinks [all_registers -clock $clock_name -clock_pins]
if {[llength $sinks] == 0} {
  error "$clock_name reaches no register"
}
foreach pin $sinks {
  set kind register
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    set kind memory
  }
  lappend rows [sink_row $pin $kind]
}
foreach pin_name [dict keys $adc_clock_pins] {
  if {[lsearch -exact -index 0 $rows $pin_name] < 0} {
    error "ADC port register $pin_name is not clocked by $clock_name"
  }
}
if {[info exists ::env(CLOCK_BOUNDARY_PINS)]} {
  set boundary [get_pins -quiet $::env(CLOCK_BOUNDARY_PINS)]
  if {[llength $boundary] == 0} {
    error "no partition clock pin matches $::env(CLOCK_BOUNDARY_PINS)"
  }
  foreach pin $boundary {
    lappend rows [sink_row $pin boundary]
  }
}

# RESULT
set out [open [input_list TIMING_OUT].tsv w]
puts $out "# clock $clock_name root [get_full_name $root] $root_clock"
puts $out "# sink\tkind\tblock\tadc\trise_late\tfall_late\trise_early\tfall_early"
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "clock measures: [llength $rows] sinks of $clock_name from [get_full_name $root], [dict size $adc_clock_pins] ADC port registers"
