# ECO on a routed level: threshold-voltage swaps only. The ASAP7 flavours of a cell share their outline and pin
# shapes, so a swap keeps the placement and every wire, and the level needs no new routing, only a new final
# report (extraction, netlist) and GDS. Setup misses take a faster flavour on their slowest cells, hold misses a
# slower flavour on cells that have setup slack to give. The database is judged with the functional sign-off
# SDC (BTU_ECO_SDC, copied beside the database as eco_func.sdc) and the extracted parasitics at each corner.
#
# Run by flow.mk through ORFS's 'run' target in the variant that receives the ECO (FLOW_VARIANT=eco), with
# BTU_ECO_SOURCE set to the routed results (6_final.odb).

source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(BTU_ECO_SOURCE)/6_final.odb $::env(RESULTS_DIR)/6_1_fill_pre_eco.odb
# The flow's SDC goes along for the final report: the routed base has it as 6_final.sdc, the ECO variant
# itself (a second round) as 6_1_fill.sdc.
if {[file exists $::env(BTU_ECO_SOURCE)/6_final.sdc]} {
  file copy -force $::env(BTU_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} elseif {![file exists $::env(RESULTS_DIR)/6_1_fill.sdc]} {
  error "eco_vt: no SDC beside $::env(BTU_ECO_SOURCE)/6_final.odb"
}
file copy -force $::env(BTU_ECO_SDC) $::env(RESULTS_DIR)/eco_func.sdc
# The port budgets count from the mean register latency of the built tree (the SDC's at_mean_arrival).
set ::clock_tree_built 1
load_design 6_1_fill_pre_eco.odb eco_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed database's own extraction (the final report's SPEF) is read for each corner apart: read once for
# all corners, the fast corner's hold was off by 6 ps against sign-off's. A swap keeps every wire, so the SPEF
# stays true. No extraction runs in this session: it orders the database's wires anew, and the GDS streamed
# from a database written after it lost 14 M2 shapes that sign-off's LVS then missed (gds/wires).
# A swap drops the parasitics of the nets on the cell's pins in the timer, so they are read again after each
# round of swaps.
set spef $::env(BTU_ECO_SOURCE)/6_final.spef
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_parasitics $spef

# Times are in the libraries' unit, ps.
set setup_margin $::env(BTU_ECO_SETUP_MARGIN)
set hold_margin $::env(BTU_ECO_HOLD_MARGIN)
# A cell gives up speed for hold only where its worst setup slack stays above this.
set setup_reserve $::env(BTU_ECO_SETUP_RESERVE)
# Flops slowed on trial in the session (FLOPS ON TRIAL below).
set flop_trials $::env(BTU_ECO_FLOP_TRIALS)

proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

# The next flavour in a direction, or "" at the end of the range.
proc next_flavour {master direction} {
  set parts [flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts stem vt
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

# Data-path cells, and for hold also the launching flops: clock gates, latches, macros and the clock tree keep
# their cells. A flop is slowed on trial only (hold_trial).
# Cells are handled as the timer's objects: the database spells a name with escaped brackets
# (u_core.result_frc\[240\]$_SDFF_PN0_), the timer without, so a lookup by the timer's name in the database
# found no cell in a generate scope, and such cells were never swapped. A pin on a kept module's boundary has
# no database instance, and is passed over.
proc swappable {inst {direction faster}} {
  set master [[$inst getMaster] getName]
  if {$direction eq "slower" && [is_flop $inst]} {
    return [expr {[flavour $master] ne ""}]
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram|fakeregfile|btu_part)} $master]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clknet)} [$inst getName]]} {
    return 0
  }
  return [expr {[flavour $master] ne ""}]
}

proc is_flop {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

proc worst_slack {kind} {
  return [sta::worst_slack -$kind]
}

# The worst slack over a cell's output pins.
proc output_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_setup_slack {cell} {
  return [output_slack $cell max]
}

proc pin_hold_slack {cell} {
  return [output_slack $cell min]
}

# Setup and hold slack at a flop's D and SI pins.
proc flop_input_slacks {cell} {
  set slacks {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {D SI}} continue
    foreach kind {max min} {
      set slack [get_property $pin slack_$kind]
      dict set slacks $name $kind [expr {$slack eq "" ? 1e9 : $slack}]
    }
  }
  return $slacks
}

