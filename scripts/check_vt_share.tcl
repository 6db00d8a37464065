# Usage: CHECK_ODB=placed.odb [CHECK_LIMIT_PCT=35] openroad -exit -no_splash scripts/check_vt_share.tcl
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database to read"
  exit 1
}
set limit 35.0
if {[info exists ::env(CHECK_LIMIT_PCT)]} {
  set limit $::env(CHECK_LIMIT_PCT)
}
read_db $::env(CHECK_ODB)

# CELL COUNT
# Macros, taps, fillers and decaps are left out: the share is of standard cells with logic.
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "FAIL no standard cells in $::env(CHECK_ODB)"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT %d of %d standard cells, %.1f%% (limit %.1f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "FAIL SLVT share"
  exit 1
}
puts "PASS SLVT share"
