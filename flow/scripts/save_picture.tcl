# Saves a picture of a placed level: cells, macros and pins. The supply grid is left out, because the top's M8
# and M9 mesh would hide everything under it.
# Run in openroad under QT_QPA_PLATFORM=offscreen, with PICTURE_ODB and PICTURE_PNG set.

read_db $::env(PICTURE_ODB)

# About 2,000 pixels across the die.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::picture_resolution [expr {$width / 2000.0}]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
