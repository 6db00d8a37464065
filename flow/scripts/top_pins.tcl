# The term, position and force ports, clk_core, its reset and the test ports are on the south edge, and the
# register port, its clock and reset and clk_ring on the north edge, both within the spine. The ring enters on
# the west edge and leaves on the east edge on M6, bit for bit at the same height, in a band centred 40 um below
# the north edge over the upper partitions.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

# The spine is where the rows are.
set spine_west $die_east
set spine_east $die_west
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_west [expr {min($spine_west, [$box xMin] / double($dbu))}]
  set spine_east [expr {max($spine_east, [$box xMax] / double($dbu))}]
}

# RING
# Two M6 tracks a bit. place_pin takes the pin's centre, which is set half a pin inside the die. The pins are
# placed here and fixed, so place_pins leaves them. M6 takes rectangles only (RECTONLY in the technology LEF):
# a pin as wide as the wire, centred on its track, joins the wire as one rectangle. Square pins of 0.064 um
# made three violations at each ring port that detailed routing could not remove.
set ring_pins [get_ports ring_in*]
set pitch [expr {2 * 0.064}]
set band [expr {[llength $ring_pins] * $pitch}]
set band_top [expr {floor(($die_north - 40 + $band / 2) / 0.064) * 0.064 + 0.016}]
for {set bit 0} {$bit < [llength $ring_pins]} {incr bit} {
  set y [expr {$band_top - $bit * $pitch}]
  place_pin -pin_name "ring_in\[$bit\]" -layer M6 -location [list [expr {$die_west + 0.032}] $y] -pin_size {0.064 0.032}
  place_pin -pin_name "ring_out\[$bit\]" -layer M6 -location [list [expr {$die_east - 0.032}] $y] -pin_size {0.064 0.032}
}

# SOUTH AND NORTH EDGES
proc names {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    lappend found [get_full_name $port]
  }
  return $found
}

set south [names {term_* pos_* frc_* clk_core rst_core_n scan_*}]
set north [names {reg_* clk_reg rst_reg_n clk_ring}]
set_io_pin_constraint -pin_names $south -region bottom:$spine_west-$spine_east
set_io_pin_constraint -pin_names $north -region top:$spine_west-$spine_east
utl::info FLW 951 "[llength $south] pins south and [llength $north] north within [format %.2f $spine_west] to [format %.2f $spine_east] um; ring band [format %.1f $band] um."
