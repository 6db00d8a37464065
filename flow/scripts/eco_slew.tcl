# Slew judged on the routed extraction, for eco_route.tcl (BTU_ECO_SLEW_TARGET, in ps at the slow corner).
#
# repair_design judges a net on its own wire estimate. On the top's second ECO round (top-eco-t5) it listed
# 18 pins of u_scatter/net7255 at up to 416 ps on the extraction and left that net alone, and after the route
# three legs of the ring between a stage and its first repeater came out at 338 to 358 ps against 320. Each
# leg was then about 157 um long (two repeaters across a 486 um band) and its far-end slew is set by the wire:
# with the stage's INVx4 made an INVx13 the worst leg still read 316 ps, and the 51-pin net, whose pins all read
# 383 to 398 ps, still read 359 ps behind a BUFx24. Upsizing is therefore not the fix; the wire is cut.
#
# Every load pin whose slew on the extraction is over the target marks its net. A net with one or two loads
# gets a repeater halfway between its driver and its loads. A wider net has its loads split by place into
# clusters of at most BTU_ECO_SLEW_CLUSTER pins, each behind its own buffer at the cluster's centre, and the
# driver keeps the buffers only. The target sits below the 320 ps limit, since a net routed again from its
# guides came out up to 40 ps off its earlier extraction on this top (top-eco-t5: a leg at 321 ps went to
# below 300, another from under 300 to 358).

proc btu_slew_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc btu_slew_driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [btu_slew_pin_xy $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco_slew: net [$net getName] has no driver"
}

# Splits the loads (each a list of iterm, x, y) into k clusters by place: centres start at evenly spaced loads
# in x order, then ten rounds of nearest-centre assignment. Deterministic for a given database.
proc btu_slew_clusters {loads k} {
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
  set n [llength $sorted]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set load [lindex $sorted [expr {($i * $n) / $k + $n / (2 * $k)}]]
    lappend centres [lrange $load 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $k {}]
    foreach load $sorted {
      lassign $load iterm x y
      set best 0
      set best_d ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_d eq "" || $d < $best_d} {
          set best $i
          set best_d $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  for {set i 0} {$i < $k} {incr i} {
    if {[llength [lindex $groups $i]]} {
      lappend result [list [lindex $centres $i] [lindex $groups $i]]
    }
  }
  return $result
}

# Returns the number of buffers inserted.
proc btu_fix_extracted_slew {target cluster_size repeater_cell cluster_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Marked nets, by name, with their worst load slew.
  set marked [dict create]
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco_slew: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      incr checked
      set slew [get_property $pin slew_max]
      if {$slew > $target} {
        if {![dict exists $marked [$net getName]] || [dict get $marked [$net getName]] < $slew} {
          dict set marked [$net getName] $slew
        }
      }
    }
  }
  puts [format "eco_slew: %d load pins read, %d nets over %.0f ps on the extraction" $checked [dict size $marked] \
    $target]
  set inserted 0
  set index 0
  foreach name [lsort [dict keys $marked]] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [btu_slew_pin_xy $iterm] x y
      lappend loads [list $iterm $x $y]
    }
    if {![llength $loads]} continue
    lassign [btu_slew_driver_xy $net] dx dy
    if {[llength $loads] <= 2} {
      set sx 0
      set sy 0
      foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set lx [expr {$sx / double([llength $loads])}]
      set ly [expr {$sy / double([llength $loads])}]
      set groups [list [list [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] $loads]]
      set cell $repeater_cell
      set kind repeater
    } else {
      set k [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
      set groups [btu_slew_clusters $loads $k]
      set cell $cluster_cell
      set kind "[llength $groups] clusters"
    }
    puts [format "eco_slew: %s, %d loads, worst %.1f ps: %s" $name [llength $loads] [dict get $marked $name] $kind]
    # The net as the timer names it, found from a load pin: hierarchical names carry escapes in the database.
    set first [lindex $loads 0 0]
    set sta_net [get_nets -of_objects [sta::find_pin [[$first getInst] getName]/[[$first getMTerm] getName]]]
    set old_driver ""
    if {[$net getFirstOutput] ne "NULL"} {
      set old_driver [[[$net getFirstOutput] getInst] getName]
    }
    foreach group $groups {
      lassign $group centre members
      lassign $centre cx cy
      set pins {}
      foreach load $members {
        set iterm [lindex $load 0]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set buffer_name eco_slew_$index
      incr index
      set location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
      if {[llength $groups] == 1} {
        # All loads go behind the one buffer: the net is buffered whole.
        insert_buffer -buffer_cell $cell -net $sta_net -location $location -buffer_name $buffer_name \
          -net_name ${buffer_name}_net
      } else {
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $buffer_name \
          -net_name ${buffer_name}_net
      }
      # The buffer may have taken another name: it is the new driver of the group's first load.
      set load [lindex $members 0 0]
      set driver [[$load getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell
          || [[$driver getInst] getName] eq $old_driver} {
        error "eco_slew: no $cell before [[$load getInst] getName] on $name"
      }
      puts "eco_slew:   [[$driver getInst] getName] drives [llength $members] loads"
      incr inserted
    }
  }
  puts "eco_slew: $inserted buffers inserted"
  if {[info exists ::env(BTU_ECO_LEAF_REACH)]} {
    btu_move_far_leaf_drivers $::env(BTU_ECO_LEAF_REACH) $::env(BTU_ECO_LEAF_OFFSET)
  }
  return $inserted
}

# FAR CLOCK LEAVES
# The clock pins' slew limit (60 ps at the typical corner) is judged at each register. On the partition's fourth
# ECO round, the sign-off read 13 clock pins over it, up to 76.8 ps, all on one leaf of a gated branch: 14
# registers spread over 18 x 26 um, behind a BUFx8 that stood 39.8 um from their centroid, so that its farthest
# pin was 52.6 um away. The extraction of this session has no typical corner, so the rule is drawn from the
# place: a leaf buffer whose farthest register is more than reach_um away and which stands more than offset_um
# from its registers' centroid moves to that centroid, and its input wire grows instead, which ends on a buffer
# and not on a register. Of the partition's 738 leaves, only that one met both bounds (50 and 30 um). The moved
# buffer counts as a changed cell (eco_route.tcl): it is legalized and its nets are routed again. Returns the
# moved buffers.
proc btu_move_far_leaf_drivers {reach_um offset_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        lappend sinks $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf || ![llength $sinks]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set sum_x 0
    set sum_y 0
    set reach 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    set cx [expr {$sum_x / [llength $sinks]}]
    set cy [expr {$sum_y / [llength $sinks]}]
    set offset [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$reach <= $reach_um * $dbu || $offset <= $offset_um * $dbu} continue
    set inst [$driver getInst]
    $inst setLocation $cx $cy
    puts [format "eco_slew: leaf buffer %s, %d registers, farthest %.1f um, %.1f um from their centroid: moved there" \
      [$inst getName] [llength $sinks] [expr {$reach / double($dbu)}] [expr {$offset / double($dbu)}]]
    lappend moved $inst
  }
  puts "eco_slew: [llength $moved] leaf buffers moved to their registers"
  return $moved
}
