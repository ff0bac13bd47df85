# BAD INPUT
# One flop loses its ground pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
