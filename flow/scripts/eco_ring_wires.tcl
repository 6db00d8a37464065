# Ring wires off the partitions: an ECO round on the top's third round's routed database (6_1_fill.odb).
#
# Not part of the build: global routing closes the gcell column across each upper partition's west and east edge
# under the band (top_grt_pre.tcl), so the top's layout no longer needs this round. It runs as the top's fourth
# ECO round at commit 58a0b17.
#
# The plan keeps every ring wire inside the band; none runs over a partition. Global routing closes every layer
# over a strip of the upper partitions under the band (top_grt_pre.tcl), but only gcells wholly inside the strip,
# and the strip stops 0.54 um inside each partition's west and east edges. On the clean build's routed top, two
# ring legs (ring_repeater_36_2_net, ring_repeater_51_2_net) dropped out of the band along the spine's M6 and
# climbed back on M7 at x = 283.28 um, 0.3 um inside u_part1's west edge: their guides took the gcell column
# across that edge, which the strip leaves open. The floorplan check failed on both.
#
# A ring net is one with a pin on a ring stage or repeater (u_ring/*, ring_repeater_*) or on the clk_ring tree.
# Each whose wires come within a partition's outline, 0.1 um in from its edges as the floorplan check reads
# them, loses its wires and gets guides drawn inside the band (below). The step stops if a guide of such a net
# still lies over a partition; the floorplan check reads the routed wires.

source $::env(SCRIPTS_DIR)/load.tcl
set handle [open $::env(RESULTS_DIR)/eco_none.sdc w]
puts $handle "# Empty: this step needs no timing."
close $handle
load_design 6_1_fill.odb eco_none.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] routing_layers.tcl]
puts "eco_ring_wires: routing layers [btu_routing_layers $block]"

