set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_south [expr {[$core yMax] - round($::env(RING_BAND) * $dbu)}]

# RING BITS
# A bit is traced from its ring_in port through the west flop's inverter and the east flop's inverter to its
# ring_out port. Scan pins are left aside.
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc follow {net} {
  set cells {}
  while {1} {
    set loads [data_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 961 "Ring net [$net getName] has [llength $loads] data loads."
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    if {[[[lindex $loads 0] getMTerm] getName] eq "D"} {
      return $cells
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc ring_out_path {net} {
  set cells {}
  while {[llength [$net getBTerms]] == 0} {
    set loads [data_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 962 "Ring net [$net getName] has [llength $loads] data loads."
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return [list $cells [lindex [$net getBTerms] 0]]
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each ring_in port reaches its flop through a chain of delay buffers, placed in the row in front of the flop.
# The west stage's clocks arrive up to 50 ps after the mean that the port budget counts from, and hold repair
# after the tree gave each bit four buffers. The legalizer put them east of the stage, so that every ring_in
# wire crossed the stage twice, and global routing took 88 ring nets over u_part0 to get round the crowd. The
# delay buffers are kept from the buffer removal ahead of global placement.
proc add_delays {block bterm master count} {
  set added {}
  set load [lindex [[$bterm getNet] getITerms] 0]
  for {set step $count} {$step >= 1} {incr step -1} {
    set name "ring_delay_[string map {[ _ ] {}} [$bterm getName]]_$step"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $net
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect [$bterm getNet]
    set load [$inst findITerm A]
    set added [linsert $added 0 $inst]
  }
  foreach inst $added {
    $inst setDoNotTouch 1
  }
  return $added
}

set bits {}
set driver [[ord::get_db] findMaster $::env(RING_DRIVER)]
set delay [[ord::get_db] findMaster $::env(RING_INPUT_DELAY)]
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  add_delays $block $bterm $delay $::env(RING_INPUT_DELAYS)
  set west [follow [$bterm getNet]]
  set west_flop [lindex $west end]
  set hop [follow [[$west_flop findITerm QN] getNet]]
  set east_flop [lindex $hop end]
  lassign [ring_out_path [[$east_flop findITerm QN] getNet]] east out_bterm
  if {[$out_bterm getName] ne "ring_out\[$bit\]"} {
    utl::error FLW 963 "ring_in\[$bit\] reaches [$out_bterm getName]."
  }
  # The inverter after the west flop drives the first third of the stage-to-stage wire.
  [lindex $hop 0] swapMaster $driver
  lappend bits [list $bit [pin_y $bterm] [concat $west [lrange $hop 0 end-1]] [concat [list $east_flop] $east]]

  # The port nets are kept from port buffering, so that each port wire is only the few microns to its stage, and
  # the stage-to-stage net from the buffers that timing-driven placement keeps, which it would place outside the
  # band. top_resize_pre.tcl releases them and buffers the stage-to-stage nets in the band.
  [$bterm getNet] setDoNotTouch 1
  [$out_bterm getNet] setDoNotTouch 1
  [[[lindex $hop 0] findITerm Y] getNet] setDoNotTouch 1
}

# ROWS AT THE BAND'S ENDS
# Each row keeps the spans taken by its tap and end cells. Rows cut short beside the partitions' halo are left
# out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_south && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $band_south} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Cells go into the row one after another, from the row's west end eastwards or from its east end westwards,
# each on the first free span of sites.
proc pack {row cells eastwards taken} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  set cursor [expr {$eastwards ? [$box xMin] : [$box xMax]}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while {1} {
      set x [expr {$eastwards ? $cursor : $cursor - $width}]
      set x [expr {[$box xMin] + ($eastwards ? int(ceil(($x - [$box xMin]) / double($site))) \
        : int(floor(($x - [$box xMin]) / double($site)))) * $site}]
      set clash ""
      foreach span $spans {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set clash $span
          break
        }
      }
      if {$clash eq ""} break
      set cursor [expr {$eastwards ? [lindex $clash 1] : [lindex $clash 0]}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set cursor [expr {$eastwards ? $x + $width : $x}]
  }
}

# STAGES
# The west stage goes beside the ring_in pins and the east stage beside the ring_out pins, each bit in the row
# nearest to its pins, and both are held there (FIRM) through global placement.
set count [llength $bits]
set index 0
set west_cells {}
set east_cells {}
foreach entry [lsort -integer -index 1 $bits] {
  lassign $entry bit y west east
  set row [lindex $rows [expr {$index * [llength $rows] / $count}] 1]
  dict lappend west_cells $row {*}$west
  dict lappend east_cells $row {*}[lreverse $east]
  incr index
}
dict for {row cells} $west_cells {
  pack $row $cells 1 $taken
}
dict for {row cells} $east_cells {
  pack $row $cells 0 $taken
}

# GLOBAL PLACEMENT
# The soft blockage over the band still let global placement put the register port's input buffers and some of
# its logic into the band's top rows beside the north pins. A hard blockage keeps the band clear for global
# placement alone; top_resize_pre.tcl removes it, so that repeaters, hold buffers and the clk_ring tree can be
# legalized there.
odb::dbBlockage_create $block [$core xMin] $band_south [$core xMax] [$core yMax]

utl::info FLW 964 [format "Placed %d ring bits in %d band rows; each inverter after the west stage is %s." \
  $count [llength $rows] $::env(RING_DRIVER)]
