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
# Each pin that cts_pre.tcl took off gets a BUFx12 of its own, driven from the net above the nearest leaf of
# its former clock net whose registers arrive within 25 ps of the mean. The buffer stands beside that leaf's
# driver, so that the long wire to the macro hangs on the new buffer and not on the tree.
if {[info exists ::btu_detached_clock_pins] && [llength $::btu_detached_clock_pins] > 0} {
  set candidates {}
  dict for {net latencies} [btu_leaf_latencies] {
    if {abs([btu_average $latencies] - [btu_mean_of_net $net]) > 25e-12} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![btu_is_tree_cell [[$driver getInst] getMaster]]} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend candidates [btu_clock_root $net] [list [$driver getInst] $x $y]
  }
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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
        set best_location [list $x $y]
      }
    }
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
    puts [format "cts_post: %s %s on %s from %s, %.1f um from the macro" $inst_name $pin_name [$net getName] \
      [$parent getName] [expr {$best_distance / double($dbu)}]]
  }
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -setup
report_clock_skew -hold

# REPAIR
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
    log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(BTU_MAX_BUFFER_PERCENT) -verbose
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
