set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set session ${mode}_$corner
set report_file [file join $out_dir $session.rpt]
set values_file [file join $out_dir $session.values]
file delete -force $report_file $values_file
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]

set start [clock seconds]
proc progress {step} {
  puts "[expr {[clock seconds] - $::start}] s: $step"
}

proc stop {message} {
  puts "ERROR $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    stop "$variable: $::env($variable) is missing"
  }
  return $::env($variable)
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    stop "$command: $result"
  }
  return [list $result $text]
}

proc append_report {text} {
  set handle [open $::report_file a]
  puts -nonewline $handle $text
  close $handle
}

proc report_section {command} {
  lassign [capture $command] result text
  append_report "\n>>> $command\n$text"
  return $text
}

# INPUTS
set top_netlist [input_file FLAT_TOP_NETLIST]
set part_netlist [input_file FLAT_PART_NETLIST]
set sdc [input_file FLAT_SDC]
if {!$no_spef} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set part_spef [input_file FLAT_PART_SPEF]
}
if {![info exists ::env(FLAT_LIBS)] || [llength $::env(FLAT_LIBS)] == 0} {
  stop "FLAT_LIBS is not set"
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    stop "Liberty file $lib is missing"
  }
}
set top_cell btu
set part_cell btu_part

append_report "Flat timing of $top_cell, mode $mode, corner $corner\n"
append_report "top netlist $top_netlist\npartition netlist $part_netlist\nconstraints $sdc\n"
foreach lib $::env(FLAT_LIBS) {
  append_report "liberty $lib\n"
}

# LIBERTY
# The kit's Liberty files raise warning 1212 (timing group from an output port) thousands of times.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
progress "Liberty read"

# LINK
# A module left out is an error here, never a black box.
read_verilog $top_netlist
read_verilog $part_netlist
lassign [capture [list link_design -no_black_boxes $top_cell]] linked link_log
puts -nonewline $link_log
if {!$linked || [regexp -line {^Warning.*not found.*$} $link_log missing]} {
  append_report "\nLINK FAILED\n$link_log"
  stop "the netlists do not link ([expr {$linked ? $missing : "link_design failed"}])"
}
set parts {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $part_cell} {
    if {![get_property $instance is_hierarchical]} {
      stop "[get_full_name $instance] is a leaf cell, not the partition netlist"
    }
    lappend parts [get_full_name $instance]
  }
}
if {[llength $parts] != 4} {
  stop "expected 4 instances of $part_cell in $top_cell, found [llength $parts]"
}
append_report "linked, partition instances $parts\n"
progress "linked"

# PARASITICS
# The partition's SPEF is read once for each instance, with its names under the instance's path.
if {$no_spef} {
  append_report "\nNO SPEF READ: mechanics test only, wires carry no parasitics\n"
  puts "no SPEF read, wires carry no parasitics"
} else {
  read_spef $top_spef
  foreach part $parts {
    read_spef -path $part $part_spef
  }
  set text [report_section {report_parasitic_annotation -report_unannotated}]

  # A driver with no load (an unused input port or macro output) has no wire in the SPEF and needs none.
  set counts {}
  set listed {none 0 partial 0}
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      dict set counts $section $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      stop "unparsed line of report_parasitic_annotation: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "report_parasitic_annotation lists $name, which is no pin of the netlist"
    }
    dict incr listed $section
    set fanout 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        $edges next
        incr fanout
      }
      $edges finish
    }
    if {$section eq "none" && $fanout == 0} {
      incr unloaded
    } else {
      lappend missing "$name ([expr {$section eq "none" ? "no parasitics" : "partial"}])"
    }
  }
  if {![dict exists $counts none] || ![dict exists $counts partial]
      || [dict get $counts none] != [dict get $listed none]
      || [dict get $counts partial] != [dict get $listed partial]} {
    stop "report_parasitic_annotation counts $counts do not match the drivers it lists ($listed)"
  }
  set text "drivers without parasitics: [dict get $counts none] ($unloaded of them drive no load)\n"
  append text "drivers with partial parasitics: [dict get $counts partial]\n"
  append_report $text
  puts -nonewline $text
  if {[llength $missing]} {
    append_report "loaded drivers not fully annotated:\n[join $missing \n]\n"
    stop "the SPEF does not cover [llength $missing] loaded drivers, first [lrange $missing 0 4]"
  }
}
progress "parasitics done"

