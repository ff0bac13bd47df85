foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

# TIMING VIEW
# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock-to-output; no port drivers, which the view
# would count into every arc. The cell and its library take the partition's
# own name.
set ::timing_view 1
if {$::env(FLOW_SPEF) eq ""} {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_RC)
  estimate_parasitics -placement
} else {
  # The routed partition has its tree, so the port delays count from it, and
  # its wires are extracted
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_SPEF)
}
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(FLOW_CORNER) -cell_name $name $::env(FLOW_VIEW)
