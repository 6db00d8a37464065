# btu_copy_guides BLOCK SOURCE_ODB
#
# A database read back from DEF keeps its wires but not its global-route guides: top-eco-t5's final database,
# after the partition's abstract was refreshed through DEF (eco_abstract.tcl), held 3,407 guides against
# 643,112 before, and an ECO route that starts every net from its guides left the rest of the top unrouted.
# Every signal net of BLOCK without guides takes the guides of the same net in SOURCE_ODB (escaped dividers
# in its names read as plain ones, as btu_plain_names makes them). Returns the number of nets given guides;
# a net of two or more pins left without guides stops the session.
proc btu_copy_guides {block source_odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $source_odb
  set source [[$db getChip] getBlock]
  set tech [$block getTech]
  set by_name [dict create]
  foreach net [$source getNets] {
    if {![llength [$net getGuides]]} continue
    dict set by_name [string map [list "\\/" /] [$net getName]] $net
  }
  set given 0
  set guides 0
  set missing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getGuides]]} continue
    set name [$net getName]
    if {![dict exists $by_name $name]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend missing $name
      }
      continue
    }
    foreach guide [[dict get $by_name $name] getGuides] {
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]
      incr guides
    }
    incr given
  }
  odb::dbDatabase_destroy $db
  if {[llength $missing]} {
    error "btu_copy_guides: [llength $missing] nets without guides here or in $source_odb, [lindex $missing 0] first"
  }
  puts "btu_copy_guides: $given nets given $guides guides from $source_odb"
  return $given
}
