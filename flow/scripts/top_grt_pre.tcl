# The ring crosses the upper partitions on M6 between its ports and the spine, where no row can take a
# repeater. After global routing, repair_design buffered 129 of these nets over the partitions, and detailed
# placement could not legalize the buffers (DPL-0036). The ring nets are left as they are; their slew is
# judged at sign-off.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {ring_*} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
}
puts "top_grt_pre: $kept ring nets kept from repair"
