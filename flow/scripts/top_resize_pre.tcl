set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_south [expr {[$core yMax] - round($::env(RING_BAND) * $dbu)}]
set repeater [[ord::get_db] findMaster $::env(RING_REPEATER)]

# The spine is where the rows below the band are.
set spine_west [$core xMax]
set spine_east [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_south} {
    set spine_west [expr {min($spine_west, [$box xMin])}]
    set spine_east [expr {max($spine_east, [$box xMax])}]
  }
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {block master name x y orient} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  $inst setOrient $orient
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# BAND BLOCKAGE
# The hard blockage that kept the band clear for global placement goes, so that repeaters, hold buffers and the
# clk_ring tree can be legalized there. From the detailed placement on, each legalization keeps every other
# cell out of the band (band_fence.tcl), including the few cells of the register port that global placement
# still leaves in the band's top rows next to the north pins.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMin] == $band_south} {
    odb::dbBlockage_destroy $blockage
  }
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# RING CELLS
# The stages go back to PLACED, so that the legalizer can make room where repair resizes a cell, and the port
# nets and the delay buffers go back to repair, for hold. The ring_in nets reach their flops through the delay
# buffers.
set hops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_(in|out)\[(\d+)\]$} [$bterm getName] -> side bit]} continue
  set net [$bterm getNet]
  $net setDoNotTouch 0
  if {$side eq "out"} continue
  set flop [[lindex [$net getITerms] 0] getInst]
  while {[$flop findITerm QN] eq "NULL"} {
    foreach iterm [[[$flop findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set flop [$iterm getInst]
      }
    }
  }
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
      set hop [[[$iterm getInst] findITerm Y] getNet]
      $hop setDoNotTouch 0
      dict set hops $bit $hop
    }
  }
}
set ring_cells {}
foreach inst [$block getInsts] {
  if {[string match u_ring/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lappend ring_cells $inst
  } elseif {[string match ring_delay_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}

# REPEATERS
# Each stage-to-stage net is cut at even steps between the west inverter and the east flop, in the row of the
# west inverter, from the east end back. The legalizer takes the repeaters to the nearest free sites.
set count $::env(RING_REPEATERS)
dict for {bit net} $hops {
  set driver [[$net getFirstOutput] getInst]
  set west_x [lindex [centre $driver] 0]
  set y [lindex [$driver getLocation] 1]
  set load ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set load $iterm
    }
  }
  if {$load eq ""} {
    utl::error FLW 972 "Ring net [$net getName] no longer ends on the east flop."
  }
  set east_x [lindex [centre [$load getInst]] 0]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$west_x + $step * ($east_x - $west_x) / double($count + 1)}]
    set inst [add_buffer $block $repeater "ring_repeater_${bit}_$step" $x $y [$driver getOrient]]
    $load disconnect
    $load connect [[$inst findITerm Y] getNet]
    [$inst findITerm A] connect $net
    set load [$inst findITerm A]
  }
}

# BAND GATES
# A net between a ring flop at one end of the band and a pin in the spine (scan_en, the head and tail of the
# clk_ring scan chains) could be routed over a partition on either of its two L shapes. A buffer in the band
# just above the spine takes over the ring's side of such a net, so that one net lies within the band and the
# other within the spine's columns.
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [list $iterm [centre $iterm] [$iterm isOutputSignal]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [list $bterm [centre [lindex [$bterm getBPins] 0]] [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  return $places
}

set margin [expr {round(2.16 * $dbu)}]
set gate_y [expr {$band_south + 2 * $row_height}]
set gated {}
set gates 0
foreach inst $ring_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[dict exists $gated [$net getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
    dict set gated [$net getName] 1
    set driver_inside 1
    foreach place [pin_places $net] {
      lassign $place pin xy is_driver
      if {$is_driver} {
        set driver_inside [expr {[lindex $xy 1] >= $band_south}]
        set driver_x [lindex $xy 0]
      }
    }
    set moved {}
    set band_x {}
    foreach place [pin_places $net] {
      lassign $place pin xy is_driver
      if {$is_driver} continue
      set inside [expr {[lindex $xy 1] >= $band_south}]
      if {$inside} {
        lappend band_x [lindex $xy 0]
      }
      if {$inside != $driver_inside} {
        lappend moved $pin
      }
    }
    if {[llength $moved] == 0} continue
    if {$driver_inside} {
      set band_x [list $driver_x]
    }
    set x [expr {[tcl::mathop::+ {*}$band_x] / double([llength $band_x])}]
    set x [expr {min(max($x, $spine_west + $margin), $spine_east - $margin)}]
    set gate [add_buffer $block $repeater "ring_gate_$gates" $x $gate_y R0]
    foreach pin $moved {
      $pin disconnect
      $pin connect [[$gate findITerm Y] getNet]
    }
    [$gate findITerm A] connect $net
    incr gates
  }
}
utl::info FLW 971 [format "%d ring nets with %d repeaters each, %d band gates." [dict size $hops] $count $gates]

# LONG NETS
# The partitions' Liberty views give their pins no transition limit, so repair saw no slew fault on the
# 250 um wires from the south edge to the upper partitions' scan pins (762 ps at the pin). The library's
# limit is set on the whole design for this repair.
set_max_transition 320 [current_design]
