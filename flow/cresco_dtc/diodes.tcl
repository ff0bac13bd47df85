# PARTITION DIODES
# The partition's abstract states no gate or diffusion area, so the router
# cannot see what a wire into or out of it adds to the antenna ratio. An
# antenna diode stands beside each partition input and beside each gate that
# a partition output drives, and the wires then end on a diode.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master net x y index} {
  set inst [odb::dbInst_create $block $master "partition_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  set master [$partition getMaster]
  if {[$master getType] ne "BLOCK" || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      add_diode $block $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $diodes
      incr diodes
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $block $diode $net $x $y $diodes
        incr diodes
      }
    }
  }
}
puts "diodes: $diodes at the partitions' pins"

global_connect
detailed_placement
check_placement -verbose