# CONSTRAINTS
# The sign-off SDC measures each clock's mean register arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held at 1, so the shift mode's case
# value on scan_en would leave every gated register untimed here. In shift mode the value moves from the port
# to the SE pins of the scan flops, and the clock gates see a free SE.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  if {[llength $scan_enables] == 0} {
    stop "shift mode: no scan flop found"
  }
  set_case_analysis 1 $scan_enables
  append_report "shift mode: scan_en case value moved to [llength $scan_enables] scan flop SE pins\n"

  # scan_en stays a constant in this mode, as its case value says, so its own paths to the clock gates are
  # no timing paths. Left in, its unbuffered fan-out failed setup by 1.2 ns at the slow corner.
  set_false_path -from [get_ports scan_en]
  append_report "shift mode: no paths from scan_en, which the mode holds at 1\n"
}

# BAD INPUT
# FLAT_UNCLOCK names register clock pins to disconnect, to show that the scan mode fails on an unclocked scan
# flop. It is never set in a sign-off run, and the report says when it is.
set unclocked_on_purpose {}
if {[info exists ::env(FLAT_UNCLOCK)] && $::env(FLAT_UNCLOCK) ne ""} {
  foreach name [split [string trim $::env(FLAT_UNCLOCK)]] {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      stop "FLAT_UNCLOCK: no pin $name"
    }
    disconnect_pin [get_nets -of_objects $pin] $pin
    lappend unclocked_on_purpose $name
  }
  append_report "BAD INPUT ON PURPOSE: clock pins disconnected: $unclocked_on_purpose\n"
  puts "BAD INPUT ON PURPOSE: clock pins disconnected: $unclocked_on_purpose"
}
progress "constraints read"

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  stop "no constrained path (setup WNS $setup_wns, hold WNS $hold_wns)"
}
set met [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "MET" : "NOT MET"}]

# SCAN MODE (review row S1)
# Every scan flop must see a clock, and the scan paths into registers behind a clock gate are reported apart
# from scan_en's own paths. A register is gated when its clock pin lies below the GCLK output of a clock gate,
# through buffers and inverters of the tree.
if {$mode eq "scan"} {
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_cells] == 0} {
    stop "scan mode: no scan flop found"
  }
  set unclocked {}
  foreach cell $scan_cells {
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    if {[llength [get_property $clock_pin clocks]] == 0} {
      lappend unclocked [get_full_name $clock_pin]
    }
  }
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set gated [dict create]
  set frontier {}
  foreach gate $gates {
    lappend frontier [get_pins [get_full_name $gate]/GCLK]
  }
  set visited 0
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      incr visited
      # The tree builder's dummy loads (clkload*) drive no net: get_nets then gives the name NULL, with a
      # warning, where an empty list was expected (3,516 warnings on the top before this test).
      set net [get_nets -of_objects $driver]
      if {[llength $net] == 0 || $net eq "NULL"} continue
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        # The netlists are flat below each level, and no gated tree crosses a partition's edge. A tree that
        # did would not be traced here, so it stops the run.
        if {[get_property $cell is_hierarchical]} {
          stop "scan mode: the tree below a clock gate reaches [get_full_name $load], a hierarchical pin"
        }
        set ref [get_property $cell ref_name]
        set pin_name [get_property $load lib_pin_name]
        if {[string match SDF* $ref] && $pin_name eq "CLK"} {
          dict set gated [get_full_name $cell] 1
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $ref]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[string match ICG* $ref] && $pin_name eq "CLK"} {
          lappend next [get_pins [get_full_name $cell]/GCLK]
        }
      }
    }
    set frontier [join $next]
  }
  set gated_names [dict keys $gated]
  set setup_worst INF
  set hold_worst INF
  set setup_miss 0
  set hold_miss 0
  foreach name $gated_names {
    set pin [get_pins $name/SI]
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && $max ne ""} {
      if {$setup_worst eq "INF" || $max < $setup_worst} { set setup_worst $max }
      if {$max < 0} { incr setup_miss }
    }
    if {$min ne "INF" && $min ne ""} {
      if {$hold_worst eq "INF" || $min < $hold_worst} { set hold_worst $min }
      if {$min < 0} { incr hold_miss }
    }
  }
  set text "\nScan mode: [llength $scan_cells] scan flops, [llength $gates] clock gates, [llength $gated_names] scan flops\n"
  append text "behind a clock gate\n"
  foreach var {setup_worst hold_worst} {
    if {[set $var] ne "INF"} { set $var [format %.1f [set $var]] }
  }
  append text "gated scan paths (SI of gated scan flops): setup worst $setup_worst ps, $setup_miss failing;\n"
  append text "  hold worst $hold_worst ps, $hold_miss failing\n"
  if {[llength $gated_names] == 0} {
    stop "scan mode: no scan flop behind a clock gate found"
  }
  foreach kind {max min} {
    set path [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1]
    set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    append text "scan_en's own paths, [expr {$kind eq "max" ? "setup" : "hold"}] worst: $slack ps\n"
  }
  append text "unclocked scan flops: [llength $unclocked]\n"
  if {[llength $unclocked]} {
    append text "  [join [lrange $unclocked 0 19] "\n  "]\n"
    set met "NOT MET"
  }
  append_report $text
  puts -nonewline $text
  progress "scan paths reported"
}
append_report "$met\n"
append_report [format "\nsetup WNS %.1f ps, TNS %.1f ps, %d failing endpoints\n" $setup_wns $setup_tns $setup_failing]
append_report [format "hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints\n" $hold_wns $hold_tns $hold_failing]
progress "slack found"

