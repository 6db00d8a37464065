# Procedures on the clock tree's leaves, shared by cts_post.tcl and the ECO (eco_route.tcl).

# WIDE LEAVES
# The tree builder clusters the sinks of a gated branch loosely: a leaf of 16 registers spread over 74 x 35 um
# gave its far clock pins 87 ps of slew at the typical corner against 60. A leaf whose registers spread wider
# than limit_um is split at its median along its longer side, and the far half gets a buffer of the same size
# from the same parent, at the half's centroid. The tree's dummy loads stay on the leaf: counted as sinks, they
# hid a leaf of 12 registers over 79 x 60 um from the first version of this rule. Returns the new buffers.
proc btu_split_wide_leaves {limit_um prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set count 0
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
    if {!$leaf || [llength $sinks] < 4} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) < $limit_um * $dbu} continue
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set placed {}
    foreach iterm $sinks {
      lappend placed [list $iterm [lindex [[$iterm getInst] getLocation] $axis]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_axis [expr {$axis ? $driver_y : $driver_x}]
    set low [lrange $placed 0 [expr {$half - 1}]]
    set high [lrange $placed $half end]
    set far [expr {abs([lindex $low 0 1] - $driver_axis) > abs([lindex $high end 1] - $driver_axis) ? $low : $high}]
    incr count
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${prefix}_$count]
    set branch [odb::dbNet_create $block clknet_${prefix}_$count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  return $added
}

# REGISTERS ON TRUNKS
# A register whose clock pin hangs on a net that also drives the tree's buffers sits at the end of a trunk
# wire: one such flop, 61 um from its trunk's driver, had 88 ps of clock slew at TT against 60. Each moves to
# the output of the nearest leaf buffer on the same trunk whose net clocks registers. Returns the nets whose
# pins changed.
proc btu_move_trunk_registers {} {
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      } elseif {[regexp {^BUF} $master]} {
        set output_term [$inst findITerm Y]
        if {$output_term eq "NULL" || [$output_term getNet] eq "NULL"} continue
        set output [$output_term getNet]
        foreach load [$output getITerms] {
          if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            lappend leaves [list $inst $output]
            break
          }
        }
      }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [lindex $best 1]
      $iterm disconnect
      $iterm connect $target
      dict set touched [$net getName] $net
      dict set touched [$target getName] $target
      puts [format "clock_leaves: %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [$net getName] [$target getName] [expr {$best_distance / 1000.0}]]
    }
  }
  return [dict values $touched]
}
