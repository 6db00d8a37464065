# The spacer cells of place_reserve.tcl leave before the placement is written.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match place_reserve_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr count
  }
}
utl::info FLW 942 "$count spacer cells removed."