# A slower flop launches later, but it also has another setup and hold time at its own D and SI pins, which
# differ between flavours by up to 25 ps across the tables. It is swapped on trial, with the parasitics read
# again, and kept only if neither input falls below the setup reserve or the hold margin (or below its slack
# before the swap, where that was already less).
proc hold_trial {cell slower spef} {
  set old [get_lib_cells -of_objects $cell]
  set before [flop_input_slacks $cell]
  replace_cell $cell $slower
  read_parasitics $spef
  set after [flop_input_slacks $cell]
  dict for {pin kinds} $after {
    set setup [dict get $kinds max]
    set hold [dict get $kinds min]
    set setup_floor [expr {min($::setup_reserve, [dict get $before $pin max])}]
    set hold_floor [expr {min($::hold_margin, [dict get $before $pin min])}]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      replace_cell $cell $old
      read_parasitics $spef
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set swapped_setup 0
set swapped_hold 0
set log [open $::env(REPORTS_DIR)/eco_vt.rpt w]
puts $log "# Threshold-voltage swaps of the ECO (eco_vt.tcl): instance, old cell, new cell, reason."

# SETUP
puts [format "eco_vt: setup %.1f ps, hold %.1f ps before the ECO" [worst_slack max] \
  [worst_slack min]]
for {set round 0} {$round < 30} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  # The paths are read in full before any swap, since a swap leaves the paths found before it stale.
  set path_stages {}
  foreach path $paths {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && $previous ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list $cell [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend path_stages $stages
  }
  set changed 0
  set seen [dict create]
  foreach stages $path_stages {
    # The three slowest stages of the path that can still go faster, each with hold to spare.
    set done 0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$done >= 3} break
      set cell [lindex $stage 0]
      set inst_name [get_full_name $cell]
      if {[dict exists $seen $inst_name]} continue
      dict set seen $inst_name 1
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "" || $inst eq "NULL" || ![swappable $inst]} continue
      set faster [next_flavour [[$inst getMaster] getName] faster]
      if {$faster eq ""} continue
      if {[pin_hold_slack $cell] < $hold_margin + 10} continue
      set old [[$inst getMaster] getName]
      replace_cell $cell $faster
      puts $log "$inst_name $old [get_name $faster] setup"
      incr changed
      incr swapped_setup
      incr done
    }
  }
  read_parasitics $spef
  puts [format "eco_vt: setup round %d, %d endpoints within the margin, %d swaps, setup now %.1f ps" $round \
    [llength $paths] $changed [worst_slack max]]
  if {$changed == 0} break
}

# HOLD
for {set round 0} {$round < 30} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $paths] == 0} break
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      lappend names $cell
    }
  }
  set changed 0
  set seen [dict create]
  set flops {}
  foreach cell $names {
    set inst_name [get_full_name $cell]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "" || $inst eq "NULL" || ![swappable $inst slower]} continue
    set slower [next_flavour [[$inst getMaster] getName] slower]
    if {$slower eq ""} continue
    if {[pin_setup_slack $cell] < $setup_reserve} continue
    if {[is_flop $inst]} {
      lappend flops [list $cell $inst_name $slower]
      continue
    }
    set old [[$inst getMaster] getName]
    replace_cell $cell $slower
    puts $log "$inst_name $old [get_name $slower] hold"
    incr changed
    incr swapped_hold
  }
  read_parasitics $spef
  # FLOPS ON TRIAL
  # Each trial reads the level's extraction again, once or twice. On a freshly routed partition, with 500
  # endpoints within the margin, trials of every launching flop ran for 42 minutes without ending a round,
  # and the session grew to 49 GB, when the kernel stopped it; with at most 20 trials it grew by about 1 GB a
  # minute during them. Flops
  # therefore go on trial only in a round where no other cell could be slowed, the launching flops of the
  # worst paths first, and at most BTU_ECO_FLOP_TRIALS of them in the session.
  if {$changed == 0} {
    foreach entry $flops {
      if {$flop_trials <= 0} break
      incr flop_trials -1
      lassign $entry cell inst_name slower
      set old [get_name [get_lib_cells -of_objects $cell]]
      if {![hold_trial $cell $slower $spef]} {
        puts $log "$inst_name $old [get_name $slower] hold, undone: the flop's own inputs lose their margin"
        continue
      }
      puts $log "$inst_name $old [get_name $slower] hold"
      incr changed
      incr swapped_hold
    }
  }
  puts [format "eco_vt: hold round %d, %d endpoints within the margin, %d swaps, hold now %.1f ps" $round \
    [llength $paths] $changed [worst_slack min]]
  if {$changed == 0} break
}
close $log

set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco_vt: %d swaps for setup, %d for hold; setup %.1f ps, hold %.1f ps after the ECO" $swapped_setup \
  $swapped_hold $setup $hold]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
