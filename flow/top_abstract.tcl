read_db $::env(FLOW_ODB)

# ABSTRACT
# The chip routes nothing over the block, so every layer is blocked whole
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW)
