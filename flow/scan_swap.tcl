# SCAN FLOPS
# Every flop but those of FLOW_SCAN_EXCLUDE becomes the scan flop of the same
# drive, with its enable on scan_en. The scan data pins stay open until the
# chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no net scan_en"
}

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> flop]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $::env(FLOW_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  # The instance keeps its name and nets, so that its register still pairs with the RTL
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] $name]
  $inst setOrient $orient
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $excluded excluded"
