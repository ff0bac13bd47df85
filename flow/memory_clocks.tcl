# MEMORY CLOCKS
# The RAMs ask up to 0.46 ns of hold on their inputs at the fast corner, and
# their read paths bind setup, so a RAM is clocked earlier than the
# registers around it: the leaf buffer of each RAM clock pin takes its input
# from a level of the tree above its own, as far up as stays within
# FLOW_MEMORY_CLOCK_ADVANCE of the leaf's present input at the slow corner.
# The leaf stays where it stands beside the RAM.
set block [ord::get_db_block]
set advance $::env(FLOW_MEMORY_CLOCK_ADVANCE)

proc memory_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc memory_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc memory_arrival {iterm} {
  get_property [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]] arrival_max_rise
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal]} {
      continue
    }
    set driver [memory_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    # The leaf must drive RAM pins alone
    set leaf [$driver getInst]
    set alone 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set alone 0
      }
    }
    set input [memory_input $leaf]
    if {!$alone || $input eq "NULL"} {
      continue
    }
    set start [memory_arrival $input]
    set chosen [$input getNet]
    set upper [memory_driver $chosen]
    while {$upper ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$upper getInst] getMaster] getName]]} {
      set above [memory_input [$upper getInst]]
      if {$above eq "NULL" || $start - [memory_arrival $above] > $advance} {
        break
      }
      # An inverter above would turn the clock over
      if {[string match sg13g2_inv_* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      # The kit's fanout limit of 8 binds the net that takes the leaf
      set loads 0
      foreach load [[$above getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        break
      }
      set chosen [$above getNet]
      set upper [memory_driver $chosen]
    }
    if {$chosen ne [$input getNet]} {
      set held [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $input disconnect
      $input connect $chosen
      $leaf setDoNotTouch $held
      incr moved
      puts [format "memory_clocks: %s of %s now from %s" [$leaf getName] [$inst getName] [$chosen getName]]
    }
  }
}
estimate_parasitics -placement
puts "memory_clocks: $moved leaves of RAM clock pins moved up the tree"
