# BAD INPUT
# The dump store RAM is moved onto the coarse delay RAM, half a grid step off
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_dump_store*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 10002 10000
  }
}
