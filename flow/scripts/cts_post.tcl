# POST_CTS_TCL hook at both levels (the flow runs with SKIP_CTS_REPAIR_TIMING = 1). The SDC is read again with
# ::clock_tree_built set, so that the port budgets count from the mean register arrival of the built tree, and
# timing is repaired only after the tree has been trimmed and the SRAM clock pins are back on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc btu_is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc btu_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The net that a clock net is buffered from: a port's net, or a clock gate's output.
proc btu_clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![btu_is_tree_cell [[$driver getInst] getMaster]]} {
      return [$net getName]
    }
    set net [btu_input_net [$driver getInst]]
  }
  return ""
}

# The delay buffers above a leaf net, root first. With BTU_TRIM_GATED set, the walk goes on through a clock
# gate's CLK pin, so that a gated branch also counts the buffers above its gate.
proc btu_delay_chain {net} {
  set chain {}
  set through_gates [expr {[info exists ::env(BTU_TRIM_GATED)] && $::env(BTU_TRIM_GATED)}]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {$through_gates && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {![btu_is_tree_cell [[$driver getInst] getMaster]]} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      set chain [linsert $chain 0 [$inst getName]]
    }
    set net [btu_input_net $inst]
  }
  return $chain
}

# Register clock pins by leaf net: {net {latency ...}}. The mean over each clock's registers goes to
# ::btu_clock_mean and each leaf net's clock to ::btu_net_clock: at the top, the ring and register-port
# registers arrive 600 ps before the core's, and one mean over all clocks sat 36 ps below the core's.
proc btu_leaf_latencies {} {
  set leaves {}
  set ::btu_clock_mean {}
  set ::btu_net_clock {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set total 0.0
    set count 0
    dict for {pin corners} $pins {
      set latency [tcl::mathfunc::max {*}[dict values $corners]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves $net $latency
      dict set ::btu_net_clock $net $clock
      set total [expr {$total + $latency}]
      incr count
    }
    dict set ::btu_clock_mean $clock [expr {$total / $count}]
  }
  return $leaves
}

proc btu_mean_of_net {net} {
  return [dict get $::btu_clock_mean [dict get $::btu_net_clock $net]]
}

# The port that drives a net through buffers alone, or "".
proc btu_port_behind_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc btu_average {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

set ::clock_tree_built 1
source $::env(BTU_FLOW_SDC)
estimate_parasitics -placement

# WIDE LEAVES
# Leaves wider than 50 um are split (clock_leaves.tcl).
source [file join [file dirname [info script]] clock_leaves.tcl]
set split [llength [btu_split_wide_leaves 50 clkbuf_split]]
if {$split > 0} {
  puts "cts_post: split $split clock leaves wider than 50 um"
  detailed_placement
  estimate_parasitics -placement
}

# LATENCY TRIM
# The tree builder balances the gated branches against the free ones with chains of delay buffers, and it
# overshoots. A chain whose registers arrive on average more than 15 ps after the mean of all registers loses
# its own buffers, one for each 25 ps of excess. At the top the tree builder puts the delay buffers above the
# clock gates: there BTU_TRIM_GATED lets a gated branch's chain reach through its gate. Without it, the top's
# gated registers arrived from 715 to 839 ps at the slow corner, and scan hops between them left hold at
# -108 ps after repair.
set chains {}
set chain_mean {}
dict for {net latencies} [btu_leaf_latencies] {
  set chain [btu_delay_chain $net]
  dict lappend chains $chain {*}$latencies
  dict set chain_mean $chain [btu_mean_of_net $net]
}
set owners {}
dict for {chain latencies} $chains {
  foreach name $chain {
    dict lappend owners $name $chain
  }
}
set trimmed {}
dict for {chain latencies} $chains {
  if {$chain eq ""} continue
  set excess [expr {([btu_average $latencies] - [dict get $chain_mean $chain]) * 1e12}]
  puts [format "cts_post: %d registers below %d delay buffers, %+.1f ps from the mean" [llength $latencies] \
    [llength $chain] $excess]
  if {$excess <= 15.0} continue
  set own {}
  foreach name [lreverse $chain] {
    if {[llength [lsort -unique [dict get $owners $name]]] == 1} {
      lappend own $name
    }
  }
  lappend trimmed {*}[lrange $own 0 [expr {min([llength $own], int($excess / 25.0 + 0.5)) - 1}]]
}
if {[llength $trimmed] > 0} {
  puts "cts_post: removing delay buffers $trimmed"
  remove_buffers {*}$trimmed
  estimate_parasitics -placement
}

# SRAM CLOCK PINS
# Each pin that cts_pre.tcl took off gets a BUFx4f of its own, driven from the net above the nearest leaf of
# its former clock net whose registers arrive within 40 ps of the mean. The buffer stands beside the pin: a
# macro's clock pin weighs 25 fF, and behind any length of wire it gets a slow edge, while the wire to the
# buffer's input weighs little on the tree's net. On global-route parasitics, with the buffer standing
# halfway to the driver, the legalizer put one table macro's buffer on the far side of its macro, and its wire
# took 107 ps with 243 ps of slew at the pin; standing at the macro's corner, 43 um from the pin along the
# channel that holds both macros' data pins, another's route took about 90 um and 104 ps. The write data then
# missed hold by up to 64 ps, and hold repair at global route buffered the pins until the incremental route
# overflowed (GRT-0232). A BUFx12 in the channel between two table macros, whose rails are fed only at its
# ends, drew the partition's worst static drop (0.81% against 0.8%), and a single macro pin needs no more
# than a BUFx4f.
if {[info exists ::btu_detached_clock_pins] && [llength $::btu_detached_clock_pins] > 0} {
  set candidates {}
  dict for {net latencies} [btu_leaf_latencies] {
    if {abs([btu_average $latencies] - [btu_mean_of_net $net]) > 40e-12} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![btu_is_tree_cell [[$driver getInst] getMaster]]} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend candidates [btu_clock_root $net] [list [$driver getInst] $x $y]
  }
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  foreach entry $::btu_detached_clock_pins {
    lassign $entry inst_name pin_name root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {![dict exists $candidates $root]} {
      error "cts_post: no leaf of $root near the mean arrival for $inst_name"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach candidate [dict get $candidates $root] {
      lassign $candidate leaf_driver x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_driver
        set best_distance $distance
      }
    }
    # Beside the pin, on the macro's pin side; legalization takes the buffer to the nearest row outside the
    # macro's halo.
    set macro_box [$inst getBBox]
    set width [$buffer_master getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set location_x [expr {[$macro_box xMin] - $width}]
    } else {
      set location_x [$macro_box xMax]
    }
    set location_y [expr {$pin_y - [$buffer_master getHeight] / 2}]
    set best_location [list $location_x $location_y]
    set parent [btu_input_net $best]
    set name [string map {. _ \\ "" [ _ ] _ / _} $inst_name]_$pin_name
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}$best_location
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %s %s on %s from %s (driver %.1f um from the pin), buffer at (%.2f, %.2f)" $inst_name \
      $pin_name [$net getName] [$parent getName] [expr {$best_distance / double($dbu)}] \
      [expr {$location_x / double($dbu)}] [expr {$location_y / double($dbu)}]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# REGISTERS ON TRUNKS
# Registers left on a net that also drives the tree's buffers move to the nearest leaf (clock_leaves.tcl).
set moved [llength [btu_move_trunk_registers]]
if {$moved > 0} {
  puts "cts_post: $moved clock nets changed by registers moved off trunks"
  estimate_parasitics -placement
}

# PARTITION CLOCK PINS
# At the top, the partitions' clock pins are fed and balanced in cts_post_top.tcl.
if {[llength $::btu_detached_part_pins] > 0} {
  source [file join [file dirname [info script]] cts_post_top.tcl]
}

# SCAN ENABLE OF THE CLOCK GATES
# scan_en is timed in the flow, and the clock gates' SE pins are checked against the gates' own clock, which
# arrives 150 to 300 ps ahead of the registers'. At the end of scan_en's placement tree for 14,000 registers the
# partition's gates missed that check by 18 ps at global route. The gates get a branch of their own, a BUFx16f
# at their centroid driven from the port's input buffer.
set scan_en_port [$block findBTerm scan_en]
set port_net [$scan_en_port getNet]
set root_net $port_net
foreach iterm [$port_net getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set gate_pins {}
set old_nets {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL"} continue
  if {[btu_port_behind_buffers $net] ne "scan_en"} continue
  lappend gate_pins $se
  lappend old_nets [$net getName]
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
if {[llength $gate_pins] > 0} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master scan_en_gates_buffer]
  set branch [odb::dbNet_create $block scan_en_gates]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $branch
  foreach se $gate_pins {
    $se disconnect
    $se connect $branch
  }
  $buffer setLocation [expr {round($sum_x / [llength $gate_pins])}] [expr {round($sum_y / [llength $gate_pins])}]
  $buffer setPlacementStatus PLACED
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  puts "cts_post: [llength $gate_pins] clock gates take scan_en from scan_en_gates_buffer; $removed buffers left without loads removed"
  detailed_placement
  estimate_parasitics -placement
}

# SCAN ORDER BY LEAF
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# SLEW
# The new scan hops and the clock gates' scan_en branch are wires that placement repair never saw. Left alone,
# 98 scan and scan-enable pins of the partition were over 320 ps at sign-off.
repair_design
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# REPAIR
# Hold repair may use the delay cells of BTU_HOLD_CELLS (hold_cells.tcl), which wraps repair_timing_helper.
source [file join [file dirname [info script]] hold_cells.tcl]
# A level may raise the resizer's buffer budget (BTU_MAX_BUFFER_PERCENT), where scan hops between gated
# branches ask for more hold buffers than the default allows.
if {[info exists ::env(BTU_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(BTU_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
set result [catch {detailed_placement} message]
if {$result != 0} {
  error "cts_post: detailed placement after repair failed: $message"
}

# A single hold repair visits each endpoint once and gives it about one buffer. BTU_HOLD_PASSES asks for more
# passes of hold repair alone, each after a legal placement, while hold is still missed.
if {[info exists ::env(BTU_HOLD_PASSES)]} {
  for {set pass 2} {$pass <= $::env(BTU_HOLD_PASSES)} {incr pass} {
    estimate_parasitics -placement
    if {[sta::worst_slack_cmd min] >= 0} break
    puts "cts_post: hold repair pass $pass"
    set hold_cells [btu_hold_cells_free]
    log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(BTU_MAX_BUFFER_PERCENT) -verbose
    btu_hold_cells_bar $hold_cells
    set result [catch {detailed_placement} message]
    if {$result != 0} {
      error "cts_post: detailed placement after hold pass $pass failed: $message"
    }
  }
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# DEAD SCAN-HOP BUFFERS
# Deleted after the last repair and report: deleted before the repair, a chain of three made repair_design stop
# on a stale pin (ORD-2018).
set block [ord::get_db_block]
foreach name $::btu_dead_buffers {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "cts_post: [llength $::btu_dead_buffers] buffers on the old scan hops deleted"
