# RING BAND
# The band's M2 between the two stages is left to the rails, so that the ring's long wires take M4 and M6. Left
# free, the router put 73 mm of the 141 mm of stage-to-stage wiring on M2, where a third of the wire took 157 ps
# and slews reached 417 ps. With a tenth of M2 still open, 30 mm stayed there and 15 repeater inputs were over
# 320 ps. The stages' own columns keep their M2 for pin access. A gcell is closed only when it lies wholly
# within the region. Stopped at the core, the region left open the gcell row across the core's edge, where most
# of the 19.5 mm still on M2 ran. Run up to the die's edge, it still leaves out the die's top gcell row (6.9 mm
# there), which therefore gets an M2 obstruction above the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_south [expr {[$core yMax] - round($::env(RING_BAND) * $dbu)}]

set west_end [$core xMin]
set east_end [$core xMax]
foreach inst [$block getInsts] {
  if {![string match u_ring/* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_end [expr {min($east_end, [$box xMin])}]
  }
}
set margin [expr {round(2.16 * $dbu)}]
set region [list [expr {($west_end + $margin) / double($dbu)}] [expr {$band_south / double($dbu)}] \
  [expr {($east_end - $margin) / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]]
set_global_routing_region_adjustment $region -layer M2 -adjustment 1.0
odb::dbObstruction_create $block [[$block getTech] findLayer M2] [expr {$west_end + $margin}] [$core yMax] \
  [expr {$east_end - $margin}] [[$block getDieArea] yMax]
utl::info FLW 981 [format "M2 in the band from %.2f to %.2f um kept for the rails." [lindex $region 0] [lindex $region 2]]

# PARTITIONS
# The first routes took 88 ring nets from the crowd at the west stage down into u_part0, on M3 and M5 along its
# top 2.16 um, which the partition's abstract leaves open, and on M6 and M7 down to 5 um below its top edge.
# Every routing layer is closed over a strip of the upper partitions 10.8 um deep under the band. The router
# closes a gcell only when it lies wholly within the strip, so the strip reaches 0.54 um into the band,
# whose rows over the partitions begin 1.08 um above them: short of that, 21 ring nets ran on M2 in the gcell
# row across the partitions' top edge, once the band's own M2 was kept for the rails. The strip also reaches
# 0.54 um out past each partition's west and east edge, so that the gcell column across that edge is closed:
# stopped 0.54 um inside the edges, it left that column open, and a route of the earlier RTL took two ring legs
# down the spine's M6 and back up on M7 at 0.3 um inside u_part1's west edge there.
set inset [expr {round(0.54 * $dbu)}]
set depth [expr {round(10.8 * $dbu)}]
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btu_part"} continue
  set box [$inst getBBox]
  if {[$box yMax] != $band_south} continue
  set strip [list [expr {([$box xMin] - $inset) / double($dbu)}] [expr {([$box yMax] - $depth) / double($dbu)}] \
    [expr {([$box xMax] + $inset) / double($dbu)}] [expr {([$box yMax] + $inset) / double($dbu)}]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
  }
  incr closed
}
utl::info FLW 982 "Routing closed under the band over $closed partitions."
