# Parasitics on a level's database with or without its module hierarchy.
#
# The top's database loses its module hierarchy when it is read back from DEF (eco_abstract.tcl): its cell and
# net names then keep their '/' as a plain character, and the clock tree's names an escaped one ('\/'). Read
# under the divider '/', an OpenRCX SPEF of such a database left over 2,000 names unfound on the top (the timer
# stops listing them at 1,000 a message; their nets had no parasitics, and the third ECO round read hold at
# -55 ps). Read under the divider '|' from a copy, over 2,000 were still unfound, the first of them the tree's
# names with '\/'. Sign-off exports the database through DEF with a plain '/' in every name and writes its SPEF
# with the divider '|': with the escaped names made plain (btu_plain_names), that SPEF read under '|' left
# no name unfound and gave sign-off's setup and hold slack (+7.7 and +3.9 ps on top-eco-t5).

# Makes every escaped divider in a database without module hierarchy a plain one. Returns the count.
proc btu_plain_names {block} {
  if {[llength [$block getModInsts]] > 0} {
    return 0
  }
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} continue
    set plain [string map [list "\\/" /] $name]
    if {[$block findNet $plain] ne "NULL" || [$block findInst $plain] ne "NULL"} {
      error "btu_plain_names: $plain exists already, so $name cannot take that name"
    }
    $object rename $plain
    incr renamed
  }
  return $renamed
}

# btu_read_spef FILE FOLDER ?read_spef options?
# A database with its hierarchy, or one whose names hold no divider, reads the SPEF under the file's own
# divider. One with flat names that hold a divider reads it under '|': a
# file with another divider is read from a copy in FOLDER whose header names '|', so that each name is one flat
# name. Escaped dividers left in such a database stop the session, since their names would go unfound.
proc btu_read_spef {spef folder args} {
  set handle [open $spef]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $handle
  if {$divider eq ""} {
    error "btu_read_spef: no *DIVIDER line in $spef"
  }
  set block [ord::get_db_block]
  # Flat names with a divider in them; a level whose names have none (the partition) reads the file as it is.
  set slashed 0
  if {[llength [$block getModInsts]] == 0} {
    foreach net [$block getNets] {
      if {[string first "\\/" [$net getName]] >= 0} {
        error "btu_read_spef: [$net getName] has an escaped divider; run btu_plain_names first"
      }
      if {[string first / [$net getName]] >= 0} {
        set slashed 1
      }
    }
  }
  if {$slashed} {
    if {$divider ne "|"} {
      set copy [file join $folder [file rootname [file tail $spef]]_flat.spef]
      set in [open $spef]
      set out [open $copy.tmp w]
      while {[gets $in line] >= 0} {
        if {[string match {\*DIVIDER *} $line]} {
          puts $out {*DIVIDER |}
          break
        }
        puts $out $line
      }
      fcopy $in $out
      close $in
      close $out
      file rename -force $copy.tmp $copy
      set spef $copy
      set divider |
    }
  }
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $spef} message]
  sta::set_path_divider /
  if {$failed} {
    error $message
  }
}
