# Every signal pin lies on the east edge, which faces the spine (the east partitions are mirrored), on M4 in a
# window at the edge's vertical middle. Each pin takes two M4 tracks, which sets the window's height.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pins [$bterm getName]
  }
}

set pitch [expr {2 * 0.048}]
set window [expr {[llength $pins] * $pitch}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set bottom [expr {$middle - $window / 2}]
set top [expr {$middle + $window / 2}]
set_io_pin_constraint -pin_names $pins -region right:$bottom-$top
utl::info FLW 931 "[llength $pins] pins in a [format %.1f $window] um window on the east edge."
