# PRE_RESIZE hook of the top.

# RING NETS
# The ring crosses the upper partitions on M6 between its ports and the spine, where no row can take a
# repeater, so repair leaves these nets alone. Each ring_out port gets a BUFx16f instead of the port
# buffer's BUFx2: at global route the BUFx2 took 314 ps to drive the 200 um wire to the east edge.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set kept 0
set resized 0
foreach bterm [$block getBTerms] {
  if {![string match {ring_*} [$bterm getName]]} continue
  set net [$bterm getNet]
  $net setDoNotTouch 1
  incr kept
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] swapMaster $strong
      incr resized
    }
  }
}
puts "top_resize_pre: $kept ring nets kept from repair, $resized ring_out drivers resized"

# LONG NETS
# The partitions' Liberty views give their pins no transition limit, so repair saw no slew fault on the
# 250 um wires from the south edge to the upper partitions' scan pins (762 ps at the pin). The library's
# limit is set on the whole design for this repair.
set_max_transition 320 [current_design]
