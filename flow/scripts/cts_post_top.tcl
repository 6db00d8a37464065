# Part of the top's POST_CTS_TCL hook, sourced by cts_post.tcl where cts_pre.tcl took partition clock pins
# off the tree. It uses cts_post.tcl's procedures and variables, and lives apart so that the partition's
# clock-tree stage does not depend on it.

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

  # Each feed is a chain of BUFx12 from the source net to the pin, one at the source, one beside the pin and
  # the rest evenly between, at most 60 um apart. A single BUFx12 at the source drove 150 to 250 um of wire,
  # which took 210 ps at the slow corner, and the top's tree was then delayed at its root by 208 ps to meet the
  # partitions. A stage of the chain, with its 60 um of wire, takes about 30 ps.
  # The last stage stands beside the pin, so that the pin sees about the drive that the partition's own timing
  # assumes at its port. With the last stage one step short of the pin (43 um from the northern partitions'
  # pins), the wire's delay and slew reached the partition's first clock buffers unequally, and flat timing read
  # hold inside those two partitions up to 4.5 ps worse than the partition alone (u_outbuf.link_frc[129] at FF:
  # +3.34 ps alone, -1.15 ps flat), with no such loss in the two southern ones, fed over 5 to 25 um.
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
    set stages [expr {max(2, int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / $step)) + 1)}]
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
      $buffer setLocation [expr {round($x + ($pin_x - $x) * double($stage) / ($stages - 1))}] \
        [expr {round($y + ($pin_y - $y) * double($stage) / ($stages - 1))}]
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

  # The last stage must stand beside its pin after legalization: at most 10 um away (Manhattan).
  foreach feed $::btu_part_feeds {
    lassign $feed inst_name parent name
    set box [[[$block findInst $inst_name] findITerm clk_core] getBBox]
    set last [$block findInst clkbuf_part_$name]
    set last_box [$last getBBox]
    set gap [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$last_box xMin] + [$last_box xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$last_box yMin] + [$last_box yMax]) / 2)) / double($dbu)}]
    puts [format "cts_post: clkbuf_part_%s stands %.1f um from %s/clk_core" $name $gap $inst_name]
    if {$gap > 10.0} {
      error "cts_post: clkbuf_part_$name stands $gap um from $inst_name/clk_core, more than 10 um"
    }
  }

  # The feeds differ in length, so the earlier pins get delay buffers (pads) at the head of their chain. The
  # target is the latest pin at the start and stays fixed: a feed more than 12 ps ahead of it gets a BUFx12 pad
  # (about 22 ps at the slow corner), and a pad that carries its feed more than 6 ps past the target becomes a
  # BUFx6f (about 5 ps faster). The feeds then end within about 12 ps ahead and 6 ps behind the target. With the
  # target moving to the latest pin of each round and a window of 10 ps, two feeds 11.5 ps apart took a pad in
  # turn for all eight rounds, which ended with the pins 47 ps apart and 90 ps late.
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
  proc btu_part_pin_arrivals {} {
    btu_leaf_latencies
    set arrivals {}
    foreach feed $::btu_part_feeds {
      lassign $feed inst_name parent name
      lappend arrivals [btu_part_pin_arrival $inst_name $name]
    }
    puts "cts_post: partition pins at [join [lmap a $arrivals {format %.1f [expr {$a * 1e12}]}] {, }] ps"
    return $arrivals
  }
  set fast_pad_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set arrivals [btu_part_pin_arrivals]
  set target [tcl::mathfunc::max {*}$arrivals]
  puts [format "cts_post: partition pins due at %.1f ps" [expr {$target * 1e12}]]
  set balanced 0
  for {set round 0} {$round < 12} {incr round} {
    set padded {}
    foreach feed $::btu_part_feeds arrival $arrivals {
      if {$arrival >= $target - 12e-12} continue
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
      dict set padded $inst_name $buffer
    }
    if {[dict size $padded] == 0} {
      set balanced 1
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [btu_part_pin_arrivals]
    set resized 0
    foreach feed $::btu_part_feeds arrival $arrivals {
      set inst_name [lindex $feed 0]
      if {![dict exists $padded $inst_name] || $arrival <= $target + 6e-12} continue
      set pad [dict get $padded $inst_name]
      $pad swapMaster $fast_pad_master
      puts [format "cts_post: %s %.1f ps past the target, its new pad is a BUFx6f" $inst_name \
        [expr {($arrival - $target) * 1e12}]]
      incr resized
    }
    if {$resized > 0} {
      detailed_placement
      estimate_parasitics -placement
      set arrivals [btu_part_pin_arrivals]
    }
  }
  if {!$balanced} {
    error "cts_post: a partition's clock pin is still over 12 ps ahead of its target after 12 rounds of pads"
  }

  # The pins cannot arrive as early as the target, because the tree's root is already 75 ps in at the slow
  # corner and the partitions' pins lie 150 to 250 um from it. The rest of the tree is then delayed at its root
  # by a chain of BUFx12, one at a time, until the partitions' mean register latency is within 11 ps (half a
  # buffer) of the top's. The mean over the partitions, not the latest, leaves each partition as near the top
  # as the pins' spread allows.
  set root $parent
  set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set added 0
  while 1 {
    # The latencies are read first, because they bring the timing graph up to date with the new buffers.
    btu_leaf_latencies
    set top_mean [dict get $::btu_clock_mean clk_core]
    set pin_arrivals {}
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
      lappend pin_arrivals [dict get $arrivals clk_core slow]
    }
    set mean_pin [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
    set excess [expr {$mean_pin + $part_mean - $top_mean}]
    puts [format "cts_post: partition registers at %s ps (mean %.1f), top registers at %.1f ps" \
      [join [lmap a $pin_arrivals {format %.1f [expr {($a + $part_mean) * 1e12}]}] {, }] \
      [expr {($mean_pin + $part_mean) * 1e12}] [expr {$top_mean * 1e12}]]
    if {$excess <= 11e-12 || $added >= 12} break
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
