# RING BAND FENCE
# The band along the top's north edge (RING_BAND high) holds the ring's cells and nothing else (constraints
# note, Floorplan). Global placement keeps other cells out of it by a hard blockage (top_ring.tcl), which
# top_resize_pre.tcl removes so that repeaters, hold buffers and the clk_ring tree can be legalized there.
# From then on every legalization of the top runs inside a fence: this file wraps detailed_placement and
# improve_placement so that each call first makes the band an exclusive placement region whose group holds
# the ring's cells that stand in it, and takes the region away again afterwards. The legalizer then keeps
# every other cell out of the band and every grouped cell in it. Without the fence, the detailed placement
# moved the input buffer of reg_addr[12], whose pin lies on the north edge, up into the band's lowest row.
# The region lives only for the call, so that the tree builder, the resizer, the router and filler placement
# never see it. Hooks of the top source this file: PRE_DETAIL_PLACE_TCL, top_cts_pre.tcl, top_grt_pre.tcl
# and the ECO steps that legalize.
#
# Ring cells: the ring's own instances (u_ring/*), the cells that top_ring.tcl and top_resize_pre.tcl add for
# it (ring_delay_*, ring_repeater_*, ring_gate_*), and any single-input, single-output cell in the band whose
# input is driven by a ring cell or by ring_in or clk_ring, or whose loads are all ring cells or ring_out
# ports (hold buffers on the ring's paths, the clk_ring tree, buffers after a band gate). Fixed cells and
# physical-only cells are left as they are.

proc btu_band_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_south [expr {[$core yMax] - round($::env(RING_BAND) * [$block getDbUnitsPerMicron])}]
  return [list [$core xMin] $band_south [$core xMax] [$core yMax]]
}

proc btu_band_signal_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [list $inputs $outputs]
}

# The spans of the rows, by the rows' lower edge.
proc btu_band_row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc btu_band_on_row {inst spans} {
  set bbox [$inst getBBox]
  if {![dict exists $spans [$bbox yMin]]} {
    return 0
  }
  foreach span [dict get $spans [$bbox yMin]] {
    if {[$bbox xMin] >= [lindex $span 0] && [$bbox xMax] <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# The ring's instances in the band, as a dict of names. A cell that the resizer left off every row (over a
# partition, next to the band) is taken as well where it serves the ring, so that the legalizer brings it
# into the band, the nearest rows: two scan_en buffers that feed band cells stood so above the partitions, more
# than 500 sites from the spine's rows.
proc btu_band_ring_cells {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set spans [btu_band_row_spans]
  set members [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM} || [[$inst getMaster] getType] ne "CORE"} continue
    set bbox [$inst getBBox]
    if {([$bbox yMin] < $y0 || [$bbox yMax] > $y1) && [btu_band_on_row $inst $spans]} continue
    if {[regexp {^(u_ring/|ring_(delay|repeater|gate)_)} [$inst getName]]} {
      dict set members [$inst getName] 1
      continue
    }
    lassign [btu_band_signal_pins $inst] inputs outputs
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend candidates [list $inst [[lindex $inputs 0] getNet] [[lindex $outputs 0] getNet]]
    }
  }
  # Chains of buffers are taken one link per pass.
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach candidate $candidates {
      lassign $candidate inst in_net out_net
      if {[btu_band_driven_by_ring $in_net $members] || [btu_band_loads_all_ring $out_net $members]} {
        dict set members [$inst getName] 1
        set grown 1
      } else {
        lappend left $candidate
      }
    }
    set candidates $left
  }
  return $members
}

proc btu_band_driven_by_ring {net members} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(ring_in\[|clk_ring$)} [$bterm getName]]} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [dict exists $members [[$driver getInst] getName]]}]
}

proc btu_band_loads_all_ring {net members} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match {ring_out\[*} [$bterm getName]]} {
      return 0
    }
    incr loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![dict exists $members [[$iterm getInst] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc btu_band_fence_up {} {
  set block [ord::get_db_block]
  set box [btu_band_box]
  set region [odb::dbRegion_create $block btu_ring_band]
  if {$region eq "NULL"} {
    error "band_fence: a region btu_ring_band already exists"
  }
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region btu_ring_band]
  set members [btu_band_ring_cells $box]
  foreach name [dict keys $members] {
    $group addInst [$block findInst $name]
  }
  utl::info FLW 990 [format "Ring band fence: %d ring cells grouped in the band." [dict size $members]]
  return $region
}

proc btu_band_fence_down {region} {
  set group [[ord::get_db_block] findGroup btu_ring_band]
  if {$group ne "NULL"} {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Cells that stand in the band after the call and are no ring cells, by name.
proc btu_band_intruders {} {
  set box [btu_band_box]
  set members [btu_band_ring_cells $box]
  lassign $box x0 y0 x1 y1
  set intruders {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
    set bbox [$inst getBBox]
    if {[$bbox yMax] <= $y0} continue
    if {![dict exists $members [$inst getName]]} {
      lappend intruders [$inst getName]
    }
  }
  return $intruders
}

proc btu_band_fenced {command args} {
  set region [btu_band_fence_up]
  set failed [catch {uplevel 1 [list $command {*}$args]} message options]
  btu_band_fence_down $region
  if {$failed} {
    return -options $options $message
  }
  set intruders [btu_band_intruders]
  if {[llength $intruders] > 0} {
    error "band_fence: [llength $intruders] cells that serve no ring path stand in the band after\
      [string trimleft $command :], such as [lrange $intruders 0 4]"
  }
  return $message
}

foreach command {detailed_placement improve_placement} {
  if {[info commands ::btu_band_unfenced_$command] eq ""} {
    rename ::$command ::btu_band_unfenced_$command
    proc ::$command {args} [format {return [btu_band_fenced ::btu_band_unfenced_%s {*}$args]} $command]
  }
}
