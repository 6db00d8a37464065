# Holds a placed or routed level and its flow settings to the floorplan and scan targets of the specification.
# Run in openroad with CHECK_LEVEL (btu_part or btu), CHECK_ODB and CHECK_CONFIG set. Exits 1 on any miss.

set level $::env(CHECK_LEVEL)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc config_value {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set die_south [um [$die yMin]]
set die_north [um [$die yMax]]

# TARGETS
# Partition: 52% utilization, routing on M1 to M5, pins on the spine-facing (east) edge on M4 at its middle, four
# chains on clk_core. Top: routing on M1 to M7, four chains a partition on ports 0 to 15, then five chains on
# clk_core, two on clk_ring and one on clk_reg. Macros keep 1.08 um of every row, and channels are at most 12 um.
# The top's die keeps an aspect ratio of 1.25 to 1.35 and at most 185,000 um2, and its ring band (RING_BAND
# high along the north edge) holds the ring's cells and wires and nothing else.
set halo 1.08
set tolerance 0.005
if {$level eq "btu_part"} {
  set top_layer M5
  set chains {clk_core 4}
  set first_port 0
} else {
  set top_layer M7
  set chains {clk_core 5 clk_ring 2 clk_reg 1}
  set first_port 16
}

# ROUTING LAYERS
set configured [config_value $::env(CHECK_CONFIG) MAX_ROUTING_LAYER]
if {$configured ne $top_layer} {
  fail "MAX_ROUTING_LAYER is '$configured', not $top_layer"
}
set tech [$block getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {[$layer getRoutingLevel] > $top_level && !($supply && $level eq "btu")} {
        fail "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
      if {$supply && $level eq "btu_part" && [$layer getName] ne "M5"} {
        fail "supply pin [$bterm getName] on [$layer getName], not on the M5 straps"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && $level eq "btu_part"} {
        fail "supply wire of [$net getName] on [$layer getName] in the partition"
      }
    }
  }
}

# CELLS AND MACROS
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fillers close the rows of a routed level and are no part of its utilization.
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}

proc box_um {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

# KEEP-OUTS
foreach macro $macros {
  lassign [box_um $macro] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo + $tolerance}] [expr {$y0 - $halo + $tolerance}] \
    [expr {$x1 + $halo - $tolerance}] [expr {$y1 + $halo - $tolerance}]]
  foreach cell $cells {
    if {[overlaps [box_um $cell] $keep_out]} {
      fail "[$cell getName] lies within $halo um of macro [$macro getName]"
    }
  }
}

# PARTITION FLOORPLAN
if {$level eq "btu_part"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
  if {abs($utilization - 52.0) > 2.0} {
    fail [format "utilization %.1f%%, not 52%% within 2 points" $utilization]
  }

  # Pins: east edge, M4, a window centred on the edge's middle that spans at most half the edge.
  set low $die_north
  set high $die_south
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      lassign [box_um $bpin] x0 y0 x1 y1
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      if {abs($x1 - $die_east) > $tolerance || [$layer getName] ne "M4"} {
        fail "pin [$bterm getName] is not on the east edge on M4"
      }
      set low [expr {min($low, $y0)}]
      set high [expr {max($high, $y1)}]
    }
  }
  set middle [expr {($die_south + $die_north) / 2}]
  if {abs(($low + $high) / 2 - $middle) > 2.16 || $high - $low > ($die_north - $die_south) / 2} {
    fail [format "pin window %.1f to %.1f um is not centred on the east edge's middle (%.1f um)" $low $high $middle]
  }

  # Table pairs: the low macro mirrored, the high one not, at one height, facing across a channel of at
  # most 12 um, on the north or south edge and out of the east 30% of the partition.
  set pairs {}
  foreach macro $macros {
    if {[regexp {g_bank\\?\[(\d)\\?\]\.u_(low|high)[./]} [$macro getName] -> bank half]} {
      dict set pairs $bank $half $macro
    }
  }
  if {[dict size $pairs] != 4 || [llength $macros] != 8} {
    fail "expected 8 table macros in 4 bank pairs, found [llength $macros]"
  }
  dict for {bank halves} $pairs {
    if {![dict exists $halves low] || ![dict exists $halves high]} {
      fail "bank $bank lacks a macro of its pair"
      continue
    }
    set low_macro [dict get $halves low]
    set high_macro [dict get $halves high]
    lassign [box_um $low_macro] lx0 ly0 lx1 ly1
    lassign [box_um $high_macro] hx0 hy0 hx1 hy1
    if {[$low_macro getOrient] ne "MY" || [$high_macro getOrient] ne "R0"} {
      fail "bank $bank pair is [$low_macro getOrient] and [$high_macro getOrient], not MY and R0"
    }
    set channel [expr {$hx0 - $lx1}]
    if {abs($ly0 - $hy0) > $tolerance || $channel <= 0 || $channel > 12.0} {
      fail [format "bank %d pair does not face across a channel of at most 12 um (%.2f um)" $bank $channel]
    }
    if {abs($ly0 - [um [$core yMin]]) > 0.05 && abs($ly1 - [um [$core yMax]]) > 0.05} {
      fail "bank $bank pair is on neither the north nor the south edge"
    }
    if {$hx1 > $die_west + 0.7 * ($die_east - $die_west)} {
      fail "bank $bank pair reaches into the east 30% of the partition"
    }
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a net, and the driver behind it, through plain buffers (INST/PIN).
proc buffered_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc buffered_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return [buffered_driver [[$inst findITerm A] getNet]]
  }
  return "[$inst getName]/[[$driver getMTerm] getName]"
}

