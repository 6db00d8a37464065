# Sourced by cts_post.tcl before timing repair. The chains were stitched after global placement by place alone,
# and three hops in four then joined flops under different leaves of the tree. In the first partition every one
# of the 6,092 scan inputs that took hold buffers had its previous flop under another leaf, and not one under the
# same leaf. Each chain keeps its flops and its ends, and is stitched again leaf by leaf: the flops of one leaf
# net follow each other in their old order, and the leaves follow each other in the order of their flops' mean
# place in the old chain.

source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]

# CHAINS AS STITCHED
# Each chain is traced in the database from its scan_in buffer, through buffers that placement repair added,
# to its scan_out buffer.
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
        lappend found $inst
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains {}
set headers {}
set clock_of {}
set port [expr {[info exists ::env(SCAN_PORT_FIRST)] ? $::env(SCAN_PORT_FIRST) : 0}]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  for {set chain 0} {$chain < $count} {incr chain} {
    set buffer [$block findInst scan_in_buffer_$port]
    if {$buffer eq "NULL"} {
      utl::error FLW 915 "Chain $port has no scan_in buffer."
    }
    set names {}
    set net [[$buffer findITerm Y] getNet]
    while 1 {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        utl::error FLW 919 "Chain $port branches or ends after [llength $names] flops."
      }
      set inst [lindex $next 0]
      if {[string match scan_out_buffer_* [$inst getName]]} break
      lappend names [$inst getName]
      dict set clock_of [$inst getName] $clock
      set net [[$inst findITerm QN] getNet]
    }
    dict set chains $port $names
    dict set headers $port $clock
    incr port
  }
}

set crossings_before 0
set removed 0
set ::btu_dead_buffers {}
set crossings_after 0
dict for {port names} $chains {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 915 "Scan flop $name of chain $port is missing."
    }
    lappend flops $inst
  }

  # The chain's ends: the net into the first SI and the buffer that drives scan_out.
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  set out_buffer [$block findInst scan_out_buffer_$port]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 916 "Chain $port has no scan_out buffer."
  }
  set out_buffer [$out_buffer findITerm A]

  # LEAVES IN ORDER
  set members {}
  set index 0
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend members $leaf [list $index $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_before
    }
    set previous_leaf $leaf
    incr index
  }
  set ranked {}
  dict for {leaf entries} $members {
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [lindex $entry 0]}]
    }
    lappend ranked [list $leaf [expr {$total / [llength $entries]}]]
  }
  set order {}
  foreach item [lsort -real -index 1 $ranked] {
    foreach entry [dict get $members [lindex $item 0]] {
      lappend order [lindex $entry 1]
    }
  }

  # The last flop must not be a possible synchronizer's first stage, as in the first stitch.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [may_be_first_stage [lindex $order $last] $clock_of]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
  }

  # STITCH AGAIN
  set old_nets [list [[$out_buffer getNet] getName]]
  set previous $in_net
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings_after
    }
    set previous_leaf $leaf
  }
  $out_buffer disconnect
  $out_buffer connect $previous

  # Buffers that placement repair put on the old hops now drive nothing. A chain of them is followed upstream
  # as far as each buffer drives only the next; cts_post.tcl deletes them after its last repair.
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    set loads 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == $loads + 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set inst [$driver getInst]
      lappend ::btu_dead_buffers [$inst getName]
      incr removed
      set net [[$inst findITerm A] getNet]
      set loads 1
    }
  }
  dict set chains $port [lmap inst $order {$inst getName}]
}

# The chain file follows the new order.
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {port names} $chains {
  puts $handle "chain $port clock [dict get $headers $port] length [llength $names] inverting [expr {[llength $names] % 2}]"
  foreach name $names {
    puts $handle "  $name"
  }
}
close $handle
utl::info FLW 917 "Scan hops between leaves: $crossings_before before and $crossings_after after stitching by leaf."
utl::info FLW 918 "$removed buffers left on the old hops drive nothing."
