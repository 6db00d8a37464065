# Registers far from their clock leaf, hung on the nearest leaf of the same branch: the first step of the top's
# second ECO round, on the first round's routed database (6_1_fill.odb), ahead of its repair session.
#
# The clean build's tree builder put u_ring/ring_out[0], at the band's east end, on a leaf whose buffer and other
# twelve registers stand at its west end, 435 um away; the flow's long-wire repair then buffered that branch
# three times. The register's clock arrived 185 ps after its neighbours' at SS, and its scan hop to
# scan_out[21] missed setup by 267 ps before the first ECO round and by 208 ps after it, beyond what repair of
# the data path can mend.
#
# A register's leaf is the first buffer named clkbuf* above its clock pin; the repair buffers between them (any
# other buffer) make its branch. A register more than 60 um from its leaf (Manhattan) moves to
# the nearest leaf buffer that clocks registers and has the same gates and root above it, so that no clock gate
# is crossed. Its old branch loses the buffers that drive nothing then, with their nets. The changed nets are
# routed again by the incremental global route; the round's route session then routes the top from the guides.
# The round's repair session reads the first round's extraction, in which the moved pins have no parasitics;
# the route gives them theirs before the third round.

source $::env(SCRIPTS_DIR)/load.tcl
set handle [open $::env(RESULTS_DIR)/eco_none.sdc w]
puts $handle "# Empty: this step needs no timing."
close $handle
load_design 6_1_fill.odb eco_none.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# On the clean build's routed top, 14,503 registers stood within 20 um of their leaf, 190 within 20 to 60 um and
# one 436 um away.
set limit_um 60
set limit [expr {$limit_um * $dbu}]
source [file join [file dirname [info script]] routing_layers.tcl]
puts "eco_clock_sinks: routing layers [btu_routing_layers $block]"

proc btu_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc btu_is_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}
proc btu_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc btu_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc btu_distance {a b} {
  lassign [btu_center $a] ax ay
  lassign [btu_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# The gates and the root above a net: the names of the drivers that are not buffers, up to a port.
proc btu_signature {net} {
  set signature {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [btu_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        lappend signature port:[$bterm getName]
      }
      return $signature
    }
    if {![btu_is_buffer $driver]} {
      lappend signature [$driver getName]
      set clock_in NULL
      foreach name {CLK GCLK A} {
        set term [$driver findITerm $name]
        if {$term ne "NULL" && ![$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set clock_in $term
          break
        }
      }
      if {$clock_in eq "NULL"} {
        return $signature
      }
      set net [$clock_in getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "eco_clock_sinks: no root above [$net getName] within 200 levels"
}

# LEAVES
# Every buffer named clkbuf* whose net clocks a register, with its signature.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![btu_is_buffer $inst]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  set clocks 0
  foreach iterm [[$out getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [btu_is_register [$iterm getInst]]} {
      set clocks 1
      break
    }
  }
  if {$clocks} {
    lappend leaves [list $inst [$out getNet] [btu_signature [$out getNet]]]
  }
}
puts "eco_clock_sinks: [llength $leaves] leaf buffers clock registers"

# FAR REGISTERS
set moves {}
foreach inst [$block getInsts] {
  if {![btu_is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  # Up through the repair buffers to the leaf; the branch is the single-load part of that chain.
  set chain {}
  set single 1
  set leaf NULL
  while {1} {
    set driver [btu_driver $net]
    if {$driver eq "NULL" || ![btu_is_buffer $driver]} break
    if {[string match clkbuf* [$driver getName]]} {
      set leaf $driver
      break
    }
    if {[llength [$net getITerms]] != 2} {
      set single 0
    }
    if {$single} {
      lappend chain $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$leaf eq "NULL"} continue
  set distance [btu_distance $inst $leaf]
  if {$distance <= $limit} continue
  set signature [btu_signature [[$leaf findITerm Y] getNet]]
  set best ""
  foreach candidate $leaves {
    lassign $candidate cand_inst cand_net cand_signature
    if {$cand_signature ne $signature} continue
    set d [btu_distance $inst $cand_inst]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq "" || $best_distance > $limit} {
    error [format "eco_clock_sinks: %s stands %.1f um from its leaf %s and no leaf of its branch lies within %.1f um" \
      [$inst getName] [expr {$distance / double($dbu)}] [$leaf getName] $limit_um]
  }
  puts [format "eco_clock_sinks: %s stands %.1f um from its leaf %s behind %d repair buffers (%s); it moves to %s, %.1f um away" \
    [$inst getName] [expr {$distance / double($dbu)}] [$leaf getName] [llength $chain] \
    [join [lmap b $chain {$b getName}] " "] [[lindex $best 0] getName] [expr {$best_distance / double($dbu)}]]
  lappend moves [list $clock_pin [lindex $best 1] $chain]
}
puts "eco_clock_sinks: [llength $moves] registers more than $limit_um um from their leaf"
if {[llength $moves] == 0} {
  puts "eco_clock_sinks: the database is left as it was"
  exit
}

# The changes fall inside the incremental global route, which routes the nets that they touch. The buffers
# left driving nothing, and their nets, are removed after it: a removal inside it stops it (GRT-0703).
global_route -start_incremental
set orphans {}
foreach move $moves {
  lassign $move clock_pin target chain
  $clock_pin disconnect
  $clock_pin connect $target
  # The chain's last buffer (nearest the leaf) leaves its input net.
  if {[llength $chain]} {
    [[lindex $chain end] findITerm A] disconnect
    lappend orphans {*}$chain
  }
}
global_route -end_incremental
set removed_nets 0
foreach buffer $orphans {
  set out [[$buffer findITerm Y] getNet]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  odb::dbInst_destroy $buffer
  if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbNet_destroy $out
    incr removed_nets
  }
}
puts "eco_clock_sinks: [llength $orphans] repair buffers and $removed_nets nets removed"

# No register may stay behind: the same test again on the changed database.
foreach move $moves {
  lassign $move clock_pin target chain
  set driver [btu_driver [$clock_pin getNet]]
  set d [btu_distance [$clock_pin getInst] $driver]
  puts [format "eco_clock_sinks: %s now on %s, %.1f um from %s" [[$clock_pin getInst] getName] \
    [[$clock_pin getNet] getName] [expr {$d / double($dbu)}] [$driver getName]]
  if {$d > $limit} {
    error "eco_clock_sinks: [[$clock_pin getInst] getName] is still far from its leaf"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