# PATHS
report_section {report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1}
report_section {report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1}
progress "paths reported"

# UNCONSTRAINED ENDPOINTS
report_section {check_setup -verbose}
lassign [capture {check_setup -unconstrained_endpoints}] result text
if {[string trim $text] eq ""} {
  set unconstrained 0
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  stop "unparsed check_setup output: $text"
}
append_report "\nunconstrained endpoints $unconstrained\n"
progress "check_setup done"

# CLOCK LATENCY
report_section {report_clock_latency -include_internal_latency -digits 1}
report_section {report_clock_skew -setup -include_internal_latency -digits 1}
report_section {report_clock_skew -hold -include_internal_latency -digits 1}

# Rising-edge latency at every register clock pin, grouped by partition instance and the top. A pin that more
# than one clock reaches is counted apart.
proc latency_groups {clock parts} {
  set edge [[sta::find_clock $clock] time rise]
  set groups {}
  set shared 0
  set unreached 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[llength [get_property $pin clocks]] != 1} {
      incr shared
      continue
    }
    set name [get_full_name $pin]
    set group top
    foreach part $parts {
      if {[string match "$part/*" $name]} {
        set group $part
        break
      }
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      incr unreached
      continue
    }
    set early [sta::time_sta_ui [expr {[$early arrival] - $edge}]]
    set late [sta::time_sta_ui [expr {[$late arrival] - $edge}]]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $early $late 0.0]
    }
    lassign [dict get $groups $group] count low high sum
    dict set groups $group [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}] \
      [expr {$sum + ($early + $late) / 2.0}]]
  }
  return [list $groups $shared $unreached]
}

set text "\nRegister clock latency by level (ps, rising edge)\n"
append text [format "%-9s %-8s %9s %9s %9s %9s %9s %9s\n" clock group registers early late mean \
  "to top" spread]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  lassign [latency_groups $clock $parts] groups shared unreached
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count low high sum
    set mean [expr {$sum / $count}]
    set offset ""
    set spread ""
    if {$group ne "top" && [dict exists $groups top]} {
      lassign [dict get $groups top] top_count top_low top_high top_sum
      set offset [format %+.1f [expr {$mean - $top_sum / $top_count}]]
      set spread [format %.1f [expr {max($high, $top_high) - min($low, $top_low)}]]
    }
    append text [format "%-9s %-8s %9d %9.1f %9.1f %9.1f %9s %9s\n" $clock $group $count $low $high $mean \
      $offset $spread]
  }
  if {$shared || $unreached} {
    append text "$clock: $shared register clock pins reached by more than one clock, $unreached with no rising\n"
    append text "clock arrival\n"
  }
}
append text "early and late are the smallest and largest latency of the group, to top is the difference of the\n"
append text "means and spread is the largest late less the smallest early over the group and the top.\n"
append_report $text
puts -nonewline $text
progress "latency reported"

# VALUES
set handle [open $values_file w]
puts $handle [format "setup_wns %.1f\nsetup_tns %.1f\nhold_wns %.1f\nhold_tns %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $handle "setup_failing $setup_failing\nhold_failing $hold_failing\nunconstrained $unconstrained"
puts $handle "spef [expr {$no_spef ? "none" : "read"}]\nresult $met"
close $handle
puts [format "%s: setup WNS %.1f TNS %.1f hold WNS %.1f failing %d setup %d hold, %s" \
  $session $setup_wns $setup_tns $hold_wns $setup_failing $hold_failing $met]
