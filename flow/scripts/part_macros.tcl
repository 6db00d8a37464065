# The eight table macros form four pairs, one per bank. The two macros of a pair face each other across a
# channel that carries their wires. Banks 0 and 1 run along the north edge and banks 2
# and 3 along the south edge, from the west edge, so that the east edge stays free for the pin window that faces
# the spine. fakeram pins are all on the macro's west edge, so the low macro of each pair is mirrored (MY).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PAIRS BY BANK
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_(low|high)[./]} [$inst getName] -> bank half]} {
    utl::error FLW 921 "Table macro [$inst getName] belongs to no bank pair."
  }
  dict set pairs $bank $half $inst
}
foreach bank {0 1 2 3} {
  foreach half {low high} {
    if {![dict exists $pairs $bank $half]} {
      utl::error FLW 922 "Bank $bank has no $half macro."
    }
  }
}

# SPACING
# The channel is 8.64 um, room for two columns of registers with their buffers beside the pins. The backs of
# neighbouring pairs are 4.32 um apart, enough for the rows' halo on both sides. Rows start on the 2.16 um grid,
# so a macro whose corner is on that grid has its pins on M4 tracks.
set master [[dict get $pairs 0 low] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel 8.64
set gap 4.32
set pair_width [expr {2 * $width + $channel}]
set grid 0.048
set west [expr {[$core xMin] / double($dbu)}]
set north [expr {floor(([$core yMax] / double($dbu) - $height) / $grid) * $grid}]
set south [expr {[$core yMin] / double($dbu)}]

# PLACEMENT
foreach bank {0 1 2 3} {
  set x [expr {$west + ($bank % 2) * ($pair_width + $gap)}]
  set y [expr {$bank < 2 ? $north : $south}]
  set low [dict get $pairs $bank low]
  set high [dict get $pairs $bank high]
  $low setOrient MY
  $low setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $low setPlacementStatus FIRM
  $high setOrient R0
  $high setLocation [expr {round(($x + $width + $channel) * $dbu)}] [expr {round($y * $dbu)}]
  $high setPlacementStatus FIRM
}
utl::info FLW 923 "Placed four table pairs with [format %.2f $channel] um channels."

# KEEP-OUT OVER THE MACRO ROWS
# The channels and the gaps between pairs are for the macros' wires. With logic placed there (1,950 engine
# flops and 870 gates in the first trial), the nets between channels ran across the macros, where only M5 is
# free, and global routing overflowed 4,106 times, all of it within the rows. A soft blockage keeps global
# placement out of each row, while hold and repair buffers may still be legalized into it.
set row_east [expr {round(($west + 2 * $pair_width + $gap) * $dbu)}]
foreach y [list $north $south] {
  set blockage [odb::dbBlockage_create $block [$core xMin] [expr {round($y * $dbu)}] $row_east \
    [expr {round(($y + $height) * $dbu)}]]
  $blockage setSoft
}
