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
# The tree builder clusters the sinks of a gated branch loosely: a leaf of 16 registers spread over 74 x 35 um
# gave its far clock pins 87 ps of slew at the typical corner against 60. A leaf wider than 50 um is split at
# its median along its longer side, and the far half gets a buffer of the same size from the same parent.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] < 4} continue
  set box [$net getTermBBox]
  if {max([$box dx], [$box dy]) < 50 * $dbu} continue
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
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
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_split_[incr split]]
  set branch [odb::dbNet_create $block clknet_split_$split]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [btu_input_net [$driver getInst]]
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
}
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
# Each pin that cts_pre.tcl took off gets a BUFx12 of its own, driven from the net above the nearest leaf of
# its former clock net whose registers arrive within 40 ps of the mean. The buffer stands halfway between that
# leaf's driver and the macro. Standing beside the driver, it drove 90 um of wire to a table macro, whose clock
# then arrived 65 ps late with 148 ps of slew, and the write data missed hold by 17 ps.
if {[info exists ::btu_detached_clock_pins] && [llength $::btu_detached_clock_pins] > 0} {
  set candidates {}
  dict for {net latencies} [btu_leaf_latencies] {
    if {abs([btu_average $latencies] - [btu_mean_of_net $net]) > 40e-12} continue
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
        set best_location [list [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]]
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

# PARTITION CLOCK PINS
# Each partition's clock pin that cts_pre.tcl took off is fed by a chain of BUFx12 from the earliest net of the
# ungated tree, and the pins are due at the top's mean register latency less the partition's own mean
# (BTU_PART_LATENCY). Left to the tree builder, the pins were balanced to the view's clock-tree arcs, which
# end at the partition's latest register, and flat timing showed its registers 122 ps ahead of the top's.
if {[llength $::btu_detached_part_pins] > 0} {
  set part_mean ""
  set handle [open $::env(BTU_PART_LATENCY)]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "clk_core"} {
      set part_mean [expr {[lindex $line 1] * 1e-12}]
    }
  }
  close $handle
  if {$part_mean eq ""} {
    error "cts_post: no clk_core latency in $::env(BTU_PART_LATENCY)"
  }
  btu_leaf_latencies
  set top_mean [dict get $::btu_clock_mean clk_core]
  set target [expr {$top_mean - $part_mean}]
  puts [format "cts_post: top registers at %.1f ps, partition registers %.1f ps below their pin: pins due at %.1f ps" \
    [expr {$top_mean * 1e12}] [expr {$part_mean * 1e12}] [expr {$target * 1e12}]]

  # Ungated tree cells under the clk_core port, with their output's arrival at the slow corner.
  set sources {}
  foreach inst [$block getInsts] {
    if {![btu_is_tree_cell [$inst getMaster]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [btu_clock_root $net] ne "clk_core"} continue
    set pin [sta::find_pin [$inst getName]/Y]
    if {$pin eq "NULL" || $pin eq ""} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_core slow]} continue
    lassign [$inst getLocation] x y
    lappend sources [list $inst $net [dict get $arrivals clk_core slow] $x $y]
  }
  if {[llength $sources] == 0} {
    error "cts_post: no tree net under clk_core to drive the partitions from"
  }

  # Each feed is a chain of BUFx12 from the source net to the pin, one at the source and one every 60 um of the
  # straight line to the pin. A single BUFx12 at the source drove 150 to 250 um of wire, which took 210 ps at the
  # slow corner, and the top's tree was then delayed at its root by 208 ps to meet the partitions. A stage of
  # the chain, with its 60 um of wire, takes about 30 ps.
  # Every feed starts at the earliest tree net: the target lies below what any chain can reach, and the rest of
  # the tree is delayed below that net further on.
  set earliest [lindex [lsort -real -index 2 $sources] 0]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set step [expr {60.0 * $dbu}]
  set ::btu_part_feeds {}
  foreach entry $::btu_detached_part_pins {
    lassign $entry inst_name root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk_core]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $earliest driver parent arrival x y
    set stages [expr {max(1, int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / $step)))}]
    set name [string map {. _ \\ "" [ _ ] _ / _} $inst_name]_clk_core
    set input $parent
    for {set stage 0} {$stage < $stages} {incr stage} {
      # The last stage keeps the name that the balancing below and the reports look for.
      if {$stage == $stages - 1} {
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_part_$name]
        set net [odb::dbNet_create $block clknet_part_$name]
      } else {
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_part_${name}_$stage]
        set net [odb::dbNet_create $block clknet_part_${name}_$stage]
      }
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($x + ($pin_x - $x) * double($stage) / $stages)}] \
        [expr {round($y + ($pin_y - $y) * double($stage) / $stages)}]
      $buffer setPlacementStatus PLACED
      set input $net
    }
    $iterm connect $net
    lappend ::btu_part_feeds [list $inst_name $parent $name]
    puts [format "cts_post: %s clk_core on %s from %s (%.1f ps at the slow corner) over %d BUFx12" $inst_name \
      [$net getName] [$parent getName] [expr {$arrival * 1e12}] $stages]
  }
  detailed_placement
  estimate_parasitics -placement

  # The feeds differ in length, so the earlier pins get delay buffers at the head of their chain until each is
  # within 10 ps of the latest. The top's registers exchange data with all four partitions.
  proc btu_part_pin_arrival {inst_name name} {
    set vertex [lindex [[sta::find_pin $inst_name/clk_core] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk_core slow]} {
      set vertex [lindex [[sta::find_pin clkbuf_part_$name/Y] vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise]
    }
    if {![dict exists $arrivals clk_core slow]} {
      error "cts_post: no clk_core arrival at $inst_name/clk_core"
    }
    return [dict get $arrivals clk_core slow]
  }
  for {set round 0} {$round < 8} {incr round} {
    btu_leaf_latencies
    set arrivals {}
    foreach feed $::btu_part_feeds {
      lassign $feed inst_name parent name
      lappend arrivals [btu_part_pin_arrival $inst_name $name]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts "cts_post: partition pins at [join [lmap a $arrivals {format %.1f [expr {$a * 1e12}]}] {, }] ps"
    set padded 0
    foreach feed $::btu_part_feeds arrival $arrivals {
      if {$arrival >= $latest - 10e-12} continue
      lassign $feed inst_name parent name
      set head_net $parent
      set found 0
      foreach iterm [$head_net getITerms] {
        set head [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[string match clkbuf_part_${name}* [$head getName]] || \
            [string match clkbuf_part_pad_${name}_* [$head getName]]} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "cts_post: no head of the feed to $inst_name on [$parent getName]"
      }
      lassign [$head getLocation] x y
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_part_pad_${name}_$round]
      set net [odb::dbNet_create $block clknet_part_pad_${name}_$round]
      $net setSigType CLOCK
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $head_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr padded
    }
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
  }

  # The pins cannot arrive as early as the target, because the tree's root is already 75 ps in at the slow
  # corner and the partitions' pins lie 150 to 250 um from it. The rest of the tree is then delayed at its root
  # by a chain of BUFx12, one at a time, until the partitions' registers are within 10 ps of the top's.
  set root $parent
  set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set added 0
  while 1 {
    # The latencies are read first, because they bring the timing graph up to date with the new buffers.
    btu_leaf_latencies
    set top_mean [dict get $::btu_clock_mean clk_core]
    set latest 0.0
    foreach entry $::btu_detached_part_pins {
      # The arrival at the partition's pin, or else at the output of the buffer that drives it.
      set vertex [lindex [[sta::find_pin [lindex $entry 0]/clk_core] vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $arrivals clk_core slow]} {
        set name [string map {. _ \\ "" [ _ ] _ / _} [lindex $entry 0]]_clk_core
        set vertex [lindex [[sta::find_pin clkbuf_part_$name/Y] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise]
      }
      if {![dict exists $arrivals clk_core slow]} {
        error "cts_post: no clk_core arrival at [lindex $entry 0]/clk_core"
      }
      set latest [expr {max($latest, [dict get $arrivals clk_core slow])}]
    }
    set excess [expr {$latest + $part_mean - $top_mean}]
    puts [format "cts_post: partition registers at %.1f ps, top registers at %.1f ps" \
      [expr {($latest + $part_mean) * 1e12}] [expr {$top_mean * 1e12}]]
    if {$excess <= 10e-12 || $added >= 12} break
    set driver [$root getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $chain_master clkbuf_root_delay_$added]
    set net [odb::dbNet_create $block clknet_root_delay_$added]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] || [string match clkbuf_part_* [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set root $net
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts_post: $added delay buffers at the root of the top's tree"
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