# RING NETS
proc btu_is_ring_cell {inst} {
  set name [$inst getName]
  return [expr {[string match u_ring/* $name] || [string match ring_repeater_* $name]}]
}
set ring_nets [dict create]
foreach inst [$block getInsts] {
  if {![btu_is_ring_cell $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set ring_nets [$net getName] $net
    }
  }
}
# The clk_ring tree, from its port through buffers.
set pending [list [[$block findBTerm clk_ring] getNet]]
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  dict set ring_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
}
puts "eco_ring_wires: [dict size $ring_nets] ring nets"

# PARTITIONS
set margin [expr {round(0.1 * $dbu)}]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btu_part"} {
    lappend parts $inst
  }
}
if {[llength $parts] != 4} {
  error "eco_ring_wires: found [llength $parts] partitions, not 4"
}
proc btu_ring_nets_over {ring_nets parts margin} {
  set over {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  dict for {name net} $ring_nets {
    if {[$net getWire] eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    set found ""
    while {$found eq "" && [$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set rect [$shape cget -shape]
        foreach part $parts {
          set box [$part getBBox]
          if {[$rect xMax] > [$box xMin] + $margin && [$rect xMin] < [$box xMax] - $margin
              && [$rect yMax] > [$box yMin] + $margin && [$rect yMin] < [$box yMax] - $margin} {
            set found "[$part getName] on [[$shape cget -layer] getName]"
            break
          }
        }
        if {$found ne ""} break
      }
    }
    if {$found ne ""} {
      dict set over $name $found
    }
  }
  return $over
}
set over [btu_ring_nets_over $ring_nets $parts $margin]
dict for {name where} $over {
  puts "eco_ring_wires: $name runs over $where"
}
puts "eco_ring_wires: [dict size $over] ring nets over a partition"

if {[dict size $over] > 0} {
  # GUIDES
  # On a copy of the clean top, the incremental global route, with the strip widened by a gcell in its session
  # and each net's driver pin connected again, left these nets' guides as they were (the cause was not traced).
  # Each net's guides are drawn here instead, inside the band: its pins' gcells on M1 to M5 with their vias up
  # to M6, and a run on M4, M5 and M6 over the gcell rows of its pins and one row on each side, kept above the
  # band's south edge, from its westmost to its eastmost pin. A net with a pin below the band stops the step.
  set band_south [expr {[[$block getCoreArea] yMax] - round($::env(RING_BAND) * $dbu)}]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  proc btu_cell_index {lines value} {
    set index 0
    for {set k 0} {$k < [llength $lines]} {incr k} {
      if {[lindex $lines $k] <= $value} {
        set index $k
      }
    }
    return $index
  }
  proc btu_cell_edge {lines index limit} {
    if {$index >= [llength $lines]} {
      return $limit
    }
    return [lindex $lines $index]
  }
  set tech [$block getTech]
  foreach name [dict keys $over] {
    set net [dict get $ring_nets $name]
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $band_south} {
        error "eco_ring_wires: $name has a pin below the band ([[$iterm getInst] getName])"
      }
      lappend pins [list [btu_cell_index $grid_x $x] [btu_cell_index $grid_y $y]]
    }
    if {[llength [$net getBTerms]]} {
      error "eco_ring_wires: $name reaches a port; its guides are left to the global router"
    }
    set cols [lmap pin $pins {lindex $pin 0}]
    set rows [lmap pin $pins {lindex $pin 1}]
    set c0 [tcl::mathfunc::min {*}$cols]
    set c1 [tcl::mathfunc::max {*}$cols]
    set r0 [expr {[tcl::mathfunc::min {*}$rows] - 1}]
    set r1 [expr {[tcl::mathfunc::max {*}$rows] + 1}]
    while {[lindex $grid_y $r0] < $band_south} {
      incr r0
    }
    $net clearGuides
    set count 0
    foreach pin $pins {
      lassign $pin c r
      set box [odb::new_Rect [lindex $grid_x $c] [lindex $grid_y $r] \
        [btu_cell_edge $grid_x [expr {$c + 1}] [$die xMax]] [btu_cell_edge $grid_y [expr {$r + 1}] [$die yMax]]]
      # As the global router writes them: a pin's stack names the layer above as its via layer.
      foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
        incr count
      }
    }
    set run [odb::new_Rect [lindex $grid_x $c0] [lindex $grid_y $r0] \
      [btu_cell_edge $grid_x [expr {$c1 + 1}] [$die xMax]] [btu_cell_edge $grid_y [expr {$r1 + 1}] [$die yMax]]]
    foreach layer {M4 M5 M6} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $run 0
      incr count
    }
    puts [format "eco_ring_wires: %s: %d guides, run %.2f %.2f %.2f %.2f um" $name $count \
      [expr {[$run xMin] / double($dbu)}] [expr {[$run yMin] / double($dbu)}] [expr {[$run xMax] / double($dbu)}] \
      [expr {[$run yMax] / double($dbu)}]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  dict for {name where} $over {
    set net [dict get $ring_nets $name]
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      foreach part $parts {
        set box [$part getBBox]
        if {[$rect xMax] > [$box xMin] + $margin && [$rect xMin] < [$box xMax] - $margin
            && [$rect yMax] > [$box yMin] + $margin && [$rect yMin] < [$box yMax] - $margin} {
          error "eco_ring_wires: $name has a guide over [$part getName]"
        }
      }
    }
  }
}
# The route runs in a session of its own (eco_droute.tcl), from every net's guides, as the other rounds' do:
# routed around the kept wires of all others in this session, the clean top stopped at DRT-1231 on an untouched
# register's pin 40% into the first pass. The fillers go, as the round's route places them again.
remove_fillers
# The counts that eco_droute.tcl reads (eco_route.tcl): no cell changes here, and each ring net over a
# partition lost its wires.
set handle [open $::env(RESULTS_DIR)/eco_changed.txt w]
puts $handle "0 [dict size $over]"
close $handle
write_db $::env(RESULTS_DIR)/6_1_eco_pre_route.odb
