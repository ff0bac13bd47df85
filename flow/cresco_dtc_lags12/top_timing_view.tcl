foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)

# TIMING VIEW
# One corner a session, from the extracted wires and the built tree, with the
# partitions through their own views of the same corner. The cell takes the
# top's own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
set name [[ord::get_db_block] getName]
set library ${name}_$::env(FLOW_CORNER)
if {[info exists ::env(FLOW_LIBRARY)]} {
  set library $::env(FLOW_LIBRARY)
}
write_timing_model -library_name $library -cell_name $name $::env(FLOW_VIEW)