# TOP FLOORPLAN
if {$level eq "btu"} {
  set band [config_value $::env(CHECK_CONFIG) RING_BAND]
  if {![string is double -strict $band]} {
    fail "RING_BAND is not set in $::env(CHECK_CONFIG)"
    set band 0.0
  }
  set core_west [um [$core xMin]]
  set core_east [um [$core xMax]]
  set core_north [um [$core yMax]]
  set band_south [expr {$core_north - $band}]
  set die_width [expr {$die_east - $die_west}]
  set die_height [expr {$die_north - $die_south}]
  set aspect [expr {$die_width / $die_height}]
  puts [format "die %.2f x %.2f um (%.0f um2, aspect %.3f), ring band %.2f to %.2f um" $die_width $die_height \
    [expr {$die_width * $die_height}] $aspect $band_south $core_north]
  if {$aspect < 1.25 || $aspect > 1.35} {
    fail [format "die aspect ratio %.3f is outside 1.25 to 1.35" $aspect]
  }
  if {$die_width * $die_height > 185000.0} {
    fail [format "die area %.0f um2 is above 185000 um2" [expr {$die_width * $die_height}]]
  }

  # Spine and band: the rows below the band make the spine, and the band's rows span the core.
  set rows_west $die_east
  set rows_east $die_west
  set band_west $die_east
  set band_east $die_west
  foreach row [$block getRows] {
    lassign [box_um $row] x0 y0 x1 y1
    if {$y0 < $band_south - $tolerance} {
      set rows_west [expr {min($rows_west, $x0)}]
      set rows_east [expr {max($rows_east, $x1)}]
    } else {
      set band_west [expr {min($band_west, $x0)}]
      set band_east [expr {max($band_east, $x1)}]
    }
  }
  set spine_width [expr {$rows_east - $rows_west}]
  set die_middle [expr {($die_west + $die_east) / 2}]
  puts [format "spine %.2f to %.2f um (%.2f um wide)" $rows_west $rows_east $spine_width]
  if {abs(($rows_west + $rows_east) / 2 - $die_middle) > 1.0 || $spine_width < 70.0 || $spine_width > 90.0} {
    fail "the spine is not about 80 um wide and centred"
  }
  if {$band_west > $core_west + $tolerance || $band_east < $core_east - $tolerance} {
    fail [format "the band's rows span %.2f to %.2f um, not the core's width" $band_west $band_east]
  }

  # Partitions: P0 north-west and P2 south-west as drawn, P1 north-east and P3 south-east mirrored, all below
  # the band.
  set expected {0 {west north R0} 1 {east north MY} 2 {west south R0} 3 {east south MY}}
  set boxes {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "btu_part"} {
      regexp {u_part(\d)} [$macro getName] -> index
      dict set boxes $index [box_um $macro]
      lassign [dict get $expected $index] side end orient
      lassign [box_um $macro] x0 y0 x1 y1
      set is_west [expr {$x1 <= $rows_west + $tolerance}]
      set is_north [expr {$y0 > ($die_south + $band_south) / 2}]
      if {$is_west != ($side eq "west") || $is_north != ($end eq "north") || [$macro getOrient] ne $orient} {
        fail "[$macro getName] is not $end-$side in $orient"
      }
      if {$y1 > $band_south + $tolerance} {
        fail [format "%s reaches %.2f um, into the ring band" [$macro getName] $y1]
      }
    } elseif {$master in {fakeram_256x64 fakeregfile_128x64}} {
      lassign [box_um $macro] x0 y0 x1 y1
      if {$x0 < $rows_west - $tolerance || $x1 > $rows_east + $tolerance || $y1 > $band_south + $tolerance} {
        fail "[$macro getName] lies outside the spine"
      }
      if {[$macro getOrient] ni {R0 MY}} {
        fail "[$macro getName] is [$macro getOrient]; its M4 pins need R0 or MY"
      }
    }
  }
  if {[dict size $boxes] != 4} {
    fail "expected four partitions, found [dict size $boxes]"
  } else {
    foreach {upper lower} {0 2 1 3} {
      set channel [expr {[lindex [dict get $boxes $upper] 1] - [lindex [dict get $boxes $lower] 3]}]
      if {$channel < 0 || $channel > 12.0} {
        fail [format "channel between u_part%d and u_part%d is %.2f um" $upper $lower $channel]
      }
    }
  }

  # RING CELLS AND NETS
  # The ring's data paths run from each ring_in port and each ring flop's QN through buffers and inverters to a
  # ring flop's D or a ring_out port. Their cells and nets are the ring's, and so are the clk_ring tree's.
  # Branches that end on scan pins are not.
  set ::ring_cells [dict create]
  set ::ring_nets [dict create]
  set ::clock_cells [dict create]
  foreach cell $cells {
    if {[string match u_ring/* [$cell getName]]} {
      dict set ::ring_cells [$cell getName] $cell
    }
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  proc ring_walk {net} {
    set reached 0
    foreach bterm [$net getBTerms] {
      if {[string match ring_out* [$bterm getName]]} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match u_ring/* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        set reached 1
      } elseif {[is_buffer $inst] && [set out [output_net $inst]] ne "NULL" && [ring_walk $out]} {
        dict set ::ring_cells [$inst getName] $inst
        set reached 1
      }
    }
    if {$reached} {
      dict set ::ring_nets [$net getName] $net
    }
    return $reached
  }

  # The tree's dummy loads drive nothing.
  proc clock_walk {net} {
    dict set ::ring_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        dict set ::clock_cells [$inst getName] $inst
        if {[set out [output_net $inst]] ne "NULL"} {
          clock_walk $out
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    if {[string match ring_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      ring_walk [$bterm getNet]
    }
  }
  dict for {name cell} $::ring_cells {
    if {[string match u_ring/* $name] && [$cell findITerm QN] ne "NULL"} {
      ring_walk [[$cell findITerm QN] getNet]
    }
  }
  clock_walk [[$block findBTerm clk_ring] getNet]
  puts "ring: [dict size $::ring_cells] cells, [dict size $::clock_cells] clk_ring tree cells, [dict size $::ring_nets] nets"

  # Serving cells: buffers and inverters whose loads, through buffers, are all ring cells, or whose driver,
  # through buffers, is one (scan and scan_en branches, hold buffers, the gates between band and spine).
  proc serves_ring {inst} {
    set loads {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend pending [output_net $load]
        } else {
          lappend loads $load
        }
      }
    }
    set all_ring [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![dict exists $::ring_cells [$load getName]]} {
        set all_ring 0
      }
    }
    if {$all_ring} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set source [$driver getInst]
      if {[dict exists $::ring_cells [$source getName]]} {
        return 1
      }
      if {![is_buffer $source] || [$source findITerm A] eq "NULL"} {
        return 0
      }
      set net [[$source findITerm A] getNet]
    }
    return 0
  }

  set outside 0
  set intruders 0
  foreach cell $cells {
    set name [$cell getName]
    lassign [box_um $cell] x0 y0 x1 y1
    set in_band [expr {$y0 >= $band_south - $tolerance && $y1 <= $core_north + $tolerance}]
    set ring [dict exists $::ring_cells $name]
    if {$ring && !$in_band} {
      if {[incr outside] <= 10} {
        fail [format "ring cell %s lies outside the band at (%.2f, %.2f)" $name $x0 $y0]
      }
    } elseif {!$in_band && ($x0 < $rows_west - $tolerance || $x1 > $rows_east + $tolerance)} {
      fail "$name lies outside the spine"
    } elseif {$in_band && !$ring && ![dict exists $::clock_cells $name]} {
      set master [$cell getMaster]
      if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
      if {[is_buffer $cell] && [serves_ring $cell]} continue
      if {[incr intruders] <= 10} {
        fail [format "%s (%s) is no ring cell but lies in the band at (%.2f, %.2f)" $name [$master getName] $x0 $y0]
      }
    }
  }
  if {$outside > 10} {
    fail "$outside ring cells in all lie outside the band"
  }
  if {$intruders > 10} {
    fail "$intruders cells in all lie in the band and are no part of the ring"
  }

  # RING WIRES
  # After detailed routing the wires are read, after global routing the route guides. A shape counts as over a
  # partition where it reaches into the partition by more than a gcell (guides) or 0.1 um (wires).
  set source "none"
  set over {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  dict for {name net} $::ring_nets {
    set rects {}
    set margin 0.1
    if {[$net getWire] ne "NULL"} {
      set source wires
      set walker [odb::dbWirePathItr]
      $walker begin [$net getWire]
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
          set rect [$shape cget -shape]
          lappend rects [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] \
            [[$shape cget -layer] getName]]
        }
      }
    } else {
      foreach guide [$net getGuides] {
        set source guides
        set rect [$guide getBox]
        set margin [expr {min([um [$rect dx]], [um [$rect dy]])}]
        lappend rects [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] \
          [[$guide getLayer] getName]]
      }
    }
    dict for {index box} $boxes {
      lassign $box px0 py0 px1 py1
      set inner [list [expr {$px0 + $margin}] [expr {$py0 + $margin}] [expr {$px1 - $margin}] [expr {$py1 - $margin}]]
      foreach rect $rects {
        if {[overlaps [lrange $rect 0 3] $inner]} {
          dict set over $name "u_part$index on [lindex $rect 4]"
          break
        }
      }
    }
  }
  puts "ring wires: [dict size $::ring_nets] nets read from $source"
  set shown 0
  dict for {name where} $over {
    if {[incr shown] <= 10} {
      fail "ring net $name runs over $where"
    }
  }
  if {[dict size $over] > 10} {
    fail "[dict size $over] ring nets in all run over a partition"
  }

  # Pins: term, position, force, clk_core, its reset and test on the south edge in the spine; the register
  # port, clk_reg, its reset and clk_ring on the north edge in the spine; the ring on M4 or M6 at the band's
  # ends, west in and east out, each bit at one height.
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[regexp {^(term_|pos_|frc_|scan_|clk_core$|rst_core_n$)} $name]} {
      set edge south
    } elseif {[regexp {^(reg_|clk_reg$|rst_reg_n$|clk_ring$)} $name]} {
      set edge north
    } elseif {[regexp {^ring_in} $name]} {
      set edge west
    } elseif {[regexp {^ring_out} $name]} {
      set edge east
    } else {
      fail "pin $name belongs to no interface"
      continue
    }
    set in_band [expr {$y0 >= $band_south - $tolerance && $y1 <= $core_north + $tolerance}]
    set ring_layer [expr {$layer in {M4 M6}}]
    switch $edge {
      south { set ok [expr {abs($y0 - $die_south) < $tolerance && $x0 >= $rows_west && $x1 <= $rows_east}] }
      north { set ok [expr {abs($y1 - $die_north) < $tolerance && $x0 >= $rows_west && $x1 <= $rows_east}] }
      west { set ok [expr {abs($x0 - $die_west) < $tolerance && $ring_layer && $in_band}] }
      east { set ok [expr {abs($x1 - $die_east) < $tolerance && $ring_layer && $in_band}] }
    }
    if {!$ok} {
      fail "pin $name is not on the $edge edge as placed by the specification"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^ring_in\[(\d+)\]} [$bterm getName] -> bit]} {
      set in_y [lindex [box_um [lindex [$bterm getBPins] 0]] 1]
      set out_y [lindex [box_um [lindex [[$block findBTerm "ring_out\[$bit\]"] getBPins] 0]] 1]
      if {abs($in_y - $out_y) > $tolerance} {
        fail "ring bit $bit leaves at another height than it enters"
      }
    }
  }

  # Partition chains come to top ports unchanged: scan port 4p+k is pin k of u_part<p>, through port buffers at
  # most.
  for {set chain 0} {$chain < 16} {incr chain} {
    set part "u_part[expr {$chain / 4}]"
    set pin [format {scan_in[%d]} [expr {$chain % 4}]]
    if {[lsearch -exact [buffered_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] "$part/$pin"] < 0} {
      fail "scan_in\[$chain\] does not reach $pin of $part"
    }
    set pin [format {scan_out[%d]} [expr {$chain % 4}]]
    if {[buffered_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne "$part/$pin"} {
      fail "scan_out\[$chain\] is not driven by $pin of $part"
    }
  }
}

# SCAN CHAINS
# Clock and data sources are traced through buffers, inverters and clock gates.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

set ::clock_of_net [dict create]
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![dict exists $::clock_of_net $name]} {
    set port ""
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
    } elseif {[set driver [driver_of $net]] ne ""} {
      set cell [$driver getInst]
      set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
    dict set ::clock_of_net $name $port
  }
  return [dict get $::clock_of_net $name]
}

# Scan inputs and scan outputs fed by a net, through buffers and inverters.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

proc data_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    dict set scan_flops [$cell getName] [clock_port [[$cell findITerm CLK] getNet]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$cell getName] ($master) is in no chain"
  }
}

set scan_en_loads [dict create]
proc se_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[se_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend found [[$iterm getInst] getName]
    }
  }
  return $found
}
foreach name [se_loads [[$block findBTerm scan_en] getNet]] {
  dict set scan_en_loads $name 1
}

set chained {}
set port $first_port
foreach {clock count} $chains {
  for {set chain 0} {$chain < $count} {incr chain} {
    set label "scan_in\[$port\]"
    set bterm [$block findBTerm $label]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        fail "chain $port breaks after $length flops"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $port forks or ends after $length flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$port\]"} {
          fail "chain $port ends on [$load getName]"
        }
        break
      }
      set flop [$load getInst]
      set name [$flop getName]
      if {[dict exists $chained $name]} {
        fail "$name is in two chains or loops"
        break
      }
      dict set chained $name $port
      if {[dict get $scan_flops $name] ne $clock} {
        fail "chain $port on $clock holds $name on [dict get $scan_flops $name]"
      }
      if {![dict exists $scan_en_loads $name]} {
        fail "$name does not take scan_en at SE"
      }
      set last $flop
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {$last ne ""} {
      set source [data_source [[$last findITerm D] getNet]]
      if {$source eq "port" || ($source ne "" && [dict exists $scan_flops [$source getName]] \
          && [dict get $scan_flops [$source getName]] ne $clock)} {
        fail "chain $port ends on [$last getName], which may be a synchronizer's first stage"
      }
    }
    puts "chain $port on $clock: $length flops"
    incr port
  }
}
dict for {name clock} $scan_flops {
  if {![dict exists $chained $name]} {
    fail "scan flop $name ($clock) is in no chain"
  }
}

if {$failures} {
  puts "FAIL $level: $failures misses of the floorplan and scan targets"
  exit 1
}
puts "PASS $level: floorplan and scan targets"
