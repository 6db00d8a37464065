# Every plain flop becomes the scan flop of the same edge, drive and Vt, with SE on scan_en. SI takes the flop's
# own QN until the chains are stitched by location after global placement, so that no provisional chain pulls
# the placement. scan_replace is not used because it crashes on this platform.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SWAP
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# SWAP
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop SDF${edge}x${drive}_ASAP7_75t_$vt for $name."
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# LEFTOVERS
# Any other sequential cell would sit outside every chain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 902 "[$inst getName] ($master) has no scan equivalent."
  }
}
utl::info FLW 903 "Swapped $swapped flops for scan flops."
