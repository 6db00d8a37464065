# ROOM BESIDE THE LINK PINS
# The link registers gather at the east edge beside their pins, and the clock tree step's hold cells on their
# paths come later into the same rows. In the first base route of this partition the 10 um bins there were
# filled to 79% after global route and the router stalled in them. Before global placement, fixed spacer cells
# take a share of each row in the region beside the pin window, so that the placer spreads the registers, and
# place_release.tcl removes them after detailed placement, which leaves that share free for the hold cells.
# BTU_RESERVE gives the region in um (x1 y1 x2 y2) and BTU_RESERVE_SHARE the share of each row taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(BTU_RESERVE) x1 y1 x2 y2
set share $::env(BTU_RESERVE_SHARE)
set master [[ord::get_db] findMaster DECAPx6_ASAP7_75t_R]
set width [$master getWidth]
set step [expr {round($width / $share)}]
set left [expr {round($x1 * $dbu)}]
set right [expr {round($x2 * $dbu)}]
set count 0
set row_index 0

# tap cells already stand in the rows
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $left || [$box xMin] >= $right} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc btu_reserve_free {taken y x width} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($y1 * $dbu) || [$box yMax] > round($y2 * $dbu)} continue
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  # alternate rows start half a step apart, so that no column of spacers forms a wall
  set offset [expr {($row_index % 2) * $step / 2}]
  incr row_index
  for {set x [expr {$left + $offset}]} {$x + $width <= min($right, [$box xMax])} {incr x $step} {
    set snapped [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    if {$snapped + $width > min($right, [$box xMax])} break
    if {![btu_reserve_free $taken [$box yMin] $snapped $width]} continue
    set inst [odb::dbInst_create $block $master place_reserve_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation $snapped [$box yMin]
    $inst setPlacementStatus FIRM
    incr count
  }
}
utl::info FLW 941 "$count spacer cells reserve [format %.0f [expr {$share * 100}]]% of the rows in ($x1, $y1) to ($x2, $y2) um."
